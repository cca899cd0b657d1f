// Release 1.3 in the terms of release 1.2's netlist: each input is a net of the base, each output takes
// over base loads at the pins that the change cuts. Synthesis maps the behavioural part onto the spare
// kinds alone; the new counter and the new register's address decode are drawn here in spare kinds, so
// that the ECO can keep each of their groups of cells inside one spare group.
package keep_forms;
  localparam int NAND_INV = 0;
  localparam int NAND_NOR = 1;
  localparam int OAI_INV = 2;
  localparam int OAI_NOR = 3;
  localparam int OAI_AOI = 4;
endpackage

module keep_bit import keep_forms::*; #(parameter int FORM = NAND_INV) (
  input  logic next,
  input  logic keep,
  output logic d
);

  logic kept_n;

  if (FORM == NAND_INV || FORM == NAND_NOR) begin : g_nand
    sg13g2_nand2_1 u_nand (.A(next), .B(keep), .Y(kept_n));
  end else begin : g_oai
    sg13g2_o21ai_1 u_nand (.A1(next), .A2(next), .B1(keep), .Y(kept_n));
  end

  if (FORM == NAND_INV || FORM == OAI_INV) begin : g_inv
    sg13g2_inv_1 u_inv (.A(kept_n), .Y(d));
  end else if (FORM == NAND_NOR || FORM == OAI_NOR) begin : g_nor
    sg13g2_nor2_1 u_inv (.A(kept_n), .B(kept_n), .Y(d));
  end else begin : g_aoi
    sg13g2_a21oi_1 u_inv (.A1(kept_n), .A2(kept_n), .B1(kept_n), .Y(d));
  end

endmodule

module status_counters_delta import keep_forms::*; (
  input  logic        clk,
  input  logic        rst_n,

  // executor state
  input  logic        cmd_valid,
  input  logic        cmd_read,
  input  logic [11:0] cmd_addr,
  input  logic        sel_short_bursts,
  input  logic        sel_update_drops,

  // response FIFO pointers, write side
  input  logic [3:0]  rsp_wr_gray,
  input  logic [3:0]  rsp_rd_gray_sync,

  // short bursts
  input  logic        short_end,
  input  logic [15:0] short_bursts_next,
  output logic        short_gate_enable,
  output logic [15:0] short_bursts_d,

  // dropped updates
  input  logic        upd_valid,
  input  logic        buffer_full,
  input  logic        drops_scan_enable,
  input  logic [15:0] update_drops_next,
  output logic        drops_gate_test,
  output logic [15:0] update_drops_d,

  // bypassed updates
  input  logic        sums_done_n,
  input  logic        sum_bypass,

  // response data, bits 15:0
  input  logic [15:0] rsp_data_base,
  output logic [15:0] rsp_data
);

  logic        drop;
  logic        drop_n;
  logic        drop_near;
  logic        reg_read;
  logic        reg_read_n;
  logic        sel_bypassed_updates;
  logic        bypass_done;
  logic        bypass_done_n;
  logic        sum_bypass_n;
  logic        bypassed_updates_clear;
  logic [15:0] bypassed_updates;
  logic [15:0] rsp_data_mux;

  // Address 0x805, decoded in two spare groups beside the command address: four NOR2 take the zero
  // bits 10 to 3 in pairs, and the rest is ANDed in a second group, which also drives the response
  // muxes through two buf_4 of eight loads each.
  logic [3:0] dec_zero_pair;
  logic       dec_zero_low_n;
  logic       dec_zero_high_n;
  logic       dec_ones_n;
  logic       dec_bit1_n;
  logic       dec_low_n;
  logic       dec_zero;
  logic       dec_low;
  logic       dec_select_n;
  logic [1:0] dec_select;

  sg13g2_nor2_1  u_dec_z0 (.A(cmd_addr[10]), .B(cmd_addr[9]), .Y(dec_zero_pair[0]));
  sg13g2_nor2_1  u_dec_z1 (.A(cmd_addr[8]),  .B(cmd_addr[7]), .Y(dec_zero_pair[1]));
  sg13g2_nor2_1  u_dec_z2 (.A(cmd_addr[6]),  .B(cmd_addr[5]), .Y(dec_zero_pair[2]));
  sg13g2_nor2_1  u_dec_z3 (.A(cmd_addr[4]),  .B(cmd_addr[3]), .Y(dec_zero_pair[3]));
  sg13g2_nand2_1 u_dec_zh (.A(dec_zero_pair[0]), .B(dec_zero_pair[1]), .Y(dec_zero_high_n));
  sg13g2_nand2_1 u_dec_zl (.A(dec_zero_pair[2]), .B(dec_zero_pair[3]), .Y(dec_zero_low_n));
  sg13g2_nand2_1 u_dec_on (.A(cmd_addr[11]), .B(cmd_addr[2]), .Y(dec_ones_n));
  sg13g2_inv_1   u_dec_b1 (.A(cmd_addr[1]), .Y(dec_bit1_n));
  sg13g2_nand2_1 u_dec_lo (.A(cmd_addr[0]), .B(dec_bit1_n), .Y(dec_low_n));

  sg13g2_nor2_1  u_sel_z  (.A(dec_zero_high_n), .B(dec_zero_low_n), .Y(dec_zero));
  sg13g2_nor2_1  u_sel_l  (.A(dec_ones_n), .B(dec_low_n), .Y(dec_low));
  sg13g2_nand2_1 u_sel_n  (.A(dec_zero), .B(dec_low), .Y(dec_select_n));
  sg13g2_inv_1   u_sel    (.A(dec_select_n), .Y(sel_bypassed_updates));
  sg13g2_buf_4   u_sel_b0 (.A(sel_bypassed_updates), .X(dec_select[0]));
  sg13g2_buf_4   u_sel_b1 (.A(sel_bypassed_updates), .X(dec_select[1]));

  // response FIFO room, beside the pointers
  logic cmp_differ3, cmp_rd2_n, cmp_differ2, cmp_rd1_n, cmp_same1, cmp_both0_n, cmp_same0;
  logic cmp_high_n, cmp_low_n;

  sg13g2_xor2_1  u_cmp_x3 (.A(rsp_wr_gray[3]), .B(rsp_rd_gray_sync[3]), .X(cmp_differ3));
  sg13g2_inv_1   u_cmp_i2 (.A(rsp_rd_gray_sync[2]), .Y(cmp_rd2_n));
  sg13g2_mux2_1  u_cmp_x2 (.A0(rsp_rd_gray_sync[2]), .A1(cmp_rd2_n), .S(rsp_wr_gray[2]), .X(cmp_differ2));
  sg13g2_inv_1   u_cmp_i1 (.A(rsp_rd_gray_sync[1]), .Y(cmp_rd1_n));
  sg13g2_mux2_1  u_cmp_e1 (.A0(cmp_rd1_n), .A1(rsp_rd_gray_sync[1]), .S(rsp_wr_gray[1]), .X(cmp_same1));
  sg13g2_nand2_1 u_cmp_n0 (.A(rsp_wr_gray[0]), .B(rsp_rd_gray_sync[0]), .Y(cmp_both0_n));
  sg13g2_o21ai_1 u_cmp_e0 (.A1(rsp_wr_gray[0]), .A2(rsp_rd_gray_sync[0]), .B1(cmp_both0_n), .Y(cmp_same0));
  sg13g2_nand2_1 u_cmp_h  (.A(cmp_differ3), .B(cmp_differ2), .Y(cmp_high_n));
  sg13g2_nand2_1 u_cmp_l  (.A(cmp_same1), .B(cmp_same0), .Y(cmp_low_n));

  // clearing reads
  // An a21oi with both A inputs on one net serves as a NOR2, since the group's NOR2 are taken.
  logic ctl_valid_read_n, ctl_register_n, ctl_command;
  logic short_clear_n, short_clear, drops_clear_n, drops_clear, bypassed_clear;
  logic [1:0] short_clear_n_buf;
  logic [1:0] drops_clear_n_buf;
  logic short_gate_enable_n, drops_gate_test_n;

  sg13g2_nand2_1 u_ctl_vr  (.A(cmd_valid), .B(cmd_read), .Y(ctl_valid_read_n));
  sg13g2_inv_1   u_ctl_a11 (.A(cmd_addr[11]), .Y(ctl_register_n));
  sg13g2_a21oi_1 u_ctl_cmd (.A1(ctl_register_n), .A2(ctl_register_n), .B1(ctl_valid_read_n), .Y(ctl_command));
  sg13g2_o21ai_1 u_ctl_rd  (.A1(cmp_high_n), .A2(cmp_low_n), .B1(ctl_command), .Y(reg_read_n));
  sg13g2_inv_1   u_ctl_rr  (.A(reg_read_n), .Y(reg_read));
  sg13g2_nand2_1 u_ctl_sn  (.A(reg_read), .B(sel_short_bursts), .Y(short_clear_n));
  sg13g2_inv_1   u_ctl_s   (.A(short_clear_n), .Y(short_clear));
  sg13g2_nand2_1 u_ctl_dn  (.A(reg_read), .B(sel_update_drops), .Y(drops_clear_n));
  sg13g2_inv_1   u_ctl_d   (.A(drops_clear_n), .Y(drops_clear));
  sg13g2_nor2_1  u_ctl_bu  (.A(reg_read_n), .B(dec_select_n), .Y(bypassed_clear));
  sg13g2_buf_4   u_ctl_bub (.A(bypassed_clear), .X(bypassed_updates_clear));
  sg13g2_buf_4   u_ctl_db0 (.A(drops_clear_n), .X(drops_clear_n_buf[0]));
  sg13g2_buf_4   u_drops_b1 (.A(drops_clear_n), .X(drops_clear_n_buf[1]));
  sg13g2_buf_4   u_short_b0 (.A(short_clear_n), .X(short_clear_n_buf[0]));
  sg13g2_buf_4   u_short_b1 (.A(short_clear_n), .X(short_clear_n_buf[1]));

  // Each kept bit is next AND NOT clear, in two cells of the kinds that its spare group has left: a NAND2
  // or an O21AI with both A inputs joined, then an inverter, a NOR2 or an A21OI with their inputs joined.
  localparam int SHORT_FORM [16] = '{0, NAND_INV, NAND_INV, NAND_INV, OAI_NOR, OAI_NOR, NAND_INV, NAND_INV,
                                     NAND_INV, NAND_INV, OAI_NOR, OAI_NOR, NAND_INV, NAND_INV, NAND_INV, NAND_INV};
  localparam int DROPS_FORM [16] = '{0, OAI_INV, NAND_INV, OAI_NOR, OAI_INV, NAND_INV, NAND_INV, OAI_INV,
                                     OAI_INV, OAI_NOR, OAI_INV, OAI_NOR, NAND_NOR, OAI_AOI, OAI_NOR, NAND_INV};

  // short bursts
  // The burst end and the drop are taken beside their registers, 650 um from the counters, and sent on
  // one strong wire each.
  logic short_end_far;
  sg13g2_buf_4  u_far_short (.A(short_end), .X(short_end_far));
  sg13g2_nor2_1 u_short_gate_nor (.A(short_end_far), .B(short_clear), .Y(short_gate_enable_n));
  sg13g2_inv_1  u_short_gate_inv (.A(short_gate_enable_n), .Y(short_gate_enable));
  sg13g2_mux2_1 u_short_first (.A0(short_bursts_next[0]), .A1(short_end_far), .S(short_clear), .X(short_bursts_d[0]));
  for (genvar b = 1; b < 16; b++) begin : g_short
    keep_bit #(.FORM(SHORT_FORM[b])) u_keep (.next(short_bursts_next[b]), .keep(short_clear_n_buf[(b - 1) / 8]),
                                            .d(short_bursts_d[b]));
  end

  // dropped updates
  // The drops gate keeps its enable net, and the clear joins its test enable.
  sg13g2_nand2_1 u_drop_nand (.A(upd_valid), .B(buffer_full), .Y(drop_n));
  sg13g2_inv_1   u_drop_inv  (.A(drop_n), .Y(drop_near));
  sg13g2_buf_4   u_far_drop  (.A(drop_near), .X(drop));
  sg13g2_nor2_1  u_drops_gate_nor (.A(drops_scan_enable), .B(drops_clear), .Y(drops_gate_test_n));
  sg13g2_inv_1   u_drops_gate_inv (.A(drops_gate_test_n), .Y(drops_gate_test));
  sg13g2_mux2_1  u_drops_first (.A0(update_drops_next[0]), .A1(drop), .S(drops_clear), .X(update_drops_d[0]));
  for (genvar b = 1; b < 16; b++) begin : g_drops
    keep_bit #(.FORM(DROPS_FORM[b])) u_keep (.next(update_drops_next[b]), .keep(drops_clear_n_buf[b < 9]),
                                            .d(update_drops_d[b]));
  end

  // bypass event
  sg13g2_inv_1  u_bypass_inv (.A(sum_bypass), .Y(sum_bypass_n));
  sg13g2_nor2_1 u_bypass_nor (.A(sums_done_n), .B(sum_bypass_n), .Y(bypass_done));
  sg13g2_inv_1  u_bypass_n   (.A(bypass_done), .Y(bypass_done_n));


  // Response bits 15:0: the new register's address excludes every other select and a nominal wait, so
  // its data joins at the output of the base's response mux. Each bit drives the FIFO words through a
  // buf_4.
  for (genvar b = 0; b < 16; b++) begin : g_rsp
    sg13g2_mux2_1 u_mux (.A0(rsp_data_base[b]), .A1(bypassed_updates[b]), .S(dec_select[b / 8]),
                         .X(rsp_data_mux[b]));
    sg13g2_buf_4  u_buf (.A(rsp_data_mux[b]), .X(rsp_data[b]));
  end

  // BYPASSED_UPDATES: 16 ungated flops that hold through D, two bits to a spare group (slice). Slice k
  // takes all_ones_k (bits 2k-1:0 all one, in alternating polarity) from slice k-1 through a buf_4 and
  // passes all_ones_k+1 on, so that the carry crosses one group a step. Slice 7 ends the chain with the
  // saturation and the count enable (bypass_done and not saturated), which two buf_4 take back to the
  // slices; a clear takes the same path through two more.
  //   bit 2k:   d = !clear & (q ^ (count & all_ones_k))
  //   bit 2k+1: d = !clear & (q ^ (count & all_ones_k & q_2k))
  //   bit 0 on a clear: bypass_done, so that an event in the cycle of the clearing read is counted.
  logic [8:0] chain;        // all_ones_k, true in even slices' inputs, inverted in odd ones'
  logic [1:0] count_enable; // slices 0-3, 4-7
  logic [1:0] clear;        // slices 0-3, 4-7

  for (genvar k = 0; k < 8; k++) begin : g_slice
    logic q0, q1, q0_n, q1_n, pair_n, pair, carry_n, ones_q0, ones_q0_n, toggle1_n;
    logic xnor0, xnor1, x0, d0, d1, ones, link;
    logic en, clr;
    assign en = count_enable[k / 4];
    assign clr = clear[k / 4];

    sg13g2_dfrbpq_1 u_q0 (.CLK(clk), .RESET_B(rst_n), .D(d0), .Q(q0));
    sg13g2_dfrbpq_1 u_q1 (.CLK(clk), .RESET_B(rst_n), .D(d1), .Q(q1));
    assign bypassed_updates[2 * k] = q0;
    assign bypassed_updates[2 * k + 1] = q1;

    if (k == 0) begin : g_first
      // all_ones_0 is 1
      sg13g2_xor2_1  u_x0   (.A(q0), .B(en), .X(x0));
      sg13g2_mux2_1  u_d0   (.A0(x0), .A1(bypass_done), .S(clr), .X(d0));
      sg13g2_nand2_1 u_t1   (.A(en), .B(q0), .Y(toggle1_n));
      sg13g2_inv_1   u_q1n  (.A(q1), .Y(q1_n));
      sg13g2_mux2_1  u_x1   (.A0(q1), .A1(q1_n), .S(toggle1_n), .X(xnor1));
      sg13g2_nor2_1  u_d1   (.A(clr), .B(xnor1), .Y(d1));
      sg13g2_nand2_1 u_pair (.A(q0), .B(q1), .Y(pair_n));
      sg13g2_buf_4   u_link (.A(pair_n), .X(chain[1]));
      sg13g2_buf_4   u_clr  (.A(bypassed_updates_clear), .X(clear[0]));
    end else if (k % 2 == 0) begin : g_even
      // chain[k] is all_ones_k
      sg13g2_inv_1   u_q0n  (.A(q0), .Y(q0_n));
      sg13g2_inv_1   u_q1n  (.A(q1), .Y(q1_n));
      sg13g2_nor2_1  u_pair (.A(q0_n), .B(q1_n), .Y(pair));
      sg13g2_nand2_1 u_next (.A(chain[k]), .B(pair), .Y(link));
      sg13g2_buf_4   u_link (.A(link), .X(chain[k + 1]));
      sg13g2_nand2_1 u_cn   (.A(en), .B(chain[k]), .Y(carry_n));
      sg13g2_nand2_1 u_oq   (.A(chain[k]), .B(q0), .Y(ones_q0_n));
      sg13g2_inv_1   u_oqi  (.A(ones_q0_n), .Y(ones_q0));
      sg13g2_nand2_1 u_t1   (.A(en), .B(ones_q0), .Y(toggle1_n));
      sg13g2_mux2_1  u_x0   (.A0(q0), .A1(q0_n), .S(carry_n), .X(xnor0));
      sg13g2_nor2_1  u_d0   (.A(clr), .B(xnor0), .Y(d0));
      sg13g2_xor2_1  u_x1   (.A(q1), .B(toggle1_n), .X(xnor1));
      sg13g2_nor2_1  u_d1   (.A(clr), .B(xnor1), .Y(d1));
      if (k == 4) begin : g_clear
        sg13g2_buf_4 u_clr (.A(bypassed_updates_clear), .X(clear[1]));
      end
    end else begin : g_odd
      // chain[k] is !all_ones_k
      sg13g2_nand2_1 u_pair (.A(q0), .B(q1), .Y(pair_n));
      sg13g2_inv_1   u_ones (.A(chain[k]), .Y(ones));
      sg13g2_nand2_1 u_cn   (.A(en), .B(ones), .Y(carry_n));
      sg13g2_inv_1   u_q0n  (.A(q0), .Y(q0_n));
      sg13g2_nor2_1  u_oq   (.A(chain[k]), .B(q0_n), .Y(ones_q0));
      sg13g2_nand2_1 u_t1   (.A(en), .B(ones_q0), .Y(toggle1_n));
      sg13g2_mux2_1  u_x0   (.A0(q0), .A1(q0_n), .S(carry_n), .X(xnor0));
      sg13g2_nor2_1  u_d0   (.A(clr), .B(xnor0), .Y(d0));
      sg13g2_xor2_1  u_x1   (.A(q1), .B(toggle1_n), .X(xnor1));
      sg13g2_nor2_1  u_d1   (.A(clr), .B(xnor1), .Y(d1));
      if (k < 7) begin : g_link
        sg13g2_nor2_1 u_next (.A(chain[k]), .B(pair_n), .Y(link));
        sg13g2_buf_4  u_link (.A(link), .X(chain[k + 1]));
      end else begin : g_last
        // count = bypass_done and not all sixteen bits one
        sg13g2_inv_1   u_pi  (.A(pair_n), .Y(pair));
        sg13g2_a21oi_1 u_en  (.A1(ones), .A2(pair), .B1(bypass_done_n), .Y(link));
        sg13g2_buf_4   u_en0 (.A(link), .X(count_enable[0]));
        sg13g2_buf_4   u_en1 (.A(link), .X(count_enable[1]));
      end
    end
  end

endmodule
