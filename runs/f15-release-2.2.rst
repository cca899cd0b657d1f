F15 to F17: release 2.2, the core reset taken at clock edges by the nominal store's drivers
===========================================================================================

Release 2.2 is release 2.1 with one fault repaired that releases 1.3, 2.0 and 2.1 share: a core reset
could start, stop or change an access of the nominal-store macros between two ``clk`` edges. It is a
new base layout with the spare ECO on top, at 140 MHz. F15 is the first release run, which failed on
the clock skew with the macros; the final stage then gained a mend of late gated clock branches, trial
L11 measured its base, and F16 passed sign-off but failed the project's clock-layer rule. Trials L12
and L13 tried the final stage's clock-layer check at that rule's measure, and F17 is the release run.

The fault
---------

``u_fifo_core_reset`` took ``rst_n`` as its near reset, so the executor's ``cmd_valid``, ``cmd_read``,
``cmd_addr``, ``cmd_data`` and ``nom_req_valid`` cleared at once with ``rst_n``, and so did the engine's
``nom_rd_en``, ``nominal_word`` and ``dump_channel_held``. Both nominal macros sample these in the same
``clk`` cycle, and ``nom_req_write = !cmd_read`` made a cleared command a write. A core reset close to a
``clk`` edge could turn a ring read into a write, or land a write at a mix of two addresses. The macros
keep their contents through both resets, so such a weight stays wrong until the master rewrites it.
Release 2.1 listed the 14 register pairs as known open crossings of the reset-domain check. With that
list taken out, ``make check-reset-domains-nominal-fault`` shows them on release 2.1's RTL and on its
synthesized netlist:

.. code-block:: text

   FAIL    u_regs.cmd_read -> u_nom.u_nom_mem0.u_macro  clk  lacks rst_n  (A_MEN, A_REN, A_WEN)
   FAIL    u_regs.cmd_addr[10:0] -> u_nom.u_nom_mem0.u_macro  clk  lacks rst_n  (A_ADDR, A_BM, A_MEN, A_REN, A_WEN)
   FAIL    u_engine.nom_rd_en -> u_nom.u_nom_mem1.u_macro  clk  lacks rst_n  (A_ADDR, A_MEN, A_REN, A_WEN)
   release-2.1: summary: 17 register pairs cross (14 failing, 0 known open, 3 allowed), 3 stale entries, ...
   release-2.1-netlist: summary: 17 register pairs cross (14 failing, 0 known open, 3 allowed), 3 stale entries, ...

The repair
----------

Commit db29b97. ``u_fifo_core_reset`` takes ``rst_n & ring_rst_n`` as its far reset and has a near reset
only in test, as ``u_fifo_ring_reset`` does, so the executor and the ``clk`` ends of both FIFOs take
either reset at the second ``clk`` edge. A new ``reset_cross``, ``u_nom_reset``, gives ``nom_rst_n`` to
the nominal store's registers and to the engine's ``nominal_timer``, ``nom_rd_en``, ``nominal_word`` and
``dump_channel_held``. The command register holds ``cmd_write``, so a cleared command is a read. The
response FIFO's words, which hold status register values and are read only by the ring end, take
``core_rst_n``. Refusals on the ring still start at the first ring edge after ``rst_n`` falls.

The reset-domain check has no list of known open crossings any more. It passes on the RTL and on a
synthesized netlist with 9 allowed pairs: the three synchronizer first stages (``u_nom_reset`` new,
``u_fifo_core_reset`` now for both resets), ``core_catch`` into ``core_up``, and the boundary of the
engine's nominal reads, where ``u_cov``'s dump start enters ``nominal_timer`` and ``dump_channel_held``.
What those two catch as the core reset falls reaches the macros only as the address of a read at the
second edge, or through ``nom_rd_en`` a cycle later, which ``nom_rst_n`` clears just after that edge.

The sign-off mutant check on the new RTL left three new survivors: ``u_engine.nom_rd_en`` never reset,
``u_nom_reset.stage2`` never reset, and the select of ``u_nom_test_reset`` stuck at 0. Commit c1ea14a
adds ``make check-nominal-reset``, a bench of the whole block around core resets at 14 positions about
a dump's nominal reads with four low times each, and a test-mode phase with the clocks stopped. Its
fault target builds the three mutants as copies, and each fails:

.. code-block:: text

   NOMRESET FAIL fall 2.0 ns after edge r-3 (pulse) at clk edge 3 after the fall, 3 after the rise: u_nom_mem0 sees A_MEN 1
   NOMRESET FAIL test mode, clocks stopped, both resets low: u_nom_reset.stage2 is x, expected 0
   NOMRESET FAIL test mode, clocks stopped, both resets low: u_nom_reset.stage1 is x, expected 0

Run F15
-------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from a clean clone of commit db29b97 beside the
lock, with an empty build folder and ``HOME``, ended 2 in 7,927 s with SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  goals        15 of 16 items passed, 0 s
           fail setup_slack_ns/max: 0.14043 (at most 0.117)
   SIGNOFF FAIL galangal_rfi_140 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The spare ECO's goals still held release 2.1's base figures (setup 0.107 ns, hold 0.068 ns, each within
10 ps), and the new base gave setup +0.140 ns and hold +0.068 ns. Every other sign-off check passed,
with 27 of 30 and 17 of 20 control mutants caught (the three survivors above, and the three of release
2.1). Two project checks failed. ``check-generated`` found the documents' mask list and LEF difference
still those of release 2.1. The clock report failed on the skew with the macros:

.. code-block:: text

   clk at slow: 6912 sinks (6903 registers, 9 macros), insertion 2.023 ns at u_nom.capture0[30]$_DFF_PN0_/CLK, earliest 1.342 ns at u_cov.u_cov_mem2.u_macro/A_CLK, skew 0.682 ns
   FAIL clk at slow: skew 0.682 ns over 0.6 ns, latest u_nom.capture0[30]$_DFF_PN0_/CLK

While F15's sign-off ran, diagnostic sessions started in F15's own clone wrote that clone's
build/pnr/extracted_*.spef from a changed database, and a further session re-extracted them from the
unchanged final database before F15's flow-timing target read them. The trials below then ran in copies
of their own.

The skew
--------

The flow's own report gave 0.523 ns on the repaired global routes and 0.682 ns after detailed routing.
The latest 96 registers were the nominal store's capture registers. Their gate,
``u_nom.u_capture_gate`` (``sg13g2_slgcp_1``), drove its branch's root buffer 76 um away through 83 um of
wire (2 um in release 2.1), and reached the leaves 0.25 ns after the mean register arrival. The
applied store's capture branch came next, at 0.608 ns from the earliest macro. The final stage now
mends such branches on the detailed routes (commit 7097f76): where a register behind a clock gate lies
past the limit less 0.03 ns from the earliest macro clock pin, the root buffer of its branch is placed at
the gate, and the buffers above the latest register are made one size larger until it is inside that
bound. The cells are legalized, the nets routed again and the wires extracted.

The trials below ran on F15's routed database, outside the flow, with the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - change
     - skew with macros (ns)
     - setup at slow (ns)
     - hold at fast (ns)
   * - none (F15)
     - 0.682
     - +0.142
     - +0.071
   * - the nominal branch's root buffer at its gate
     - 0.614
     - +0.142
     - +0.071
   * - the leaf buffer that feeds that gate made ``sg13g2_buf_16``
     - not improved (the nominal macros' taps hang on it and came earlier)
     - not taken
     - not taken
   * - ``repair_clock_tree -max_skew 0.25`` on the routes
     - 0.680
     - +0.121
     - +0.063
   * - both roots at their gates, every buffer of both branches one size larger
     - 0.573
     - +0.096
     - +0.071
   * - both roots at their gates, buffers above the late registers only, margin 0.03 ns (the mend)
     - 0.570
     - +0.120
     - +0.071

Growing every buffer of the nominal branch brought the registers that capture ``u_nom_mem1``'s reads
0.2 ns earlier, and those reads, whose macro access takes 6.77 ns at slow, fell to +0.067 ns. The mend
therefore grows only the buffers above registers past the bound.

Trial L11
---------

``make build/pnr/final.def THREADS=8`` from a clean clone of commit 7097f76, then sign-off's ``--only
slack,power,clocks`` on the base. The final stage logged
``late gated branches: bound 1.912 ns from the earliest macro at 1.342 ns, 2 gates, 2 root buffers placed
at the gate, 4 buffers made larger, latest register 1.912 ns``, with routing 0 rule violations, antennas
0 and clock layers 0. The flow gave setup +0.120 ns at slow, hold +0.071 ns at fast and skew 0.570 ns.

Run F16
-------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from a clean clone of commit 8e6c92c (the mend,
the goals from L11 and the generated sections from L11's views) beside the lock, with an empty build
folder and ``HOME``. The base DEF is byte-identical to L11's (``0c80c041...``).

.. code-block:: text

   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS galangal_rfi_140: 30 passed; not applicable: rebuilt, levels, faults, record
   clk at slow: 6912 sinks (6903 registers, 9 macros), insertion 1.912 ns at u_app.word0_capture1[31]$_DFF_PN0_/CLK, earliest 1.342 ns at u_cov.u_cov_mem2.u_macro/A_CLK, skew 0.570 ns
   rule 1: 2127 clock nets, 1534 leaf nets, 593 tree nets; 3 shapes of 2 tree nets off Metal4 and Metal5, 14100 pin access shapes within 0.625 um of their cells
   rule report: FAIL, violations rule 1 3, rule 2 0, rule 3 0 (22 s)

``make signoff`` ended 2 in 7,985 s on the rule report alone. Its two nets are ``_00627_`` (the output of
``u_cdc.u_req_fifo.g_word[5].u_gate``) and ``clknet_2_1__f__00629_``, with Metal3 pieces of 0.52 to
0.92 um next to their pins. Run afterwards on F15's hand-off, the rule report gives the same 3 shapes, so
they come from the route stage and not from the mend. The final stage's clock-layer check counts shapes
farther than 3.78 um from a pin and passed. That check had to take the rule's measure, and a release run
had to follow, before release 2.2 could be closed (trials L12 and L13 and run F17 below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F16 (release 2.2)
     - F14 (release 2.1)
   * - setup at slow, typical, fast (ns)
     - +0.112, +1.869, +2.443
     - +0.107, +2.019, +2.512
   * - hold at slow, typical, fast (ns)
     - +0.213, +0.132, +0.068
     - +0.218, +0.136, +0.068
   * - clk skew with the macros at slow (ns), insertion (ns)
     - 0.570, 1.912
     - 0.590, 1.820
   * - power on the workload (mW)
     - 46.96
     - 47.37
   * - static IR drop
     - 0.18%
     - 0.18%
   * - placed cells with spares, cell area (um2)
     - 55,221, 943,931
     - 55,690, 950,686
   * - coverage of lines, branches
     - 99.45%, 98.66%
     - 99.44%, 98.65%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - flow against sign-off, func setup at slow (ns)
     - 0.120 against 0.112
     - 0.117 against 0.107
   * - rule report
     - rule 1 fails (3 shapes)
     - passed

Not checked in F16: whether the two Metal3 pieces break a rule of the kit (DRC passed; the rule is the
project's own clock-layer rule).

Trials L12 and L13
------------------

Commit 14a65b6 makes the final stage judge clock wire below Metal4 by rule 1's own measure: a shape of
a tree net counts as pin access only where it lies within 0.625 um (one track and half a landing) of the
outline of a cell on its net, or of its port, and the clock-layer mend then routes every other such net
again on Metal4 and Metal5. Trial L12 ran the final stage of that commit on F16's routed database, with
the flow's hooks and 8 threads:

.. code-block:: text

   clock layers: 2 clock nets below the clock layers, _00627_, clknet_2_1__f__00629_
   clock layers: 1 diodes after the route on the clock layers
   rule clock layers: 593 clock nets above the leaves, 2981.7 um of wire below Metal4 in the ways into their pins, 0 shapes farther than 0.625 um outside the cells on their nets
   rule 1: 2127 clock nets, 1534 leaf nets, 593 tree nets; 0 shapes of 0 tree nets off Metal4 and Metal5, 14102 pin access shapes within 0.625 um of their cells

The last line is the rule report on the trial's final.def. The final stage's timing was F16's to 1 ps
(setup +0.120 ns at slow, hold +0.071 ns at fast, skew 0.570 ns). Trial L13 ran ``make handoff-views
mask-list lef-diff THREADS=8`` in a clean clone of 14a65b6 on a copy of F16's build, whose stamps of the
stages up to routing were given the new settings and closing scripts (the changes are read only by the
final stage), so the flow ran again from the final stage. Its base final.def is byte-identical to L12's,
the rule report passes on its hand-off, and its generated mask list and LEF difference went into the
integration notes (commit a809812). The Metal1 to Metal4 and via shape counts there differ from L11's by
the two nets routed again and their diode; pins and obstructions are unchanged.

Run F17
-------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from a clean clone of commit a809812 (the
clock-layer check at rule 1's measure, and the generated sections from L13's views) beside the lock,
with an empty build folder and ``HOME``. Its base and hand-off DEFs are byte-identical to L13's
(``bf299541...`` and ``8a4b3f6f...``). ``make signoff`` ended 0 in 8,718 s:

.. code-block:: text

   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS galangal_rfi_140: 30 passed; not applicable: rebuilt, levels, faults, record
   clk at slow: 6912 sinks (6903 registers, 9 macros), insertion 1.912 ns at u_app.word0_capture1[31]$_DFF_PN0_/CLK, earliest 1.342 ns at u_cov.u_cov_mem2.u_macro/A_CLK, skew 0.570 ns
   rule 1: 2127 clock nets, 1534 leaf nets, 593 tree nets; 0 shapes of 0 tree nets off Metal4 and Metal5, 14102 pin access shapes within 0.625 um of their cells
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0 (14 s)

Every figure of the F16 table above is the same in F17 to the digits shown (setup +0.112 ns slow,
hold +0.068 ns fast, 46.96 mW, skew 0.570 ns, 55,221 cells of 943,931 um2, coverage 99.45% and 98.66%,
mutants 27 of 30 and 17 of 20), and the flow's timing and power against sign-off are unchanged. The
sign-off report's own figures differ from F16's in the last digits only: 6 more vias, 13 um more wire on
Metal4 and 14 um less on Metal3, 0.004 pF more wire capacitance at typical and 0.003 pF at fast, and mean
clock arrivals about 0.1 ps earlier. The project clock report's mean register arrival at typical reads
1.124 ns (1.125 ns in F16). Release 2.2 is closed with F17.
