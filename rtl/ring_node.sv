module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        req_push,
  output logic [44:0] req_data,
  input  logic        req_full,
  input  logic        req_ready,

  output logic        rsp_pop,
  input  logic [43:0] rsp_data,
  input  logic        rsp_empty
);

  localparam logic [1:0] OP_RESPONSE = 2'b10;
  localparam logic [1:0] OP_REFUSED = 2'b11;

  logic [1:0]  hop;
  logic [1:0]  hop_down;
  logic [1:0]  hop_up;
  logic        is_request;
  logic        for_node;
  logic        take;
  logic        free_slot;
  logic        send_response;

  logic        held_valid;
  logic [43:0] held_data;
  logic        held_clk;

  logic        out_valid_next;
  logic [47:0] out_data_next;

  // slot decode
  assign hop = ring_in_data[47:46];
  assign hop_down = hop - 2'd1;
  assign hop_up = (hop == 2'd3) ? 2'd3 : hop + 2'd1;
  assign is_request = ring_in_valid && !ring_in_data[45];
  assign for_node = is_request && (hop == 2'd0);
  assign take = for_node && req_ready && !req_full;
  assign free_slot = !ring_in_valid || take;
  assign send_response = free_slot && held_valid;

  // request fifo write
  assign req_push = take;
  assign req_data = {ring_in_data[44], ring_in_data[43:0]};

  // held response
  assign rsp_pop = !rsp_empty && (!held_valid || send_response);

  always_ff @(posedge ring_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      held_valid <= 1'b0;
    end else if (rsp_pop) begin
      held_valid <= 1'b1;
    end else if (send_response) begin
      held_valid <= 1'b0;
    end
  end

  clock_gate u_held_gate (
    .clk        (ring_clk),
    .enable     (rsp_pop),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= rsp_data;
    end
  end

  // next slot
  always_comb begin
    out_valid_next = send_response || (ring_in_valid && !take);
    if (send_response) begin
      out_data_next = {2'd0, OP_RESPONSE, held_data};
    end else if (free_slot) begin
      out_data_next = '0;
    end else if (for_node) begin
      out_data_next = {2'd0, OP_REFUSED, ring_in_data[43:0]};
    end else if (is_request) begin
      out_data_next = {hop_down, ring_in_data[45:0]};
    end else begin
      out_data_next = {hop_up, ring_in_data[45:0]};
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data <= out_data_next;
    end
  end

endmodule
