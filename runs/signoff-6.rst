signoff-6
=========

The first sign-off run of the ECO'd layout: ``make signoff
SIGNOFF_ARGS="-j 5 --record"`` at commit c5d1326, on 2026-12-22 from 06:08
UTC, on the layout of eco-1. The machine that ran it was replaced before its
folder was kept, so this record rests on the figures that it wrote to
``runs/signoff.csv`` and on the summary lines read from its log at the
time; the full report is not kept.

The command read ``SIGNOFF PASS brenta_era: 29 passed``, not applicable:
antenna, rebuilt, levels, faults, record. ``frozen`` passed 7 of 7 items:
111 cells added, 0 removed, 0 resized, 0 moved, 223 nets rerouted.
``equiv`` and ``rtl`` passed. Its figures are signoff-7's, which ran on the
same layout rebuilt byte for byte: setup +67.3 ps at SS, hold +10.87 ps at
FF, +11.84 at SS, +13.00 at TT in both modes.

Of the own checks that followed in the same invocation, 13 passed and one
failed: ``correlate``. Sign-off's report lists the frozen check's start (route-5's
final DEF) among its inputs beside the ECO'd layout, and the comparison
took both for the timed layout, whose hashes differ. The comparison's
reading was fixed at commit 51fd7ed (``--frozen-start``, with a case that
fails without it), and signoff-7 ran every own check again with it.
Because its own checks did not all pass, signoff-6 is not the recording run
of the release.
