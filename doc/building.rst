Build targets and tests
=======================

Every result is written under ``build/``, which is never committed. The block
at 48 channels is built by default. ``LEVEL=brenta_era_c64`` builds the
64-channel derivative in ``build/brenta_era_c64`` instead, with its own
design JSON, flow settings and sign-off configuration, and is accepted by
every target below.

Targets
-------

.. table:: Main targets

   ====================  ====================================================
   target                result
   ====================  ====================================================
   ``make``              synthesis through placement
   ``make finish``       the flow's own layout to the GDS, which for the
                         block of release 1.4 is route-7
                         (``build/flow/results/asap7/brenta_era/base``)
   ``make eco``          the post-route timing ECO on that layout, which for
                         the block writes release 1.4's layout eco-3
                         (``build/flow/results/asap7/brenta_era/eco``)
   ``make views``        the hand-off views of the final layout
   ``make signoff``      the whole sign-off and the project's own checks on
                         the final layout
   ``make model``        the protocol models of the burst pipeline and the
                         register handshake, and the handshake model under
                         the earlier reset rule, which must find its trace
                         (outside CI, with Debian's ``rumur``)
   ``make ci``           the test command
   ====================  ====================================================

``make views`` and ``make signoff`` read the layout that ``LAYOUT`` names,
``eco`` (the released layout) by default or ``base`` for the flow's own
layout, which does not meet the hold goal of +10 ps. Without
``LEVEL``, ``make signoff`` builds the shared platform copy and then builds
and signs both levels one after the other, each with its own log
(``build/signoff_brenta_era.log``, ``build/signoff_brenta_era_c64.log``). It
prints each level's verdict line and own-check count, and passes only when
both levels read ``SIGNOFF PASS`` and pass every own check.
``LEVEL=brenta_era`` or ``LEVEL=brenta_era_c64`` signs one level. A verdict
of ``SIGNOFF OPEN`` fails the target, because sign-off exits 0 on it. The
levels do not run side by side because one level's sign-off takes up to 37 GB
of the machine's 47 (signoff-c64-3).

``SIGNOFF_ARGS`` passes options to the sign-off command, such as ``--record``
or ``--release``. The command does not take these two together.

``make scan-shift`` shifts through every scan chain of the final netlist
against the chain list, and ``make check-gds-layers`` checks that the GDS
holds no shape above M7. Both are among the own checks that ``make signoff``
runs after the sign-off command.

Test command
------------

``make ci`` is the test command, and ``.ci/run`` calls it from a clean
checkout. It builds the shared platform copy once and then runs four lanes
side by side.

* The first runs the sign-off command's lock, design, bench, coverage and
  mutant checks of the block, then its lock, design and bench checks of the
  derivative.
* The second runs the four-state run of the RTL and its failing case, the
  tests of the GDS layer check and the GDS identity, the timing comparison's
  test and the ECO round check's failing cases.
* The third runs the block's flow through global placement. The sign-off
  command's early run on the placed layout then runs beside, in turn, the
  placement check's test, equivalence of the placed netlist with the RTL, the
  floorplan and scan check, the stack set-up check, the floorplan check's
  failing case and the hold cell count's failing cases.
* The fourth runs the derivative's synthesis and global placement, then its
  early run and its floorplan and scan check.

It ends with each step's time and a count of the steps that passed and
failed. A trial from a clean checkout of commit 171f928 took 5 minutes, with
19 steps passed.

Tools
-----

The project needs the machine's EDA installation. This comprises the
sign-off command ``signoff``, OpenROAD-flow-scripts in ``$FLOW_HOME`` with the
ASAP7 platform, OpenROAD, and the synthesis, place-and-route, simulation and
equivalence tools. ``.ci/run`` installs Tcl, Python 3, make, KLayout and
Verilator from Debian where they are missing, and stops if ``signoff``,
``openroad`` or ``$FLOW_HOME`` is missing. ``make tool-versions`` prints the
versions in use. The folder ``tools/`` names the synthesis, place-and-route,
simulation and equivalence tools, and its README ("Tools") gives their
versions and which one runs each step.
