Releases and status
===================

Brenta-ERA has been released five times. Release 1.0 is the block
``brenta_era`` at 48 channels as the flow laid it out (route-5), and release
1.1 is the same layout after the post-route timing ECO. Release 1.2 adds the
64-channel derivative ``brenta_era_c64`` and keeps the block as released in
1.1. Release 1.3 mends five defects of the RTL at both levels, and release
1.4 one more, each time with both layouts built again and run through
sign-off again.
Every figure below names the run that made it, and the run records give the
reports behind it.

Release 1.4
-----------

Release 1.4 is one functional change of both levels, laid out again from
synthesis and run through sign-off again. It mends one defect of the pacer, found at
the ports of both levels (F6, ``rate_raise``): a ``CH_RATE`` write that a
recheck committed in the cycle before a charge of the same channel counted
the new rate over every tick since the channel's last stored update, so a
channel whose rate was raised could send up to its allowance early. A charge
that follows an operation of its own channel by one cycle now starts from
that operation's result. ``rate_raise`` failed on the RTL of 1.3 at both
levels and passes on this RTL (bench-rate-1).

The layouts are route-7 with the ECO eco-3 for the block and route-c64-6
with eco-c64-5 for the derivative, both built at commit e3a8762. On the new
RTL, release 1.3's flow overflowed global route by 12 edges at 48 channels
and 23 at 64, and the flow changed in three places:

* A soft blockage keeps global placement out of the corners east of both
  macro rows, and a hard strip of 25 um stands behind each row's last macro
  (D10). The corners had drawn a row's read registers and their wires along
  the row on M6, and hold buffers of the last macro's pins behind it.
* An inverter that is the only cell on a port net counts as a port buffer,
  and a repair buffer that takes a port net after the tree's repair or at
  global route moves to its pin (D11). Global placement's repair had left
  such inverters up to 137 um from their pins on 190 inputs of the block and
  160 of the derivative in release 1.3, outside the timing views and unseen
  by the floorplan check, which counted buffers only.
* The ECO's setup bound comes from each level's own routed start less 5 ps,
  where the block's had been fixed at 62 ps since release 1.0. The block's
  start had +57.91 ps and its ECO left +57.92 ps.

Global route then left one edge a track over the derated capacity at each
level. The ECO added 102 delay cells to the block and 180 to the derivative.
No earlier ECO script or patch is left unused. Releases 1.0 to 1.3 are
rebuilt from their commits 9ae28b7, 59fca1d, 3a5d825 and d875db6.

The derivative's recording run is signoff-c64-5, ``make signoff
LEVEL=brenta_era_c64 NUM_CORES=4 SIGNOFF_ARGS="-j 4 --record"`` at 57e736c.
It reads ``SIGNOFF PASS brenta_era_c64: 29 passed`` with ``frozen`` (180
cells added, none removed, resized or moved). Its own checks passed 13 of
14: ``compare-views`` failed at SS, where four arcs of ``pcs_data[0]`` and
two of ``scan_out[1]`` differ from the block's own timing by 3.00 to 3.50 ps
against the tolerance of 3 ps (see Known weaknesses of the block), so the
derivative is not signed off. The
block's recording run is signoff-11, the same command with
``LEVEL=brenta_era``, run after it. It reads ``SIGNOFF OPEN brenta_era``: 25
checks pass, and ``bench``, ``coverage``, ``mutants`` and ``gatesim`` are
open on the pending items of ``late`` alone. Its own checks passed 13 of 14,
with ``compare-views`` failing at SS on one arc of ``pcs_ready`` (3.65 ps). The final DEFs are
d0a4a8ccf657... (eco-3) and e30681e74d08... (eco-c64-5). No release run
(``--release``, from a clean checkout) has been made of 1.4.

Release 1.3
-----------

Release 1.3 is one functional change of both levels, laid out again from
synthesis and signed off again. It mends five defects of the RTL of release
1.2, each found at the ports of both levels and each with its design review
row and its test:

* A ``CH_RATE`` or ``CH_BURST`` write to a channel charged in every read slot
  now takes effect at that channel's next charge (F1, ``table_write``).
* The first beat after a core reset is no breach at 64 channels either (F2,
  ``reset_first_beat``).
* A ``POOL_CFG.reserve`` below 3 acts as 3, which covers the rows on their
  way when the pool rule raises ``ing_afull`` (F3, ``low_reserve``).
* The packer forms idle cycles after a short burst until BurstShort is met,
  also with nothing queued, so a later packet keeps the ingress latency of
  10 cycles (F4, ``short_latency``).
* A core reset leaves the held register response as it is, so the ring node
  never captures it while it changes (F5, the handshake model).

Each of the four bench tests failed on the RTL of 1.2 where its defect
stood (bench-defects-1) and passes on this RTL at both levels. ``late`` has
a simulation of its own, so that ``malformed`` gates the block again on the
RTL and both netlists, and only ``late`` and the checks that need every run
to pass are pending for the block.

The layouts are route-6 with the ECO eco-2 for the block and route-c64-5
with eco-c64-4 for the derivative, both built at commit d875db6. The flow
changed in two places (D9): the resize hook takes any buffer that is the only
cell on a port net to its pin, since global placement's own repair had
buffered inputs up to 130 um from their pins, and the block places at a
density of 0.45, as the derivative does, since at 0.50 its global route
overflowed 8 tracks against the bound of 5. The post-route timing ECO runs as
in 1.1 and 1.2, and no script or patch of an earlier release is left unused.
Releases 1.0, 1.1 and 1.2 are rebuilt from their commits 9ae28b7, 59fca1d and
3a5d825.

The derivative's recording run is signoff-c64-4, ``make signoff
LEVEL=brenta_era_c64 NUM_CORES=4 SIGNOFF_ARGS="-j 4 --record"`` at d875db6.
It reads ``SIGNOFF PASS brenta_era_c64: 29 passed`` with ``frozen`` (130
cells added, none removed, resized or moved), and its own checks passed 14
of 14. The block's recording run is signoff-10, the same command with
``LEVEL=brenta_era``, run after it. It reads ``SIGNOFF OPEN brenta_era``: 25
checks pass, and ``bench``, ``coverage``, ``mutants`` and ``gatesim`` are
open on the pending items of ``late`` alone. Its own checks passed 14 of 14.
The final DEFs are 4f5f8e017f5f... (eco-2) and 9c31f904bf23...
(eco-c64-4). No release run (``--release``, from a clean checkout) has been
made of 1.3. Under the release bars the block would fail on its open items,
as in signoff-9.

Release 1.2
-----------

Release 1.2 signs the derivative and signs the block again with the same
checkout. The block's RTL, constraints and layout are those of 1.1: its
netlist is unchanged by the derivative's changes, which ``CHANNELS`` selects,
and ``make eco`` gives route-5's and eco-1's DEFs again (e5fa04ea6462...,
4e5ccfd8864c..., route-c64-4).

The derivative closed with these changes, each with its design review row:

* The reset share is 7 rows plus the allowance, 9 at 64 channels, so a lone
  channel keeps the line rate (D6, bench-c64-share-1).
* Four exact checks in existing runs catch four of the five mutant
  survivors at 64 channels, 29 of 30 in all (mutants-c64-1).
* Port buffers keep their site at the pin from detailed placement to the
  end of the flow, and the floorplan check measures them (D8,
  route-c64-4). The timing views of both levels pass their comparison.
* Its global-route and ECO overflow bound is 10 edges, the 8 it reaches plus
  the block's margin of two (route-c64-4).
* The ECO stage took its floors from the derivative's own routed start and
  added 135 delay cells for the hold goal of +10 ps (eco-c64-3).

The ``late`` run, new in both benches, fails at 48 channels (D7,
bench-late-1). With single-beat packets a source that reacts as late as the
block's breach rule allows adds four rows to a channel after its
``ing_afull`` rises, one more than the allowance, and with the pool at its
reserve channels below their guarantee lose beats. This is a defect of the
block as released in 1.0 and 1.1. It is listed in the pending list with the
checks that need every run to pass (``coverage``, ``mutants`` and both
netlists' run of it), and its RTL fix is left for a functional ECO release.
Until then the block does not read ``SIGNOFF PASS``, and a source that feeds
it single-beat packets must keep the almost-full rule exactly.

The recording run of the derivative is signoff-c64-3 at commit 5254a7e. Every
check that judges the design passed (29), and ``record`` failed only on the
pending row that had kept the record open, which nothing failed under once
the run wrote its figures. The row went with the figures in commit 3a5d825.
Its own checks passed 14 of 14.

The release run is ``make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 4 --release"``
from a clean checkout of the release commit 3a5d825, which signs the block and
then the derivative (signoff-9, 177 minutes). The derivative reads ``SIGNOFF
PASS brenta_era_c64: 29 passed`` with own checks 14 of 14, its final DEF is
eco-c64-3's (8671ec71276b...) and its GDS reads 50d621d54645.... The block
reads ``SIGNOFF FAIL`` under the release bars on its four pending items
alone, with 25 checks passing, ``record`` within its 1.1 figures and
release 1.1's DEFs rebuilt exactly.

Release 1.1
-----------

Release 1.1 is the timing ECO of 1.0's layout. It keeps the RTL, constraints
and flow of 1.0 and starts from route-5. The ECO (``make eco``, run record
eco-1) added 111 LVT delay cells (``HB1xp67``) at hold-critical scan, port and
register inputs and routed 223 nets again. Every hold check at every corner
and in both modes then had +10.9 ps or more, and setup at SS stayed at
+67.3 ps.

These changed from 1.0:

* ``make eco``, the post-route timing ECO stage, with its round check and the
  check's failing cases in CI (specification, section "Post-route timing
  ECO", and run record eco-1).
* The sign-off configuration, which now names the ECO'd layout, holds it to
  route-5's final DEF by a ``[frozen]`` table and sets a goal of +10 ps hold.
* The GDS identity, a hash that a rebuild repeats.
* The hold margins by endpoint kind in the integration notes, and the views
  rebuilt from the ECO'd layout.

The recording run is signoff-7, ``--record`` at commit 7ebbd2b. It reads
``SIGNOFF PASS`` with 29 checks, ``frozen`` among them (111 cells added, none
removed, resized or moved), with the +10 ps hold goal in and the pending list
empty. Every own check (14) passed in the same invocation. Release 1.1 is
commit 59fca1d, which adds that run's figures to ``runs/signoff.csv``.

The release run is signoff-8, ``make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 5
--release"`` from a clean checkout of 59fca1d with an empty ``build/``. It
rebuilt the layout exactly and read ``SIGNOFF PASS brenta_era: 29 passed``
with ``frozen`` and ``record`` passed, and all 14 own checks passed. Nothing
was open. The ECO'd final DEF's SHA-256 is 4e5ccfd8864c..., and its GDS
identity is a680411f....

signoff-6, the first sign-off of the ECO'd layout, failed one own check,
because the timing comparison read the frozen check's start as a timed
layout. The reading was fixed, and signoff-7 passed every own check.

Release 1.0
-----------

Release 1.0 is commit 9ae28b7, with the layout route-5. The whole sign-off
run signoff-4 (commit 458e57a) reads ``SIGNOFF PASS`` with the die-area goal
in and the pending list empty, and wrote the record that later runs are held
to. The release run signoff-5 is ``make signoff NUM_CORES=4 SIGNOFF_ARGS="-j
5 --release"`` from a clean checkout of 9ae28b7 with an empty ``build/``. It
built synthesis to the GDS and ran the sign-off command with its release bars
(``SIGNOFF PASS brenta_era: 29 passed``, the report marked as a release with
no check left unrun), the ``record`` check among them. All 14 own checks of the
final layout then passed in the same invocation. The figures of signoff-4 are
the same at commit 9ae28b7 in signoff-5. Nothing was open, with no pending
row, no listed fault, and every figure within the record of signoff-4
(``runs/signoff.csv``).

The final DEF's SHA-256 is route-5's (e5fa04ea6462...). The plain SHA-256 of
the GDS does not repeat, because the stream writes its date into the library
and structure headers (5a44947d2f46... in signoff-5, c89b42f7... and
d607aaa18d69... in later rebuilds). Its identity, the SHA-256 of the stream
with the header dates zeroed (``make gds-identity``), is 5cd89b81f8ca... in
every rebuild.

1.0 contains:

* The RTL of commit 2282f8a (RTL d58fe6f4fc94), with the bench, the model and
  the verification plan.
* The constraints of both modes and the flow that builds route-5 from them
  (``make finish``). The layout repeats exactly at ``NUM_CORES=4``.
* The hand-off views that ``make views`` writes from that layout (GDS,
  abstract LEF, final netlist, Liberty and SPEF at SS, TT and FF, and the
  constraints of both modes), checked by ``make check-views`` and ``make
  compare-views``.
* The stack set-up script ``scripts/stack_setup.tcl`` for the neighbouring
  blocks, with its notes.
* The specification, interface, integration, floorplan and review documents
  and the run records up to signoff-4.

The views are not committed and are rebuilt from the release commit. Later
commits on 1.0 added records and notes only: the record of signoff-5, the
release notes, the hold margins in the integration notes and the mutants'
line numbers in the verification plan.

In 1.0, hold at FF was +1.9 ps (signoff-4) against +10.9 ps in 1.1, and setup
at SS was the same +67.3 ps. Under the current sign-off configuration,
with its +10 ps hold goal and its frozen check, the 1.0 layout
(``LAYOUT=base``) no longer passes, so 1.0 is signed off only at its release
commit.

What landed between the first sign-off (route-4, signoff-3) and 1.0:

* The outline is fixed in the flow settings (die 311.146 x 195.216 um) and
  held by the floorplan check.
* The final SPEF comes from the same extraction as sign-off's. The stack
  set-up keeps the kit's extraction rules and gives the cut layers their
  resistance, and ``make correlate`` sets the flow's timing of the final
  layout beside sign-off's (run record extract-1).
* The scan chains are ordered again once the clock tree stands, and
  ``scan_en`` has the timing that the specification gives it. This took the
  hold buffers from 14,061 to 5,928 (hold-1, route-5).
* The port buffers stand at their pins, so the timing views' clock-to-output
  arcs match the block's own timing within 2.4 ps (``make compare-views``).
* Every array read of the RTL is defined, and the equivalence job proves the
  placed netlist (in CI) and the final netlist (in ``make signoff``) equal to
  the RTL, with an x of the RTL taken as a free value.
* The integration notes, the stack set-up notes and the re-derived floorplan
  and power-grid notes were written.
* CI runs in three lanes side by side (``make ci``).

RTL
---

The RTL was frozen at commit 2282f8a (RTL d58fe6f4fc94). It changed once after
the first freeze (5095e1e), to make every array read of the pacer and the
queues defined, as the report of sign-off's ``rtl`` check called for. Two
later changes are selected by ``CHANNELS`` and leave the 48-channel netlist
unchanged. Commit abedc83 added the derivative's buffer share, and commit
4597c5d set the reset share to 7 rows plus the allowance, which keeps 10 rows
at 48 channels and gives 9 at 64. Release 1.3 changes the RTL of both levels
(5256158ea936) for the design review rows F1 to F5, each with the failing
test or model run that called for it (771e233, e8ba4f7, 745fcdf, ccc6540,
a4eb74d and 56dcdc4). Release 1.4 changes the pacer (b3bc281c0ef9, commit
8786b68) for the review row F6, which ``rate_raise`` called for. A change to ``rtl/`` from here on cites the sign-off
report, review row or failing test that calls for it.

The 64-channel derivative
-------------------------

``brenta_era_c64`` is the same RTL elaborated with ``BRENTA_ERA_C64``
defined. It has 64 channels, 70 scan chains and the buffer share with a
two-row allowance (specification, section "Buffer share at 64 channels"), and
it is placed on an outline of its own. It is built with
``LEVEL=brenta_era_c64`` in ``build/brenta_era_c64``.

In release 1.4 its layout is route-c64-6 with the ECO eco-c64-5, built at
commit e3a8762 (final DEF e30681e74d08..., GDS 22d56aa1e87a...). The global
route left one edge a track over the derated capacity against its bound of
10, and the routed start had +52.50 ps of setup at SS and +3.95 ps of hold at
FF. The ECO added 180 delay cells and brought hold at FF to +11.0 ps in the
stage's own timing and in sign-off (signoff-c64-5). Release 1.3's layout was
route-c64-5 with eco-c64-4 (final DEF 9c31f904bf23...), rebuilt from commit
d875db6, and release 1.2's route-c64-4 with eco-c64-3 (final DEF
8671ec71276b...), rebuilt from commit 3a5d825.

.. image:: layout_c64.png
   :width: 480

The picture is eco-c64-5's final layout, drawn as the block's is. The
corners east of the macro rows stay empty but for the port buffers of the
east pins (D10).

Known weaknesses of the block
-----------------------------

These stand in every release unless the item says otherwise.

* Sign-off's ``rtl`` check rests 766 of its compare points on random runs, 616
  of them behind the pacer's two multipliers. The equivalence job's proof of
  the final netlist covers them (Brenta-ERA verification).
* Two mutants survived at 48 channels on the RTL of 1.2 (mutants-1), and one
  survives at 64 channels on the RTL of 1.4 with five control mutants
  (signoff-c64-5). Brenta-ERA verification gives the reasoning for each
  survivor, which is not a proof. Since release 1.3 the check gives no figure
  at 48 channels while ``late`` fails there.
* ``rate_raise`` catches F6 only in the trials where the channel's last
  stored update lies some ticks before the rate write, which the scrub's
  phase decides: 4 of its 32 trials at either level, with 64 bytes of margin
  at the first failing cycle (bench-rate-1).
* The timing views differ from the block's own timing by more than the
  comparison's 3 ps at SS on three ports in release 1.4: ``pcs_data[0]``
  and ``scan_out[1]`` at 64 channels (up to 3.50 ps, signoff-c64-5), whose
  ``HB1xp67`` port cells drive port nets that the views leave out, and
  ``pcs_ready`` at 48 (3.65 ps, signoff-11), whose worst path runs through
  a full adder's arc from ``CON`` to ``SN`` that the router's Liberty writer
  leaves out (views-trial-1). ``compare-views`` stands in the pending list
  at both levels, and neither level is signed off.
* Until release 1.4 the floorplan check counted only buffers as port cells,
  so the 190 inputs of the block and 160 of the derivative whose only cell
  was an inverter up to 137 um from the pin went unseen in release 1.3, and
  the timing views of 1.3 leave those wires out (D11).
* A source that sends a start of packet on an open packet (an input error
  counted in ``FORCED_END``) adds terminator rows, so up to six rows can
  arrive in the pool rule's window, more than the reserve of 3 covers (found
  while F3 was mended).
* The interface says that each burst uses the ``BURST`` value read when it was
  picked, and the packer reads BurstShort live.
* In 1.0, hold at FF was +1.9 ps on a scan input (``scan_in[27]`` into a flop
  behind a clock gate), +8.2 ps on a port input (``ing_data[176]``) and
  +10.7 ps between two registers' data pins. Release 1.1 restores +10 ps on
  the routed layout by the ECO (+11.0, +10.9 and +11.1 ps). The integration
  notes give these margins by kind, which the timing abstract does not show.
* The ECO stage's timer reads hold up to 1.8 ps above sign-off's at SS on the
  ``scan_in`` paths, which its 1 ps edit margin does not cover at SS. No SS
  check came near the goal in eco-1 (worst +11.8 ps).
* The SPEF views carry the same parasitics at every corner, since the kit's
  extraction rules have one model.
* The macros have typical timing views only, so setup and hold on paths
  through them, the block's power and its IR drop are estimates. The power
  counts each macro's Liberty power and an assumed figure on top of it.
* The stack set-up keeps the kit's extraction rules whole, with tables for
  M8 and above that no wire uses, because a copy cut at M7 raised the
  extracted capacitance by 7% against sign-off's.
* The flow's setup slack on the final SPEF reads up to 5.5 ps below
  sign-off's on one path (extract-1), and the report of ``make finish`` still
  times on the router's own extraction.
* Global routing met its overflow bound of five edges with three in route-5
  and one in route-6 and route-7. The count moves by a few edges from one
  placement to the next, and more where the packer's side changes: on the
  RTL of 1.3 at density 0.50 it reached 8 tracks, and the block now places
  at 0.45 (route-6); on the RTL of 1.4 the corners east of the macro rows
  drew 12 and 23 edges until they were blocked (route-7).
* ``pcs_ready`` reaches the output data selects as well as the clock-gate
  enables. Review row R12 gives the reason it stays.
