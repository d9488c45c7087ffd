extract-1
=========

The flow's timing of the final layout against sign-off's. route-4's sources
(commit 061a568, RTL a4bff1368e22), with the stack set-up and extraction
fixes below and without the later port buffer change, were built again from
synthesis to GDS by ``make finish NUM_CORES=4``, in about 11 minutes on a
shared machine. The final DEF is byte for byte route-4's (SHA-256
539fef52755c...), so sign-off's figures of route-4 apply to it unchanged.

Causes
------

On route-4 the clock report gave a mean core_clk latency of 152 ps at SS,
where sign-off gives 288 ps. The report extracted the layout but never read
the result back, and the router's timer sees extracted wires only through a
SPEF that is read. It timed the clock tree on pin loads alone.

The flow's final SPEF had more capacitance than sign-off's, for two reasons.
The main one is the extractor. The router's own extraction gave 15 to 20%
more capacitance than OpenROAD's on the same layout and rules, on nets of
every fanout. None of its options moved that by more than 5%. The second is
the platform copy. Its rules file, rewritten to end at M7, raised OpenROAD's
capacitance by 9% on the clock nets against the kit's file, which sign-off
reads, and its technology LEF gave the cut layers no resistance. OpenROAD
then takes every via as 0 ohm, which halved the clock nets' resistance. The
router's extraction has via resistance of its own, so the flow's resistance
was only 2% low.

.. table:: Parasitics of route-4's 1,768 clock nets, and of all 119,207 nets

   ================================================  ==============  ==============  ===============
   Extraction                                        Clock C (pF)    Clock R (Mohm)  All nets C (pF)
   ================================================  ==============  ==============  ===============
   router, rewritten rules (the flow's SPEF before)  10.92           2.683           214.0
   router, kit rules, any option tried               10.53 to 11.02  2.68 to 2.90    211.4 to 215.3
   OpenROAD, rewritten rules, cut resistance         9.90            2.734           196.4
   OpenROAD, kit rules, no cut resistance            9.12            1.457           184.2
   OpenROAD, kit rules, cut resistance (sign-off)    9.12            2.734           184.2
   ================================================  ==============  ==============  ===============

The options tried on the router were OpenROAD's default coupling reach,
context depth and coupling threshold, four older engine versions, and
resistance from the LEF.

Fixes
-----

* The stack set-up keeps the kit's rules file whole and writes the kit's via
  resistances (17.2, 11.8 and 8.2 ohm a cut) into the copy's technology LEF.
* ``make finish`` extracts the final DEF again with OpenROAD and the
  platform's rules (``flow/extract.tcl``), and that SPEF replaces the
  router's as ``6_final.spef``. Apart from its date line it is identical to
  sign-off's ``SS.spef`` of route-4.
* The clock report on the final layout reads ``6_final.spef`` for each
  corner, and the hand-off views copy it instead of extracting again.
* ``make correlate`` times the final database on ``6_final.spef`` in one
  router session a corner and sets the figures beside sign-off's.

Results
-------

``make clock-report CLOCK_STAGE=final``, core_clk:

.. table:: Clock report, mean latency

   =======  ===============  ==============  ==========
   Corner   Before (ps)      After (ps)      Sign-off
   =======  ===============  ==============  ==========
   SS       152.3            288.5           288.5
   TT       111.8            210.9           210.9
   FF       89.2             168.2           168.2
   =======  ===============  ==============  ==========

ring_clk reads 147.4, 107.0 and 84.7 ps, as in sign-off. ``make correlate``
before the fix (route-4 with the router's SPEF) and after it, against
sign-off's figures of route-4 (signoff-3):

.. table:: make correlate, functional mode

   ==============================  ===========  ==========  ========  ======================
   Figure                          Before (ps)  After (ps)  Sign-off  Aim
   ==============================  ===========  ==========  ========  ======================
   core_clk mean latency, SS       294.5        288.5       288.5     within 10%
   core_clk mean latency, TT       214.6        210.9       210.9     within 10%
   core_clk mean latency, FF       170.9        168.2       168.2     within 10%
   core_clk max latency, SS        322.2        316.3       n/a       none
   core_clk skew, worst corner     63.9         63.7        63.6      none
   setup WNS, SS                   43.9         63.1        68.6      within 10 ps
   hold WNS, FF                    5.3          4.7         4.8       within 10 ps
   ==============================  ===========  ==========  ========  ======================

Before the fix setup missed its aim by 14.7 ps. Sign-off's figures give no
maximum latency, and its skew figure matches the flow's spread of register
latencies at SS.

The setup slack that remains 5.5 ps apart is a timer difference, on the
same SPEF. The flow's worst path runs from ``pcs_ready`` to
``u_packer.g_slot[3].word_q[34]`` at +63.1 ps, and sign-off reads +72.7 ps
on that endpoint. The path drives eleven loads from an ``INVx1`` with a
94 ps slew. Sign-off's worst endpoint (``u_packer.read_room_q``, +68.6 ps)
reads +67.9 ps in the flow.

What was not checked
--------------------

``make so-timing`` on this layout (sign-off's timing checks alone, two jobs)
did not finish. It passed ``slack``, ``electrical``, ``parasitics`` and
``corners`` after 2,025 s, and was ended by a SIGTERM from outside the run
(make's status 143) 2 hours 15 minutes in, during the shift-mode audit,
before it wrote ``report.json``. Its setup and hold reports of the
functional mode at SS and FF, and its ``SS.spef``, are byte for byte those
of signoff-3, so the table above compares with signoff-3's ``report.json``.
It was not run again.

The final report of ``make finish`` (``6_report.log``) still times on the
router's own extraction, and its slack is not the one to quote. Only the SS
hand-off view was written again (its SPEF equals ``6_final.spef``), and
``make test-views`` was not run.
