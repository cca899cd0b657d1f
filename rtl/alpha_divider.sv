module alpha_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               force_zero,
  input  logic signed [31:0] numerator_re,
  input  logic signed [31:0] numerator_im,
  input  logic        [34:0] divisor,
  output logic               alpha_load,
  output logic signed [17:0] alpha_re,
  output logic signed [17:0] alpha_im
);

  logic        [3:0]  steps_left;
  logic               busy_clk;
  logic               setup_clk;
  logic               alpha_clk;
  logic        [34:0] divisor_held;
  logic               zero_held;
  logic               negative_re;
  logic               negative_im;
  logic        [33:0] remainder_re;
  logic        [33:0] remainder_im;
  logic        [17:0] quotient_re;
  logic        [17:0] quotient_im;
  logic        [35:0] steps_re;
  logic        [35:0] steps_im;
  logic        [17:0] rounded_re;
  logic        [17:0] rounded_im;
  logic        [31:0] magnitude_re;
  logic        [31:0] magnitude_im;

  // Two restoring steps in one: bits 35:34 are the two quotient bits, bits 33:0 the new remainder. The
  // second step's subtraction is formed for both outcomes of the first beside it, so the step is one
  // subtraction deep: with the first bit 0 the second subtracts the divisor from the remainder shifted
  // twice, and with the first bit 1 it takes 4r - 3D. Bit 34 of the first difference is the carry that
  // the first step's 34-bit remainder drops, so it flips the sign of 4r - 3D (release 2.0 plan, G3).
  function automatic logic [35:0] divide_steps(input logic [33:0] remainder, input logic [34:0] divisor_value);
    logic [35:0] first;
    logic [35:0] second_low;
    logic [37:0] three_d;
    logic [37:0] second_high;
    logic        bit_high;
    logic        bit_low;
    first = {1'b0, remainder, 1'b0} - {1'b0, divisor_value};
    second_low = {1'b0, remainder[32:0], 2'b00} - {1'b0, divisor_value};
    three_d = {2'b00, divisor_value, 1'b0} + {3'b000, divisor_value};
    second_high = {2'b00, remainder, 2'b00} - three_d;
    bit_high = !first[35];
    if (bit_high) begin
      bit_low = !(second_high[35] ^ first[34]);
      divide_steps = {bit_high, bit_low, bit_low ? second_high[33:0] : {first[32:0], 1'b0}};
    end else begin
      bit_low = !second_low[35];
      divide_steps = {bit_high, bit_low, bit_low ? second_low[33:0] : {remainder[31:0], 2'b00}};
    end
  endfunction

  // nine steps of two quotient bits, then rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      alpha_load <= 1'b0;
    end else begin
      if (start) begin
        steps_left <= 4'd9;
      end else if (steps_left != 4'd0) begin
        steps_left <= steps_left - 4'd1;
      end
      alpha_load <= (steps_left == 4'd1);
    end
  end

  clock_gate u_setup_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_held <= '0;
      zero_held <= 1'b0;
      negative_re <= 1'b0;
      negative_im <= 1'b0;
    end else begin
      divisor_held <= divisor;
      zero_held <= force_zero;
      negative_re <= numerator_re[31];
      negative_im <= numerator_im[31];
    end
  end

  assign magnitude_re = numerator_re[31] ? 32'(-numerator_re) : 32'(numerator_re);
  assign magnitude_im = numerator_im[31] ? 32'(-numerator_im) : 32'(numerator_im);

  assign steps_re = divide_steps(remainder_re, divisor_held);
  assign steps_im = divide_steps(remainder_im, divisor_held);

  // steps_left still counts for a forced zero, so alpha_load keeps its cycle
  clock_gate u_busy_gate (
    .clk        (clk),
    .enable     ((start && !force_zero) || (steps_left != 4'd0 && !zero_held)),
    .test_enable(scan_en),
    .gated_clk  (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_re <= '0;
      remainder_im <= '0;
      quotient_re <= '0;
      quotient_im <= '0;
    end else if (start) begin
      remainder_re <= {2'b00, magnitude_re};
      remainder_im <= {2'b00, magnitude_im};
      quotient_re <= '0;
      quotient_im <= '0;
    end else begin
      remainder_re <= steps_re[33:0];
      remainder_im <= steps_im[33:0];
      quotient_re <= {quotient_re[15:0], steps_re[35:34]};
      quotient_im <= {quotient_im[15:0], steps_im[35:34]};
    end
  end

  // round half away from zero, then apply the sign
  assign rounded_re = 18'(({1'b0, quotient_re} + 19'd1) >> 1);
  assign rounded_im = 18'(({1'b0, quotient_im} + 19'd1) >> 1);

  clock_gate u_alpha_gate (
    .clk        (clk),
    .enable     (alpha_load),
    .test_enable(scan_en),
    .gated_clk  (alpha_clk)
  );

  always_ff @(posedge alpha_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_re <= '0;
      alpha_im <= '0;
    end else if (zero_held) begin
      alpha_re <= '0;
      alpha_im <= '0;
    end else begin
      alpha_re <= negative_re ? -rounded_re : rounded_re;
      alpha_im <= negative_im ? -rounded_im : rounded_im;
    end
  end

endmodule
