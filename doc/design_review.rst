==========================
Galangal-RFI design review
==========================

The plan was reviewed before design work by reviewers who had no part in it. R1 to R8 are the findings of the first review. S1 to S5 come from a second review of the plan with those fixes, and each of them held against it. The fixes of R1 to S5 are part of the Galangal-RFI specification and the Galangal-RFI interface.

E1 to E5 come from a review of the release 1.1 plan, which adds spare cells, from the side of the sign-off checks, the rules and the budgets. The first plan for that release laid out the base again with the spares. It was replaced by a placement ECO on the routed layout of release 1.0. The fixes of E1 to E5 are part of the Galangal-RFI specification, section Spare cells, and the Galangal-RFI integration notes, section Spare cells.

P1 to P5 come from a review of the release 1.2 plan, which lowers the block's power on the workload with the function, the port cycle timing, the outline, the macros and all targets of release 1.1 unchanged. Release 1.2 has a new base layout from changed RTL and flow, and the spare ECO on top of it. The release 1.2 sign-off run is run F6 (the release 1.2 record).

Bench runs are named by their plusargs (``test=...``). Model tests are in ``model/test_model.py``. Sign-off checks named in R1 to S5 were run in run F1, and those named in E1 to E5 in the release 1.1 run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A block of 4 bursts with C_e = 320 and W_e = 1000 is never shifted, so alpha = 3.125 saturates at 0.5 and W' is 840 where 0 is exact (a null of about 1.5 dB). A format wide enough for that case leaves 5 fraction bits and misses long blocks by hundreds of steps.
     - high
     - Normalize both ways so that the largest part lies in [2^14, 2^15]. Alpha then fits sign and 17 fraction bits.
     - ``test_one_burst_block_reaches_null``, ``test_long_block_reaches_null``, ``test_small_signature_reaches_null``, ``test_normalization_both_ways``, ``test=blocks``, ``test=model_vectors``
   * - R2
     - Back-to-back hop-0 writes overrun a single holding word that stays busy for 3 to 6 ring cycles, and read responses find no slot while the ring streams.
     - high
     - Asynchronous FIFOs of eight words with Gray pointers in both directions. A request that finds its FIFO full or the core in reset becomes a refused word.
     - ``test=ring_stream``, ``test=core_reset``, ``test=ring_reset``
   * - R3
     - The engine nulls sum conj(W'_e)·x_e, but the beam was sum W'_e·x_e. With c = (1, j) and W = (1, 0) the interferer is not suppressed at all.
     - high
     - The beam is y = sum conj(W_e)·x_e, stated at the interface and used by the engine's derivation.
     - ``test=null``, ``test_pure_interferer_null_after_one_block``
   * - R4
     - Counting blocks per channel needs 256 counters of 16 bits, 4,096 flops and about 0.35 mm^2 beyond the estimate.
     - medium
     - One round counter for all channels. A block is ``BLOCK_LENGTH`` rounds, and ``snap_sync`` ends it early.
     - ``test=blocks``, ``test_block_length_counts_rounds``
   * - R5
     - ``rst_n`` released at snapshot 7 of a burst makes count-framed bursts mix two channels for ever, so 7 of every 16 beam samples use the wrong weights.
     - high
     - A burst starts at the first valid snapshot after reset and at every channel change. A burst shorter than 16 is not integrated and is counted.
     - ``test=core_reset``, ``test=short_bursts``, ``test_short_burst_not_integrated``
   * - R6
     - The nominal store is random after power-up, and a sync soon after reset applies weights computed from random words, with ``beam_valid`` high, for a whole block.
     - medium
     - ``weights_loaded`` in ``CONTROL``, cleared by the core reset. While it is 0 no update is written and the beam stays zero.
     - ``test=early_sync``, ``test_weights_loaded_sampled_at_dump``, gate-level bench runs on the synthesized and final netlists from three random initial states and from all ones (sign-off gatesim check, run F1)
   * - R7
     - A clock gate that drives 192 flops feeds about 24 leaf buffers, yet the net into it counted as a leaf net and could route on Metal1 to Metal3. A ``ring_clk`` pin on Metal2 broke the same rule.
     - high
     - A leaf net has only register or macro clock pins as loads, and gates are tree cells. Every other clock net, both clock ports included, routes on Metal4 and Metal5, and both clock pins are on Metal4.
     - rule report on the routed database (run F1: 0 violations of each rule)
   * - R8
     - With 1% drop in the chip's TopMetal2 grid, a block that passes at 2.9% leaves its cells at 3.9%.
     - medium
     - The block's own drop is held to 3% from its TopMetal1 pins, with feed points at the chip's TopMetal2 crossings. The integration notes state that the chip's drop comes on top.
     - ir check at sign-off with those feed points (run F1: 0.28% worst rail)
   * - S1
     - With full-scale nominal weights (W_e = 2047 + 2047j) and c_e = 16384 for e < 7 and −16384 for e = 7, V_7 is 3582 per part. Saturating each weight alone leaves an interferer response of 1,537 per part.
     - high
     - A common weight shift s of 0 to 2, stored in bits 49:48 of the applied words and undone in the beamformer.
     - ``test=saturation``, ``test=model_vectors``, ``test_full_scale_weights_use_common_shift``, ``test_weight_shift_boundaries``
   * - S2
     - A reset of one domain cleared only its own side of the Gray-pointer FIFOs, so the other side saw stale pointers and replayed old requests.
     - high
     - Either reset clears both ends of both FIFOs, through each domain's synchronizer, and hop-0 requests are refused until both ends are released.
     - ``test=core_reset``, ``test=ring_reset``
   * - S3
     - A channel whose first burst of a block came after the block's first round was never dumped, so its weights never changed.
     - high
     - A per-channel ``this_block`` bit, cleared at every block start. A channel's first well-formed burst of a block dumps and replaces in any round.
     - ``test=blocks``, ``test_late_channel_dumps_in_later_round``
   * - S4
     - All four blocks answered with the same response word, so the master could not tell which block had sent it.
     - medium
     - Responses and refused words leave with hop 0, and every later block increments the hop.
     - ``test=ring_stream``
   * - S5
     - ``weights_loaded`` was checked when the result was written, so a dump that read the nominal store before the weights were loaded could still be written.
     - medium
     - ``weights_loaded`` is sampled at the dump's first nominal read and carried with the dump. If it is 0, nothing is written and no valid bit changes.
     - ``test=early_sync``, ``test_weights_loaded_sampled_at_dump``
   * - E1
     - Spare scan flops with clock, reset and inputs tied are added after the chains are stitched. The stitch takes every cell with ``SCD`` and ``SCE`` for a scan flop, traces its clock to a tie cell and stops, and the floorplan and scan check finds about 180 flops in no chain and off ``scan_en`` and fails.
     - high
     - The prefix ``spare_`` marks every spare cell. The stitch, the floorplan and scan check and the scan shift simulation skip it and print the count, and the spare check holds every cell with the prefix to the spare list with its inputs tied.
     - the spare check and its six damaged copies, the floorplan and scan check and the scan shift simulation passing on the release 1.1 layout (204 spare flops skipped)
   * - E2
     - A metal-only ECO that reroutes a net to a spare 190 um away breaks the antenna rule. The flow's antenna repair adds diodes and legalizes their neighbours, so a ``[frozen]`` check of the base layers fails.
     - high
     - Two antenna diodes in every group. A metal-only ECO repairs antennas by routing or with those diodes, never with new cells. The spare ECO places cells in free sites only and moves no cell.
     - sign-off of the spare ECO with placement frozen, no cell of release 1.0 moved
   * - E3
     - The work item asked for spares within 150 um, and the plan's grid reaches 189.5 um at its worst point, so a check at "the stated distance" would hold neither figure.
     - medium
     - One figure, 200 um Manhattan from every standard cell to the centre of a group, stated in the specification and used by the spare check.
     - the spare check on the final layout (worst 194.6 um) and its far-cell damaged copy
   * - E4
     - One tie cell for each tied pin makes a group 75 cells and 700 um^2 (7.2% of the cell area). One tie for a group would drive about 50 pins, over the fanout limit of 8.
     - medium
     - Ties of at most eight pins, seven a group, so a group is 32 cells and 384.7 um^2, and the spares 4.29% of the cell area.
     - the spare check's tie count, sign-off's fanout check (electrical)
   * - E5
     - The requirements have ``make signoff`` rebuild the ECOs too, but the plan kept a drill ECO out of it. An ECO signed off under the level's name would also empty the release's report folder and overwrite its rows in the run table.
     - medium
     - No drill. The spare insertion is the delivered ECO. ``make signoff`` rebuilds the base and every ECO, signs off the last one in an output folder of its own (build/signoff/galangal_rfi.spare_cells), and only that run is recorded.
     - the release 1.1 run from a clean clone
   * - P1
     - An added pipeline stage in the beamformer, to place registers or balance the adder trees, makes the beam latency 8 cycles, and the locked testbench checks exactly 7 (``BEAM_LATENCY``). Sign-off counts no glitch power, so balanced trees gain 0 mW there, and the stage adds some 270 product registers that no gate stops.
     - high
     - No stage is added to or removed from the path from snapshot to beam in release 1.2.
     - every run of the locked testbench on the release 1.2 RTL and netlists
   * - P2
     - Spare sites were planned for the grid and gap groups only. The 12 cover groups of release 1.1 exist because the logic strip under the reference memory lies 257 um from the nearest grid point, and without reserved sites they would again fall between the base layout's wires and make the router jog its nets. Gap groups sit at the centre of their cells, which is not known before placement, so their sites cannot be reserved as planned.
     - medium
     - Sites for every group, the cover groups included, are reserved at fixed points in the base floorplan, with Metal1 and Metal2 kept clear over them.
     - the spare check (40 x 40 um box, 200 um reach, with its fault case) and the spare site check on the placed base, and the ``[frozen]`` table of run F6: 679 nets routed, exactly the ECO's 679 new tie nets, every group within 24 x 19 um, worst reach 185.0 um
   * - P3
     - Sign-off needs a setup slack of at least +0.10 ns at the slow corner. The flow can read up to 50 ps above sign-off, and the spare ECO moves setup by about 5 ps, so recovery that stops at the flow's own setup margin of 0.1 ns can leave sign-off at +0.07 ns.
     - medium
     - The flow repairs setup to a margin of 0.2 ns at every stage and runs no power recovery, so that its final setup covers the difference between the flow and sign-off and the ECO's shift (about +0.16 ns in the flow's view). Recovery was tried: with a margin of 0.35 ns on the global routes it took the path from ``u_cov.step`` to ``u_cov.g_bank[1].wdata`` to -0.007 ns after detailed routing (trial T8 in the release 1.2 record), for about 0.2 mW.
     - the goal ``setup_slack_ns`` of at least +0.10 ns in the hand-off's sign-off configuration (+0.371 ns in run F6), and the table of flow against sign-off timing in the release 1.2 record (func slow setup +0.349 ns in the flow against +0.371 ns)
   * - P4
     - Skew at the slow corner is 0.541 ns against 0.6 ns, counted from the earliest macro clock pin, and most of it is the macro clock lead. A clock tree change that makes the latest register 60 ps later breaks the limit, and cutting the lead instead adds delay cells on about 780 macro inputs.
     - medium
     - The skew budget is stated as the macro clock lead plus the register spread. The lead of 0.3 to 0.5 ns is kept, and every clock tree change reports skew with the macros and the insertion delay at the slow corner.
     - the clock report at three corners in every run of release 1.2 (run F6: skew 0.495 ns at slow, 0.395 ns of it lead, leads 0.319 to 0.395 ns, insertion 1.860 ns)
   * - P5
     - The target of 10% less power was set before the breakdown was known. Several levers cannot act on the locked workload (block length 1, the engine at full rate, random through-bus data, no glitch power counted). The via resistance fix was counted as a gain, though it costs power, and a breakdown taken from sign-off's own table of instances agrees with its total by construction, so it checks nothing.
     - medium
     - The breakdown is taken from sign-off's power report, with an estimated gain on the locked workload for each row. The target is 40.0 mW, or the sum of the estimates where that is less, and never looser than 42.3 mW. The via resistance fix is counted as a cost, and the flow's own power estimate is compared with sign-off's on the same layout.
     - the power breakdown record (run B1), and the goal on ``power_mw`` of at most 40.81 mW in run F6 (40.21 mW)

Three smaller points of the same review were taken. Spare flops carry no ``dont_touch``, because it would stop the clock tree builder on them. A spare flop used later takes its clock through a spare sg13g2_buf_4 where the nearest leaf net already has eight sinks. The ECO's own targets (setup and hold slack within 10 ps of release 1.0, no cell moved or resized) stand as goals in its sign-off configuration.

Q1 to Q5 come from a review of the first plan for release 1.3, which cleared the status counters by a write and added the bypass counter, both made in metal on the spares of release 1.2. The fixes are part of the Galangal-RFI specification (sections Status counters, Clocks and Spare cells) and the Galangal-RFI interface (section Status counters). The directed bench runs of release 1.3 are added by the bench patch of the ECO and run inside four runs of the base (eco/status_counters/tests.txt). The sign-off checks named below are those of the release 1.3 configuration, on the patched design and the layout of the ECO stage ``status_counters``, and the project's own checks of that layout. The sign-off run that covers them is the release 1.3 sign-off run F8 (commit b1b58f7), in which all of them passed (run record E1 to E10, F7 and F8). ``make signoff`` runs all of them, the digest fault case, the mask list and its fault case included.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - Q1
     - A new counter flop clocked from the nearest leaf with room (near the executor ``cmd_clk`` or a gated register leaf) sees no edge while the ring is idle. With every dump bypassed and no ring traffic for 1 ms, 7,500 events are missed and a read of 0x805 returns 0. A gated counter in the patched RTL could not be mapped, because the spares hold no clock gate.
     - high
     - ``BYPASSED_UPDATES`` is ungated and holds through D in the patched RTL and in the layout, each flop on an ungated ``clk`` leaf with room whose sinks are registers alone, since a leaf of a clock gate or a macro is balanced early (about 0.1 mW by estimate). Its select is decoded from the command address, so no select flop is needed.
     - ``test=bypass_idle``, ``test_bypassed_dumps_counted``, sign-off's equiv and rtl checks of the ECO netlist against the patched RTL, sign-off's clocks check and the project's clock report (skew with the macros under 0.6 ns)
   * - Q2
     - ``SHORT_BURSTS`` and ``UPDATE_DROPS`` sit behind gates enabled by their event. A clear that reaches only D gets no edge in a cycle without an event, so a read after a clear still returns the old count, and at 0xFFFF a clear that meets an event leaves 0xFFFF instead of 1.
     - high
     - The clear drives each gate's enable as well as D. In the layout the drops gate's clear enters its test enable (``SCE``), which the gate ORs with its enable.
     - ``test=counter_clear``, ``test=counter_saturation``, ``test_counters_saturate``, ``test_event_in_read_cycle_stays_counted``, sign-off's equiv check
   * - Q3
     - A clear by a write after the read loses the events between them. The write executes at least one ``ring_clk`` period (4.8 ``clk`` cycles) after the read, so at one bypassed dump in 16 cycles about a third of back-to-back polls lose an event.
     - medium
     - Clear on read: the read that puts the value into the response clears the counter in the same cycle, and an event in that cycle leaves 1. Writes stay ignored. The documents state that a ring reset drops the count of a read whose response has not left.
     - ``test=counter_polling``, ``test=counter_clear``, ``test=counter_resets``, ``test_counters_clear_on_read``, ``test_event_in_read_cycle_stays_counted``, ``test_counter_writes_ignored_and_resets``, ``test_release_1_2_counters_hold``, sign-off's bench check on the patched design
   * - Q4
     - The spare check held every spare to its ties, and the scan stitch, the scan checks and the shift simulation skipped spare names. Used spares keep their names, so the spare check would fail on every used cell and the shift simulation would miss the 16 new chain flops.
     - medium
     - The ECO writes the spares it used with their function and the net of each pin. The spare check holds the unused spares to their ties and the used ones to that list, and the scan checks and the shift simulation take the used flops as chain members.
     - ``make check-spares`` with ``check-spares-fault`` (changed-used-pin, dropped-used-row), ``check-floorplan-final-fault`` (dropped-used), ``scan-sim`` with ``scan-sim-fault`` (swap-used), sign-off's frozen check (a renamed spare would count as removed)
   * - Q5
     - No layout is committed, so the ``[frozen]`` start and the mask list would both come from the same run's rebuild of release 1.2. A changed tool or kit file that moved one via of the rebuilt base would pass against itself, and the metal masks would not fit the base layers already made.
     - medium
     - The release 1.2 base is fixed by committed text digests (eco/status_counters/base.digest, each layer of the hand-off GDS and the DEF's components). The ECO stage stops when its start differs, and the mask list is computed against the digests.
     - ``make base-digest-check`` in the ECO stage with ``base-digest-check-fault``, ``make mask-list`` with ``mask-list-fault``, sign-off's frozen check against the release 1.2 hand-off

G1 to G5 come from a review of the first plan for release 2.0, a 150 MHz grade with the macros clocked about 1.0 ns early, and G6 from run F10. The fixes made the grade 140 MHz and are part of the Galangal-RFI specification (sections Memories, Update engine, Clocks and Budgets). The sign-off checks named below are those of the configuration ``galangal_rfi_140`` on the layout of the spare ECO, and the project's own checks of that layout. The layout trial that first showed each figure is trial T1 (the release 2.0 run record). The release run F12 (commit fe60c26, SIGNOFF PASS) ran every check named below, and each passed: slack at every corner (worst setup +0.113 ns at slow, on a read of ``u_cov_mem1`` and on the G2 path alike), the exceptions check (no multicycle path), the project's clock report at three corners (skew 0.588 ns at slow with the macros, insertion 1.942 ns), the gate-level simulation of all 12 runs on both netlists, and every bench run at 7.143 ns. F12's layout is byte for byte that of run F10, which ran the same checks with the locked bench of its time. The engine directed run and the divider proof run in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.3's worst read, ``u_app_mem1`` ``A_DOUT[45]`` to ``u_app.word0_capture1[45]``, takes about 8.05 ns at slow with a lead of about 0.33 ns. At 6.667 ns it needs a lead of about 1.75 ns, which puts the mean register arrival over the 2.7 ns insertion limit.
     - high
     - The grade is 140 MHz (7.143 ns), set by the reads. Every register that a macro output feeds is fixed before placement in the rows at the output's pin, the read net is kept free of buffers until placement ends, and each macro clock pin has a driver at the pin, since a slow edge there lengthens the read. The leads stay within 0.3 to 0.5 ns. Each read path was measured at the first placement (run record, section Macro reads). From trial T7 on, the read nets stay free of buffers through the timing repairs as well, and each capture clock net whose reads have under 0.25 ns at the global route takes a delay cell, up to 0.03 ns short of the latest register, so that the skew with the macros does not grow (run record, section Trials T6 and T7).
     - ``make place`` (``capture registers`` lines), the path classes of each stage (``scripts/path_classes.py``), sign-off's slack check at slow and the project's clock report at three corners (skew with the macros, insertion, each macro's lead)
   * - G2
     - The weight register loads word 1 straight from the applied macros, so it is a capture register. Moving it beside the beamformer's products puts about 1 mm of wire into a read path that already misses, and the beam latency of exactly 7 leaves no stage to add.
     - high
     - ``w_weights`` is fixed at the applied macros' pins with ``word0_capture``, and the placer puts the products and first adder levels beside it. No stage is added. From trial T7 on, each capture register whose output load passes 60 fF drives it through a buffer at the register, since the x1 flop took 1.15 ns to drive the 186 fF of ``w_weights[167]``.
     - sign-off's slack check at slow on the reads and on stage 6, every bench run (beam latency 7)
   * - G3
     - The divider does two restoring steps per cycle. Split into one step per cycle it needs about 20 cycles a dump, and at block length 1 a dump comes every 16 cycles.
     - high
     - The divider keeps two quotient bits per cycle in nine cycles, with the second step's difference formed for both outcomes of the first (4r − D beside 4r − 3D), so the step is one subtraction deep. The engine keeps its cycle count, and no bound of the bench moves.
     - ``make prove-divider`` (equal to release 1.3's serial steps) with ``prove-divider-fault``, ``make check-engine`` (one dump every 16 cycles, the reference and large vectors, 53 cycles to ``upd_valid``) with its two fault cases, ``test=workload`` and ``test=model_vectors`` at 7.143 ns, sign-off's gate-level simulation
   * - G4
     - Counting skew among the registers alone would report 0.2 ns where the same tree reads 1.2 to 1.9 ns from the earliest macro clock pin, so the grade would pass by changing the measure.
     - medium
     - Skew is counted from the earliest macro clock pin to the latest register, at most 0.6 ns at every corner, and the lead is limited to what that leaves.
     - the project's clock report at slow, typical and fast (``make clock-report``), the flow's ``clocks:`` line after each stage
   * - G5
     - The two-cycle fallback of a read rested on a testbench assertion, but the testbench is locked.
     - medium
     - No macro takes a two-cycle read in release 2.0, because every read meets one cycle with the capture registers at the pins, so no multicycle path and no wrapper assertion were added. A macro that needed one would get the rule (no access in the cycle after such a read) as an assertion in its wrapper's RTL and the reason above the exception in the SDC.
     - sign-off's exceptions check (no multicycle path in either mode) and slack check (every read met in one cycle)
   * - G6
     - ``test=early_sync`` writes CONTROL straight behind ``load_nominal(0, 8, 0)`` under background traffic. At 7.143 ns a dump of channel 7 falls after CONTROL's write is accepted and before the bench counts channel 7's nominal writes as settled (1,000 ns, or a confirming read), so the run stops on eight test-construction lines at 8,790.692 ns. Release 1.3's RTL fails it the same way at 7.143 ns. ``test=workload`` has the same order behind ``load_nominal(0, 256, 0)``.
     - high
     - A confirming read (``ring_sync``) between the nominal writes and the CONTROL write in both tests, proposed as tb/mends/early_sync_settle.patch and taken by the locked testbench for release 2.0 exactly as proposed. No check, bound, expected value or model call changes (run record V1). tb/galangal_tb.sv equals the locked bench with the mend, and the patch is kept as the record of the change.
     - Closing runs: the release run F12 (commit fe60c26, clean clone, the locked bench with the mend) ended with SIGNOFF PASS under ``galangal_rfi_140``: all 12 bench runs pass at 7.143 ns, ``test=early_sync`` among them, coverage 99.41% of lines and 98.56% of branches, mutants 29 of 30 and 19 of 20 in control logic, and the 24 gate-level runs on the synthesized and final netlists. ``make check-bench`` runs the bench, coverage and mutants at 7.143 ns in CI, with ``make bench-mend-record`` (the bench is the pre-mend bench with exactly the patch) and its fault case. ``make bench-premend`` (commit fe60c26) rebuilt the pre-mend bench by reversing the patch and reproduced the failing case: ``test=early_sync`` fails on its eight construction lines at 8,790.692 ns and every other bench item passes. The evidence before the lock took the mend is in run V1 (release 1.3's RTL, three further seeds, 61 periods, gate-level runs and planted faults). The sweep's six failures of the bench's own schedule, at 7.22, 7.40, 7.48, 7.50, 7.96 and 8.00 ns, stay weaknesses of the locked bench; neither grade runs at those periods.

Mutants that change no output
=============================

The mutation check keeps a mutant as a survivor when its proof does not finish in time. The survivors below were seen with seeds 0 to 3 or in the CI draw. All but the last cannot change any output in any mode, so no test can catch them. The last differs only under a reset that the Galangal-RFI interface excludes from functional operation.

Two of them are also settled by a sequential equivalence proof of the mutant unit against the unit (``make prove-survivors``, run M1), and ``u_engine.tag_for_d`` by the two-part proof of ``make prove-tag-for-d`` (its row below). The build makes the mutant from the current RTL and stops if the text that it changes is not found exactly once. Both designs start from ``rst_n`` at 0 for one ``clk`` edge, take the same inputs in every cycle after it with ``scan_en`` at 0, and must agree at every output and macro pin in every cycle. A register that the mutant leaves without reset may power up to any value. ``make prove-survivors-fault`` runs the same proofs on a control mutant of each unit that changes an output, and passes only if each of them ends with a difference at an output. An undecided proof fails both targets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reason
   * - ``u_engine.magnitude_or``, bit 0 stuck at 1
     - The leading one moves only when every part is zero. Such a dump then misses the bypass, but c is zero, so the projection is zero whatever the divider gives for N = 0, and the engine writes W' = W with s = 0, which is the bypass result. This holds only for a dump of words 0 to 8 on consecutive cycles, as the covariance unit sends it. On the engine alone with a free dump bus the proof fails, and this is a listed miss (run M1): after reset the first word is word 8, so ``magnitude_or`` still holds 0 and the original bypasses while the mutant does not, and words of a later dump then reach the raw sums during the mutant's projection, so ``upd_data[76]`` differs 40 cycles after reset. With ``u_snap``, ``u_ref`` and ``u_cov`` in front of the engine (``proofs/update_engine_chain.sv``) the proof found no difference and no proof within its 900 s, so the argument above is not proved for the block.
   * - ``weight_round``, ``value[13:2] == 2047`` stuck at 0, or with ``value[6]`` stuck at 1
     - Both change the result only for values of 8,124 or more at s = 2, and V stays below 7,060 (the specification, section Update engine).
   * - ``u_ref.rmw_dump`` loaded in every cycle except that of ``burst_done``
     - The flag is used only three cycles after ``burst_done``, and ``burst_dump`` still holds the finished burst's value in those cycles.
   * - ``u_nom.capture0``, ``u_engine.request_slot`` and ``u_snap.s1_sync`` without reset
     - Each is used only while a valid bit that is reset is 1, and is loaded before that bit rises.
   * - ``u_ref.old_power`` without reset
     - It is loaded at step 2 of every read-modify-write and read only at step 3 of the same one (the sum written back) and by the covariance unit while ``old_power_valid``, which is reset and rises after that load. The step register is reset, so no step 3 comes without its step 2. Proved in run M1 on ``u_ref`` together with its only reader ``u_cov`` (``proofs/ref_power_reader.sv``), with the dump bus and the pins of all five macros compared. On ``u_ref`` alone the port ``old_power`` differs from the first cycle after reset until the first step 2, which the covariance unit never reads.
   * - ``u_engine.tag_for_d`` without reset (a survivor of the release 1.2 RTL, in the draw on its engine, and in run F12's control draw)
     - The three stages carry the D flag of each product down the lane, next to ``tag_valid`` and ``tag_work``, which are reset. Every read of ``tag_for_d[2]`` is gated by one of them (the sums' enable by ``tag_work[2]``, ``sums_done`` by ``tag_valid[2]``), and each stage is loaded in every cycle. The equivalence checker leaves the proof on the engine undecided (``make proof-tag_for_d_unreset``, exit 2, and again with its two other settings for registers that no reset sets), so it is proved with the open tools instead, in two parts (``make prove-tag-for-d``, in CI): the engine and the mutant side by side from reset, the mutant's register starting free, every clock gate modelled as latch and AND and ``clk`` changing at every step. First, the mutant's two reads of the register, the D sums' gate enable and ``sums_done``, equal the engine's at every step (ABC's pdr: Property proved). Second, with those two reads taken from the engine's, the mutant's register has no path left to any output (Yosys drops it from the model, which then keeps no free start bit). The mutant differs from the RTL only in this register's reset, so every output equals the engine's. ``make prove-tag-for-d-fault`` requires a control with ``tag_valid``, ``tag_for_d`` and ``tag_last`` unreset to give a counterexample in the first part, and a control with ``upd_valid`` unreset to keep its free start bit in the second. A direct comparison of every output with ABC (scorr, then pdr) stayed undecided after 600 s and is not claimed.
   * - ``u_engine.upd_valid`` without reset
     - With ``test_mode`` at 0 every core reset reaches the engine through ``reset_sync``, which holds it over at least the two ``clk`` edges of its release, and at those edges the register loads ``finish && update_loaded``, which the reset holds at 0. Only with ``test_mode`` at 1, where the reset bypasses the synchronizer, can a ``rst_n`` pulse that spans no ``clk`` edge leave it set, and the engine then writes one update after the reset. The interface holds ``test_mode`` at 0 in ``func`` (Galangal-RFI interface, section Ports), and in scan test the register's value is loaded by the shift, so no functional test can show the difference. It is a real difference under that excluded reset, not an equivalent mutant.
