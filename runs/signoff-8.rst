signoff-8
=========

The release run of 1.1: ``make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 5
--release"`` from a clean checkout of commit 59fca1d with an empty
``build/`` and an empty home, on 2026-12-22 from 14:17 to 16:24 UTC (127
minutes: synthesis, the flow to route-5, the ECO stage, the sign-off
command with its release bars, the final clock report and the project's own
checks). Commit 59fca1d differs from signoff-7's commit 7ebbd2b only in
``runs/signoff.csv`` (signoff-7's figures) and the run record eco-1.

The flow rebuilt route-5 and the ECO'd layout exactly: the ECO's final
DEF has the SHA-256 of eco-1's (4e5ccfd8864c...).

The command read ``SIGNOFF PASS brenta_era: 29 passed; not applicable:
lock, antenna, rebuilt, levels, faults``, with ``frozen`` 7 of 7 items
passed and ``record`` 19 of 19 items passed against signoff-7's figures
(lock is not applicable in a checkout that stands alone). The report is
marked as a release. Every own check ran after it in the same invocation:
``own checks: 14 passed, 0 failed``.
