V1: bench mend for test=early_sync at 7.143 ns
================================================

Release 2.0 runs the locked release 1.3 testbench at the grade's 7.143 ns. Its run ``test=early_sync``
stops on the bench's own test-construction check, so the bench, coverage, mutant and gate-level checks
of ``galangal_rfi_140`` stay open (signoff/pending, design review G6). This record gives the mend that
the project proposes for the locked bench and the runs that support it. No RTL, constraint, flow or
layout changed, and tb/galangal_tb.sv stays equal to the locked bench.

Status: the locked testbench took the patch, exactly as proposed here, for release 2.0, and run F12
signed release 2.0 off on it (release 2.0 run record, run F12). The sections from Cause to Planted
faults are the record of the proposal as it stood; the targets they name are those of commit a193d8b.
Section After the lock took the mend gives what stands for each of them now.

Cause
-----

``test_early_sync`` starts background traffic on channels 0 to 7 with loading off, checks that the
beam is zero, then calls ``load_nominal(0, 8, 0)`` and writes CONTROL with the load bit straight
behind the 64 nominal writes. The bench counts a nominal write as settled 1,000 ns
(``WRITE_BOUND_NS``) after its acceptance, or earlier once a read accepted behind it has answered
(``write_done_by``). A dump that may load, because CONTROL's write has been accepted, must find all
eight nominal weights of its channel settled, or the bench stops with ``test construction: dump of
channel C with nominal weight E not settled``.

The last nominal writes (channel 7) are accepted a few ring cycles before CONTROL's write. Whether a
dump of channel 7 falls between CONTROL's acceptance and the end of channel 7's 1,000 ns window depends
on the phase of the dump cadence (``clk``) against the ring (``ring_clk``, 40 ns). At 7.143 ns one
does, at 8,790.692 ns, and the run ends on eight construction lines. At 8.333 ns none does. The
design's behaviour does not enter: release 1.3's RTL fails the same run in the same way at 7.143 ns.
The seeds below change the data of every run but not its schedule, which is why the failure time is
the same for every seed.

``test_workload`` has the same order behind ``load_nominal(0, 256, 0)``, under traffic on all 256
channels. It passes at 7.143 ns with every seed tried, but only because no dump falls in its window.

The mend
--------

tb/mends/early_sync_settle.patch adds one line in each of the two tests, a confirming read between the
nominal writes and the CONTROL write:

.. code-block:: text

   @@ -2192,6 +2192,7 @@
          background_traffic(0, 256, 0, 1'b0);
        join_none
        load_nominal(0, 256, 0);
   +    ring_sync();
        ring_write(CONTROL_ADDRESS, 1);
        ring_sync();

   @@ -3049,6 +3050,7 @@
        require(count_dumps >= 30, "dumps before the weights are loaded");
        require(count_weighted == 0 && count_zero_checked > 600, "zero beam before the weights are loaded");
        load_nominal(0, 8, 0);
   +    ring_sync();
        ring_write(CONTROL_ADDRESS, 1);
        ring_sync();

``ring_sync`` reads CONTROL and waits for the answer. The read is accepted behind every nominal
write, so ``write_done_by`` gives each of them the read's response time, which lies before CONTROL's
write is even issued. Every dump that may load therefore finds settled nominal weights, whatever the
``clk`` period. No check, bound, expected value, model call or traffic pattern changes. The test still
requires at least 30 dumps and more than 600 zero beam samples before the load, and more than 800
weighted samples after it. The other tests write CONTROL through ``set_register`` before their traffic
starts, or with no nominal write ahead of it, and the seed runs found no other construction error, so
the patch touches nothing else.

``make bench-mend`` patches a copy of the bench under build/bench_mend (``patch --fuzz=0``, so a patch
that no longer applies exactly stops the target), writes a design file that names the copy
(scripts/design_variant.py) and runs ``signoff run signoff/galangal_rfi_140.bench_mend.toml --only
design,bench,coverage,mutants`` with its own output folder. The other targets of tb/mends/bench_mend.mk
give the evidence below, and ``make bench-mend-table`` (scripts/bench_mend_table.py) lists their
reports.

Runs
----

Every run below was made in a clean clone of the project with an empty ``HOME``, in the simulator that
sign-off builds, with the runs and plusargs of design.json. The RTL is release 2.0's (equal at every
commit named) unless the row says release 1.3. Release 1.3's RTL is commit b1b58f7's rtl/ with its
status counter patch (eco/status_counters/rtl.patch of that commit), which ``make bench-mend-rel13``
takes from the clone's history. Commit 1d3d19d adds the patch and the targets, and the commits after it
up to 9ca091f change only how the targets run side by side, and add the period runs and the sweep;
d48b74b adds the probe of section Period sweep and a193d8b the gate-level run of ``test=workload``. The
patch, the bench and the RTL are the same in all of them. runs/v1-bench-mend-table.txt is the output
of ``make bench-mend-table`` (scripts/bench_mend_table.py) on these runs' build, with every run's
status and every BENCH FAIL line of a failed run.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 12 32

   * - command
     - bench, RTL, clk
     - commit
     - verdict
     - result
   * - ``make bench-mend-locked``
     - locked, 2.0, 7.143 ns
     - 444af1c
     - FAIL
     - 11 of 12 runs pass; ``test=early_sync`` ends on 8 construction lines at 8,790.692 ns
   * - ``make bench-mend``
     - mended, 2.0, 7.143 ns
     - 1d3d19d
     - PARTIAL, 4 passed
     - 12 of 12 runs pass; coverage and mutants below
   * - ``make bench-mend-8333``
     - mended, 2.0, 8.333 ns
     - 444af1c
     - PARTIAL, 2 passed
     - 12 of 12 runs pass
   * - ``make bench-mend-periods``
     - mended, 2.0, 7.5 and 8.0 ns
     - 429f63c
     - FAIL
     - ``test=early_sync`` passes at both; ``test=core_reset`` fails at 7.5 ns and
       ``test=short_bursts,counter_clear,counter_saturation`` at 8.0 ns, with the locked bench as well
       (section Period sweep)
   * - ``make bench-mend-rel13``
     - mended, 1.3, 7.143 ns
     - 22151f0
     - PARTIAL, 2 passed
     - 12 of 12 runs pass
   * - ``make bench-mend-rel13``
     - mended, 1.3, 8.333 ns
     - 22151f0
     - PARTIAL, 2 passed
     - 12 of 12 runs pass
   * - ``make bench-mend-seeds``
     - locked and mended, 2.0, 7.143 ns, ``+seed=1``, 2, 3
     - 22151f0
     - see below
     - see below
   * - ``make bench-mend-gatesim``
     - mended, ``test=early_sync`` alone, 7.143 ns, both netlists of trial T7's flow
     - 22151f0
     - PARTIAL, 2 passed
     - passes on both netlists from seed1, seed2, seed3 and ones
   * - ``make bench-mend-gatesim-workload``
     - mended, ``test=workload`` alone, 7.143 ns, both netlists of trial T7's flow (rebuilt)
     - a193d8b
     - PARTIAL, 2 passed
     - passes on both netlists from seed1, seed2, seed3 and ones
   * - ``make bench-mend-plants``
     - mended, ``test=early_sync`` alone, 7.143 ns, two planted faults
     - 1d3d19d
     - FAIL (as required)
     - each plant fails the run on a check of the test, below
   * - ``make bench-mend-sweep``
     - locked and mended, 2.0, 61 periods from 7.143 to 8.333 ns, project's simulator
     - 9ca091f
     - own table
     - section Period sweep
   * - ``make bench-mend-fault``
     - a damaged copy of the patch
     - 22151f0
     - refused (as required)
     - ``1 out of 2 hunks FAILED`` and the target's own line below

Each bench run reported throughput 100%, beam latency 7 cycles and through-bus latency 3 cycles from
``test=workload``. The clock check of every run read the period as applied (7.144 ns for 7.143, 8.334
ns for 8.333).

Period sweep
------------

The seeds leave the schedule alone, so the clk period is what moves a dump into the window or out of
it. ``make bench-mend-sweep`` runs all 12 runs in the project's own simulator (``make sim``, not the one
that sign-off builds) at every period from 7.143 to 8.333 ns, 0.02 ns apart (61 periods), once with the
locked bench and once with the mended one (scripts/period_sweep.py, 14 minutes at six runs at a time).
Its summary lines:

.. code-block:: text

   locked: 732 runs, 12 at each of 61 periods from 7.143 to 8.333 ns; 49 failed, 0 errors
   locked: every run passed at 17 of 61 periods
   mended: 732 runs, 12 at each of 61 periods from 7.143 to 8.333 ns; 6 failed, 0 errors
   mended: every run passed at 55 of 61 periods

With the locked bench ``test=early_sync`` stops on a construction line at every period from 7.143 to
7.98 ns (43 periods, a dump of channel 5, 6 or 7), and passes from 8.0 ns up. With the mend it passes at
all 61. The simulator reproduces the sign-off runs: at 7.143 ns the locked bench stops at 8,790.692 ns
on the same eight lines.

Six further failures come out the same with both benches, so the mend neither causes nor cures them.
Each lies at a period where an edge that the bench times in ns (from the 40 ns ring clock) meets a clk
edge exactly, and each passes 0.01 ns either side. They are outside the mend and listed here:

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - clk
     - run
     - cause, read from the log and from runs with added prints
   * - 7.22, 7.40, 7.48 ns
     - ``short_bursts`` (7.22), ``threshold,bypass_idle``
     - ``thru_out ..., expected 0`` at 520,201.000, 30,081.000 and 30,481.000 ns. Each is a ring edge
       plus 1 ns at which the bench drops ``rst_n``, and a whole number of clk periods (30,081 = 4,065 x
       7.40). The bench's model clears its through-bus stages on ``rst_n``, and its check at the clk edge
       of the same time step reads the RTL's output before the asynchronous clear has acted.
   * - 7.50 ns
     - ``core_reset``
     - watchdog at 1,001,000 ns. 16 clk cycles are 3 ring cycles, so every snapshot phase keeps its
       distance to the ring edge. ``core_reset_at`` waits for phase 13 at least 3.0 ns from a ring
       edge, and phase 13 always falls 1.0 ns from it (printed every 120 ns until the watchdog).
   * - 7.96 ns
     - ``workload``
     - ``not reached: through-bus latency measured``. The bench picks its latency marker at cycle 101,
       which at 7.96 ns falls while ``rst_n`` is still low (printed: ``marker set at 803960 cycle 101
       rst_n 0``), so the marker never enters the pipe. At 7.94 ns ``rst_n`` is high by then and the
       latency is measured.
   * - 8.00 ns
     - ``short_bursts,counter_clear,counter_saturation``
     - ``test construction: SHORT_BURSTS read took an event 30 cycles behind it``. At 8.0 ns every ring
       edge meets a clk edge (5 clk cycles per ring cycle; clk rises at 4 + 8k ns and ring_clk at 20 +
       40k ns). ``quiet_ring_edge`` looks for a ring edge whose phase behind the last clk edge lies
       between 3.4 and 4.93 ns, finds none in 400 edges (phase 0.0 each time) and returns -1.0, which
       ``clear_trial`` does not test for: the read is launched at no ring edge and the bisection of the
       clear cycle stops on its own construction check. ``make bench-mend-probe`` (commit d48b74b)
       shows it with one added print (tb/mends/probes/quiet_ring_edge.patch): at
       8.0 ns 35 clear trials of ``test=counter_clear`` found no quiet ring edge, the first two before the
       same line at 7,360.000 ns; at 7.143 ns none did, and the run passed. A copy of the probe with
       its print renamed made the target fail. 7.99 and 8.01 ns pass.

The grade's 7.143 ns and the bench's 8.333 ns are clear of all six. They are weaknesses of the locked
bench at other periods, not of the design, and the patch does not address them.

Seeds
-----

Each of the 12 runs ran at 7.143 ns with ``+seed=1``, ``+seed=2`` and ``+seed=3`` on the release 2.0
RTL, with the locked bench and with the mended one. design.json's own runs give no seed. Every
construction error that the runs printed:

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - bench
     - test
     - seed
     - lines
   * - locked
     - early_sync
     - 1
     - eight lines at 8,790.692 ns: ``test construction: dump of channel 7 with nominal weight E not
       settled``, E = 0 to 7
   * - locked
     - early_sync
     - 2
     - the same eight lines at 8,790.692 ns
   * - locked
     - early_sync
     - 3
     - the same eight lines at 8,790.692 ns

No other run failed, with the locked or the mended bench. With the mend every run passed at every
seed (verdict PARTIAL, 12 of 12 runs for each of the three seeds). The seeds changed the data (``test=workload`` counted 376, 406 and 396 bypassed
dumps at no seed, seed 1 and seed 2) but not the schedule (1,240 dumps and 776 written in each).

Coverage and mutants at 7.143 ns
--------------------------------

``make bench-mend`` at commit 1d3d19d, beside ``make coverage-8333`` (commit ba37235, the same RTL)
with the locked bench at 8.333 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - mended bench, 7.143 ns
     - locked bench, 8.333 ns
   * - lines
     - 99.41% (1,013 of 1,019)
     - 99.41% (1,013 of 1,019)
   * - branches
     - 98.56% (342 of 347)
     - 98.56% (342 of 347)
   * - mutants, all modules
     - 29 of 30 caught (2 proved equivalent, 1 set aside), the same in CI at commit a435a0e; 30 of 30
       (3 proved equivalent, 2 set aside) in CI at commit 526c71c
     - 30 of 30 caught (3 proved equivalent, 2 set aside)
   * - mutants, control logic
     - 19 of 20 caught (2 set aside)
     - 19 of 20 caught (2 set aside)

The lists of lines and branches not reached (coverage/uncovered.txt) are identical at both periods:
the saturation arms at rtl/applied_store.sv line 217 and rtl/config_regs.sv line 197, the two clamps
of ``weight_clamp`` (lines 10 and 12) and the rounding case at rtl/weight_round.sv line 19. The first
30 mutants drawn are the same at both periods. The survivors at 7.143 ns:

- ``u_ref.old_power`` never reset (rtl/ref_power.sv line 161), mutant 2 of the draw. At 8.333 ns the
  checker set it aside by rule as a change to reads that no output uses. At 7.143 ns the same mutant
  was reported as a survivor. The report does not say why; that analysis may not finish on a large
  design, and this run shared the machine with other runs. In the CI runs of commits 0be8ec2 and 526c71c
  (``make test``, which includes ``make bench-mend``) the same check set mutants 2 and 14 aside by rule
  and named ``u_engine.tag_for_d`` as its only survivor (526c71c: 30 of 30 caught, 3 proved equivalent,
  2 set aside; 19 of 20 in control logic). In the CI run of commit a435a0e (clean clone, empty ``HOME``,
  no other run on the machine) it was again reported as a survivor, with mutant 14 set aside (29 of 30
  caught, 2 proved equivalent, 1 set aside; 19 of 20 in control logic), so the verdict on this mutant
  varies from run to run, and not only when the machine is shared. ``make
  prove-survivors`` proves the unit with this mutant equivalent to the unit, with its reader ``u_cov``
  (run M1). It was run again on this RTL at commit 4092d70 (``old_power_unreset is equivalent``), and
  ``prove-survivors-fault`` saw its control mutant differ.
- ``u_engine.tag_for_d`` never reset (rtl/update_engine.sv line 505), the survivor at 8.333 ns as well.
  Every read of the flag is gated by ``tag_valid`` or ``tag_work``, which are reset, and each stage
  loads in every cycle, so three cycles after reset the mutant holds the original's values. The
  equivalence checker leaves the proof undecided, so the design review argues it (section Mutants that
  change no output), and it is a listed miss.

Gate-level runs
---------------

``make bench-mend-gatesim MEND_LAYOUT=/var/cache/f10-build`` ran ``test=early_sync`` with the mend on
the synthesized netlist and the hand-off netlist of run F10's build, which is trial T7's flow with the
spare ECO (byte for byte T7's DEFs), from the three random starts and from all ones. Sign-off wrote the final netlist from the hand-off DEF
(/var/cache/f10-build/eco/spare_cells/final.def, identical to the DEF it read) and read the
synthesized netlist from /var/cache/f10-build/synth. The check took 1,185 s:

.. code-block:: text

   pass  synth/test=early_sync: passes from seed1, seed2, seed3, ones
   pass  final/test=early_sync: passes from seed1, seed2, seed3, ones

F10's own gate-level runs of the other eleven runs passed on the same netlists with the locked bench.

``test=workload``, the other run that the mend changes, ran at gate level with the mend by ``make
bench-mend-gatesim-workload MEND_LAYOUT=/var/cache/gl-build``, run in a working copy of commit
d48b74b that held the target's lines as commit a193d8b commits them. The layout was rebuilt for it by ``make ecos
THREADS=8`` in a clean clone of commit de370fa: no layout input (rtl, constraints, flow, eco, tools,
design.json) differs from F10's commit eefa589, and run F11 showed that the flow rebuilds F10's DEFs byte
for byte. The rebuilt files hash (SHA-256) to 57e474a8... (eco/spare_cells/final.def), 7a8cf063...
(synth/galangal_rfi.v) and b1b55ec6... (eco/spare_cells/final.v); F10's build was not kept, so the
hashes were not compared with it. The check took 1,737 s:

.. code-block:: text

   pass  synth/test=workload: passes from seed1, seed2, seed3, ones
   pass  final/test=workload: passes from seed1, seed2, seed3, ones

Each of the eight runs reported throughput 100%, beam latency 7 cycles and through-bus latency 3 cycles.

Planted faults
--------------

Two faults were planted in a copy of the RTL (tb/mends/plants), and each must fail the mended
``test=early_sync`` on a check of the test, not on a construction line:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plant
     - first failing lines
   * - ``control_load_ignored``: a CONTROL write leaves ``weights_loaded`` at 0
     - ``BENCH FAIL 9120.000 ns: read of 802 returned 00000000, expected 00000001 of 1 values``, then
       ``beam channel 2 snapshot cycle 1520: got (0,0) expected (3178,4751)`` and on
   * - ``beam_zero_dropped``: the engine writes updates while ``weights_loaded`` is 0
     - ``BENCH FAIL 7015.408 ns: beam channel 0 snapshot cycle 976: got (6373,-2693) expected (0,0)``
       and on, before the load

The damaged patch (one context line of the early_sync hunk changed) was refused:

.. code-block:: text

   1 out of 2 hunks FAILED
   bench-mend: build/bench_mend/fault/damaged.patch does not apply to tb/galangal_tb.sv
   bench-mend-fault: the damaged patch was refused, as it must be

After the lock took the mend
----------------------------

tb/galangal_tb.sv now equals the locked bench, which holds the mend, so the targets that patched a copy
of the old bench no longer apply (the patch does not apply twice). tb/mends/bench_mend.mk was rewritten
at commit fe60c26: the pre-mend bench is rebuilt from the bench by reversing the patch exactly
(``make bench-mend-record``), and each target either runs on the bench itself or on that rebuilt copy,
or is taken out.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - target until a193d8b
     - last run before the lock took the mend
     - now
   * - ``bench-mend``
     - 1d3d19d, 12 of 12 runs, coverage 99.41% and 98.56%, mutants 29 of 30 and 19 of 20; in CI at
       a435a0e (29 of 30)
     - taken out: ``make check-bench`` runs the bench, coverage and mutants on tb/galangal_tb.sv at
       7.143 ns, in CI; the grade's own figures are run F12's
   * - ``bench-mend-fault``
     - in CI at a435a0e, the damaged patch refused
     - ``make bench-mend-record-fault``: a damaged copy of the patch must be refused by the reversal;
       in CI
   * - ``bench-mend-locked``
     - 444af1c, FAIL, ``test=early_sync`` on 8 construction lines at 8,790.692 ns
     - ``make bench-premend``: the pre-mend bench at 7.143 ns, which must fail in ``test=early_sync``
       on construction lines alone with every other bench item passing; ``make bench-premend-fault``
       checks that expectation on made-up reports, in CI
   * - ``bench-mend-8333``
     - 444af1c, 12 of 12 runs
     - taken out: ``make coverage-8333`` runs the bench itself at 8.333 ns, with coverage and mutants
   * - ``bench-mend-periods``
     - 429f63c, ``test=early_sync`` passes at 7.5 and 8.0 ns; the bench's own failures there
     - ``make bench-periods``, on the bench
   * - ``bench-mend-rel13``
     - 22151f0, 12 of 12 runs at 7.143 and 8.333 ns
     - ``make bench-rel13``, on the bench
   * - ``bench-mend-seeds``
     - 22151f0, mended 12 of 12 with each seed; locked fails ``test=early_sync`` alone
     - ``make bench-seeds``, on the bench and on the pre-mend bench
   * - ``bench-mend-gatesim``
     - 22151f0, ``test=early_sync`` passes on both netlists of F10's flow
     - taken out: sign-off's gate-level check runs all 12 runs on both netlists (F12: 24 of 24)
   * - ``bench-mend-gatesim-workload``
     - a193d8b, ``test=workload`` passes on both netlists of a rebuild of F10's layout
     - taken out, as above
   * - ``bench-mend-plants``
     - 1d3d19d, both plants fail ``test=early_sync`` on a check of the test
     - ``make bench-plants``, on the bench
   * - ``bench-mend-sweep``
     - 9ca091f, section Period sweep
     - ``make bench-sweep``, on the bench and on the pre-mend bench
   * - ``bench-mend-probe``
     - d48b74b, 35 trials without a quiet ring edge at 8.0 ns, none at 7.143 ns
     - ``make bench-probe``, on the bench
   * - ``bench-mend-table``
     - a193d8b, runs/v1-bench-mend-table.txt (written by scripts/bench_mend_table.py of that commit)
     - ``make bench-mend-table`` lists the reports of the targets above

Runs of the rewritten targets in a working copy of the project (the targets as at commit fe60c26, and
2efa3b0 for ``bench-premend-fault``; later commits change no target), on a machine busy with other runs:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - result
   * - ``bench-mend-record``
     - tb/galangal_tb.sv is the rebuilt pre-mend bench with tb/mends/early_sync_settle.patch, and nothing
       else; the rebuilt copy equals the bench of commit d5e989b byte for byte
   * - ``bench-mend-record-fault``
     - ``1 out of 2 hunks FAILED``; the damaged patch was refused, as it must be
   * - ``bench-premend``
     - SIGNOFF FAIL as required, 1,012 s: ``test=early_sync`` fails on 8 construction lines alone
       (``dump of channel 7 with nominal weight E not settled``, E = 0 to 7, at 8,790.692 ns), and the
       15 other bench items pass
   * - ``bench-premend-fault``
     - the cases where ``test=early_sync`` passes, fails on a check of the test, or comes with another
       failing run are refused, and the failing case is accepted
   * - ``bench-rel13``
     - 1,851 s: release 1.3's RTL, 12 of 12 runs at 7.143 ns and 12 of 12 at 8.333 ns
   * - ``bench-periods``
     - 1,860 s: ``test=early_sync`` passes at 7.5 and 8.0 ns; ``test=core_reset`` fails at 7.5 ns (the
       watchdog) and ``test=short_bursts,counter_clear,counter_saturation`` at 8.0 ns (its construction
       line), the bench's own failures of section Period sweep; the target ends 2 on them
   * - ``bench-plants``
     - both plants fail ``test=early_sync`` on checks of the test: ``beam_zero_dropped`` on ``beam
       channel 0 snapshot cycle 976: got (6373,-2693) expected (0,0)``, ``control_load_ignored`` on
       ``read of 802 returned 00000000, expected 00000001``
   * - ``bench-sweep``
     - the bench: 732 runs at 61 periods, 6 failed, every run passed at 55 periods; the six are those of
       section Period sweep (7.22, 7.40, 7.48, 7.50, 7.96 and 8.00 ns), with the same messages;
       the pre-mend bench: 49 failed, every run passed at 17 periods: ``test=early_sync`` at 43 periods
       (7.143 to 7.98 ns) and the same six; 2,509 s for both
   * - ``bench-probe``
     - at 8.0 ns 35 trials found no quiet ring edge and the run stopped on ``SHORT_BURSTS read took an
       event 30 cycles behind it``; at 7.143 ns none, and BENCH PASS
   * - ``bench-seeds``
     - not run after the rewrite; it takes six sign-off bench runs (about 90 minutes here). Its last run,
       at 22151f0 (section Seeds), found every mended run passing with each seed

Open and unchecked
------------------

- Resolved: the lock took the mend, and run F12 signed release 2.0 off with the grade's own bench,
  coverage, mutant and gate-level checks passing.
- ``make bench-mend-record``, its fault case and ``make bench-premend-fault`` run in CI. The
  pre-mend, seeds, periods, release 1.3, plant, sweep and probe targets do not: each sign-off target
  builds its simulator again (about 10 minutes), and the sweep takes 14 minutes.
- With the mend, ``test=early_sync`` passed at 61 periods from 7.143 to 8.333 ns in the project's
  simulator and at 7.143, 7.5, 8.0 and 8.333 ns in sign-off's. That no dump can read an unsettled weight
  between the sampled periods rests on the argument in section The mend.
- The locked bench has six period-dependent failures of its own outside ``test=early_sync`` (section
  Period sweep), at 7.22, 7.40, 7.48, 7.50, 7.96 and 8.00 ns. Neither grade runs at those periods and
  the mend does not touch them. They stay weaknesses of the locked bench. The one at 8.0 ns is traced to
  ``quiet_ring_edge`` returning -1.0 (``make bench-probe``).
- The ``u_ref.old_power`` survivor rests on the proof of run M1, and ``u_engine.tag_for_d`` on the
  two-part proof of ``make prove-tag-for-d`` (design review, section Mutants that change no output).
