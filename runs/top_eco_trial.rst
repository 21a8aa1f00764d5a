Revision 2 ECO, first trial on the released top
===============================================

The first run of the revision 2 ECO on the final database of release 1.1,
rebuilt by ``make signoff`` from an empty build in a fresh clone of d3665e6
beside the project's folder (that build reproduced
runs/top_floorplan2_route6.rst: SIGNOFF PASS wfe_lane with 30 checks and
wfe with 31, lock included, setup +0.0508 ns and hold +0.0320 ns). The
clone was then brought to commit eb56b42 and ``make eco`` ran in the same
build folder, at 4 threads.

Netlist, placement and leaves
-----------------------------

``make eco-synth`` synthesized the patched copy with the release's
settings in 42 s (28,856 cells against the release's 28,618). ``make
eco-patch`` (flow/wfe_eco/netlist.tcl) took about 5 minutes:

.. code-block:: text

   Cells added: 172 (32 sg13g2_a21o_1, 32 sg13g2_a21oi_1, 7 sg13g2_and2_1, 3 sg13g2_and3_1, 2 sg13g2_and4_1,
     4 sg13g2_buf_16, 8 sg13g2_buf_2, 4 sg13g2_buf_4, 1 sg13g2_buf_8, 34 sg13g2_nor2_1, 4 sg13g2_nor2b_1,
     1 sg13g2_nor3_1, 5 sg13g2_nor4_1, 1 sg13g2_or2_1, 32 sg13g2_sdfrbpq_1, 1 sg13g2_xnor2_1, 1 sg13g2_xor2_1)
   Cells removed: 1053 fill cells under new cells
   Cells moved: 0
   Nets changed: 315, wires destroyed
   Scan chain 2 (scan_in[2] to scan_out[2]): 32 flops between u_slots/pending_mask\[28\]$_DFF_PN0_ and
     u_slots/slot_state\[30\]$_DFFE_PN0P_, top segment 1600 flops before, 1632 after

The 172 cells are the 32 COLLIDED flops, two gates a bit for set and clear,
32 OR gates ahead of ``read_data``, two for the ID bits, two for
``read_error`` and ``write_error``, 29 for the decode and its fan-out, four
clock leaves, one reset parent and four reset leaves, and four scan enable
buffers. That is above the plan's 110 for the logic alone (the decode of
0x074 and the fan-out buffers were not counted there) and within the goal
of 250. The clock leaves hang on tree nets that drive no register, and
their flops arrive at 4.437 to 4.470 ns against the control tap's mean of
4.432 ns at slow (placement estimates), so no delay was added. Setup and
hold of the new paths on placement estimates:

.. list-table:: Slack of the new paths, ns (setup / hold)
   :header-rows: 1

   * - Mode, corner
     - read_data D
     - read_error, write_error D
     - collided_bits D
     - scan inputs
   * - func slow
     - 0.475 / 0.857
     - 0.457 / 1.191
     - 2.575 / 0.774
     - no setup / 0.436
   * - func fast
     - 5.194 / 0.297
     - 5.195 / 0.414
     - 6.167 / 0.264
     - no setup / 0.145

The netlist step checked that every one of the 42,594 unchanged nets kept
its wires, and a shift simulation of a netlist written from the patched
database passed through the longer chain 2 (4,664 flops).

Route of the changed nets
-------------------------

The route stage (flow/wfe_eco/route.tcl) reads the patched DEF in a
scratch session, holds every unchanged net as special wiring and routes
the 315 changed nets on Metal2 to Metal5. The detailed router did not
converge:

.. code-block:: text

   [INFO FLW-0923] eco route: 315 changed nets
   [INFO DRT-0199]   Number of violations = 2995.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4
   Short                0      1   2016      4    367      1      7
   ...
   violations by iteration: 2995 1592 1569 710 570 559 531 521 512 499 488 486 474 472 468 465 460 587 526 491
   Metal Spacing       57
   Short              434

It was stopped in the 20th iteration, 17 minutes in, with 491 markers and
no trend below 460, so the stage did not reach antenna repair, fill or the
GDS, and ``signoff run signoff/wfe_eco.toml`` has not run on a routed
revision 2. The markers are almost all shorts on Metal2. Every changed net
lies in the control block, where the 172 new cells took the place of fill
under the released routing; the markers' positions were not read. The same scripts had routed an artificial change of ten buffers on
the same database with 0 markers (210 nets in 179 s).

Cause and next step
-------------------

The cause is not confirmed. Our reading is that the new cells' pins must be
reached under held Metal2 and Metal3 wires of unchanged nets, which the
router may neither move nor cross. Two fixes follow from that, to be judged
on the next trial: place the new cells on sites whose Metal2 tracks above
the pins are free in the released routing, and release the few unchanged
nets whose wires block a new pin (routing them again counts against the
goal of 400 rerouted nets). The markers' positions (the router's report)
are to be read against the placement before either is chosen.
