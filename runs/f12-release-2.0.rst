F12: release 2.0 at 140 MHz, signed off
=======================================

Release 2.0 is the 140 MHz grade of the block (``clk`` at 7.143 ns), with release 1.3's function, port
cycle timing, pins, outline and macros on a new base layout. Trials T1 to T7 and runs F9 to F11 (the
release 2.0 run record) built and closed that layout. F10 and F11 ended with SIGNOFF OPEN, because the
locked bench's run ``test=early_sync`` stopped on its own test-construction check at 7.143 ns. The
locked testbench has since taken the mend tb/mends/early_sync_settle.patch (run record V1; design
review G6), and F12 is the release run on it.

What changed from F11
---------------------

Commit fe60c26 against F11's commit 526c71c, besides documents:

- tb/galangal_tb.sv equals the locked testbench, which holds the mend: one ``ring_sync()`` after
  ``load_nominal`` in ``test_workload`` and in ``test_early_sync``. ``make bench-mend-record`` shows
  that the bench is the pre-mend bench with exactly that patch.
- signoff/pending is removed. Its four rows (``bench:run/test=early_sync``, ``coverage``,
  ``mutants`` and ``gatesim:*/test=early_sync``) named the bench's failure, which the mend removes.
- The bench-mend targets were rewritten or taken out (run record V1, section After the lock took the
  mend), and ``make test`` runs ``check-bench`` on the bench itself at 7.143 ns.

No RTL, constraint, flow, ECO or tool script changed.

The run
-------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a clean clone of commit fe60c26 at
/work/rel20, beside the locked specification, with an empty build folder (a link to an empty folder
under /var/cache) and an empty ``HOME``. It ended 0 after 8,159 s (136 minutes). Other jobs of up to
six threads ran on the same machine for most of that time (the survivor proofs and ``make
bench-premend``), so the time is longer than F11's 82 minutes and is no guide to the flow's own.

Lines from its log:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 4005 s
   PASS  bench        16 of 16 items passed, 4138 s
   PASS  coverage     3 of 3 items passed, 4890 s
   PASS  clocks       16 of 16 items passed, 4932 s
   PASS  gatesim      24 of 24 items passed, 5001 s
   PASS  mutants      2 of 2 items passed, 5283 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/ref_power.sv:161: u_ref.old_power is never reset
           note: control: set aside by rule, without proof, and redrawn: 90, 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 109 (control): rtl/update_engine.sv:505: u_engine.tag_for_d is never reset
   PASS  rtl          7 of 7 items passed, 6112 s
   PASS  drc          3 of 3 items passed, 6747 s
   PASS  goals        16 of 16 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS galangal_rfi_140: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=47.138 period_ns=7.143 setup_slack_ns=0.11268 hold_slack_ns=0.066767   (the base's own run)
   REL fe60c26 rc=0 in 8159 s

The 30 checks that passed are lock, design, size, structure, frozen, antenna, placement, equiv, lvs,
grid, parasitics, electrical, slack, corners, bench, crossings, macros, power, coverage, exceptions,
constrained, clocks, sdc, routing, gatesim, ir, mutants, rtl, drc and goals. ``rebuilt``, ``levels``,
``faults`` and ``record`` had nothing to judge: no rebuilt view or hardened block is listed, no
project fault is listed for this configuration, and ``--record`` writes runs/signoff.csv instead of
comparing it.

The bench, coverage, mutant and gate-level checks
-------------------------------------------------

- Bench: all 12 runs pass at 7.143 ns (the runs applied 7.144 ns), ``test=early_sync`` among them;
  throughput 100%, beam latency 7 cycles, through-bus latency 3 cycles.
- Coverage: 99.411% of lines (1,013 of 1,019) and 98.559% of branches (342 of 347), against the 90% bars.
- Gate-level runs: 24 of 24, each of the 12 runs on the synthesized and on the final netlist, each from
  seed1, seed2, seed3 and all ones.
- Mutants, as the check printed them:

  .. code-block:: text

     pass all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
     pass control : 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)

  The survivors are mutant 2, ``u_ref.old_power`` without reset (draw all), and mutant 109,
  ``u_engine.tag_for_d`` without reset (draw control). Mutants 7 (a stuck bit in
  ``u_engine.g_result[0].u_round_im.shift``) and 8 (``u_cov.acc_re`` without reset) were proved
  equivalent by the check; 14, 90 and 110 were set aside by rule and redrawn.

  Earlier runs at 7.143 ns gave 29 or 30 of 30 in the draw all. In this run's output, mutant 2 has the
  verdict ``survived`` with no run named in mutants/mutants.csv. Its proof log
  (mutants/proofs/proof2.log) is empty, and the command beside it runs that proof under a CPU limit of
  20 s (``prlimit --cpu=20``), so the proof stopped without a verdict and the check kept the mutant as a
  survivor; the same holds for mutant 109 (proof109.log is empty). The output shows no other cause. Run
  record V1 gives the 30 of 30 of the CI run at commit 526c71c, where the check's output set
  ``u_ref.old_power`` aside by rule instead; why the same mutant took the other path there is not shown by
  either output. Both survivors are proved equivalent by the project: ``u_ref.old_power`` by ``make
  prove-survivors`` (run M1) and ``u_engine.tag_for_d`` by ``make prove-tag-for-d`` (design review,
  section Mutants that change no output).

The layout is F10's
-------------------

The hand-off and base DEFs, the synthesized netlist and the final netlist of F12 hash (SHA-256) to the
same values as the rebuild of F10's layout for run V1 (``make ecos`` in a clean clone of commit de370fa,
whose layout inputs equal F10's): 57e474a8... (eco/spare_cells/final.def), 4012c17b...
(pnr/final.def), 7a8cf063... (synth/galangal_rfi.v) and b1b55ec6... (eco/spare_cells/final.v). Run F11
showed that the flow rebuilds F10's DEFs byte for byte, so F12's layout is F10's, as this job required.
Slack, clocks, IR drop, wire length and cell counts are F10's to the last digit.

runs/signoff.csv changed in one figure: ``power_mw`` from 47.148 to 47.1469 mW (the base's own run:
47.139 to 47.138 mW). The layout is the same; the activity comes from ``test=workload``, whose schedule
the mend changed by one confirming read before the CONTROL write, so the simulated workload toggles
slightly differently. The record check compares within 2%.

The project's checks in the same call
-------------------------------------

Lines from the log, fault cases left out:

.. code-block:: text

   flow timing: PASS
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0 (17 s)
   check views: PASS (0 faults)
   scan shift: PASS, 8 chains, 7380 flops, 1980 shifts at 50 ns, 5 s (0 faults)
   floorplan check: PASS (0 faults)
   eco timing: PASS
   mask list: 19 layers changed: Activ.drawing 1/0, ..., prBoundary.boundary 189/4, DEF components changed
   lef diff: 6 section layers differ; 0 of 536 pins differ, header unchanged
   PASS doc/integration.rst Mask list
   PASS doc/integration.rst build/eco/spare_cells/views/galangal_rfi.lef_diff.rst
   spare check: PASS
   spare site check: PASS
   make signoff exit 0

The clock report at three corners (``make clock-report``, one corner a session on that corner's
hand-off SPEF):

.. code-block:: text

   clk at slow: 6905 sinks (6896 registers, 9 macros), insertion 1.942 ns, earliest 1.354 ns at u_cov.u_cov_mem0.u_macro/A_CLK, skew 0.588 ns
   clk at slow: mean register arrival 1.785 ns, macros lead it by 0.344 to 0.431 ns
   clk at typ: 6905 sinks (6896 registers, 9 macros), insertion 1.262 ns, earliest 0.868 ns at u_ref.u_ref_mem.u_macro/A_CLK, skew 0.394 ns
   clk at typ: mean register arrival 1.144 ns, macros lead it by 0.211 to 0.276 ns
   clk at fast: 6905 sinks (6896 registers, 9 macros), insertion 0.873 ns, earliest 0.594 ns at u_ref.u_ref_mem.u_macro/A_CLK, skew 0.279 ns
   clk at fast: mean register arrival 0.781 ns, macros lead it by 0.136 to 0.187 ns

Release 2.0 against release 1.3
-------------------------------

F8 is release 1.3's sign-off run (commit b1b58f7, 8.333 ns, the status counters ECO on release 1.2's
layout), and F12 release 2.0's. Timing is sign-off's, func unless named. Figures marked R13 come from
R13, a rebuild of commit b1b58f7 for this record (``make handoff-views THREADS=4`` in a clean clone,
then the project's clock report of commit fe60c26 on its hand-off layout and SPEFs), because F8's record
gives the macro leads at slow only. R13 reproduced F8's recorded insertion and skew at all three
corners to the picosecond (1.867 and 0.487 ns at slow, 1.173 and 0.310 at typical, 0.800 and 0.221 at
fast).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - release 1.3
     - release 2.0
   * - ``clk`` period
     - 8.333 ns (120 MHz), F8
     - 7.143 ns (140 MHz), F12
   * - setup slack at slow, typical, fast
     - +0.372, +1.965, +2.737 ns, F8
     - +0.113, +1.782, +2.385 ns, F12
   * - hold slack at slow, typical, fast
     - +0.251, +0.151, +0.080 ns, F8
     - +0.234, +0.136, +0.067 ns, F12
   * - shift mode: setup at slow, hold at fast
     - +4.909, +0.080 ns, F8
     - +3.607, +0.067 ns, F12
   * - ring clock
     - timed, crossings checked, bound 8.0 ns, F8
     - timed, crossings checked, bound 7.0 ns, F12
   * - snapshot and through-bus inputs, setup and hold
     - +3.008, +0.130 ns (3.3 ns outside), F8
     - +2.427, +0.088 ns (2.83 ns outside), F12
   * - beam and through-bus outputs, setup and hold; port skew
     - +0.589, +0.188 ns (4.2 ns outside); 0.096 ns, F8
     - +0.718, +0.188 ns (3.60 ns outside); 0.153 ns, F12
   * - ring inputs, outputs: setup and hold
     - +18.184, +0.105; +22.900, +0.154 ns, F8
     - +18.711, +0.116; +23.024, +0.135 ns, F12
   * - throughput, beam latency, through-bus latency
     - 100%, 7, 3 cycles at 8.333 ns, F8
     - 100%, 7, 3 cycles at 7.143 ns, F12
   * - bench runs
     - 12 of 12 at 8.333 ns (the locked bench of its time), F8
     - 12 of 12 at 7.143 ns (the locked bench with the mend), F12
   * - coverage: lines, branches
     - 99.4%, 98.8%, F8
     - 99.41%, 98.56%, F12
   * - mutants caught: all, control
     - 29 of 30, 19 of 20, F8
     - 29 of 30, 19 of 20, F12; both survivors proved equivalent
   * - gate-level runs
     - 24 of 24, F8
     - 24 of 24, F12
   * - die, core
     - 2,709.60 x 1,693.44 um (4,588,545 um2, aspect 1.6001), core 2,669.28 x 1,648.08 um, F8
     - the same, F12
   * - pins
     - 536, release 1.3's abstract
     - the same: 0 of 536 differ, header unchanged, F12
   * - cells after synthesis
     - 39,717 in the flow (the release 1.2 RTL; the counters are drawn on spares), 40,053 in sign-off's count, F8
     - 41,355, F12
   * - placed cells with the spares, cell area
     - 52,865, 914,900 um2, F8
     - 54,402, 935,855 um2, F12
   * - utilization of the core (cells and macros)
     - 49.22% (from F8's cell area), F8
     - 49.69%, F12
   * - wire length
     - 3,871,170 um, F8
     - 3,835,988 um, F12
   * - power on the workload (typical)
     - 40.35 mW: clock 6.53, registers 17.43, logic 12.44, macros 3.95 mW, F8
     - 47.15 mW: clock 7.73, registers 20.06, logic 14.84, macros 4.52 mW, F12
   * - static IR drop
     - 0.23% (2.72 mV), F8
     - 0.22% (2.68 mV), F12
   * - clk insertion at slow, typical, fast
     - 1.867, 1.173, 0.800 ns, F8
     - 1.942, 1.262, 0.873 ns, F12
   * - clk skew with the macros at slow, typical, fast
     - 0.487, 0.310, 0.221 ns, F8
     - 0.588, 0.394, 0.279 ns, F12
   * - register skew in sign-off
     - 0.182 ns, F8
     - 0.248 ns, F12
   * - macro leads at slow, typical, fast
     - 0.323 to 0.386, 0.197 to 0.251, 0.119 to 0.170 ns, R13 (F8 recorded up to 0.386 ns at slow)
     - 0.344 to 0.431, 0.211 to 0.276, 0.136 to 0.187 ns, F12
   * - spare cells
     - 97 groups, 3,104 cells; 267 used by the status counters, F8
     - the same 97 groups and 3,104 cells in the same sites; none used, F12
   * - DRC, LVS, antennas, manufacturability rules
     - clean, F8
     - clean, F12

Earlier releases and the lock
-----------------------------

Each earlier release rebuilds from its own commit, with its own bench and configuration. Its lock check
then compares that commit's files with today's lock, which holds the 140 MHz limits file and the
mended bench. ``signoff lock`` in clean checkouts of commits b1b58f7 (release 1.3), 5ee98c2 (1.2),
7eeb6b2 (1.1) and 6508a99 (1.0), beside the lock, printed for each:

.. code-block:: text

   fail files: 2 of 4 locked files are missing or changed: signoff/galangal_rfi_140.limits.toml, tb/galangal_tb.sv
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

So ``make signoff`` at an earlier commit ends with SIGNOFF FAIL on the lock check alone, however the
other checks end. The lock took the 140 MHz limits file for release 2.0, after those releases, and each
of their benches is an older locked bench, not the mended one. Release 1.3's RTL passes every run of
the mended bench at 7.143 and 8.333 ns (``make bench-rel13``, run record V1), so copying the lock's
files into such a checkout (``rsync -rl --exclude pending`` from the lock) gives a passing lock check
and runs release 1.3's RTL on today's bench; that run signs off release 1.3's layout against today's
bench, not the release as it was signed off in F8.

The hand-off for a later metal-only change
------------------------------------------

releases/release-2.0.digest (scripts/layout_digest.py) holds the layer digest and the DEF components of
F12's hand-off (eco/spare_cells/final.gds and final.def), and releases/release-2.0.lef
(scripts/lef_reference.py) its abstract's pins and header. A later metal-only change at 140 MHz
compares against them with ``make mask-list RELEASE_DIGEST=releases/release-2.0.digest`` and ``make
lef-diff RELEASE_LEF=releases/release-2.0.lef``. The integration notes still compare release 2.0 with
release 1.3, their defaults.

Open and unchecked
------------------

- The direct comparison of every output of the engine and the ``tag_for_d`` mutant with ABC was left
  undecided; ``make prove-tag-for-d`` proves it in two parts instead (design review).
- ``make signoff`` took 136 minutes beside other jobs; a run alone took 82 (F11).
- The GDS of F12 was not compared byte for byte with F10's or F11's; its layer digest is
  releases/release-2.0.digest.
