wfe second floorplan, sixth route: the release run
==================================================

``make signoff`` from an empty ``build/`` (a link to an empty folder) in a
fresh clone, on 15 cores (the route stage at 12 threads, the other stages
at 4), as the release run of this flow. It ran twice in the same build
folder; the second run redid only what its commits changed.

First run (commit 120af2f, the fill stage from 849bd80)
-------------------------------------------------------

The clone was made at 120af2f. Commit 849bd80 (the fill stage's tree step,
tree_layers.tcl) was pulled into it while the top's route stage ran, before
its fill stage began; it changed no input of an earlier stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - wfe_lane, to GDS and views
     - 22 minutes; ``signoff run``: SIGNOFF PASS, 29 passed; ``signoff run --release`` on the same build: SIGNOFF PASS
   * - Top, synthesis to detailed placement
     - 7 minutes
   * - Clock tree stage
     - 26 minutes
   * - Global routing stage
     - 14 minutes, 0 overflow on every layer, setup +0.003 ns and hold +0.050 ns after the stage's repair (flow figures)
   * - Route stage
     - 37 minutes; 0 router markers; repair stage before repair -0.145 ns setup, -0.038 ns hold; 271 cells added; antenna rounds 76, 7, 1 and 1 nets (150, 17, 1 and 1 diodes), 1 net left (u_wave/west_write_data[27], Metal2 ratio 218 against 200); after repair +0.057 ns setup, +0.048 ns hold, one slew pin over (u_wave/_2293_/A2, 2.88 ns against 2.51 ns, on the net of u_wave/fanout6137, a fanout buffer of the stage's repair driving 1.20 pF)
   * - Fill stage
     - 3 minutes; no H-tree net over its allowance, 2 signal nets routed off TopMetal1, 0 router markers
   * - Final report
     - stopped: ``[ERROR PSM-0069] Check connectivity failed on VDD``, with clock_u_lane2_pin, clock_up_node, clock_north_feed and clock_u_lane3_pin unconnected

The four cells are the H-tree's fixed buffers above the quad (commit
4f44e02). They stood in R0 on row ROW_657, whose orientation is MX, so
their VDD pins lay on the row's VSS rail. The buffers below the quad stand
on R0 rows and were connected. Commit c0c65ca gives each tree buffer its
row's orientation, and adds electrical rounds to the route stage's repair
(slew and capacitance repaired once more on the extracted routes, the
changed nets routed, the antenna rounds after), for the slew pin above.

Second run (commit c0c65ca)
---------------------------

``make signoff`` again in the same clone, pulled to c0c65ca. The top was
rebuilt from synthesis (its flow configuration had changed with 849bd80),
and the partition, whose inputs had not changed, was taken as built; its
``signoff run`` ran again beside the top.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Top, synthesis to detailed placement
     - 7 minutes
   * - Clock tree stage
     - 24 minutes; the fixed buffers above the quad in MX on ROW_657, those below in R0
   * - Global routing stage
     - 11 minutes, 0 overflow on every layer; setup +0.020 ns and hold +0.050 ns after the stage's repair (flow figures)
   * - Route stage
     - 56 minutes at 12 threads; 59 signal nets with TopMetal1 guides routed again; 0 router markers; repair stage before repair -0.114 ns setup, -0.048 ns hold; leaf balance 41 buffers; repair 305 cells added, 10 resized, 2 removed; antenna rounds 97, 10 and 1 nets (191, 29 and 1 diodes), then none; electrical round 1 on 3 slew and 1 capacitance pins (58 buffers in 80 nets), antenna rounds 5 nets then none; after it +0.051 ns setup, +0.032 ns hold, no slew or capacitance pin over
   * - Fill stage
     - 3 minutes; no H-tree net over its allowance, 5 signal nets routed off TopMetal1, 0 router markers, 0 left
   * - Final report and GDS
     - all shapes on VDD and VSS connected (PSM-0040)

Sign-off
--------

``signoff run signoff/wfe.toml`` inside ``make signoff``:

.. code-block:: text

   SIGNOFF FAIL wfe (not signed off): 28 passed; failed: electrical; open: record; not applicable: lock, frozen, rebuilt, faults
   FAIL  electrical   19 of 20 items passed, 311 s
           fail pending/*: nothing fails under the pending row wfe:electrical: remove the row

Items of that run (its report.json): antenna, 0 nets break an antenna
rule; routing, 0 of 43,096 signal nets open, 0 shorts, 0 rule violations;
DRC, 590 rules of the kit's main decks with no marker; LVS, 0 opens and 0
faults at the macros' edges; IR drop 0.115% on VDD and 0.134% on VSS (at
most 1.5%); clock-pin slew 69.0 ps at typical (at most 150); port register
skew 0.125 ns (clk) and 0.015 ns (aclk) at slow (at most 0.5).

Every electrical item passed (slew, capacitance and fanout at every
corner); the one failure was the stale pending row, and the record item
waited only for its row. Both rows were removed (ce9e565), and the
project's own layout_figures row too once its check passed (bda0543).

.. list-table:: Slack (sign-off)
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.0508 (u_inbuf1 A_DOUT[58] to u_inbuf/out_data[122])
     - +0.0699
   * - func, typical
     - +2.0173
     - +0.0518
   * - func, fast
     - +2.9223
     - +0.0320 (u_inbuf/stage_data[126] to u_inbuf1 A_DIN[62])
   * - shift, slow / typical / fast
     - +15.835 / +17.308 / +18.174
     - +0.0698 / +0.0518 / +0.0320

Figures of the run: 28,618 cells synthesized, die 8.3525 mm2, cell area
842,000 um2, wire 5.2265 m, power 124.07 mW, 27,315 timed endpoints.

``wfe_lane``: SIGNOFF PASS, 29 passed, in both runs, and
``signoff run --release`` passed on the partition of the first run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step of make signoff
     - Result
   * - reset-sim
     - TOP RESET PASS
   * - scan-sim
     - SCAN SHIFT PASS wfe
   * - flat-timing
     - FLAT TIMING PASS: setup +0.0508 ns at slow, hold +0.0320 ns at fast; insertion 4.426 ns at slow (at most 5.10), 1.920 ns at fast; skew 0.553 ns at slow, 0.349 ns typical, 0.250 ns fast (within 0.70); tap spread 12.6 ps at slow, 5.9 ps at fast (within 150); hop registers at most 0.053 ns from their partition's mean (within 0.10); the worst partition-to-top hold 0.149 ns at fast (u_lane0 lane_out)
   * - layout-figures
     - LAYOUT FIGURES PASS: 39 H-tree nets, none over its allowance below Metal5 (clock_center_net 16.6 um of 60, with 869 um of TopMetal1 and 461 um of Metal5); no signal net on TopMetal1; hold-buffer share 1.97% (wfe_lane) and 2.01% (wfe); utilization 56.1% (wfe_lane)
   * - tm2-spacing
     - TM2 SPACING PASS
   * - top-htree
     - pass: partition pin spread 19 to 24 ps (late)
   * - handoff-views
     - pass

``make signoff`` ended with its verdict FAIL for the one step signoff-top
(the stale pending rows above); every other step passed.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - wfe
     - Release 1.0 (runs/release.rst, c78cf3b)
     - This run
   * - Setup at slow (sign-off)
     - -3.87 ns, 136 endpoints
     - +0.0508 ns
   * - Hold at fast (sign-off)
     - +0.032 ns
     - +0.0320 ns
   * - Global-route overflow
     - 3,471 on the signal layers, 6,238 on TopMetal1
     - 0 on every layer
   * - Routing and LVS
     - 15 Metal5 shorts at the edges of u_lane0 and u_lane2
     - 0 shorts, 0 opens, LVS clean
   * - Antenna nets
     - 10
     - 0
   * - Slew and capacitance
     - over on the setup-critical nets
     - no pin over at any corner
   * - Clock-pin slew at typical
     - 398 ps on 23 slot-entry registers
     - 69.0 ps (at most 150)
   * - Skew at slow (flat)
     - 1.48 ns
     - 0.553 ns
   * - H-tree layer check
     - 6 of 24 nets over
     - 0 of 39 nets over
   * - Hop registers from their partition's mean
     - 0.16 ns
     - 0.053 ns (at most 0.10)
   * - Verdict
     - SIGNOFF FAIL wfe
     - SIGNOFF PASS wfe (with --release)

Record and release
------------------

After the pending rows were removed, ``signoff run signoff/wfe.toml
--record`` on the same build gave SIGNOFF PASS wfe, 29 passed (runs/signoff.csv,
d838020). ``signoff run --release`` then ran on both levels on the same
build, at commit d838020:

.. code-block:: text

   SIGNOFF PASS wfe: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS wfe_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone lay outside the project's usual folder, so ``signoff`` found no
locked limits beside it to compare (lock not applicable in these runs). In
the project's folder, ``signoff run --only lock`` passes for both levels at
commit 3428b61. The release runs leave the kit's extra
DRC rules out at this size (its note: a release of over 10,000 cells).

Beside sign-off
---------------

On the release GDS (``6_final.gds`` of the second run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - The stricter antenna deck of ``signoff help closing`` (KLayout, 19 minutes)
     - 12 markers, all for one net's two gates (at x = 370.7 um, y = 348.6 and 350.5 um), Ant.b on Metal2 to TopMetal2 with the same cumulative ratio of 200.03 against 200, no diode; the notes let a ratio up to 220 stand
   * - The kit's extra DRC parts extra1, extra2, extra3 and extra5 (copies of the sign-off run's split of the maximal deck, KLayout deep mode, 2 threads each)
     - 0 markers each (45, 24, 25 and 7 minutes)
   * - extra0 and extra4
     - not finished: both were stopped at the 40-minute limit set for this session (2 threads each, deep mode); on the GDS of runs/top_route2.rst they took 2 h 10 min and 2 h 50 min flat with no marker (runs/extra_decks.rst)

Made again from the release commit
----------------------------------

``make signoff`` ran once more from an empty ``build/`` in a fresh clone of
commit d3665e6, which holds the release with the records above and with the
pending rows removed. The clone was placed beside the project's folder,
where ``signoff`` finds the locked limits, and lock passed at both levels.
The run started at 03:20 and ended at 07:51. The clone was pulled forward to
eb56b42 at 07:32, while the flat-timing step ran. Every step up to flat
timing had started from d3665e6. The layout-figures, tm2-spacing and
top-htree steps ran after the pull, on scripts that the pulled commits
leave as they were, apart from ``flow/wfe/htree.tcl``, where a1e2024
changes only the corner names in its reports. Its
``build/signoff/summary.txt``:

.. code-block:: text

   signoff-lane: pass (SIGNOFF PASS wfe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-top: pass (SIGNOFF PASS wfe: 31 passed; not applicable: frozen, rebuilt, faults)
   reset-sim: pass (grep -q '^TOP RESET PASS' /work/rel/build/reset_sim/run.log)
   scan-sim: pass (grep -q '^SCAN SHIFT PASS wfe$' /work/rel/build/scan_sim/wfe/scan_shift.log)
   flat-timing: pass (FLAT TIMING PASS)
   layout-figures: pass (LAYOUT FIGURES PASS)
   tm2-spacing: pass (TM2 SPACING PASS)
   top-htree: pass (top-htree: partition pin spread (late) slow 0.019 ns, typ 0.021 ns, fast 0.024 ns)
   handoff-views: FAIL (make[1]: *** [scripts/handoff.mk:84: handoff-top] Error 1)

The hand-off step failed because the pulled rules write revision 2's views
and stopped on its missing database (``handoff: missing input
build/wfe/results/ihp-sg13g2/wfe/eco/6_final.odb``). The release run's
views came from the release rules (handoff-views passed above), and this
run did not write them again.

Every figure of the release run came out the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Made again
   * - wfe sign-off
     - SIGNOFF PASS, 29 passed (``--record``), 30 (``--release``), lock not applicable
     - SIGNOFF PASS, 31 passed, lock passed
   * - wfe_lane sign-off
     - SIGNOFF PASS, 29 passed, lock not applicable
     - SIGNOFF PASS, 30 passed, lock passed
   * - Setup at slow, hold at fast (wfe sign-off)
     - +0.0508 ns, +0.0320 ns
     - +0.0508 ns, +0.0320 ns
   * - Wire, power (wfe)
     - 5.2265 m, 124.07 mW
     - 5.2265 m, 124.07 mW
   * - Port register skew at slow, clk / aclk
     - 0.125 / 0.015 ns
     - 0.125 / 0.015 ns
   * - Flat timing: setup at slow, hold at fast
     - +0.0508 ns, +0.0320 ns
     - +0.0508 ns, +0.0320 ns
   * - Insertion delay, slow / fast
     - 4.426 / 1.920 ns
     - 4.426 / 1.920 ns
   * - Skew, slow / typical / fast
     - 0.553 / 0.349 / 0.250 ns
     - 0.553 / 0.349 / 0.250 ns
   * - Tap spread, slow / fast
     - 12.6 / 5.9 ps
     - 12.6 / 5.9 ps
   * - Hop registers from their partition's mean
     - at most 0.053 ns
     - at most 0.053 ns
   * - Worst partition-to-top hold at fast
     - +0.149 ns (u_lane0 lane_out)
     - +0.149 ns (u_lane0 lane_out)
   * - top-htree, partition pin spread
     - 19 to 24 ps
     - 19 to 24 ps

The partition's own sign-off gives setup +0.0480 ns, hold +0.0518 ns,
780,397 um of wire and 14.93 mW.

The integration notes take the figures below from this build. Arrivals are
late, with 5% OCV, in ns after the clock pin, from
``build/flat_timing/report_func_CORNER.txt``. The mean register arrival on
clk is the top's sign-off figure (``clock_arrival_clk_func_CORNER_ns`` in
its report.json), and the partition tree is the partition's mean register
arrival after its clock pin, from its own sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - south port registers (140), mean (range)
     - 4.0051 (3.9720 to 4.0434)
     - 2.5571 (2.5332 to 2.5954)
     - 1.7681 (1.7497 to 1.8048)
   * - north port registers (10)
     - 4.0241 (3.9929 to 4.1410)
     - 2.5670 (2.5470 to 2.6391)
     - 1.7731 (1.7595 to 1.8199)
   * - west port registers on aclk (111)
     - 3.9343 (3.9204 to 3.9504)
     - 2.4760 (2.4653 to 2.4876)
     - 1.6873 (1.6781 to 1.6963)
   * - AXI clock gate, which samples ``aclk_phase``
     - 1.1898
     - 0.7615
     - 0.5262
   * - mean register arrival on clk (sign-off)
     - 3.8927
     - 2.4645
     - 1.6838
   * - partition clock taps, trunk and H-tree
     - 2.9789 to 2.9915
     - 1.8952 to 1.9038
     - 1.3037 to 1.3096
   * - partition tree, mean register arrival after its pin
     - 1.3348
     - 0.8585
     - 0.5913

Every port group meets setup and hold in all four placements, in both modes
and at every corner. The closest are ``lane_out`` at ``u_lane0`` (+0.149 ns
of hold at fast) and ``scan_out`` at ``u_lane0`` (+0.271 ns), and setup in
shift mode has 15.50 ns or more. doc/integration.rst gives the table, from
the port group part of the func slow, func fast and shift fast reports.

``make top-htree`` on the build's placed database gave these arrivals
(late, ns, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow
     - Typical
     - Fast
   * - ``u_lane0/clk`` to ``u_lane3/clk``
     - 3.026 to 3.044
     - 2.086 to 2.107
     - 1.530 to 1.555
   * - control tap, control gate root
     - 2.967, 3.029
     - 1.995, 2.023
     - 1.440, 1.446
   * - west tap, west gate root
     - 2.854, 3.081
     - 1.994, 2.139
     - 1.481, 1.582
   * - south tap
     - 2.200
     - 1.594
     - 1.217
   * - east tap, east gate root
     - 3.258, 3.172
     - 2.247, 2.195
     - 1.654, 1.618
   * - north tap
     - 3.848
     - 2.590
     - 1.865
   * - AXI gate root
     - 1.565
     - 1.149
     - 0.890

Its tap balance found the partitions' registers at 3.480 ns and the south
tap's branch at 4.206 ns at slow. It delayed the partitions' branch by 7
buffers on each half, to 4.203 ns, and brought every other branch to
between 4.146 and 4.238 ns.
