// Release 1.3 in the terms of release 1.2's netlist: each input is a net of the base, each output takes
// over base loads at the pins that the change cuts. Synthesis maps it onto the spare kinds alone.
module status_counters_delta (
  input  logic        clk,
  input  logic        rst_n,

  // executor state
  input  logic        cmd_valid,
  input  logic        cmd_read,
  input  logic [11:0] cmd_addr,
  input  logic        nom_wait,
  input  logic        sel_threshold,
  input  logic        sel_block_length,
  input  logic        sel_control,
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
  logic        rsp_full;
  logic        reg_read;
  logic        sel_bypassed_updates;
  logic        bypass_done;
  logic        bypassed_updates_clear;
  logic        bypassed_updates_only;
  logic [15:0] bypassed_updates;

  // clearing reads
  assign rsp_full = rsp_wr_gray == {~rsp_rd_gray_sync[3:2], rsp_rd_gray_sync[1:0]};
  assign reg_read = cmd_valid && cmd_addr[11] && cmd_read && !rsp_full;

  assign short_gate_enable = short_end || (reg_read && sel_short_bursts);
  assign short_bursts_d = (reg_read && sel_short_bursts) ? {15'd0, short_end} : short_bursts_next;

  // the drops gate keeps its enable net, and the clear joins its test enable
  assign drop = upd_valid && buffer_full;
  assign drops_gate_test = drops_scan_enable || (reg_read && sel_update_drops);
  assign update_drops_d = (reg_read && sel_update_drops) ? {15'd0, drop} : update_drops_next;

  // new counter, ungated
  assign sel_bypassed_updates = cmd_addr == 12'h805;
  assign bypass_done = !sums_done_n && sum_bypass;
  assign bypassed_updates_clear = reg_read && sel_bypassed_updates;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypassed_updates <= '0;
    end else if (bypassed_updates_clear) begin
      bypassed_updates <= {15'd0, bypass_done};
    end else if (bypass_done && bypassed_updates != 16'hffff) begin
      bypassed_updates <= bypassed_updates + 16'd1;
    end
  end

  // read data, lowest in the select order
  assign bypassed_updates_only = sel_bypassed_updates && !nom_wait && !sel_threshold && !sel_block_length
    && !sel_control && !sel_short_bursts && !sel_update_drops;
  assign rsp_data = bypassed_updates_only ? bypassed_updates : rsp_data_base;

endmodule
