wfe third route and sign-off
============================

This pass took the top's misses of runs/top_route2.rst by class. Three
runs of ``make signoff`` were started, and none reached the top's
sign-off. The first two began from an empty build and were stopped at the
top's routing (below). The third reused the partition of the second, whose
inputs had not changed since, and rebuilt the top from synthesis with the
files of commit 9b07959:

.. code-block:: text

   make signoff        # build/ linked to a folder holding only the partition's build of the second run

Its detailed routing was at 585 markers after 10 rounds (52,173 after
the first) when it was stopped, since the top's sign-off, which takes over
an hour, could not have ended within the session. The machine then routed
the first run's global route with the clock range in detailed routing
(below). The partition was built from an empty folder in this pass and
signed off twice (SIGNOFF PASS, 30 checks, among them the new ``goals``
with the die-area goal), but the top has no new sign-off, and no run was
one ``make signoff`` from an empty build to the end.

What changed
------------

Feed registers
  Synthesis merged the four lanes' copies of ``lane_in_op`` and
  ``lane_in_valid`` in ``wfe_seq`` into one register set that drove all
  four partitions (-0.43 ns top to partition in flat timing, -1.94 ns at
  global routing). Each lane's feed block is now a generate branch kept
  with ``(* keep *)``, and synthesis gives 12 ``lane_in_op`` and 4
  ``lane_in_valid`` flops. This is the pass's one RTL change. The bench
  passes with it. Equiv and rtl read the routed top, so they have not run
  on it.

Parasitics
  The platform's estimate gives every via 2 ohm, and the value stays in the
  database, where the flow's own extraction reads it too. The kit's
  technology LEF gives Via1 to Via4 20 ohm, TopVia1 4 and TopVia2 2.2, and
  ``flow/wfe/parasitics.tcl`` now sets those for every estimate at the top
  (``LAYER_PARASITICS_FILE``).

Clock
  The AXI clock gate has a root of its own beside the west tap's, which the
  balance delays like every other branch. On the west tap it was 0.4 ns
  early, hidden in the tap's mean. Every clock net whose loads span more
  than 300 um or number more than eight is split into groups of at most
  eight within 150 um, each behind a buffer. That covers the slot-entry
  leaves, four registers 750 um apart (543 ps of clock-pin slew), and the
  aclk root's fanout of 16. Each partition clock pin has a buffer beside
  it, so that no H-tree net drives a register pin directly.

Why repair fell short before routing
------------------------------------

The worst path of runs/top_route2.rst runs through
``u_slots/port_index[2]``: an inv_1 with four loads 1,192 um apart (half
perimeter), which detailed routing wired with 4,077 um (2,253 um on Metal2,
986 on Metal3, 740 on Metal5), 723 fF. Its cell is in the control strip,
which global routing left with overflow, so the route went round it. The
extracted capacitance per micron matches the flow's wire model, so the
miss comes from the detour and from the vias, not from the wire model.

Three ways to repair after detailed routing were tried on the routed
database of runs/top_route2.rst (``flow/wfe/eco.tcl``, variant ``eco``).
On the extracted routes (the flow's extraction, before the via values
above were set), ``repair_design`` and ``repair_timing`` took the estimate
from -1.73 ns to -0.26 ns with 176 buffers, 95 resized cells and 11 hold
buffers (the new nets carry no parasitics in that estimate), but the
routes after repair did not keep it:

.. list-table::
   :header-rows: 1

   * - Rerouting after repair
     - Result
   * - only the nets whose pins changed
     - the router could not read back 57 unchanged nets whose wires start
       with an extended point (DRT-1010, a non-orthogonal wire) and stopped
   * - those nets and every net with an extended point (4,909 nets)
     - the first round ended with 1,045,885 markers, mostly shorts on
       Metal3 to Metal5
   * - every signal wire, from the global routes
     - 0 markers after 50 rounds, and after two antenna rounds (211
       diodes), but setup -3.50 ns, hold -0.40 ns, slew 5.61 ns and 820 fF,
       worse than before repair (-1.73 ns)

A full reroute undoes the repair, since the detours move. The stage stays
in the repository but ``make signoff`` leaves it out (``WFE_ECO=1`` runs
it). A second run with 50% slew and capacitance margins on every repair,
and 0.2 ns of setup margin after global routing, added 1,821 buffers at
placement and 671 after global routing. Overflow rose from 3,657 to 37,952
and setup at global routing fell to -3.27 ns, so that run was stopped
before detailed routing and the margins were dropped.

H-tree layers
-------------

The first run gave clock nets the layer range Metal5 to TopMetal1. The
router keeps that range for every net that clocks no register pin, and on
this top those are the H-tree and 1,124 inner nets of the taps' trees.
TopMetal1, the only upright layer of the range, overflowed 6,233 times
along the west control strip (9,890 in all), and detailed routing stopped
at once: ``DRT-0155 Guide in net aclk uses layer TopMetal1 (12) that is
outside the allowed routing range [Metal2 (4), Metal5 (10)]``. The clock
nets share the signal layers again. ``scripts/layout_figures.py`` now
traces the tree and reports each net's wire by layer (runs/own_checks.rst
shows it failing on the second route).

Detailed routing takes its layer range from ``set_routing_layers -signal``
(``-top_routing_layer`` is refused, DRT-0510). After the third run was
stopped, the first run's global route was routed in detail with
``set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1`` set
just before detailed routing, on 12 threads. The router took the TopMetal1
guides and laid about 96,000 um of wire on TopMetal1. It converged faster
than the third run at first, but ended its 64 rounds with 41 shorts on
Metal5:

.. list-table::
   :header-rows: 1

   * - Round
     - Third run (clock nets on the signal layers)
     - Clock range, first run's global route
   * - 0
     - 52,173
     - 49,051
   * - 9
     - 585 (stopped in round 10)
     - 220
   * - 63
     - not reached
     - 41, all Metal5 shorts

The trial was in its antenna rounds when this record was written, so
neither its H-tree layers nor its timing have been measured, and its 41
Metal5 shorts have not been read yet.

Hop hold budget
---------------

The first run derived the budget from the measured port register spread,
2 x 0.16 ns: 0.82 ns at slow and 0.72 ns at fast. The partition's flow,
which takes the slow value at both corners, could not repair hold on its
inputs (-0.123 ns left at ``u_ctrl.op_data[15]``), and sign-off missed hold
by 31 ps at fast on ``scan_in[1]`` to ``u_region.staging[3]``. The budget
is back at 0.70 and 0.60 ns, and the partition signs off again.

Results
-------

Global routing
  The three runs are the same through the clock tree (the first two
  tested other settings after it), so their global routes compare the
  settings directly. Overflow after 20 extra rounds, and setup at the slow
  corner after the stage's repair (global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Run
     - Clock nets
     - Repair margins
     - Overflow (signal layers / TopMetal1)
     - Setup after repair
   * - runs/top_route2.rst
     - signal layers
     - none
     - 2,611
     - -1.94 ns, 69 endpoints
   * - first
     - Metal5 and TopMetal1
     - none
     - 3,657 / 6,233
     - -1.00 ns, 2 endpoints
   * - second
     - Metal5 and TopMetal1
     - 50% slew and cap, 0.2 ns setup
     - 37,952 (signal layers)
     - -3.27 ns, 54 endpoints
   * - third (deciding)
     - signal layers
     - none
     - 9,192
     - -4.56 ns, 14 endpoints

The clock range took about 5,500 overflows off the signal layers and
left the best setup of the four global routes, so the next route should
keep it and give detailed routing TopMetal1 (``-top_routing_layer``),
with the overflow on TopMetal1 along the west control strip taken out by
a shallower tree there. The third run's worst path at global routing ends
at ``u_slots/read_y0[2]``, in the control strip.

Clock tree
  The balance at the slow corner before and after (the same in all three
  runs):

.. code-block:: text

   tap balance: partition registers at 3.512 ns (slow), top branches south tap 3.822, north tap 2.768,
     axi gate 2.859, west tap 3.771, west gates 3.675, east tap 3.273, east gates 3.352
   tap balance: partition registers at 3.839 ns (slow), top branches south tap 3.945, north tap 3.838,
     axi gate 3.851, west tap 3.838, west gates 3.851, east tap 3.864, east gates 3.844
   clock split: 88 of 88 wide or large clock nets split with 207 buffers

Partition
  ``wfe_lane`` was built from an empty folder in the second run and signed
  off there and again in the third: SIGNOFF PASS, 30 checks, setup
  +0.162 ns and hold +0.064 ns, and its die (859.20 x 861.84 um) meets
  the die-area goal of 740,493 um2.

Top
  No run of this pass routed the top to the end with the files it was
  started from, so the top's last complete figures are still those of
  runs/top_route2.rst, and the global-route table above is this pass's
  comparison.
