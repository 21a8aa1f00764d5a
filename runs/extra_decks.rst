The kit's extra DRC rules on the top
====================================

``signoff run`` checks the top with the kit's main decks only
(``extra_rules = false`` in ``signoff/wfe.toml``), because the kit's extra
rule deck (``sg13g2_maximal.drc``) runs flat on one thread per part and
took longer than the check's time-out on this 3.3 x 2.6 mm die. The sign-off
run of runs/top_route2.rst split that deck into six parts and finished
four, with no marker (extra1, 2, 3 and 5, the longest 37 minutes). The two
others were stopped after an hour: extra0 (194 well, implant, contact, device and seal-ring rules) and
extra4 (latch-up rules LU.c and LU.c1).

Those two parts were run again here with no time limit, with the command
line of the sign-off run (KLayout batch mode, flat, one thread) on the same
checked GDS, the top of runs/top_route2.rst (commit 4272532).

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Run time
     - Markers
   * - extra0
     - 194 (well, implant, contact, gate, device and seal-ring rules)
     - 2 h 10 min
     - 0
   * - extra4
     - LU.c, LU.c1
     - 2 h 50 min
     - 0

The logs end with:

.. code-block:: text

   extra0: Number of DRC errors for maximum rule set: 0
   extra0: KLayout DRC run for maximum ruleSet completed in 7777.86 seconds
   extra4: Rule LU.c: 0 error(s)
   extra4: Rule LU.c1: 0 error(s)
   extra4: KLayout DRC run for maximum ruleSet completed in 10167.86 seconds

With the four parts of the sign-off run, every extra rule of the kit found
no marker on that layout.

The verdict covers the layout of runs/top_route2.rst. The top of
runs/top_route3.rst was not checked with the extra rules: its GDS came too
late in the session for parts that take over two hours.

Release 1.1
-----------

extra0 and extra4 ran again to the end on the GDS that the sign-off of
release 1.1 checked: ``build/signoff/wfe/drc/checked.gds`` of the rebuild
of runs/top_floorplan2_route6.rst in a clone of d3665e6 beside the
project's folder (section Made again from the release commit there;
sha256 ``3e8c640c5aa4c5a713beb01e7c73d8909064e33018c5015603d99a68896b5098``).
Each ran with the command line that the sign-off run writes for the
partition's parts, with the top's GDS and cell (KLayout batch mode, the
part's deck as the sign-off run generates it, flat, one thread), both at
once, with no time limit.

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Run time
     - Peak memory
     - Markers
   * - extra0
     - 194
     - 1 h 58 min
     - 8.1 GB
     - 0
   * - extra4
     - LU.c, LU.c1
     - 2 h 11 min
     - 3.2 GB
     - 0

.. code-block:: text

   extra0: Number of DRC errors for maximum rule set: 0
   extra0: KLayout DRC run for maximum ruleSet completed in 7070.04 seconds
   extra4: Rule LU.c: 0 error(s)
   extra4: Rule LU.c1: 0 error(s)
   extra4: KLayout DRC run for maximum ruleSet completed in 7882.18 seconds

Both reports (``.lyrdb``) hold no item. With extra1, extra2, extra3 and
extra5, which found no marker on the release GDS (README, Status), every
extra rule of the kit found no marker on the layout of release 1.1. A
single run of the kit's whole maximal deck in deep mode on three threads
had not finished after 2 h 40 min on the same layout and was stopped; it
was not run again.

Revision 2
----------

Revision 2's sign-off leaves the extra rules out as release 1.1's does
(``decks.extra_rules`` false), so all six parts ran here with no time
limit on the GDS that ``signoff run signoff/wfe_eco.toml`` checked:
``build/signoff/wfe_eco/drc/checked.gds`` of the ECO at 0c9d13c in the
resumed release build (sha256
``f2d0e74e894e748f3829f7296426f73e44c48c3516ddd29d8ed128ce600868b3``).
Each ran with the sign-off run's command line for the part (KLayout batch
mode, flat, one thread), all six at once at a low priority beside other
runs, so their times are longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Run time
     - Peak memory
     - Markers
   * - extra0
     - 194
     - 2 h 7 min
     - 8.5 GB
     - 0
   * - extra1
     - LU.a
     - 45 min
     - 3.5 GB
     - 0
   * - extra2
     - LU.d
     - 17 min
     - 3.5 GB
     - 0
   * - extra3
     - LU.d1
     - 18 min
     - 3.7 GB
     - 0
   * - extra4
     - LU.c, LU.c1
     - 2 h 22 min
     - 3.4 GB
     - 0
   * - extra5
     - 93 (metal, via, fill and slot rules)
     - 14 min
     - 3.7 GB
     - 0

.. code-block:: text

   extra0: Number of DRC errors for maximum rule set: 0
   extra1: Rule LU.a: 0 error(s)
   extra2: Rule LU.d: 0 error(s)
   extra3: Rule LU.d1: 0 error(s)
   extra4: Rule LU.c: 0 error(s)
   extra4: Rule LU.c1: 0 error(s)
   extra5: Number of DRC errors for maximum rule set: 0

Every report (``.lyrdb``) holds no item. The ECO's GDS built by ``make
signoff`` from an empty build in a fresh clone is the same layout:
``strmcmp`` finds no difference between the two, object by object (and
does report 16,919 lines of differences against release 1.1's GDS).
