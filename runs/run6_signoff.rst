=====================================================
Run 6: layout with the electrical fixes, sign-off
=====================================================

The RTL with the pass's field writes rewritten (commit 738e377) and the
flow with port buffers, port-register regions, macro output buffers and
gated scan outputs (commit 5af70ab) were built from synthesis to GDS and
signed off whole, with ``--record``. ``run6_signoff_report.txt`` holds
the verdict lines, and ``signoff.csv`` the recorded figures (written by
the sign-off command's ``--record``).

=================================== ===================== =====================
Figure                              Run 5                 Run 6
=================================== ===================== =====================
Checks passed                       24                    28
Failed                              structure, crossings, rtl
                                    electrical, rtl,
                                    mutants, record
Setup slack (sign-off, all modes)   +0.250 ns             +0.139 ns
Hold slack (sign-off, all modes)    +0.079 ns             +0.073 ns
Worst macro output load             97.6 fF               under 64 fF
Power (workload)                    92.9 mW               91.7 mW
Mutants caught                      no baseline           27 of 30, 16 of 20
Placed setup WNS, func_w            -1.29 ns              -0.44 ns (TNS -13.8)
=================================== ===================== =====================

The placed func_w figure of run 6 is 0.08 ns beyond 5% of the period,
against -0.22 ns on the same RTL before the port-register regions, which
pull the sample-port registers to the edges. After the tree and repair
the block meets setup with +0.262 ns (flow) and +0.139 ns (sign-off).

The kit's DRC deck ran without its extra rules (they passed in run 5) and
found nothing; LVS, IR drop, power, gatesim and every timing check
passed. The rtl check still reported 353 registers of the MAC pass whose
next states differ: synthesis joins the pass's equal valid-pipeline
registers, which the register-by-register comparison cannot pair, while
the equivalence checker proves the placed netlist equal to the RTL. The
pass is listed under [[retimed]] with that reason; run alone again on the
same layout, the rtl check passed, with 757 of 20,400 compare points
resting on 20,000 random cycles (the coefficient macros' data inputs).

The project's own checks on this layout: scan shift through all eight
chains passed (9 of 9), the four-state run passed (5 of 5, scan outputs
no longer unknown), clock-check passed (clk_core insertion 2.018 ns in
func_w and 2.030 ns in func_n, skew 0.367 ns, clk_ring skew 0.020 ns).
The handover passed every figure (shortest pulse 3.566 ns, longest
handover 42.3 ns) but failed its own rule on timing checks: three $width
violations on synchronizer second stages within the first 0.25 ns of the
slow-corner simulation, before reset, which the bench does not yet mask.

RTL freeze. The RTL of commit 738e377 is frozen with this run. From here
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit. At 52% utilization the frozen netlist gives a die of
3656.64 x 914.76 um (3,344,900 um2) and a core of 3637.44 x 899.64 um.
