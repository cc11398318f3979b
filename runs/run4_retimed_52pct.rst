==================================================
Run 4: retimed RTL on the 52% outline, to GDS
==================================================

After the retiming of the engine and the pass (run 2), the one-lane
netlist synthesized to 60,038 cells and 827,196 um2 of standard cells.
Utilization is counted as cells and macros over the core, as the
sign-off placement figure does, and the outline was derived again for
52.0% at the start of placement: die 3656.64 x 914.76 um, core
3637.44 x 899.64 um (238 rows).

============ ================== ============== ===================
Mode         Placed setup WNS   Routed setup   Routed hold (fast)
============ ================== ============== ===================
func_w       -1.29 ns           +0.290 ns      +0.080 ns
func_n       +0.99 ns           +1.286 ns      +0.080 ns
shift        +0.99 ns           +1.286 ns      +0.080 ns
============ ================== ============== ===================

The placed figures are before any timing repair. The rest of the func_w
miss lay in the engine's butterfly adders, which sizing alone meets; with
repair_timing after the incremental placement (from commit 016dcf6 on)
the placed func_w slack is -0.22 ns, TNS -1.03 ns, within 5% of the
period. Global routing had no overflow, detailed routing no violation,
antenna repair left none.

Clock tree, slow corner: clk_core 2.472 to 2.778 ns from the pin in
func_w (macros 2.472 to 2.718, registers 2.712 to 2.778), skew 0.306 ns;
clk_ring skew 0.009 ns.
