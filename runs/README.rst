Runs
====

Each row is one run of the flow that decided something. The record named in the last column gives
the failing paths or report lines, the diagnosis and what followed. Timing is at the slow corner in
the func mode with 5% derates and 0.25 ns setup uncertainty. Before the clock tree, clocks are
ideal and hold is not repaired, so the hold column shows the misses that the tree and hold repair
must remove.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - placed cells
     - cell area (um2)
     - record
   * - P1
     - 5f0a331
     - detailed placement
     - +0.090
     - 0.000
     - -0.681
     - not routed
     - not routed
     - 46,327
     - 830,286
     - `first placement <p1-first-placement.rst>`_
   * - R6
     - 22587ab
     - GDS
     - +0.443
     - 0.000
     - +0.100
     - 0
     - 0
     - 49,386
     - 876,248
     - `clock tree to GDS <r1-r6-clock-tree-to-gds.rst>`_
   * - F1
     - f201ca0
     - sign-off, clean checkout
     - +0.273
     - 0.000
     - +0.078
     - 0
     - 0
     - 49,386
     - 876,248
     - `full sign-off <f1-signoff.rst>`_
   * - F2
     - ba1d30b
     - sign-off, clean checkout, outline goals
     - +0.273
     - 0.000
     - +0.078
     - 0
     - 0
     - 49,386
     - 876,248
     - `sign-off with the outline goals <f2-outline-goals.rst>`_
   * - F3
     - 6508a99
     - release 1.0, clean checkout
     - +0.273
     - 0.000
     - +0.078
     - 0
     - 0
     - 49,386
     - 876,248
     - `release 1.0 <f3-release-1.0.rst>`_
   * - F4
     - 7eeb6b2
     - release 1.1, spare ECO on release 1.0, clean checkout
     - +0.268
     - 0.000
     - +0.078
     - 0
     - 0
     - 52,650
     - 915,483
     - `release 1.1 <f4-release-1.1.rst>`_
   * - B1
     - 7eeb6b2
     - power breakdown of F4's sign-off data, no layout run
     - +0.268
     - 0.000
     - +0.078
     - 0
     - 0
     - 52,650
     - 915,483
     - `power breakdown <b1-power-breakdown.rst>`_
   * - M1
     - 15d56fa
     - mutant proofs of the two survivors, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `survivor proofs <m1-survivor-proofs.rst>`_
   * - V1
     - 1d3d19d to a193d8b
     - the bench mend for test=early_sync at 7.143 ns on a patched copy of the locked bench, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `bench mend <v1-bench-mend.rst>`_
   * - S1
     - 47e85ae
     - trial, base with spare sites and the spare ECO, frozen and slack
     - +0.430
     - 0.000
     - +0.062
     - 0
     - 0
     - 51,913
     - 910,546
     - `spare sites in the floorplan <s1-spare-sites.rst>`_
   * - T1
     - working copy
     - trial, base on the release 1.1 RTL with buf_4 sink drivers, recovery and the LEF's via resistances; sign-off slack, power, clocks
     - +0.615
     - 0.000
     - +0.051
     - 0
     - 0
     - 49,162
     - 873,632
     - `release 1.2 <f5-release-1.2.rst>`_
   * - T2
     - working copy
     - trial, T1's flow on the release 1.2 RTL; sign-off power only (40.31 mW)
     - not run
     - not run
     - not run
     - 0
     - 0
     - 49,629
     - not kept
     - `release 1.2 <f5-release-1.2.rst>`_
   * - T11
     - f1d676c
     - trial, the release 1.2 base; sign-off slack, power, clocks (40.21 mW)
     - +0.371
     - 0.000
     - +0.080
     - 0
     - 0
     - 49,761
     - 877,589
     - `release 1.2 <f5-release-1.2.rst>`_
   * - F5
     - 8b3125d
     - release 1.2 attempt, clean checkout; SIGNOFF FAIL on the RTL check only
     - +0.371
     - 0.000
     - +0.080
     - 0
     - 0
     - 52,865
     - 914,900
     - `release 1.2 <f5-release-1.2.rst>`_
   * - F6
     - 5ee98c2
     - release 1.2, spare ECO on the release 1.2 base, clean checkout
     - +0.371
     - 0.000
     - +0.080
     - 0
     - 0
     - 52,865
     - 914,900
     - `release 1.2 <f5-release-1.2.rst>`_
   * - F7
     - 649773e
     - release 1.3 attempt, status_counters ECO on the release 1.2 hand-off, clean checkout; SIGNOFF PASS, but the project's clock report failed (skew 0.607 ns with the macros)
     - +0.364
     - 0.000
     - +0.080
     - 0
     - 0
     - 52,865
     - 914,900
     - `release 1.3 <e1-status-counters.rst>`_
   * - F8
     - b1b58f7
     - release 1.3, status_counters ECO on the release 1.2 hand-off, clean checkout; SIGNOFF PASS
     - +0.372
     - 0.000
     - +0.080
     - 0
     - 0
     - 52,865
     - 914,900
     - `release 1.3 <e1-status-counters.rst>`_
   * - T1
     - 88728f1
     - release 2.0 trial at 7.143 ns, GDS and spare ECO; sign-off of all but RTL, coverage and mutants
     - +0.031
     - 0.000
     - +0.073
     - 0
     - 0
     - 54,389
     - 931,350
     - `release 2.0 <t1-t4-release-2.0.rst>`_
   * - T4
     - b8b4f73
     - release 2.0 trial, pins as in release 1.3; sign-off slack, clocks, electrical, power and IR drop
     - +0.042
     - 0.000
     - +0.070
     - 0
     - 0
     - 54,321
     - 931,852
     - `release 2.0 <t1-t4-release-2.0.rst>`_
   * - F9
     - 48ad33a
     - release 2.0 at 140 MHz, clean checkout; SIGNOFF OPEN (the locked bench's early_sync run and the 0.10 ns setup bar pending), make signoff ended 0
     - +0.042
     - 0.000
     - +0.070
     - 0
     - 0
     - 54,321
     - 931,852
     - `release 2.0 <t1-t4-release-2.0.rst>`_
   * - T6
     - 203c6b5
     - release 2.0 trial, a buffer at each capture register output over 60 fF and capture clock delay cells at the tree; routed, flow timing only, not carried further
     - -0.303 (flow)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - `release 2.0 <t1-t4-release-2.0.rst>`_
   * - T7
     - cd3ea85
     - release 2.0 trial, read nets kept from the timing repairs until the antenna repair, capture clock delay cells at the global route; sign-off slack and clocks on the base, slack, clocks and frozen on the hand-off
     - +0.113
     - 0.000
     - +0.067
     - 0
     - 0
     - 54,402
     - 935,855
     - `release 2.0 <t1-t4-release-2.0.rst>`_
   * - F10
     - eefa589
     - release 2.0 at 140 MHz on T7's layout, clean checkout; SIGNOFF OPEN (the locked bench's early_sync run pending), make signoff ended 2 on the size report's unknown cell names
     - +0.113
     - 0.000
     - +0.067
     - 0
     - 0
     - 54,402
     - 935,855
     - `release 2.0 <t1-t4-release-2.0.rst>`_
   * - F11
     - 526c71c
     - release 2.0 at 140 MHz, clean checkout, DEFs identical to F10's; SIGNOFF OPEN (the locked bench's early_sync run pending), make signoff ended 0
     - +0.113
     - 0.000
     - +0.067
     - 0
     - 0
     - 54,402
     - 935,855
     - `release 2.0 <t1-t4-release-2.0.rst>`_
   * - F12
     - fe60c26
     - release 2.0 at 140 MHz, clean checkout beside the lock with the mended bench, DEFs identical to F10's; SIGNOFF PASS, make signoff ended 0 (8,159 s)
     - +0.113
     - 0.000
     - +0.067
     - 0
     - 0
     - 54,402
     - 935,855
     - `release 2.0 sign-off <f12-release-2.0.rst>`_
   * - L4
     - 7b8e4ea
     - release 2.1 trial: the first reset repair with the clock-layer mend, sign-off slack and clocks alone
     - +0.129
     - 0.000
     - +0.074
     - 0
     - 0
     - 55,383
     - 947,667
     - `release 2.1 <f13-release-2.1.rst>`_
   * - L10
     - e55c67c
     - release 2.1 trial: ring_reset_done, slews under 0.8 ns on the global routes, sign-off slack, clocks and electrical alone
     - +0.107
     - 0.000
     - +0.068
     - 0
     - 0
     - 55,690
     - 950,686
     - `release 2.1 <f13-release-2.1.rst>`_
   * - F13
     - e55c67c
     - release 2.1 at 140 MHz, clean checkout beside the lock, DEFs identical to L10's; SIGNOFF PASS, make signoff ended 2 on check-views-sdc alone (7,877 s), corrected in bba530d
     - +0.107
     - 0.000
     - +0.068
     - 0
     - 0
     - 55,690
     - 950,686
     - `release 2.1 sign-off <f13-release-2.1.rst>`_
   * - F14
     - 373f75a
     - release 2.1 again, clean checkout beside the lock, DEFs and figures identical to F13's; SIGNOFF PASS, make signoff ended 0 (7,378 s)
     - +0.107
     - 0.000
     - +0.068
     - 0
     - 0
     - 55,690
     - 950,686
     - `release 2.1 sign-off <f13-release-2.1.rst>`_
   * - F15
     - db29b97
     - release 2.2's core-reset repair, clean checkout beside the lock; SIGNOFF FAIL on the spare ECO's goals (release 2.1's), project clock report skew 0.682 ns over 0.6 ns, make signoff ended 2 (7,927 s)
     - +0.140
     - 0.000
     - +0.068
     - 0
     - 0
     - 55,221
     - 943,902
     - `release 2.2 sign-off <f15-release-2.2.rst>`_
   * - L11
     - 7097f76
     - GDS and hand-off views, the final stage's mend of late gated branches, sign-off slack, power and clocks on the base
     - +0.112
     - 0.000
     - +0.068
     - 0
     - 0
     - 55,221
     - 943,931
     - `release 2.2 sign-off <f15-release-2.2.rst>`_
   * - F16
     - 8e6c92c
     - release 2.2, clean checkout beside the lock; SIGNOFF PASS, skew with the macros 0.570 ns, project rule report fails rule 1 (3 shapes of 2 clock nets on Metal3), make signoff ended 2 (7,985 s)
     - +0.112
     - 0.000
     - +0.068
     - 0
     - 0
     - 55,221
     - 943,931
     - `release 2.2 sign-off <f15-release-2.2.rst>`_
   * - L12
     - 14a65b6
     - final stage on F16's routed database, clock-layer check at rule 1's measure: 2 nets routed again on Metal4 and Metal5, rule report passes rule 1
     - +0.120
     - 0.000
     - +0.071
     - 0
     - 0
     - 55,221
     - 943,931
     - `release 2.2 sign-off <f15-release-2.2.rst>`_
   * - L13
     - 14a65b6
     - final stage to hand-off views, mask list and LEF difference on a copy of F16's build; base DEF equal to L12's
     - +0.120
     - 0.000
     - +0.071
     - 0
     - 0
     - 55,221
     - 943,931
     - `release 2.2 sign-off <f15-release-2.2.rst>`_
   * - F17
     - a809812
     - release 2.2, clean checkout beside the lock; SIGNOFF PASS, every project check passed (rule report 0 violations, skew with the macros 0.570 ns), make signoff ended 0 (8,718 s)
     - +0.112
     - 0.000
     - +0.068
     - 0
     - 0
     - 55,221
     - 943,931
     - `release 2.2 sign-off <f15-release-2.2.rst>`_

From R6 on, timing is after the clock tree with hold repaired. R6 gives the flow's own timer on
nominal extraction, F1 to F8, S1, T1 and T11 of release 1.2, and T1, T4, F9, T7, F10, F11 and F12 of release 2.0, L4, L10 and F13 of release 2.1, and F15, L11, F16 and F17 of release 2.2 the sign-off figures at the slow corner for setup and the fast corner for
hold, with 1.12 times the capacitance at the slow corner. T6 of release 2.0 gives the flow's own setup
on its routed layout, and L12 and L13 of release 2.2 the flow's own figures at its final stage.

RTL freeze
----------

The RTL is frozen at commit f201ca0. The scan-inserted netlist has 778,316 um2 of standard cells
beside 1,250,308 um2 of macros, which at 46% utilization and 1.6:1 give a core of 2,669.28 x
1,648.08 um (5,561 sites by 436 rows, 46.11%) inside a die of 2,709.60 x 1,693.44 um. The flow
settings now hold the core as fixed numbers. From here on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit.
