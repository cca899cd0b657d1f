// Reset of the FIFO ends in one clock domain, taken from the reset of its own domain (near) and the reset
// of the other domain (far). The near reset acts at once, as in reset_sync. The far reset is caught by
// catch, which it clears at once, and reaches stage1 and stage2 only at clk edges, so the registers that
// rst_out_n clears see the far reset as a timed edge of this clock and never as an asynchronous clear.
// rst_out_n rises at the third clk edge after both resets and hold_n are high.
module reset_cross (
  input  logic clk,
  input  logic near_rst_n,
  input  logic far_rst_n,
  input  logic hold_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic both_n;
  logic catch_n;
  logic catch;
  logic stage1;
  logic stage2;

  assign both_n = near_rst_n & far_rst_n;
  assign catch_n = both_n & hold_n;

  always_ff @(posedge clk or negedge catch_n) begin
    if (!catch_n) begin
      catch <= 1'b0;
    end else begin
      catch <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge near_rst_n) begin
    if (!near_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= catch;
      stage2 <= stage1;
    end
  end

  // scan needs the raw resets at every flop; a mux cell keeps the bypass glitch-free
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(both_n),
    .S (test_mode),
    .X (rst_out_n)
  );

endmodule
