module update_engine #(
  parameter int ENGINE_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         nom_rst_n,
  input  logic         scan_en,
  input  logic         dump_valid,
  input  logic [3:0]   dump_index,
  input  logic [7:0]   dump_channel,
  input  logic [63:0]  dump_data,
  input  logic [31:0]  threshold,
  input  logic         weights_loaded,
  output logic         nom_rd_en,
  output logic [8:0]   nom_rd_addr,
  input  logic [63:0]  nom_rd_data0,
  input  logic [63:0]  nom_rd_data1,
  output logic         upd_valid,
  output logic [7:0]   upd_channel,
  output logic [255:0] upd_data,
  output logic         bypass_done
);

  // lanes 0 to PRODUCT_LANES-1 form N and D, the last lane forms alpha*c
  localparam int PRODUCT_LANES = ENGINE_LANES - 1;
  localparam int PRODUCT_CYCLES = 16 / PRODUCT_LANES;
  localparam int SUM_LANE = PRODUCT_LANES - 1;
  localparam int UPDATE_LANE = ENGINE_LANES - 1;

  // the nominal words arrive just before the first D product needs them, which keeps
  // their double-buffered entries alive for under 32 cycles
  localparam logic [3:0] NOMINAL_WAIT = (PRODUCT_LANES == 1) ? 4'd15 : 4'd7;

  // dump input register
  logic               in_valid;
  logic               in_clk;
  logic        [3:0]  in_index;
  logic signed [31:0] in_re;
  logic signed [31:0] in_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dump_valid;
    end
  end

  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (dump_valid),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index <= '0;
      in_re <= '0;
      in_im <= '0;
    end else begin
      in_index <= dump_index;
      in_re <= dump_data[63:32];
      in_im <= dump_data[31:0];
    end
  end

  // dump context, buffer slot by dump parity
  logic       dump_start;
  logic       context_clk;
  logic [7:0] dump_channel_held;
  logic       dump_slot;

  assign dump_start = dump_valid && (dump_index == 4'd0);

  clock_gate u_context_gate (
    .clk        (clk),
    .enable     (dump_start),
    .test_enable(scan_en),
    .gated_clk  (context_clk)
  );

  // the nominal reads' address, which the core reset clears only at a clk edge (nom_rst_n)
  always_ff @(posedge context_clk or negedge nom_rst_n) begin
    if (!nom_rst_n) begin
      dump_channel_held <= '0;
    end else begin
      dump_channel_held <= dump_channel;
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_slot <= 1'b0;
    end else begin
      dump_slot <= ~dump_slot;
    end
  end

  // nominal weight reads
  logic [3:0] nominal_timer;
  logic       nominal_word;
  logic       request_valid [2];
  logic       request_word [2];
  logic       request_slot [2];
  logic       loaded_clk;
  logic       nominal_loaded;

  // The registers that drive the nominal macros take the core reset at clk edges (nom_rst_n), so that it
  // never starts, stops or changes a read between two edges. nominal_timer is the first register behind
  // the dump start, and nom_rd_en and nominal_word follow it a cycle later.
  always_ff @(posedge clk or negedge nom_rst_n) begin
    if (!nom_rst_n) begin
      nominal_timer <= '0;
      nom_rd_en <= 1'b0;
      nominal_word <= 1'b0;
    end else begin
      if (dump_start) begin
        nominal_timer <= NOMINAL_WAIT;
      end else if (nominal_timer != 4'd0) begin
        nominal_timer <= nominal_timer - 4'd1;
      end
      nom_rd_en <= (nominal_timer == 4'd2) || (nominal_timer == 4'd1);
      nominal_word <= (nominal_timer == 4'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid[0] <= 1'b0;
      request_word[0] <= 1'b0;
      request_slot[0] <= 1'b0;
      request_valid[1] <= 1'b0;
      request_word[1] <= 1'b0;
      request_slot[1] <= 1'b0;
    end else begin
      request_valid[0] <= nom_rd_en;
      request_word[0] <= nominal_word;
      request_slot[0] <= dump_slot;
      request_valid[1] <= request_valid[0];
      request_word[1] <= request_word[0];
      request_slot[1] <= request_slot[0];
    end
  end

  assign nom_rd_addr = {dump_channel_held, nominal_word};

  clock_gate u_loaded_gate (
    .clk        (clk),
    .enable     (nom_rd_en && !nominal_word),
    .test_enable(scan_en),
    .gated_clk  (loaded_clk)
  );

  always_ff @(posedge loaded_clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal_loaded <= 1'b0;
    end else begin
      nominal_loaded <= weights_loaded;
    end
  end

  // nominal weight store, two slots of eight elements
  logic signed [11:0] weight_re [2][8];
  logic signed [11:0] weight_im [2][8];

  for (genvar slot = 0; slot < 2; slot++) begin : g_weight_slot
    for (genvar word = 0; word < 2; word++) begin : g_weight_word
      logic weight_clk;

      clock_gate u_weight_gate (
        .clk        (clk),
        .enable     (request_valid[1] && (request_word[1] == word[0]) && (request_slot[1] == slot[0])),
        .test_enable(scan_en),
        .gated_clk  (weight_clk)
      );

      logic signed [11:0] even_re;
      logic signed [11:0] even_im;
      logic signed [11:0] odd_re;
      logic signed [11:0] odd_im;
      logic signed [11:0] upper_even_re;
      logic signed [11:0] upper_even_im;
      logic signed [11:0] upper_odd_re;
      logic signed [11:0] upper_odd_im;

      always_ff @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
          even_re <= '0;
          even_im <= '0;
          odd_re <= '0;
          odd_im <= '0;
          upper_even_re <= '0;
          upper_even_im <= '0;
          upper_odd_re <= '0;
          upper_odd_im <= '0;
        end else begin
          even_re <= nom_rd_data0[23:12];
          even_im <= nom_rd_data0[11:0];
          odd_re <= nom_rd_data0[47:36];
          odd_im <= nom_rd_data0[35:24];
          upper_even_re <= nom_rd_data1[23:12];
          upper_even_im <= nom_rd_data1[11:0];
          upper_odd_re <= nom_rd_data1[47:36];
          upper_odd_im <= nom_rd_data1[35:24];
        end
      end

      assign weight_re[slot][2*word] = even_re;
      assign weight_im[slot][2*word] = even_im;
      assign weight_re[slot][2*word+1] = odd_re;
      assign weight_im[slot][2*word+1] = odd_im;
      assign weight_re[slot][2*word+4] = upper_even_re;
      assign weight_im[slot][2*word+4] = upper_even_im;
      assign weight_re[slot][2*word+5] = upper_odd_re;
      assign weight_im[slot][2*word+5] = upper_odd_im;
    end
  end

  // raw sums
  logic signed [31:0] raw_re [8];
  logic signed [31:0] raw_im [8];

  for (genvar element = 0; element < 8; element++) begin : g_raw
    logic raw_clk;

    clock_gate u_raw_gate (
      .clk        (clk),
      .enable     (in_valid && (in_index == 4'(element))),
      .test_enable(scan_en),
      .gated_clk  (raw_clk)
    );

    logic signed [31:0] stored_re;
    logic signed [31:0] stored_im;

    always_ff @(posedge raw_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_re <= '0;
        stored_im <= '0;
      end else begin
        stored_re <= in_re;
        stored_im <= in_im;
      end
    end

    assign raw_re[element] = stored_re;
    assign raw_im[element] = stored_im;
  end

  // magnitude OR over the sixteen components
  logic        [31:0] magnitude_re;
  logic        [31:0] magnitude_im;
  logic        [31:0] magnitude_or;
  logic               magnitude_clk;

  assign magnitude_re = in_re[31] ? 32'(-in_re) : 32'(in_re);
  assign magnitude_im = in_im[31] ? 32'(-in_im) : 32'(in_im);

  clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (in_valid && !in_index[3]),
    .test_enable(scan_en),
    .gated_clk  (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_or <= '0;
    end else if (in_index == 4'd0) begin
      magnitude_or <= magnitude_re | magnitude_im;
    end else begin
      magnitude_or <= magnitude_or | magnitude_re | magnitude_im;
    end
  end

  // leading one and bypass decision, with the power word in the input register
  logic       normalize_start;
  logic [4:0] leading_one;
  logic       normalize_clk;
  logic [4:0] normalize_shift;
  logic [7:0] normalize_channel;
  logic       normalize_slot;
  logic       normalize_bypass;

  assign normalize_start = in_valid && (in_index == 4'd8);

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude_or[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  clock_gate u_normalize_gate (
    .clk        (clk),
    .enable     (normalize_start),
    .test_enable(scan_en),
    .gated_clk  (normalize_clk)
  );

  always_ff @(posedge normalize_clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_shift <= '0;
      normalize_channel <= '0;
      normalize_slot <= 1'b0;
      normalize_bypass <= 1'b0;
    end else begin
      normalize_shift <= leading_one;
      normalize_channel <= dump_channel_held;
      normalize_slot <= dump_slot;
      normalize_bypass <= (unsigned'(in_im) < threshold) || (magnitude_or == 32'd0);
    end
  end

  // normalization, one element per cycle: c = (C << 14) >>> L
  logic               normalize_busy;
  logic        [2:0]  normalize_count;
  logic signed [45:0] scaled_re;
  logic signed [45:0] scaled_im;
  logic signed [15:0] normalized_re;
  logic signed [15:0] normalized_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_busy <= 1'b0;
      normalize_count <= '0;
    end else if (normalize_start) begin
      normalize_busy <= 1'b1;
      normalize_count <= '0;
    end else if (normalize_busy) begin
      normalize_busy <= (normalize_count != 3'd7);
      normalize_count <= normalize_count + 3'd1;
    end
  end

  assign scaled_re = {raw_re[normalize_count], 14'd0};
  assign scaled_im = {raw_im[normalize_count], 14'd0};
  assign normalized_re = 16'(scaled_re >>> normalize_shift);
  assign normalized_im = 16'(scaled_im >>> normalize_shift);

  // normalized signature store, two slots of eight elements. An entry is read for the last
  // time 31 cycles after it is written, so the dump after next can reuse the slot.
  logic signed [15:0] signature_re [2][8];
  logic signed [15:0] signature_im [2][8];

  for (genvar slot = 0; slot < 2; slot++) begin : g_signature_slot
    for (genvar element = 0; element < 8; element++) begin : g_signature
      logic signature_clk;

      clock_gate u_signature_gate (
        .clk        (clk),
        .enable     (normalize_busy && (normalize_count == 3'(element)) && (normalize_slot == slot[0])),
        .test_enable(scan_en),
        .gated_clk  (signature_clk)
      );

      logic signed [15:0] stored_re;
      logic signed [15:0] stored_im;

      always_ff @(posedge signature_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_re <= '0;
          stored_im <= '0;
        end else begin
          stored_re <= normalized_re;
          stored_im <= normalized_im;
        end
      end

      assign signature_re[slot][element] = stored_re;
      assign signature_im[slot][element] = stored_im;
    end
  end

  // lanes
  logic               lane_valid [ENGINE_LANES];
  logic signed [17:0] lane_a_re [ENGINE_LANES];
  logic signed [17:0] lane_a_im [ENGINE_LANES];
  logic signed [15:0] lane_b_re [ENGINE_LANES];
  logic signed [15:0] lane_b_im [ENGINE_LANES];
  logic signed [34:0] lane_p_re [ENGINE_LANES];
  logic signed [34:0] lane_p_im [ENGINE_LANES];

  for (genvar lane = 0; lane < ENGINE_LANES; lane++) begin : g_lane
    complex_lane u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .in_valid(lane_valid[lane]),
      .a_re    (lane_a_re[lane]),
      .a_im    (lane_a_im[lane]),
      .b_re    (lane_b_re[lane]),
      .b_im    (lane_b_im[lane]),
      .p_re    (lane_p_re[lane]),
      .p_im    (lane_p_im[lane])
    );
  end

  // N = sum conj(c)*c and D = sum conj(c)*W
  logic               product_start;
  logic               product_busy;
  logic        [3:0]  product_count;
  logic        [2:0]  product_element;
  logic               product_for_n;
  logic               product_for_d;
  logic               product_clk;
  logic        [7:0]  product_channel;
  logic               product_slot;
  logic               product_bypass;
  logic signed [15:0] product_c_re;
  logic signed [15:0] product_c_im;
  logic signed [15:0] product_w_re;
  logic signed [15:0] product_w_im;

  assign product_start = normalize_busy && (normalize_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_busy <= 1'b0;
      product_count <= '0;
    end else if (product_start) begin
      product_busy <= 1'b1;
      product_count <= '0;
    end else if (product_busy) begin
      product_busy <= (product_count != 4'(PRODUCT_CYCLES - 1));
      product_count <= product_count + 4'd1;
    end
  end

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_start),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_channel <= '0;
      product_slot <= 1'b0;
      product_bypass <= 1'b0;
    end else begin
      product_channel <= normalize_channel;
      product_slot <= normalize_slot;
      product_bypass <= normalize_bypass;
    end
  end

  assign product_element = product_count[2:0];
  assign product_for_n = (PRODUCT_LANES > 1) || !product_count[3];
  assign product_for_d = (PRODUCT_LANES > 1) || product_count[3];
  assign product_c_re = signature_re[product_slot][product_element];
  assign product_c_im = signature_im[product_slot][product_element];
  assign product_w_re = 16'(weight_re[product_slot][product_element]);
  assign product_w_im = 16'(weight_im[product_slot][product_element]);

  // operand registers
  logic               operand_clk;
  logic signed [17:0] operand_conj_re;
  logic signed [17:0] operand_conj_im;
  logic signed [15:0] operand_first_re;
  logic signed [15:0] operand_first_im;
  logic signed [15:0] operand_second_re;
  logic signed [15:0] operand_second_im;

  // A bypassed dump forces alpha to zero, so its N and D products are not formed. The
  // counter and tag_valid still run, which keeps every later step on its cycle.
  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (product_busy && !product_bypass),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_conj_re <= '0;
      operand_conj_im <= '0;
      operand_first_re <= '0;
      operand_first_im <= '0;
    end else begin
      operand_conj_re <= 18'(product_c_re);
      operand_conj_im <= -18'(product_c_im);
      operand_first_re <= product_for_n ? product_c_re : product_w_re;
      operand_first_im <= product_for_n ? product_c_im : product_w_im;
    end
  end

  if (PRODUCT_LANES > 1) begin : g_second_operand
    always_ff @(posedge operand_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_second_re <= '0;
        operand_second_im <= '0;
      end else begin
        operand_second_re <= product_w_re;
        operand_second_im <= product_w_im;
      end
    end
  end else begin : g_no_second_operand
    assign operand_second_re = '0;
    assign operand_second_im = '0;
  end

  for (genvar lane = 0; lane < PRODUCT_LANES; lane++) begin : g_product_lane
    assign lane_a_re[lane] = operand_conj_re;
    assign lane_a_im[lane] = operand_conj_im;
    assign lane_b_re[lane] = (lane == 0) ? operand_first_re : operand_second_re;
    assign lane_b_im[lane] = (lane == 0) ? operand_first_im : operand_second_im;
  end

  // product tags, aligned with the lane stages
  logic tag_valid [3];
  logic tag_work [3];
  logic tag_for_n [3];
  logic tag_for_d [3];
  logic tag_first [3];
  logic tag_last [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_valid[stage] <= 1'b0;
        tag_work[stage] <= 1'b0;
        tag_for_n[stage] <= 1'b0;
        tag_for_d[stage] <= 1'b0;
        tag_first[stage] <= 1'b0;
        tag_last[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= product_busy;
      tag_work[0] <= product_busy && !product_bypass;
      tag_for_n[0] <= product_for_n;
      tag_for_d[0] <= product_for_d;
      tag_first[0] <= (product_element == 3'd0);
      tag_last[0] <= (product_element == 3'd7);
      for (int stage = 1; stage < 3; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
        tag_work[stage] <= tag_work[stage-1];
        tag_for_n[stage] <= tag_for_n[stage-1];
        tag_for_d[stage] <= tag_for_d[stage-1];
        tag_first[stage] <= tag_first[stage-1];
        tag_last[stage] <= tag_last[stage-1];
      end
    end
  end

  for (genvar lane = 0; lane < PRODUCT_LANES; lane++) begin : g_product_valid
    assign lane_valid[lane] = tag_work[0];
  end

  // context of the sums, taken at the last issue
  logic       sum_context_clk;
  logic [7:0] sum_channel;
  logic       sum_slot;
  logic       sum_bypass;

  clock_gate u_sum_context_gate (
    .clk        (clk),
    .enable     (product_busy && (product_count == 4'(PRODUCT_CYCLES - 1))),
    .test_enable(scan_en),
    .gated_clk  (sum_context_clk)
  );

  always_ff @(posedge sum_context_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_channel <= '0;
      sum_slot <= 1'b0;
      sum_bypass <= 1'b0;
    end else begin
      sum_channel <= product_channel;
      sum_slot <= product_slot;
      sum_bypass <= product_bypass;
    end
  end

  // accumulation of N and D
  logic               n_sum_clk;
  logic               d_sum_clk;
  logic        [34:0] n_sum;
  logic signed [31:0] d_sum_re;
  logic signed [31:0] d_sum_im;
  logic               sums_done;

  clock_gate u_n_sum_gate (
    .clk        (clk),
    .enable     (tag_work[2] && tag_for_n[2]),
    .test_enable(scan_en),
    .gated_clk  (n_sum_clk)
  );

  always_ff @(posedge n_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      n_sum <= '0;
    end else if (tag_first[2]) begin
      n_sum <= lane_p_re[0];
    end else begin
      n_sum <= n_sum + lane_p_re[0];
    end
  end

  clock_gate u_d_sum_gate (
    .clk        (clk),
    .enable     (tag_work[2] && tag_for_d[2]),
    .test_enable(scan_en),
    .gated_clk  (d_sum_clk)
  );

  always_ff @(posedge d_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_sum_re <= '0;
      d_sum_im <= '0;
    end else if (tag_first[2]) begin
      d_sum_re <= lane_p_re[SUM_LANE][31:0];
      d_sum_im <= lane_p_im[SUM_LANE][31:0];
    end else begin
      d_sum_re <= d_sum_re + lane_p_re[SUM_LANE][31:0];
      d_sum_im <= d_sum_im + lane_p_im[SUM_LANE][31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= tag_valid[2] && tag_for_d[2] && tag_last[2];
    end
  end

  // a dump that ends in the bypass, its nominal weights copied
  assign bypass_done = sums_done && sum_bypass;

  // alpha = D / N
  logic               divide_context_clk;
  logic [7:0]         divide_channel;
  logic               divide_slot;
  logic               divide_loaded;
  logic               alpha_load;
  logic signed [17:0] alpha_re;
  logic signed [17:0] alpha_im;

  clock_gate u_divide_context_gate (
    .clk        (clk),
    .enable     (sums_done),
    .test_enable(scan_en),
    .gated_clk  (divide_context_clk)
  );

  always_ff @(posedge divide_context_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_channel <= '0;
      divide_slot <= 1'b0;
      divide_loaded <= 1'b0;
    end else begin
      divide_channel <= sum_channel;
      divide_slot <= sum_slot;
      divide_loaded <= nominal_loaded;
    end
  end

  alpha_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (sums_done),
    .force_zero  (sum_bypass),
    .numerator_re(d_sum_re),
    .numerator_im(d_sum_im),
    .divisor     (n_sum),
    .alpha_load  (alpha_load),
    .alpha_re    (alpha_re),
    .alpha_im    (alpha_im)
  );

  // V = W - round(alpha*c)
  logic       update_context_clk;
  logic [7:0] update_channel;
  logic       update_slot;
  logic       update_loaded;
  logic       update_busy;
  logic [2:0] update_count;

  clock_gate u_update_context_gate (
    .clk        (clk),
    .enable     (alpha_load),
    .test_enable(scan_en),
    .gated_clk  (update_context_clk)
  );

  always_ff @(posedge update_context_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_channel <= '0;
      update_slot <= 1'b0;
      update_loaded <= 1'b0;
    end else begin
      update_channel <= divide_channel;
      update_slot <= divide_slot;
      update_loaded <= divide_loaded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy <= 1'b0;
      update_count <= '0;
    end else if (alpha_load) begin
      update_busy <= 1'b1;
      update_count <= '0;
    end else if (update_busy) begin
      update_busy <= (update_count != 3'd7);
      update_count <= update_count + 3'd1;
    end
  end

  // update operands and the weight beside them
  logic               update_operand_clk;
  logic signed [15:0] update_c_re;
  logic signed [15:0] update_c_im;
  logic signed [11:0] update_w_re;
  logic signed [11:0] update_w_im;
  logic               delayed_weight_clk;
  logic signed [11:0] delayed_w_re;
  logic signed [11:0] delayed_w_im;
  logic               aligned_weight_clk;
  logic signed [11:0] aligned_w_re;
  logic signed [11:0] aligned_w_im;
  logic               update_tag_valid [3];
  logic        [2:0]  update_tag_element [3];

  clock_gate u_update_operand_gate (
    .clk        (clk),
    .enable     (update_busy),
    .test_enable(scan_en),
    .gated_clk  (update_operand_clk)
  );

  always_ff @(posedge update_operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_c_re <= '0;
      update_c_im <= '0;
      update_w_re <= '0;
      update_w_im <= '0;
    end else begin
      update_c_re <= signature_re[update_slot][update_count];
      update_c_im <= signature_im[update_slot][update_count];
      update_w_re <= weight_re[update_slot][update_count];
      update_w_im <= weight_im[update_slot][update_count];
    end
  end

  clock_gate u_delayed_weight_gate (
    .clk        (clk),
    .enable     (update_tag_valid[0]),
    .test_enable(scan_en),
    .gated_clk  (delayed_weight_clk)
  );

  always_ff @(posedge delayed_weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_w_re <= '0;
      delayed_w_im <= '0;
    end else begin
      delayed_w_re <= update_w_re;
      delayed_w_im <= update_w_im;
    end
  end

  clock_gate u_aligned_weight_gate (
    .clk        (clk),
    .enable     (update_tag_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (aligned_weight_clk)
  );

  always_ff @(posedge aligned_weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_w_re <= '0;
      aligned_w_im <= '0;
    end else begin
      aligned_w_re <= delayed_w_re;
      aligned_w_im <= delayed_w_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        update_tag_valid[stage] <= 1'b0;
        update_tag_element[stage] <= '0;
      end
    end else begin
      update_tag_valid[0] <= update_busy;
      update_tag_element[0] <= update_count;
      for (int stage = 1; stage < 3; stage++) begin
        update_tag_valid[stage] <= update_tag_valid[stage-1];
        update_tag_element[stage] <= update_tag_element[stage-1];
      end
    end
  end

  assign lane_valid[UPDATE_LANE] = update_tag_valid[0];
  assign lane_a_re[UPDATE_LANE] = alpha_re;
  assign lane_a_im[UPDATE_LANE] = alpha_im;
  assign lane_b_re[UPDATE_LANE] = update_c_re;
  assign lane_b_im[UPDATE_LANE] = update_c_im;

  // q = (p + 2^16) >>> 17 and V = W - q
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic signed [18:0] new_re;
  logic signed [18:0] new_im;
  logic signed [13:0] clamped_re;
  logic signed [13:0] clamped_im;
  logic               plain_re;
  logic               plain_im;
  logic               half_re;
  logic               half_im;

  assign rounded_re = lane_p_re[UPDATE_LANE][34:17] + 18'(lane_p_re[UPDATE_LANE][16]);
  assign rounded_im = lane_p_im[UPDATE_LANE][34:17] + 18'(lane_p_im[UPDATE_LANE][16]);
  assign new_re = 19'(aligned_w_re) - 19'(rounded_re);
  assign new_im = 19'(aligned_w_im) - 19'(rounded_im);

  weight_clamp u_clamp_re (
    .value     (new_re),
    .clamped   (clamped_re),
    .fits_plain(plain_re),
    .fits_half (half_re)
  );

  weight_clamp u_clamp_im (
    .value     (new_im),
    .clamped   (clamped_im),
    .fits_plain(plain_im),
    .fits_half (half_im)
  );

  // range of all elements, which chooses the weight shift
  logic       range_clk;
  logic       all_plain;
  logic       all_half;
  logic       finish;
  logic [1:0] shift;

  clock_gate u_range_gate (
    .clk        (clk),
    .enable     (update_tag_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      all_plain <= 1'b0;
      all_half <= 1'b0;
    end else if (update_tag_element[2] == 3'd0) begin
      all_plain <= plain_re && plain_im;
      all_half <= half_re && half_im;
    end else begin
      all_plain <= all_plain && plain_re && plain_im;
      all_half <= all_half && half_re && half_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= update_tag_valid[2] && (update_tag_element[2] == 3'd7);
    end
  end

  assign shift = all_plain ? 2'd0 : (all_half ? 2'd1 : 2'd2);

  // results: V while the elements arrive, then the shifted weights in place
  logic signed [13:0] result_re [8];
  logic signed [13:0] result_im [8];

  for (genvar element = 0; element < 8; element++) begin : g_result
    logic               result_clk;
    logic signed [11:0] shifted_weight_re;
    logic signed [11:0] shifted_weight_im;

    weight_round u_round_re (
      .value (result_re[element]),
      .shift (shift),
      .weight(shifted_weight_re)
    );

    weight_round u_round_im (
      .value (result_im[element]),
      .shift (shift),
      .weight(shifted_weight_im)
    );

    clock_gate u_result_gate (
      .clk        (clk),
      .enable     (finish || (update_tag_valid[2] && (update_tag_element[2] == 3'(element)))),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    logic signed [13:0] stored_re;
    logic signed [13:0] stored_im;

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_re <= '0;
        stored_im <= '0;
      end else if (finish) begin
        stored_re <= 14'(shifted_weight_re);
        stored_im <= 14'(shifted_weight_im);
      end else begin
        stored_re <= clamped_re;
        stored_im <= clamped_im;
      end
    end

    assign result_re[element] = stored_re;
    assign result_im[element] = stored_im;
  end

  // update output
  logic       output_clk;
  logic [1:0] upd_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= finish && update_loaded;
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_channel <= '0;
      upd_shift <= '0;
    end else begin
      upd_channel <= update_channel;
      upd_shift <= shift;
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_upd_memory
    for (genvar word = 0; word < 2; word++) begin : g_upd_word
      localparam int EVEN = 4 * memory + 2 * word;
      localparam int BASE = 128 * memory + 64 * word;

      assign upd_data[BASE +: 64] = {14'd0, upd_shift,
                                     result_re[EVEN+1][11:0], result_im[EVEN+1][11:0],
                                     result_re[EVEN][11:0], result_im[EVEN][11:0]};
    end
  end

endmodule
