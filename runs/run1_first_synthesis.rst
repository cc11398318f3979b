==========================
Run 1: first synthesis
==========================

The whole block was synthesized at the 7.142 ns clock with one and with
two lanes, to set ``LANES`` by the sizing rule of the plan (the value
whose cell count is nearest 33,000).

================================ ================ ================
Figure                           LANES = 1        LANES = 2
================================ ================ ================
Cells                            59,619           70,326
Registers                        6,350            7,248
Standard-cell area               814,874 um2      958,891 um2
================================ ================ ================

The rule picks one lane. Both counts are far above the planned 33,000:
the transform engine alone takes about 18,000 cells, most of them in its
three complex twiddle multipliers, and the lanes' multipliers about
13,000 per lane, since the kit has no full-adder cell. The planned size
is therefore corrected to about 60,000 cells for one lane. Nothing was
padded or cut. The limits' ceiling of 66,000 cells (1.5 times, 99,000,
for the synthesized netlist) holds.
