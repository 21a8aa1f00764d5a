# Cerredo-WFE

Cerredo-WFE is the regional partial-update waveform engine of an e-paper display controller. It turns the frame
buffer's 16-bit pixel state words into 2-bit source-driver codes for a 3,200 x 2,400, 16-level panel at 60 frames
per second, four pixels per cycle, with up to 32 rectangular updates running at once. It is built in IHP SG13G2 at
120.3 MHz as one top level, `wfe`, holding four placements of the hardened pixel-lane partition `wfe_lane`, twelve
512x64 SRAMs, the control logic and a scripted clock H-tree. Each partition holds one 512x32 SRAM.

![routed wfe](runs/wfe_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and the
integration notes, with the budgets and the hand-off views, are in [doc/integration.rst](doc/integration.rst).
Runs are recorded in [runs/](runs/).

## Status

The design is not signed off. `wfe_lane` is: `signoff run` gives SIGNOFF PASS on every check at every mode and
corner, the die-area goal included. `wfe` is not: its sign-off fails on setup, routing, LVS, antennas, slew and
capacitance, and clock-pin slew, and the project's flat timing and H-tree layer checks fail too. Every figure below
comes from the release run of commit c78cf3b (runs/release.rst) unless the table names another run.

Closed:

- The partition, signed off (SIGNOFF PASS, 29 checks, also under `--release`), with its scan chains, four-state
  reset, hold-buffer share and TopMetal2 spacing checks passing.
- At the top: equivalence (the feed-register change of a1f3109 included), rtl, gatesim, bench, coverage, mutants,
  crossings, hold at every corner and mode, recovery and removal, port register skew, static IR drop, the power
  grid, placement, the kit's DRC decks (590 rules, 0 markers), the die-area goal, and every boundary path in flat
  timing: each partition port group meets setup and hold in all four placements, and the tap spread is 26 ps at
  slow and 20 ps at fast.
- The hand-off: `make handoff-views` writes the views of both levels, `make top-htree` rebuilds the H-tree alone
  with tap arrivals per corner, and flat timing writes a report per mode and corner (doc/integration.rst).

Open, each in [signoff/pending](signoff/pending) with its figure and cause:

- Setup at slow, -3.87 ns on 136 of 8,084 endpoints, inside the top's control strip, where detailed routing
  detours nets round the global-route overflow (three repair approaches failed, runs/top_route3.rst), and the
  slew and capacitance misses on the same nets.
- 15 Metal5 shorts and the 15 LVS faults that they make at the partition edge: global routing sends chain and
  scan nets across the partitions when the horizontal channel is full.
- Skew, 1.48 ns at slow against 0.7 ns: the waveform SRAM clocks came out 0.7 ns earlier once routed than the
  balance had estimated.
- Antennas (10 nets), clock-pin slew (398 ps on 23 slot-entry registers), six H-tree nets with Metal4 pieces, and
  the hop budget's port register spread (0.16 ns where it assumes 0.10 ns).
- Not run on this GDS: the kit's extra DRC decks (they ran clean on the second route's GDS, runs/extra_decks.rst)
  and the stricter antenna deck.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Clock | 120.3 MHz (8.31 ns), setup at slow with 5% OCV | wfe_lane +0.162 ns (signed off); wfe -3.87 ns, 136 of 8,084 endpoints | release |
| Hold, both levels | met at slow and fast, both modes | wfe_lane +0.064 ns; wfe +0.032 ns at fast, +0.042 ns at slow | release |
| Hold on partition hops | met in both modes | partition to partition +0.98 ns, partition to top +0.16 ns, top to partition +0.77 ns (fast, flat) | release |
| Budgets in all four placements | every port group | met: worst +0.16 ns hold at fast (lane_out of u_lane0), worst setup +2.10 ns at slow (flat) | release |
| Throughput | 4 pixels per cycle | 4.0 (`FIGURE pixels_per_cycle`, workload run) | release |
| Mutants caught | 85%, 70% in control | wfe 26 of 30 and 18 of 20; wfe_lane 27 of 30 and 20 of 20 | release |
| Coverage | lines and branches | wfe 99.7% and 99.2%; wfe_lane 100% and 100% | release |
| Cells | 17,000 per partition, 15,000 top, 83,000 in all | 14,107 per partition, 28,618 top, 85,046 in all (NUM_SLOTS 32, doc/plan.rst) | release |
| Partition utilization | 52% | 51.9% at the floorplan, 59.8% routed (signoff) | release |
| Channels | at most 50 um | 49.92 um across, 49.98 um up | release |
| Insertion delay | at most 5.1 ns | 4.32 ns at slow, 1.96 ns at fast (flat) | release |
| Skew | within 0.7 ns | 1.48 ns at slow, 0.98 ns typical, 0.70 ns at fast (flat) | release |
| Tap spread | within 150 ps at both corners | 26 ps at slow, 20 ps at fast (flat); 28 to 31 ps from `make top-htree` before routing | release |
| Hold buffers | under 10% of cell area | wfe_lane 1.90%, wfe 1.63%, both levels 1.80% | release |
| Static IR drop | 3% per rail (1.5% partition, 1.5% top) | wfe_lane 0.15%, wfe 0.13% | release |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 0 markers on both GDS files | release |
| Flat timing, both levels | met with extracted parasitics | fails on setup inside the top and on skew (above) | release |
| Scan shift | every chain | wfe_lane 4 x 758 flops, wfe 4 chains through both levels | release |
| Reset, four-state | no control output unknown after reset | no output unknown, none active in reset (RTL, Icarus) | release |

"release" is runs/release.rst, commit c78cf3b. The same figures for the earlier routes are in runs/runs.rst.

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
| `make handoff-views` | GDS, LEF, Liberty and SPEF per corner, netlists with and without supply pins and the SDC of each mode, for both levels, in `build/handoff/` with a manifest |
| `make reset-sim` | the four-state reset simulation of the whole top in Icarus (RTL and the kit's models) |
| `make scan-sim` | scan shift simulation through every chain of both final netlists (Icarus, kit models) |
| `make flat-timing` | flat timing of both levels in OpenSTA with each level's extracted parasitics: per mode and corner the tap arrivals, insertion, skew, the worst paths of each group, every port group's margin in the four placements and the clock arrival at the top's port registers |
| `make layout-figures`, `make tm2-spacing` | hold-buffer share and utilization of both final databases, each H-tree net's wire by layer on the top (fails where a tree net runs below Metal5 beyond its pin access), and the TopMetal2 spacing rule on both GDS files |
| `make top-eco WFE_ECO=1` | the repair stage on the routed top (variant `eco`), which `make signoff` leaves out (runs/top_route3.rst) |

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
(-0.43 ns at slow, runs/top_route2.rst). Bench, equiv and rtl pass with it (runs/release.rst). The outlines are fixed with the freeze:

| Level | Die (um) | Core (um) | Utilization that sets it |
| --- | --- | --- | --- |
| wfe_lane | 859.20 x 861.84 | 839.04 x 839.16 | 52% of the core for the scan-replaced netlist as synthesized (51.9% at the floorplan and 59.8% routed in runs/release.rst) |
| wfe | 3339.36 x 2649.78 | 3272.16 x 2581.74 | set by the quad of partitions, the SRAM columns and rows, and the top logic at half density in its regions |
