wfe first route
===============

The top went from its netlist through scan stitching, the scripted clock
tree, global and detailed routing, fill and GDS for the first time, on the
routed partition's views (runs/lane_route.rst). The aim was to reach GDS
and learn every class of problem. Every stage ran with 4 threads and the
top's fixed seed, detailed routing with 12:

.. code-block:: text

   make lane-views
   make top-final

Scan
----

``scan_replace.tcl`` swaps the top's 6,389 flops for scan flops before the
floorplan measures the units, and keeps the synchronizer and the six
partition and band reset registers plain. That made the stream and control
areas 16% and 19% larger than before scan (192,746 and 406,607 um2), and
the die grew from 3123.84 x 2593.08 um to 3179.52 x 2649.78 um.
``scan_stitch.tcl`` then cuts four segments of 1,597 or 1,598 flops,
grouped by clock net, and puts in 57 lockup latches:

.. code-block:: text

   Scan chain 0: 1598 top flops in 27 clock groups, 30 lockup latches (3 between partitions), 26 clock changes in the top segment
   Scan chain 1: 1597 top flops in 16 clock groups, 19 lockup latches (3 between partitions), 15 clock changes in the top segment
   Scan chain 2: 1597 top flops in 1 clock groups, 4 lockup latches (3 between partitions), 0 clock changes in the top segment
   Scan chain 3: 1597 top flops in 1 clock groups, 4 lockup latches (3 between partitions), 0 clock changes in the top segment

Clock tree
----------

``clock_tree.tcl`` placed 9 trunk buffers and the symmetric tree to the
four partition pins, and gave the tree builder the four tap nets and the
41 nets behind clock gates. The tap balance measured the partitions'
registers at 3.40 ns at the slow corner (the views' 1.21 ns of partition
latency on top of the pins' arrival) and added buffers ahead of three taps:

.. list-table:: Mean register arrival at the slow corner, placement parasitics
   :header-rows: 1

   * - Sinks
     - Before the tap balance
     - After
     - Delay buffers
   * - partitions (pins plus view latency)
     - 3.40 ns
     - 3.40 ns
     -
   * - west tap, 1,819 sinks
     - 3.31 ns
     - 3.44 ns
     - 1
   * - east tap, 234 sinks
     - 3.30 ns
     - 3.44 ns
     - 1
   * - south tap, 1,808 sinks
     - 3.92 ns
     - 3.92 ns
     - 0
   * - north tap, 95 sinks
     - 3.02 ns
     - 3.38 ns
     - 3

The south tap is 0.52 ns later than the partitions, and the balance only
adds delay, so it stays late. Timing repair after the tree left 4 setup
endpoints, the worst -0.355 ns at ``u_lane3/scan_in[3]``: the scan hop from
``u_lane1`` to ``u_lane3`` runs 1.8 mm, and the flow times scan paths at
the functional clock because it leaves ``scan_en`` free for hold repair.
Sign-off times that hop only in shift, at 40 ns. Hold repair put in 459
buffers.

The stock ``detailed_placement`` after the tree builder is wrapped so that
the region join runs first: the tree's buffers join the region that their
sinks are in, and the join now also moves a cell on another region's rows
into the nearest region of its driver or loads.

First global routing
--------------------

The first global routing overflowed and was stopped after 21 of its 30
rounds. Its congestion report after 10 rounds (capped at 20,000 entries)
put the overflow in two places: along the facing pin edges of the waveform
SRAM columns, and over the quad, where the partitions' abstract blocked
every layer up to TopMetal1, so that the report's cells there had no
capacity at all.

.. code-block:: text

   overflow by 500 um tile (first run, after 10 rounds, lower-left corner in um)
           0    500   1000   1500   2000   2500   3000
    2000   2081     85    371   1275    600   1349    387
    1500   4619    378    468    769    602   3309    745
    1000   3917   1260    901    623    813   2918    740
     500    684    272    287    243    393    211     32

Two changes followed. The waveform gap between each band's SRAM columns
went from 80 to 160 um, and the partition's LEF now blocks only its real
Metal5 shapes (its power stripes and the via pads under its TopMetal1
straps, 2,186 rectangles from its GDS), so the top can route east-west on
Metal5 over the quad. The second global routing still overflowed, but
the report's entries moved: in the two bands' tiles they fell by about four
fifths, while over the quad they remain, now mostly in the vertical
direction. The partitions route signals on Metal2 to Metal4, so nothing
vertical crosses them, and the nets that the placer put on either side of a
partition, chiefly the lane feed and collect nets of ``u_seq`` and the
scan nets, still cross it. Both reports are capped at 20,000 entries, so
the figures are lower bounds and compare only roughly.

.. code-block:: text

   overflow by 500 um tile (160 um gap, open Metal5, after 5 rounds)
           0    500   1000   1500   2000   2500   3000
    2000    124    167   2704   1916   1799    503     28
    1500    755    211   1989   3058   1119    897    488
    1000   1123    820   1541   1369    807     41     34
     500    249    887    496    556    418      0      0

A lower layer adjustment (0.3) on Metal2 and Metal3 over the two gaps was
tried with the wider gap and taken out again. The router then reported
Metal2's derated resources at 53 times the layer's own (a reduction of
-5,219%), so that run's congestion said nothing.

A clock layer range of Metal5 and TopMetal1 was tried on the first run and
taken out, because the router counts the leaf nets below the taps as clock
nets too (2,424 of them), so the H-tree's nets now share the signal layers.

Routing and GDS
---------------

Three more changes were needed to reach GDS, each for a failure of the
stock stage on this floorplan. With the tree's default non-default rule,
global routing gave the rule up a few clock nets at a time and started its
rounds again after each (GRT-0273), so the tree is built with ``-apply_ndr
none``. The stage's incremental routes after repair stopped on the same
overflow (GRT-0116), so they take ``-allow_congestion`` as well. Antenna
repair stopped with DPL-0036, because its diodes are legalized without the
region join, so the first pass leaves antenna repair out. Repair after
global routing is off for the same pass.

.. code-block:: text

   Metal2          355150        166303           46.83%             1 /  4 / 7362
   Metal3          642069        277629           43.24%             5 /  2 / 5843
   Metal4          868692        348690           40.14%             1 /  7 / 10779
   Metal5         1121806        255538           22.78%             5 /  1 / 3473
   Total          2987717       1048160           35.08%            12 / 14 / 27457

Detailed routing took 8 rounds, about 2 minutes each on 12 threads, and
left 4,670 violations (10,716 after the first round). GDS, with the routed
partition merged four times, came out of the finish stage.

Sign-off
--------

``signoff run signoff/wfe.toml -j 8`` on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Failing items
   * - lock, design, size, bench, coverage, parasitics, corners, grid, placement, power, constrained, exceptions, sdc, gatesim, macros, ir
     - pass
     -
   * - structure
     - fail (5 of 7)
     - ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant, ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` unread; now allowed with reasons, not run again
   * - crossings
     - fail (2 of 3)
     - 8 chain bits from ``u_lane2`` (constant in the partition, no arc in its view) to ``u_slots``
   * - electrical
     - fail (1 of 19)
     - slew 9.54 ns at slow (1,586 pins), capacitance 707 fF (569 pins), fanout 10 (3 pins)
   * - slack
     - fail (28 of 36)
     - setup -5.67 ns at slow (``u_slots/slot_state[27]`` to ``u_slots/mode_in_use[1]``), hold -0.57 ns at fast (``u_wave/west_address[34]`` to ``u_wave3`` ``A_ADDR[7]``)
   * - antenna
     - fail
     - 838 nets
   * - clocks
     - fail (11 of 13)
     - clock-pin slew 823 ps at typical on 118 gated slot-entry registers
   * - equiv
     - fail (5 of 6)
     - 12 partition scan inputs behind lockup latches differ from the synthesized netlist
   * - routing
     - fail (4 of 13)
     - 4,573 Metal5 shorts (top nets against VDD), 1,600 shorts in all, spacing markers on Metal2 to Metal5

   * - lvs
     - fail (9 of 11)
     - 2,358 top wires touch a partition's inner Metal5, 12 shorts
   * - rtl
     - fail (5 of 6)
     - the same 12 partition scan inputs as equiv
   * - mutants
     - pass
     -

The DRC check had not ended when this record was written. Of its decks,
the back-end one found 67 markers (45 M5.b, 10 M5.a, 5 M2.b, 4 M5.e and 3
M4.b), and the front-end, well and three of the six extra decks found
none. The other three extra decks were still running after 53 minutes, so
DRC has no verdict from this run.

The project's own scripts on the same layout:

.. code-block:: text

   SCAN SHIFT PASS wfe          4 chains of 4,630, 4,629, 4,629 and 4,629 flops, 64 bits back each, 306 s
   LAYOUT FIGURES PASS          hold buffers wfe 0.92%, both levels 1.54%; utilization wfe 24.4% (reported)
   TM2 SPACING PASS             0 markers, 60 TopMetal2 shapes wider than 5 um
   FLAT TIMING FAIL             setup, hold, insertion delay and skew (below)

.. list-table:: Flat timing, both levels with extracted parasitics
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - tap arrival at the partition pins
     - 2.441 to 2.472 ns
     - spread 32 ps
     -
   * - tap spread
     - 31 ps
     - 32 ps
     - 150 ps
   * - insertion delay, largest
     - 5.39 ns
     - 2.80 ns
     - 5.1 ns
   * - skew over the domain
     - 2.38 ns
     - 1.37 ns
     - 0.7 ns
   * - hold, partition to partition
     - +2.52 ns
     - +0.97 ns
     - 0
   * - hold, partition to top and top to partition
     - +0.51 and +2.07 ns
     - +0.13 and +0.72 ns
     - 0

The skew runs from the waveform SRAMs' clock pins, which the tree builder
clocks on a macro tree about 3.0 ns after the port, to the registers
behind the slot-entry clock gates in the control strip at 5.39 ns. The
gated branches below a tap are not balanced against the free ones when the
tree builder is given a list of nets, and the control strip's 32 gates
each feed 59 registers spread along the strip.

What failed or went unchecked
-----------------------------

The next pass has three causes to work on. Nets still cross the quad: the
repair buffers of long nets, such as the east band's builder word, were
placed in the vertical channel, and their routes jog over the partitions,
where no vertical layer is free. The region fences keep diodes and repair
cells from being legalized, which blocks antenna repair. The tree below the
taps needs the gated slot entries and the SRAM clocks balanced to the
rest, for the skew and the 5.1 ns insertion limit. The H-tree's nets route
on the signal layers, not on Metal5 and TopMetal1 as planned. The stricter
antenna deck of the kit was not run.
