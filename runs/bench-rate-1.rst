bench-rate-1: a rate write that takes effect just before a charge
===================================================================

The directed test ``rate_raise`` was added to the testbench of both levels
and runs after ``table_write`` in the pacing run
(``+test=pacing,table_write,rate_raise``). Channel 4 is paced at 1/256 byte
per tick with an allowance of 1024 bytes, eight one-row packets spend it, and
after a quiet time a ring write raises ``CH_RATE[4]`` to 64 bytes per tick
while three packets of 256 bytes arrive, their first beat -1 to 6 cycles
after the ring node's request level rises. The bytes sent since pacing are
held to the bucket at the old rate up to the write and at the new rate after
it (interface, sections "Registers" and "Pacing").

It was run on the RTL of release 1.3 (pacer as at commit d875db6) and on the
mended pacer (commit 8786b68), alone from builds of the testbench in the
build folder, and in the pacing run by ``signoff run --only
lock,design,bench -j 4`` at both levels on the RTL of release 1.3.

.. table:: Results

   ============================  ===================  ===================
   run                           48 channels          64 channels
   ============================  ===================  ===================
   ``rate_raise``, release 1.3   fails, 4 of 32       fails, 4 of 32
                                 trials               trials
   pacing run, release 1.3       fails, 4 trials      fails, 4 trials
   ``rate_raise``, mended        passes               passes
   pacing run, mended            passes, 56,577       passes, 62,053
                                 cycles               cycles
   ``workload``, mended          passes, 418.0 Gb/s   passes, 417.1 Gb/s
   ``cancel,calendar``, mended   passes               passes
   ============================  ===================  ===================

The pacing run on the RTL of release 1.3 printed:

.. code-block:: text

   (48) BENCH FAIL cycle 40189: channel 4 sends 1472 bytes, bound 1408, 19 cycles after its rate write (offset 2)
   (48) BENCH FAIL cycle 41643: channel 4 sends 1472 bytes, bound 1408, 19 cycles after its rate write (offset 3)
   (48) BENCH FAIL cycle 49551: channel 4 sends 1472 bytes, bound 1408, 19 cycles after its rate write (offset 2)
   (48) BENCH FAIL cycle 51711: channel 4 sends 1472 bytes, bound 1408, 19 cycles after its rate write (offset 3)
   (64) BENCH FAIL cycle 44313: channel 4 sends 1472 bytes, bound 1408, 19 cycles after its rate write (offset 2)
   (64) BENCH FAIL 4 errors in test pacing,table_write,rate_raise

The recheck that commits the write issues two cycles after the write
reaches the pacer, and the charge of the channel's first row in the next
cycle read the stored credit and stamp, which did not yet hold the
recheck's result, together with the new rate. Stage 2 then multiplied the
new rate by every tick since the last stored update, so the channel sent its
rows back to back. The mend has that charge start from the recheck's result
(design review F6). Alone, ``rate_raise`` on the RTL of release 1.3 failed at
offsets 2, 3 and 4 at 48 channels; at offset 4 a scrub took the recheck's
cycle, so recheck and charge each moved one cycle later.

Only 4 of the 32 trials fall in the window at either channel count, because
the defect shows only when the channel's last stored update lies some ticks
before the write, and the scrub's phase decides that. The first failing
cycle exceeds the bound by 64 bytes. Four 512-byte packets, as first
planned, overran the channel's share on correct behaviour and broke the
``ing_afull`` rule, so the test sends six rows.

Not run here: the other runs of either level on the mended pacer, coverage
and mutants. The whole sign-off of both levels on the mended RTL follows in
their layout runs.
