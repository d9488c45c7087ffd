signoff-9
=========

The release run of 1.2: ``make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 4
--release"`` from a clean checkout of commit 3a5d825 with an empty
``build/`` and an empty home, on 2026-12-23 from 07:11 UTC. Without
``LEVEL`` the target built the platform copy and then built and signed the
block and the derivative one after the other, each from synthesis, with its
own log. Commit 3a5d825 differs from signoff-c64-3's commit 5254a7e in
``runs/signoff.csv`` (the derivative's recorded figures), the pending list,
from which the derivative's ``record`` row went, and the ``signoff`` target,
which now signs the levels one after the other, with the notes that say so.

The block, brenta_era
---------------------

The block's part ran from 07:11 to 08:30 (79 minutes: the flow to route-5
and the ECO, 9 minutes, the sign-off command from 07:20 to 08:26, the
final clock report and the own checks). The flow rebuilt release 1.1's
layouts exactly:

.. code-block:: text

   e5fa04ea64622f41f626e4d513e354e203004649e7cebfb46cda2046cd903394  base/6_final.def (route-5)
   4e5ccfd8864c50e125b2e9c682833145c8863dfd2a32bf105175efde6671df49  eco/6_final.def (eco-1)
   56440d45040db2c6a6b3802fe4d71bd017c07a26460455edb1418e8fe1644769  eco/6_final.gds

.. code-block:: text

   SIGNOFF FAIL brenta_era (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: brenta_era reads FAIL, not PASS
   own checks: 14 passed, 0 failed

Under the release bars an item of the pending list fails, and the four
checks that failed are exactly the block's pending rows: the late part of
``malformed,late`` (bench-late-1), and ``coverage``, ``mutants`` and both
netlists' run of it, which need every run to pass. Every other check passed
with release 1.1's figures, and ``record`` passed 19 of 19 against them:
setup at SS +67.3 ps, hold at FF +10.9 ps, IR drop 1.60% and 1.68%, power
148.8 mW, payload 418 Gb/s. The block is therefore not signed off in 1.2.
Release 1.1 stands for it, with the defect listed.

.. code-block:: text

   fail run/test=malformed,late: BENCH FAIL cycle 7553: ing_afull[0] low with at least 10 rows held and at most -15 unreserved rows free
   error run: run test=malformed,late of brenta_era_tb does not pass (coverage)
   error run: with no mutant on, run test=malformed,late of brenta_era_tb does not pass on the RTL as Yosys reads it (mutants)
   fail synth/test=malformed,late: fails from seed1, seed2, seed3, ones
   fail final/test=malformed,late: fails from seed1, seed2, seed3, ones

The derivative, brenta_era_c64
------------------------------

The derivative's part ran from 08:30 to 10:09 (the sign-off command from
08:39 to 10:02). The flow rebuilt eco-c64-3: its final DEF has the SHA-256
of signoff-c64-3's layout (8671ec71276b...). Its GDS reads 50d621d54645...
against f9b5a1aefb10... in the working build. The DEF and every check of the
GDS (``drc`` gds/wires and gds/cells, ``lvs``) agree, and the difference was
not traced further in this run; a header field of the merged stream is the
likely cause, and this is left open.

.. code-block:: text

   SIGNOFF PASS brenta_era_c64: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   own checks: 14 passed, 0 failed

The report is marked as a release, and ``record`` passed against
signoff-c64-3's figures (``bench_cycles 5812, recorded as 5812``). This is
the derivative's first run that reads ``SIGNOFF PASS``.

The whole target ended with ``signoff: both levels failed`` after 177
minutes, because the block reads FAIL under the release bars.

Not checked
-----------

``lock`` does not apply in a checkout that stands alone. Antenna rules
(none in the kit), hardened blocks, project faults and rebuilt views are
not applicable. The DRC deck ran on 128 of the block's 640 windows.
