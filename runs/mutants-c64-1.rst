mutants-c64-1: exact checks against the derivative's surviving mutants
======================================================================

Before this run the derivative's mutant check caught 25 of its 30 mutants
(83%, bar 85%), with the single-channel check left out of ``isolation``.
Five survived. Two were the block's own (``era_pacer`` line 348 and
``afull_d1_q`` without ``rst``), and three were new at 64 channels: the
clock of channel 62's ``CH_CFG`` gate inverted, bit 0 of channel 24's
guarantee margin in ``era_queues`` stuck at 1, and ``s3_valid`` stuck at 1
in channel 9's state write of the pacer. Every one of them passed the
per-cycle checks because those allow a latency of several cycles, or because
the bench never met the state that the mutant corrupts.

Four checks were added at the end of existing runs, each from a rule of the
design documents (Brenta-ERA verification, Exact checks):
``check_config_timing`` in ``ring`` and ``upper``, ``check_repacing`` in
``xoff``, ``check_guarantee_edge`` in ``bursts`` and ``check_release_phase``
in ``pacing``. With them every run passes at both sizes (bench-c64-1 and
bench-1, 12 of 12 each, same figures as before: 417.1 and 418.0 Gb/s,
ingress latency 9 cycles, XOFF latency 5 and 4 cycles).

The mutant check was run on the testbench of commit c0000ea with ``signoff
run signoff/brenta_era_c64.toml --only mutants -j 4`` into the build
folder's ``mutants-c64-1`` and took 698 s::

   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   survivor 26 (all): rtl/era_queues.sv:645: u_buffer.rst stuck at 0 in 'rst || core_busy', in the logic of u_queues.afull_d1_q

.. table:: Survivors of the 30 mutants at 64 channels

   ===========================================  ===============  ========================
   mutant                                       before           mutants-c64-1
   ===========================================  ===============  ========================
   channel 62's ``CH_CFG`` gate clock inverted  survived         caught, ``upper``
   channel 24's ``guarantee_margin[0]`` at 1    survived         caught, ``bursts``
   ``s3_valid`` at 1, channel 9 state write     survived         caught, ``xoff``
   ``era_pacer`` line 348, channel 0 ``due_q``  survived         caught, ``pacing``
   ``afull_d1_q`` without ``rst``               survived         survived
   caught                                       25 of 30 (83%)   29 of 30 (96.7%)
   ===========================================  ===============  ========================

The first failure printed in each of the four runs was the new check's own
message, except for the guarantee margin, where the per-cycle ``ing_afull``
check failed in the same cycle on the state that ``check_guarantee_edge``
sets up.

``afull_d1_q`` without ``rst`` still survives, as at 48 channels. Only the
first reset cycle differs, and every reader of the register is cleared by
``core_busy`` on the next edge, so no run is expected to tell it apart at
the pins. Four
control mutants in ``era_pacer`` survive (lines 286, 381, 589 and 592, listed
in the verification plan), and no check was written for them.

At 48 channels the mutant check (mutants-1, 684 s) catches 28 of 30
(93.3%) against 27 of 30 (90%) in signoff-4, with ``era_pacer`` line 348
now caught by ``check_release_phase``, and 16 of 20 control mutants (80%)
as before. ``afull_d1_q`` without ``rst`` and ``era_pacer`` line 354
(``waiting`` set while unpaced) survive there.

Sign-off's bench and mutants items at 64 channels failed on the pending
rows for ``isolation`` and for the mutants, which nothing failed under any
longer. Those rows were removed, and the derivative's recording run
signoff-c64-3 passed ``bench``, ``coverage`` (98.3% of lines, 97.66% of
branches), ``gatesim`` and ``mutants`` (29 of 30, 16 of 20) with the same
testbench and the ``late`` run beside ``malformed``.
