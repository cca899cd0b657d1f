F13: release 2.1, three faults of release 2.0 repaired
=====================================================

Release 2.1 is release 2.0 with three faults repaired that releases 1.3 and 2.0 share in the same RTL:
the applied store's write schedule under bursts of three snapshots, and two reset crossings. It is a
new base layout with the spare ECO on top, at 140 MHz. Trials L1 to L10 closed that layout, F13 is
the release run, and F14 repeats it after a correction to a project check.

The faults
----------

1. A write pair started only where the current and the next cycle were free of applied-store reads. A
   train of three-snapshot bursts reads in two of every three cycles, so no pair started for as long as
   the train lasted: a probe of a dumped channel 139 cycles after the dump still used the old weights,
   and a second update met the full buffer and was dropped. ``make check-applied-fault`` shows both on
   release 2.0's applied store, with two and three engine lanes:

   .. code-block:: text

      APPLIED FAIL case A: channel 10 probe at cycle 1105, 139 cycles after the dump burst, used the old weights
      APPLIED FAIL case B: UPDATE_DROPS read 1 after the train, expected 0
      APPLIED FAIL case B: channel 50 burst after the train at cycle 1381, 248 cycles after the dump burst, used the old weights

2. ``fifo_core_rst_n`` was ``reset_sync(clk, rst_n & ring_rst_n)``, so a ring reset cleared the executor
   asynchronously to ``clk`` while ``THRESHOLD``, ``BLOCK_LENGTH``, ``weights_loaded``, the counter clears
   and the nominal macros sampled its outputs in the same cycle.
3. ``fifo_ring_rst_n`` was ``reset_sync(ring_clk, rst_n & ring_rst_n)``, so a core reset cleared the
   ring ends of the FIFOs, the held response and the core-ready synchronizer asynchronously to
   ``ring_clk`` while ``ring_out_valid`` and ``ring_out_data`` sampled them.

Faults 2 and 3 cannot be seen in a simulation without delays. ``make check-reset-domains-fault`` finds
them in the structure of release 2.0's RTL: 56 failing register pairs, among them

.. code-block:: text

   FAIL    u_regs.cmd_valid -> u_regs.threshold  clk  lacks ring_rst_n  (...)
   FAIL    u_regs.cmd_data[31:0] -> u_regs.block_length  clk  lacks ring_rst_n  (...)
   FAIL    u_regs.nom_req_valid -> u_nom.u_nom_mem0.u_macro  clk  lacks ring_rst_n  (...)
   FAIL    u_ring.held_valid -> u_ring.ring_out_valid  ring_clk  lacks rst_n  (D)
   FAIL    u_cdc.u_req_fifo.wr_gray[3:0] -> u_ring.ring_out_data[47:0]  ring_clk  lacks rst_n  (D)

The repairs
-----------

- Applied store (commit 17dc228). Each write of a pair takes any cycle without a read, and the second
  may also go in the word-1 read of a burst of the buffer's channel, which the macros read through. A
  burst that reads word 0 after the first write so gets the new word 1 too, and every burst still reads
  the old or the new weights whole.
- Resets (commits df56189 and 46c73b4). ``reset_cross`` takes the other domain's reset through a
  catch flop and two flops of its own clock. The executor and the ``clk`` ends take a ring reset at the
  second ``clk`` edge. The ring ends and the held response take either reset at the second ``ring_clk``
  edge, because the request FIFO's words, which a ring reset must not change while the ``clk`` end may
  read them, are now cleared with the ``clk`` end and written from the ring end's pointer and
  ``req_ready``. The ring stage registers the word it sends in normal operation and the word it sends
  during a core reset, and ``u_ring.core_up``, fed by ``core_catch``, chooses between them from the
  first ``ring_clk`` edge after ``rst_n`` falls, so refusals start there, as the locked bench requires,
  and no word leaves as a mix. The ``clk`` end and the core-ready flag leave reset only once
  ``ring_reset_done`` shows the ring end's own reset since the last reset.

The first design of the reset repair cleared the ring ends by the ring reset at once. The reset-domain
check then failed on ``u_cdc.ready_stage2``, ``u_req_fifo.wr_gray`` and its pointer synchronizer into the
enables of the request FIFO's words: as the write pointer cleared, word 0 could be written while the
``clk`` end still read it. The ring end now takes the ring reset at its edges too.

The CI run on commit 80d9674 caught 19 of 20 control mutants, with ``u_ring.core_up_last`` stuck at 1 a
survivor. The directed ring bench written for it (``make check-ring-reset``) failed on that commit in
its own right: after a core-reset pulse of 2 to 5 ns that no ring edge saw, the ``clk`` end left reset
about 21 ns later, before the ring end's reset at the second ring edge, and ran words that its own reset
had cleared (a write of 0 to nominal weight 0x000) and stale copies of earlier reads (4 or 5 extra
responses):

.. code-block:: text

   ring_reset pulse 12 ns + 2 ns: 94 edges, 16 taken, 5 refused, 9 responses, 6 errors

``ring_reset_done`` (commit 46c73b4) holds the ``clk`` end until the ring end's reset. After such a
pulse the first request is now taken at the sixth ring edge, one later than after a longer reset, which
the interface states. ``check-ring-reset-fault`` requires the copy with ``core_up_last`` stuck at 1 to
fail at the second edge after a fall.

With the RTL of commit 46c73b4 the locked bench passes all 12 runs at 7.143 ns (sign-off's bench check
alone, 16 of 16 items, 841 s), and ``check-applied``, ``check-reset-domains`` and ``check-ring-reset``
pass.

Layout trials
-------------

Each trial is ``make ecos THREADS=8`` in the working tree, about 12 minutes from synthesis, with
sign-off's ``--only slack`` or ``slack,clocks`` on its base and hand-off where noted.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - trial
     - change
     - flow setup at slow (ns)
     - result
   * - L1
     - the first reset repair, before the ring end took the ring reset at its edges
     - +0.005
     - sign-off on the hand-off -0.020 ns (``u_beam.s5_data[49]`` to ``u_beam.s6_sum_re[1][17]``), the
       reads of ``u_app_mem1`` into the weight register at -0.000 to +0.004 ns
   * - L2
     - the RTL of commit df56189
     - +0.134 after routing
     - stopped in the final stage: ``clknet_3_0__f_clk`` wholly on Metal1 to Metal3 (55 shapes beyond
       the pin reach), after the router's antenna cure routed it again on other layers
   * - L3
     - ``mend_clock_layers`` in the route stage's session
     - not reached
     - the second route in that session kept the net off its layers
   * - L4
     - the mend at the start of the final stage (commit 7b8e4ea)
     - +0.138
     - clock layers 0, antennas 0, one diode added; sign-off base setup +0.129 ns at slow, hold +0.074 ns
       at fast, hand-off +0.128 and +0.074 ns, clocks and crossings passed
   * - L5
     - the clear of the request FIFO's words constrained ``-through`` the bypass mux, for the view writer
     - +0.083
     - 41,590 cells after synthesis against 41,437, sign-off base setup +0.081 ns, under the 0.10 ns bar;
       taken back
   * - L6
     - L4's constraints, and the view writer pairs joined exceptions (commit 286f959)
     - +0.138
     - L4 again (609 clock trunks, 3,515.1 um of access wire, the same slacks); run F13 was started on it
       and stopped when the ring bench failed
   * - L7
     - ``ring_reset_done`` (commit 46c73b4 without its constraint)
     - -0.102
     - hold -0.664 ns at slow from the flag into the ``clk``-side chains, timed against ``clk``
   * - L8
     - the flag bounded by 7.0 ns into ``clk`` without hold
     - +0.082
     - sign-off base setup +0.073 ns (``u_cov.step[8]`` into ``u_cov.g_bank[2].wdata[63]``, an x1 buffer
       of 0.96 ns on its way), under the bar
   * - L9
     - the repairs' area-for-period trade-off raised (commit 14c84fb)
     - +0.100
     - sign-off base setup +0.085 ns: ``s6_sum_im[1][1]`` into ``beam_data[15]``, an x1 NOR driving 103 fF
       with a 1.32 ns edge
   * - L10
     - slews held under 0.8 ns by the repair on the global routes (commit e55c67c)
     - +0.116
     - sign-off base setup +0.107 ns at slow, hold +0.068 ns at fast, clocks passed; hand-off +0.107 and
       +0.068 ns, electrical passed; run F13 rebuilds this layout

The run
-------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` in a clean clone of commit e55c67c at /work/rel21,
beside the locked specification, with an empty build folder and an empty ``HOME``. The flow rebuilt L10's
DEFs byte for byte (pnr/final.def 61ce998f..., eco/spare_cells/final.def cd709a1b...). A CI run of the
tests beside it made the run longer; ``make signoff`` ended after 7,877 s. An earlier start of F13 at
commit 80d9674 (L6's layout) was stopped after 40 minutes without a verdict when the ring bench failed,
and none of its output is used.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 2297 s
   PASS  lvs          11 of 11 items passed, 2779 s
   PASS  coverage     3 of 3 items passed, 3953 s
   PASS  bench        16 of 16 items passed, 3955 s
   PASS  gatesim      24 of 24 items passed, 4437 s
   PASS  mutants      2 of 2 items passed, 4692 s
           note: survivor 2 (all): rtl/ref_power.sv:161: u_ref.old_power is never reset
           note: survivor 13 (all): rtl/ring_cdc.sv:91: u_cdc.fifo_rst_n stuck at 1 in 'fifo_rst_n & core_hold_n', in the logic of u_cdc.core_ready_in_n
           note: survivor 106 (control): rtl/ring_node.sv:155: u_ring.core_up_last stuck at 1 in 'core_up & core_up_last', in the logic of u_ring.ring_out_valid
   PASS  rtl          7 of 7 items passed, 5404 s
   SIGNOFF PASS galangal_rfi_140: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=47.374 period_ns=7.143 setup_slack_ns=0.10664 hold_slack_ns=0.068125 ...
   figures: power_mw=47.364 period_ns=7.143 setup_slack_ns=0.10704 hold_slack_ns=0.068119   (the base's own run)
   flow timing: PASS
   scan shift: PASS, 8 chains, 7438 flops, 1980 shifts at 50 ns, 9 s (0 faults)
   reset domains: netlist build/eco/spare_cells/final.v ... result: PASS
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0 (24 s)
   eco timing: PASS
   lef diff: 6 section layers differ; 0 of 536 pins differ, header unchanged
   check sdc func at slow: FAIL (1 faults) ... FAIL exception count of set_false_path -hold: 8 in the constraints, 6 written
   REL e55c67c rel21 rc=2 in 7877 s

Mutants: "93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)" and "95 %
(at least 70), 19 of 20 caught". Coverage: 99.442% of lines (1,070 of 1,076) and 98.645% of branches (364
of 369). Survivor 2 is proved equivalent (run M1). Survivor 106 is killed by ``make check-ring-reset-fault``
and survivor 13, the same as the design in functional mode, by ``make check-test-mode-ready-fault``; both
run in CI.

``make signoff`` ended 2 because ``check-views-sdc`` counted exceptions by command: the SDC writer joins
exceptions that differ only in their -from objects, so the clear of the request FIFO's words and
``ring_reset_done`` were written on the lines of the FIFO words' own exceptions. Commit bba530d counts such a
line once for each constraint whose -from objects it holds. On F13's build, ``make check-views
check-views-fault`` then passed (six SDC files, 14 and 12 exceptions, every fault case failing for its
own fault). Every other project check of the call passed.

Run F14
-------

The same call in a clean clone of commit 373f75a at /work/rel22, which holds release 2.1's RTL,
constraints and flow of commit e55c67c with the corrected ``check-views-sdc``. The flow rebuilt the same
DEFs (pnr/final.def 61ce998f..., eco/spare_cells/final.def cd709a1b...), sign-off gave the same figures
and runs/signoff.csv came out unchanged. ``make signoff`` ended 0 after 7,378 s, with a CI run beside it
for part of that time.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 2002 s
   PASS  slack        42 of 42 items passed, 2166 s
   PASS  coverage     3 of 3 items passed, 2591 s
   PASS  gatesim      24 of 24 items passed, 3856 s
   PASS  mutants      2 of 2 items passed, 4125 s
   PASS  drc          3 of 3 items passed, 6133 s
   SIGNOFF PASS galangal_rfi_140: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=47.374 period_ns=7.143 setup_slack_ns=0.10664 hold_slack_ns=0.068125 ...
   figures: power_mw=47.364 period_ns=7.143 setup_slack_ns=0.10704 hold_slack_ns=0.068119   (the base's own run)
   check sdc func at slow: PASS (0 faults), clocks clk ring_clk, 2 case values, 14 exceptions, ...
   check views: PASS (0 faults)
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0 (13 s)
   lef diff: 6 section layers differ; 0 of 536 pins differ, header unchanged
   REL 373f75a rel22 rc=0 in 7378 s

The mutant check printed the same 28 of 30 and 19 of 20 with the same three survivors, and coverage the
same 99.442% and 98.645%. The reset-domain check on the hand-off's netlist passed again.

Release 2.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.0 (F12)
     - release 2.1 (F13)
   * - setup slack at slow, typical, fast
     - +0.113, +1.782, +2.385 ns
     - +0.107, +2.019, +2.512 ns
   * - hold slack at slow, typical, fast
     - +0.234, +0.136, +0.067 ns
     - +0.218, +0.136, +0.068 ns
   * - clk insertion, skew with the macros at slow; leads
     - 1.942, 0.588 ns; 0.344 to 0.431 ns
     - 1.820, 0.590 ns; 0.340 to 0.425 ns
   * - cells after synthesis, placed with the spares, cell area
     - 41,355; 54,402; 935,855 um2
     - 41,231; 55,690; 950,686 um2
   * - wire length
     - 3,835,988 um
     - 3,739,940 um
   * - power on the workload
     - 47.15 mW
     - 47.37 mW (clock 8.00, registers 19.94, logic 14.92, macros 4.52 mW)
   * - static IR drop
     - 0.22% (2.68 mV)
     - 0.18% (2.19 mV)
   * - coverage: lines, branches
     - 99.41%, 98.56%
     - 99.44%, 98.65%
   * - mutants caught: all, control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Not run for release 2.1: ``make bench-seeds``, ``bench-sweep`` and the other targets of run V1, and the
survivor proofs (their mutants are those of release 2.0, whose units the repairs did not touch). The
interface's timing figures are measured on release 2.1's RTL by ``make check-interface-timing`` (commit
aa0735a, tests/timing), and every figure matches at both lane counts.
