S1: spare sites in the floorplan (trial)
========================================

Trial S1 builds the base layout on the RTL of release 1.1 with the spare sites reserved in the
floorplan, applies the spare ECO to it, and runs sign-off's frozen and slack checks on the ECO's
layout. It is a trial of the flow for release 1.2, not a release run. It ran with ``THREADS=4`` in a
build folder seeded with release 1.1's synthesis, which the thread count then rebuilt, from the
commits 5e7812a to 0d17864. The flow and the ECO were run again at commit 47e85ae, after a comment
and an unused variable were changed, and gave the same final DEF of the base and of the ECO, byte
for byte.

Cause and fix
-------------

Release 1.1 placed its 102 groups by an ECO into free sites of the routed layout of release 1.0.
Groups in crowded logic spread (the largest to 126 x 272 um), 12 cover groups were found only after
placement, and the router jogged 6 nets of release 1.0 beside 2 spares that found no site free of
Metal2, so sign-off's frozen check counted 720 routed nets against 714 new ones.

The floorplan now reserves a site of 24.48 x 18.90 um (five rows) for each group, at points taken
from the rows and macros alone, with a placement blockage and Metal1 and Metal2 obstructions over the
same box. The ECO removes each reservation and places its group in it. The floorplan log:

.. code-block:: text

   spare sites: row site at 972.5 1668.9 um 358.7 um from every group; cover group 91 at 897.8 1653.8 um
   ...
   spare sites: row site at 589.4 1495.0 um 198.2 um from every group; cover group 97 at 586.8 1498.8 um
   spare sites: 2 bands, 14 columns at 190.7 um; 84 groups on the grid, 6 in gaps, 7 covering
   spare sites: 97 boxes of 24.48 x 18.90 um (5 rows), blocked for placement and on Metal1, Metal2; every row site within 195 um of a box centre

The first trial made plain obstructions. The router's rule check on the final layout then counted
912 shorts between the obstructions and the supply rails and via stacks that cross every box, and
the final stage stopped. The obstructions now except the supply nets, and the count is 0. An earlier
trial made the obstructions before the power grid, which then stopped on Metal1 channels it could
not fill, so the sites are made after the grid.

Checks
------

.. code-block:: text

   spare site check on build/pnr/3_place.def: reach 200 um, box 40 x 40 um, obstructions on Metal1, Metal2
   ok   97 reserved sites, each a placement blockage with obstructions on Metal1, Metal2 over the same box
   ok   every site within a 40 x 40 um box: 24.48 x 18.90 um
   ok   none of 46384 standard cells in a reserved site
   ok   0 of 46384 standard cells more than 200 um from every reserved site centre; worst _47110_ (sg13g2_nand2_1) at 186.0 um from (1640.9, 1030.0)

   spares: 97 groups in their reserved sites of 24.48 x 18.90 um, 3104 cells, 37311 um2, 679 tie nets, 0 fillers removed
   eco: 679 nets to route
   eco: cells of the start moved 0, resized 0, removed 0
   routing: 0 rule violations

   ok   0 of 48809 standard cells more than 200 um from every spare group; worst _47110_ (sg13g2_nand2_1) at 186.0 um from g050
   ok   97 groups, each within a 40 x 40 um box; widest 23.52 um (g008), tallest 18.90 um (g057)
   spare check: PASS

   PASS  frozen       6 of 6 items passed, 154 s
   PASS  slack        42 of 42 items passed, 244 s
   FAIL  goals        2 of 11 items passed, 0 s
           fail setup_slack_ns/max: 0.42989 (at most 0.283)
           fail hold_slack_ns/min: 0.061914 (at least 0.068)

The frozen check counted 679 nets rerouted, exactly the 679 new tie nets, 2,910 cells added beside
the 194 spare flops under its exception, and 0 moved, resized or removed. The spare check's seven
fault cases and the site check's two each failed on their own line, and the floorplan check and its
two fault cases passed on the placed base, as did the placed checks in both modes, the equivalence
check of the placed netlist, sign-off's early run, the scan shift and reset simulations and their
fault cases. On the ECO's layout the hand-off views were built, and the view checks with their 16
fault cases, the clock report at three corners (skew with the macros 0.503 ns at slow, macros leading
by 0.320 to 0.377 ns) and the scan shift and reset simulations passed. Two checks failed, both on
the base as much as on the ECO:

.. code-block:: text

   rule 1: 1695 clock nets, 1170 leaf nets, 525 tree nets; 4 shapes of 2 tree nets off Metal4 and Metal5, 13468 pin access shapes within 0.625 um of their cells
   rule report: FAIL, violations rule 1 4, rule 2 0, rule 3 0 (16 s)
   FAIL setup func at fast: flow 2.897 ns, sign-off 2.966 ns, apart by more than 0.050 ns
   eco timing: FAIL (1 faults)

The rule report finds Metal3 wires of the tree nets ``clknet_3_0__f_clk`` and ``clknet_6_24_0_clk``
in the base's final DEF, 69 and 36 um from the nearest site, which the final stage's own count
(shapes farther than 3.78 um from a pin) does not see. The ECO timing check compares its fast-corner
setup, a recovery check from ``u_core_reset.stage2`` at +2.897 ns, with sign-off's +2.966 ns. Both
come with the new placement and not with the spares, and are left to the release 1.2 base. The
eco-timing check ran against this trial's slack run (build/signoff/h-slack). The goals of the ECO's sign-off configuration still hold
setup and hold to 10 ps of release 1.0's figures, which a new base does not keep, so they failed
here and must be set from the release 1.2 base. The other goals measure figures of groups that were
not run. Sign-off's slack check on the trial's base alone (build/signoff/h-base-slack) passed with
setup +0.430 ns and hold +0.057 ns, so the ECO moved setup by less than 1 ps and hold by +5 ps, both
within the 10 ps that the goals allow.

Before and after
----------------

The base of release 1.1 is release 1.0's, rebuilt with ``THREADS=4`` for this comparison, with the
cell count and timing lines of F3. The flow's own figures are at the final stage, on its nominal
extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 base, and F4 for the ECO
     - trial S1
   * - flow setup slack func, slow / fast (ns)
     - +0.443 / +2.783
     - +0.508 / +2.841
   * - flow hold slack func, slow / fast (ns)
     - +0.240 / +0.100
     - +0.171 / +0.100
   * - flow setup slack shift, slow / fast (ns)
     - +5.151 / +6.856
     - +4.942 / +6.777
   * - flow clk skew, insertion, macro lead at slow
     - 0.511 ns, 1.729 ns, 0.338 to 0.414 ns
     - 0.487 ns, 1.683 ns, 0.332 to 0.359 ns
   * - placed cells in the base, utilization after routing
     - 49,386, 48.34%
     - 48,809, 48.27%
   * - sign-off setup and hold slack of the base alone (ns)
     - +0.273, +0.078 (F3)
     - +0.430, +0.057
   * - sign-off setup slack func on the ECO, slow / typ / fast (ns)
     - +0.268 / +2.235 / +2.887
     - +0.430 / +2.372 / +2.966
   * - sign-off hold slack func on the ECO, slow / typ / fast (ns)
     - +0.234 / +0.139 / +0.078
     - +0.191 / +0.121 / +0.062
   * - spare groups (grid, gaps, cover)
     - 102 (84, 6, 12)
     - 97 (84, 6, 7)
   * - spare cells, area, tie nets
     - 3,264, 39,235 um2, 714
     - 3,104, 37,311 um2, 679
   * - largest group
     - 126 x 272 um
     - 23.52 x 18.90 um
   * - worst cell to a group centre, to a spare flop
     - 194.6 um, 267.5 um (739 cells beyond 200 um)
     - 186.0 um, 182.2 um
   * - nets routed by the ECO (frozen), new nets
     - 720, 714
     - 679, 679

The base differs from release 1.1's in its placement, since a cell may no longer stand in a site,
and the repairs then inserted 419 fewer buffers. Setup at the slow corner gained 65 ps in the flow
and 162 ps in sign-off, and hold at the fast corner lost 16 ps in sign-off. These shifts come from a
different placement, not from the spares, and the release 1.2 layout will have its own.

Run times with four threads: the base from the floorplan to the final stage 5 min 20 s, the ECO 37 s
(6.7 s of detailed routing), the frozen check 2 min 36 s and each slack check about 4 min. The floorplan
spends 59 ms on the sites, and each site check takes 4 s.

Not checked
-----------

- Sign-off beyond frozen and slack (DRC, LVS, routing, power, IR drop and the rest) was not run on
  the trial's layout.
- The goals of the ECO's sign-off configuration fail on any new base until they are restated.
- The rule report (rule 1) and the ECO timing check fail on the trial, as above.
- The size report was not run on the trial.
- The picture of the groups over the layout was made for the trial and not committed.
