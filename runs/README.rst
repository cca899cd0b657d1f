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
