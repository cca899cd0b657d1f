=================================
Galangal-RFI integration notes
=================================

These notes are for placing ``galangal_rfi`` in the station beamformer chip, which carries four of them. The ports are specified in the Galangal-RFI interface and the design in the Galangal-RFI specification.

The notes describe release 2.2, the 140 MHz grade of the block: release 2.0 with four faults repaired (sections Release 2.2 and Release 2.1), on a new base layout with the port cycle timing, pins, outline and nine SRAM macros of release 1.3, and with the spare ECO on top. Release 1.3 stays the 120 MHz hand-off at its own commit (section Release 1.3). Release 2.2 is signed off and closed at commit a809812 (run F17, SIGNOFF PASS, every project check passed) and is the 140 MHz hand-off, in place of release 2.1 (commit 373f75a, run F14). The figures of release 2.2 below are F17's.

Hand-off views
==============

The hand-off of release 2.2 is the layout of the spare ECO in build/eco/spare_cells/, and its views are written into build/eco/spare_cells/views/. ``eco/order`` names the spare ECO alone. ``make signoff`` rebuilds the flow and the ECO, and writes the views from the ECO's layout into that folder, beside the layout, its GDS and its netlist. ``make views`` alone writes the views of the flow's own base layout into build/pnr/views/.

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
     - timing model of the ``func`` mode at 140 MHz (``clk`` at 7.143 ns) at one corner each (libraries ``galangal_rfi_slow_1p08V_125C``, ``galangal_rfi_typ_1p20V_25C`` and ``galangal_rfi_fast_1p32V_m40C``), with propagated clocks, so the clock insertion delay is in the arcs. Each is written in a session of its own, on the SPEF of its own corner, without driving cells and without derates, because the chip applies its own. The model leaves out the block's internal path exceptions with ``-through`` or ``-to`` (the reset and FIFO crossing bounds), which do not reach the ports.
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
   * - mask list (``galangal_rfi.masks.rst``)
     - every GDS layer and the DEF components against the layer digest of the release 1.3 hand-off, written by ``make mask-list`` (section Release 2.2)
   * - LEF difference (``galangal_rfi.lef_diff.rst``)
     - the abstract against the pins and header of the release 1.3 abstract, written by ``make lef-diff`` (section Release 2.2)

``make check-views`` holds the LEF's pins, size and Metal5 obstructions to the final DEF, each Liberty's pins and clocks to the netlist, each SPEF's corner to its name, and each model's worst input and output setup slack, under the block's port budgets, to sign-off's report of the same layout and corner within 0.06 ns. It also reads every written SDC into a fresh timer session on the final netlist and the corner's SPEF, and fails on a reader warning, a query that matches nothing, a ``source`` or ``-reference_pin``, or clocks, case values and exception counts that differ from the block's constraints. ``make check-views-fault`` damages each view in turn (16 cases) and requires each check to fail for its own reason.

The block is one level, so the chip times it either from its Liberty model or flat from its netlist and SPEF.

Supply and IR drop
==================

``VDD`` and ``VSS`` are vertical TopMetal1 straps over the full height of the block, and they are its supply pins. The block draws nothing on TopMetal2. The chip feeds the block where its horizontal TopMetal2 straps cross those pins. The block's analysis places feed points at every such crossing, assuming a ``VDD`` and a ``VSS`` TopMetal2 strap in every 100 um of the block's height. A chip grid coarser than that needs the block's ir check to be run again with the chip's pitch.

The block holds its own static drop to 3% of each rail (36 mV at 1.20 V), measured from those feed points. The chip's drop to the feed points comes on top of it, so the chip's budget must leave room for the block's 3%.

On the workload of the block's testbench, its worst case, release 2.2 must draw at most 49.5 mW at the typical corner. Run F17 draws 46.96 mW on it: 7.44 mW in the clock network, 20.02 mW in the registers, 14.99 mW in other logic and 4.52 mW in the macros. Its static drop on that power is 0.18% (2.18 mV) on the worst rail, and four blocks draw about 188 mW. Release 2.1 drew 47.37 mW (run F13). Release 2.0 drew 47.15 mW (run F12). Release 1.3 drew 40.35 mW at 120 MHz (run F8). Release 1.2 drew 40.21 mW (run F6, release 1.1 44.55 mW): 6.48 mW in the clock network, 17.36 mW in the registers, 12.43 mW in other logic and 3.95 mW in the macros, with a static drop of 0.23% (2.72 mV). Glitch power is counted in none of these figures.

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

The pins are those of release 1.3, with the same names, layers, shapes and places. The floorplan places every signal pin from the abstract of release 1.3 (flow/lib/pins.tcl gives each pin the shape of the same pin in releases/release-1.3.lef), and ``make lef-diff`` fails the hand-off on any pin that differs from it. In runs F13, F16 and F17 none of the 536 pins differs.

The channelizer sits to the west and the next block to the east. The ring runs from ``ring_out_*`` of one block to ``ring_in_*`` of the next. The master addresses a block by the hop count of its requests and recognises the block that sent a response by the hop with which it arrives.

Clocks and budgets
==================

``clk`` is 140 MHz (7.143 ns), where release 1.3 ran at 120 MHz (8.333 ns). Its tree inside the block must keep the insertion delay at or below 2.7 ns and the skew at or below 0.6 ns, so the chip can balance the four blocks and the channelizer against it. ``ring_clk`` is 25 MHz and asynchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - ports (``func``)
     - clock
     - budget outside the block, release 2.0
     - release 1.3
   * - ``snap_*``, ``thru_in``
     - ``clk``
     - input delay 2.83 ns
     - 3.3 ns
   * - ``beam_*``, ``thru_out``
     - ``clk``
     - output delay 3.60 ns
     - 4.2 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns of the 40 ns period
     - 16 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 20% of the period (1.43 ns)
     - 20% (1.67 ns)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 20% of the period (8 ns)
     - 20% (8 ns)

The budgets count from the mean clock arrival at the block's port registers. The ``clk`` port budgets keep the share of the cycle that each interface had at 120 MHz (Galangal-RFI specification, section Budgets). In ``shift`` both clocks run at 50 ns and every port has 20% of the period. The block is timed with inputs driven by sg13g2_buf_4, clocks by sg13g2_buf_8 and a 20 fF load on every output. Both resets may be asserted at any time and are synchronized inside the block. Each acts at once in its own clock domain, and the other domain takes it at its own second clock edge, so a reset of either kind is complete once both clocks have run for two edges.

Measured clock tree
-------------------

The chip balances against the measured insertion delay, not the 2.7 ns limit. The figures below are from the project's clock report (``make clock-report``) on the hand-off layout of run F17, one corner a session on that corner's hand-off SPEF. Insertion is the latest register clock pin's arrival from the ``clk`` port. Skew is counted over the registers and the nine SRAM macro clock pins together, from the earliest macro clock pin to the latest register. A macro's lead is the mean register arrival less the arrival at its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 14 17 17 17 17 18

   * - corner
     - ``clk`` insertion (ns)
     - mean register arrival (ns)
     - macro leads (ns)
     - ``clk`` skew with macros (ns)
     - ``ring_clk`` insertion, skew (ns)
   * - slow
     - 1.912
     - 1.773
     - 0.366 to 0.431
     - 0.570
     - 0.950, 0.293
   * - typical
     - 1.205
     - 1.124
     - 0.225 to 0.271
     - 0.351
     - 0.601, 0.194
   * - fast
     - 0.813
     - 0.755
     - 0.144 to 0.182
     - 0.240
     - 0.401, 0.140
   * - specification
     - at most 2.7
     -
     - 0.3 to 0.5 at slow
     - at most 0.6
     -

The macros are clocked early on purpose. The lead gives the macro reads the room they need in the 7.143 ns cycle, and it meets most of the hold of the macro inputs, so fewer delay cells are needed (Galangal-RFI specification, section Budgets). Each macro clock pin has its own driver, a sg13g2_buf_8 or a delay cell, in the first row past the macro's halo at the pin. The skew with the macros is the largest lead plus the spread of the registers above their mean, so at slow 0.431 ns of the 0.570 ns is lead. The flow's own check at the end of the layout takes the latest register arrival with the derates applied and reads an insertion delay of 2.007 ns at slow, also within the limit. The final stage places the root buffer of a late gated capture branch at its gate and grows the buffers above its latest registers until they lie 0.03 ns inside the skew limit (in F16 and F17 the branches of the nominal and applied stores, 2 roots moved and 4 buffers grown).

The lead of each macro is given below from the final stage of the flow on the base layout of run F17, which reports the slow and fast corners. Both columns span the same ranges as the clock report above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macro clock pin
     - lead at slow (ns)
     - lead at fast (ns)
   * - ``u_app.u_app_mem0.u_macro/A_CLK``
     - 0.422
     - 0.182
   * - ``u_app.u_app_mem1.u_macro/A_CLK``
     - 0.398
     - 0.166
   * - ``u_cov.u_cov_mem0.u_macro/A_CLK``
     - 0.410
     - 0.153
   * - ``u_cov.u_cov_mem1.u_macro/A_CLK``
     - 0.410
     - 0.173
   * - ``u_cov.u_cov_mem2.u_macro/A_CLK``
     - 0.431
     - 0.174
   * - ``u_cov.u_cov_mem3.u_macro/A_CLK``
     - 0.366
     - 0.144
   * - ``u_nom.u_nom_mem0.u_macro/A_CLK``
     - 0.430
     - 0.163
   * - ``u_nom.u_nom_mem1.u_macro/A_CLK``
     - 0.366
     - 0.148
   * - ``u_ref.u_ref_mem.u_macro/A_CLK``
     - 0.408
     - 0.164

The spare ECO keeps the clock tree. Its 194 spare flops have their clock pins tied low, so they add no load to the tree and the clock report leaves them out.

Scan
====

Every flip-flop of the design, the status counters included, is on one of eight scan chains, which the flow stitches. The 194 spare flops are on none, with ``SCE`` and ``SCD`` tied low. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``. Each chain starts at its ``scan_in`` pin and ends at its ``scan_out`` pin. The order of the flops is in build/pnr/scan_chains.txt, whose header lines give each chain's length, and the spare ECO leaves the chains as they are. The lengths below are those of run F17, 7,441 flops in all.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - chain
     - clock
     - input
     - output
     - flops
   * - 0, 1, 2, 4, 5 and 6
     - ``clk``
     - ``scan_in[n]``
     - ``scan_out[n]``
     - 986 each
   * - 3
     - ``clk``
     - ``scan_in[n]``
     - ``scan_out[n]``
     - 987
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 538

To shift, ``test_mode`` and ``scan_en`` are set to 1 and both clocks run at 20 MHz (50 ns), with ``rst_n`` and ``ring_rst_n`` held at 1. ``scan_en`` opens every clock gate through its test enable, and ``test_mode`` routes both resets past their synchronizers, so a reset pin at 0 would clear the chains. A full load takes 986 ``clk`` cycles, and chain 7 needs 484 ``ring_clk`` cycles. The flow through all eight chains is simulated on the final netlist (``make scan-sim``).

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

In flat timing the chip's own constraints normally take the place of the block's, and the written files serve to time the block alone at the chip's corners or to compare with them. The models include the clock insertion delay in their arcs, because they are written with propagated clocks. The chip's own derates and uncertainty apply on top, since the models are written without them. ``make check-views`` holds each model's port slack to sign-off's flat figure (section Hand-off views).

Fill and density
================

Metal and active density are not checked in the block. The block's rows are filled with the kit's fill cells, but no metal fill is drawn, and the density rules are left to the chip's fill over the whole die. That fill must keep every reserved Metal5 track (section Reserved Metal5 tracks) free, and it must respect the block's obstructions in the abstract LEF.

SRAM macros
===========

The nine SRAM macros are the kit's RM_IHPSG13_1P_512x64_c2_bm_bist (eight) and RM_IHPSG13_1P_256x32_c2_bm_bist (one), in the places of release 1.3. DRC and LVS in sign-off treat them as black boxes. Their pins are compared and the spacing and shorts of the block's metal to theirs are checked, but their inner layout is taken as the kit's and is not checked. The IR drop analysis draws each macro's Liberty power at its supply pins, so the drop inside a macro is not analysed. The equivalence check compares the macros at their pins. Timing uses their Liberty views at each corner, and the gate-level simulations use the kit's behavioural models.

Spare cells
===========

The block carries 97 groups of spare cells for logic changes made in metal alone, the groups of release 1.2 in the same sites. Each group stands in a site of 24.48 x 18.90 um (five rows) that the floorplan reserved for it, so a group's cells lie together and no wire of the design runs on Metal1 or Metal2 over them. The groups, their sites and the rules for using them are in the Galangal-RFI specification, section Spare cells. Every standard cell of the block lies within 200 um (Manhattan) of the centre of a group, and because a group does not spread, its spare flops are about as near (182.2 um at worst in trial S1). A group holds two scan flops, simple gates, two sg13g2_buf_4, two antenna diodes and seven tie cells, 32 cells in all. The block has 3,104 spare cells, 2,425 of them not tie cells.

In runs F13, F16 and F17 no spare is used, and the spare check finds the 3,104 listed cells in their places. The list is the same as that of release 1.2, cell for cell and place for place (run F9). The spares that release 1.3 used are therefore all free again.

The spare list (``galangal_rfi.spares.csv``) names every spare cell. It is a comma-separated file with a header line and one row for each spare cell.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``group``
     - the cell's group, ``g001`` to ``g097``
   * - ``instance``
     - the instance name, ``spare_gNNN_KIND_K`` (for example ``spare_g088_nand2_2``)
   * - ``master``
     - the kit's cell, for example ``sg13g2_nand2_1``
   * - ``x_um``, ``y_um``
     - lower-left corner of the placed cell, in um from the block's origin
   * - ``orient``
     - ``R0`` or ``MX``, as the row

Every logic input of a spare is tied low by a sg13g2_tielo of its group (``spare_gNNN_low_K``, at most eight inputs a tie), and every output and diode pin is open. The spare flops are held in reset with their clock low and are on no scan chain.

A metal-only change in the block starts from the spare list. Spares of the kinds needed are picked near the change, the inputs needed are cut off their tie nets, and the cells are wired in metal. The change is made as an ECO of the block, after the spare ECO, so that the block's checks and sign-off run on it and the views are written again. A change drawn in the chip's database keeps to the same rules and is brought back into the block in the same way. Sign-off gives +0.107 ns of setup slack at the slow corner on the layout of run F13, which meets the 0.10 ns that the spare ECO's goals keep for such a change. Note that this leaves 0.007 ns over the bar on the block's worst paths (``u_beam.s5_data`` into ``u_beam.s6_sum_re`` and the reads of ``u_app_mem0`` into the weight register), so a change near them has little room. Such a change is compared with release 2.1's hand-off, not release 1.3's: releases/release-2.1.digest holds the layer digest of F13's hand-off and releases/release-2.1.lef the pins and header of its abstract, for ``RELEASE_DIGEST`` and ``RELEASE_LEF`` of ``make mask-list`` and ``make lef-diff``.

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
     - not allowed, because the scan chains and their order in build/pnr/scan_chains.txt leave the spare flops out. Release 1.3 departed from this for its 16 counter flops, which joined the nearest ``clk`` chain, and its ECO wrote the new chain order.
   * - route on a reserved Metal5 track
     - not allowed (section Reserved Metal5 tracks)
   * - route a clock net above the leaf buffers on a layer below Metal4
     - not allowed (Galangal-RFI specification, section Manufacturability rules)

Unused spares draw leakage only. Their inputs are held at a fixed level and nothing toggles in them, so they add no switching power.

The rule report and the abstract LEF are written from the ECO's layout, so both include the spares. The spare flops are scan flops and are counted in the padding rule like the design's. The abstract's obstructions are drawn from that layout, so they cover the spares and their tie routes. The site reservations (placement blockages and Metal1 and Metal2 obstructions) exist only in the base layout, and the ECO removes them, so neither the abstract nor the hand-off DEF carries them. Pins and outline are those of the base, which the ECO's sign-off keeps frozen.

Release 2.2
===========

Release 2.2 is release 2.1 with one fault repaired: a core reset could start, stop or change an access of the nominal-store macros between two ``clk`` edges, and so write a nominal weight that no master wrote (Galangal-RFI specification, section Resets). It has a new base layout of its own, on the same outline, macro rows, pins and spare sites, with the spare ECO on top. Releases 2.1 (commit 373f75a, run F14), 2.0 and 1.3 carry the fault. The mask list and the LEF difference against release 1.3 below are those of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - release 2.2 against release 2.1
   * - nominal weights
     - Kept through both resets. A nominal write that the executor carries out as a core reset comes lands whole or not at all, and a read stays a read.
   * - resets
     - The executor and the ``clk`` ends of the FIFOs take the core reset at the second ``clk`` edge after ``rst_n`` falls rather than at once, so a request that the executor pops before then may still be carried out. Requests are still refused from the first ``ring_clk`` edge after the fall, and every count of the interface, section Resets, is unchanged.
   * - clock tree
     - The final stage places the root buffer of a late gated branch at its gate and grows the buffers above its latest registers, which keeps the skew with the macros within the limit (section Measured clock tree).
   * - everything else
     - Masks, netlist, timing models, SPEF, SDC and abstract are written anew from the new layout. Pins, outline, macros, port budgets and the spare list are those of release 2.1.

Release 2.1
===========

Release 2.1 is release 2.0 with three faults repaired: the applied store's write schedule under bursts of three snapshots, and the two reset crossings between the domains (Galangal-RFI specification, sections Applied store schedule and Resets). It has a new base layout of its own, on the same outline, macro rows, pins and spare sites, with the spare ECO on top. Release 2.0 (commit fe60c26, run F12) and release 1.3 carry all three faults.

What changes from release 2.0
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - release 2.1 against release 2.0
   * - new weights
     - Under trains of bursts of three snapshots or more, a dump's update is written and its weights apply within the bound of the interface, where release 2.0 held them back for as long as the train lasted and dropped the next update.
   * - resets
     - A reset of one domain no longer clears registers of the other domain asynchronously to that domain's clock. After a pulse of either reset that no ``ring_clk`` edge sees, the first request for the block is taken at the sixth ``ring_clk`` edge after it, one edge later than in release 2.0. Every other count of the interface, section Resets, is unchanged.
   * - everything else
     - Masks, netlist, timing models, SPEF, SDC and abstract are written anew from the new layout, as listed below against release 1.3. Pins, outline, macros, port budgets and the spare list are those of release 2.0.

What changes from release 1.3
-----------------------------

Release 2.0 was a new base layout at 140 MHz on the outline, macro rows, pin order, pin positions and reserved spare sites of release 1.3, with the spare ECO on top. A master sees the ports and registers of release 1.3. Inside, the status counters are ordinary RTL, the divider forms its two steps in one subtraction depth, the capture registers are fixed at the macro pins and every macro clock pin has a driver (Galangal-RFI specification, section Releases). The hand-off is compared with that of release 1.3 through releases/release-1.3.digest (the layer digest of the release 1.3 hand-off) and releases/release-1.3.lef (the pins and header of its abstract), both taken from a rebuild of commit b1b58f7.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - release 2.2 against release 1.3
   * - masks
     - The layers of the cells and of the routing from the front end to Metal5 and Via4 are new, 19 of the 34 layers in the mask list below, and the DEF components changed. The list shows 15 layers with the shape count and hash of release 1.3, so the supply pins and the top of the grid are as before: TopVia1, TopMetal1 with its pin and text layers, the pin and text layers of Metal2, Metal3 and Metal4, the res layers of Metal1 to Metal3, DigiBnd and SRAM. The block draws nothing on TopVia2 and TopMetal2.
   * - netlist (``final.v``)
     - New, from a new synthesis and layout. The ports are unchanged. Run F17 places 55,221 cells with the spares (run F13 of release 2.1 placed 55,690), where release 1.3 placed 52,865.
   * - timing model (Liberty by corner)
     - Written at every corner at 140 MHz (``clk`` at 7.143 ns), from the new layout's SPEF. Library names, pins and clocks are unchanged, and every arc is timed anew.
   * - SPEF and written SDC by corner
     - Written again from the new layout. The SDC holds the 140 MHz constraints, with the port budgets of release 2.1 resolved against that corner's arrivals and the FIFO crossings bound by 7.0 ns (8.0 ns in release 1.3).
   * - port budgets
     - 2.83 ns outside the block for inputs and 3.60 ns for outputs, 16 ns for the ring and 20% of the period for scan (section Clocks and budgets)
   * - power
     - At most 49.5 mW on the workload at the typical corner, which run F17 meets, and the static drop within 3% of each rail (section Supply and IR drop)
   * - clock tree
     - New. Its insertion delay, skew and macro leads at three corners and the lead of each macro are given in section Measured clock tree.
   * - abstract LEF
     - Written from the new layout. Size, class and all 536 pins are unchanged and the header is the same. The obstructions follow the new layout (section LEF difference).
   * - spares
     - The 97 groups of release 1.2 with the same spare list, and no spare used, so the hand-off has no used list (section Spare cells)
   * - scan chains
     - New chains in build/pnr/scan_chains.txt, which the spare ECO leaves as they are (section Scan)

The mask list below is written by ``make mask-list`` from the hand-off GDS and DEF of trial L13 (commit 14a65b6, release 2.2) against the digest of the release 1.3 hand-off. The release run rebuilds that layout, and ``make check-generated`` in it compares the section with its own build.

Mask list
---------

.. generated from build/eco/spare_cells/views/galangal_rfi.masks.rst by make mask-list

The layers of build/eco/spare_cells/final.gds and the components of build/eco/spare_cells/final.def against the digest releases/release-1.3.digest. A layer is changed where its flattened shape count or its hash differs from the digest.

.. list-table::
   :header-rows: 1

   * - layer
     - GDS layer
     - state
     - shapes before
     - shapes after
   * - Activ.drawing
     - 1/0
     - changed
     - 9196063
     - 9202533
   * - GatPoly.drawing
     - 5/0
     - changed
     - 7174386
     - 7180481
   * - Cont.drawing
     - 6/0
     - changed
     - 15682864
     - 15761694
   * - Metal1.drawing
     - 8/0
     - changed
     - 15173596
     - 15197254
   * - Metal1.pin
     - 8/2
     - changed
     - 1032761
     - 1041406
   * - Metal1.text
     - 8/25
     - changed
     - 673332
     - 682000
   * - Metal1.res
     - 8/29
     - unchanged
     - 222
     - 222
   * - Metal2.drawing
     - 10/0
     - changed
     - 6862549
     - 6887957
   * - Metal2.pin
     - 10/2
     - unchanged
     - 6122221
     - 6122221
   * - Metal2.text
     - 10/25
     - unchanged
     - 3941581
     - 3941581
   * - Metal2.res
     - 10/29
     - unchanged
     - 1081616
     - 1081616
   * - pSD.drawing
     - 14/0
     - changed
     - 1818984
     - 1821302
   * - DigiBnd.drawing
     - 16/0
     - unchanged
     - 666558
     - 666558
   * - Via1.drawing
     - 19/0
     - changed
     - 5828839
     - 5836930
   * - SRAM.drawing
     - 25/0
     - unchanged
     - 618048
     - 618048
   * - Via2.drawing
     - 29/0
     - changed
     - 2757534
     - 2763532
   * - Metal3.drawing
     - 30/0
     - changed
     - 2728696
     - 2734690
   * - Metal3.pin
     - 30/2
     - unchanged
     - 2865646
     - 2865646
   * - Metal3.text
     - 30/25
     - unchanged
     - 1683118
     - 1683118
   * - Metal3.res
     - 30/29
     - unchanged
     - 547200
     - 547200
   * - NWell.drawing
     - 31/0
     - changed
     - 1457475
     - 1458620
   * - Via3.drawing
     - 49/0
     - changed
     - 1442140
     - 1443841
   * - Metal4.drawing
     - 50/0
     - changed
     - 354049
     - 367713
   * - Metal4.pin
     - 50/2
     - unchanged
     - 1749
     - 1749
   * - Metal4.text
     - 50/25
     - unchanged
     - 1749
     - 1749
   * - TEXT.drawing
     - 63/0
     - changed
     - 6571118
     - 6571112
   * - Via4.drawing
     - 66/0
     - changed
     - 372389
     - 378972
   * - Metal5.drawing
     - 67/0
     - changed
     - 114776
     - 126590
   * - Recog.diode
     - 99/31
     - changed
     - 402
     - 396
   * - TopVia1.drawing
     - 125/0
     - unchanged
     - 60818
     - 60818
   * - TopMetal1.drawing
     - 126/0
     - unchanged
     - 30691
     - 30691
   * - TopMetal1.pin
     - 126/2
     - unchanged
     - 141
     - 141
   * - TopMetal1.text
     - 126/25
     - unchanged
     - 2
     - 2
   * - prBoundary.boundary
     - 189/4
     - changed
     - 237391
     - 238472
   * - DEF components
     -
     - changed
     - 236182
     - 237263

Of 34 layers, 19 changed (Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Metal1.drawing 8/0, Metal1.pin 8/2, Metal1.text 8/25, Metal2.drawing 10/0, pSD.drawing 14/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, NWell.drawing 31/0, Via3.drawing 49/0, Metal4.drawing 50/0, TEXT.drawing 63/0, Via4.drawing 66/0, Metal5.drawing 67/0, Recog.diode 99/31, prBoundary.boundary 189/4), and the DEF components are changed.

.. end of generated section

LEF difference
--------------

``make lef-diff`` compares the hand-off abstract with releases/release-1.3.lef and fails on any pin or header line that differs. That file holds the pins and header of release 1.3's abstract and no obstructions, so each obstruction row below counts all the shapes of release 2.0 on its layer rather than a change. The chip must take the obstructions from the new abstract. The section below is that of trial L13 (release 2.2), compared with the release run's build in the same way.

.. generated from build/eco/spare_cells/views/galangal_rfi.lef_diff.rst by make lef-diff

Generated by scripts/lef_diff.py from releases/release-1.3.lef and build/eco/spare_cells/views/galangal_rfi.lef.

lef diff: 6 section layers differ; 0 of 536 pins differ, header unchanged.

.. list-table::
   :header-rows: 1

   * - section
     - layer
     - shapes only before
     - shapes only after
   * - obstructions
     - Metal1
     - 0
     - 618
   * - obstructions
     - Metal2
     - 0
     - 4115
   * - obstructions
     - Metal3
     - 0
     - 3742
   * - obstructions
     - Metal4
     - 0
     - 7287
   * - obstructions
     - Metal5
     - 0
     - 1008
   * - obstructions
     - TopMetal1
     - 0
     - 5

.. end of generated section

Release 1.3
===========

Release 1.3 (commit b1b58f7, sign-off run F8) stays the 120 MHz hand-off and is rebuilt from its own commit. It cleared ``SHORT_BURSTS`` and ``UPDATE_DROPS`` on read and added ``BYPASSED_UPDATES`` at 0x805 (Galangal-RFI interface, section Status counters). The change was made in metal alone on the spare cells of release 1.2 by the ECO stage ``status_counters``, which ran after the spare ECO on the hand-off database of release 1.2 (run F6, commit 5ee98c2). Its hand-off was the layout of that stage in build/eco/status_counters/, with the views in build/eco/status_counters/views/.

The stage added, moved, resized and removed no cell. It rewired spare cells on Metal1 to Metal4 and Via1 to Via3 only, and its sign-off held the front-end layers, Via4 to TopMetal2, the placement, the pins, the pin order and the outline.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - release 1.3 against release 1.2
   * - masks
     - Metal1 to Metal4 and Via1 to Via3 (GDS 8/0, 10/0, 30/0, 50/0, 19/0, 29/0, 49/0). The mask list of run F8 named these 7 layers alone and left the DEF components unchanged.
   * - netlist (``final.v``)
     - New connections on existing spare cells and new nets between them. No instance was added or removed, and every instance and port kept its name.
   * - Liberty, SPEF and SDC by corner
     - Written again from the ECO layout. Ports, pins and clocks were unchanged, and the new counter read path reached no port, so it added no arc.
   * - abstract LEF
     - Size, origin, class and all 536 pins unchanged, and the obstructions on Metal5 and above too. The obstructions on Metal1 to Metal4 differed, because the new wires filled gaps between those of the base. ``make lef-diff`` against the abstract of the release 1.2 layout read ``4 section layers differ; 0 of 536 pins differ, header unchanged``, on the layout of trial E10, which had the inputs of run F8.
   * - clock tree
     - The tree of release 1.2, with the 16 new flops on ungated ``clk`` leaf nets that had room under the fanout limit. The clock report of run F8 read an insertion delay of 1.867 ns and a skew of 0.487 ns with the macros at slow, 1.173 and 0.310 ns at typical, and 0.800 and 0.221 ns at fast.
   * - power
     - 40.35 mW on the workload at the typical corner (run F8), with a static drop of 0.23% (2.72 mV)
   * - scan chains
     - The 16 spare flops that held ``BYPASSED_UPDATES`` joined the ``clk`` chains, 7,379 flops in all, and the chain file of the ECO (build/eco/status_counters/scan_chains.txt) replaced build/pnr/scan_chains.txt. In a rebuild of commit b1b58f7 all 16 joined chain 4, which grew to 999 flops, so a full load took 999 ``clk`` cycles.
   * - spares
     - The spare list of release 1.2, and a used list of the spares that the change used (below)

The used list (build/eco/status_counters/spares_used.csv) is a comma-separated file with a header line and one row for each spare that the change used. The spare check held the unused spares to their ties and the used ones to this list, and the floorplan and scan check and the scan shift simulation took the used flops as chain members.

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

The ECO used 267 of the 2,425 spare cells (tie cells not counted) in 20 of the 97 groups, among them 16 flops and four antenna diodes. The counter took both flops of the groups g051 to g053, g065 to g068 and g082, so 89 groups kept a free flop. Every point on a row lay within 363.2 um of a group with a free flop, against 184.8 um of any group, so a later change on release 1.3 that needs a flop near the counter must carry its signals further than the 200 um reach. These figures are from ``make spares-left`` on a rebuild of commit b1b58f7, whose release 1.2 base passed the committed digest check. An earlier copy of these notes pasted 283 cells and 372.0 um from an older build of the ECO, in which slice 3 of the counter still stood in g054.
