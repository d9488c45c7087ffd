bench-c64-share-1: the share that a lone channel needs at 64 channels
=====================================================================

The derivative's ``isolation`` run fails its first check: one channel alone
with 128-byte packets back to back reaches 387.1 Gb/s against 394, at the
reset share of 8 rows (``512/CHANNELS``), where its ``ing_afull`` rises at
6 rows held. At 48 channels the reset share is 10 rows, ``ing_afull`` rises
at 7, and the same traffic reaches 409.8 Gb/s, the output's limit for
128-byte bursts.

This experiment ran the ``isolation`` run at 64 channels with channel 9's
``CH_CFG.share`` written to 8, 9, 10 and 12 rows before the lone channel's
traffic, on a scratch copy of commit 18af9d1 with the patch below and the
design JSON's run list replaced by the four runs
(``+test=isolation +share=N``). It was run with ``signoff run
signoff/brenta_era_c64.toml --only bench`` into a folder of its own. The
patch and the run list are not committed; the bench as committed has no
``share`` argument.

.. code-block:: diff

   @@ -2769,6 +2769,13 @@ module brenta_era_tb;
        // one channel alone keeps the line rate within its share
   +    begin
   +      int s;
   +      if ($value$plusargs("share=%d", s)) begin
   +        reg_write(ADDR_CH_CFG + 16'd9, (registers.ch_cfg[9] & ~(32'h1FF << 16)) | (32'(s) << 16));
   +        note($sformatf("experiment: share of channel 9 set to %0d", s));
   +      end
   +    end
        traffic(9, 9, 128, 128, 128);

.. table:: The lone channel's payload by share, 64 channels

   =====  ========================  =================  ============
   share  ``ing_afull`` rises at    payload (Gb/s)     run verdict
   =====  ========================  =================  ============
   8      6 rows                    387.1              FAIL
   9      7 rows                    409.8              PASS
   10     8 rows                    409.8              PASS
   12     10 rows                   409.8              PASS
   =====  ========================  =================  ============

With one row more than the reset value the lone channel keeps the output's
limit, and every other check of the run passes as well. The share does not
enter the no-loss bound ``CHANNELS * (guarantee + A) + reserve``, so a reset
share of 9 rows at 64 channels would leave the bound at 200. The reset value
512/``CHANNELS`` is the plan's, so the first pass keeps it, and the miss
stays listed; software can raise the share of a channel that runs alone.
