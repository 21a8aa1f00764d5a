wfe second floorplan: control block, chain pins and global-route capacity
=========================================================================

The release run (runs/release.rst) missed on setup, routing, LVS, skew and
the H-tree layers, and every one of those misses traced back to the top's
floorplan and pin plan: the host, slot, table and register logic lay in a
378 um strip along the whole core height, the four chain pin groups and both
chain ends met at the centre of the vertical channel, and global routing
overflowed 9,709 times. This record covers the second floorplan (doc/plan.rst,
Top floorplan) and the runs that judged it at global routing.

Each run below was made with ``make`` from the working tree named, in a build
folder of its own, 4 threads, the top's fixed seed.

What changed
------------

- The control block: ``wfe_axi``, ``wfe_regs``, ``wfe_slots``,
  ``wfe_lutgen`` and the shared part of ``wfe_wave`` in one region of
  723.44 x 952.98 um at the north-west corner, 50% full at placement. The
  west band's SRAM columns stand on the pin strip under it, and the east
  band's end level with the quad's top. The die is 3,152.16 x 2,649.78 um
  (it was 3,339.36 um wide).
- The upper lanes' feed registers stay with the stream logic, which
  halves the nets between the south and north bands (160 to 90).
- The partition's chain pins are on its north edge next to its east corner
  (on Metal4), so all four groups face the horizontal channel and no chain
  net uses the vertical channel. The partition was built again and its
  views written again before the top used them.
- Global routing sees the partition's real Metal5 (below).
- The tap balance runs a second time at global routing, on global-route
  parasitics, and leads the SRAM clocks by 0.15 ns instead of 0.3 ns. The
  AXI branch's delay sits behind the clock gate (below).

Global-route capacity over the partitions
-----------------------------------------

The first run of the new floorplan overflowed 7,507 times, 5,227 of them
on the signal layers. 2,000 of the 2,073 congested cells lay over the four
partitions, all with no horizontal capacity at all:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:chain01_data\[10\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (1706.4000, 1202.4000) - (1713.6000, 1209.6000) on Layer -

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal5    Horizontal    1210375       990219        18.19%

The partition's abstract leaves Metal5 free between its stripes, but the
global router merges a block's obstructions on each layer into one
rectangle (``GlobalRouter::findInstancesObstructions``), so Metal5 was
blocked over the whole partition. Global routing therefore never saw the
tracks that detailed routing later used, and it sent nets over the
partitions at zero capacity, where they became the release run's Metal5
shorts. ``global_route.tcl`` now hands the partition to the router as a
cover cell while the router builds its grid, so that each of the 2,186
Metal5 rectangles counts alone. The same placement then gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          578621        225447           38.96%             0 /  1 /  2
   Metal3          754259        234279           31.06%             1 /  0 /  2
   Metal4          765477        200475           26.19%             0 /  1 / 23
   Metal5         1687619        151519            8.98%             1 /  1 / 14
   TopMetal1       352687         14134            4.01%             0 /  9 / 2148

With the new chain pins as well (the run that goes on to detailed routing,
below), the signal layers overflowed 129 times:

.. code-block:: text

   Metal2          576753        220025           38.15%             0 /  1 /  5
   Metal3          751867        225812           30.03%             1 /  0 /  4
   Metal4          763061        191592           25.11%             0 /  2 / 107
   Metal5         1687790        145026            8.59%             1 /  1 / 13
   TopMetal1       352687         14690            4.17%             0 / 11 / 2399

TopMetal1
---------

TopMetal1's overflow comes from the clock trees below the taps, not from the
H-tree. In the route guides, 1,137 nets have TopMetal1 guides, and the
fullest cells hold 15 to 18 of them, nearly all the nets behind the
slot-entry clock gates (``clknet_1_1_0_u_slots/g_entry[11].entry_clk`` and
the like) in the control block. The router gives its clock range to every
clock net that clocks no register pin directly, and it marks as clock every
net that the timer finds in a clock network, whatever the database says, so
marking the tree builder's nets as signal nets beforehand had no effect.
Changing their type after the first route and reconnecting their drivers
changed nothing either, because the router keeps the type with which it
first saw a net.

A trial on the same clock-tree database made each of those nets anew as a
signal net under its own name right after the first route (1,165 nets,
the balance's short delay chains ahead of the taps included). Only 62 nets
kept TopMetal1 guides, the H-tree's own, and setup after repair at global
routing was met (+0.020 ns). But the trees on the signal layers came out
slower and wider, most of all the west tap's, which serves both the control
block and the west band's registers 1.6 mm away:

.. code-block:: text

   tap balance: earliest and latest register of each branch, south tap 3.752 to 4.254, north tap 4.088
     to 4.141, axi gate 3.854 to 3.936, west tap 3.777 to 5.108, west gates 3.760 to 4.791, east tap 3.861
     to 4.104, east gates 3.862 to 4.031

That is over the insertion limit (5.1 ns) and far over the skew limit, so
the change was not kept. The inner nets keep the clock range, and the west
tap is to be split into a control-block tap and a west-band tap before they
move to the signal layers. TopMetal1 stays open on the pending list.

Clock
-----

The balance at global routing, on global-route parasitics, found the
branches between 3.38 ns (south tap) and 3.80 ns (AXI) against the
partitions' registers at 3.59 ns, and delayed them to 3.80 ns:

.. code-block:: text

   tap balance: partition registers at 3.802 ns (slow), top branches south tap 3.806, north tap 3.932,
     axi gate 3.800, west tap 3.829, west gates 3.856, east tap 3.830, east gates 3.778
   tap balance: earliest and latest register of each branch, south tap 3.646 to 3.982, north tap 3.920
     to 3.942, axi gate 3.793 to 3.811, west tap 3.680 to 4.233, west gates 3.792 to 4.177, east tap
     3.798 to 4.035, east gates 3.724 to 3.842

The top's registers then span 3.65 to 4.23 ns and its SRAM clocks 3.68 to
3.82 ns, against 2.84 to 4.32 ns in the release run. The west tap, which
serves both the control block and the west band's registers 1.6 mm apart,
holds the latest registers.

With its delay ahead of the AXI clock gate, the flow's two-corner timing
took the slow corner's source latency for aclk at the fast corner too, found
hold misses of about 1.5 ns on every path into aclk
(``u_regs/slot_done_interrupt`` to ``u_axi/irq_slot_done``, -1.606 ns at
fast with slow delays on the capture side) and crashed repairing them
(``RSZ-3009 insert_buffer failed``). The delay now sits behind the gate,
and the tree stage ends with setup met and hold repaired.

Timing at global routing
------------------------

After repair at global routing, setup misses by 0.304 ns on 4 endpoints,
all ``u_wave/g_output[1].captured`` registers after ``u_wave1``'s read
port, where the release run missed by 0.854 ns after repair. The read path
gained 0.15 ns less from its clock's lead than before.

First route of the second floorplan
-----------------------------------

The partition and the top were built from commit c7be912 in a build folder
of their own, the partition with ``make lane-place LANE_VARIANT=route`` and
``make lane-views``, the top with ``make top-final``, and then the steps of
``make signoff`` one by one (below). ``make signoff`` itself was not run in
one pass: as written then, it wrote the partition's views again every time,
which makes every stage of the top run again, so the target now writes them
only when the routed partition or their scripts change.

Detailed routing converged for the first time without a stuck marker. The
first pass went from 30,955 markers to none, and two antenna rounds (774 and
64 diodes) each routed again to none. It took 1 hour 34 minutes on 12
threads, against 2 hours 13 minutes and 36 stuck Metal5 shorts in the
release run.

.. code-block:: text

   round 0: 30,955   1: 10,138   2: 8,213   ...   16: 335   ...   then 2 for many rounds, then 0
   antenna repair: 519 nets, 774 diodes, routed again to 0
   antenna repair: 37 nets, 64 diodes, routed again to 0; 10 nets left over the rule
   Total wire length on LAYER TopMetal1 = 82660 um        (release run: 110,027 um)

The antenna repair routes the nets that its diodes touch again in global
routing, with the signal range then in force. That range reaches TopMetal1
in the detailed-routing stage, for the tree's guides, and 39 signal nets
came back with wire on TopMetal1 (``u_wave/_0386_`` 924 um, a net with four
of the new diodes). The new layout-figures check found them.
``detail_route.tcl`` now sets the signal range back to Metal5 for the
antenna repair. That change has not been through a route yet.

The partition signs off with its chain pins on the north edge:

.. code-block:: text

   SIGNOFF PASS wfe_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   setup +0.048 ns, hold +0.052 ns, clock latency 1.335 ns, clock skew 0.252 ns, port skew 0.156 ns,
   IR drop 0.13%

Sign-off and own scripts
------------------------

The steps of ``make signoff`` ran in order on that build, the top's
``signoff run`` with 8 jobs:

.. code-block:: text

   signoff-lane: pass (SIGNOFF PASS wfe_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults)
   signoff-top: FAIL (SIGNOFF FAIL wfe (not signed off): 21 passed; failed: routing, drc, clocks, levels;
                      open: antenna, lvs, slack, electrical, record)
   signoff run signoff/wfe.toml --only lvs,levels (partition GDS copied again):
                      lvs 11 of 12 (fails only on its pending row), levels PASS
   signoff run signoff/wfe.toml --only routing,clocks,antenna,electrical,slack,record, with this record's
                      pending file: routing and clocks PASS; antenna, slack, electrical and record open
                      under their rows
   reset-sim: pass
   scan-sim: pass (SCAN SHIFT PASS wfe)
   flat-timing: FAIL (setup at func/slow, skew at slow, hold at fast)
   layout-figures: FAIL (1 of 35 H-tree nets over its allowance, 39 signal nets on TopMetal1)
   tm2-spacing: pass
   top-htree: pass (partition pin spread (late) slow 0.026 ns, typ 0.027 ns, fast 0.029 ns)
   handoff-views: pass

Routing and clocks pass every item. They fail only because their pending
rows from the release run are still there, and those rows are removed with
this record. ``levels`` and the one open LVS item (``inside/wfe_lane:
nothing shows that this macro is clean``) come from this build alone: the
interrupted ``make signoff`` had written the partition's GDS again (the same
shapes, a new time stamp, checked with KLayout's layout diff), the
partition's sign-off hashed that copy, and the top had merged the older
one. With the partition's GDS copied into its views folder again,
``signoff run signoff/wfe.toml --only lvs,levels`` passes every LVS item
(the partition taken from its own passing run) and ``levels``, and fails
only on the release run's pending row, which is removed. In a build from
empty the copies are made once and match.

.. list-table:: Against the release run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release run
     - This route
   * - global-route overflow, signal layers and TopMetal1
     - 3,471 and 6,238
     - 129 and 2,399
   * - detailed routing
     - 64 rounds, 36 shorts left, 2 h 13 min
     - 0 markers, 1 h 34 min
   * - routing and LVS faults at the partition edge
     - 15 Metal5 shorts
     - none
   * - setup at slow (sign-off)
     - -3.87 ns, 136 endpoints
     - -0.700 ns, 14 endpoints
   * - hold at fast (sign-off)
     - +0.032 ns
     - -0.101 ns, 9 endpoints
   * - slew and capacitance pins over at slow
     - 303 and 173
     - 64 and 149
   * - clock-pin slew at typical
     - 398 ps on 23 pins
     - passes
   * - skew at slow, typical and fast (flat)
     - 1.48, 0.98 and 0.70 ns
     - 0.90, 0.67 and 0.53 ns
   * - insertion at slow (flat)
     - 4.32 ns
     - 4.64 ns
   * - worst hop register from its partition's mean (flat)
     - 0.16 ns (sign-off's port skew)
     - 0.053 ns
   * - H-tree nets over their allowance
     - 6 of 24
     - 1 of 35
   * - antenna nets left
     - 10
     - 10
   * - DRC markers (the kit's decks as signoff runs them)
     - 0
     - 2,048 metal1_pin off-grid, inside u_lane3

Setup fails on 14 endpoints in the input buffer's staging logic, where the
row-write enable reaches 64 registers through ``sg13g2_buf_1`` repair
buffers on 181 to 309 fF of routed wire (slew up to 1.95 ns); the slew and
capacitance misses are on nets of the same kind in ``u_wave``. Hold fails
at fast on 9 short paths from the waveform SRAM's read registers to the
host read data registers, which are the west tap's latest sinks, so their
clock comes later than the launching register's. Skew
at slow runs from ``u_wave1``'s SRAM clock (3.74 ns) to the host read data
registers (4.64 ns), both on the west tap's side. The hop registers now sit
within 0.053 ns of their partition's mean at every corner, measured by flat
timing's new hop-register figure, so the hop budget's assumption holds and
its pending row is removed.

The 2,048 DRC markers have not been read further. The partition's
own drc passes on its GDS, and the release run's top had no marker of the
rule, so the partition's new orientation of pins or the top's merge is the
first thing to look at.

What was not run
----------------

- ``make signoff`` in one pass from an empty build. The deciding run for
  this floorplan is still to come.
- The kit's extra DRC decks and the stricter antenna deck on this GDS.
- The fix for signal nets on TopMetal1 (``detail_route.tcl``) and the split
  of the west tap, which are the next route's changes.
