signoff-3
=========

signoff-2 repeated on the same layout (route-4, RTL a4bff1368e22) with the
pending list empty, by ``signoff run signoff/brenta_era.toml -j 5 --record
--out build/signoff3``. The sign-off command took about 6,900 s, 1,700 s less
than signoff-2, which shared the machine with a CI run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2534 s
   PASS  gatesim      24 of 24 items passed, 4181 s
   PASS  rtl          7 of 7 items passed, 4401 s
   PASS  clocks       16 of 16 items passed, 6387 s
   PASS  drc          3 of 3 items passed, 6518 s
   PASS  mutants      2 of 2 items passed, 6866 s
   SIGNOFF PASS brenta_era: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. Every
figure equals signoff-2's (setup +68.6 ps at SS, hold +4.8 ps at FF, IR drop
1.70%, 148.2 mW, mutants 90%), and the file that it wrote is unchanged. The
notes of signoff-2 on what was sampled or estimated hold here too: the
slack on macro paths, the power and the IR drop are estimates. The
project's own checks were not run again, since the layout is the same.
