module ring_cdc (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic        fifo_core_rst_n,
  output logic        fifo_ring_rst_n,
  input  logic        core_rst_n,
  output logic        core_catch,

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
  logic core_ready_rst_n;
  logic core_ready_in_n;
  logic core_hold_n;
  logic ring_reset_done;
  logic ring_test_rst_n;
  logic ready_stage1;
  logic ready_stage2;

  // FIFO end resets
  // Either reset reaches each end only at its own clock's edges, through reset_cross. At the core end the
  // executor drives the nominal macros, which keep their contents through both resets, so no reset may
  // start, stop or change an access between two clk edges. At the ring end the request FIFO's words, which
  // only the core end's reset clears, are written from the ring end's pointer and req_ready, and none of
  // these may change asynchronously to ring_clk.
  assign fifo_rst_n = rst_n & ring_rst_n;

  // the synchronizers' flops of both ends have a reset of their own only in test
  sg13g2_mux2_1 u_ring_test_reset (
    .A0(1'b1),
    .A1(fifo_rst_n),
    .S (test_mode),
    .X (ring_test_rst_n)
  );

  reset_cross u_fifo_ring_reset (
    .clk       (ring_clk),
    .near_rst_n(ring_test_rst_n),
    .far_rst_n (fifo_rst_n),
    .hold_n    (1'b1),
    .test_mode (test_mode),
    .rst_out_n (fifo_ring_rst_n)
  );

  // ring end reset since the last reset
  // The ring end keeps its pointers until its own reset at the second ring_clk edge, and a request taken
  // at the first two edges after rst_n falls, which the ring stage already refuses, is dropped only by
  // that reset. The core end therefore leaves reset, and the core-ready flag rises, only once this flag
  // shows the ring end's reset. With clk stopped the ring end's reset is over before the core end runs
  // again. In test the ring end's reset bypasses its synchronizer, so the flag is held at 1.
  always_ff @(posedge ring_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      ring_reset_done <= 1'b0;
    end else begin
      ring_reset_done <= ring_reset_done | ~fifo_ring_rst_n | test_mode;
    end
  end

  assign core_hold_n = ring_reset_done | test_mode;

  reset_cross u_fifo_core_reset (
    .clk       (clk),
    .near_rst_n(ring_test_rst_n),
    .far_rst_n (fifo_rst_n),
    .hold_n    (core_hold_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_core_rst_n)
  );

  // core side ready
  // Either reset clears the flag at once, also with clk stopped, and it is set at the edge at which the
  // core ends of the FIFOs leave reset. Only the ring side's synchronizer reads it.
  assign core_ready_in_n = fifo_rst_n & core_hold_n;

  reset_sync u_core_ready_reset (
    .clk      (clk),
    .rst_in_n (core_ready_in_n),
    .test_mode(test_mode),
    .rst_out_n(core_ready_rst_n)
  );

  always_ff @(posedge clk or negedge core_ready_rst_n) begin
    if (!core_ready_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // core reset seen on the ring side
  // Cleared at once by either reset and set at the next ring_clk edge, it tells the ring stage that a core
  // reset has come since the last edge (u_ring.core_up).
  always_ff @(posedge ring_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      core_catch <= 1'b0;
    end else begin
      core_catch <= 1'b1;
    end
  end

  // The core-ready flag crosses in two ring_clk flops. The first follows the flag alone, and the second is
  // cleared with the ring end, so a request is taken no earlier than the second ring_clk edge after the
  // ring end leaves reset.
  always_ff @(posedge ring_clk or negedge ring_test_rst_n) begin
    if (!ring_test_rst_n) begin
      ready_stage1 <= 1'b0;
    end else begin
      ready_stage1 <= core_ready;
    end
  end

  always_ff @(posedge ring_clk or negedge fifo_ring_rst_n) begin
    if (!fifo_ring_rst_n) begin
      ready_stage2 <= 1'b0;
    end else begin
      ready_stage2 <= ready_stage1;
    end
  end

  assign req_ready = ready_stage2;

  // requests, ring to core
  async_fifo #(
    .WIDTH    (45),
    .ADDR_BITS(3)
  ) u_req_fifo (
    .scan_en (scan_en),
    .store_rst_n(fifo_core_rst_n),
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
  // The words are written on clk from the executor and the status registers and read only by the ring end,
  // so they take the core reset at once, like the status registers whose values they hold.
  async_fifo #(
    .WIDTH    (44),
    .ADDR_BITS(3)
  ) u_rsp_fifo (
    .scan_en (scan_en),
    .store_rst_n(core_rst_n),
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
