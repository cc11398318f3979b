=====================================
Run 5: first whole sign-off run
=====================================

The sign-off command ran every check on the layout of run 4 (commit
d0da9c7, configuration as of commit 33ea3ad) in the three modes at the
slow, typical and fast corners, in 2,793 s, most of it the kit's DRC deck
with its extra rules. ``run5_signoff_report.txt`` holds the verdict
lines. The verdict was SIGNOFF FAIL: 24 checks passed, among them slack
(60 of 60 items), clocks, sdc, constrained, exceptions, gatesim (20 of
20), equiv, coverage, power (92.9 mW), ir, drc and lvs.

.. code-block:: text

   FAIL  structure    3 latches not listed: scan_lockup_5_0, scan_lockup_6_1, scan_lockup_7_2
   FAIL  crossings    713 crossings with no [[crossing]] entry
   FAIL  electrical   19 pins over 64 fF, worst u_hb0 B_DOUT[1] 97.58 fF; 31 ports with no buffer
   FAIL  rtl          353 of 6532 registers' next states differ from the RTL (u_core.u_pass.*)
   ERROR mutants      the bench fails on the RTL as read, with no mutant on
   ERROR record       runs/signoff.csv has no row for triangulum
   figures: setup_slack_ns=0.25048 hold_slack_ns=0.078982 power_mw=92.923 synth_cells=60028

Causes and fixes:

* structure: the lockup latches of the scan chains are allowed under
  [[allow]], with their reason (commit e3ddc33).
* crossings: each reset, synchronizer and held word of the ring handshake
  and the clock mux is listed with its scheme and a reason from the logic;
  crossings then passed 12 of 12 on the same netlist.
* electrical: the flow's buffers on the SRAM outputs drifted away from the
  pins in later placement and repair, and the platform's coefficient-macro
  Liberty gives the flow a zero capacitance limit, which hid the real
  misses. Macro outputs over 40 fF now get a buffer at the pin after the
  tree, and every port meets a buffer.
* rtl and mutants: indexed part-selects with a run-time base on the left
  of an assignment in the MAC pass were written out by the RTL reader with
  a negative base, which the bench simulator took as field 0. The writes
  now loop over constant field positions (commit 738e377 onwards). On a
  copy with the rewrite the mutants check passed, 27 of 30 and 16 of 20.
* record: the next whole run writes runs/signoff.csv with --record.
