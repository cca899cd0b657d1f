F1: full sign-off from a clean checkout
=======================================

The whole flow and sign-off from a clean checkout of commit f201ca0 (RTL freeze), with an empty
build folder: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"``. Synthesis to GDS took about
two minutes, and the whole command 44.6 minutes, most of it the DRC decks (42 minutes with the
antenna and density rules). The layout is identical to R6 (same cell count, area and slacks),
so the flow repeats exactly with the thread count pinned.

The verdict was SIGNOFF PASS, with 29 checks passed. Four had nothing to judge: ``frozen`` and
``rebuilt`` (no frozen items or committed views are listed), ``levels`` (no hardened block inside)
and ``record`` (this run wrote runs/signoff.csv, so it compared nothing). The project's own checks
after it passed too.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS galangal_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   scan shift: PASS, 8 chains, 7357 flops, 1972 shifts at 50 ns, 2 s (0 faults)
   reset from X: PASS, both resets for 4 ring_clk cycles, then 8 cycles, seed 1, 0 s (0 faults)
   clk at slow: 6882 sinks (6873 registers, 9 macros), insertion 1.727 ns, skew 0.527 ns
   clk at typ: 6882 sinks (6873 registers, 9 macros), insertion 1.175 ns, skew 0.366 ns
   clk at fast: 6882 sinks (6873 registers, 9 macros), insertion 0.862 ns, skew 0.274 ns
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0

Figures from the sign-off report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.273 / +2.236 / +2.887 ns
   * - hold slack, func, slow / typical / fast
     - +0.234 / +0.139 / +0.078 ns
   * - setup slack, shift, slow
     - +5.094 ns
   * - clock skew at the registers, clock slew
     - 0.233 ns, 62.5 ps
   * - skew at the port registers
     - 0.168 ns
   * - placed cells, cell area, utilization
     - 49,386, 876,248 um2, 48.34%
   * - synthesis cells, registers
     - 39,671, 7,357
   * - power (bench workload activity)
     - 44.5 mW, 7.7 mW of it in the clock tree
   * - static IR drop, worst rail
     - 3.36 mV (0.28%)
   * - wire length, vias
     - 3.70 m, 367,307
   * - lines, branches covered; mutants killed
     - 99.4%, 98.7%; 93.3% (28 of 30, two survivors that change no output)
   * - DRC, router violations
     - 0, 0

The sign-off clock skew (0.233 ns) is taken over the registers. The project's clock report also
counts the nine macro clock pins, which are made to lead the registers by 0.35 to 0.43 ns at the
slow corner for hold into the macros, so it reads 0.527 ns there, still inside the 0.6 ns limit.

Not checked here: the DRC run notes that density was not checked and that the macros are black
boxes, LVS treats the macros as black boxes, and the equivalence and RTL checks compare with
``scan_en`` and ``test_mode`` at 0 (the scan shift simulation covers the chains). The RTL check
rests 389 of its 24,799 compare points on 20,000 random cycles, because their proof did not finish.

Hand-off views
--------------

The views were added after this run and built on its layout with ``make views check-views
check-views-fault`` (15 s). The LEF keeps every reserved Metal5 track open, and each Liberty's
pins equal the netlist's ports.

.. code-block:: text

   LEF: 2709.60 x 1693.44 um, 536 pins (2 supply), 536 of the DEF's 536 ports
   LEF: 1008 Metal5 shapes, 0 on reserved tracks
   views: slow with build/pnr/views/galangal_rfi.spef, setup slack 0.918 ns, hold slack 0.361 ns
   views: typ with build/pnr/views/galangal_rfi.spef, setup slack 2.396 ns, hold slack 0.227 ns
   views: fast with build/pnr/views/galangal_rfi.spef, setup slack 2.904 ns, hold slack 0.136 ns
   check views: PASS (0 faults)

The slacks of the view sessions are without the 5% derates, which the chip applies to the model
itself, so they read higher than the sign-off figures above.
