F2: sign-off with the outline goals
===================================

The specification's limits gained two goals for the outline fixed at RTL freeze: the die area
between 4,588,000 and 4,589,100 um2 and the aspect ratio between 1.599 and 1.601. Run F2 is the
whole flow and sign-off from a clean checkout of commit ba1d30b, which holds those limits and the
frozen RTL, flow and constraints of F1: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"``.
The layout is the same as F1's (49,386 cells, the same slacks to the picosecond). The command took
72.9 minutes, 68.7 of them in DRC, because two other view runs shared the machine. The checkout
had no locked copy beside it, so ``lock`` printed N/A. The committed limits file is the locked one,
unchanged.

The verdict was SIGNOFF PASS, and both goals passed on the layout as it is.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4122 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... die_area_um2=4.5885e+06 ... setup_slack_ns=0.27268 hold_slack_ns=0.077781 ... die_aspect=1.6001
   SIGNOFF PASS galangal_rfi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   check views: PASS (0 faults)
   scan shift: PASS, 8 chains, 7357 flops, 1972 shifts at 50 ns, 5 s (0 faults)
   reset from X: PASS, both resets for 4 ring_clk cycles, then 8 cycles, seed 1, 0 s (0 faults)
   clock report at slow: PASS (0 faults)
   clock report at typ: PASS (0 faults)
   clock report at fast: PASS (0 faults)
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0

The die is 2,709.60 x 1,693.44 um, 4,588,545 um2, with an aspect ratio of 1.60006. runs/signoff.csv
now holds ``die_aspect`` beside the other recorded figures. Every other figure equals F1's.

Worst paths
-----------

The tables below are written by ``make worst-paths`` from the sign-off run's timing tables
(``timing/MODE/CORNER/sta.tsv``), which list every endpoint's worst slack and its start point.

Five worst setup endpoints, func at slow_1p08V_125C:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - start point
     - end point
     - slack (ns)
     - unit
   * - ``u_app.w_weights[54]/Q``
     - ``u_beam.s6_sum_im[0][17]/D``
     - +0.273
     - applied_store to beamformer
   * - ``u_app.w_weights[54]/Q``
     - ``u_beam.s6_sum_im[0][18]/D``
     - +0.293
     - applied_store to beamformer
   * - ``u_app.w_weights[54]/Q``
     - ``u_beam.s6_sum_re[0][17]/D``
     - +0.299
     - applied_store to beamformer
   * - ``u_app.w_weights[54]/Q``
     - ``u_beam.s6_sum_re[0][18]/D``
     - +0.352
     - applied_store to beamformer
   * - ``u_app.w_weights[103]/Q``
     - ``u_beam.s6_sum_im[1][17]/D``
     - +0.355
     - applied_store to beamformer

Five worst hold endpoints, func at fast_1p32V_m40C:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - start point
     - end point
     - slack (ns)
     - unit
   * - ``thru_in[87]``
     - ``u_thru.stage_west[87]/D``
     - +0.078
     - port to thru_pipe
   * - ``u_engine.update_tag_element[1][0]/Q``
     - ``u_beam.s4_channel[1]/SCD``
     - +0.078
     - update_engine to beamformer
   * - ``u_engine.update_tag_element[1][0]/Q``
     - ``u_engine.update_tag_element[2][0]/D``
     - +0.081
     - update_engine
   * - ``u_engine.dump_channel_held[5]/Q``
     - ``u_nom.u_nom_mem0.u_macro/A_ADDR[6]``
     - +0.081
     - update_engine to nominal_store
   * - ``thru_in[93]``
     - ``u_thru.stage_west[93]/D``
     - +0.083
     - port to thru_pipe

Worst setup (slow) and hold (fast) endpoints, shift:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - start point
     - end point
     - slack (ns)
     - unit
   * - ``u_cdc.u_req_fifo.g_word[2].word[36]/Q``
     - ``u_regs.sel_threshold/D``
     - +5.094
     - ring_cdc to config_regs
   * - ``thru_in[87]``
     - ``u_thru.stage_west[87]/D``
     - +0.078
     - port to thru_pipe

Worst slack of each port group, func, setup at slow_1p08V_125C and hold at fast_1p32V_m40C:

.. list-table::
   :header-rows: 1
   :widths: 25 27 27 11 10

   * - port group
     - start point
     - end point
     - slack (ns)
     - unit
   * - snap and thru_in inputs, setup
     - ``snap_data[68]``
     - ``u_snap.s1_data[68]/D``
     - +3.366
     - port to snap_input
   * - snap and thru_in inputs, hold
     - ``thru_in[87]``
     - ``u_thru.stage_west[87]/D``
     - +0.078
     - port to thru_pipe
   * - beam and thru_out outputs, setup
     - ``u_beam.beam_data[28]/Q``
     - ``beam_data[28]``
     - +1.078
     - beamformer to port
   * - beam and thru_out outputs, hold
     - ``u_thru.stage_east[121]/Q``
     - ``thru_out[121]``
     - +0.179
     - thru_pipe to port
   * - ring inputs, setup
     - ``ring_in_valid``
     - ``u_cdc.u_rsp_fifo.rd_gray[3]/D``
     - +18.832
     - port to ring_cdc
   * - ring inputs, hold
     - ``ring_in_data[39]``
     - ``u_cdc.u_req_fifo.g_word[1].word[39]/D``
     - +0.091
     - port to ring_cdc
   * - ring outputs, setup
     - ``u_ring.ring_out_data[2]/Q``
     - ``ring_out_data[2]``
     - +23.004
     - ring_node to port
   * - ring outputs, hold
     - ``u_ring.ring_out_data[41]/Q``
     - ``ring_out_data[41]``
     - +0.149
     - ring_node to port

The last 0.27 ns of setup is set by the beamformer's sum tree, stage 6, fed from the applied
store's weight register. On the worst path the weight flop (sg13g2_sdfrbpq_1) drives 141 fF of wire
towards the beamformer with a 0.89 ns slew, so its clock-to-output is 0.94 ns, and the rest is 31
cells of multiplier and adder logic (6.3 ns). To grow the margin, the weight register would first be
upsized or buffered at its output and placed nearer the beamformer, and the capture clock of stage
6 delayed by a buffer on its leaf net (useful skew, within the 0.6 ns skew limit). Only after those
would the sum tree be split, which changes the RTL.

Not checked
-----------

- Metal and active density: not checked in the block. The rows are filled, but metal fill is left
  to the chip's fill over the whole die.
- SRAM macro interiors: DRC and LVS treat the nine macros as the kit's black boxes and check only
  their pins and the block's metal around them.
- RTL check: 389 of its 24,799 compare points rest on 20,000 random cycles, because their proof
  (products in the engine's lanes) did not finish. The rest are proven.
- Equivalence and RTL checks: run with ``scan_en`` and ``test_mode`` at 0, with the scan outputs
  left out. The scan shift simulation covers the chains.
- Hand-off SPEF and Liberty: all three models and the SPEF came from one nominal extraction in this
  run, while sign-off times slow with 1.12 and fast with 0.88 times the wire capacitance (578.6 and
  454.6 pF against 516.6 pF at typical, from the sign-off report).
