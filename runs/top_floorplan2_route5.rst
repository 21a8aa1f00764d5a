wfe second floorplan, fifth route: the release run that stopped in the route stage
===================================================================================

This was to be the release run: ``make signoff`` once from a fresh clone of
commit e663b2d with ``build/`` linked to an empty folder, then ``signoff
run --release`` on both levels.

.. code-block:: text

   git clone <repository> rel && cd rel && ln -s <empty folder> build
   make signoff                                             # 08:37 to 11:07, exit 2
   signoff run signoff/wfe_lane.toml --release -j 3 --out build/signoff/wfe_lane.release

The partition signed off again, in ``make signoff`` and in its release
run (SIGNOFF PASS, 29 checks). The top stopped in the repair stage after
detailed routing, so there is no top GDS and no top release run.

.. code-block:: text

   signoff-lane: pass (SIGNOFF PASS wfe_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults)
   signoff run signoff/wfe_lane.toml --release: SIGNOFF PASS wfe_lane: 29 passed

   [ERROR ODB-0372] Attempt to disconnect iterm u_wave/east_reset/_6_/A of dont_touch net reset_net_1_4679
   Error: detail_route.tcl, 73 ODB-0372

Cause
-----

Commit 9a3bc27 left test_mode free in the flow's SDC (with every path
from it false), so that the repair would buffer the port net, which it
did: test_mode drives one input buffer at global routing, against 21 loads
across the die in runs/top_floorplan2_route4.rst. But the reset wrapper
passes the pin rst_n straight to every reset net when test_mode is high,
and with test_mode free that bypass became a timed path in the flow: from
the pin, under its one-cycle bound, to every reset pin and to the
partitions' rst_n pins, which the partition views check against clk.

.. code-block:: text

   clock tree stage, repair   final | ... |  -6.144 |  -64.6 | -11164.2 | 4588 | u_lane0/rst_n
   global routing, repair     final | ... |  -5.250 |  -59.7 |  -9758.6 | 4566 | u_lane0/rst_n
   route eco: routed, before repair
   worst slack max -5.046
   tns max -8900.384

No such path exists at sign-off, whose modes hold test_mode by case
analysis (and shift holds rst_n high). In the repair stage after detailed
routing, ``repair_timing`` tried to buffer these paths through the reset
tree, whose nets the stage holds, and stopped the run.

A first fix made every path from the pin rst_n false in the flow. Run
again from synthesis, the clock tree stage still ended at -0.484 ns on
u_lane0/rst_n, on a path from the top's synchronizer (u_rst_sync/stage[1])
through the reset tree and u_lane0_rst's bypass gate: with test_mode free,
every wrapper's bypass is a path from the wrapper upstream, and no query on
the synthesized gates tells the bypass input from the functional one. That
trial was stopped. The flow's SDC holds test_mode by case analysis again,
as sign-off's does, and the repair at global routing lifts the case
analysis for its slew and capacitance repair alone (global_route.tcl), which
is the step that buffers the port net.

What the run showed before it stopped
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Partition and its views, top synthesis to placement
     - 08:37 to 09:11
   * - Clock tree stage
     - 09:11 to 09:53
   * - Global routing stage
     - 09:53 to 10:28; 0 overflow on every layer; hold +0.051 ns after repair (setup as above)
   * - H-tree sites of 4f44e02
     - clock_up_node_net and clock_down_node_net without a guide over two gcells below Metal5
   * - clock_center_net at global routing
     - 514 um of Metal4 guides (a 367 um run at x = 1,678 um), as in route4 (runs/top_floorplan2_tree_trial.rst)
   * - Detailed routing
     - 0 markers, 10:28 to about 11:00
   * - Repair stage
     - stopped at 11:07 (ODB-0372), 39 minutes into the route stage's session

Not run: the top's GDS, its sign-off, the own scripts on the top, the
top's release run, the kit's extra DRC decks and the stricter antenna
deck.
