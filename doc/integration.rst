=================================
Galangal-RFI integration notes
=================================

These notes are for placing ``galangal_rfi`` in the station beamformer chip, which carries four of them. The ports are specified in the Galangal-RFI interface and the design in the Galangal-RFI specification.

Hand-off views
==============

The hand-off of release 1.2 is the layout of the spare ECO. From release 1.3 the hand-off is the layout of the ECO stage ``status_counters`` in build/eco/status_counters/, and its views are written into build/eco/status_counters/views/ (section Release 1.3). ``make signoff`` rebuilds the flow and both ECOs in the order of eco/order, and writes the views from the last ECO's layout into its views folder, beside that layout, its GDS and its netlist (build/eco/spare_cells/ in release 1.2, build/eco/status_counters/ in release 1.3). ``make views`` alone writes the views of the flow's own base layout into build/pnr/views/.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS (``final.gds``)
     - routed block with the kit's cell and SRAM macro layouts merged
   * - LEF (``galangal_rfi.lef``)
     - abstract with the signal pins on Metal2 to Metal4, the ``VDD`` and ``VSS`` TopMetal1 straps as supply pins, and obstructions. On Metal5 the obstruction is a set of strips that leave 0.31 um free on each side of every reserved track centre, so that the chip can route on those tracks.
   * - Liberty (``galangal_rfi_slow.lib``, ``_typ.lib``, ``_fast.lib``)
     - timing model of the ``func`` mode at one corner each (libraries ``galangal_rfi_slow_1p08V_125C``, ``galangal_rfi_typ_1p20V_25C`` and ``galangal_rfi_fast_1p32V_m40C``), with propagated clocks, so the clock insertion delay is in the arcs. Each is written in a session of its own, on the SPEF of its own corner, without driving cells and without derates, because the chip applies its own. The model leaves out the block's internal path exceptions with ``-through`` or ``-to`` (the reset and FIFO crossing bounds), which do not reach the ports.
   * - netlist (``final.v``)
     - Verilog of the routed block, scan chains stitched, spare cells included
   * - SPEF (``galangal_rfi_slow.spef``, ``_typ.spef``, ``_fast.spef``)
     - parasitics of the routed block, one file a corner from one extraction with the kit's nominal rules and the technology LEF's via resistances. Each net's capacitance is first brought to sign-off's extraction of the same layout, at 0.9906 times the extracted value less 0.056 fF for each pin of the net (never below half the value), and then scaled to sign-off's RC corners (1.12, 1.0 and 0.88 times nominal). The resistance is used as extracted. Each file names its corner in a comment line under ``*DESIGN``.
   * - SDC (``galangal_rfi.MODE.CORNER.sdc``)
     - the block's constraints for ``func`` and ``shift`` at each corner, as the timer writes them after reading the constraints on the final layout. They hold the clocks, case analysis, derates, uncertainty, loads, driving cells and every path exception, and source no file. The port budgets, which count from the clock arrival at the registers, are resolved to plain delays against each clock with that corner's arrivals, so a file is right at its own corner only. ``galangal_rfi.MODE.CORNER.sdc.notes`` beside each gives the reason of every exception by line, and the budget and arrival behind every port delay.
   * - rule report (``galangal_rfi.rules.rpt``)
     - the three manufacturability rules (clock layers, padding sites, reserved Metal5 tracks) counted on the final layout, written by ``make signoff``
   * - spare list (``galangal_rfi.spares.csv``)
     - every spare cell with its group, master, place and orientation (section Spare cells)

``make check-views`` holds the LEF's pins, size and Metal5 obstructions to the final DEF, each Liberty's pins and clocks to the netlist, each SPEF's corner to its name, and each model's worst input and output setup slack, under the block's port budgets, to sign-off's report of the same layout and corner within 0.06 ns. It also reads every written SDC into a fresh timer session on the final netlist and the corner's SPEF, and fails on a reader warning, a query that matches nothing, a ``source`` or ``-reference_pin``, or clocks, case values and exception counts that differ from the block's constraints. ``make check-views-fault`` damages each view in turn (16 cases) and requires each check to fail for its own reason.

The block is one level, so the chip times it either from its Liberty model or flat from its netlist and SPEF.

Supply and IR drop
==================

``VDD`` and ``VSS`` are vertical TopMetal1 straps over the full height of the block, and they are its supply pins. The block draws nothing on TopMetal2. The chip feeds the block where its horizontal TopMetal2 straps cross those pins. The block's analysis places feed points at every such crossing, assuming a ``VDD`` and a ``VSS`` TopMetal2 strap in every 100 um of the block's height. A chip grid coarser than that needs the block's ir check to be run again with the chip's pitch.

The block holds its own static drop to 3% of each rail, measured from those feed points. The chip's drop to the feed points comes on top of it, so the chip's budget must leave room for the block's 3%.

On the workload of the block's testbench, its worst case, release 1.2 draws 40.21 mW at the typical corner (run F6, release 1.1 44.55 mW): 6.48 mW in the clock network, 17.36 mW in the registers, 12.43 mW in other logic and 3.95 mW in the macros, with no glitch power counted. Its static drop on that power is 0.23% (2.72 mV). Four blocks draw about 161 mW.

Reserved Metal5 tracks
======================

One Metal5 track in four stays free over the whole block for the chip's beam-sum routes. The Metal5 tracks have a pitch of 0.42 um from the block's origin, and tracks 4n (every 1.68 um) are reserved. The block has no wire, strap or via on them. The block must be placed with its origin on the chip's Metal5 track grid, with the chip's reserved tracks on the same 4n positions. The outline height (1,693.44 um, fixed at RTL freeze) is a multiple of 1.68 um, so a mirrored placement keeps the reserved tracks in place.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - pins
     - layers
   * - west
     - snapshot inputs, ``thru_in``
     - Metal3
   * - east
     - beam outputs, ``thru_out``
     - Metal3
   * - north
     - ring ports, ``clk``, ``ring_clk``, resets, test ports
     - Metal2 and Metal4, clocks on Metal4

The channelizer sits to the west and the next block to the east. The ring runs from ``ring_out_*`` of one block to ``ring_in_*`` of the next. The master addresses a block by the hop count of its requests and recognises the block that sent a response by the hop with which it arrives.

Clocks and budgets
==================

``clk`` is 120 MHz. Its tree inside the block targets an insertion delay of 2.7 ns and a skew of 0.6 ns, so the chip can balance the four blocks and the channelizer against it. ``ring_clk`` is 25 MHz and asynchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ports
     - budget outside the block (``func``)
   * - ``snap_*``, ``thru_in``
     - input delay 3.3 ns
   * - ``beam_*``, ``thru_out``
     - output delay 4.2 ns
   * - ``ring_in_*``, ``ring_out_*``
     - 16 ns of the 40 ns ring period
   * - ``scan_*``, ``test_mode``
     - 20% of the period, and every port in ``shift``

The budgets count from the mean clock arrival at the block's port registers. The block is timed with inputs driven by sg13g2_buf_4, clocks by sg13g2_buf_8 and a 20 fF load on every output. Both resets may be asserted at any time and are synchronized inside the block.

Measured clock tree
-------------------

The chip balances against the measured insertion delay, not the 2.7 ns target. The figures below are from the project's clock report (``make clock-report``) on the hand-off layout of run F5 (release 1.2), one corner a session on that corner's hand-off SPEF. Insertion is the latest register clock pin's arrival from the ``clk`` port. Skew is over all sinks, the nine SRAM macro clock pins included. The macros are clocked early on purpose, so that the hold of their inputs is met with fewer delay cells, and the skew among the registers alone is smaller (sign-off's check gives it in the record of run F5). The spare ECO keeps the clock tree, and its spare flops have their clock pins tied low, so they add no load to it.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - ``clk`` insertion (ns)
     - mean register arrival (ns)
     - ``clk`` skew with macros (ns)
     - ``ring_clk`` insertion, skew (ns)
   * - slow
     - 1.860
     - 1.760
     - 0.495
     - 0.860, 0.069
   * - typical
     - 1.172
     - 1.111
     - 0.314
     - 0.541, 0.048
   * - fast
     - 0.800
     - 0.748
     - 0.223
     - 0.362, 0.037
   * - specification
     - at most 2.7
     -
     - at most 0.6
     -

Scan
====

Every flip-flop of the design is on one of eight scan chains. The 194 spare flops are on none, with ``SCE`` and ``SCD`` tied low. In release 1.3 the 16 spare flops that hold ``BYPASSED_UPDATES`` join the ``clk`` chains and the other 178 stay off them (section Release 1.3). Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. Each chain starts at its ``scan_in`` pin and ends at its ``scan_out`` pin, and the order of the flops is in build/pnr/scan_chains.txt.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - chain
     - clock
     - input
     - output
     - flops
   * - 0, 2, 3, 4 and 6
     - ``clk``
     - ``scan_in[n]``
     - ``scan_out[n]``
     - 983 each
   * - 1 and 5
     - ``clk``
     - ``scan_in[n]``
     - ``scan_out[n]``
     - 982 each
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 484

To shift, ``test_mode`` and ``scan_en`` are set to 1 and both clocks run at 20 MHz (50 ns), with ``rst_n`` and ``ring_rst_n`` held at 1. ``scan_en`` opens every clock gate through its test enable, and ``test_mode`` routes both resets past their synchronizers, so a reset pin at 0 would clear the chains. A full load takes 983 ``clk`` cycles, and chain 7 needs 484 ``ring_clk`` cycles. Every scan port has 20% of the 50 ns period outside the block. The flow through all eight chains is simulated on the final netlist (``make scan-sim``).

Timing the block at the chip
============================

The block can be timed flat or from its model.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - mode
     - flat timing
     - model
   * - ``func``
     - ``final.v``, ``galangal_rfi_CORNER.spef`` and ``galangal_rfi.func.CORNER.sdc``
     - ``galangal_rfi_CORNER.lib`` with the abstract LEF
   * - ``shift``
     - ``final.v``, ``galangal_rfi_CORNER.spef`` and ``galangal_rfi.shift.CORNER.sdc``
     - none. The models are of ``func`` only, so ``shift`` is timed flat.

In flat timing the chip's own constraints normally take the place of the block's, and the written files serve to time the block alone at the chip's corners or to compare with them. The models include the clock insertion delay in their arcs, because they are written with propagated clocks. The chip's own derates and uncertainty apply on top, since the models are written without them. At each corner a model's worst input and output setup slack under the block's budgets is within 0.04 ns of sign-off's flat figure (``make check-views``).

Fill and density
================

Metal and active density are not checked in the block. The block's rows are filled with the kit's fill cells, but no metal fill is drawn, and the density rules are left to the chip's fill over the whole die. That fill must keep every reserved Metal5 track (section Reserved Metal5 tracks) free, and it must respect the block's obstructions in the abstract LEF.

SRAM macros
===========

The nine SRAM macros are the kit's RM_IHPSG13_1P_512x64_c2_bm_bist (eight) and RM_IHPSG13_1P_256x32_c2_bm_bist (one). DRC and LVS in sign-off treat them as black boxes: their pins are compared and the spacing and shorts of the block's metal to theirs are checked, but their inner layout is taken as the kit's and is not checked. The IR drop analysis draws each macro's Liberty power at its supply pins, so the drop inside a macro is not analysed. The equivalence check compares the macros at their pins. Timing uses their Liberty views at each corner, and the gate-level simulations use the kit's behavioural models.

Spare cells
===========

The block carries groups of spare cells for logic changes made in metal alone. Each group stands in a site of 24.48 x 18.90 um (five rows) that the floorplan reserved for it, so a group's cells lie together and no wire of the design runs on Metal1 or Metal2 over them. The groups, their sites and the rules for using them are in the Galangal-RFI specification, section Spare cells. Every standard cell of the block lies within 200 um (Manhattan) of the centre of a group, and because a group no longer spreads, its spare flops are about as near (182.2 um at worst in trial S1). A group holds two scan flops, simple gates, two sg13g2_buf_4 and two antenna diodes. Trial S1 on the RTL of release 1.1 has 97 groups, 3,104 cells in all (run record S1, spare sites in the floorplan), and release 1.1 itself has 102 groups of 3,264 cells placed in free sites.

The spare list (``galangal_rfi.spares.csv``) names every spare cell. It is a comma-separated file with a header line and one row for each spare cell.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``group``
     - the cell's group, ``g001`` upwards (``g097`` is the last in trial S1)
   * - ``instance``
     - the instance name, ``spare_gNNN_KIND_K`` (for example ``spare_g088_nand2_2``)
   * - ``master``
     - the kit's cell, for example ``sg13g2_nand2_1``
   * - ``x_um``, ``y_um``
     - lower-left corner of the placed cell, in um from the block's origin
   * - ``orient``
     - ``R0`` or ``MX``, as the row

Every logic input of a spare is tied low by a sg13g2_tielo of its group (``spare_gNNN_low_K``, at most eight inputs a tie), and every output and diode pin is open. The spare flops are held in reset with their clock low and are on no scan chain.

A metal-only change in the block starts from the spare list. Spares of the kinds needed are picked near the change, the inputs needed are cut off their tie nets, and the cells are wired in metal. The change is made as an ECO of the block, after the spare ECO, so that the block's checks and sign-off run on it and the views are written again. A change drawn in the chip's database keeps to the same rules and is brought back into the block in the same way.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - rule
   * - cut a spare input off its tie net, connect spare inputs and outputs in metal
     - allowed
   * - add, move, resize or remove a cell, fillers included
     - not allowed, because the base layers stay as they are
   * - repair an antenna
     - by routing (a jump to a higher layer) or with a group's diodes, never with a new cell
   * - clock a spare flop
     - from the nearest leaf net of the clock tree, or through a spare sg13g2_buf_4 where that net already has eight sinks
   * - drive a spare flop's ``RESET_B``
     - from the design's reset net of its domain, or from a spare inverter whose input stays tied low
   * - untie a spare flop's ``SCE``
     - not allowed in release 1.2, because the scan chains and their order in build/pnr/scan_chains.txt leave the spare flops out. From release 1.3 a used spare flop joins the nearest chain of its clock, and the ECO writes the new chain order.
   * - route on a reserved Metal5 track
     - not allowed (section Reserved Metal5 tracks)
   * - route a clock net above the leaf buffers on a layer below Metal4
     - not allowed (Galangal-RFI specification, section Manufacturability rules)

Unused spares draw leakage only. Their inputs are held at a fixed level and nothing toggles in them, so they add no switching power.

The rule report and the abstract LEF are written from the ECO's layout, so both include the spares. The spare flops are scan flops and are counted in the padding rule like the design's. The abstract's obstructions are drawn from that layout, so they cover the spares and their tie routes. The site reservations (placement blockages and Metal1 and Metal2 obstructions) exist only in the base layout, and the ECO removes them, so neither the abstract nor the hand-off DEF carries them. Pins and outline are those of the base, which the ECO's sign-off keeps frozen.

Release 1.3
===========

Release 1.3 clears ``SHORT_BURSTS`` and ``UPDATE_DROPS`` on read and adds ``BYPASSED_UPDATES`` at 0x805 (Galangal-RFI interface, section Status counters). The change is made in metal alone on the spare cells of release 1.2, by the ECO stage ``status_counters``, which runs after the spare ECO on the hand-off database of release 1.2 (run F6, commit 5ee98c2). The stage adds, moves, resizes and removes no cell. It rewires spare cells on Metal1 to Metal4 and Via1 to Via3 only, and its sign-off configuration holds Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged, with the base layers, placement, pins, pin order and outline (``[frozen]``). The start of the stage is checked against the committed digests of the release 1.2 hand-off (eco/status_counters/base.digest).

The counter is drawn as eight two-bit slices, one in each of the groups g051 to g054 and g065 to g068, and its address decode and control use groups g079 to g081. Each bit's clear of the two base counters is drawn in a named group near its flop (groups g050 to g052, g064 to g066, g078 to g080), and the event buffers sit in g061. The response multiplexing of bits 15:0 (a mux2 and a buf_4 a bit) is placed on the nearest free spares to its loads at the response FIFO. The whole difference is written in spare kinds (eco/status_counters/delta.sv), and sign-off's equivalence check compares the ECO's netlist with the patched RTL; groups g063 and g077, over the base's worst setup path, give it no logic cell (g077 gives one antenna diode). The 16 new flops take their clock from ungated ``clk`` leaf nets with room under the fanout limit and join the nearest ``clk`` scan chain.

What changes for the chip
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - release 1.3 against release 1.2
   * - masks
     - Metal1 to Metal4 and Via1 to Via3 alone can change. The front-end layers and Via4 to TopMetal2 are held (table below).
   * - netlist (``final.v``)
     - New connections on existing spare cells and new nets between them. No instance is added or removed, and every instance and port keeps its name.
   * - timing model (Liberty by corner)
     - Written again at every corner from the ECO layout's SPEF. Ports, pins and clocks are unchanged. The new register read path runs from the counters to the response FIFO on ``clk`` and reaches no port, so it adds no arc. The port and clock arcs can move by the load that the new flops put on their ``clk`` leaves and by the rerouted wires.
   * - SPEF by corner
     - Written again. The new nets are added, and the nets whose pins or routes changed on Metal1 to Metal4 are extracted anew.
   * - written SDC by corner
     - Written again, from the same constraints.
   * - abstract LEF
     - Written again. The size, the origin, the class and all 536 pins are unchanged, and so are the obstructions on Metal5 and above, since the pins, the outline and those layers are held. The obstructions on Metal1 to Metal4 differ, because the new wires fill gaps between the base's obstruction shapes there: ``make lef-diff`` on run F8's layout, against the LEF of the release 1.2 layout written by the same views script, reads ``lef diff: 4 section layers differ; 0 of 536 pins differ, header unchanged (obstructions on Metal1 to Metal4), read on the layout of trial E10, which F8 rebuilt from the same inputs`` (build/eco/status_counters/views/galangal_rfi.lef_diff.rst). ``make check-views`` holds the LEF to the final DEF as before.
   * - GDS
     - Written again. It differs from release 1.2 on the changed layers of the mask list alone.
   * - spare list
     - The list of release 1.2 stands. The spares that the change used are listed in build/eco/status_counters/spares_used.csv (below).
   * - scan chains
     - The chain file of the ECO (build/eco/status_counters/scan_chains.txt) replaces build/pnr/scan_chains.txt. The chains that take new flops are longer, and the file's header lines give each chain's length.

The mask list is written by ``make mask-list`` from the release 1.3 layout against the digest of the release 1.2 hand-off, into build/eco/status_counters/views/galangal_rfi.masks.rst. It gives every GDS layer with its shape count before and after and its state, and says whether the DEF components changed. The table below states what the ECO may change, and the state of each layer in release 1.3 is the one in the mask list of the release 1.3 sign-off run. In the release 1.3 sign-off run F8 (commit b1b58f7) the list named 7 changed layers, Metal1 to Metal4 and Via1 to Via3 (GDS 8/0, 10/0, 30/0, 50/0, 19/0, 29/0, 49/0), held every other layer and left the DEF components unchanged: ``mask list: 7 layers changed: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, DEF components unchanged``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - layers
     - in the ECO
   * - front-end layers and contacts (Activ, GatPoly, Cont and the other layers of the cells)
     - held, because no cell is added, moved, resized or removed (``base_layers`` and ``placement`` in ``[frozen]``)
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
     - may change, where spare cells are rewired
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - held (``layers`` in ``[frozen]``), so the chip's routes over the block, the reserved Metal5 tracks, the clock trunks and the power grid are untouched

The used list (build/eco/status_counters/spares_used.csv) is a comma-separated file with a header line and one row for each spare that the change used.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``group``, ``instance``, ``master``
     - as in the spare list
   * - ``function``
     - the register bit that a flop holds (for example ``bypassed_updates[0]``), the cell of the synthesized change that the spare carries (``logic`` and the cell's name and master), ``reset repeater`` and ``scan repeater`` for the spare buf_4 that drive the new flops' ``RESET_B`` and ``SCE``, or ``antenna diode`` for a group's diode used in the antenna repair
   * - ``pins``
     - every connected pin with its net, as ``PIN=net`` separated by spaces

The spare check holds the unused spares to their ties and the used ones to this list, and the floorplan and scan check and the scan shift simulation take the used flops as chain members.

The section below is the output of ``make spares-left`` on the layout of the release 1.3 sign-off run F8 (commit b1b58f7). A group's centre is taken there from its cells' origins, which for the groups g085 to g097 lies within 1 um of the site centres that the specification gives (section Spare cells). In that layout the eight groups of the counter have no free flop left, so the worst row point lies 363.2 um from a group with a free flop, against 184.8 um to any group. A later change that needs a flop near the counter's groups must carry its signals further than the 200 um reach of release 1.2.

Spare cells left
----------------

.. generated from build/eco/status_counters/spares_left.rst by make spares-left

Generated by ``make spares-left`` from the current build of the ECO stage status_counters: the spare inventory build/eco/spare_cells/spares.csv and the used list build/eco/status_counters/spares_used.csv, with the core from build/eco/status_counters/final.def.

The used list holds 283 of the 2,425 spare cells in 24 of the 97 groups. 73 groups are untouched, 24 are partly used and every group keeps a free cell. Tie cells are left out of every count, because they hold the inputs of the unused spares.

Free cells by kind:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - master
     - in the spares
     - used
     - free
   * - sg13g2_a21oi_1
     - 194
     - 23
     - 171
   * - sg13g2_antennanp
     - 194
     - 4
     - 190
   * - sg13g2_buf_4
     - 194
     - 45
     - 149
   * - sg13g2_inv_1
     - 388
     - 69
     - 319
   * - sg13g2_mux2_1
     - 194
     - 25
     - 169
   * - sg13g2_nand2_1
     - 388
     - 43
     - 345
   * - sg13g2_nor2_1
     - 388
     - 35
     - 353
   * - sg13g2_o21ai_1
     - 194
     - 13
     - 181
   * - sg13g2_sdfrbpq_1
     - 194
     - 16
     - 178
   * - sg13g2_xor2_1
     - 97
     - 10
     - 87
   * - all kinds
     - 2,425
     - 283
     - 2,142

Untouched groups, 25 cells each: g001 to g036, g039 to g048, g056 to g062, g069 to g075, g083 to g087, g089, g091 to g097.

Groups that the change uses:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - group
     - used
     - free
     - free flops
   * - g037
     - 2
     - 23
     - 2
   * - g038
     - 1
     - 24
     - 2
   * - g049
     - 5
     - 20
     - 2
   * - g050
     - 8
     - 17
     - 2
   * - g051
     - 19
     - 6
     - 0
   * - g052
     - 19
     - 6
     - 0
   * - g053
     - 17
     - 8
     - 0
   * - g054
     - 16
     - 9
     - 0
   * - g055
     - 1
     - 24
     - 2
   * - g063
     - 9
     - 16
     - 2
   * - g064
     - 18
     - 7
     - 2
   * - g065
     - 23
     - 2
     - 0
   * - g066
     - 23
     - 2
     - 0
   * - g067
     - 18
     - 7
     - 0
   * - g068
     - 16
     - 9
     - 0
   * - g076
     - 6
     - 19
     - 2
   * - g077
     - 10
     - 15
     - 2
   * - g078
     - 13
     - 12
     - 2
   * - g079
     - 19
     - 6
     - 2
   * - g080
     - 18
     - 7
     - 2
   * - g081
     - 9
     - 16
     - 2
   * - g082
     - 1
     - 24
     - 2
   * - g088
     - 6
     - 19
     - 2
   * - g090
     - 6
     - 19
     - 2

89 groups still hold a free flop. The reach below is the largest Manhattan distance from a point of a 10 um grid over the core (the box of the DEF's rows) to the centre of the nearest such group, beside the same figure for every group. A group's centre is taken as the middle of its cells' origins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - grid points
     - groups with a free flop
     - every group
   * - on a row (30,383)
     - 372.0 um at 2040, 1013 (g039)
     - 184.8 um at 2689, 1123 (g070)
   * - anywhere, macros included (44,488)
     - 377.6 um at 2689, 23 (g014)
     - 377.6 um at 2689, 23 (g014)

.. end of generated section
