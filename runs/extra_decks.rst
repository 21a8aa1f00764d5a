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
