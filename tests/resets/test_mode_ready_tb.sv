`timescale 1ns/1ps

// In test mode rst_n clears every flop through the synchronizer bypasses, the core-ready flag among them.
// With clk stopped the flag cannot be set again, so after an rst_n pulse every request for the block must
// be refused until clk runs.
module test_mode_ready_tb;

  localparam realtime RING_HALF_NS = 20.0;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_REFUSED = 2'b11;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h800;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         test_mode;
  logic         beam_valid;
  logic         beam_sync;
  logic [31:0]  beam_data;
  logic [7:0]   beam_channel;
  logic [144:0] thru_out;
  logic [7:0]   scan_out;

  galangal_rfi dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .snap_valid    (1'b0),
    .snap_sync     (1'b0),
    .snap_data     (72'd0),
    .snap_channel  (8'd0),
    .thru_in       (145'd0),
    .beam_valid    (beam_valid),
    .beam_sync     (beam_sync),
    .beam_data     (beam_data),
    .beam_channel  (beam_channel),
    .thru_out      (thru_out),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clocks
  real clk_period;
  bit  clk_hold;

  initial begin
    string text;
    clk = 1'b0;
    clk_hold = 1'b0;
    clk_period = 7.143;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    forever begin
      #(clk_period / 2.0);
      if (!clk_hold || clk)
        clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  int errors;
  int refused;
  int taken;

  // one hop-0 read per ring edge, sampled 1 ns before the next edge
  task automatic ring_edges(int count, bit expect_refused, string phase);
    for (int k = 1; k <= count; k++) begin
      @(posedge ring_clk);
      #2;
      ring_in_valid = 1'b1;
      ring_in_data = {2'd0, OP_READ, THRESHOLD_ADDRESS, 32'(k)};
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      #(2.0 * RING_HALF_NS - 2.0);
      if (ring_out_valid === 1'b1 && ring_out_data[47:44] === {2'd0, OP_REFUSED}) begin
        refused++;
      end else begin
        taken++;
        if (expect_refused) begin
          errors++;
          $display("TESTMODEREADY FAIL %s, request %0d: saw valid %b word %h, expected the refused word", phase, k,
                   ring_out_valid, ring_out_data);
        end
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    errors = 0;
    #97;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);

    // requests are taken in test mode while clk runs
    test_mode = 1'b1;
    repeat (4) @(posedge ring_clk);
    refused = 0;
    taken = 0;
    ring_edges(4, 1'b0, "test mode, clk running");
    if (taken == 0) begin
      errors++;
      $display("TESTMODEREADY FAIL no request taken with clk running, so the case tells nothing");
    end
    repeat (12) @(posedge ring_clk);

    // clk stopped, then an rst_n pulse between two ring edges
    @(negedge clk);
    clk_hold = 1'b1;
    repeat (2) @(posedge ring_clk);
    #13;
    rst_n = 1'b0;
    #5;
    rst_n = 1'b1;
    refused = 0;
    taken = 0;
    ring_edges(6, 1'b1, "test mode, clk stopped after an rst_n pulse");
    $display("test_mode_ready: clk stopped, %0d refused, %0d taken", refused, taken);

    clk_hold = 1'b0;
    repeat (12) @(posedge ring_clk);
    if (errors > 0)
      $display("TESTMODEREADY FAIL");
    else
      $display("TESTMODEREADY PASS");
    $finish;
  end

endmodule
