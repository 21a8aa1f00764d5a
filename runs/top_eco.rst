Revision 2 ECO on the released top
==================================

Revision 2 (COLLIDED at 0x074, ID 0x57464502) made as an ECO on the final
database of release 1.1, after the first trial of runs/top_eco_trial.rst.
Every run below started from the same released database: the build of
release 1.1 made again by ``make signoff`` in a clone of d3665e6 beside the
project's folder (runs/top_floorplan2_route6.rst, section Made again from
the release commit). The ECO ran at 4 threads, OR_SEED as the release.

Trials
------

Each trial ran ``make eco-patch`` and ``make eco-final`` in a scratch work
folder on that database (``WFE_ECO_START`` and ``ECO_RELEASE_ODB`` set to
it). Runs at one commit gave the same figures in the scratch folder and in
the release build.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Change
     - Result
   * - b94e9d4
     - New cells moved in the patch (before the clock leaves are
       balanced) to sites where each pin has one Via1 spot clear of other
       nets' Metal2; the route stage may route again held signal nets
       that its markers name.
     - 114 of 159 logic cells and 3 of 13 tree cells moved, 17.8 um on
       average. The route of the 315 changed nets stood at 32 markers
       after 20 router rounds, Via1 landings on new pins (mostly the new
       flops' scan inputs) under held Metal2, two of them clock nets,
       which the stage never routes again: stopped (FLW-927).
   * - (not committed)
     - Every Via1 spot of every new pin clear of every net's Metal2.
     - No clear site within 150 um for a COLLIDED flop in the control
       block: stopped in the patch (FLW-940).
   * - fc2aafc
     - Every spot clear of the clock network's Metal2, one spot clear of
       any other net.
     - 29 markers after 20 rounds beside 14 held signal nets; with those
       routed again, 0 markers. Antenna and hold rounds found nothing,
       setup +0.0508 ns at slow, hold +0.0699 / +0.032 ns, the compare
       of the unchanged nets passed, and the stage reached the GDS in
       34 minutes. A scratch ``signoff run`` of that result failed equiv
       on 34 registers (below).
   * - 99df6cd
     - The decode takes a read only where neither the slot read nor the
       wave state is set, and a write only where neither the submit nor
       the wave state is.
     - ``signoff run --only equiv`` on the patched database: PASS (6 of
       6 items). The route stood at 35 markers beside 16 held signal
       nets, then 1 beside one more, and the stage stopped there
       (FLW-927).
   * - 18e500d
     - A round goes again up to three times.
     - 0 markers after the third attempt (337 nets). Setup -0.0335 ns at
       slow on ``read_error``'s D, from the aclk request register
       through the new ``sg13g2_nor2b_1`` on its inverted input: stopped
       (FLW-948, the stage does not repair setup).
   * - a7de37f
     - ``read_error``'s term is an AND gate on the old D net, with the
       decode inverted by a NAND of its own.
     - The run of record, below.

Equivalence
-----------

The first complete route (fc2aafc) passed every check of a scratch
``signoff run`` on its result but equiv, which found the next state of all
32 ``read_data`` bits, ``read_error`` and ``write_error`` different from
the synthesis of the patched RTL. The decode was gated by the request
state's idle bit alone. Synthesis encodes that state one-hot, and the
check compares every state of the registers, including those the encoding
never reaches. A SAT query per state on the register file module (the
release synthesis with the patch applied as Verilog, against the patched
synthesis, every other register free) showed the patch equal in all four
legal states and different only where two state bits are set. In those
states the patched RTL's synthesis lets a slot read or a wave access
outrank a read, and a submission or a wave access outrank a write. With
the decode gated so (99df6cd), Yosys proved every register of the module
equal, and ``signoff run --only equiv`` passed on the patched top.

The partition's GDS
-------------------

The scratch sign-off also failed drc (2,048 off-grid pin markers inside
the partition's SRAM cell), lvs and levels, because no sign-off run of
the partition had judged the GDS file that the top's configuration names:
ORFS merges a GDS again at every ``finish`` (its merge rule depends on a
phony target), so a resumed ``make signoff`` had merged the partition's
GDS anew and, through the views, synthesized the top again. The views now
follow the final database, ``lane-final`` keeps a GDS newer than the final
DEF, and ``lane-views`` copies the GDS when it differs (66018cf, 1ae021a).

The release build, resumed
--------------------------

The runs at 18e500d, a7de37f and 0c9d13c ran in the build of release 1.1
in the clone beside the project's folder. A first resume of ``make
signoff`` there (b94e9d4) wrote the partition's views again after ORFS had
merged its GDS anew, and so synthesized and placed the top again; it was
stopped in the clock tree stage. The placed database that it wrote
(``3_5_place_dp.odb``) is byte for byte the one of the release build, so
the top's later stages were not run again: their files' dates were set
after it, by hand, so that make keeps them. Each resume merged the
partition's GDS again (the guard against that came with 1ae021a); its
sign-off below judged the last merge, and the views hold a copy of that
file.

A second ``make signoff`` (started at 99df6cd, the clone brought to
18e500d before its ECO ran, and the partition's GDS copied into the views
by ``make lane-views`` of 1ae021a before the top's sign-off) took 1 h 57
min:

.. code-block:: text

   signoff-lane: pass (SIGNOFF PASS wfe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-top: pass (SIGNOFF PASS wfe: 31 passed; not applicable: frozen, rebuilt, faults)
   eco: FAIL (make[1]: *** [Makefile:89: eco] Error 2)
   signoff-eco: FAIL
   reset-sim: pass          reset-sim-eco: pass
   scan-sim: pass           scan-sim-eco: FAIL
   flat-timing: pass        flat-timing-eco: FAIL
   layout-figures: pass     layout-figures-eco: FAIL     eco-picture: FAIL
   tm2-spacing: pass        tm2-spacing-eco: FAIL
   top-htree: pass (top-htree: partition pin spread (late) slow 0.019 ns, typ 0.021 ns, fast 0.024 ns)
   handoff-views: FAIL (make[1]: *** [scripts/handoff.mk:84: handoff-top] Error 1)

Release 1.1 signed off again with its recorded figures (setup +0.0508 ns,
hold +0.0320 ns, power 124.07 mW, wire 5.2265 m), the lock compared. The
ECO stopped on the setup miss of 18e500d (FLW-948), so every revision 2
step failed for want of its database, and the hand-off views, which write
the top's from revision 2, failed with them. ``signoff run
signoff/wfe_lane.toml --record`` on the same build (SIGNOFF PASS, 29
passed) wrote the partition's figures to runs/signoff.csv: setup +0.0480
ns, hold +0.0518 ns, 14.93 mW, 780,397 um of wire; its rows had carried
the figures of runs/lane_route.rst.

The run of record (0c9d13c)
---------------------------

``make eco`` in the release build, clone at 0c9d13c, 4 threads.

Netlist, placement and leaves (``make eco-patch``, about 5 minutes):

.. code-block:: text

   [INFO FLW-0735] eco: request state u_regs/serve_state\[1\]$_DFF_PN0_ is the slot state
   [INFO FLW-0735] eco: request state u_regs/serve_state\[2\]$_DFF_PN0_ is the submit state
   [INFO FLW-0735] eco: request state u_regs/serve_state\[3\]$_DFF_PN0_ is the wave state
   [INFO FLW-0731] eco: 118 of 161 new cells moved to sites clear of the release's wires, 18.1 um on average, 85.9 um at most
   [INFO FLW-0731] eco: 6 of 13 new cells moved to sites clear of the release's wires, 5.6 um on average, 9.0 um at most
   [INFO FLW-0716] eco: control tap tree, 425 nets and 1551 registers from 4.291 to 4.464 ns, mean 4.432 ns (slow), leaves sg13g2_buf_16
   [INFO FLW-0732] eco: clock leaf 0 placed, flops at 4.438 ns against the mean 4.432 ns (slow)
   [INFO FLW-0732] eco: clock leaf 1 placed, flops at 4.478 ns against the mean 4.432 ns (slow)
   [INFO FLW-0732] eco: clock leaf 2 placed, flops at 4.463 ns against the mean 4.432 ns (slow)
   [INFO FLW-0732] eco: clock leaf 3 placed, flops at 4.477 ns against the mean 4.432 ns (slow)
   Scan chain 2 (scan_in[2] to scan_out[2]): 32 flops between u_slots/pending_mask\[28\]$_DFF_PN0_ and
     u_slots/slot_state\[30\]$_DFFE_PN0P_, top segment 1600 flops before, 1632 after
   Cells added: 174 (32 sg13g2_a21o_1, 32 sg13g2_a21oi_1, 7 sg13g2_and2_1, 3 sg13g2_and3_1, 2 sg13g2_and4_1,
     4 sg13g2_buf_16, 8 sg13g2_buf_2, 4 sg13g2_buf_4, 1 sg13g2_buf_8, 1 sg13g2_nand2_1, 35 sg13g2_nor2_1,
     3 sg13g2_nor2b_1, 5 sg13g2_nor4_1, 1 sg13g2_or2_1, 1 sg13g2_or3_1, 1 sg13g2_or4_1, 32 sg13g2_sdfrbpq_1,
     1 sg13g2_xnor2_1, 1 sg13g2_xor2_1)
   Cells removed: 1070 fill cells under new cells
   Cells moved: 0
   Nets changed: 320, wires destroyed
   new paths func slow (setup/hold ns): read_data D 0.406/0.864, read_error and write_error D 0.532/1.219,
     collided_bits D 2.547/0.834, scan inputs -/0.478
   new paths func fast (setup/hold ns): read_data D 5.17/0.305, read_error and write_error D 5.213/0.422,
     collided_bits D 6.161/0.276, scan inputs -/0.164

The new paths' slack is on placement estimates. The leaves needed no
delay buffer: their flops arrive 0.006 to 0.046 ns after the tree's mean.

Route, repair and GDS (``make eco-final``, 31 minutes; ``make eco`` took
36 minutes in all):

.. code-block:: text

   [INFO FLW-0923] eco route: 320 changed nets
   [INFO FLW-0954] eco route: 174 new cells, each clear of held wires
   [INFO FLW-0926] eco route: round changed, 320 nets spliced, 33 router markers
   [WARNING FLW-0928] eco route: round changed left 33 router markers beside 16 held nets, 16 of them released
   [INFO FLW-0926] eco route: round changed_again, 336 nets spliced, 0 router markers, 273 s
   [INFO FLW-0943] eco route: round1, func slow max worst slack 0.0508 ns
   [INFO FLW-0943] eco route: round1, func slow min worst slack 0.0699 ns
   [INFO FLW-0943] eco route: round1, func fast max worst slack 2.8752 ns
   [INFO FLW-0943] eco route: round1, func fast min worst slack 0.032 ns
   [INFO FLW-0943] eco route: round1, shift slow min worst slack 0.0698 ns
   [INFO FLW-0943] eco route: round1, shift fast min worst slack 0.032 ns
   [INFO FLW-0947] eco route: round 1, 0 antenna nets, 0 hold endpoints failing on routed nets
   [INFO FLW-0950] eco route: 0 diodes, 0 delay cells, 0 filler cells removed for them, 336 nets routed, 16 of them released ones
   [INFO FLW-0952] eco route: ROUTE COMPARE PASS: 42936 unchanged nets identical, 336 routed nets left out, 174 nets new in the ECO

The 16 held nets routed again (``eco_released_nets.txt``) are signal and
reset nets whose Metal2 lay on the Via1 landing of a new pin: eight in
``u_slots``, two in ``u_lutgen``, one in ``u_axi``, three reset tree nets
and two nets of the top; no clock net. With the 320 changed nets that makes 336
rerouted nets against the goal of 400, and 174 cells added against 250.
The worst setup path is the release's own (+0.0508 ns at slow, the
flow's extraction, scaled as sign-off scales it), so the ECO's paths are
not the limit, and hold is the release's too (+0.032 ns at fast). These are
the route stage's figures; ``signoff run`` has not yet judged this
database.

Own checks on the result, run one by one in the same build after ``make
eco`` (``make signoff`` runs them after ``signoff run`` on revision 2):

.. code-block:: text

   layout-figures-eco: wfe hold-buffer share 2.00% (limit < 10%), H-tree layers 0 of 39 tree nets over their
     allowance, signal nets on TopMetal1 0, both levels' hold-buffer share 1.98%: LAYOUT FIGURES PASS
   tm2-spacing-eco: TM2 SPACING PASS
   scan-sim-eco: scan flops: 18561, on chains: 18561, off chains: 0
     chain 0: 4633 flops, chain 1: 4632, chain 2: 4664 (u_regs 32 among the top's segment), chain 3: 4632;
     64 bits back after each chain's length; SCAN SHIFT PASS wfe (simulation 595 s)

``signoff run``, flat timing and the hand-off views on this database
follow in the next section. The reset simulation runs on the RTL and
passed on the patched RTL in the resumed ``make signoff`` above.

.. figure:: wfe_eco_route.png

   The control block of revision 2 (86 to 488 um in x, 1,643 to 2,228 um
   in y) from ``make eco-picture``: the 336 nets that the ECO routed in
   green and its 174 new cells highlighted, over the placed cells; other
   nets, supplies and fill are hidden.

Sign-off of the run of record
-----------------------------

``signoff run`` on signoff/wfe_eco.toml judged the ECO's final database
and GDS of the run of record, in the same release build, with the
clone at c862d66 (records only after 0c9d13c), 6 cores. The first run
(``make signoff-eco``, 29 min 30 s) passed every check but the record,
which waits for a committed row; ``--record`` then wrote the 14 figures
(96d3198), and ``--release`` ran on the same database at 96d3198:

.. code-block:: text

   make signoff-eco:  SIGNOFF FAIL wfe_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
                      error run: runs/signoff.csv has no row for wfe_eco: run once with --record, and commit it
   --record:          SIGNOFF PASS wfe_eco: 31 passed; not applicable: rebuilt, faults, record (30 min 26 s)
   --release:         SIGNOFF PASS wfe_eco: 32 passed; not applicable: rebuilt, faults (33 min 12 s)

What ``signoff`` reports of the ECO itself:

.. code-block:: text

   frozen       outline, pins, pin_order, ports, placement, clock_tree, layer/TopMetal1, layer/TopMetal2: 0 changes each
                note: clock_tree: frozen.except allows 36 changes
   goals        cells_added 174 (at most 250), nets_rerouted 336 (at most 400)
   figures      cells_added 174, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 336
   equiv        6453 of 6453 registers' next states, 124 of 124 outputs, 3668 of 3668 macro inputs proved equal
                to the synthesised netlist (scan_en = 0, test_mode = 0)
   routing      0 of 43270 signal nets open, 0 violations, 0 shorts
   antenna      0 nets break an antenna rule
   drc          ran 590 KLayout rules (main decks), 0 markers; the partition and SRAM as black boxes
   lvs          compared 599884 instances, 43862 nets and 279 ports; 0 opens, 0 shorts
   levels       wfe_lane: the partition's own run says PASS

The ECO adds 36 cells to the clock tree, the 32 COLLIDED flops and their
four clock leaves, and the except list names them all. ``cells_removed`` counts no
filler cell: the 1,070 fill cells that the patch took out from under the
new cells are not in it.

Release 1.1 against revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 as runs/top_floorplan2_route6.rst gives it (the same figures
came from ``signoff run signoff/wfe.toml`` again in this build), and
revision 2 from the ``--record`` run above; flat figures from ``make
flat-timing`` and ``make flat-timing-eco`` in the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2
   * - Cells synthesized (logic cells)
     - 28,618 (26,579)
     - 28,856 (26,770)
   * - Registers
     - 6,421
     - 6,453
   * - Placed cells
     - 44,265
     - 44,439
   * - Cell area, utilization
     - 842,001 um2, 70.38%
     - 845,605 um2, 70.42%
   * - Wire, vias
     - 5,226,489 um, 348,586
     - 5,260,420 um, 352,648
   * - Setup at slow, func
     - +0.0508 ns (u_inbuf1 A_DOUT[58] to out_data[122])
     - +0.0508 ns (the same path)
   * - Hold at fast, func
     - +0.0320 ns (u_inbuf1 A_DIN[62])
     - +0.0320 ns (the same path)
   * - Setup at typical, func
     - +2.0173 ns
     - +2.0187 ns
   * - Port register skew at slow, clk / aclk
     - 0.125 / 0.015 ns
     - 0.124 / 0.015 ns
   * - Clock arrival at slow (top registers' mean)
     - 3.893 ns
     - 3.892 ns
   * - Worst slew, capacitance
     - 0.466 ns of 0.595 (SRAM A_DIN[1]), 287.8 fF of 300
     - the same pins and values
   * - Power (workload, typical)
     - 124.07 mW
     - 124.37 mW
   * - IR drop VDD / VSS
     - 0.115% / 0.134%
     - 0.115% / 0.134%
   * - Timed endpoints
     - 27,315
     - 27,443
   * - Router markers, DRC markers, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - Flat: setup slow, hold fast, recovery slow
     - +0.0508, +0.0320, +0.2591 ns
     - +0.0508, +0.0320, +0.2595 ns
   * - Flat: insertion, skew at slow, tap spread
     - 4.426 ns, 0.553 ns, 12.6 ps
     - 4.426 ns, 0.553 ns, 12.6 ps

The ECO's paths set none of the worst figures: every worst path and pin is
the release's. The COLLIDED flops' clock arrivals lie inside the release's
range at every corner, since flat insertion and skew are unchanged.

Own checks and views on the signed-off database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   flat-timing-eco    FLAT TIMING PASS (142 s, 4 sessions at a time; 18,642 sinks, 6,510 at the top)
   handoff-views      both levels' views and MANIFEST.txt; revision 2's wfe.lef equal to release 1.1's (cmp)
   layout-figures-eco LAYOUT FIGURES PASS   (section above, on the same database)
   tm2-spacing-eco    TM2 SPACING PASS      (section above)
   scan-sim-eco       SCAN SHIFT PASS wfe   (section above)

The first ``make handoff-views`` on revision 2 stopped before the LEF
comparison: write_views.tcl could not open the work folder of release
1.1's LEF, which nothing made (fbd1288 makes it). The comparison was then
seen to fail on a LEF written from the top's floorplan database
(runs/own_checks.rst).

The run that decides
--------------------

``make signoff`` from an empty build in a fresh clone beside the project's
folder (lock compared) ran in 4 h 24 min on 15 cores. It started at
c862d66 and the clone was brought to 96d3198 while the top routed, so
that the record row and the hand-off fix were in place before the steps
that read them (no flow input of the partition, the top or the ECO
changed). Its summary:

.. code-block:: text

   signoff-lane: pass (SIGNOFF PASS wfe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-top: pass (SIGNOFF PASS wfe: 31 passed; not applicable: frozen, rebuilt, faults)
   eco: pass
   signoff-eco: pass (SIGNOFF PASS wfe_eco: 32 passed; not applicable: rebuilt, faults)
   reset-sim, reset-sim-eco, scan-sim, scan-sim-eco: pass
   flat-timing, flat-timing-eco: pass (FLAT TIMING PASS)
   layout-figures, layout-figures-eco: pass (LAYOUT FIGURES PASS)
   eco-picture, tm2-spacing, tm2-spacing-eco, top-htree, handoff-views: pass

The figures are those of the sections above: the top's sign-off gave
setup +0.0508 ns, hold +0.0320 ns, wire 5.2265 m and 124.07 mW, and the
ECO's log the same 174 cells, 33 markers then 0, and the same slack. Both
final DEFs are identical to the resumed build's, and ``strmcmp`` finds
the ECO's GDS the same layout. ``signoff run --release`` on wfe_eco ran on
the resumed build's database (SIGNOFF PASS, 32 checks, above), not again
on this one.
