=====================================
Run 10: release 1.0
=====================================

Commit 6d50774, which differs from run 9's only in where the synthesis
step's summary line is named, was cloned into an empty folder beside the
locked limits, and ``make signoff`` was run as one command on four
threads. It took 29 min, beside a second sign-off run on run 9's build.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1220 s
   PASS  mutants      2 of 2 items passed, 1309 s
   SIGNOFF PASS triangulum: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 0 steps failed

The final netlist has the SHA-256 of runs 8 and 9 (3675f74d1ba0). Every
sign-off figure equals run 9's (only the bench's simulation time
differs), every own check printed the same lines as in run 9, the
handover results table is the same, and the views were written and read
back with a manifest of commit 6d50774.

The sign-off command with its release bars (``signoff run --release``),
run on the build of run 9, also gave SIGNOFF PASS with 30 checks passed.
It noted, as every run does, that the kit's extra DRC rules were not run
on a design of over 10,000 cells and that density was not checked.
