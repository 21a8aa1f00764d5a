Release 1.0 run
===============

This is the run that release 1.0 rests on. ``make signoff`` ran once from a
fresh clone of commit c78cf3b, with ``build/`` linked to an empty folder,
and then ``signoff run --release`` ran on both levels on what it built:

.. code-block:: text

   git clone <repository> src && cd src && ln -s <empty folder> build
   make signoff                                             # 07:49 to 11:42, exit 2
   signoff run signoff/wfe_lane.toml --release -j 3 --out build/signoff/wfe_lane.release
   signoff run signoff/wfe.toml --release -j 5 --out build/signoff/wfe.release

The partition signs off and the top does not. The top's release run and the
top's run inside ``make signoff`` give the same figures; the release run
lists the pending items as failures, as release bars do.

.. code-block:: text

   signoff-lane: pass (SIGNOFF PASS wfe_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults)
   signoff-top: FAIL (SIGNOFF FAIL wfe (not signed off): 22 passed; failed: routing, drc, lvs;
                      open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, faults)
   reset-sim: pass
   scan-sim: pass (SCAN SHIFT PASS wfe)
   flat-timing: FAIL (setup WNS and TNS at func/slow, clock skew at slow and typical)
   layout-figures: FAIL (wfe H-tree layers: 24 tree nets, 6 over their allowance)
   tm2-spacing: pass
   top-htree: pass (partition pin spread (late) slow 0.028 ns, typ 0.030 ns, fast 0.031 ns)
   handoff-views: pass

   signoff run signoff/wfe_lane.toml --release: SIGNOFF PASS wfe_lane: 29 passed
   signoff run signoff/wfe.toml --release:      SIGNOFF FAIL wfe (not signed off): 22 passed;
                      failed: routing, antenna, drc, lvs, slack, clocks, electrical, record

The top's ``drc`` check ran 590 rules of the kit's decks with no marker.
It failed only because ``signoff/pending`` still held the ``wfe:drc`` row
of the older layout, which the command asks to remove, and it is removed
with this record. With the pending file of this record, ``signoff run
--only drc,lvs`` and ``--only routing,antenna,clocks,electrical,slack,record``
on the same build give drc PASS and every other miss as open, matched by
its row.

What the run built
------------------

The flow files are those of the third route (runs/top_route3.rst) with one
change: clock nets that clock no register pin directly (the trunk, the
H-tree and the taps' inner levels) are held on Metal5 and TopMetal1 in
global routing, and the detailed router's range reaches TopMetal1. The
stages took 3 hours 53 minutes on 15 cores: the partition and its views
16 minutes, the top's synthesis to the clock tree 14, global routing 20,
detailed routing with one antenna round 2 hours 13 minutes, the final
report and GDS 3, the top's sign-off 31 (the partition's ran beside the
top's flow), and the own scripts, the H-tree target and the views 16.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - runs/top_route2.rst
     - Release run
   * - global-route overflow (signal layers / TopMetal1)
     - 2,611
     - 3,471 / 6,238
   * - setup after repair at global routing
     - -1.94 ns
     - -0.854 ns, 5 endpoints
   * - detailed routing markers after 64 rounds
     - 3 (43 rounds)
     - 36, then 67 after the antenna round
   * - antenna violations before and after the router's repair
     - 723, 48, then 8 nets at sign-off
     - 818, 50 (1,304 diodes), 10 nets at sign-off
   * - TopMetal1 wire
     - 0
     - 110,027 um
   * - setup at slow, extracted
     - -2.56 ns, 253 endpoints
     - -3.87 ns, 136 of 8,084 endpoints
   * - hold, worst corner
     - +0.001 ns (flat, fast)
     - +0.032 ns at fast
   * - clock-pin slew at typical
     - 543 ps, 29 pins
     - 398 ps, 23 pins
   * - H-tree nets over their layer allowance
     - 14 of 22
     - 6 of 24

Top sign-off figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release run
   * - setup at slow, typical, fast (func)
     - -3.866, +1.385, +2.742 ns
   * - hold at slow, typical, fast (func and shift)
     - +0.042, +0.050, +0.032 ns
   * - recovery, removal
     - +0.638 ns, +0.432 ns (worst corners)
   * - mean register clock arrival, clk, slow / typical / fast
     - 3.513 / 2.276 / 1.585 ns
   * - port register skew, clk / aclk at slow
     - 0.228 / 0.051 ns (at most 0.5)
   * - static IR drop
     - 0.134% VDD, 0.122% VSS (1.5% share)
   * - cells at synthesis, die area
     - 28,618; 8.8486 mm2 (the die-area goal, met)
   * - DRC decks, LVS, routing
     - 0 markers in 590 rules; 15 faults at the partition edge; 15 Metal5
       shorts, 0 opens
   * - equiv, rtl, gatesim, crossings, mutants, coverage, bench
     - pass (equiv now also covers the feed-register change of a1f3109)

Misses and their causes
-----------------------

Setup
  The worst path runs inside ``u_slots`` through a ``nand4_1``, a
  ``nor2_2`` and another ``nand4_1``, each driving 96 to 187 fF of routed
  wire and taking about 2 ns. The nets lie in the west control strip,
  where detailed routing detoured them round the overflow. Repair at global
  routing had left -0.854 ns on five endpoints, so the detours cost about
  3 ns. This is the cause recorded in runs/top_route3.rst, now with the
  clock range in place.

Shorts and LVS
  All 15 shorts are 0.2 x 1.4 um of Metal5, a top wire running north-south
  across a Metal5 strap of ``u_lane0`` or ``u_lane2`` (straps in pairs 3.78
  um apart, every 37.8 um). The nets are the chain start bus and a scan
  hop, which run from the west control strip to the quad's centre.
  Global routing's congestion report shows why. Of its 994 overflows,
  864 lie in cells with zero capacity over the partitions next to the
  horizontal channel, on ``chain_start_data`` (266), ``chain32_data``
  (159), ``chain_end_data`` (124), ``chain13_data`` and the same scan hop
  (the third run's report showed 7,785 of 8,203 there). When the
  channel is full, global routing sends these nets across a partition,
  where only east-west Metal5 is free, and detailed routing then needs a
  north-south step on Metal5. The next pass takes the chain and feed buses
  out of the quad's centre in the pin plan, or blocks the partitions for
  global routing so that the overflow shows in the channel.

Skew
  Flat timing measures 1.48 ns of skew at slow, from the ``u_wave1`` SRAM
  clock pin (2.84 ns) to slot-entry registers (4.32 ns). The tap balance
  placed the SRAM clocks within 0.3 ns of 3.84 ns with placement
  parasitics. Routed on Metal5 and TopMetal1, the SRAM branches came out
  about 0.7 ns faster than estimated, while the partition pins moved by
  only 40 ps (2.65 ns estimated, 2.61 ns extracted). The balance needs to be
  made on the routed tree, by an ECO on the routed database.

H-tree layers
  The tree now lies on Metal5 and TopMetal1 except for short Metal4 pieces
  on six trunk and centre nets, 9 to 107 um over the allowance
  (``clock_trunk_net_3`` has 126.8 um on Metal4). They sit where the trunk
  turns along the west control strip, whose TopMetal1 overflowed under the
  taps' inner nets.

Antennas and slew
  The router's one antenna round left 50 violations of its own count, and
  sign-off finds 10 nets over the rule. Slew and capacitance misses are on
  the same detoured nets and on the diodes that the partition antenna
  script puts on the long chain nets.

Flat timing excerpt
-------------------

From ``build/flat_timing/report_func_slow_1p08V_125C.txt``:

.. code-block:: text

   partition  orientation       late     early  pin
   u_lane0    R0              2.6140    2.3651  u_lane0/clkbuf_0_clk/A
   u_lane1    MY              2.6103    2.3617  u_lane1/clkbuf_0_clk/A
   u_lane2    MX              2.6332    2.3824  u_lane2/clkbuf_0_clk/A
   u_lane3    R180            2.6360    2.3850  u_lane3/clkbuf_0_clk/A

   Tap spread is 0.0257 ns late and 0.0233 ns early.

   insertion delay max             4.3200  u_slots/g_entry[22].length[1]$_DFF_PN0_/CLK
   insertion delay min             2.8357  u_wave/u_wave1/u_macro/A_CLK
   skew, late                      1.4842

   interface  registers  late min late mean  late max early min early mean early max
   south            140    3.7604    3.7830    3.8018    3.4023    3.4227    3.4397
   north             10    3.7687    3.8279    3.9282    3.4098    3.4633    3.5541
   west             111    3.4427    3.4725    3.5269    3.1148    3.1418    3.1910
   phase              1    2.6246    2.6246    2.6246    2.3747    2.3747    2.3747

   group                        setup   paths      hold   paths
   top_to_top                 -3.8657   12198    0.0418   18599
   partition_to_partition      2.8640      75    2.5479      75
   partition_to_top            2.1013     106    0.4559     106
   top_to_partition            3.5050   12081    2.0620   12097

At fast, hold is +0.983 ns partition to partition, +0.160 ns partition to
top and +0.769 ns top to partition, and the tap spread is 20 ps. Every
port group meets setup and hold in all four placements
(doc/integration.rst gives the table).

H-tree target
-------------

``make top-htree`` rebuilt the tree alone from the placed database and
reported, with placement parasitics, partition pins at 2.624 to 2.653 ns
(slow), 1.897 to 1.927 ns (typical) and 1.469 to 1.500 ns (fast), a
spread of 28 to 31 ps. Extracted after routing, the same pins are at 2.610
to 2.636 ns at slow.

What was not run
----------------

The kit's extra DRC decks (``decks.extra_rules = false``) and the stricter
antenna deck were not run on this GDS. The routed-database repair stage
(``WFE_ECO=1``) was not run. No ``runs/signoff.csv`` row was written for
the top, since it is not signed off.
