module cov_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic [71:0] s1_data,
  input  logic        s1_burst_start,
  input  logic        burst_done,
  input  logic [7:0]  burst_channel,
  input  logic        burst_replace,
  input  logic        burst_dump,
  input  logic        old_power_valid,
  input  logic [31:0] old_power,
  output logic        dump_valid,
  output logic [3:0]  dump_index,
  output logic [7:0]  dump_channel,
  output logic [63:0] dump_data
);

  // conjugate products
  logic signed [3:0] ref_re;
  logic signed [3:0] ref_im;
  logic signed [8:0] term_re [8];
  logic signed [8:0] term_im [8];

  assign ref_re = s1_data[71:68];
  assign ref_im = s1_data[67:64];

  for (genvar e = 0; e < 8; e++) begin : g_product
    logic signed [3:0] x_re;
    logic signed [3:0] x_im;
    logic signed [7:0] re_re;
    logic signed [7:0] im_im;
    logic signed [7:0] im_re;
    logic signed [7:0] re_im;

    assign x_re = s1_data[8*e+7:8*e+4];
    assign x_im = s1_data[8*e+3:8*e];
    assign re_re = x_re * ref_re;
    assign im_im = x_im * ref_im;
    assign im_re = x_im * ref_re;
    assign re_im = x_re * ref_im;
    assign term_re[e] = 9'(re_re) + 9'(im_im);
    assign term_im[e] = 9'(im_re) - 9'(re_im);
  end

  // product registers
  // The products get a stage of their own, because the wide fan-out of the
  // reference nibbles plus the multipliers and the 13-bit sums would not fit
  // one cycle with margin.
  logic               product_valid;
  logic               product_start;
  logic signed [8:0]  product_re [8];
  logic signed [8:0]  product_im [8];
  logic               product_clk;

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_start <= 1'b0;
      for (int e = 0; e < 8; e++) begin
        product_re[e] <= '0;
        product_im[e] <= '0;
      end
    end else begin
      product_start <= s1_burst_start;
      product_re <= term_re;
      product_im <= term_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= s1_valid;
    end
  end

  // burst accumulators
  logic signed [12:0] acc_re [8];
  logic signed [12:0] acc_im [8];
  logic               acc_clk;

  clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        acc_re[e] <= '0;
        acc_im[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        acc_re[e] <= (product_start ? 13'sd0 : acc_re[e]) + 13'(product_re[e]);
        acc_im[e] <= (product_start ? 13'sd0 : acc_im[e]) + 13'(product_im[e]);
      end
    end
  end

  // burst event and schedule
  // step[n] is high n+1 cycles after burst_done, and the accumulators hold
  // the complete burst at step 1. Bank k reads at steps 2k and 2k+1 and
  // writes at steps 2k+3 and 2k+4, so the banks deliver the old sums in
  // element order for the dump and bank 3 is done at step 10.
  logic [11:0] step;
  logic [7:0]  rmw_channel;
  logic        rmw_replace;
  logic        rmw_dump;
  logic        rmw_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[10:0], burst_done};
    end
  end

  clock_gate u_rmw_gate (
    .clk        (clk),
    .enable     (burst_done),
    .test_enable(scan_en),
    .gated_clk  (rmw_clk)
  );

  always_ff @(posedge rmw_clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_channel <= '0;
      rmw_replace <= 1'b0;
      rmw_dump    <= 1'b0;
    end else begin
      rmw_channel <= burst_channel;
      rmw_replace <= burst_replace;
      rmw_dump    <= burst_dump;
    end
  end

  // finished burst sums
  logic signed [12:0] sum_re [8];
  logic signed [12:0] sum_im [8];
  logic               sum_clk;

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (step[1]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        sum_re[e] <= '0;
        sum_im[e] <= '0;
      end
    end else begin
      sum_re <= acc_re;
      sum_im <= acc_im;
    end
  end

  // block sum banks
  logic        mem_enable [4];
  logic        mem_write [4];
  logic        mem_read [4];
  logic [8:0]  mem_addr [4];
  logic [63:0] mem_wdata [4];
  logic [63:0] mem_rdata [4];
  logic [63:0] capture [4];

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic               capture_clk;
    logic               wdata_clk;
    logic               channel_clk;
    logic        [7:0]  addr_channel;
    logic               addr_odd;
    logic        [63:0] captured;
    logic        [63:0] wdata;
    logic               odd_element;
    logic signed [12:0] add_re;
    logic signed [12:0] add_im;
    logic        [31:0] add_re_wide;
    logic        [31:0] add_im_wide;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable[k] <= 1'b0;
        mem_write[k]  <= 1'b0;
        mem_read[k]   <= 1'b0;
        addr_odd      <= 1'b0;
      end else begin
        mem_enable[k] <= step[2*k] || step[2*k+1] || step[2*k+3] || step[2*k+4];
        mem_write[k]  <= step[2*k+3] || step[2*k+4];
        mem_read[k]   <= step[2*k] || step[2*k+1];
        addr_odd      <= step[2*k+1] || step[2*k+4];
      end
    end

    // rmw_channel changes only with burst_done, so the channel bits follow it at step 0
    clock_gate u_channel_gate (
      .clk        (clk),
      .enable     (step[0]),
      .test_enable(scan_en),
      .gated_clk  (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr_channel <= '0;
      end else begin
        addr_channel <= rmw_channel;
      end
    end

    assign mem_addr[k] = {addr_channel, addr_odd};

    // read data straight from the macro pins
    clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (step[2*k+2] || step[2*k+3]),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= mem_rdata[k];
      end
    end

    assign capture[k] = captured;

    // replace or add
    assign odd_element = step[2*k+4];
    assign add_re = odd_element ? sum_re[2*k+1] : sum_re[2*k];
    assign add_im = odd_element ? sum_im[2*k+1] : sum_im[2*k];
    assign add_re_wide = {{19{add_re[12]}}, add_re};
    assign add_im_wide = {{19{add_im[12]}}, add_im};

    clock_gate u_wdata_gate (
      .clk        (clk),
      .enable     (step[2*k+3] || step[2*k+4]),
      .test_enable(scan_en),
      .gated_clk  (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_n) begin
      if (!rst_n) begin
        wdata <= '0;
      end else if (rmw_replace) begin
        wdata <= {add_re_wide, add_im_wide};
      end else begin
        wdata <= {captured[63:32] + add_re_wide, captured[31:0] + add_im_wide};
      end
    end

    assign mem_wdata[k] = wdata;
  end

  sram_512x64 u_cov_mem0 (
    .clk   (clk),
    .enable(mem_enable[0]),
    .write (mem_write[0]),
    .read  (mem_read[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .wmask ({64{1'b1}}),
    .rdata (mem_rdata[0])
  );

  sram_512x64 u_cov_mem1 (
    .clk   (clk),
    .enable(mem_enable[1]),
    .write (mem_write[1]),
    .read  (mem_read[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .wmask ({64{1'b1}}),
    .rdata (mem_rdata[1])
  );

  sram_512x64 u_cov_mem2 (
    .clk   (clk),
    .enable(mem_enable[2]),
    .write (mem_write[2]),
    .read  (mem_read[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .wmask ({64{1'b1}}),
    .rdata (mem_rdata[2])
  );

  sram_512x64 u_cov_mem3 (
    .clk   (clk),
    .enable(mem_enable[3]),
    .write (mem_write[3]),
    .read  (mem_read[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata[3]),
    .wmask ({64{1'b1}}),
    .rdata (mem_rdata[3])
  );

  // old power for word 8
  logic [31:0] power_hold;
  logic        power_clk;

  clock_gate u_power_gate (
    .clk        (clk),
    .enable     (old_power_valid),
    .test_enable(scan_en),
    .gated_clk  (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_hold <= '0;
    end else begin
      power_hold <= old_power;
    end
  end

  // dump output
  // Word w is taken from its bank's capture register at step w+3, while the
  // capture register holds that element's old sum.
  logic        dump_window;
  logic [3:0]  word_index;
  logic [63:0] word_data;
  logic        dump_clk;

  assign dump_window = rmw_dump && (|step[11:3]);

  always_comb begin
    word_index = '0;
    for (int w = 0; w < 9; w++) begin
      if (step[w+3]) begin
        word_index = 4'(w);
      end
    end
  end

  always_comb begin
    word_data = {32'd0, power_hold};
    for (int k = 0; k < 4; k++) begin
      if (step[2*k+3] || step[2*k+4]) begin
        word_data = capture[k];
      end
    end
  end

  clock_gate u_dump_gate (
    .clk        (clk),
    .enable     (dump_window),
    .test_enable(scan_en),
    .gated_clk  (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_data <= '0;
    end else begin
      dump_data <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_index <= '0;
    end else begin
      dump_valid <= dump_window;
      dump_index <= word_index;
    end
  end

  assign dump_channel = rmw_channel;

endmodule
