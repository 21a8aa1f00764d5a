Own sign-off scripts on bad inputs
==================================

Each of the project's own scripts was run once on an input that must fail,
at commit 02925d3 with the scripts of this record's commit, and later
checks at the commit that each row names. The cases are in tests/cases/,
except those that need a built database, which the rows name.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Script
     - Bad input
     - Result
   * - ``scripts/scan_shift.py``
     - ``scan_shift_top_swapped.v``: the second top flops of chains 0 and 1
       take each other's scan input
     - ``SCAN SHIFT FAIL scan_shift_top trace: chain 0, chain 1``, exit 1
   * - ``scripts/flat_timing.py``
     - ``flat_timing_lane_missing.v`` as the partition netlist, beside a
       top netlist written from the placed top
     - ``u_lane0 did not link to the netlist of wfe_lane``, then
       ``FLAT TIMING FAIL: session at func/slow_1p08V_125C``, exit 1
   * - ``scripts/layout_figures.py``
     - a database path that does not exist
     - ``LAYOUT FIGURES FAIL``, exit 1
   * - ``scripts/layout_figures.py``, H-tree layers
     - the routed top of runs/top_route2.rst (commit 4272532), whose tree
       nets share the signal layers and whose node nets drive the partition
       pins directly
     - 14 of 22 tree nets over their allowance (``clock_center_net``
       1,532.8 um below Metal5 against 50 um, each node net about 210 um
       against the 60 um stub), ``LAYOUT FIGURES FAIL``, exit 1
   * - ``scripts/tm2_spacing.py``
     - ``tm2_spacing_cases.py`` writes ten small layouts (``make
       tm2-spacing-cases``), among them two 6 um TopMetal2 lines 4 um apart
       over 60 um
     - the five ``fail_`` cases fail and the five ``pass_`` cases pass
   * - ``make reset-sim``
     - the RTL of 49a1846 (runs/reset_sim.rst)
     - unknown writeback data after reset, exit 1
   * - ``scripts/flat_timing.py``, report inputs
     - the partition's parasitics folder without ``fast_1p32V_m40C.spef``,
       and then ``--orientations R0,MY,R180,MX`` against the routed top's
       DEF (inputs of runs/top_route2.rst)
     - ``FLAT TIMING FAIL: missing input`` with the SPEF's path, and
       ``orientation of u_lane2: MX in the DEF, R180 given``, exit 1 each
   * - ``make top-htree``
     - the placed top of runs/top_route3.rst with ``u_lane2/clk``
       disconnected, the same on the tree database, and a missing
       partition LEF
     - ``FLW-0930 clock tree: 3 partition clock pins``, ``FLW-0945 htree:
       u_lane2 has 0 input pins that the clock reaches``, ``top-htree:
       missing partition view``, a make error each
   * - ``make handoff-views``
     - the partition's fast SPEF missing, the top's typical SPEF in place
       of the partition's, and the partition's typical Liberty missing
     - ``handoff: missing input``, ``leaves 20278 drivers with loads in
       wfe_lane not fully annotated``, ``handoff: missing input``, a make
       error each
   * - ``make handoff-top``, revision 2's LEF against release 1.1's
     - release 1.1's LEF written from the top's floorplan database
       (``HANDOFF_RELEASE_ODB=.../base/2_1_floorplan.odb``) in place of its
       final one, views of revision 2's routed database, scripts as at fbd1288, in a
       scratch folder
     - ``wfe.lef differ: byte 229, line 15``, ``handoff: the revision 2 LEF
       differs from the one of release 1.1``, a make error
   * - ``scripts/check_floorplan.py``, chain pins on the north edge
     - the placed partition of the release run (commit c78cf3b), whose
       chain pins are on the east edge on Metal3
     - 132 problems (each of the 66 chain pins ``is not on the north
       edge`` and ``is on Metal3, not Metal4``), ``FLOORPLAN FAILED``,
       exit 1
   * - ``scripts/layout_figures.py``, signal wires on TopMetal1
     - the routed top of runs/top_floorplan2.rst (commit c7be912), whose
       antenna repair routed 39 signal nets again with the detailed
       router's range up to TopMetal1
     - ``wfe signal nets on TopMetal1 39`` (``u_wave/_0386_`` 924.3 um),
       ``LAYOUT FIGURES FAIL``, exit 1
   * - ``scripts/flat_timing.py``, partition hop registers
     - ``flat_timing_hop_late.py`` writes the partition netlist of
       runs/top_floorplan2.rst with the ``chain_in_valid`` register clocked
       through four delay cells (func mode, slow corner)
     - ``hop registers u_lane0 chain_in 2.3297 <= 0.10 FAIL`` (+2.330 ns from
       the mean), ``FLAT TIMING FAIL``, exit 1

The scan shift simulation passed on the signed-off partition (four chains
of 758 flops, 8 s), and the hold-buffer share, utilization and TopMetal2
checks passed on its layout (runs/lane_route.rst). Their runs on the top
are in the top's route record.
