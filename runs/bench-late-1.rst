bench-late-1: a late source with single-beat packets
====================================================

The ``late`` run was added to the bench of both levels at commit 1b4c37f. Its
source sends single-beat packets on every channel at XOFF, one channel after
another from the top channel down, and starts a row as late as the level's
breach window allows. The first channels fill to their share, so that the
unreserved free rows come down to ``POOL_CFG.reserve`` and the later channels
stop at their guarantee. The run was first made alone at each level from
builds of the testbench in the build folder (``+test=late``), then with the
whole bench by ``signoff run --only bench -j 4``: bench-late-1 at 48
channels and bench-c64-late-1 at 64.

At 48 channels the run fails, and the other twelve runs pass. The source
starts rows with ``ing_afull`` high in up to three cycles before, and a
channel takes up to four rows beyond the count at which its bit rises, one
more than the allowance of 3 rows. Channel 47 holds 11 rows against a share
of 10. Fourteen channels take four rows beyond the count, so the reserve of 8
rows does not cover them, the pool runs out, and the last two channels lose
their packets with ``ing_afull`` low, each loss counted in ``DROP_BREACH``:

.. code-block:: text

   [234] guarantee 2, reserve 8, share 10, allowance 3, breach window 4 cycles
   BENCH FAIL cycle 997: ing_afull[0] low with at least 10 rows held and at most -15 unreserved rows free
   BENCH FAIL cycle 1084: DROP_BREACH counts 18 beats of a source that keeps the breach rule
   BENCH FAIL cycle 4350: rows held of rows sent, where they differ (channel:held/sent): 1:2/7 0:0/13
   [4350] rows started with ing_afull high in up to 3 cycles before, 256 rows held of 256
   [4350] 0 channels held off below their guarantee, 18 rows lost, 1 channels left below it
   BENCH FAIL cycle 4350: ing_afull[0] did not rise after 13 rows sent
   [4350] most rows after ing_afull rose: 4 by the share rule, 4 by the pool rule
   [4350] channel 47: 11 rows, ing_afull rose in cycle 332 at 7 rows; beats taken in cycles -17 -16 -15 -13 -11 -9 -2 -1 0 1 3
   FIGURE late_rows_after_afull 4
   BENCH FAIL 4 errors in test late

The first and fourth failures follow from the loss. The model counts the
rows that were dropped, so it expects ``ing_afull[0]`` high, and the bit of
channel 0, which holds no row, never rises.

At 64 channels the run passes. The source never starts a row after a cycle
of ``ing_afull`` high, and no channel holds more than A (2 rows) beyond the
count:

.. code-block:: text

   [234] guarantee 1, reserve 8, share 9, allowance 2, breach window 1 cycles
   [5447] 251 single-beat packets on 64 channels, pool at its reserve from cycle 498
   [5447] 0 channels held off below their guarantee, 0 rows lost, 0 channels left below it
   [5447] 0 beats counted in DROP_BREACH
   FIGURE late_rows_after_afull 2
   BENCH PASS

.. table:: The late run at both levels

   ========  ======================  =========  ===========  ===========  =======
   Channels  Latest row start        Rows lost  DROP_BREACH  Rows beyond  Verdict
             (cycles of afull high)                          the count
   ========  ======================  =========  ===========  ===========  =======
   48        3                       18         18           4            FAIL
   64        0                       0          0            2            PASS
   ========  ======================  =========  ===========  ===========  =======

The bench of the derivative also fails on its pending list. Its
``isolation`` run now passes at the reset share of 9 rows, and sign-off
reports that nothing fails under the pending row for that run, which must be
removed. All thirteen runs of the derivative pass.

Sign-off's design check allows a bench of twelve runs, and the thirteenth
entry failed it (``bench/runs: 13 runs (at most 12)``). From commit
e84b46f on, ``late`` runs in one simulation after ``malformed``
(``+test=malformed,late``) at both levels. At 48 channels that run fails on
the late part alone: ``malformed`` prints no failure before ``late``
starts, and the late part prints the same four failures as above.

Not checked: the channels are filled one after another, so at most one
channel is in its late window at a time, and interleaved single-beat packets
of several channels in the same window are not driven. The figure is taken
only for channels where the row bounds make the rule that raised the bit
sure (46 of 48 and 63 of 64), and it has no bound in the run.
