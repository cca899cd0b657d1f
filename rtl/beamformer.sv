module beamformer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s1_valid,
  input  logic [71:0]  s1_data,
  input  logic [7:0]   s1_channel,
  input  logic         s1_sync,
  input  logic         s1_burst_start,
  input  logic [191:0] w_weights,
  input  logic [1:0]   w_shift,
  input  logic         w_valid,
  output logic         s2_burst_start,
  output logic [7:0]   s2_channel,
  output logic         beam_valid,
  output logic [31:0]  beam_data,
  output logic [7:0]   beam_channel,
  output logic         beam_sync
);

  logic        s2_valid;
  logic        s2_sync;

  logic        s3_valid;
  logic [7:0]  s3_channel;
  logic        s3_sync;

  logic        s4_valid;
  logic [7:0]  s4_channel;
  logic        s4_sync;

  logic        s5_valid;
  logic [63:0] s5_data;
  logic [7:0]  s5_channel;
  logic        s5_sync;

  logic signed [18:0] s6_sum_re [2];
  logic signed [18:0] s6_sum_im [2];
  logic        s6_valid;
  logic        s6_keep;
  logic [1:0]  s6_shift;
  logic [7:0]  s6_channel;
  logic        s6_sync;

  logic signed [11:0] weight_re [8];
  logic signed [11:0] weight_im [8];
  logic signed [3:0]  sample_re [8];
  logic signed [3:0]  sample_im [8];
  logic signed [16:0] product_re [8];
  logic signed [16:0] product_im [8];
  logic signed [18:0] group_re [2];
  logic signed [18:0] group_im [2];

  logic signed [19:0] total_re;
  logic signed [19:0] total_im;
  logic signed [15:0] beam_re;
  logic signed [15:0] beam_im;

  // v = acc << s, then (v + 2) >>> 2 saturated to 16 bits
  function automatic logic signed [15:0] beam_scale(input logic signed [19:0] total, input logic [1:0] shift);
    logic signed [22:0] shifted;
    logic signed [20:0] rounded;
    shifted = 23'(total) <<< shift;
    rounded = 21'((shifted + 23'sd2) >>> 2);
    if (rounded > 21'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -21'sd32768) begin
      return 16'sh8000;
    end else begin
      return 16'(rounded);
    end
  endfunction

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sync <= 1'b0;
      s2_burst_start <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_sync <= s1_sync;
      s2_burst_start <= s1_burst_start;
    end
  end

  // delay to the weight register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_sync <= 1'b0;
      s4_valid <= 1'b0;
      s4_sync <= 1'b0;
      s5_valid <= 1'b0;
      s5_sync <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_sync <= s2_sync;
      s4_valid <= s3_valid;
      s4_sync <= s3_sync;
      s5_valid <= s4_valid;
      s5_sync <= s4_sync;
    end
  end

  // sample delay
  // The samples are written in turn into three slots, each on its own gated clock, instead of
  // being shifted through s2 to s4. The slot that is written in a cycle still holds the sample
  // of three cycles before, which goes on to s5_data.
  logic [2:0]  slot_turn;
  logic [63:0] slot_data [3];
  logic [63:0] slot_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_turn <= 3'b001;
    end else begin
      slot_turn <= {slot_turn[1:0], slot_turn[2]};
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] sample;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_turn[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
      end else begin
        sample <= s1_data[63:0];
      end
    end

    assign slot_data[slot] = sample;
  end

  always_comb begin
    slot_oldest = '0;
    for (int slot = 0; slot < 3; slot++) begin
      slot_oldest = slot_oldest | ({64{slot_turn[slot]}} & slot_data[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_data <= '0;
    end else begin
      s5_data <= slot_oldest;
    end
  end

  // channel stages
  // The channel changes at most once per burst, so each stage is loaded only when its input
  // differs from it, which leaves every value as a plain shift would.
  logic [7:0] beam_channel_next;
  logic       s2_channel_clk;
  logic       s3_channel_clk;
  logic       s4_channel_clk;
  logic       s5_channel_clk;
  logic       s6_channel_clk;
  logic       beam_channel_clk;

  assign beam_channel_next = s6_valid ? s6_channel : 8'd0;

  clock_gate u_s2_channel_gate (
    .clk        (clk),
    .enable     (s1_channel != s2_channel),
    .test_enable(scan_en),
    .gated_clk  (s2_channel_clk)
  );

  always_ff @(posedge s2_channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_channel <= '0;
    end else begin
      s2_channel <= s1_channel;
    end
  end

  clock_gate u_s3_channel_gate (
    .clk        (clk),
    .enable     (s2_channel != s3_channel),
    .test_enable(scan_en),
    .gated_clk  (s3_channel_clk)
  );

  always_ff @(posedge s3_channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_channel <= '0;
    end else begin
      s3_channel <= s2_channel;
    end
  end

  clock_gate u_s4_channel_gate (
    .clk        (clk),
    .enable     (s3_channel != s4_channel),
    .test_enable(scan_en),
    .gated_clk  (s4_channel_clk)
  );

  always_ff @(posedge s4_channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_channel <= '0;
    end else begin
      s4_channel <= s3_channel;
    end
  end

  clock_gate u_s5_channel_gate (
    .clk        (clk),
    .enable     (s4_channel != s5_channel),
    .test_enable(scan_en),
    .gated_clk  (s5_channel_clk)
  );

  always_ff @(posedge s5_channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_channel <= '0;
    end else begin
      s5_channel <= s4_channel;
    end
  end

  clock_gate u_s6_channel_gate (
    .clk        (clk),
    .enable     (s5_channel != s6_channel),
    .test_enable(scan_en),
    .gated_clk  (s6_channel_clk)
  );

  always_ff @(posedge s6_channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_channel <= '0;
    end else begin
      s6_channel <= s5_channel;
    end
  end

  clock_gate u_beam_channel_gate (
    .clk        (clk),
    .enable     (beam_channel_next != beam_channel),
    .test_enable(scan_en),
    .gated_clk  (beam_channel_clk)
  );

  always_ff @(posedge beam_channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_channel <= '0;
    end else begin
      beam_channel <= beam_channel_next;
    end
  end

  // conj(w) * x per element
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      weight_re[e] = w_weights[24*e+12 +: 12];
      weight_im[e] = w_weights[24*e +: 12];
      sample_re[e] = s5_data[8*e+4 +: 4];
      sample_im[e] = s5_data[8*e +: 4];
      product_re[e] = 17'(weight_re[e] * sample_re[e]) + 17'(weight_im[e] * sample_im[e]);
      product_im[e] = 17'(weight_re[e] * sample_im[e]) - 17'(weight_im[e] * sample_re[e]);
    end
  end

  // partial sums of four elements
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_re[g] = 19'(product_re[4*g]) + 19'(product_re[4*g+1]) + 19'(product_re[4*g+2]) + 19'(product_re[4*g+3]);
      group_im[g] = 19'(product_im[4*g]) + 19'(product_im[4*g+1]) + 19'(product_im[4*g+2]) + 19'(product_im[4*g+3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_sum_re[0] <= '0;
      s6_sum_re[1] <= '0;
      s6_sum_im[0] <= '0;
      s6_sum_im[1] <= '0;
      s6_valid <= 1'b0;
      s6_keep <= 1'b0;
      s6_shift <= '0;
      s6_sync <= 1'b0;
    end else begin
      s6_sum_re[0] <= group_re[0];
      s6_sum_re[1] <= group_re[1];
      s6_sum_im[0] <= group_im[0];
      s6_sum_im[1] <= group_im[1];
      s6_valid <= s5_valid;
      s6_keep <= s5_valid & w_valid;
      s6_shift <= w_shift;
      s6_sync <= s5_sync;
    end
  end

  // final sum, shift, rounding and saturation
  assign total_re = 20'(s6_sum_re[0]) + 20'(s6_sum_re[1]);
  assign total_im = 20'(s6_sum_im[0]) + 20'(s6_sum_im[1]);
  assign beam_re = beam_scale(total_re, s6_shift);
  assign beam_im = beam_scale(total_im, s6_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_data <= '0;
      beam_sync <= 1'b0;
    end else begin
      beam_valid <= s6_valid;
      beam_data <= s6_keep ? {beam_re, beam_im} : 32'd0;
      beam_sync <= s6_valid & s6_sync;
    end
  end

endmodule
