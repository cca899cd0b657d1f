F4: release 1.1
===============

Release 1.1 is commit 7eeb6b2: release 1.0 with the block's ECO stage and the spare ECO, the spare
check, the ECO timing check and the sign-off configuration of the ECO. Run F4 is ``make signoff
THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on a clean clone of that commit with an empty build folder,
an empty ``HOME`` and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set, beside the locked limits. It
rebuilt the flow to the final database of release 1.0, byte for byte the DEF of F3, applied
eco/spare_cells.tcl to it, and signed off the ECO's layout with signoff/galangal_rfi.spare_cells.toml
into build/signoff/galangal_rfi.spare_cells. It took 85.8 minutes, 74.7 of them in DRC, with
a CI trial sharing the machine for its first ten minutes.

The verdict was SIGNOFF PASS with 30 checks passed, the ECO's [frozen] table and its 14 goals among
them. Every own check after it passed but one: the size report stopped on the first spare cell
(``size-table: instance spare_g001_aoi21_0 (sg13g2_a21oi_1) fits no known kind``), so ``make
signoff`` ended with exit status 2. The size script learned the spare cells as a kind of their own
in commit d6e1385, which changes no layout input, and ``make size-report size-report-fault`` then
passed on the F4 build folder (52,650 placed cells, 3,264 of them spares). The fault cases of the
views (16), of the spare check (6) and of the ECO timing table (1) each failed for their own reason.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 204 changes
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4480 s
   PASS  goals        14 of 14 items passed
   figures: ... cell_area_um2=9.1548e+05 wire_length_um=3.7387e+06 power_mw=44.554 setup_slack_ns=0.26767 hold_slack_ns=0.077848 ... die_aspect=1.6001
   SIGNOFF PASS galangal_rfi: 30 passed; not applicable: rebuilt, levels, faults, record

   check views: PASS (0 faults)
   scan shift: PASS, 8 chains, 7357 flops, 1972 shifts at 50 ns, 6 s (0 faults)
   reset from X: PASS, both resets for 4 ring_clk cycles, then 8 cycles, seed 1, 0 s (0 faults)
   clk at slow: 6882 sinks (6873 registers, 9 macros), insertion 1.778 ns at u_nom.capture0[46]$_DFF_PN0_/CLK, earliest 1.237 ns at u_cov.u_cov_mem1.u_macro/A_CLK, skew 0.541 ns
   clk at typ: 6882 sinks (6873 registers, 9 macros), insertion 1.166 ns at u_app.w_weights[8]$_DFF_PN0_/CLK, earliest 0.803 ns at u_cov.u_cov_mem1.u_macro/A_CLK, skew 0.363 ns
   clk at fast: 6882 sinks (6873 registers, 9 macros), insertion 0.819 ns at u_app.w_weights[8]$_DFF_PN0_/CLK, earliest 0.559 ns at u_cov.u_cov_mem1.u_macro/A_CLK, skew 0.260 ns
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0 (19 s)
   ok   7357 scan flops, 0 in no chain, 0 in two, 0 broken links, 204 spare flops skipped
   floorplan check: PASS (0 faults)
   ok   0 of 49386 standard cells more than 200 um from every spare group; worst _62978_ (sg13g2_nor2_1) at 194.6 um from g058
   spare check: PASS
   eco timing: PASS

Spare ECO
---------

The patch places 84 groups on the grid over the two logic bands (14 columns at 190.7 um, three rows
in each band), 6 in the gaps of the macro rows that hold logic, and 12 more where a cell was still
beyond 195 um of every group centre: under the reference memory, which is lower than the north
macro row, and where groups in crowded logic spread. The stage's log:

.. code-block:: text

   spares: 2 bands, 14 columns at 190.7 um, 84 groups over the bands and 6 in gaps
   spares: 12 groups added for cells beyond the reach
   spares: 102 groups, 3264 cells, 39235 um2, 714 tie nets, 4818 fillers removed, 2 spares under Metal2 wires
   eco: 714 nets to route
   eco: cells of the start moved 0, resized 0, removed 0
   routing: 0 rule violations
   antennas: 0 violations
   eco: 52650 cells (7561 registers, 8296 buffers), cell area 915483 um2, macro area 1250308 um2, core 4399187 um2, utilization 49.23%

Detailed routing of the 714 tie nets took about 4 seconds. The first trials of the patch stalled the
router for over 20 minutes on 8 to 15 Via1 cut-spacing markers. They came from spares placed on top
of each other: the free gaps of a row were computed from wire shapes that lay beyond the row
segment, so a spare could be put into the next segment of the same row height. Each search is now
clipped to its segment. A trial that ignored Metal2 had the router move the wires of 119 nets of
release 1.0 to reach the spares' pins. Keeping spares off the sites under Metal2 wires, where a clear
site lies within 300 um, brought that to 6 nets, beside the 2 spares that found none. Sign-off's
frozen check counts 720 nets routed: 714 new and those 6, whose connections are unchanged.

Flow against sign-off
---------------------

The ECO stage times its layout on the hand-off SPEF of each corner, one mode and corner a session
(``make eco-timing``). Every figure lies within the 50 ps allowed:

.. code-block:: text

   ====== ====== ============= ============= ========== ============= ============= ==========
   mode   corner setup (flow)  setup (s-off) difference hold (flow)   hold (s-off)  difference
   ====== ====== ============= ============= ========== ============= ============= ==========
   func   slow           0.223         0.268     -0.045         0.244         0.234      0.010
   func   fast           2.853         2.887     -0.034         0.081         0.078      0.003
   shift  slow           5.067         5.085     -0.018         0.244         0.234      0.010
   shift  fast           6.895         6.902     -0.007         0.081         0.078      0.003
   ====== ====== ============= ============= ========== ============= ============= ==========
   eco timing: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - F3 (release 1.0)
     - F4 (release 1.1)
   * - setup slack func, slow / typ / fast (ns)
     - +0.273 / +2.236 / +2.887
     - +0.268 / +2.235 / +2.887
   * - hold slack func, slow / typ / fast (ns)
     - +0.234 / +0.139 / +0.078
     - +0.234 / +0.139 / +0.078
   * - setup slack shift, slow / typ / fast (ns)
     - +5.094 / +6.264 / +6.904
     - +5.085 / +6.260 / +6.902
   * - hold slack shift, slow / typ / fast (ns)
     - +0.234 / +0.139 / +0.078
     - +0.234 / +0.139 / +0.078
   * - clk skew at the registers, insertion (sign-off)
     - 0.233 ns, 1.669 ns
     - 0.233 ns, 1.670 ns
   * - clk insertion slow / typ / fast, skew with macros at slow (clock report)
     - 1.777 / 1.166 / 0.819 ns, 0.540 ns
     - 1.778 / 1.166 / 0.819 ns, 0.541 ns
   * - utilization after routing
     - 48.34%
     - 49.23%
   * - placed cells, cell area
     - 49,386, 876,248 um2
     - 52,650, 915,483 um2
   * - power on the workload (clock tree)
     - 44.53 mW (7.68 mW)
     - 44.55 mW (7.69 mW), leakage 0.0145 to 0.0150 mW
   * - wire length
     - 3,703,131 um
     - 3,738,738 um
   * - static IR drop
     - 0.28% (3.355 mV)
     - 0.28% (3.360 mV)
   * - frozen: cells added, removed, moved, resized; nets routed
     - not run
     - 3,060 (and the 204 spare flops under ``except``), 0, 0, 0; 720

The worst setup path moved by 5 ps at the slow corner, from coupling to the new tie wires and the
six jogged nets near it. It is inside the goal of 10 ps.

Not checked
-----------

- Metal and active density: not checked in the block (the DRC run notes it), left to the chip's fill.
- SRAM macro interiors: DRC and LVS treat the nine macros as the kit's black boxes.
- RTL check: 389 of 24,799 compare points rest on 20,000 random cycles, because their proof did not
  finish.
- Equivalence and RTL checks: run with ``scan_en`` and ``test_mode`` at 0, scan outputs left out.
  The scan shift simulation covers the chains; it skips the 204 spare flops, which are on no chain.
- Spare groups, hand-off views and the ECO stage's timing: the project's own checks only. The spare
  check measures the reach to a group's centre. Measured to the nearest spare flop, 739 cells are
  farther than 200 um (worst 267.5 um), because groups in crowded logic spread.
- Routing of the ECO: the router moved the wires of 6 nets of release 1.0 (open item, see above).
- Base flow timing: the layout database holds the via resistances at a tenth of the technology
  LEF's values, so the flow's own post-route timing is optimistic (+0.443 ns against sign-off's +0.273 ns on the release 1.0 layout). The ECO
  stage and the hand-off SPEF use the LEF's values. The base flow is to be fixed at its next full
  layout.
- Mutants: the two survivors of the draw (``u_ref.old_power`` without reset and
  ``u_engine.magnitude_or`` bit 0 stuck at 1) are argued in the design review, not caught by a test.
