module ring_cdc (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic        fifo_core_rst_n,
  output logic        fifo_ring_rst_n,

  input  logic        req_push,
  input  logic [44:0] req_data,
  output logic        req_full,
  output logic        req_ready,
  input  logic        rsp_pop,
  output logic [43:0] rsp_data,
  output logic        rsp_empty,

  input  logic        req_pop,
  output logic [44:0] req_rdata,
  output logic        req_empty,
  input  logic        rsp_push,
  input  logic [43:0] rsp_wdata,
  output logic        rsp_full
);

  logic fifo_rst_n;
  logic core_ready;

  // fifo end resets
  // either reset clears both ends of both FIFOs, and each end leaves reset in its own domain
  assign fifo_rst_n = rst_n & ring_rst_n;

  reset_sync u_fifo_core_reset (
    .clk      (clk),
    .rst_in_n (fifo_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_core_rst_n)
  );

  reset_sync u_fifo_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (fifo_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_ring_rst_n)
  );

  // core side ready
  always_ff @(posedge clk or negedge fifo_core_rst_n) begin
    if (!fifo_core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  sync_2ff u_core_ready_sync (
    .clk  (ring_clk),
    .rst_n(fifo_ring_rst_n),
    .d    (core_ready),
    .q    (req_ready)
  );

  // requests, ring to core
  async_fifo #(
    .WIDTH    (45),
    .ADDR_BITS(3)
  ) u_req_fifo (
    .scan_en (scan_en),
    .wr_clk  (ring_clk),
    .wr_rst_n(fifo_ring_rst_n),
    .wr_push (req_push),
    .wr_data (req_data),
    .wr_full (req_full),
    .rd_clk  (clk),
    .rd_rst_n(fifo_core_rst_n),
    .rd_pop  (req_pop),
    .rd_data (req_rdata),
    .rd_empty(req_empty)
  );

  // responses, core to ring
  async_fifo #(
    .WIDTH    (44),
    .ADDR_BITS(3)
  ) u_rsp_fifo (
    .scan_en (scan_en),
    .wr_clk  (clk),
    .wr_rst_n(fifo_core_rst_n),
    .wr_push (rsp_push),
    .wr_data (rsp_wdata),
    .wr_full (rsp_full),
    .rd_clk  (ring_clk),
    .rd_rst_n(fifo_ring_rst_n),
    .rd_pop  (rsp_pop),
    .rd_data (rsp_data),
    .rd_empty(rsp_empty)
  );

endmodule
