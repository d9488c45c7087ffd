synth-c64-1: the derivative's synthesis and scan chain count
=============================================================

The derivative ``brenta_era_c64`` was synthesized by ``make synth
LEVEL=brenta_era_c64``, which elaborates ``rtl/brenta_era.sv`` with
``BRENTA_ERA_C64`` defined and ``CHANNELS`` = 64, with the block's script
and settings (LVT at the slow corner, registers kept, clock gates kept,
flops mapped only to cells with a scan twin). The first count is of the RTL
before the buffer-share change (commit 641fa79), the second of the RTL with
it (commit abedc83), which removes the three history flops of the
almost-full loop from each channel.

.. table:: Synthesized counts at 64 channels

   ===========  =========  =========  ===========  ========  =======  ============
   RTL          cells      flops      clock gates  logic     buffers  area (um2)
   ===========  =========  =========  ===========  ========  =======  ============
   641fa79      106,123    24,624     479          80,582    419      27,772.1
   abedc83      105,315    24,432     479          80,008    377      27,667.5
   ===========  =========  =========  ===========  ========  =======  ============

The area includes the 19 macros (11,901.9 um2). Against the block at 48
channels (94,677 cells, 22,112 flops, 383 clock gates in the same
synthesis), the derivative has 11.2% more cells and 10.5% more flops; the
logic area without macros grows from 14,118 to 15,766 um2 (11.7%). The
count is within sign-off's bar of 150,000 synthesized cells.

Scan chains
-----------

Chain 0 keeps the 252 ring_clk flops, and the core_clk flops are shared
among the other chains. With the block's 64 chains, the 63 core chains would
hold about 384 flops each, over the plan's 360. 70 chains in all (69 for
core_clk) give 350 or 351 flops a chain on the placed derivative, so ``SCAN_CHAINS`` is 70 at 64
channels and ``scan_in`` and ``scan_out`` are 70 bits wide.

.. code-block:: text

   0 252 ring_clk
   1 351 core_clk
   ...
   69 351 core_clk

These lines are from ``build/brenta_era_c64/flow/scan_chains.txt`` of
route-c64-2.
