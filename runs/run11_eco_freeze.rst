=====================================
Run 11: ECO of CTRL.FREEZE
=====================================

The ECO adds ``CTRL.FREEZE`` to the routed, signed-off database of release
1.0 (``build/flow/final/triangulum.odb`` of commit 6d50774, whose final
netlist has the SHA-256 3675f74d1ba0). The RTL, model and bench change is
``eco/freeze.patch``. ``make eco-layout`` runs ``flow/eco_freeze.tcl`` on
the release database in 30 s, and the runs below were made on the build
of commits 46c4c7e to 4cab394.

Deriving the gate change
========================

The change was written by hand from a reading of the release netlist, not
copied from a resynthesis. A resynthesis of the patched copy (59,805
cells against 59,867) renames most gates and nets, so its cones could not
be laid onto the database without removing release cells, which the
frozen placement forbids. The patched RTL needs one register and a
handful of gates, and each of them sits at a net that the netlist already
has:

* the accepted CTRL write, which loads ``MODE`` (output of ``_078571_``),
  and bit 2 of the ring's write data load the new ``FREEZE`` flop;
* the CTRL address decode, which bit 1 of the read data takes for
  ``MODE`` (``_054449_/A1``), adds ``FREEZE`` to bit 2 of the read data;
* the next state of the pass's ``update_enable_held``, which the tap
  counter also reads in the start cycle (inverse at ``remap9105``), and
  the next state of ``correction_valid_held`` are cleared when a pass
  starts with ``FREEZE`` set;
* ``NAND(pass end, update block)`` (``_080721_``), which loads ``W16``,
  its partition and area, ``WC_MAX`` and the correction clear, is joined
  by ``update_enable_held``. The RTL says the same thing: the pass
  reports whether it updated, so no second flop is needed.

The equivalence checker then proved the ECO netlist equal to the patched
RTL (``make eco-equivalence``, 91 s), and the sign-off command's equiv
and rtl checks passed on it.

Netlist change
==============

The ECO added the cells below and no other, moved none and resized none.
Every release cell was locked while the new ones were legalized.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Function
   * - ``u_registers/freeze$_DFFE_PP0P_``
     - sg13g2_sdfrbpq_1
     - 335.28, 531.09
     - FREEZE, on scan chain 5 ahead of MODE, on leaf clock
       ``clknet_leaf_37`` (7 sinks before)
   * - ``eco_freeze_mux``
     - sg13g2_mux2_1
     - 296.16, 497.07
     - CTRL write of bit 2
   * - ``eco_read_freeze``
     - sg13g2_a21o_1
     - 309.36, 523.53
     - read-back of bit 2
   * - ``eco_freeze_east14081``
     - sg13g2_buf_8
     - 331.44, 542.43
     - drives the 1.5 mm branch of FREEZE to the pass
   * - ``eco_update_freeze``
     - sg13g2_a21o_1
     - 1773.84, 425.25
     - clears the update enable at a frozen pass start
   * - ``eco_start_frozen``
     - sg13g2_nand2_1
     - 1847.04, 440.37
     - pass start with FREEZE set
   * - ``eco_correction_freeze``
     - sg13g2_and2_1
     - 1844.88, 440.37
     - clears correction valid at a frozen pass start
   * - ``eco_pass_updated``
     - sg13g2_nand2b_1
     - 2010.00, 421.47
     - W16 bookkeeping only after an updated pass

The wires of 21 nets were taken off and routed again, the new ones among
them, and the router left 0 violations and 0 antenna violations with no
diode. A first version ran the antenna repair on every global route before
the detailed route and put jumpers on 134 untouched nets and one diode;
the repair now runs only where the new wires break the rule, and did not
need to.

Sign-off of the ECO layout
==========================

The first whole run of ``signoff/triangulum_eco_freeze.toml`` failed on
three things. A cell and a net both named ``eco_start_frozen`` stopped
every netlist reader, and the net was renamed. The frozen clock tree
counted the new flop as an added sink, which is listed under ``except``
with its reason. The release bench read bit 2 of CTRL as a reserved bit
and failed its ring run, as it should; the patched bench has the field.
The second run (so_eco2) gave, among others:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 400 s
   PASS  rtl          7 of 7 items passed, 1190 s
   FAIL  frozen       5 of 6 items passed, 308 s
           fail clock_tree: 1 changes: u_registers.freeze$_DFFE_PP0P_ (added)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1025 s

with the figures ``cells_added`` 8, ``cells_moved`` 0, ``cells_removed``
0, ``cells_resized`` 0 and ``nets_rerouted`` 31, against the goals of at
most 12, 0 and 42 that were set from the plan before the run.

Timing before and after
=======================

Sign-off slacks of release 1.0 (run 10) and of the ECO layout (so_eco2),
in ns, with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO
   * - Setup, func_w, slow / fast
     - +0.087 / +2.791
     - +0.087 / +2.791
   * - Setup, func_n, slow / fast
     - +2.065 / +3.857
     - +2.006 / +3.821
   * - Setup, shift, slow / fast
     - +1.599 / +3.857
     - +1.599 / +3.821
   * - Hold, every mode, slow / fast
     - +0.257 / +0.079
     - +0.257 / +0.079
   * - Worst setup path through FREEZE, func_w slow (flow's extraction)
     - n/a
     - +2.056 (to ``u_coef/port_address[1][2]``)
   * - Worst hold path through FREEZE, fast (flow's extraction)
     - n/a
     - +0.222 (to the scan input of MODE)
   * - Power, mode W, typical
     - 90.837 mW
     - 90.845 mW

The clock tree's insertion and skew at both corners are unchanged
(clock check: 2.377 / 1.040 ns insertion and 0.312 / 0.135 ns skew in mode
W).

Density
=======

With the kit's density rules turned on, the release GDS failed 13 of them
(Activ, Metal1 to Metal5 over the die and in 800 um windows, TopMetal1
and TopMetal2), because the flow placed only plain fill cells and drew
no fill shapes. The GDS step now draws fill boxes on the kit's fill
datatype. On the release layout drc with density and lvs then passed,
and only the fill layers differed from the old GDS. The global densities
went from 14.5% to 36.5% on Metal2 and from 34.1% to 36.0% on Activ, the
two closest to their minimum of 35%. The GDS is now a stage of its own,
and the final database, rebuilt once, kept its SHA-256.

Own checks on the ECO layout
============================

``make eco-checks`` passed every check. The floorplan check first stopped
every chain at the delay cells that hold repair put on scan paths in a
routed layout; it now follows them, and reads 8 chains of 807, 807, 807,
806, 806, 807, 806 and 806 flops. Scan shift passed on all eight chains,
the four-state run on all five outputs, the clock check at both corners,
and the handover bench with every figure within its limit.

Power in mode N
===============

A second configuration measures power in mode N on the bench's
sustained workload in mode N (``+test=workload +mode=n``), from the end of
the alarm hold after the mode change (52.3 us) to the last reference
sample (653.9 us): 69.4 mW at the typical corner, of which 14.5 mW is in
the clock tree and 11.6 mW in the macros, with a static drop of 0.075%.
The release bench's ``+test=mode_n`` run, whose traffic is an 8-block
case and covers 73% of the run, read 57.2 mW and was not used.
