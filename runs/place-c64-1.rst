place-c64-1: the derivative's trial placement and its outline
==============================================================

The derivative was placed once on a trial outline to size its core. The
trial core, 319.302 x 199.530 um (5,913 sites by 739 rows), scaled the
block's placed cell area by the growth of the synthesized logic area from 48
to 64 channels (1.124), added the macros and took 48% of the sum at 1.6 to
1. The RTL was that of commit 641fa79, before the buffer-share change, with
the block's flow settings (placement density 0.50, four threads), through
timing repair after placement (``make place LEVEL=brenta_era_c64``).

.. code-block:: text

   report_place: slow setup worst 69.0 ps, total 0.0 ps, 0 failing endpoints
   report_place: fast hold worst 0.4 ps, total 0.0 ps, 0 failing endpoints
   report_place: 114649 cells, 3307 buffers, 911 SLVT (0.8%)
   report_place: cell area 18551 um2, utilization 48.2%

Outline
-------

The placed cells, taps and port buffers take 18,551 um2 and the 19 macros
12,148.8 um2, 30,699.8 um2 in all. At 48% this needs 63,957.9 um2 of core,
which at 1.6 to 1 is 319.893 x 199.933 um. Rounded up to whole sites
(0.054 um) and rows (0.27 um), the core is 5,924 sites by 741 rows. The die
keeps the block's margins.

.. table:: The derivative's outline, fixed in ``flow/config_c64.mk``

   ===========  =========================================================
   core         (1.026, 1.080) to (320.922, 201.150) um,
                319.896 x 200.070 um, 64,001.6 um2
   die          (0, 0) to (321.946, 202.236) um, 65,109.1 um2
   aspect       1.599 to 1
   ===========  =========================================================

On this outline, with the buffer-share RTL (commit abedc83) and the
derivative's own settings, route-c64-2 placed 18,426 um2 of cells at 47.8%
(``make report-place``), with setup at SS +79.6 ps before the clock tree,
scan flops, clock gates and the 35 ps uncertainty included. The setup
target of placement, within about 5% of the period, is met with margin.
The trial placement picture showed the queue logic packed in the centre of
the core; route-c64-1 has the global routes that followed.

Paths read at placement
-----------------------

The plan names three paths that grow with the channel count. ``make
report-place LEVEL=brenta_era_c64`` reports the worst setup path of each on
route-c64-2's repaired placement (SS, ideal clocks, 35 ps uncertainty, OCV
derate), in ``3_6_setup_picker.rpt``, ``3_6_setup_pacer_read.rpt`` and
``3_6_setup_afull.rpt`` of the flow's reports:

.. code-block:: text

   report_place: picker pick worst setup 192.5 ps, from u_picker.elig_q[59]$_SDFF_PP0_/QN to u_picker.entry_channel_q[3][4]$_SDFFE_PP0P_/D
   report_place: pacer read multiplexer worst setup 222.7 ps, from u_pacer.s3_channel[5]$_DFF_P_/QN to u_pacer.cfg_rdata[4]$_SDFF_PP0_/D
   report_place: almost-full to the west pins worst setup 291.0 ps, from u_queues.afull_q[10]$_SDFF_PP1_/QN to ing_afull[10]

The pick over 64 eligible channels takes 24 cells (two of them buffers) from the
eligible register to the issue entries, and its round-robin start
``last_q`` gives the placement's second-worst path (+82.7 ps, to the same
entry register). The worst is the packer's burst size from the register
file (``u_regs.short_words_q`` to ``u_packer.current_words``, +79.6 ps),
which does not depend on the channel count. The pacer's 64-entry read and
the almost-full outputs have over 200 ps to spare. No path was long enough
to call for an RTL change.
