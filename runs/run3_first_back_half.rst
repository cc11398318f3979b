=========================================
Run 3: clock tree and routing on run 2
=========================================

The back half of the flow (tree, repair after the tree, global and
detailed routing, antenna repair, fill, GDS) was developed on the
placement of run 2.

Clock tree. With the tree builder's skew unbounded, clk_core skew was
0.871 ns against 0.6. Bounded, the stock tree of buf_8 and buf_16 met the
targets, so no hand-built trunk was needed. With buf_4 in the tree the
high phase of clk_core lost 80 ps and the 3.5 ns pulse check failed by
0.02 ns, so buf_4 is left out.

============ ================== =============== ===========
Clock        Insertion (slow)   Skew, all sinks Limit
============ ================== =============== ===========
clk_core W   1.754 to 2.112 ns  0.359 ns        3.0 / 0.6
clk_core N   1.767 to 2.126 ns  0.359 ns        3.0 / 0.6
clk_ring     0.641 to 0.655 ns  0.014 ns        0.8
============ ================== =============== ===========

Routing. With the track reservation of 0.65, 0.5 and 0.15, global routing
overflowed by 55 tracks in 29 cells over the inner coefficient tier,
where nets from the channel under CB1 and CB3 climb over the macros.
Without it the global route had no overflow and the detailed route no
violation, so the reservation is off. After routing the slow-corner setup
slack was +0.280 ns in func_w and +2.069 in func_n, hold +0.068 ns at the
fast corner, with 2,747 hold buffers. A partial sign-off run
(placement, antenna, routing, slack, clocks) passed; electrical failed on
four history-bank outputs over 64 fF and seven ring input ports without a
buffer.
