module complex_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [34:0] p_re,
  output logic signed [34:0] p_im
);

  logic               product_valid;
  logic               product_clk;
  logic               sum_clk;
  logic signed [18:0] a_sum;
  logic signed [16:0] b_sum;
  logic signed [16:0] b_difference;
  logic signed [34:0] product_common;
  logic signed [34:0] product_re;
  logic signed [34:0] product_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  // stage 1: three real products, re = common - product_re, im = common + product_im
  assign a_sum = 19'(a_re) + 19'(a_im);
  assign b_sum = 17'(b_re) + 17'(b_im);
  assign b_difference = 17'(b_im) - 17'(b_re);

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_common <= '0;
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_common <= b_re * a_sum;
      product_re <= a_im * b_sum;
      product_im <= a_re * b_difference;
    end
  end

  // stage 2: complex sums
  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= product_common - product_re;
      p_im <= product_common + product_im;
    end
  end

endmodule
