======================
Galangal-RFI interface
======================

This document states what is seen at the ports and registers of ``galangal_rfi``, fully enough to verify the block from. The internal structure and the bit-exact update arithmetic are in the Galangal-RFI specification, and the reference model is ``model/galangal_model.py``.

This is the interface of release 2.0, the 140 MHz grade. Its ports, their cycle timing, the register map and the pins are those of release 1.3, the 120 MHz grade, and only the ``clk`` period and the port budgets in ``func`` differ.

Edges are counted on the clock of the port. A value "in cycle n" is the value that the block or its neighbour samples at rising edge n.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - port
     - dir
     - bits
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 140 MHz (period 7.143 ns)
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``snap_valid``
     - in
     - 1
     - ``clk``
     - west
     - the snapshot in this cycle is valid
   * - ``snap_data``
     - in
     - 72
     - ``clk``
     - west
     - eight element samples and the reference (section Snapshots)
   * - ``snap_channel``
     - in
     - 8
     - ``clk``
     - west
     - channel of the snapshot, 0 to 255
   * - ``snap_sync``
     - in
     - 1
     - ``clk``
     - west
     - block sync, acts on a burst's first snapshot
   * - ``thru_in``
     - in
     - 145
     - ``clk``
     - west
     - next block's sample bus
   * - ``beam_valid``
     - out
     - 1
     - ``clk``
     - east
     - a beam sample is present
   * - ``beam_data``
     - out
     - 32
     - ``clk``
     - east
     - real part in bits 31:16, imaginary part in bits 15:0, two's complement
   * - ``beam_channel``
     - out
     - 8
     - ``clk``
     - east
     - channel of the snapshot
   * - ``beam_sync``
     - out
     - 1
     - ``clk``
     - east
     - ``snap_sync`` of the snapshot
   * - ``thru_out``
     - out
     - 145
     - ``clk``
     - east
     - ``thru_in`` delayed by 3 cycles
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - a ring word is present
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - north
     - ring word (section Register ring)
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - north
     - a ring word is present
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - north
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - north
     - scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - north
     - scan chain outputs

In ``func`` the ports have the budgets below outside the block, counted from the mean clock arrival at the port registers, with a minimum of 0 ns. ``scan_en`` and ``test_mode`` are held at 0 in ``func``. In ``shift`` both clocks run at 50 ns and every port has 20% of the period (10 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - ports
     - clock
     - release 2.0
     - release 1.3
   * - ``snap_*``, ``thru_in``
     - ``clk``
     - 2.83 ns
     - 3.3 ns
   * - ``beam_*``, ``thru_out``
     - ``clk``
     - 3.60 ns
     - 4.2 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns
     - 16 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1.43 ns (20%)
     - 1.67 ns (20%)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 8 ns (20%)
     - 8 ns (20%)

Snapshots
=========

The block samples ``snap_valid``, ``snap_data``, ``snap_channel`` and ``snap_sync`` at every rising edge of ``clk``. It accepts one snapshot in every cycle and has no back-pressure. ``snap_data`` carries element e (0 to 7) in bits 8e+7 to 8e and the reference r in bits 71 to 64. In each byte the upper nibble is the real part and the lower nibble the imaginary part, both 4-bit two's complement.

Bursts are 16 snapshots of one channel, with channels in turn. The block works with any channel order, and the rules that frame bursts, rounds and blocks are in the specification, section Bursts, rounds and blocks. A burst ends early when the channel changes, and such a short burst is still beamformed but not integrated.

Beam samples
============

Every snapshot in cycle n gives the beam ports' values in cycle n+7. For a valid snapshot ``beam_valid`` is 1, ``beam_channel`` and ``beam_sync`` repeat the snapshot's channel and sync, and ``beam_data`` holds the sample y. For an invalid snapshot, and during and after a core reset until the first accepted snapshot arrives, all four beam outputs are 0.

With the channel's applied weights W_e (12+12 bits as stored) and weight shift s, and x_e the snapshot's element samples:

- acc_re = sum_e (W_re·x_re + W_im·x_im) and acc_im = sum_e (W_re·x_im − W_im·x_re), which is acc = sum_e conj(W_e)·x_e,
- v = acc·2^s,
- y = sat16((v + 2) >> 2) for each part, where >> is an arithmetic shift and sat16 limits to [−32768, 32767].

The beam convention y = sum conj(W_e)·x_e is the one the update engine's projection assumes, and another convention does not null the interferer. y is 0, with ``beam_valid`` at 1, when the channel has no valid applied weights (no update written since the last core reset) and when the burst's weight read was pre-empted (section Shared resources). Every snapshot of a burst uses the weights read at the burst's first snapshot.

Through-bus
===========

``thru_out`` in cycle n+3 is ``thru_in`` in cycle n. The bus is not interpreted. During a core reset ``thru_out`` is 0, and after it the first accepted word appears 3 cycles after it was sampled.

Weights
=======

A nominal weight is 12+12 bits two's complement, written and read over the ring as {re[11:0], im[11:0]} in data bits 23:0. The applied weights are W'_e·2^s, with W'_e stored in the same format and s (0 to 2) common to the channel. The update engine normalizes the sums by a common shift in either direction so that their largest part lies in [2^14, 2^15], holds alpha as an 18-bit signed value with 17 fraction bits rounded half away from zero, rounds the projection and the weight shift half up, and saturates only when s = 2 does not suffice. The exact steps are in the specification, section Update engine. A channel's update applies from its next burst as stated in the specification, section When new weights apply.

Register ring
=============

The ring carries one 48-bit word per ``ring_clk`` cycle, and ``ring_in_valid`` at 0 marks an idle slot. The block samples ``ring_in_*`` at every rising edge of ``ring_clk`` and drives the resulting word on ``ring_out_*`` from that same edge, so a word passes with a latency of one ``ring_clk`` cycle. ``ring_out_data`` is 0 when ``ring_out_valid`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 47:46
     - hop
     - blocks that a request passes before it is taken, or blocks that a response or refused word has passed since it left
   * - 45:44
     - opcode
     - 00 write, 01 read, 10 response, 11 refused
   * - 43:32
     - address
     - register or nominal-weight address
   * - 31:0
     - data
     - write data, read data, or the request's data in a refused word

Each incoming word is handled as follows.

- A request (write or read) with hop ≠ 0 is passed on with hop − 1.
- A request with hop = 0 is for this block. It is taken into the request FIFO if the FIFO has room and both FIFO ends are out of reset, and its slot then becomes free. Otherwise the slot carries a refused word with hop 0, opcode 11, and the request's address and data.
- A response or refused word is passed on with hop + 1, saturating at 3.
- A free slot (an idle input, or a request that was taken) carries this block's oldest pending response (hop 0, opcode 10, the read's address and the read data). With none pending, the output is idle.

The master sends to the first block with hop 0 and to the fourth with hop 3, and tells the blocks' responses apart by the hop with which they arrive. Requests may be sent back to back. Requests for this block are executed in the order they were taken. Writes get no response. Every read gets one response, and responses leave in the order of their reads. When the request FIFO is empty and the response FIFO has room, a read's response is ready to leave within eight ring cycles after the ring edge that takes it, and it leaves in the first free slot after the responses of earlier reads. The exact time depends on both clocks, on the executor's wait for the nominal store and on free slots, so a master matches responses by order and hop.

Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 15 20 12 10 12 31

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000 to 0x7FF
     - nominal weight
     - 23:0
     - RW
     - none
     - weight of element address[2:0] of channel address[10:3], re in 23:12, im in 11:0
   * - 0x800
     - ``THRESHOLD``
     - 31:0
     - RW
     - 0
     - reference-power threshold T, unsigned
   * - 0x801
     - ``BLOCK_LENGTH``
     - 15:0
     - RW
     - 16
     - rounds per block, 0 counts as 1
   * - 0x802
     - ``CONTROL``
     - 0
     - RW
     - 0
     - ``weights_loaded``, set by the master after loading the nominal weights
   * - 0x803
     - ``SHORT_BURSTS``
     - 15:0
     - RO, clear on read
     - 0
     - short bursts since the last read or core reset, saturating
   * - 0x804
     - ``UPDATE_DROPS``
     - 15:0
     - RO, clear on read
     - 0
     - updates dropped at a full write buffer since the last read or core reset, saturating
   * - 0x805
     - ``BYPASSED_UPDATES``
     - 15:0
     - RO, clear on read
     - 0
     - dumps that the engine ended in its bypass (nominal weights copied) since the last read or core reset, saturating

Unused bits read 0 and are ignored on write. Other addresses read 0, and writes to read-only or unused addresses are ignored. The nominal weights are macro contents with no reset value. They are random after power-up and are kept through both resets. The registers are reset only by the core reset. ``BLOCK_LENGTH`` is used at every burst start. A register write applies at the latest from the fifth rising ``clk`` edge after the ring edge that takes it, once the requests taken before it are done. A burst that starts before then uses the old or the new ``BLOCK_LENGTH``. ``THRESHOLD`` is sampled by the engine when a dump's power enters normalization, and ``weights_loaded`` at the dump's first nominal-store read a few cycles later; both come within 80 cycles after the last snapshot of the burst that causes the dump.

Status counters
===============

``SHORT_BURSTS``, ``UPDATE_DROPS`` and ``BYPASSED_UPDATES`` count events since they were last cleared, and each stops at 0xFFFF. A read of a counter returns its value and clears it in the same ``clk`` cycle, the one in which the executor puts the value into the response. An event in that cycle is left in the counter, which then holds 1, and it is returned by the next read. A master that polls a counter therefore loses no event, and the values it reads add up to the events, as long as the counter never reaches 0xFFFF and no response is lost in a ring reset. The clear cycle lies between the ring edge at which the read is taken and the response leaving. A short burst is counted at the second rising ``clk`` edge after the one that samples the first snapshot of the burst that ends it. A bypassed dump is counted at the 36th edge (28th with three lanes), and a dropped update at the 59th (51st), after the edge that samples the last snapshot of the burst that caused the dump. Writes to the three addresses are ignored.

``BYPASSED_UPDATES`` counts every dump whose power is under ``THRESHOLD`` (P < T) or whose sums are all zero, the dumps in which the engine copies the nominal weights (Galangal-RFI specification, section Update engine). Such a dump is counted whatever ``weights_loaded`` was at its sample point, so it is counted also when its update is discarded. A dump that is not bypassed is never counted, also when ``weights_loaded`` was 0 and its update was discarded.

A core reset clears all three counters. A ring reset alone leaves them as they are, but it drops every response that has not left the block. A counter read whose response is dropped has already cleared its counter, so its count is lost. A read still queued when the ring reset comes is not executed and clears nothing. A master that must account for every event reads the counters again after a ring reset and treats the counts of unanswered reads as unknown.

Release 1.2 differs from releases 1.3 and 2.0 in two points:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - address
     - release 1.2
     - releases 1.3 and 2.0
   * - 0x803, 0x804
     - cleared only by a core reset, a read leaves the count
     - cleared by a core reset and by each read
   * - 0x805
     - unused, reads 0
     - ``BYPASSED_UPDATES``

Shared resources
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - when
     - outcome
   * - a burst starts while its channel's new applied weights wait in the write buffer
     - The burst uses the old weights or the new ones, whole and never a mix (specification, section Applied store schedule). A burst that starts 128 or more cycles after the last snapshot of the burst that caused the dump uses the new weights, provided the update was written and, in the 45 cycles before, the bursts left the gap that the specification, section When new weights apply, gives. Otherwise it uses them from the first burst that starts after such a gap. Earlier, old or new is free.
   * - a one-snapshot burst is directly followed by another burst
     - The new burst's weight read pre-empts the second read of the one-snapshot burst. Its beam sample is 0 with ``beam_valid`` at 1, and the next burst is unaffected.
   * - an update arrives while the write buffer still holds the previous one
     - The update is dropped and ``UPDATE_DROPS`` counts it. The channel keeps its applied weights until its next dump.
   * - a ring write to a channel whose nominal weights are being read for a dump
     - The engine's two reads come first. The write lands before both or after both, so the dump sees that element's old or new weight, and which one is free. A channel reloaded with several writes may be dumped with some elements old and some new, so weights are best loaded while ``weights_loaded`` is 0.
   * - a ring read of a nominal weight during a dump
     - The read waits for the engine's reads and returns the stored weight.
   * - a write to ``CONTROL`` or ``THRESHOLD`` near a dump
     - The engine samples both at the dump's first nominal read. A write landing between the burst end and that read may or may not apply to the dump, and which is free.
   * - a ``BLOCK_LENGTH`` write during a block
     - It applies from the next burst start. A value at or below the rounds already in the block ends the block at the next new round.
   * - a hop-0 request finds the request FIFO full
     - The slot carries a refused word.
   * - the response FIFO is full
     - The executor stalls before the next read, and the requests behind it wait. The request FIFO then fills and further hop-0 requests are refused. Responses leave in any free slot, which every idle slot and every taken request provides.
   * - requests for this block during a core reset
     - They are refused from the assertion of ``rst_n`` until both FIFO ends are released and the core-ready flag is 1 (section Resets). Words for other blocks pass as usual.
   * - words arriving during a ring reset
     - The ring stage is in reset. Arriving words are lost, and ``ring_out_valid`` is 0.

Resets
======

Each reset acts at once in its own clock domain and is released there through a two-flop synchronizer, except that the core reset reaches the command executor and the nominal store at ``clk`` edges. The other domain takes it at its own clock edges (specification, section Resets). No port accepts a transfer while the logic behind it is in reset. The edges below are counted from the rise of the named reset input, at or after it, and assume that the rise misses the recovery window of an edge. When both resets are low, the later rise counts for the ring.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - snapshot inputs
     - Ignored during the reset. The first snapshot accepted is the one sampled at the third rising ``clk`` edge.
     - Not affected.
   * - ``thru_in``
     - As the snapshot inputs.
     - Not affected.
   * - beam outputs
     - 0 during the reset. The first accepted snapshot appears 7 cycles later. Zero samples until each channel's first update is written, in the second block after the reset.
     - Not affected.
   * - ``thru_out``
     - 0 during the reset. The first accepted word appears 3 cycles later.
     - Not affected.
   * - ring, words for other blocks
     - Passed as usual.
     - Lost during the reset. The first word passed is the one sampled at the third rising ``ring_clk`` edge.
   * - ring, requests for this block
     - Refused during the reset. The first request taken is the one sampled at the fifth rising ``ring_clk`` edge, or the sixth after a pulse that no ``ring_clk`` edge sees. Queued requests and unsent responses are lost.
     - Lost during the reset and refused at the third and fourth edges. The first request taken is the one sampled at the fifth rising ``ring_clk`` edge, or the sixth after a pulse that no ``ring_clk`` edge sees. Queued requests and unsent responses are lost.
   * - registers
     - Return to their reset values, so ``weights_loaded`` is 0 and the counters are 0.
     - Kept. A write that the executor carries out as the reset comes lands whole or not at all. A counter read whose response was dropped has cleared its count (section Status counters).

The ring-side FIFO ends leave reset at the third ``ring_clk`` edge, and the core-ready flag, which crosses from ``clk`` in two flops and whose second flop leaves reset with them, reaches the ring stage at the fourth. The ``clk`` side is ready within three ``clk`` cycles of the ring side's reset, long before. It waits for that reset, which comes at the second ``ring_clk`` edge after the fall, so after a pulse that no ``ring_clk`` edge sees the ``clk`` side is ready only after the third edge, and the first request is taken one edge later. A request that the executor had carried out before a reset stays done, and a master that loses requests in a reset repeats those it cannot confirm. The outcomes inside the block are in the specification, section Resets.
