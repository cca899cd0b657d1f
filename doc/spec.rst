==========================
Galangal-RFI specification
==========================

Galangal-RFI is the spatial-null RFI canceller of the station beamformer chip. One block serves one quarter of the 1,024-channel band (256 channels) for an eight-element tile and a reference horn that points at the interferer. It takes one snapshot per core clock cycle from the channelizer, integrates the covariance of every element with the reference, and once per block computes applied weights that remove the interferer's direction from the nominal weights. The beamformer applies those weights to every snapshot and emits one beam sample per snapshot. The block also carries the next block's 145-bit sample bus through three register stages.

The design is one level, ``galangal_rfi``, laid out flat in IHP SG13G2 at 140 MHz with nine SRAM macros. What is seen at the ports and registers is specified in the Galangal-RFI interface. The reference model is ``model/galangal_model.py``, and where this document and the model differ, the document is right and the model is corrected.

This document describes release 2.2, the 140 MHz grade. Release 1.3 stays the 120 MHz hand-off at its own commit, and where it matters the text says what release 1.3 did.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top module
     - ``galangal_rfi``, parameter ``ENGINE_LANES`` (2, accepted 2 to 3)
   * - core clock
     - ``clk``, 140 MHz, period 7.143 ns (release 1.3: 120 MHz, 8.333 ns)
   * - ring clock
     - ``ring_clk``, 25 MHz, period 40 ns, asynchronous to ``clk``
   * - resets
     - ``rst_n`` (core) and ``ring_rst_n`` (ring), active low, asserted asynchronously
   * - modes
     - ``func``, and ``shift`` (both clocks at 50 ns, ``scan_en`` and ``test_mode`` at 1)

Releases
========

Release 2.0 keeps the function of release 1.3, the cycle timing at every port, the pins, the outline and the nine macros. It is a new base layout, so every mask is new, built on release 1.3's outline, macro rows, pin order, pin positions and reserved spare sites. Release 2.1 repairs three faults that releases 1.3 and 2.0 share: the applied store's write schedule (section Applied store schedule) and the two reset crossings (section Resets). It keeps everything else of release 2.0 on a new base layout of its own. Release 2.2 repairs a fault that releases 1.3, 2.0 and 2.1 share, a core reset that could change a nominal-store access between two ``clk`` edges (section Resets), on a new base layout of its own. The spare ECO is placed on top of each base and is the only ECO (``eco/order``).

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - release
     - ``clk``
     - hand-off
     - change
   * - 1.2
     - 120 MHz
     - commit 5ee98c2, run F6, new base layout with the spare ECO
     - lower power on the workload, spare sites reserved in the floorplan
   * - 1.3
     - 120 MHz
     - commit b1b58f7, run F8, metal-only ECO ``status_counters`` on release 1.2's layout
     - ``SHORT_BURSTS`` and ``UPDATE_DROPS`` cleared on read, ``BYPASSED_UPDATES`` added, made on 267 spare cells
   * - 2.0
     - 140 MHz
     - commit fe60c26, run F12, new base layout with the spare ECO
     - status counters as ordinary RTL, divider step in one subtraction depth, capture registers fixed at the macro pins, a driver at every macro clock pin
   * - 2.1
     - 140 MHz
     - commit 373f75a, run F14 (the layout of run F13 at e55c67c), new base layout with the spare ECO
     - write pairs that split around read pairs, the other domain's reset taken at clock edges, the ring stage's word chosen whole during a core reset
   * - 2.2
     - 140 MHz
     - commit a809812, run F17 (SIGNOFF PASS), new base layout with the spare ECO
     - the core reset taken at ``clk`` edges by the executor, the ``clk`` ends of the FIFOs, the nominal store and the engine's nominal reads

The hand-off of release 2.2 is compared with release 1.3's. ``make lef-diff`` fails when a pin or a header line of the abstract differs from release 1.3's, and ``make mask-list`` lists the layers that differ from the layer digest of release 1.3's hand-off.

Data flow
=========

Snapshots enter at the west edge and are registered in ``u_snap``, which frames them into bursts, rounds and blocks. The covariance unit and the reference-power unit form each burst's sums in flops and add them into their macros. At the end of a channel's first well-formed burst of a block, the sums stored for that channel are dumped to the update engine, and the new burst sum replaces them. The engine reads the channel's nominal weights, computes the applied weights and writes them into the applied store. The beamformer reads a channel's applied weights at the start of each burst and applies them to every snapshot of the burst. Beam samples and the through-bus leave at the east edge. The register ring enters at the north edge and reaches the configuration registers and the nominal store through two asynchronous FIFOs.

.. code-block:: text

   west                                                                  east
   snap_* --> u_snap --+--> u_cov, u_ref --dump--> u_engine --update--> u_app
                       |                              ^                  |
                       |                              | nominal reads    | weights
                       |                            u_nom <-- u_regs     v
                       +----------------------------------------------> u_beam --> beam_*

   thru_in --> stage_west --> stage_centre --> stage_east --> thru_out

   north: ring_in_* --> u_ring --> ring_out_*
                          |
                        u_cdc <--> u_regs

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - instance
     - module
     - contents
   * - ``u_snap``
     - ``snap_input``
     - port registers, burst framing, round counter, block start, ``this_block`` and ``mem_valid`` bits, short-burst counter
   * - ``u_cov``
     - ``cov_unit``
     - eight products x_e·conj(r), double-buffered burst sums, read-modify-write of ``u_cov_mem0`` to ``u_cov_mem3``, dump of the old sums
   * - ``u_ref``
     - ``ref_power``
     - burst sum of abs(r)^2, read-modify-write of ``u_ref_mem``, dump of the old power
   * - ``u_engine``
     - ``update_engine``
     - normalization, ``ENGINE_LANES`` complex multiplier lanes, divider, weight update and shift, threshold bypass
   * - ``u_nom``, ``u_app``
     - ``nominal_store``, ``applied_store``
     - ``u_nom_mem0/1`` and ``u_app_mem0/1`` with their arbitration, write buffer and ``app_valid`` bits, update-drop counter
   * - ``u_beam``
     - ``beamformer``
     - weight register, eight complex 12x4 products, adder tree, shift, rounding and saturation
   * - ``u_thru``
     - ``thru_pipe``
     - registers ``stage_west``, ``stage_centre`` and ``stage_east`` of 145 bits
   * - ``u_ring``, ``u_cdc``, ``u_regs``
     - ``ring_node``, ``ring_cdc``, ``config_regs``
     - ring stage on ``ring_clk``, request and response FIFOs, request executor, configuration registers and the bypassed-update counter on ``clk``
   * - ``u_core_reset``, ``u_ring_reset``, ``u_cdc.u_core_ready_reset``
     - ``reset_sync``
     - reset release in each domain
   * - ``u_cdc.u_fifo_core_reset``, ``u_cdc.u_fifo_ring_reset``
     - ``reset_cross``
     - FIFO end resets, the other domain's reset taken at clock edges (section Resets)

Macros, clock gates and synchronizers stand behind the wrappers ``sram_512x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync`` and ``reset_cross``. The macro wrappers tie the BIST pins to 0 and ``A_DLY`` to 1. ``A_BM`` is all ones except in the nominal store, which writes one 24-bit weight field at a time.

Bursts, rounds and blocks
=========================

The rules below are applied to valid snapshots in the order they arrive. Snapshots with ``snap_valid`` at 0 are carried through the pipelines as bubbles and change no state. Gaps are allowed anywhere, also inside a burst.

A burst starts at a valid snapshot that is the first one after reset, whose channel differs from the previous valid snapshot's, or that follows the 16th snapshot of the current burst. A burst is well formed when it reaches 16 snapshots. A burst that another burst starts before its 16th snapshot is short. It is not integrated, and ``SHORT_BURSTS`` counts it when the next burst starts. A burst cut off by a core reset is not counted.

A burst other than the first after reset starts a new round when its channel is not above the previous burst's channel. ``rounds_in_block`` is 1 at a block start and counts the rounds started since. A burst starts a new block when it is the first burst after reset, when its first snapshot has ``snap_sync`` at 1, or when it starts a new round while ``rounds_in_block`` is at least ``BLOCK_LENGTH`` (0 counts as 1). Because the comparison is "at least", lowering ``BLOCK_LENGTH`` below the current count ends the block at the next round. ``snap_sync`` on any other snapshot is ignored by the integration and only passed on to ``beam_sync``.

Two bits per channel live in ``u_snap``. ``this_block`` is cleared for every channel at a block start and set when a well-formed burst of the channel is integrated. ``mem_valid`` is cleared by a core reset and set at the channel's first integration. At the end of a well-formed burst of channel ch (the cycle in which stage 1 holds its 16th snapshot) ``u_snap`` pulses ``burst_done`` with:

- ``burst_replace = !this_block[ch]``, so the burst sum replaces the stored sum,
- ``burst_dump = !this_block[ch] && mem_valid[ch]``, so the stored sums are dumped to the engine first,
- otherwise the burst sum is added to the stored sum.

A channel's first well-formed burst of a block therefore dumps and replaces in whichever round it comes, and nothing is dumped from a macro word written before the last core reset.

Covariance and power
====================

Each snapshot carries eight element samples x_e and the reference r as 4+4-bit two's complement values. The covariance unit forms x_e·conj(r), with real part xr·rr + xi·ri and imaginary part xi·rr − xr·ri, each in [−128, 128]. The reference-power unit forms rr^2 + ri^2. Over a well-formed burst the sums are 13-bit signed per part and 12-bit unsigned for the power (at most 2,048).

The block sums are 32+32-bit signed (real in bits 63:32) in the covariance macros and 32-bit unsigned in ``u_ref_mem``. A block has at most 65,535 rounds and a channel has at most one burst per round, so a stored sum stays below 2^27 in magnitude and never overflows.

The burst sums are double-buffered in flops, so that a burst can be read into the macros while the next one accumulates. Within the 16 cycles after ``burst_done`` each covariance macro does two reads and two writes (elements 2k and 2k+1 of the channel) and ``u_ref_mem`` one read and one write. For a dump, the words read are sent to the engine on the 64-bit dump bus as nine words on consecutive cycles with ``dump_index`` 0 to 8. Word e is C_e (real in bits 63:32), and word 8 is P in bits 31:0. The first word leaves at most 12 cycles after ``burst_done``.

Update engine
=============

For each dump the engine receives the eight sums C_e, the power P and, from the nominal store, the eight nominal weights W_e. It samples ``THRESHOLD`` (T) when the dump's power P enters normalization, and ``weights_loaded`` when it issues the dump's first nominal-store read a few cycles later, and carries both with the dump. All steps are exact integer operations, and ``>>`` is an arithmetic right shift (floor).

1. Bypass. If P < T (unsigned) or every part of every C_e is zero, then W'_e = W_e and s = 0.
2. Normalization. M is the bitwise OR of the magnitudes of all 16 parts, and L is the index of its leading one. If L ≥ 14, c = C >> (L − 14). Otherwise c = C << (14 − L), which is exact. The largest part magnitude of c lies in [2^14, 2^15], and every part fits 16-bit signed.
3. Products. N = sum_e (c_re^2 + c_im^2), unsigned and below 2^35. D = sum_e conj(c_e)·W_e, so D_re = sum_e (c_re·W_re + c_im·W_im) and D_im = sum_e (c_re·W_im − c_im·W_re), each below 2^31 in magnitude.
4. Alpha. alpha_x = sign(D_x)·((floor(abs(D_x)·2^18 / N) + 1) >> 1) for x in {re, im}, which is D_x·2^17/N rounded half away from zero. Alpha is held as an 18-bit signed value with 17 fraction bits, and abs(alpha_x) ≤ 2^16.
5. Projection. p_e = alpha·c_e, so p_re = a_re·c_re − a_im·c_im and p_im = a_re·c_im + a_im·c_re. q_e = (p_e + 2^16) >> 17 for each part (rounded half up), and V_e = W_e − q_e.
6. Weight shift. s is the smallest of 0, 1 and 2 for which every part of R_s(V_e), over all eight elements, lies in [−2048, 2047], where R_0(v) = v and R_s(v) = (v + 2^(s−1)) >> s. If none fits, s = 2 and the parts are saturated to [−2048, 2047]. W'_e = R_s(V_e).
7. Write. If ``weights_loaded`` was 1 at the sample point, the update (W'_e and s) goes to the applied store. Otherwise it is discarded, with no applied-store write and no change of ``app_valid``.

The projection makes sum_e conj(c_e)·V_e zero, which nulls the beam y = sum conj(W_e)·x_e of the Galangal-RFI interface for any x along c. Normalizing in both directions keeps abs(alpha) at most 0.5, because the largest part of c is at least 2^14 and the norm of W is at most 8,192, and it keeps short blocks at full precision. V_e stays below 7,060 in magnitude (the norm of V is at most that of W, and V_e differs from W_e only by the projection), so s = 2 always suffices and the saturation in step 6 never acts for 12-bit nominal weights. It is kept as a guard, and its branch cannot be reached from the ports. s is needed because saturating each part alone would destroy the null. The case W_e = 2047 + 2047j with c_e = 16384 for e < 7 and c_7 = −16384 gives V_7 = 3582 + 3582j, and saturating it leaves an interferer response of 1,537 per part, where s = 1 leaves 2.

A dump needs 24 complex products (8 for N, 8 for D, 8 for p). Each of the ``ENGINE_LANES`` lanes is an 18x16 complex multiplier in two pipeline stages, so two lanes give 32 products in 16 cycles and three give 48. The divider produces alpha_re and alpha_im to 18 bits and accepts one dump every 16 cycles. The engine accepts one dump every 16 cycles and raises ``upd_valid`` at most 64 cycles after the dump's word 0. For a bypassed dump the products for N and D are not formed and the divider does not step, because alpha is forced to zero. The counters and tags still run, so a bypassed dump's update comes in the same cycle as any other.

The engine's cycle timing is that of release 1.3, and no engine stage was added for 140 MHz. With one dump every 16 cycles back to back, the engine directed run (``make check-engine``) sees ``upd_valid`` 53 cycles after each dump's word 0. In release 1.3 no engine stage had more than about 6.5 ns of logic at the slow corner.

Divider
-------

The divider forms floor(abs(D_x)·2^18 / N) for both parts by restoring division, two quotient bits per cycle in nine cycles, and rounds the quotient as in step 4. With r the remainder, the first step of a cycle forms 2r − N. The second step's difference is formed beside it for both outcomes of the first, 4r − N for a first bit of 0 and 4r − 3N for a first bit of 1, and the first step's result selects between them. A cycle therefore holds one subtraction depth. Bit 34 of 2r − N, which the first step's 34-bit remainder drops, flips the sign taken from 4r − 3N. It matters only for N of 2^33 or more, which the large vectors of the engine directed run cover.

Release 1.3 formed the two steps in series, each a full restoring step. The two dividers give the same quotient bits and remainders in every cycle, and ``make prove-divider`` proves them equivalent from reset.

Memories
========

Every macro is single-port, clocked by ``clk``, and owned by one unit that schedules it. A read is captured in a register that stands in the rows at the macro output's pin, with no logic in front, because the clock-to-output time is about 6.4 ns at the slow corner (section Budgets). Macro inputs come from registers with at most one 2:1 multiplexer in front.

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 34

   * - instance
     - macro
     - contents and address
     - accesses
   * - ``u_cov_mem0`` to ``u_cov_mem2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - C of elements 2k and 2k+1, address channel·2 + (e & 1)
     - 2 reads and 2 writes per well-formed burst
   * - ``u_cov_mem3``
     - same
     - C of elements 6 and 7
     - same
   * - ``u_ref_mem``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - P, address channel
     - 1 read and 1 write per well-formed burst
   * - ``u_nom_mem0``, ``u_nom_mem1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - nominal weights of elements 0 to 3 and 4 to 7, address channel·2 + word
     - engine 2 reads per dump, ring one 24-bit access per request
   * - ``u_app_mem0``, ``u_app_mem1``
     - same
     - applied weights, same layout, s in bits 49:48
     - beamformer 2 reads per burst, engine 2 writes per update

Word 0 of macro m holds elements 4m and 4m+1, and word 1 holds 4m+2 and 4m+3. In each word bits 23:0 hold the even element and bits 47:24 the odd one, each as {re[11:0], im[11:0]}. Bits 49:48 hold s in the applied store (the same value in all four words of a channel) and 0 in the nominal store. Bits 63:50 are 0.

Nominal store schedule
----------------------

The engine reads word 0 and then word 1 of both macros in two consecutive cycles (``nom_rd_en``), and the data arrive two cycles after each read. Its reads are always granted. A ring request is taken only in a cycle in which ``nom_rd_en`` is 0 and is never taken between the engine's two reads, so a ring write lands before both reads of a dump or after both. A ring write uses the macro's bit mask to write one 24-bit field.

Applied store schedule
----------------------

The beamformer reads word 0 of both macros in the cycle in which ``s2_burst_start`` is 1 and word 1 in the next cycle, for every burst, well-formed or not. The engine's update waits in a four-word write buffer and is written as a pair, word 0 of both macros and then word 1. Each write takes a cycle in which no read is due, and the two writes need not be adjacent. The second write can also go in the word-1 read of a burst of the buffer's channel, which the macros then read through (``A_WEN`` and ``A_REN`` both at 1). The pair's first write cannot fall between a burst's two reads, so a burst that reads word 0 before it gets the old word 1, and one that reads word 0 after it gets the new word 1, from the macro or through the write. A burst therefore sees the old weights whole or the new weights whole. ``app_valid[ch]`` is set with the second write of the pair and read with word 0.

Counted at the ports, a cycle without a read comes for every two consecutive cycles that start no burst, and a pair needs two such cycles. An update reaches the write buffer at the 59th rising ``clk`` edge (51st with three lanes) after the one that samples the last snapshot of the burst that caused the dump. The buffer takes a new update from the cycle after its pair's second write, and one that arrives before is dropped and counted in ``UPDATE_DROPS``. Because dumps come at least 16 cycles apart, this happens only when the bursts between two updates leave fewer than two cycles without a read, which needs bursts of one or two snapshots back to back for nearly all of that time.

If the second read of a burst is due in the cycle in which the next burst's first read is requested (a one-snapshot burst directly followed by another burst), the new burst's read wins. The pre-empted burst's weight register is loaded with ``w_valid`` at 0, and its beam sample is zero.

When new weights apply
----------------------

The update of a dump is written by the second cycle without a read after it reaches the write buffer. Every burst of the channel whose first snapshot is presented 128 or more cycles after the last snapshot of the burst that caused the dump uses the new weights, provided the update was written. An earlier burst uses the old weights or the new weights, whole, and which one is free. The bound holds when the 45 cycles before it runs out hold two pairs of consecutive cycles that start no burst, where the two pairs may share a cycle. Any burst of four or more snapshots provides them, and so do any two bursts of three. Otherwise the write waits for such pairs and applies from the first burst that starts after the second of them.

Beamformer
==========

The beamformer computes the beam sample defined in the Galangal-RFI interface, section Beam samples, for every valid snapshot. The weight register holds the eight 24-bit weights, s and ``w_valid`` for the burst in flight. Each product W·x is 12x4 bits, the sum of eight complex products fits 20 bits signed per part, and the shifted sum 22 bits before the rounding to 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge after the snapshot
     - stage
   * - 1
     - snapshot register at the west edge (``u_snap`` stage 1)
   * - 2
     - beamformer input stage (s2), which requests the word-0 read at a burst start, and the sample written into a slot
   * - 3
     - word-0 read in both applied macros
   * - 4
     - word 0 captured at the macro pins, word-1 read
   * - 5
     - weight register loaded from the word-0 capture register and the word-1 macro output (burst start only), sample loaded from its slot into s5
   * - 6
     - eight complex products and the first adder levels
   * - 7
     - final sum, shift by s, rounding, saturation, output register

The element samples wait for their weights in three 64-bit slots rather than in a shift through s2 to s4. The slots are loaded in turn from ``s1_data``, each on its own gated clock, and the slot loaded in a cycle still holds the sample of three cycles before, which ``s5_data`` takes in the same edge. The valid, sync and channel bits still pass through s2 to s6.

The latency is 7 cycles against the 8 allowed. The spare cycle is kept for a wire stage towards the east edge, if placement needs one. Word 0 is not multiplied straight from its capture register, because the next burst's word 0 arrives there while the last snapshot of the current burst still needs the old weights.

Through-bus
===========

``thru_pipe`` registers the 145-bit bus in ``stage_west``, ``stage_centre`` and ``stage_east``, which are placed at the west edge, the centre and the east edge of the south band. The latency is exactly 3 cycles, and the stages reset to 0.

Register ring
=============

The ring stage in ``u_ring`` runs on ``ring_clk`` and handles one 48-bit word per cycle. Requests for this block enter the request FIFO (eight words of 45 bits) towards ``clk``. The executor in ``u_regs`` pops them in order, performs register accesses and nominal-store requests, and pushes read data into the response FIFO (eight words of 44 bits) towards ``ring_clk``. It pops a read only when the response FIFO has room. The ring stage sends the oldest response in the next free slot. The word format, address map and behaviour are in the Galangal-RFI interface, section Register ring.

Each FIFO has Gray-coded read and write pointers, and each pointer crosses into the other domain through a ``sync_2ff``. The core-ready flag is a ``clk`` register that either reset clears at once and that is set at the edge at which ``fifo_core_rst_n`` is released. Two ``ring_clk`` flops carry it into the ring domain, the first cleared by ``ring_rst_n`` and the second by ``fifo_ring_rst_n``. A hop-0 request is taken only while the second flop is 1, and a response is popped into the ring stage only then, because after a ring reset with ``clk`` stopped the ``clk`` end of the response FIFO is reset only when ``clk`` runs again. The pointer and data paths between the domains, the flag, the clear of the request FIFO's words from ``fifo_core_rst_n`` and ``ring_reset_done`` into ``clk`` are constrained by a maximum delay of 7.0 ns without clock latency, below one ``clk`` period, with their hold checks removed, and the reset inputs likewise. Release 1.3 bound them by 8.0 ns.

Status counters
===============

Three saturating 16-bit counters report events that the data path handles without the master's help. Each is cleared when it is read. Release 1.3 introduced the clear on read and ``BYPASSED_UPDATES``, and release 2.0 keeps both with the same behaviour. The addresses and the rules that a master sees are in the Galangal-RFI interface, section Status counters.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - register
     - flops
     - event
   * - ``SHORT_BURSTS``
     - ``u_snap.short_bursts``
     - a short burst, counted when the next burst starts (``short_end``)
   * - ``UPDATE_DROPS``
     - ``u_app.update_drops``
     - an update that finds the write buffer full (``drop``)
   * - ``BYPASSED_UPDATES``
     - ``u_regs.bypassed_updates``
     - a dump that the engine ends in its bypass (``bypass_done``)

The engine raises ``bypass_done = sums_done && sum_bypass`` once for each dump, in the cycle in which the dump's sums are complete. ``sum_bypass`` is the bypass decision of step 1 of the update engine (P < T, or every part of every C_e zero), carried with the dump from normalization. ``weights_loaded`` does not enter it. A bypassed dump is therefore counted whether its update is then written or discarded, and a dump that is not bypassed is never counted, also when ``weights_loaded`` was 0 and its update was discarded.

The clear is the executor's read itself. In the cycle in which the executor pushes a register read's response into the response FIFO (``reg_done && cmd_read``), the response takes the counter's value, and the counter loads 1 if an event comes in that cycle and 0 otherwise. Otherwise an event adds one up to 0xFFFF, where the count stops. Every event is therefore either in a value read or still in the counter, and the values read add up to the events for as long as no counter reaches 0xFFFF and no response is lost. A clear at 0xFFFF behaves like any other clear. Writes to the three addresses are ignored.

Each counter has its own clock gate (``u_short_gate``, ``u_drops_gate`` and ``u_bypassed_gate``), whose enable is the counter's event or its clear. The clear drives the gate's enable as well as D, because a clear that reached only D would get no clock edge in a cycle without an event. The selects of the three counters are registered with the command address when the executor pops the request, as the selects of the other registers are.

A core reset clears all three counters. A ring reset alone leaves them as they are, and it also resets the response FIFO and the held response. A counter read that the executor has carried out, but whose response is still in the FIFO or held in the ring stage when ``ring_rst_n`` falls, has already cleared its counter, so that count is lost. A read still in the request FIFO, or popped and waiting for room in the response FIFO, is not executed and clears nothing.

Release 1.2 counted ``SHORT_BURSTS`` and ``UPDATE_DROPS`` in the same way but cleared them only with a core reset, and a read left them as they were. Address 0x805 was unused and read 0.

Release 1.3 made the change in metal on spare cells of release 1.2 (section Spare cells), and its RTL was patched to match that layout. It differed from release 2.0 in the following points, none of which a master can see:

- The 16 flops of ``u_regs.bypassed_updates`` had no clock gate, because the spare groups hold none. They were clocked by ``clk`` in every cycle, each from an ungated leaf net with room under the fanout limit, and held their value through D.
- The select of ``BYPASSED_UPDATES`` was decoded from the command address (``cmd_addr == 0x805``) rather than registered at the pop. In the RTL its value entered the response multiplexer first, so that the registered selects kept their priority over it, and in the layout its 16 bits joined the multiplexer's output bits 15:0.
- In the layout the clear of ``UPDATE_DROPS`` entered its gate's test enable (``SCE``), which the gate ORs with its enable.
- The 16 spare flops that held ``BYPASSED_UPDATES`` were stitched into the ``clk`` chains by the ECO (section Test).

Clocks
======

``clk`` drives every macro and all logic except the ring stage, the ring-side FIFO ends and their synchronizers, which run on ``ring_clk``. Both clocks enter at the north pin gap on Metal4. The ``clk`` trunk runs down the spine formed by the north pin gap and the middle row's centre gap and branches into both bands. The insertion delay must stay at or below 2.7 ns and the skew at or below 0.6 ns. Skew is counted over the registers and the macro clock pins together, from the earliest macro clock pin to the latest register, with each pin at the middle of its early and late arrival. The macro clock pins arrive 0.3 to 0.5 ns before the mean register arrival (the lead), which the macro read path and the hold into the macros both need (section Budgets).

The tree drives its register clusters of up to eight sinks with sg13g2_buf_4 and is built with a skew bound of 0.1 ns. Each macro clock pin is driven by an sg13g2_buf_8, or by a delay cell (sg13g2_dlygate4sd1_1 or sg13g2_dlygate4sd2_1) where the lead needs a step between two tree levels, in the first row past the macro's halo at the pin, and that driver by a tap buffer placed beside the tree net that it taps. The tap buffer keeps the long wire to the macro off the tree net, where it would delay and spread the registers on that net. The driver keeps the edge at the pin sharp, because the macro's clock-to-output time grows with the slew at its clock pin (without the driver, a slew of 0.68 ns at the pin added about 0.25 ns to the read in a trial before T1, release 2.0 run record, section Macro reads). Release 1.2 and release 1.3 had the tap buffer alone, driving the macro pin over the long wire.

After the tree, each macro whose lead lies outside 0.3 to 0.5 ns is hung on the tap buffer, driver and ungated net that bring it nearest 0.38 ns, where the nets tried are those above the clock gate or leaf of its first capture register, so that the read shares that part of the tree and its common path escapes the derates. On the global routes the tree is evened out again, because the branches behind the gates come out up to 0.15 ns late there, and each macro whose lead has left 0.35 to 0.42 ns is hung again nearest 0.38 ns, since the detailed routes and the repair on them add 0.02 to 0.07 ns to a lead. Release 1.2 aimed at 0.33 ns at both points and kept 0.31 to 0.36 ns on the global routes. The skew with the macros is the largest lead plus the spread of the registers above their mean. On the detailed routes, the final stage places the root buffer of a gated branch whose registers lie later than 0.03 ns inside the skew limit from the earliest macro clock pin at its gate, and makes the buffers above its latest registers one size larger until they lie inside that bound. In run F17 (release 2.2) the clock report at the slow corner gives an insertion delay of 1.912 ns, a mean register arrival of 1.773 ns, leads of 0.366 to 0.431 ns and a skew of 0.570 ns. In run F13 (release 2.1) the clock report at the slow corner gave an insertion delay of 1.820 ns, a mean register arrival of 1.655 ns, leads of 0.340 to 0.425 ns and a skew of 0.590 ns, of which 0.425 ns is lead and 0.165 ns register spread. In run F10 (release 2.0) it gave 1.942 ns, 1.785 ns, 0.344 to 0.431 ns and 0.588 ns. In run F5 (release 1.2) the clock report at the slow corner gives an insertion delay of 1.860 ns, a mean register arrival of 1.760 ns, leads of 0.319 to 0.395 ns and a skew of 0.495 ns, of which 0.395 ns is lead and 0.100 ns register spread.

Clock gates are ``clock_gate`` wrappers around sg13g2_slgcp_1. They gate every register group that loads less than every cycle: burst sums, dump buffers, engine stages, the weight register, configuration registers, FIFO storage, the beamformer's sample slots and the channel and context registers. A gate's enable is a register output or simple logic, and its test enable is ``scan_en``. Clock gates are tree cells, and the nets between them and their registers are built by the tree. The RTL holds 126 gates, one more than release 1.3 (``u_bypassed_gate``). No gate is placed on a macro clock.

Release 1.3 left the 16 flops of ``u_regs.bypassed_updates`` ungated (section Status counters). In release 2.0 they stand behind ``u_bypassed_gate`` like the other counters.

Most enables are the load condition of their group. The groups below also close their gate in cycles in which a load would change nothing or its result is not used, so every register still holds the value that a load in every cycle would give wherever that value is read.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - registers
     - gate enable
   * - ``u_snap.s1_channel``
     - ``snap_channel`` differs from ``s1_channel``
   * - ``u_snap.last_channel``
     - ``s1_valid`` and a channel change
   * - ``u_snap.rounds_in_block``
     - a block start, or a new round while the count is below 65,535
   * - ``u_beam.s2_channel`` to ``s6_channel``, ``beam_channel``
     - the stage's input differs from the stage
   * - ``u_beam`` sample slots 0 to 2
     - the slot's bit of ``slot_turn``, so each slot loads in every third cycle
   * - ``rmw_channel``, ``rmw_replace`` and ``rmw_dump`` of ``u_cov`` and ``u_ref``
     - ``burst_done``
   * - channel bits of the ``u_cov`` and ``u_ref`` macro addresses
     - step 0 of the read-modify-write, the cycle after ``rmw_channel`` changes
   * - ``u_engine`` operand registers and the N and D lanes
     - ``product_busy`` for a dump that is not bypassed
   * - ``u_engine.n_sum``, ``d_sum``
     - a product for N or D of a dump that is not bypassed, at the lane output
   * - ``u_engine.u_divider`` remainder and quotient
     - the start and the nine steps of a division whose alpha is not forced to zero

Resets
======

Every flip-flop has an asynchronous active-low reset. Each reset acts at once in its own clock domain and is released there through a two-flop synchronizer. The other domain takes it only at its own clock edges, through ``reset_cross`` and through the two flops that carry the core-ready flag, so that no register which another register or macro of the same clock samples is cleared by the other domain's reset asynchronously to that clock. The nominal store keeps its contents through both resets, so the registers that drive its macros, and those that they sample, take the core reset at ``clk`` edges too, through ``reset_cross``: the executor and the ``clk`` ends of the FIFOs, the nominal store's own registers and the engine's nominal-read registers. The ring ends of the FIFOs take the ring reset at ``ring_clk`` edges too (see below). Seven flops are cleared only in test: ``stage1`` and ``stage2`` of ``u_fifo_ring_reset``, ``u_fifo_core_reset`` and ``u_nom_reset``, and the first flop of the core-ready synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - internal reset
     - source
     - resets
   * - ``core_rst_n``
     - ``reset_sync(clk, rst_n)``
     - every ``clk`` register except those below, and the words of the response FIFO
   * - ``ring_stage_rst_n``
     - ``reset_sync(ring_clk, ring_rst_n)``
     - the ring stage's output registers and ``core_up``
   * - ``nom_rst_n``
     - ``reset_cross(clk)``, no near reset outside test, far ``rst_n``
     - the nominal store's registers, the engine's ``nominal_timer``, ``nom_rd_en``, ``nominal_word`` and ``dump_channel_held``
   * - ``fifo_core_rst_n``
     - ``reset_cross(clk)``, no near reset outside test, far ``rst_n & ring_rst_n``, held by ``ring_reset_done``
     - ``clk`` ends of both FIFOs, the words of the request FIFO, the executor
   * - ``fifo_ring_rst_n``
     - ``reset_cross(ring_clk)``, no near reset outside test, far ``rst_n & ring_rst_n``
     - ``ring_clk`` ends of both FIFOs, the held response, the second flop of the core-ready synchronizer
   * - ``core_ready_rst_n``
     - ``reset_sync(clk, rst_n & ring_rst_n & ring_reset_done)``
     - the core-ready flag
   * - ``rst_n & ring_rst_n``
     - the inputs
     - ``core_catch`` and ``ring_reset_done`` (``ring_clk``)

``reset_cross`` clears its output at once with the near reset, which only ``u_fifo_ring_reset``, ``u_fifo_core_reset`` and ``u_nom_reset`` in test have. The far reset clears a first flop at once, also in a short pulse, and reaches the output through two more flops, so the output falls at the second clock edge after the far reset falls. The output rises at the third edge after both resets are high. The words of the request FIFO are written on ``ring_clk`` but cleared with the ``clk`` end, so that a ring reset never changes a word that the ``clk`` end may still read before its own reset arrives. The write pointer and ``req_ready``, which select and enable the word written, therefore change only at ``ring_clk`` edges, also in a ring reset, and so does the rest of the ring end. The ring end keeps its pointers until its own reset, and a request that it takes at the first two edges after ``rst_n`` falls, which the ring stage already refuses, is dropped only by that reset. The ``clk`` end and the core-ready flag therefore leave reset only once ``ring_reset_done``, a ``ring_clk`` flag that either reset clears at once and the ring end's reset sets, shows that the ring end has been reset since. With ``clk`` stopped, the ring end's reset is over before the ``clk`` end runs again. After a pulse that no ``ring_clk`` edge sees, the ``clk`` end waits for the ring end's reset at the second edge after it, so the first request is taken one edge later than after a longer reset.

A core reset alone clears the stage registers, the burst, round and block state, ``this_block``, ``mem_valid``, ``app_valid``, the engine, the write buffer, the configuration registers (to their reset values, so ``weights_loaded`` is 0), the status counters and the through-bus stages at once. It resets the nominal store's registers, the engine's nominal reads, the ``clk`` ends of both FIFOs and the executor at the second ``clk`` edge after ``rst_n`` falls (with ``clk`` stopped, at the second edge after it runs again), and the ``ring_clk`` ends at the second ``ring_clk`` edge, so queued requests and responses are lost. A request that the executor pops before its reset arrives may still be carried out, and a nominal read or write then starts, ends or is cut off only at ``clk`` edges: a nominal write lands whole or not at all, a read stays a read, and no other weight changes. An engine read at the second edge after the fall may take its address from a channel that the covariance unit's reset left behind, and the engine, already in reset, discards the word. From the first ``ring_clk`` edge after the fall, for at least two edges and for as long as the reset lasts, ``u_ring.core_up`` selects the word that the ring stage sends as in reset: words for other blocks pass, requests for this block are refused and no response leaves. ``core_up`` samples ``core_catch``, which either reset clears at once, and it drives only the output multiplexer, so the word leaves whole. The contents of the applied store, the covariance sums and the reference powers are kept but not used until rewritten, because the valid bits are clear. The nominal weights are kept. In mid-traffic, the snapshots in the pipeline and the burst in progress are lost, and ``beam_valid`` and ``thru_out`` go to 0 when ``rst_n`` falls. The first block after the reset only integrates, so the beam is zero until each channel's first update is written in the second block. The master must write the registers again and set ``weights_loaded``. A nominal write under way when ``rst_n`` falls may be lost and must be repeated.

A ring reset alone clears the ring stage at once, the held response and the ``ring_clk`` ends of both FIFOs at the second ``ring_clk`` edge after ``ring_rst_n`` falls, and the executor, the ``clk`` ends and the FIFO words at the second ``clk`` edge (with ``clk`` stopped, at the second edge after it runs again). A request that the ring end takes in between is lost with the rest, because the ``clk`` end is in reset before it can see it. A register or nominal weight that the executor writes at that time therefore holds its old value or the value written, and a read stays a read. Requests still in the request FIFO are not answered, and one that the executor pops before its reset arrives may still be carried out. A request that the executor had already carried out stays done. The configuration registers, the nominal store and the whole data path are not affected. From release 1.3 a counter read that was carried out but whose response had not left is lost with its count (section Status counters).

No port accepts a transfer while the logic behind it is in reset. The first accepted transfer after each reset, counted in rising edges at or after the reset input rises, is given in the Galangal-RFI interface, section Resets. The counts assume that the reset rises outside the recovery window of an edge. A rise inside it may shift the count by one edge. ``test_mode`` bypasses every synchronizer above, holds ``ring_reset_done`` at 1 and forces ``core_up``'s selection open, so that scan controls every reset directly from ``rst_n`` and ``ring_rst_n``.

Test
====

Every flip-flop is a scan flop (sg13g2_sdfrbpq_1 or a relative). The flops form eight chains, seven on ``clk`` and one on ``ring_clk``, balanced within each domain and stitched by placement after the first global placement. No chain ends on the first stage of a synchronizer. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the chain ends. In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0. The spare flops are scan flops outside the chains, with ``SCE`` tied low (section Spare cells). In release 2.0 the status counter flops are chained by the flow as every other flop. In release 1.3 the 16 spare flops that held ``BYPASSED_UPDATES`` were chain members that its ECO stitched, each into the ``clk`` chain nearest to it, and the ECO wrote the chains and their order.

In ``shift`` both clocks run at 50 ns with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` opens every clock gate through its test enable, and ``test_mode`` bypasses the reset synchronizers. Every port is held to 20% of the 50 ns period.

Floorplan
=========

The outline is a rectangle 1.6 wide to 1 tall, fixed at RTL freeze. The core is sized so that the macros and the standard cells of the scan-inserted netlist fill 46% of it. The core is then snapped to whole sites (0.48 um) and to rows in steps of four (4 x 3.78 um), and the outline is a 1.6:1 rectangle around it with at least 20 um on every side, rounded so that the core origin lies on the site grid and on the Metal5 track grid and the outline height is a multiple of 1.68 um. The figures below are those of the scan-inserted netlist at RTL freeze (run P1 of the run table), and the flow settings hold them as fixed numbers. Release 2.0 keeps the outline, the core, the macro rows and the pin order and positions of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - quantity
     - value
   * - macro area, 8 x 784.48 x 191.34 + 416.64 x 118.78
     - 1,250,308 um^2
   * - standard cells after the scan swap, at RTL freeze
     - 778,316 um^2 (the plan estimated 680,000)
   * - core area at 46%
     - 4,410,052 um^2
   * - core, 5,561 sites x 436 rows
     - 2,669.28 x 1,648.08 um (46.11%)
   * - outline
     - 2,709.60 x 1,693.44 um
   * - core inset
     - 20.16 um west and east, 22.68 um south and north
   * - logic bands
     - 536.8 um (south) and 537.3 um (north)
   * - middle row, both gaps together
     - 315.8 um (2,669.28 - 3 x 784.48)

The macros stand in three rows with their pins towards the two logic bands, so that the west-to-east data flow never crosses a macro. The macros' signal pins are on their lower edge in R0.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - row
     - macros, west to east
     - orientation and pins
   * - north, at the edge
     - ``u_ref_mem``, ``u_nom_mem0``, north pin gap, ``u_nom_mem1``
     - R0, pins south into the north band
   * - middle
     - west gap, ``u_app_mem0``, ``u_app_mem1``, centre gap, ``u_cov_mem3``
     - ``u_app_mem*`` MX (pins north), ``u_cov_mem3`` R0 (pins south)
   * - south, at the edge
     - ``u_cov_mem0``, ``u_cov_mem1``, ``u_cov_mem2``
     - MX, pins north into the south band

The north band holds the beamformer above the applied store, the engine between the nominal store and the middle row, the reference-power logic under ``u_ref_mem`` and the ring logic at the north pin gap. The south band holds the covariance unit and the three through-bus stages. The snapshot registers sit in the middle row's west gap and feed both bands. The registers that the macro outputs feed are fixed in the rows at the macros' pin edges before placement (section Budgets). The north pin gap and the centre gap line up as a spine for the clock trunk, the resets and the dump bus.

The middle row needs a core about 2,500 um wide for three macros and two gaps. The scan-inserted cells came in at 0.78 mm^2, above the 0.55 mm^2 that this needs, so the rows stand as planned.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - pins
     - layers
   * - west
     - snapshot (82) at the middle row's west gap, ``thru_in`` (145) along the south band
     - Metal3
   * - east
     - beam (42) along the north band, ``thru_out`` (145) along the south band
     - Metal3
   * - north
     - ring (98), clocks and resets (4), test (18), in the north pin gap
     - Metal2 and Metal4, ``clk`` and ``ring_clk`` on Metal4

No pin is on Metal5. Signals and clocks route on Metal1 to Metal5. The macros block Metal1 to Metal4, so the through-bus crosses the south band on Metal2 to Metal5, with its stages about 1.3 mm apart.

Power grid
==========

The grid has Metal1 rails along the rows, horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's supply pins (``VDD`` and ``VSS``). The Metal5 straps also cross each macro's Metal4 supply stripes (``VDD!``, ``VDDARRAY!`` and ``VSS!``), which connect to the block's ``VDD`` and ``VSS``. Nothing is drawn on TopMetal2, which belongs to the chip. The Metal5 straps are centred on tracks 4n+2 and are at most 1.0 um wide, so that they keep their spacing to the reserved tracks on both sides. A rail that does not lie under a strap's centre connects through a via stack whose Metal4 landing is moved into the strap (an offset landing). The starting pitches (a VDD and VSS TopMetal1 pair in every 100 um of width, and Metal5 pairs over every macro row and in every 8 rows of the bands) are set by the ir check and recorded with the run that set them.

The static IR drop limit is 3% of each rail (36 mV at 1.20 V) for the block's own drop. It is measured from the block's TopMetal1 pins, with feed points where the chip's TopMetal2 straps cross them, at the pitch given in the Galangal-RFI integration notes, section Supply and IR drop. The chip's own drop to those points comes on top and is accounted at chip level.

Manufacturability rules
=======================

The three rules come from the foundry's yield review for this product and only tighten the kit. A script on the routed database reports the violations of each rule, and the report must show zero for each.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - rule
     - how the layout meets it
   * - clock nets above the leaf buffers on Metal4 and Metal5 only
     - A clock net is a leaf net only when every load is a register or macro clock pin. Clock gates are tree cells. Every other clock net, including the nets into the gates and both clock ports, gets the router's Metal4 to Metal5 range, and both clock pins are on Metal4.
   * - one empty site on each side of every scan flop and every cell with five or more signal pins
     - Placement padding of one site on both sides of those masters, found by query, in every legalization. Only filler cells (no decap, no diode) may stand in those sites.
   * - one Metal5 track in four kept free over the whole block
     - Metal5 tracks at a pitch of 0.42 um from the die origin, with track 4n reserved. Routing blockages cover the reserved tracks, the straps are at most 1.0 um wide between them, and via stacks are kept off them.

The padding is not counted in the 46%. It adds two sites (3.6 um^2) per padded cell, which the bands' low cell density absorbs.

Budgets
=======

The block is one level, so no flat timing across levels is needed, and every path is timed in one flat run. The budgets below are derived at the slow corner with the 5% OCV derate and 0.25 ns of setup uncertainty (0.05 ns for hold), for the 7.143 ns period.

Macro read path. The slow-corner clock-to-output time of about 6.43 ns with a sharp edge at the macro clock pin becomes 6.75 ns with the 5% derate. With 0.25 ns of setup uncertainty and about 0.30 ns of setup for the capture scan flop, 7.143 − 0.25 − 6.75 − 0.30 ≈ −0.16 ns is left, so a read does not fit in the cycle on its own. The macro clock lead of 0.3 to 0.5 ns covers it and leaves about 0.14 to 0.34 ns for the wire and for a capture register clocked ahead of the mean arrival. The capture registers must therefore sit at the pins. Every register that a macro output feeds is fixed in the floorplan stage (``place_capture_registers``), before any placement. It stands in the rows within 40 um of the macro's pin edge, as near its output's pin as the rows allow, with five free sites beside it so that a repair can size it up (sg13g2_sdfrbpq_1 to _2). The read nets take no buffer until placement ends, and each read is then the macro's own delay and a short wire. At 8.333 ns release 1.3 had about 1.0 ns left for the wire and the skew before the lead, and the placer placed its capture registers with the other cells.

Hold into the macros. The macros need about 1.0 ns of hold on ``A_DIN`` and ``A_BM`` (about 0.85 ns on ``A_ADDR``) at the slow corner, while a register launches after about 0.27 ns. Without a lead, some 0.8 ns of delay would be needed on each of about 780 macro inputs, roughly 1,500 delay cells. A macro clock lead of 0.3 to 0.5 ns, within the 0.6 ns skew limit, covers most of it. The rest is met by delay cells next to the macro pins (about one sg13g2_dlygate4sd3_1, 0.54 ns at the slow corner, per input that is not tied), and those cells count in the placed-cell figure.

Ports. The budgets count from the mean clock arrival at the port registers. They keep the share of the cycle that the chip gave each interface at 120 MHz, where inputs had 3.3 ns and outputs 4.2 ns of the 8.333 ns outside the block. At 7.143 ns an input therefore has 3.3 / 8.333 × 7.143 ≈ 2.83 ns outside, which leaves 7.143 − 2.83 − 0.25 ≈ 4.06 ns inside, and an output has 4.2 / 8.333 × 7.143 ≈ 3.60 ns outside, which leaves 7.143 − 3.60 − 0.25 ≈ 3.29 ns inside, clock-to-output included (4.8 and 3.9 ns in release 1.3). Port registers therefore sit near their edge, within the sign-off's skew window around the mean arrival. Ring ports have 16 ns outside in a 40 ns period, and scan and test ports 20% of their clock's period.

Power. The workload of the testbench is the worst case (block length 1, so the engine runs at its full rate, a snapshot in every cycle, random through-bus data). On it release 2.0 must draw at most 49.5 mW at the typical corner in sign-off. Release 1.3 drew 40.35 mW (run F8), which scales by 140/120 to 47.1 mW, and 5% on top gives 49.4 mW, rounded up to the bound. Release 2.2 draws 46.96 mW in run F17 (7.44 mW in the clock network, 20.02 mW in the registers, 14.99 mW in other logic and 4.52 mW in the macros). Release 2.1 drew 47.37 mW in run F13 (8.00 mW in the clock network, 19.94 mW in the registers, 14.92 mW in other logic and 4.52 mW in the macros). Release 2.0 drew 47.15 mW in run F10: 7.73 mW in the clock network, 20.06 mW in the registers, 14.84 mW in other logic and 4.52 mW in the macros. Release 1.2 drew 40.21 mW (run F6): 6.48 mW in the clock network, 17.36 mW in the registers, 12.43 mW in other logic and 3.95 mW in the macros. Its bound was 40.81 mW, release 1.1's 44.55 mW less the gain that the power breakdown of run B1 estimates for the block's levers. Glitch power is not counted. The four blocks of the chip draw about 189 mW at 140 MHz (161 mW at 120 MHz).

Latency. Snapshot to beam sample is 7 cycles (8 allowed), and the through-bus is exactly 3 cycles. Neither can grow to absorb wire, which is why the port registers and the through-bus stages are placed as above.

Size
====

The requirements estimate the block at about 31,000 placed cells. That estimate is corrected to the measured size of the RTL of release 1.2: 39,717 cells and 7,363 registers after synthesis, and 49,761 placed cells (fill and macros not counted) in the routed base layout of release 1.2 (run F6), 52,865 with the spare cells. Release 1.0 had 39,671 cells, 7,357 registers and 49,386 placed cells (run F1). ``ENGINE_LANES`` is 2, the lowest value that meets the engine's 16-cycle dump rate, and the update engine alone takes about 18,900 cells, so nothing below the full design reaches the estimate. Nothing is padded or cut to meet a count.

The figures of this section are those of release 1.2. The RTL of release 2.0 adds to it the status counters of release 1.3 (the 16 flops of ``BYPASSED_UPDATES`` with their select register and clock gate, and the clears of the other two counters) and the divider's combined step.

The table by unit comes from a synthesis of the RTL of release 1.2 that keeps every module, with the same libraries, constraints and register policy as the flat build and logic still optimised over the unit borders. It counts 40,654 cells, 2.4% more than the flat netlist, and the same 7,363 registers. Cell area is that of the standard cells. Each unit's figures include its clock gates, synchronizers and macro wrappers. Rounding and clamping are small combinational modules that synthesis merges into the engine's own logic.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 14 10

   * - unit
     - cells
     - registers
     - clock gates
     - cell area (um2)
     - SRAM macros
   * - snap_input (u_snap)
     - 2,355
     - 644
     - 6
     - 46,475
     - 0
   * - cov_unit (u_cov)
     - 6,343
     - 1,245
     - 18
     - 113,019
     - 4
   * - ref_power (u_ref)
     - 373
     - 114
     - 6
     - 8,270
     - 1
   * - update_engine (u_engine)
     - 18,862
     - 2,636
     - 60
     - 286,753
     - 0
   * -    lanes (complex_lane)
     - 9,257
     - 314
     - 4
     - 101,466
     - 0
   * -    divider (alpha_divider)
     - 1,861
     - 183
     - 3
     - 24,831
     - 0
   * -    control, normalization, rounding and clamping
     - 7,744
     - 2,139
     - 53
     - 160,456
     - 0
   * - nominal_store (u_nom)
     - 200
     - 103
     - 1
     - 5,802
     - 2
   * - applied_store (u_app)
     - 1,972
     - 788
     - 5
     - 48,965
     - 2
   * - beamformer (u_beam)
     - 7,730
     - 431
     - 9
     - 92,539
     - 0
   * - thru_pipe (u_thru)
     - 435
     - 435
     - 0
     - 21,310
     - 0
   * - ring_node (u_ring)
     - 497
     - 94
     - 1
     - 8,588
     - 0
   * - ring_cdc (u_cdc)
     - 1,050
     - 767
     - 16
     - 40,632
     - 0
   * - config_regs (u_regs)
     - 474
     - 102
     - 3
     - 8,840
     - 0
   * - reset synchronizers and top-level buffers
     - 363
     - 4
     - 0
     - 2,897
     - 0
   * - total
     - 40,654
     - 7,363
     - 125
     - 684,091
     - 9

The layout of release 1.2 adds about 13,100 cells to the synthesized netlist, 3,104 of them spare cells. Timing repair, the clock tree and the buffer trees of ``scan_en`` and the resets account for most of the others. The counts below are taken from the hand-off layout of run F6 by the names that each step gives its cells.

.. list-table::
   :header-rows: 1
   :widths: 70 20

   * - step
     - cells
   * - synthesized netlist
     - 39,717
   * - change within the synthesized cells (tie cells added, synthesis buffers and inverters removed)
     - -135
   * - setup repair buffers
     - +4,048
   * - logic rebuilt by setup repair
     - +263
   * - hold repair delay cells and buffers
     - +942
   * - clock tree buffers
     - +2,030
   * - scan enable tree
     - +1,054
   * - reset tree
     - +1,051
   * - fanout and slew repair buffers
     - +257
   * - port buffers
     - +527
   * - antenna diodes
     - +7
   * - spare cells of the spare ECO
     - +3,104
   * - placed cells, without fill and macros
     - 52,865

Tie cells are added where a scan flop's reset or a constant input is tied, one for each pin (1,730 in the final layout of run F6). The tables are written by ``make size-report`` (``scripts/size_table.py``) from the synthesis reports and the final DEF, and from release 2.0 they count the macro clock drivers with the clock tree buffers.

Spare cells
===========

The layout carries groups of spare cells, so that a later logic change can be made in metal alone. The floorplan reserves a site for every group at a point fixed by the outline, the rows and the macros, before any cell is placed. The base layout is built around these sites, and the spare ECO then puts each group into its own site on the final database. No cell of the base is moved, resized or removed, and no wire of the base is rerouted. Release 1.1 placed its groups by an ECO into free sites of the routed layout of release 1.0. Release 1.2 reserved the sites in its floorplan, and release 2.0 reserves the same sites in the floorplan of its new base.

Group
-----

Every group holds the cells below. The flop is sg13g2_sdfrbpq_1, the scan flop with reset that the design's registers use.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - master
     - count
     - tied inputs
     - area (um^2)
   * - sg13g2_sdfrbpq_1
     - 2
     - 10
     - 127.01
   * - sg13g2_nand2_1
     - 4
     - 8
     - 29.03
   * - sg13g2_nor2_1
     - 4
     - 8
     - 29.03
   * - sg13g2_inv_1
     - 4
     - 4
     - 21.77
   * - sg13g2_mux2_1
     - 2
     - 6
     - 36.29
   * - sg13g2_a21oi_1
     - 2
     - 6
     - 18.14
   * - sg13g2_o21ai_1
     - 2
     - 6
     - 18.14
   * - sg13g2_xor2_1
     - 1
     - 2
     - 14.52
   * - sg13g2_buf_4
     - 2
     - 2
     - 29.03
   * - sg13g2_antennanp
     - 2
     - none, pin ``A`` open
     - 10.89
   * - sg13g2_tielo
     - 7
     -
     - 50.80
   * - group
     - 32
     - 52
     - 384.65

Every logic input is tied low, including ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` of the flops. A spare flop is therefore held in reset with its clock low, and it adds no load to the clock tree. Outputs are left open. The diodes are kept for the antenna repair of later metal-only changes. The 52 tied inputs share seven sg13g2_tielo cells, each of which drives at most eight inputs (the fanout limit of 8) and stands next to them. One tie for each pin, as the design's own constants are tied (section Size), would make a group of 77 cells and 711 um^2. No spare carries ``dont_touch``, because on a spare flop it would stop the clock tree builder.

Reach
-----

Every standard cell of the design lies within 200 um, measured Manhattan, of the centre of a spare group. The centre of a group is the centre of the bounding box of its cells. The spare check holds the ECO's layout to this figure, and the spare site check holds the placed base to it, measured to the centres of the reserved sites.

Sites
-----

A site is a box of whole rows and sites that holds one group. Its cells are shared out over five rows, the widest first and each into the row that holds least, with one free site before and after every cell, and each row is centred in the box. The 32 cells take 101.76 um of row and the free sites 17.76 um more, so the widest row and the box are 24.48 um wide (51 sites). The box is 5 rows or 18.90 um high. The group's centre is therefore the centre of its site. Every group must fit a 40 x 40 um box.

Each site is reserved with three items of the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - effect
   * - placement blockage over the box
     - no cell of the base is placed in it, the repair buffers of the later stages included
   * - Metal1 obstruction over the box, except the supply nets (EXCEPTPGNET)
     - no signal wire of the base runs on Metal1 in it
   * - Metal2 obstruction over the box, except the supply nets (EXCEPTPGNET)
     - no signal wire of the base runs on Metal2 in it, so the ways into the spares' pins are clear

The obstructions are made after the power grid, because the grid draws no Metal1 rail under an obstruction. They except the supply nets, because the rails and the grid's via stacks cross every box and the router's rule check would count each crossing as a short (912 in the first trial). Higher layers stay open to the base's wiring. The sites are made in group order, and the ECO names the groups in the same order.

Points of the sites
-------------------

The points are computed from the rows after the macro keep-outs are cut, the core and the macro boxes, and never from placed cells. Each site is put at the nearest place to its point where five rows have free sites for the whole box, on the site grid and clear of the sites before it.

The grid covers the two logic bands. It has 14 columns at a pitch of 190.7 um over the 2,669.28 um core, the fewest columns that are at most 200 um apart, and three rows in each band at 1/6, 1/2 and 5/6 of the band height (536.8 um south, 537.3 um north). That gives 84 groups (g001 to g084). No point of a band is more than 95.3 um across and 89.6 um up or down from a grid point, 184.9 um in all.

The macro rows lie outside the bands. One group is placed in each gap of a macro row that holds rows, at the centre of the gap's row sites. Positions are site centres in um from the block's origin, from trial S1.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - macro row
     - gap, west to east (um)
     - group
     - site centre (um)
   * - south
     - 804.6 to 962.4
     - g085
     - 883.9, 119.1
   * - south
     - 1,746.9 to 1,904.6
     - g086
     - 1,826.2, 119.1
   * - middle
     - 20.2 to 157.9 (west gap)
     - g087
     - 84.2, 844.8
   * - middle
     - 1,767.0 to 1,904.6 (centre gap)
     - g088
     - 1,836.2, 844.8
   * - north
     - 436.8 to 982.6
     - g089
     - 708.2, 1,574.4
   * - north
     - 1,767.0 to 1,904.6 (north pin gap)
     - g090
     - 1,836.2, 1,574.4

Cover groups come last. While a row site lies more than 195 um (the reach less a 5 um margin) from every site centre, one more site is placed at the centre of the far row spans round the farthest one. Cell centres are taken on the rows' middle lines over the whole row, so the margin is left for nothing but rounding. Seven cover groups are needed, all in the north-west corner. Three serve the rows south of ``u_ref_mem``, which is shorter than the other north macros (118.78 um against 191.34 um), so that these rows lie within the north macro row but in no gap. The other four serve the corners of the north gap west of ``u_nom_mem0``, which at 545.8 um is too wide for one group.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - group
     - serves
     - site centre (um)
   * - g091
     - north gap, north-east corner
     - 897.8, 1,653.8
   * - g092
     - north gap, north-west corner
     - 519.1, 1,653.8
   * - g093
     - rows south of ``u_ref_mem``, west end
     - 36.7, 1,521.5
   * - g094
     - rows south of ``u_ref_mem``, east end
     - 401.0, 1,521.5
   * - g095
     - north gap, south-east corner
     - 960.2, 1,510.1
   * - g096
     - rows south of ``u_ref_mem``, middle
     - 215.3, 1,502.5
   * - g097
     - north gap, south-west of g089
     - 586.8, 1,498.8

The figures below are from run F6 (release 1.2). Trial S1, on the RTL of release 1.1, gave the same sites and groups (run record S1, spare sites in the floorplan). Release 2.0 has the same outline, rows and macros, so its floorplan gives the same groups and sites, while its placed cells, utilization and distances are its own.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value (run F6)
   * - groups
     - 97 (g001 to g084 on the grid, g085 to g090 in gaps, g091 to g097 cover)
   * - site
     - 24.48 x 18.90 um (5 rows, 51 sites), 462.7 um^2
   * - spare cells, tie nets
     - 3,104 cells, 679 tie nets
   * - spare cell area
     - 37,311 um^2, 4.08% of the 914,900 um^2 cell area after the ECO
   * - placed cells
     - 49,761 in the base, 52,865 after the ECO
   * - utilization
     - 48.37% in the base, 49.22% after the ECO
   * - worst distance of a standard cell to a group centre
     - 185.0 um after the ECO
   * - largest group
     - 23.52 x 18.90 um

Because a group no longer spreads, the reach holds for every kind in the group, the flops included (release 1.1 had 739 standard cells more than 200 um from the nearest spare flop, worst 267.5 um).

Placement rules
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule
     - reason
   * - The sites are fixed by the floorplan alone.
     - Placement never depends on them, and the reach is known before any cell is placed.
   * - No cell of the base stands in a site, and no signal wire of the base runs on Metal1 or Metal2 in it.
     - The ECO takes the site whole and routes its tie nets without moving a wire of the base.
   * - Every spare keeps one free site on each side.
     - It meets the padding rule for the spare flops (section Manufacturability rules) and gives the router room at the spares' pins.
   * - The free sites of a site are filled after the ECO with fillers named ``ECO_FILLER_*``.
     - Every row stays filled. The base leaves its sites empty, so the ECO removes no filler.

Names
-----

The spare prefix ``spare_`` is set in the flow settings, and only spare cells and their tie nets carry it. The settings of the sites (reach, margin, grid, kinds, ties, box rows, box limit and obstructed layers) are in their own section of the flow settings.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - name
     - example
   * - group
     - ``gNNN``, numbered from 001 in the order of the sites
     - ``g088``
   * - spare cell
     - ``spare_gNNN_KIND_K``, with KIND one of ``flop``, ``nand2``, ``nor2``, ``inv``, ``mux2``, ``aoi21``, ``oai21``, ``xor2``, ``buf4``, ``diode`` and ``tie``, and K from 0
     - ``spare_g088_flop_1``
   * - tie net
     - ``spare_gNNN_low_K``
     - ``spare_g088_low_3``

The scan stitch, the floorplan and scan check and the scan shift simulation skip cells with the prefix and print their count.

Checks
------

The spare site check (``make check-spare-sites``) reads the placed base (``3_place.def``). It fails when the layout reserves no site, a placement blockage lacks its Metal1 or Metal2 obstruction over the same box, a site is larger than 40 x 40 um, a standard cell stands in a site, or a standard cell is more than 200 um from every site centre. The clock tree stage waits for this check, so a base whose placement breaks it stops at placement. ``make check-spare-sites-fault`` damages a copy in two ways (dropped-site and filled-site) and requires each copy to fail with its own line.

The spare check (``make check-spares``) reads the final DEF of the ECO and the spare list. It fails when a group is missing or short of a kind, a standard cell is more than 200 um from every group centre, a spare input is not tied to a tie cell of its group, a spare output drives anything, a cell with the prefix is not in the spare list, or a group is not within a 40 x 40 um box. ``make check-spares-fault`` damages a copy in seven ways (missing-group, short-kind, far-cell, untied-input, driven-output, unlisted and wide-group) and requires each copy to fail with its own line.

Insertion
---------

The spares are inserted by the ECO stage (``make eco ECO=spare_cells``), which applies the patch ``eco/spare_cells.tcl``. ``eco/order`` lists the ECOs in the order they apply. The first starts from the final database of the base, which make rebuilds, and each later one from the result of the one before. ``make signoff`` rebuilds the base and every ECO, and signs off the last one, which is the hand-off. In release 2.0 ``eco/order`` names the spare ECO alone, so its layout is the hand-off. Release 1.3 applied the ``status_counters`` ECO after it.

The patch takes the sites in the order the floorplan made them. It requires each placement blockage to have its two obstructions and the size of a group, and no cell but fillers inside it. For each site it removes the blockage and the obstructions, places the group as the site's rows were shared out, and ties the inputs, in row order, to the ties of the group, eight to a tie.

The stage locks every cell of the start while the patch runs, so that legalization and repair can move only what the patch adds. It then routes only the nets that are new or whose pins changed (an incremental global route and a detailed route), repairs any antenna with diodes in free sites, fills the free sites again and gives every cell its placement status back. It fails when a cell of the start has moved, been resized or been removed, or when the placement, routing, wiring or antenna checks find a fault. It writes into build/eco/spare_cells/:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``6_final.odb``, ``final.def``, ``final.v``
     - the hand-off layout, and its netlist without fillers
   * - ``final.gds``
     - the merged GDS
   * - ``views/galangal_rfi.spares.csv``
     - the spare list, one row for each spare cell (Galangal-RFI integration notes, section Spare cells)
   * - ``logs/eco.log``
     - the groups, counts and checks of the run

In run F6 the patch added 3,104 cells and 679 tie nets, as in trial S1. The stage routed those nets in 4.4 seconds of detailed routing, with 0 router violations, 0 antenna violations and 0 wiring faults, and reported 0 cells moved, 0 resized and 0 removed. Sign-off's frozen check counted 679 nets routed, which are exactly the new tie nets, so no net of the base was rerouted (release 1.1 jogged 6).

The stage also times its result on each corner's SPEF as the hand-off views make it, with the technology LEF's via resistances and the capacitance scaled as sign-off scales it. The ECO timing check (``make eco-timing``) compares the worst setup and hold slack in ``func`` and ``shift`` at the slow and fast corners with sign-off's and fails on a difference of more than 50 ps.

The ECO is signed off with a configuration of its own, in which the final DEF of the base is frozen. Placement, the clock tree, ports, pins and the outline are kept. The spare flops (``spare_*``) are excepted, because they are registers that the clock tree check counts as added although their clock is tied low. The ECO's targets stand as goals: no cell moved or resized, and setup slack of at least +0.10 ns at the slow corner. Release 1.2 also held setup and hold slack within 10 ps of its base's sign-off figures.

Using the spares
----------------

A later change with the spares is made in metal alone. The base layers stay as they are, so no cell is added, moved, resized or removed, fillers included, and its sign-off keeps the base layers of the release frozen. The change is made as follows:

1. Spares of the kinds needed are picked from the spare list, near the change.
2. The inputs that the change needs are cut off their tie net and connected in metal. Inputs not needed stay tied, and outputs are connected in metal.
3. Antennas are repaired by routing (a jump to a higher layer) or with the groups' diodes, never with new cells.
4. A spare flop used as a register takes its clock from the nearest leaf net of the clock tree. Where that net already has eight sinks (the fanout limit of 8), the clock comes through a spare sg13g2_buf_4. ``RESET_B`` is connected to the design's reset net of the register's domain, or to a spare inverter, which holds it high while the inverter's input stays tied low. ``SCE`` stays tied low, so the flop is outside the scan chains.

Note that the spare check requires every cell with the prefix to be unused, so the change that first uses spares must also tell the check which of them are in use. Release 1.3, the first such change, wrote the list of spares it used (``spares_used.csv`` of its ECO build, with group, instance, master, function and the net of each pin), and the spare check held the unused spares to their ties and the used ones to that list. Release 1.3 also departed from step 4 for its counter flops, which joined the scan chains (section Test). Release 2.0 is a new base in which no spare is used, so the spare check holds every spare to its ties.
