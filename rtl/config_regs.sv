module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        scan_en,

  input  logic        req_empty,
  input  logic [44:0] req_data,
  output logic        req_pop,
  input  logic        rsp_full,
  output logic        rsp_push,
  output logic [43:0] rsp_data,

  output logic        nom_req_valid,
  output logic        nom_req_write,
  output logic [10:0] nom_req_addr,
  output logic [23:0] nom_req_wdata,
  input  logic        nom_req_ready,
  input  logic        nom_rsp_valid,
  input  logic [23:0] nom_rsp_data,

  input  logic [15:0] short_bursts,
  input  logic [15:0] update_drops,
  input  logic        bypass_done,
  output logic        short_bursts_clear,
  output logic        update_drops_clear,
  output logic [31:0] threshold,
  output logic [15:0] block_length,
  output logic        weights_loaded
);

  localparam logic [11:0] ADDR_THRESHOLD = 12'h800;
  localparam logic [11:0] ADDR_BLOCK_LENGTH = 12'h801;
  localparam logic [11:0] ADDR_CONTROL = 12'h802;
  localparam logic [11:0] ADDR_SHORT_BURSTS = 12'h803;
  localparam logic [11:0] ADDR_UPDATE_DROPS = 12'h804;
  localparam logic [11:0] ADDR_BYPASSED_UPDATES = 12'h805;

  logic        cmd_valid;
  logic        cmd_clk;
  logic        cmd_read;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        sel_threshold;
  logic        sel_block_length;
  logic        sel_control;
  logic        sel_short_bursts;
  logic        sel_update_drops;
  logic        nom_wait;
  logic        sel_bypassed_updates;
  logic        reg_read;
  logic        bypassed_updates_clear;
  logic        bypassed_clk;
  logic [15:0] bypassed_updates;

  logic [11:0] pop_addr;
  logic        cmd_nominal;
  logic        cmd_room;
  logic        reg_done;
  logic        nom_issue;
  logic        nom_taken;
  logic        read_done;
  logic        reg_write;
  logic [31:0] reg_value;

  logic        threshold_clk;
  logic        block_length_clk;

  // command register
  // a request is popped whenever the executor is idle, and a read then waits
  // here for response room, so no FIFO word ever steers the pop
  // fifo_rst_n, the executor's reset, takes both resets only at clk edges (ring_cdc), because the executor
  // drives the nominal macros
  assign read_done = nom_wait && nom_rsp_valid;
  assign req_pop = !req_empty && !cmd_valid && (!nom_wait || nom_rsp_valid);
  assign pop_addr = req_data[43:32];

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      cmd_valid <= 1'b0;
    end else if (req_pop) begin
      cmd_valid <= 1'b1;
    end else if (reg_done || nom_taken) begin
      cmd_valid <= 1'b0;
    end
  end

  clock_gate u_cmd_gate (
    .clk        (clk),
    .enable     (req_pop),
    .test_enable(scan_en),
    .gated_clk  (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_data <= '0;
      sel_threshold <= 1'b0;
      sel_block_length <= 1'b0;
      sel_control <= 1'b0;
      sel_short_bursts <= 1'b0;
      sel_update_drops <= 1'b0;
      sel_bypassed_updates <= 1'b0;
    end else begin
      cmd_write <= !req_data[44];
      cmd_addr <= pop_addr;
      cmd_data <= req_data[31:0];
      sel_threshold <= pop_addr == ADDR_THRESHOLD;
      sel_block_length <= pop_addr == ADDR_BLOCK_LENGTH;
      sel_control <= pop_addr == ADDR_CONTROL;
      sel_short_bursts <= pop_addr == ADDR_SHORT_BURSTS;
      sel_update_drops <= pop_addr == ADDR_UPDATE_DROPS;
      sel_bypassed_updates <= pop_addr == ADDR_BYPASSED_UPDATES;
    end
  end

  // execution
  // The command register holds a write as 1, so that a cleared command is a read and never a write.
  assign cmd_read = !cmd_write;
  assign cmd_nominal = !cmd_addr[11];
  assign cmd_room = cmd_write || !rsp_full;
  assign reg_done = cmd_valid && !cmd_nominal && cmd_room;
  assign reg_write = cmd_valid && !cmd_nominal && cmd_write;

  // nominal store port
  // the store decodes nom_req_valid into its macro enables, so it is a flop
  assign nom_issue = cmd_valid && cmd_nominal && cmd_room && !nom_req_valid;
  assign nom_req_write = cmd_write;
  assign nom_req_addr = cmd_addr[10:0];
  assign nom_req_wdata = cmd_data[23:0];
  assign nom_taken = nom_req_valid && nom_req_ready;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      nom_req_valid <= 1'b0;
    end else if (nom_issue) begin
      nom_req_valid <= 1'b1;
    end else if (nom_taken) begin
      nom_req_valid <= 1'b0;
    end
  end

  // a nominal read holds the executor until its data returns
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      nom_wait <= 1'b0;
    end else if (nom_taken && cmd_read) begin
      nom_wait <= 1'b1;
    end else if (nom_rsp_valid) begin
      nom_wait <= 1'b0;
    end
  end

  // responses
  always_comb begin
    reg_value = '0;
    if (sel_threshold) begin
      reg_value = threshold;
    end
    if (sel_block_length) begin
      reg_value = {16'd0, block_length};
    end
    if (sel_control) begin
      reg_value = {31'd0, weights_loaded};
    end
    if (sel_short_bursts) begin
      reg_value = {16'd0, short_bursts};
    end
    if (sel_update_drops) begin
      reg_value = {16'd0, update_drops};
    end
    if (sel_bypassed_updates) begin
      reg_value = {16'd0, bypassed_updates};
    end
  end

  assign rsp_push = (reg_done && cmd_read) || read_done;

  // status counters clear in the cycle in which their read enters the response
  assign reg_read = reg_done && cmd_read;
  assign short_bursts_clear = reg_read && sel_short_bursts;
  assign update_drops_clear = reg_read && sel_update_drops;
  assign bypassed_updates_clear = reg_read && sel_bypassed_updates;

  // bypassed updates, cleared by their read
  // The read drives the gate enable as well as D, so that a clear in a cycle without a bypass gets its edge.
  clock_gate u_bypassed_gate (
    .clk        (clk),
    .enable     (bypass_done || bypassed_updates_clear),
    .test_enable(scan_en),
    .gated_clk  (bypassed_clk)
  );

  always_ff @(posedge bypassed_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypassed_updates <= '0;
    end else if (bypassed_updates_clear) begin
      bypassed_updates <= {15'd0, bypass_done};
    end else if (bypassed_updates != 16'hffff) begin
      bypassed_updates <= bypassed_updates + 16'd1;
    end
  end

  assign rsp_data = nom_wait ? {cmd_addr, 8'd0, nom_rsp_data} : {cmd_addr, reg_value};

  // configuration registers
  clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (reg_write && sel_threshold),
    .test_enable(scan_en),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= cmd_data;
    end
  end

  clock_gate u_block_length_gate (
    .clk        (clk),
    .enable     (reg_write && sel_block_length),
    .test_enable(scan_en),
    .gated_clk  (block_length_clk)
  );

  always_ff @(posedge block_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_length <= 16'd16;
    end else begin
      block_length <= cmd_data[15:0];
    end
  end

  // a single flop takes a load enable rather than a gate of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_loaded <= 1'b0;
    end else if (reg_write && sel_control) begin
      weights_loaded <= cmd_data[0];
    end
  end

endmodule
