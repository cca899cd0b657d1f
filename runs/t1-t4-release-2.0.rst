Trials T1 to T7 and runs F9 to F11: release 2.0 at 140 MHz
==========================================================

Release 2.0 is a 140 MHz grade of the block (``clk`` at 7.143 ns) with release 1.3's function, port
cycle timing, pins, outline and macros, on a new base layout with the spare ECO on top. The trials T1 to
T4 of this record are release 2.0's own (the T1 and T11 of the runs table are release 1.2's). Each is
the flow to GDS and the spare ECO with the same synthesis: T1 on commit 88728f1, T2 and T3 on working
trees of which T3's became commit 5cfc572 (T2's delay-cell drivers stayed, its taps did not), and T4 on
commit b8b4f73. T1 and T4 also had sign-off runs of parts of the configuration. F9, F10 and F11 are release runs; F10 and
F11 build trial T7's layout, and F11 is the latest.
The fault cases of the project's checks (flow timing, flow power, views, scan shift, mask list, LEF
difference, generated sections, spare and spare site checks, size report) ran and passed in F9 too.

First placement
---------------

The first synthesis and placement at 7.143 ns (the RTL and flow of commit 4049a90, release 1.3's
floorplan, scan, clock gates, OCV and uncertainty in) missed setup at slow by 0.863 ns with ideal
clocks, and every failing endpoint but eight was a macro read. ``scripts/path_classes.py`` on the
placed layout (``scripts/path_classes.tcl``, func at slow, endpoints within 0.5 ns):

.. code-block:: text

   class           below    worst  worst path
   macro read        546   -0.863  u_cov.u_cov_mem3.u_macro/A_DOUT[58] -> u_cov.g_bank[3].captured[58]$_DFF_PN0_/D
   beamformer          8   -0.218  u_app.w_weights[186]$_DFF_PN0_/Q -> u_beam.s6_sum_im[1][17]$_DFF_PN0_/D
   engine              0    0.067  u_engine.update_c_im[2]$_DFF_PN0_/Q -> u_engine.g_lane[1].u_lane.product_im[30]$_DFF_PN0_/D

   macro         below    worst  arrival  worst endpoint
   u_app_mem0       98   -0.406    6.970  u_app.w_weights[50]$_DFF_PN0_/D
   u_app_mem1       96   -0.489    7.059  u_app.w_weights[182]$_DFF_PN0_/D
   u_cov_mem0       64   -0.558    7.121  u_cov.g_bank[0].captured[0]$_DFF_PN0_/D
   u_cov_mem1       64   -0.376    6.932  u_cov.g_bank[1].captured[29]$_DFF_PN0_/D
   u_cov_mem2       64   -0.559    7.121  u_cov.g_bank[2].captured[63]$_DFF_PN0_/D
   u_cov_mem3       64   -0.863    7.324  u_cov.g_bank[3].captured[58]$_DFF_PN0_/D
   u_nom_mem0       48   -0.310    6.872  u_nom.capture0[26]$_DFF_PN0_/D
   u_nom_mem1       48   -0.308    6.870  u_nom.capture1[39]$_DFF_PN0_/D

The reference memory's 32 reads had more than 0.5 ns to spare. The ports, the through-bus, the ring
and the engine had no endpoint within 0.5 ns of failing at placement, so no engine stage was added. The
divider's step was made one subtraction deep all the same (commit 11e90c0), since its remainder paths
were the engine's worst at synthesis (-1.16 ns before any repair), and it is proved equal to release
1.3's (``make prove-divider``).

Macro reads
-----------

The RTL already captured every read in a register with no logic in front, so the misses were the
layout's. Every macro output drove its register through a buffer or an inverter pair of the
timing-driven placement (a mean of 16 to 68 um and up to 261 um away), and the capture registers sat
where their loads pulled them. The fixes, in the order in which the trials showed the next cause:

- The registers that a macro output feeds are fixed before placement in the rows at that output's pin,
  with five free sites beside each for a repair that sizes it up, and the read nets take no buffer until
  placement ends (commit 88728f1). The worst read after the tree went from -0.481 to -0.642 ns at first,
  because the macro clock buffer, placed by the tree net it tapped, drove up to 300 um of wire to the
  pin: 0.68 ns of slew at ``A_CLK`` made the clock-to-output 7.04 ns.
- Each macro clock pin gets a driver in the row at the pin. Put at the pin alone, the buffer hung that
  wire on a tree net with many leaves and spread the registers to 0.71 ns of skew, so the tap is a
  buffer beside the tree net with the driver at the pin behind it (-0.053 ns after the tree, skew 0.475
  ns). Trial T1 routed this (commit 88728f1).
- T1's worst read (``u_cov_mem3``, +0.031 ns in sign-off) had a lead of 0.257 ns, because the next tap
  up the tree lay 0.3 ns earlier. T2 let the pin driver be a delay cell to fill that step, which raised
  every lead to 0.39 to 0.45 ns and the worst setup to +0.079 ns, but put the skew with the macros at
  0.616 ns against 0.6.
- T3 taps each macro on an ungated net above its own capture registers, so that the read shares that
  part of the tree and the common path escapes the derates, and aims the routed lead at 0.38 ns (band
  0.35 to 0.42 ns) (commit 5cfc572).
- The pin placer had moved 518 of the 536 pins from release 1.3's places, so T4 gives every signal pin
  the shape of the same pin in release 1.3's abstract (commit b8b4f73). ``make lef-diff`` then reads 0
  of 536 pins differ.

Trials
------

T5 was run after F9 and is not part of the release. Figures of the flow after the final stage (func, setup at slow, hold at fast) and, where run, of
sign-off on the same layout (``--only slack`` and parts of the rest).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - flow setup (ns)
     - flow hold (ns)
     - skew with macros (ns)
     - leads (ns)
     - sign-off setup, hold (ns)
   * - T1
     - capture registers at the pins, pin drivers
     - +0.040
     - +0.073
     - 0.586
     - 0.305 to 0.476
     - +0.031, +0.073
   * - T2
     - delay cells as pin drivers
     - +0.079
     - +0.076
     - 0.616
     - 0.392 to 0.449
     - not run
   * - T3
     - taps above the capture registers, routed lead 0.38 ns
     - +0.050
     - +0.051
     - 0.567
     - 0.321 to 0.439
     - not run
   * - T4
     - pins as in release 1.3
     - +0.081
     - +0.069
     - 0.586
     - 0.342 to 0.422
     - +0.042, +0.070
   * - T5
     - capture registers as x2 flops (commit e013481, taken back in 32693c0)
     - +0.092
     - not read
     - 0.644
     - 0.376 to 0.440
     - not run

T1's sign-off run of every check but the RTL check, coverage and mutants (DRC in a run of its own)
passed 24 checks, DRC among them, with power 47.58 mW on the workload against at most 49.5 mW. It
failed the gate-level runs of ``test=early_sync`` and the 0.10 ns setup goal (section Open). In T4's
sign-off the worst setup path runs from the weight register to beamformer stage 6 (``u_app.w_weights[167]``
to ``u_beam.s6_sum_im[1][17]``, +0.042 ns), and the worst read follows at +0.075 ns (``u_app_mem1``
to ``u_app.word0_capture1[20]``). The weight register is a capture register of the applied macros, so
their pins fix its place, and at 7.143 ns the reads and that path set the margin together.

Trials T6 and T7: the weight register and the applied store's reads
--------------------------------------------------------------------

After F9 the setup margin at slow was set by two classes, read on F9's sign-off SPEF in a session of
its own (all endpoints within 0.4 ns): the weight register into beamformer stage 6 (3 endpoints under
0.10 ns, worst +0.042 ns) and the reads of the applied store (76 endpoints under 0.10 ns: 48 of the 48
``word0_capture1`` reads of ``u_app_mem1``, +0.074 to +0.099 ns, and 28 of ``u_app_mem0``). Every
other class had at least 0.126 ns. The causes, from the paths:

- ``u_app.w_weights[167]`` drives 186 fF at 1.17 ns of slew from an x1 flop (1.15 ns from clock to
  output), and the inverter after it takes another 0.50 ns on that slew.
- The applied store's ``word0_capture`` registers sat at 1.769 to 1.790 ns (middle of early and late
  arrival at slow) while the latest register was at 1.905 ns, so their reads had 0.12 ns less lead than
  the 0.6 ns skew with the macros allows. Paths launched from them had 4.8 ns of slack. At the tree the
  registers lay within 1.669 to 1.801 ns; the spread comes with the routes of the weight register's
  gated branch, which spans both macros' north edges.

T6 (commit 203c6b5) put a buffer (``sg13g2_buf_8``) at the output of each capture register whose load
passes 60 fF (272 of 578) and a delay cell above each capture clock net whose reads had under 0.25 ns,
as late as the latest register less 0.03 ns allows, at the tree. No net had room at the tree (0.001 to
0.045 ns, no cell that small), and the repair after the tree put a ``buf_1`` on many read nets, which
the routed layout read at -0.303 ns (``u_cov_mem0`` to ``u_cov.g_bank[0].captured[1]``, 0.327 ns in
the buffer). T6 was not routed further.

T7 (commit cd3ea85) keeps the read nets from the timing repairs from the tree until the antenna repair,
and places the delay cells at the global route, where the routed branches show the latest register:
51 of 105 capture clock nets took a ``sg13g2_buf_1`` (0.094 to 0.099 ns later). The repair in the
tree stage resizes the capture output buffers that it inserts: in the tree's DEF of F10 (T7's flow) 232
of the 272 are ``sg13g2_buf_8``, 38 ``sg13g2_buf_1`` and 2 ``sg13g2_buf_2``, and the hand-off keeps them.
Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - F9 (T4's layout)
     - T7
     - F10 (T7's layout)
   * - flow setup at slow, hold at fast
     - +0.081, +0.069 ns
     - +0.119, +0.069 ns
     - +0.119, +0.069 ns
   * - sign-off setup at slow, hold at fast (base)
     - +0.042, +0.070 ns
     - +0.113, +0.067 ns
     - +0.113, +0.067 ns
   * - sign-off setup, hold on the spare ECO's hand-off
     - +0.042, +0.070 ns
     - +0.113, +0.067 ns
     - +0.113, +0.067 ns
   * - skew with the macros at slow, typical, fast
     - 0.586, 0.382, 0.269 ns
     - 0.588, 0.395, 0.279 ns
     - 0.588, 0.394, 0.279 ns
   * - insertion at slow
     - 1.918 ns
     - 1.942 ns
     - 1.942 ns
   * - macro leads at slow
     - 0.342 to 0.422 ns
     - 0.344 to 0.431 ns
     - 0.344 to 0.431 ns

T7's worst paths in the flow are a read of ``u_cov_mem1`` (the smallest lead, +0.119 ns) and the
weight register ``w_weights[94]`` into stage 6 (+0.122 ns). The sign-off runs on T7 were ``--only
slack,clocks`` on the base and ``--only slack,clocks,frozen`` on the spare ECO's hand-off, all passed.

Run F11
-------

F11 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from a clean clone of commit 526c71c
(the flow of F10 with the size report's new cell names, and the bench mend targets of run V1) with an
empty build folder and ``HOME``, beside the locked specification, in 82 minutes. Its base and hand-off
DEFs are byte for byte F10's. The hand-off GDS differs from F10's in 1,704 bytes; the first of them lie
in the date fields of the library and cell header records, and the rest were not read one by one.
runs/signoff.csv did not change. Lines from its log:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1207 s
   OPEN  bench        15 of 16 items passed, 1930 s
   PASS  drc          3 of 3 items passed, 4187 s
   PASS  goals        16 of 16 items passed, 0 s
   figures: ... wire_length_um=3.836e+06 power_mw=47.148 period_ns=7.143 setup_slack_ns=0.11268 hold_slack_ns=0.066821
   SIGNOFF OPEN galangal_rfi_140 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record
   figures: power_mw=47.139 period_ns=7.143 setup_slack_ns=0.11268 hold_slack_ns=0.066767   (the base's own run)
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0 (11 s)
   lef diff: 6 section layers differ; 0 of 536 pins differ, header unchanged
   PASS doc/integration.rst Mask list
   PASS doc/integration.rst build/eco/spare_cells/views/galangal_rfi.lef_diff.rst
   spare check: PASS
   make signoff exit 0

F11 closes F10's listed miss (``make signoff`` ending 2). What stays open is the same as in F10: the
locked bench's run ``test=early_sync`` and the checks that need it, for which run V1 proposes a mend.

Run F10
-------

F10 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from a clean clone of commit eefa589
(trial T7's flow, the spare ECO's goal windows from T7) with an empty build folder and ``HOME``, beside
the locked specification, in about 70 minutes. Its base and hand-off DEFs are byte for byte those of
trial T7. Verdict lines from its log:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1643 s
   PASS  clocks       16 of 16 items passed, 2322 s
   PASS  power        4 of 4 items passed, 2640 s
   PASS  drc          3 of 3 items passed, 3456 s
   PASS  rtl          7 of 7 items passed, 3526 s
   PASS  goals        16 of 16 items passed, 0 s
   figures: ... wire_length_um=3.836e+06 power_mw=47.148 period_ns=7.143 setup_slack_ns=0.11268 hold_slack_ns=0.066821 ...
   SIGNOFF OPEN galangal_rfi_140 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record
   figures: power_mw=47.139 period_ns=7.143 setup_slack_ns=0.11268 hold_slack_ns=0.066767   (the base's own run)
   size-table: instance capture_clock_delay_clknet_leaf_0__00556_ (sg13g2_buf_1) fits no known kind
   make signoff exit 2

The goals passed, the 0.10 ns setup bar among them (+0.113 ns at slow). What stays open is the locked
bench's run ``test=early_sync`` and the checks that need it (signoff/pending). ``make signoff`` ended 2,
a listed miss of F10: ``make size-report`` did not know the names of T7's new cells. Commit after eefa589
adds the two kinds to scripts/size_table.py; run on F10's build it then passes, but ``make signoff`` was
not run again. The other project checks in the same call passed as in F9 (spare and spare-site checks,
the generated sections, the mask list and LEF difference: 0 of 536 pins differ).

After F10, ``make size-report size-report-fault SIZE_DEF=build/eco/spare_cells/final.def`` and ``make
check-generated`` ran in a clean clone of commit 4092d70 whose build folder held a copy of F10's. No
stage was redone, since no input of the synthesis or the layout had changed. Both passed. Lines of the
size report (table rows written on one line each) and of the generated-section check:

.. code-block:: text

   Flat netlist: 41,355 cells. Units kept: 41,555 cells (+0.5%).
   capture register output buffers      +272
   spare cells of the spare ECO       +3,104
   placed cells, without fill and macros  54,402
   size-table: module thru_pipe is not in the report     (the fault case, which must fail)
   PASS doc/integration.rst Mask list
   PASS doc/integration.rst build/eco/spare_cells/views/galangal_rfi.lef_diff.rst

Run F9
------

F9 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from a clean clone of commit 48ad33a
with an empty build folder and an empty ``HOME``, beside the locked specification, in 76
minutes. Its hand-off DEF is byte for byte that of trial T4. A first start on commit f15cbf5 in a clone
with no locked specification beside it was stopped after the flow, because its lock check would have
had nothing to compare.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  frozen       6 of 6 items passed, 206 s
   PASS  placement    3 of 3 items passed, 536 s
   PASS  antenna      1 of 1 items passed, 567 s
   PASS  grid         7 of 7 items passed, 616 s
   PASS  crossings    7 of 7 items passed, 787 s
   PASS  lvs          11 of 11 items passed, 1165 s
   PASS  parasitics   3 of 3 items passed, 1656 s
   PASS  electrical   19 of 19 items passed, 1657 s
   PASS  corners      12 of 12 items passed, 1658 s
   PASS  slack        42 of 42 items passed, 1658 s
   PASS  equiv        6 of 6 items passed, 1822 s
   OPEN  coverage     1 of 2 items passed, 2016 s
   PASS  macros       11 of 11 items passed, 2423 s
   OPEN  bench        15 of 16 items passed, 2423 s
   PASS  constrained  19 of 19 items passed, 2542 s
   PASS  clocks       16 of 16 items passed, 2542 s
   PASS  exceptions   3 of 3 items passed, 2542 s
   PASS  sdc          23 of 23 items passed, 2544 s
   PASS  routing      6 of 6 items passed, 2583 s
   OPEN  mutants      0 of 1 items passed, 2594 s
   PASS  power        4 of 4 items passed, 2624 s
   OPEN  gatesim      22 of 24 items passed, 2693 s
   PASS  ir           2 of 2 items passed, 2864 s
   PASS  drc          3 of 3 items passed, 3295 s
   PASS  rtl          7 of 7 items passed, 3900 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        15 of 16 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=47.026 period_ns=7.143 setup_slack_ns=0.042289 hold_slack_ns=0.070362 ... wire_length_um=3.8072e+06 ...
   SIGNOFF OPEN galangal_rfi_140 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: rebuilt, levels, faults, record
   
   figures: power_mw=47.017 period_ns=7.143 setup_slack_ns=0.042289 hold_slack_ns=0.070315   (the base's own run)

The project's own checks in the same make call, on the hand-off (lines from the log, fault cases left out):

.. code-block:: text

   spare site check: PASS
   flow timing: PASS
   check views: PASS (0 faults)
   scan shift: PASS, 8 chains, 7380 flops, 1980 shifts at 50 ns, 2 s (0 faults)
   reset from X: PASS, both resets for 4 ring_clk cycles, then 8 cycles, seed 1, 0 s (0 faults)
   clock report at slow: PASS (0 faults)
   clock report at typ: PASS (0 faults)
   clock report at fast: PASS (0 faults)
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0 (9 s)
   floorplan check: PASS (0 faults)
   eco timing: PASS
   mask list: 19 layers changed: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Metal1.drawing 8/0, Metal1.pin 8/2, Metal1.text 8/25, Metal2.d...
   lef diff: 6 section layers differ; 0 of 536 pins differ, header unchanged
   PASS doc/integration.rst Mask list
   PASS doc/integration.rst build/eco/spare_cells/views/galangal_rfi.lef_diff.rst
   spare check: PASS
   worst-paths: build/eco/spare_cells/checks/worst_paths.rst
   make signoff exit 0

Before and after
----------------

Release 1.3 (F8, 8.333 ns, the metal-only ECO on release 1.2's layout) against release 2.0 (F9 and F10,
7.143 ns).
Timing is sign-off's, func unless named, setup at each corner and hold at each corner; the clock figures
are the project's clock report on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - F8, release 1.3
     - F9, release 2.0
     - F10, release 2.0
   * - ``clk`` period
     - 8.333 ns
     - 7.143 ns
     - 7.143 ns
   * - setup slack slow, typical, fast
     - +0.372, +1.965, +2.737 ns
     - +0.042, +1.915, +2.447 ns
     - +0.113, +1.782, +2.385 ns
   * - hold slack slow, typical, fast
     - +0.251, +0.151, +0.080 ns
     - +0.232, +0.132, +0.070 ns
     - +0.234, +0.136, +0.067 ns
   * - shift setup at slow, hold at fast
     - +4.909, +0.080 ns
     - +3.795, +0.070 ns
     - +3.607, +0.067 ns
   * - snapshot and through-bus inputs, setup and hold
     - +3.008, +0.130 ns (3.3 ns outside)
     - +2.452, +0.088 ns (2.83 ns outside)
     - +2.427, +0.088 ns
   * - beam and through-bus outputs, setup and hold
     - +0.589, +0.188 ns (4.2 ns outside)
     - +0.970, +0.184 ns (3.60 ns outside)
     - +0.718, +0.188 ns
   * - ring inputs and outputs, setup
     - +18.184, +22.900 ns
     - +18.845, +23.008 ns
     - +18.711, +23.024 ns
   * - skew with the macros at slow
     - 0.487 ns
     - 0.586 ns (0.382 typical, 0.269 fast)
     - 0.588 ns (0.394 typical, 0.279 fast)
   * - register skew in sign-off
     - 0.182 ns
     - 0.238 ns
     - 0.248 ns
   * - insertion at slow
     - 1.867 ns
     - 1.918 ns
     - 1.942 ns
   * - macro leads at slow
     - up to 0.386 ns (per macro not recorded)
     - 0.342 to 0.422 ns, each macro in the Galangal-RFI integration notes, section Measured clock tree
     - 0.344 to 0.431 ns
   * - power on the workload
     - 40.35 mW (clock 6.53, registers 17.43, logic 12.44, macros 3.95)
     - 47.03 mW (clock 7.68, registers 20.03, logic 14.79, macros 4.52)
     - 47.15 mW (clock 7.73, registers 20.06, logic 14.84, macros 4.52)
   * - static IR drop
     - 0.23% (2.72 mV)
     - 0.20% (2.37 mV)
     - 0.22% (2.68 mV)
   * - cells after synthesis
     - 39,717 (the release 1.2 RTL; its counters are spare cells)
     - 41,355
     - 41,355
   * - placed cells with the spares, cell area
     - 52,865, 914,900 um2
     - 54,321, 931,852 um2
     - 54,402, 935,855 um2
   * - wire length
     - 3,871,170 um
     - 3,807,216 um
     - 3,835,988 um

Cells by unit after synthesis (``make size-report``; release 1.3's from a rebuild of commit b1b58f7,
whose RTL is release 1.2's, since its counters were drawn on spare cells):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, release 1.3
     - cells, release 2.0
     - registers, release 1.3
     - registers, release 2.0
     - clock gates, 1.3 and 2.0
   * - snap_input (u_snap)
     - 2,355
     - 2,376
     - 644
     - 644
     - 6, 6
   * - cov_unit (u_cov)
     - 6,343
     - 6,311
     - 1,245
     - 1,245
     - 18, 18
   * - ref_power (u_ref)
     - 373
     - 381
     - 114
     - 114
     - 6, 6
   * - update_engine (u_engine)
     - 18,862
     - 19,512
     - 2,636
     - 2,636
     - 60, 60
   * - lanes (complex_lane)
     - 9,257
     - 9,410
     - 314
     - 314
     - 4, 4
   * - divider (alpha_divider)
     - 1,861
     - 2,378
     - 183
     - 183
     - 3, 3
   * - control, normalization, rounding and clamping
     - 7,744
     - 7,724
     - 2,139
     - 2,139
     - 53, 53
   * - nominal_store (u_nom)
     - 200
     - 200
     - 103
     - 103
     - 1, 1
   * - applied_store (u_app)
     - 1,972
     - 1,986
     - 788
     - 788
     - 5, 5
   * - beamformer (u_beam)
     - 7,730
     - 7,927
     - 431
     - 431
     - 9, 9
   * - thru_pipe (u_thru)
     - 435
     - 435
     - 435
     - 435
     - 0, 0
   * - ring_node (u_ring)
     - 497
     - 501
     - 94
     - 94
     - 1, 1
   * - ring_cdc (u_cdc)
     - 1,050
     - 1,037
     - 767
     - 767
     - 16, 16
   * - config_regs (u_regs)
     - 474
     - 552
     - 102
     - 119
     - 3, 4
   * - reset synchronizers and top-level buffers
     - 363
     - 337
     - 4
     - 4
     - 0, 0
   * - total
     - 40,654
     - 41,555
     - 7,363
     - 7,380
     - 125, 126

Cells that the layout adds in F9 (``make size-report``): setup repair +4,049 buffers and +322 rebuilt
cells, hold repair +811, clock tree +2,009 (the macro clock drivers and tap buffers included), scan
enable tree +1,056, reset tree +1,053, fanout and slew repair +342, port buffers +528, antenna diodes
+13, spare cells +3,104, for 54,321 placed cells (release 1.3: 52,865, of them 2,030 clock tree buffers
and 942 hold cells). The flow's power estimate on the final layout read 36.64 mW against sign-off's
47.02 mW (``make flow-power-signoff``), low by the scan flops' internal power, as in earlier releases,
and by the workload's activity at 8.333 ns (section Open and unchecked).

Cells that the layout adds in F10, from ``make size-report`` on a build of commit 4092d70 that holds
F10's layout: setup repair +3,968 buffers and +190 rebuilt cells, hold repair +914, clock tree +2,060,
capture register output buffers +272, scan enable tree +1,056, reset tree +1,053, fanout and slew
repair +212, port buffers +528, antenna diodes +11, spare cells +3,104, for 54,402 placed cells. The
flow's power estimate on the final layout read 40.87 mW against the base sign-off's 47.14 mW, with
the workload's activity at 7.143 ns.

Open and unchecked
------------------

- The locked bench's run ``test=early_sync`` ends on a construction error of the bench at 7.143 ns, in
  the RTL run and on both gate-level netlists, and coverage and mutants, which need every run to pass,
  did not run. Release 1.3's RTL fails the same run at 7.143 ns and passes it at 8.333 ns, so the
  bench's own traffic, not the design, leaves the run open. These are listed pending and the bench is
  not changed. No coverage figure of the release 2.0 RTL exists at 7.143 ns. At the bench's 8.333 ns
  (``make coverage-8333``) the same runs reach 99.41% of lines and 98.56% of branches.
- The 0.10 ns setup bar for a later metal-only change is met at +0.113 ns in F10, and its row has left
  the pending list. The margin over the bar is 0.013 ns, set by the reads of ``u_cov_mem1`` and the
  weight register into stage 6 together.
- The flow's own power estimate in F10, with the workload's activity simulated at 7.143 ns, read
  40.87 mW against the base sign-off's 47.14 mW. The registers make up nearly all of the difference
  (13.98 against 20.06 mW), as in earlier releases. F9's estimate still used activity at 8.333 ns.
- The engine directed run, the divider proof and the generated-section fault case run in CI and are not
  part of ``make signoff``.
- Placed cells are given by kind of added cell, not by unit, because the repair and tree buffers carry
  no unit's name; only the synthesized counts are by unit.
- The weight register (``u_app.w_weights``) stays an x1 scan flop on the latest leaf of the tree. In
  F9 ``w_weights[167]`` drove 186 fF to the products itself, with 1.15 ns from clock to output. From
  trial T6 on, each capture register whose load passes 60 fF drives it through a buffer at the register
  (272 in F10's layout, ``w_weights[167]`` among them). In F10 the worst stage 6 path
  (``u_app.w_weights[94]`` to ``u_beam.s6_sum_re[0][17]``) has +0.113 ns, level with the worst read.
  Trial T5's x2 capture flops were taken back, because their larger clock pins put the skew with the
  macros at 0.644 ns.
