Release 1.3 build: revision 2 from the RTL with the five port mends
===================================================================

``make signoff`` from an empty ``build/`` in a fresh clone beside the
project's folder (lock compared), on 15 cores, the route stage at 12
threads and the other stages at 4. The RTL is revision 2's (the collision
status register, applied to rtl/ at 882bbf8) with the five port mends
(cf22735) and the settled-pixel release (0d1844b), so both levels were
built anew. The clone started at 0d1844b and was pulled to 3d670df
(testbench, specification and design lists only) while the top's global
routing ran, so the sign-off of the top used the new testbench.

A first start at cf22735 was stopped in the partition's detailed routing,
when the review of the mends (doc/design_review.rst, row V1) showed that a
pixel taken from another owner whose request equals its current level kept
an open target. Commit 0d1844b mends it, and the build was started again
from empty.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - wfe_lane, to GDS and views
     - 26 minutes (16:57 to 17:23)
   * - wfe_lane sign-off inside ``make signoff``
     - SIGNOFF FAIL, 23 passed; bench, coverage, mutants, gatesim, power,
       ir and record failed, because the clone still held the testbench of
       release 1.2 (``written 0x0010 strobe 0, expected 0x2000``); every
       layout check passed
   * - wfe_lane sign-off again on the same build at 3d670df, with
       ``--record``
     - SIGNOFF PASS, 29 passed; record written (runs/signoff.csv)
   * - Top, synthesis to detailed placement
     - 10 minutes; setup +0.095 ns after the placement repair (flow)
   * - Clock tree stage
     - 26 minutes
   * - Global routing stage
     - 17 minutes, 0 overflow on every layer
   * - Route stage
     - 83 minutes; 0 router markers; before repair -0.176 ns setup,
       -0.133 ns hold; leaf balance 119 buffers; repair 367 cells added,
       13 resized, 7 removed; after it -0.016 ns setup, +0.040 ns hold;
       electrical round 1 on 3 capacitance pins (45 cells), round 2 on 2
       (6 cells); after them -0.018 ns setup, -0.033 ns hold, and
       ``u_wave/east_host_data[30]`` Q still at 0.64 pF against 0.60
   * - Fill stage, final report and GDS
     - 4 minutes; 5 H-tree nets and 5 signal nets routed again, 0 router
       markers, 0 signal nets left on TopMetal1; all shapes on VDD and VSS
       connected

The route stage's repair ran before its electrical rounds, and the
buffers and reroutes of those rounds were not timed again. That is where
setup and hold went below zero (-0.016 to -0.018 ns and +0.040 to
-0.033 ns). The two capacitance pins were found over in both rounds; each
round's repair buffered against the placement estimate and reported them
fixed, and the extraction after routing found them over again. We did not
find why.

Sign-off of the top
-------------------

``signoff run signoff/wfe.toml`` inside ``make signoff``:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 183 s
           fail nets: 1 nets break an antenna rule: chain_end_data[16] on Metal3 at u_slots/_12301_/B (ratio 328.84, at most 200.00)
   FAIL  electrical   17 of 19 items passed, 489 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_wave/east_host_data[30]$_DFFE_PP_/Q 641.7 fF (at most 600), u_wave/east_host_data[6]$_DFFE_PP_/Q 609.7 fF (at most 600)
   FAIL  slack        31 of 36 items passed, 492 s
           fail setup/func/slow_1p08V_125C: -0.01832 ns (at least 0), u_wbbuf/land_first$_DFF_PN0_/Q to u_wbbuf/queue_data[4][54]$_DFFE_PP_/D; 2 of 8178 endpoints miss, by 0.0269 ns in all
           fail hold/func/fast_1p32V_m40C: -0.03339 ns (at least 0), u_wave/east_write_mask[23]$_DFFE_PP_/Q to u_wave/u_wave5/u_macro/A_BM[23]; 3 of 14688 endpoints miss, by 0.1001 ns in all
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 6517, recorded as 6423 (within 0.02)
           fail synth_cells: 29280, recorded as 28618 (within 572)
   figures: bench_pixels_per_cycle=4 synth_cells=29280 die_area_um2=8.3908e+06 core_area_um2=8.002e+06 cell_area_um2=8.5764e+05 wire_length_um=5.2132e+06 power_mw=125.78 period_ns=8.31 setup_slack_ns=-0.01832 hold_slack_ns=-0.03339 timed_endpoints=27627
   SIGNOFF FAIL wfe (not signed off): 27 passed; failed: antenna, slack, electrical, record; not applicable: frozen, rebuilt, faults

Bench (15 items, 12 runs), coverage, mutants, gatesim, equiv, rtl, DRC,
LVS, IR drop, power, routing, clocks and the constraint checks passed.
Hold also misses at typical (-0.020 ns) in both modes on the same path.
The setup path ends in the writeback buffer's queue, at the MARK word's
select that the mend added in front of the queue entries.

Own steps
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - reset-sim
     - TOP RESET PASS (3,407 checks)
   * - scan-sim
     - SCAN SHIFT PASS: chains of 4,656, 4,656, 4,656 and 4,655 flops,
       18,623 scan flops, 758 in each partition chain
   * - flat-timing
     - FLAT TIMING FAIL on setup at slow and hold at fast, the paths above.
       Insertion 4.802 ns and skew 0.645 ns at slow (0.340 ns at fast), tap
       spread 31.9 ps at slow and 11.4 ps at fast, all within their limits
   * - layout-figures
     - LAYOUT FIGURES FAIL: 3 of 45 H-tree nets over their allowance below
       Metal5 by 0.4, 3.6 and 0.4 um (``clock_late_5_clock_down_middle_net10432``
       23.6 um against 20); hold-buffer share 1.99% at both levels;
       utilization 56.3% of the partition's free rows
   * - tm2-spacing
     - TM2 SPACING PASS
   * - top-htree
     - pass: partition pin spread (late) 0.019 ns at slow, 0.021 ns
       typical, 0.025 ns at fast
   * - handoff-views
     - pass, every view of both levels written with its manifest; the top's
       come from a database that is not signed off

``make signoff`` ended with exit status 2 at 20:58, 4 hours 1 minute
after its start.

Timing ECO stage
----------------

Commit a2a3344 (flow/wfe/timing_eco.tcl, sourced at the start of the
fill stage) repairs setup and hold once more on the extracted routes, with
unchanged cells held in place and the tree's nets and cells held, routes
the changed nets again and runs the antenna rounds. It was run once, by
the fill stage alone, on a copy of this build's routed database:

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Before
     - After
   * - setup, worst
     - -0.018 ns
     - +0.027 ns
   * - hold, worst
     - -0.033 ns
     - +0.041 ns
   * - cells
     -
     - 3 hold buffers added, 1 cell resized, 8 nets routed again
   * - router markers
     -
     - 0
   * - capacitance
     - 0.64 pF on ``u_wave/east_host_data[30]`` Q
     - unchanged
   * - antenna
     - 1 net
     - one net over before each of the four antenna rounds, each round
       adding one diode

The copy's result was not signed off, and ``make signoff`` has not run
with the stage. The top of release 1.3 is therefore not signed off: its
misses stand in signoff/pending.
