module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        core_catch,
  input  logic        test_mode,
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
  logic        closed_valid_next;
  logic [47:0] closed_data_next;

  logic        open_valid;
  logic [47:0] open_data;
  logic        closed_valid;
  logic [47:0] closed_data;
  logic        core_up;
  logic        core_up_last;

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
  // Responses are popped only while the core-ready flag has crossed, because after a ring reset with clk
  // stopped the core end of the response FIFO is reset only when clk runs again.
  assign rsp_pop = req_ready && !rsp_empty && (!held_valid || send_response);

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

  // the next slot as sent while the core side is in reset: no request is taken and no response is sent
  always_comb begin
    closed_valid_next = ring_in_valid;
    if (!ring_in_valid) begin
      closed_data_next = '0;
    end else if (for_node) begin
      closed_data_next = {2'd0, OP_REFUSED, ring_in_data[43:0]};
    end else if (is_request) begin
      closed_data_next = {hop_down, ring_in_data[45:0]};
    end else begin
      closed_data_next = {hop_up, ring_in_data[45:0]};
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_data <= '0;
      closed_valid <= 1'b0;
      closed_data <= '0;
    end else begin
      open_valid <= out_valid_next;
      open_data <= out_data_next;
      closed_valid <= closed_valid_next;
      closed_data <= closed_data_next;
    end
  end

  // A core reset reaches the FIFO ends, the held response and req_ready only at the second ring_clk edge
  // after rst_n falls (ring_cdc). The word sent as in reset is chosen from the first edge after the fall
  // for two edges, and for as long as the reset lasts, after which the open word is the same. core_up
  // samples the core reset and drives only the output multiplexer, so the word leaves whole and has most
  // of the ring period to settle.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      core_up_last <= 1'b0;
    end else begin
      core_up <= core_catch;
      core_up_last <= core_up;
    end
  end

  assign ring_out_valid = ((core_up & core_up_last) | test_mode) ? open_valid : closed_valid;
  assign ring_out_data = ((core_up & core_up_last) | test_mode) ? open_data : closed_data;

endmodule
