# Cerredo-WFE

Cerredo-WFE is the regional partial-update waveform engine of an e-paper display controller. It turns the frame
buffer's 16-bit pixel state words into 2-bit source-driver codes for a 3,200 x 2,400, 16-level panel at 60 frames
per second, four pixels per cycle, with up to 32 rectangular updates running at once. It is built in IHP SG13G2 at
120.3 MHz as one top level, `wfe`, holding four instances of the hardened pixel-lane partition `wfe_lane`, twelve
512x64 SRAMs and the control logic; each partition holds one 512x32 SRAM.

![routed wfe_lane](runs/wfe_lane_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the
integration notes are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Status

The design is not signed off.

`wfe_lane` is signed off on its own: `signoff run` gives SIGNOFF PASS on every check at every mode and corner
(runs/lane_route.rst, commit 02925d3, recorded in runs/signoff.csv), and the project's own scripts pass on it.

`wfe` has had its first full pass: scan chains with lockup latches, the scripted H-tree, global and detailed
routing, fill and GDS (runs/top_route.rst). It does not sign off. Global routing
still overflows (27,457), because nets cross the quad where the partitions leave only Metal5, and detailed routing
was stopped after 8 rounds with 4,665 markers, so setup (-5.67 ns at slow), slew, antennas and routing fail, and the
tree's skew across the domain is 2.38 ns at slow. The tap spread at the four partition pins is 31 ps, hold between
partitions and between partitions and the top is met at every corner in both modes, and the scan shift simulation
passes through all four chains of 4,629 or 4,630 flops.

The RTL is frozen (see below). Every miss of the first full sign-off run stands in [signoff/pending](signoff/pending)
with its figure. The figures below come from the runs that each row names; runs/runs.rst lists every run.

Open, in the order the next pass takes them: the top's routing (nets that cross the quad, antenna repair blocked
by the region fences, repair after global routing), the tree's skew and insertion below the taps (gated slot
entries late, SRAM clocks early), the H-tree's nets on Metal5 and TopMetal1 as planned (they share the signal
layers now), the partition's port registers at 0.16 ns from its mean where the hop budget assumes 0.10 ns (hop hold
is met in flat timing), the kit's stricter antenna deck (not run), and the cell split (the top's logic is 27,685
cells against 15,000 planned, the partition's 14,108 against 17,000, 84,117 in all against 83,000). `make signoff`
was run stage by stage in one build from the committed scripts, not yet in one pass from a clean checkout.

## RTL freeze

The RTL is frozen as it stands since commit 45857cd. The first full pass called for no RTL change: every miss it
found lies in the floorplan, the routing or the clock tree. The outlines below are fixed with it. The outlines are:

| Level | Die (um) | Core (um) | Utilization that sets it |
| --- | --- | --- | --- |
| wfe_lane | 859.20 x 861.84 | 839.04 x 839.16 | 52% of the core for the scan-replaced netlist as synthesized (53.5% after global placement, 59.8% routed per signoff) |
| wfe | 3339.36 x 2649.78 | 3272.16 x 2581.74 | set by the quad of partitions, the SRAM columns and rows, and the top logic at half density in its regions |

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Clock | 120.3 MHz (8.31 ns), setup at slow with 5% OCV | wfe_lane +0.162 ns (signed off); wfe -5.67 ns, 439 endpoints (first route) | lane_route, top_route |
| Hold, both levels | met at slow and fast, both modes | wfe_lane +0.064 ns; wfe -0.57 ns at fast on waveform SRAM addresses | lane_route, top_route |
| Hold on partition hops | met in both modes | partition to partition +0.97 ns, partition to top +0.13 ns, top to partition +0.72 ns (fast, flat) | top_route |
| Throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`, workload run) | bench |
| Mutants caught | 26 of 30, 14 of 20 in control | wfe 26 and 18, wfe_lane 27 and 20 | [runs/mutants.rst](runs/mutants.rst) |
| Coverage | 90% of lines and branches | passes at both levels (signoff coverage); wfe_lane 100% of lines and branches | lane_route, top_route |
| Cells | 17,000 per partition, 15,000 top, 83,000 in all | 14,108 per partition, 27,685 top, 84,117 in all (first synthesis, NUM_SLOTS 32) | lane_trial_place, top_trial_place |
| Partition utilization | 52% | 52% sizing, 53.5% placed, 59.8% routed (signoff) | lane_route |
| Channels | at most 50 um | 49.92 um across, 49.98 um up | top_route |
| Insertion delay | at most 5.1 ns | 5.39 ns at slow (a gated slot-entry register), 2.80 ns at fast (flat) | top_route |
| Skew | within 0.7 ns | 2.38 ns at slow, 1.37 ns at fast (flat; SRAM clock pins early, gated slot entries late) | top_route |
| Tap spread | within 150 ps at both corners | 31 ps at slow, 32 ps at fast (flat) | top_route |
| Hold buffers | under 10% of cell area | wfe_lane 1.90%, wfe 0.92%, both levels 1.54% | lane_route, top_route |
| Static IR drop | 3% per rail (1.5% partition, 1.5% top) | wfe_lane 0.15%; wfe passes its 1.5% (signoff ir) | lane_route, top_route |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 markers on the top's GDS | top_route |
| Flat timing, both levels | met with extracted parasitics | fails on the top's setup, hold, insertion and skew above | top_route |
| Scan shift | every chain | wfe_lane 4 x 758 flops, wfe 4 chains of 4,629 or 4,630 flops, 64 bits back each | lane_route, top_route |
| Reset, four-state | no control output unknown after reset | no output unknown, none active in reset (RTL, Icarus) | [runs/reset_sim.rst](runs/reset_sim.rst) |

The partition's figures come from commit 02925d3 (runs/lane_route.rst); the top's from this record's commit, on
the build that runs/top_route.rst describes.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator, Icarus Verilog 13, KLayout with its Python module
(`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a roomy folder first if you like;
every result is rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make -j4 test` | the CI checks, about 9 minutes: `signoff run --only lock,design,bench,mutants,coverage` at both levels, `wfe_lane` through global placement with its placement, constraint and floorplan checks, `signoff run --early` on both levels, and the four-state reset simulation |
| `make signoff` | rebuilds the partition to GDS and its views, the top to GDS, runs `signoff run` on both levels (every check, mode and corner) and then the own scripts below; `build/signoff/summary.txt` lists each step, and the target fails if any step did |
| `make lane-place`, `make lane-final`, `make lane-views` | the partition through global placement (CI), to GDS (variant `route`), and its LEF, per-corner Liberty views, latency and GDS for the top |
| `make top-detail-place`, `make top-cts`, `make top-final` | the top through detailed placement, the clock tree, and GDS |
| `make reset-sim` | the four-state reset simulation of the whole top in Icarus (RTL and the kit's models) |
| `make scan-sim` | scan shift simulation through every chain of both final netlists (Icarus, kit models) |
| `make flat-timing` | flat timing of both levels in OpenSTA with each level's extracted parasitics, and the tap, insertion and skew figures |
| `make layout-figures`, `make tm2-spacing` | hold-buffer share and utilization of both final databases, and the TopMetal2 spacing rule on both GDS files |

CI runs `.ci/run`, which installs what it uses and calls `make -j4 test`. Each own check was seen to fail on a bad
input (runs/own_checks.rst); the small cases are in `tests/cases/`.

The project's own scripts cover what `signoff` does not measure: the scan shift simulation, the four-state reset
simulation, flat timing across both levels with the tap spread, insertion delay and skew, the hold-buffer share,
utilization and the TopMetal2 spacing rule. The SDCs set no limit on clock slew (`set_max_transition
-clock_path`), so there is no own clock-slew check; `signoff` checks clock-pin slew at the typical corner.
