wfe_lane route, second pass
===========================

The partition was taken to GDS again from a clean floorplan after the fixes
that the trial route called for (runs/lane_route_trial.rst), and the whole
sign-off configuration was run on it. Every check passes except ``record``,
which has no row in runs/signoff.csv yet. The flow and constraints are
those of commit ef198fd, with 4 threads and OR_SEED 4211:

.. code-block:: text

   make lane-place LANE_VARIANT=route
   make lane-views
   signoff run signoff/wfe_lane.toml -j 4 --out build/signoff/wfe_lane.r2

Fixes
-----

Hold on ``scan_en`` and ``rst_n``. Both reach about 3,000 register pins.
The registers near the pins need about 0.4 ns of added delay at the fast
corner, but the same nets also feed the clock gates' test enables and the
far end of the reset tree, which had no setup room left with the top
taking 60% of the period. The partition now keeps 60% of the period on
these two inputs and the top gets 40%. The top drives ``rst_n`` from a
register beside the partition and holds ``scan_en`` low in capture, so it
does not need more. The sign-off configuration names the other ports for
the 60% budget and gives ``*`` the 40% one. Hold repair then finished at
the tree stage, with 398 delay cells instead of 865.

M5.b markers. The grid script gave the Metal5 stripe's offset as if it
were its lower edge, but pdngen takes it as the centre line, so every
stripe sat 0.7 um off the midpoint between its rails and came within
0.18 um of the rail's via stack under each TopMetal1 strap. The stripes
now sit on the midpoint, 1.19 um from each rail's centre.

Scan outputs. Each ``scan_out`` port now gets a ``sg13g2_buf_4`` after
stitching, because ``buffer_ports`` skips a port that the RTL ties.

Structure. Bits 30 to 23 of the chain word and ``test_mode`` are listed
under ``[[allow]]`` with their reasons.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial route
     - Second pass
   * - setup WNS, slow (func)
     - +0.120 ns
     - +0.162 ns
   * - hold WNS, fast (func, removal included)
     - -0.394 ns
     - +0.064 ns
   * - hold WNS, slow and typical
     - -0.122 ns, failing
     - +0.312 ns, +0.173 ns
   * - hold buffers, share of standard-cell area
     - 865, 4.02%
     - 398, 1.90%
   * - clock latency and skew, slow
     - 1.35 ns, 0.25 ns
     - 1.35 ns, 0.25 ns
   * - port registers from the mean
     - 0.16 ns
     - 0.16 ns
   * - DRC markers
     - 412 (M5.b)
     - 0
   * - router violations, LVS
     - 0, pass
     - 0, pass
   * - IR drop
     - 0.12%
     - 0.15% (1.8 mV)
   * - power
     - 15.2 mW
     - 15.0 mW

.. code-block:: text

   PASS  slack        42 of 42 items passed, 290 s
   PASS  drc          3 of 3 items passed, 1278 s
   PASS  gatesim      20 of 20 items passed, 1298 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wfe_lane (not signed off): 28 passed; failed: record

The same layout was then signed off with ``--record``, which wrote the
partition's row of runs/signoff.csv:

.. code-block:: text

   signoff run signoff/wfe_lane.toml -j 3 --record --out build/signoff/wfe_lane
   SIGNOFF PASS wfe_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The project's own scripts were run on the same layout: the scan shift
simulation passes on all four chains of 758 flops, the hold-buffer share
is 1.90%, utilization over the rows clear of the SRAM is 55.9% (52% at the
floorplan), and the GDS has no TopMetal2, so the spacing check finds
nothing to judge there.

.. image:: wfe_lane_route.png

The logic gathers toward the pins at the south-east corner and leaves the
north-west corner of the core nearly empty. Routing is clean at this
density, so the spread was left as it is.
