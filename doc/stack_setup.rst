Metal stack set-up
==================

The product's metal stack ends at M7, so the block is routed on M2 to M7
and has no shape above it. ``scripts/stack_setup.tcl`` writes a copy of
the ASAP7 platform that ends at M7, and the flow, synthesis and sign-off read
only that copy (``PLATFORM_DIR`` and the sign-off configuration's
``[platform]`` LEF files). The script is plain Tcl and names no block, so
another block can use it as it stands.

Running it
----------

.. code-block:: text

   tclsh scripts/stack_setup.tcl --out FOLDER [--kit FOLDER]
   tclsh scripts/stack_setup.tcl --check FILE_OR_FOLDER ...

``--kit`` defaults to ``$FLOW_HOME/platforms/asap7``. ``--out`` is required,
and the script refuses an output folder that overlaps the kit or that holds
anything but an earlier copy, because it replaces the whole folder. The copy
is written beside the output folder first (``FOLDER.partial``) and takes its
place only when it passes its own check. ``make platform`` runs it with
``--out build/platform/asap7_m7``.

.. table:: Exit status

   ======  ======================================================
   Status  Meaning
   ======  ======================================================
   0       copy written and checked, or every file checked clean
   1       the check found a layer above M7 or a missing rule; a
           failed copy is left in ``FOLDER.partial``
   2       usage error, missing kit file or a refused output folder
   ======  ======================================================

What the copy changes
---------------------

Every kit file is copied except the OpenLane set-up, which ORFS does not
read and which names M8 and M9. The script then rewrites the files below.
Each removed line or block is listed in ``removed.txt`` and each addition in
``added.txt`` of the copy.

.. table:: Files rewritten

   ===============================  ==========================================================
   File                             Change
   ===============================  ==========================================================
   technology LEF                   layers V7, M8, V8, M9, V9 and Pad removed, with every via
                                    and via rule that names one of them; V1 to V6 get their
                                    resistance per cut
   ``setRC.tcl``                    ``set_layer_rc`` lines of the removed layers
   ``openRoad/make_tracks.tcl``     tracks of M8, M9 and Pad
   ``KLayout/asap7.lyt``            layer map entries and connections of the removed layers
   ``KLayout/asap7.lyp``            display properties of GDS layers 75 to 95
   ``config.mk``                    a ``*ROUTING_LAYER`` set to a removed layer becomes M7;
                                    any other line that names one stops the script
   ===============================  ==========================================================

The cut resistances are those of the kit's ``setRC.tcl``, converted from its
kilo-ohms to ohms: 17.2 ohm for V1 to V3, 11.8 for V4 and V5, and 8.2 for
V6. The kit's technology LEF has none, and without them the extractor takes
every via as 0 ohm, which halved the resistance of the clock nets. Sign-off
sets the same values before it extracts.

The extraction rules (``rcx_patterns.rules``), the cell and macro LEFs,
Liberty, GDS and the KLayout DRC deck are kept as the kit has them. The
rules still describe M8 to M10, but the extractor reads only the tables of
layers that carry wires, and sign-off extracts with the kit's file. A copy
of the rules rewritten to end at M7 raised the extracted capacitance by 7%
overall and 9% on the clock nets.

Checks
------

The check runs on the copy before it is put in place, and on its own with
``--check``. It fails a file on any of these:

* a routing or cut layer above M7 in a technology LEF, a last routing layer
  other than M7, or a via or via rule that names a removed or undefined
  layer;
* a cut layer above the first routing layer without ``RESISTANCE``;
* a ``set_layer_rc`` or ``make_tracks`` line for a removed layer, or none
  for M7;
* a layer map entry or display property of a removed layer, or none for M7
  (GDS 70/0);
* extraction rules that lack a table for any metal up to M7;
* any other mention of a removed layer outside comments.

``make test-stack`` runs in CI. It shows the check failing on the kit's own
technology LEF and on a LEF with only M8, V7, V8 and M9 removed
(``tests/cases/stack_setup/partial_strip.tcl``), which must report V9, Pad,
the vias that still name M9 and the cut layers without resistance. It runs
the script with each kind of bad argument, which must end with status 2 and
leave the output folder alone, writes a fresh copy into a new folder and
checks it (``tests/cases/stack_setup/arguments.tcl``), and checks the copy
that the flow uses.

The GDS of the final layout is checked separately, against the kit's own
layer numbers (``make check-gds-layers``).
