bench-defects-1: four directed tests on the RTL of release 1.2
===============================================================

Four directed tests were added to the bench of both levels at commit
a1774c4, each written from a rule of the interface at the ports and
registers: ``table_write`` (a ``CH_BURST`` write to a channel charged in every
read slot), ``reset_first_beat`` (a beat held on the west pins through a core
reset and its sweep), ``low_reserve`` (a source that keeps the ``ing_afull``
rule with ``POOL_CFG.reserve`` below 3) and ``short_latency`` (a packet into
an idle block after a burst shorter than BurstShort). They were run on the
RTL of release 1.2 at both channel counts, alone from builds of the testbench
in the build folder and then with the whole bench by ``signoff run --only
lock,design,bench -j 4``.

.. table:: Results on the RTL of release 1.2

   ====================  ===========================================  ==========================
   test                  48 channels                                  64 channels
   ====================  ===========================================  ==========================
   ``table_write``       fails, the ``CH_BURST[42]`` write is lost    fails, the same
   ``reset_first_beat``  passes                                       fails, the packet is
                                                                      dropped as a breach
   ``low_reserve``       fails, 2, 3 and 1 rows lost at reserves      fails, the same
                         1, 0 and 2
   ``short_latency``     fails, 11 cycles at BurstShort 16 words,     fails, the same
                         up to 17 at 64
   ====================  ===========================================  ==========================

The runs printed, among other lines (48 channels unless marked):

.. code-block:: text

   table_write:       %Error: era_pacer.sv:261: Assertion failed in brenta_era_tb.dut.u_pacer.one_staged_write: 'assert' failed.
   table_write:       BENCH FAIL cycle 39469: register 032a reads 00000080, expected 0000b018
   table_write:       BENCH FAIL cycle 39837: channel 42 paced with an allowance of 45080 bytes sends only 0 bytes in 300 cycles
   reset_first_beat:  (64) BENCH FAIL cycle 11833: packet of 1 beats held through the sweep on channel 60 does not leave
   reset_first_beat:  (64) BENCH FAIL cycle 11901: register 0009 reads 00000001, expected 00000000
   low_reserve:       BENCH FAIL cycle 14562: guarantee 1, reserve 1: 2 of 258 rows of a compliant source lost, DROP_BREACH 2
   low_reserve:       BENCH FAIL cycle 18789: guarantee 1, reserve 0: 3 of 259 rows of a compliant source lost, DROP_BREACH 3
   short_latency:     BENCH FAIL cycle 20548: BurstShort 16 words, 8 bytes sent before: burst control word of channel 47 after 11 cycles
   short_latency:     BENCH FAIL cycle 22322: BurstShort 64 words, 8 bytes sent before: burst control word of channel 35 after 17 cycles

The pacer's assertion ``one_staged_write`` stops the simulation at the
second table write. The two ``table_write`` lines after it come from a build
with assertions off, as a netlist runs the test. In ``low_reserve`` the lost
rows are those started in the three cycles between the pool rule and
``ing_afull`` at the pins.

The RTL was then mended at commits 771e233 (a charge of the staged channel
commits the staged write), e8ba4f7 (the packer forms idle cycles until
BurstShort is met, also with nothing queued), 745fcdf (the first cycle after
the sweep enters no ``ing_afull`` history), ccc6540 and a4eb74d (a reserve
below 3 acts as 3). On that RTL, at commit e270a25, ``signoff run --only
lock,design,bench -j 3`` passed every run at 64 channels, and every run at 48
channels but ``late``, the listed late-source miss. Sign-off then reported
each pending row of the four tests as one under which nothing fails, and the
rows were removed. The figures did not move:

.. table:: Bench figures before and after the mends

   ========================  ===========  ===========  ===========  ===========
   figure                    48, 1.2      48, mended   64, 1.2      64, mended
   ========================  ===========  ===========  ===========  ===========
   payload (Gb/s)            418.0        418.0        417.1        417.1
   ingress latency (cycles)  9            9            9            9
   XOFF latency (cycles)     4            4            5            5
   ========================  ===========  ===========  ===========  ===========

The fifth defect, a core reset that rewrote the held register response while
the ring node could capture it, cannot be seen in a two-state simulation. Its
test is the handshake model run under the earlier rule
(specification, section "Protocol models").
