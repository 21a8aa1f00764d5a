# Cerredo-WFE

Cerredo-WFE is the regional partial-update waveform engine of an e-paper display controller. It turns the frame
buffer's 16-bit pixel state words into 2-bit source-driver codes for a 3,200 x 2,400, 16-level panel at 60 frames
per second, four pixels per cycle, with up to 32 rectangular updates running at once. It is built in IHP SG13G2 at
120.3 MHz as one top level, `wfe`, holding four instances of the hardened pixel-lane partition `wfe_lane`, twelve
512x64 SRAMs and the control logic; each partition holds one 512x32 SRAM.

![routed wfe_lane](runs/wfe_lane_route.png)

![routed wfe](runs/wfe_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the
integration notes are [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Status

The design is not signed off. Each figure in this file comes from the run named beside it, at the commit that
runs/runs.rst gives for that run: the partition's from 02925d3 and again from 9b07959, the top's sign-off figures
from 4272532 (runs/top_route2.rst), and this pass's global-route figures from 9b07959.

`wfe_lane` is signed off on its own: `signoff run` gives SIGNOFF PASS on every check at every mode and corner,
the die-area goal included. It was built from an empty folder and signed off in this pass (runs/top_route3.rst),
with the same figures as in runs/lane_route.rst (commit 02925d3, recorded in runs/signoff.csv), and the project's
own scripts pass on it.

`wfe` is not signed off. Its last complete sign-off is the second route (runs/top_route2.rst, files of commit
4272532): it routes clean and passes LVS, equiv, rtl, crossings, gatesim, routing, ir and hold at every corner,
and fails setup (-2.56 ns at slow, 253 endpoints), slew and capacitance (330 and 172 pins), fanout at the aclk
root, clock-pin slew (543 ps at typical on 29 pins), antennas (8 nets) and DRC, which had no verdict. The kit's
extra DRC rules have since run to the end on that layout with no marker (runs/extra_decks.rst), and sign-off now
leaves them out, as a release of this size does (`signoff/wfe.toml`).

This pass (runs/top_route3.rst) changed the feed registers (one set per partition, the one RTL change since the
freeze), the via resistance of every estimate, and the clock (the AXI gate balanced as a branch of its own, wide
and large clock nets split, buffers at the partition clock pins). A repair stage on the routed database was
tried three ways and left out of `make signoff`: each reroute after repair lost more than the repair gained. The
H-tree on Metal5 and TopMetal1 and a hop budget derived from the measured port register spread were tried and
taken back. None of the three `make signoff` runs of the pass reached the top's sign-off (runs/top_route3.rst).

Every miss stands in [signoff/pending](signoff/pending) with its figure.

Open, in the order the next pass takes them:

- Congestion and setup at the top. Global routing ends with 9,192 overflows when the clock nets share the signal
  layers, and with 3,657 when the tree's inner nets are held on Metal5 and TopMetal1, which also gave the best
  setup at global routing (-1.00 ns). Detailed routing accepts that range once `set_routing_layers -signal`
  reaches TopMetal1 (DRT-0155 refused the guides otherwise); a trial ended its 64 rounds with 41 shorts on Metal5,
  not yet read. The 6,233 TopMetal1 overflows along the west control strip need a shallower tree there. The pin plan and floorplan changes for the horizontal
  channel and the quad's centre have not been made.
- Repair after detailed routing. The routes after a repair moved, so it needs a route that keeps the unchanged
  wires (the router could not read back wires that start with an extended point, DRT-1010).
- The H-tree's layers (`make layout-figures` reports each tree net by layer and fails while the tree shares the
  signal layers), antennas, and the partition's port registers at 0.16 ns from its mean where the hop budget
  assumes 0.10 ns (flat hold on every hop still has 0.20 ns or more at fast, runs/top_route2.rst).
- The kit's extra DRC rules on the final GDS, the stricter antenna deck, and the cell split (the top's synthesis
  report counts 28,634 cells, 28,613 before the feed-register change, against 15,000 planned, and the partition
  has 14,107 against 17,000).

## RTL freeze

The RTL is frozen since commit 3e7ed8a. That commit made the one change that the first full pass called for: the
twelve scan lockup latches between the partitions moved from the flow into `rtl/wfe.sv`, because equiv and rtl
compared the partitions' scan inputs and found the flow's latches in front of them (both now pass). One change
has been made since, in commit a1f3109: the lane feed registers in `rtl/wfe_seq.sv` are kept per partition
(`(* keep *)` on a generate branch per lane). Synthesis had merged the lanes' equal `lane_in_op` and
`lane_in_valid` bits into one flop that drove all four partitions round the quad, which flat timing reported as
the worst top-to-partition path (-0.43 ns at slow, runs/top_route2.rst). The bench passes with it (CI at 6570182). Equiv and
rtl read the routed top and have not run on it yet. The outlines are fixed with the freeze:

| Level | Die (um) | Core (um) | Utilization that sets it |
| --- | --- | --- | --- |
| wfe_lane | 859.20 x 861.84 | 839.04 x 839.16 | 52% of the core for the scan-replaced netlist as synthesized (53.5% after global placement, 59.8% routed per signoff) |
| wfe | 3339.36 x 2649.78 | 3272.16 x 2581.74 | set by the quad of partitions, the SRAM columns and rows, and the top logic at half density in its regions |

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Clock | 120.3 MHz (8.31 ns), setup at slow with 5% OCV | wfe_lane +0.162 ns (signed off); wfe -2.56 ns, 253 of 8,072 endpoints | lane_route, top_route2 |
| Hold, both levels | met at slow and fast, both modes | wfe_lane +0.064 ns; wfe met at every corner (flat: +0.047 ns slow, +0.001 ns fast) | lane_route, top_route2 |
| Hold on partition hops | met in both modes | partition to partition +0.98 ns, partition to top +0.20 ns, top to partition +0.75 ns (fast, flat) | top_route2 |
| Throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`, workload run) | bench |
| Mutants caught | 26 of 30, 14 of 20 in control | wfe 26 and 18, wfe_lane 27 and 20 | [runs/mutants.rst](runs/mutants.rst) |
| Coverage | 90% of lines and branches | passes at both levels (signoff coverage); wfe_lane 100% of lines and branches | lane_route, top_route2 |
| Cells | 17,000 per partition, 15,000 top, 83,000 in all | 14,107 per partition, 28,597 top, 85,025 in all (synthesis as signoff counts it, NUM_SLOTS 32) | lane_route, top_route2 |
| Partition utilization | 52% | 52% sizing, 53.5% placed, 59.8% routed (signoff) | lane_route |
| Channels | at most 50 um | 49.92 um across, 49.98 um up | top_route |
| Insertion delay | at most 5.1 ns | 4.38 ns at slow, 2.04 ns at fast (flat) | top_route2 |
| Skew | within 0.7 ns | 0.96 ns at slow, 0.65 ns typical, 0.50 ns at fast (flat; AXI registers early, slot-entry trees spread) | top_route2 |
| Tap spread | within 150 ps at both corners | 34 ps at slow, 17 ps at fast (flat) | top_route2 |
| Hold buffers | under 10% of cell area | wfe_lane 1.90%, wfe 2.26%, both levels 2.04% | lane_route, top_route2 |
| Static IR drop | 3% per rail (1.5% partition, 1.5% top) | wfe_lane 0.15%; wfe passes its 1.5% (signoff ir) | lane_route, top_route2 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 markers on the top's GDS | top_route2 |
| Flat timing, both levels | met with extracted parasitics | fails on the top's setup and on skew at slow (above) | top_route2 |
| Scan shift | every chain | wfe_lane 4 x 758 flops, wfe 4 chains through both levels | lane_route, top_route2 |
| Reset, four-state | no control output unknown after reset | no output unknown, none active in reset (RTL, Icarus) | [runs/reset_sim.rst](runs/reset_sim.rst) |

The partition's figures come from commit 02925d3 (runs/lane_route.rst); the top's second-route figures from the
`make signoff` run with the files of commit 4272532 (runs/top_route2.rst), and the rest from the runs named.

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command), Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), Verilator, Icarus Verilog 13, KLayout with its Python module
(`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a roomy folder first if you like;
every result is rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make -j4 test` | the CI checks, about 9 minutes: `signoff run --only lock,design,bench,mutants,coverage` at both levels, `wfe_lane` through global placement with its placement, constraint and floorplan checks, `signoff run --early` on both levels, and the four-state reset simulation |
| `make signoff` | rebuilds the partition to GDS and its views, then the top to GDS while the partition's `signoff run` goes on beside it, then `signoff run` on the top (every check, mode and corner) and the own scripts below; `build/signoff/summary.txt` lists each step, and the target fails if any step did. The run in runs/top_route2.rst took about 2 hours 50 minutes with the partition up to date, with two DRC decks stopped after about an hour |
| `make lane-place`, `make lane-final`, `make lane-views` | the partition through global placement (CI), to GDS (variant `route`), and its LEF, per-corner Liberty views, latency and GDS for the top |
| `make top-detail-place`, `make top-cts`, `make top-final` | the top through detailed placement, the clock tree, and GDS |
| `make reset-sim` | the four-state reset simulation of the whole top in Icarus (RTL and the kit's models) |
| `make scan-sim` | scan shift simulation through every chain of both final netlists (Icarus, kit models) |
| `make flat-timing` | flat timing of both levels in OpenSTA with each level's extracted parasitics, and the tap, insertion and skew figures |
| `make layout-figures`, `make tm2-spacing` | hold-buffer share and utilization of both final databases, each H-tree net's wire by layer on the top (fails where a tree net runs below Metal5 beyond its pin access), and the TopMetal2 spacing rule on both GDS files |
| `make top-eco WFE_ECO=1` | the repair stage on the routed top (variant `eco`), which `make signoff` leaves out (runs/top_route3.rst) |

CI runs `.ci/run`, which installs what it uses and calls `make -j4 test`. Each own check was seen to fail on a bad
input (runs/own_checks.rst); the small cases are in `tests/cases/`.

The project's own scripts cover what `signoff` does not measure: the scan shift simulation, the four-state reset
simulation, flat timing across both levels with the tap spread, insertion delay and skew, the hold-buffer share,
utilization, the H-tree's layers and the TopMetal2 spacing rule. The SDCs set no limit on clock slew (`set_max_transition
-clock_path`), so there is no own clock-slew check; `signoff` checks clock-pin slew at the typical corner.
