# Cerredo-WFE

Cerredo-WFE is the regional partial-update waveform engine of an e-paper display controller. It turns the frame
buffer's 16-bit pixel state words into 2-bit source-driver codes for a 3,200 x 2,400, 16-level panel at 60 frames
per second, four pixels per cycle, with up to 32 rectangular updates running at once. It is built in IHP SG13G2 at
120.3 MHz as one top level, `wfe`, holding four placements of the hardened pixel-lane partition `wfe_lane`, twelve
512x64 SRAMs, the control logic and a scripted clock H-tree. Each partition holds one 512x32 SRAM.

![routed wfe, fourth route of the second floorplan](runs/wfe_floorplan2_route4.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the
integration notes, with the budgets and the hand-off views, are in [doc/integration.rst](doc/integration.rst).
Runs are recorded in [runs/](runs/).

## Status

The design is not signed off. `wfe_lane` is: `signoff run` gives SIGNOFF PASS on every check at every mode and
corner, the die-area goal included, and `signoff run --release` passes too, on a partition built by `make signoff`
from an empty build of commit e663b2d (runs/top_floorplan2_route5.rst). `wfe` is not.

That `make signoff` was to be the release run, and it stopped in the top's route stage. Commit 9a3bc27 had left
test_mode free in the flow's SDC so that the repair would buffer the port (it did), but with test_mode free the
reset wrapper's bypass from the pin rst_n to every reset net became a timed path in the flow (-5.25 ns at
u_lane0/rst_n at global routing), and the repair after detailed routing stopped on the held reset tree
(ODB-0372). Sign-off never had that path, since its modes hold test_mode by case analysis. The flow's SDC holds
test_mode again, and the repair at global routing lifts the case analysis for its slew and capacitance repair
alone, which buffers the port net (global_route.tcl).

The last top that was routed and judged by `signoff run` is therefore still the build of
runs/top_floorplan2_route4.rst (flow files of commit 86b60be, a build from an empty folder), and the table below
gives its figures: `signoff run` passes setup (+0.043 ns at slow), hold (+0.034 ns at fast), clocks, antennas,
routing, DRC (main decks) and LVS, and flat timing passes (skew 0.576 ns at slow, insertion 4.60 ns, tap spread 32
ps). The release run (`make signoff` once from an empty build, then `signoff run --release`) has not been completed
on this flow, so release 1.0 below stays the last release.

Since route4, two flow changes address its misses. Each was tried on part of a run, and neither has been through a
whole build:

- The port net test_mode is buffered by the repair at global routing, with its case analysis lifted for that
  repair alone (8632d2e): on route4's clock tree the port then drives one buffer, with setup and hold after the
  stage's repair as before.
- Signal nets that detailed routing takes up to TopMetal1 are routed again before fill with TopMetal1 closed
  (321e1be): 4 such nets to 0 on route4's routed top, with no router marker, and 2 to 0 in a route-stage trial of
  the present flow on route4's clock tree, which also ended with no slew over (runs/top_floorplan2_tree_trial.rst).

A third change routed clock_center_net on TopMetal1 and Metal5 by making the tree nets anew at global routing
(93b904f): the first route had given that net 1,039 um of Metal4 guides. Both route-stage trials with it crashed in
the repair after detailed routing (signal 11 in the router's pin access update), and it is reverted (c20f398); the
same trial record says what was found.

Closed:

- The partition, signed off (SIGNOFF PASS, 29 checks, also with `--release`), with its scan chains, four-state
  reset, hold-buffer share and TopMetal2 spacing checks passing.
- At the top (runs/top_floorplan2_route4.rst): setup and hold in both modes at every corner, clocks (clock-pin slew,
  port register skew), antennas, routing, DRC with the kit's main decks, LVS, equivalence, rtl, gatesim, bench,
  coverage, mutants, crossings, static IR drop (0.13%), the power grid, placement, the die-area goal; flat timing
  with skew, insertion, tap spread, every boundary group in all four placements and the hop registers (within
  0.053 ns of their partition's mean); global routing with no overflow on any layer from an empty build (again in
  runs/top_floorplan2_route5.rst); scan shift, four-state reset, hold-buffer share and TopMetal2 spacing.
- The hand-off: `make handoff-views` writes the views of both levels, with each level's SDC at the slow and fast
  corners, `make top-htree` rebuilds the H-tree alone with tap arrivals per corner, and flat timing writes a
  report per mode and corner (doc/integration.rst).

Open, each in [signoff/pending](signoff/pending) with its figure and cause:

- Electrical: 6 pins of the port net test_mode over the slew limit at slow in route4 (2.724 ns against
  2.507 ns). The repair at global routing buffers the port net since 8632d2e; not yet routed and signed off.
- H-tree layers in route4: clock_center_net 889 um of Metal4, clock_up_node_net 1.7 um over its allowance, and
  4 signal nets with 6 to 37 um of TopMetal1 wire. The node nets are addressed by 4f44e02 and the signal nets by
  321e1be, neither measured on a whole build; for clock_center_net the cause is known (its first global route) and
  the fix is reverted.
- Not run: the release run on this flow (`make signoff` once from an empty build and `signoff run --release` on
  the top), and the kit's extra DRC decks and the stricter antenna deck on its GDS.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Clock | 120.3 MHz (8.31 ns), setup at slow with 5% OCV | wfe_lane +0.048 ns (signed off); wfe +0.043 ns (u_inbuf1 A_DOUT[58] to out_data[122]) | route4 |
| Hold, both levels | met at slow and fast, both modes | wfe_lane +0.052 ns; wfe +0.034 ns at fast (u_wbbuf1 A_DIN[21]) | route4 |
| Hold on partition hops | met in both modes | every boundary group met in flat timing, both modes, slow and fast (worst +0.084 ns) | route4 |
| Budgets in all four placements | every port group | met in flat timing (FLAT TIMING PASS) | route4 |
| Throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`, workload run) | route4 |
| Mutants caught | 85%, 70% in control | wfe 86.7% and 90%; wfe_lane 27 of 30 and 20 of 20; mutants group passes | floorplan2, release, route4 |
| Coverage | lines and branches | wfe 99.7% and 99.2%; wfe_lane 100% and 100%; coverage group passes | release, route4 |
| Cells | 17,000 per partition, 15,000 top, 83,000 in all | 14,107 per partition, 28,618 top, 85,046 in all (NUM_SLOTS 32, doc/plan.rst) | floorplan2 |
| Partition utilization | 52% | 51.9% at the floorplan, 56.1% routed (layout figures) | route4 |
| Channels | at most 50 um | 49.92 um across, 49.98 um up | floorplan2 |
| Insertion delay | at most 5.1 ns | 4.60 ns at slow, 2.08 ns at fast (flat) | route4 |
| Skew | within 0.7 ns | 0.576 ns at slow, 0.443 ns typical, 0.355 ns at fast (flat) | route4 |
| Tap spread | within 150 ps at both corners | 32 ps at slow, 33 ps at fast (flat); 27 to 30 ps from `make top-htree` | route4 |
| Hold buffers | under 10% of cell area | wfe_lane 1.97%, wfe 2.00% | route4 |
| Static IR drop | 3% per rail (1.5% partition, 1.5% top) | wfe_lane 0.13%, wfe 0.13% | route4 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 markers on both GDS files | route4 |
| Flat timing, both levels | met with extracted parasitics | FLAT TIMING PASS | route4 |
| Electrical | slew, capacitance and fanout limits | 6 pins over the slew limit at slow on the port net test_mode (2.724 ns against 2.507); the port net is buffered at global routing since 8632d2e, not yet routed | route4 |
| H-tree on Metal5 and TopMetal1 | tree nets within their allowance below Metal5 | 2 of 41 nets over (clock_center_net 889 um of Metal4); 4 signal nets with TopMetal1 wire, 0 after the fill stage's step of 321e1be (trial on route4's routed top) | route4, tree_trial |
| Scan shift | every chain | wfe_lane 4 x 758 flops, wfe 4 chains through both levels (SCAN SHIFT PASS) | route4 |
| Reset, four-state | no control output unknown after reset | no output unknown, none active in reset (RTL, Icarus; TOP RESET PASS) | route4 |

"route4" is runs/top_floorplan2_route4.rst (flow files of commit 86b60be, a build from an empty folder),
"tree_trial" is runs/top_floorplan2_tree_trial.rst (trials on route4's databases),
"floorplan2" is runs/top_floorplan2.rst (commit c7be912) and "release" is runs/release.rst (commit c78cf3b). The
same figures for the earlier routes are in runs/runs.rst.

## Release 1.0

Release 1.0 is commit c78cf3b with the records of the commits that follow it, which change no flow input.
`make signoff` ran once from a fresh clone of c78cf3b with an empty `build/` (3 hours 53 minutes), and
`signoff run --release` then ran on both levels on what it built (runs/release.rst): SIGNOFF PASS for `wfe_lane`
and SIGNOFF FAIL for `wfe`. The design is therefore not signed off, and signoff/pending lists each miss with its
best figure and cause. The hand-off views, the H-tree target and the flat timing reports in `build/` come from
that run, and `make signoff` rebuilds them from a checkout of the release.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, whose verdict is the only sign-off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator, Icarus
Verilog 13, KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a
link to a roomy folder first if you like; every result is rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make -j4 test` | the CI checks, about 9 minutes: `signoff run --only lock,design,bench,mutants,coverage` at both levels, `wfe_lane` through global placement with its placement, constraint and floorplan checks, `signoff run --early` on both levels, and the four-state reset simulation |
| `make signoff` | rebuilds the partition to GDS and its views, then the top to GDS while the partition's `signoff run` goes on beside it, then `signoff run` on the top (every check, mode and corner), the own scripts below, the H-tree target and the hand-off views; `build/signoff/summary.txt` lists each step, and the target fails if any step did. The release run took 3 hours 53 minutes on 15 cores. |
| `make lane-place`, `make lane-final`, `make lane-views` | the partition through global placement (CI), to GDS (variant `route`), and its LEF, per-corner Liberty views, latency and GDS for the top |
| `make top-detail-place`, `make top-cts`, `make top-final` | the top through detailed placement, the clock tree, and GDS |
| `make top-htree` | the H-tree script alone on the placed top: the tree's database and the clock arrivals per corner in `build/wfe/htree/` |
| `make handoff-views` | GDS, LEF, Liberty and SPEF per corner, netlists with and without supply pins and the SDC of each mode at the slow and fast corners, for both levels, in `build/handoff/` with a manifest |
| `make reset-sim` | the four-state reset simulation of the whole top in Icarus (RTL and the kit's models) |
| `make scan-sim` | scan shift simulation through every chain of both final netlists (Icarus, kit models) |
| `make flat-timing` | flat timing of both levels in OpenSTA with each level's extracted parasitics: per mode and corner the tap arrivals, insertion, skew, the worst paths of each group, every port group's margin in the four placements, the clock arrival at the top's port registers, and each partition's registers at its hop pins against its mean arrival (at most 0.10 ns off) |
| `make layout-figures`, `make tm2-spacing` | hold-buffer share and utilization of both final databases, each H-tree net's wire by layer on the top (fails where a tree net runs below Metal5 beyond its pin access, or where a net that is not a clock net has wire on TopMetal1), and the TopMetal2 spacing rule on both GDS files |

CI runs `.ci/run`, which installs what it uses and calls `make -j4 test`. Each own check was seen to fail on a bad
input (runs/own_checks.rst); the small cases are in `tests/cases/`.

The project's own scripts cover what `signoff` does not measure: the scan shift simulation, the four-state reset
simulation, flat timing across both levels with the tap spread, insertion delay and skew, the hold-buffer share,
utilization, the H-tree's layers and the TopMetal2 spacing rule. The SDCs set no limit on clock slew
(`set_max_transition -clock_path`), so there is no own clock-slew check; `signoff` checks clock-pin slew at the
typical corner.

## RTL freeze

The RTL is frozen since commit 3e7ed8a. That commit made the one change that the first full pass called for: the
twelve scan lockup latches between the partitions moved from the flow into `rtl/wfe.sv`, because equiv and rtl
compared the partitions' scan inputs and found the flow's latches in front of them. One change has been made
since, in commit a1f3109: the lane feed registers in `rtl/wfe_seq.sv` are kept per partition (`(* keep *)` on a
generate branch per lane). Synthesis had merged the lanes' equal `lane_in_op` and `lane_in_valid` bits into one
flop that drove all four partitions round the quad, which flat timing reported as the worst top-to-partition path
(-0.43 ns at slow, runs/top_route2.rst). Bench, equiv and rtl pass with it (runs/release.rst). The outlines are fixed with the freeze. The top's changed once since, with its second floorplan, which is 187.20 um narrower and stays within the die-area goal of the first outline (runs/top_floorplan2.rst):

| Level | Die (um) | Core (um) | Utilization that sets it |
| --- | --- | --- | --- |
| wfe_lane | 859.20 x 861.84 | 839.04 x 839.16 | 52% of the core for the scan-replaced netlist as synthesized (51.9% at the floorplan and 59.8% routed in runs/release.rst) |
| wfe | 3152.16 x 2649.78 | 3084.96 x 2581.74 | set by the quad of partitions, the SRAM columns and rows, and the top logic in its regions: the control block at 60% after growth, the stream logic at half density (second floorplan, runs/top_floorplan2.rst; 3339.36 x 2649.78 before) |
