module ref_power (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s1_valid,
  input  logic [71:64] s1_data,
  input  logic         s1_burst_start,
  input  logic         burst_done,
  input  logic [7:0]   burst_channel,
  input  logic         burst_replace,
  input  logic         burst_dump,
  output logic         old_power_valid,
  output logic [31:0]  old_power
);

  // snapshot power
  logic signed [3:0] ref_re;
  logic signed [3:0] ref_im;
  logic signed [7:0] square_re;
  logic signed [7:0] square_im;
  logic        [7:0] power;

  assign ref_re = s1_data[71:68];
  assign ref_im = s1_data[67:64];
  assign square_re = ref_re * ref_re;
  assign square_im = ref_im * ref_im;
  assign power = 8'(square_re) + 8'(square_im);

  // burst accumulator
  logic [11:0] acc;
  logic        acc_clk;

  clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= (s1_burst_start ? 12'd0 : acc) + 12'(power);
    end
  end

  // burst event and schedule
  // step[n] is high n+1 cycles after burst_done: read at step 0, capture at
  // step 2, write at step 3.
  logic [3:0] step;
  logic [7:0] rmw_channel;
  logic       rmw_replace;
  logic       rmw_dump;
  logic       rmw_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[2:0], burst_done};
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

  // finished burst sum
  logic [11:0] sum;
  logic        sum_clk;

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (step[0]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= acc;
    end
  end

  // block power macro
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        capture_clk;
  logic        wdata_clk;
  logic        addr_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_read   <= 1'b0;
    end else begin
      mem_enable <= step[0] || step[3];
      mem_write  <= step[3];
      mem_read   <= step[0];
    end
  end

  // rmw_channel changes only with burst_done, so the address follows it at step 0
  clock_gate u_addr_gate (
    .clk        (clk),
    .enable     (step[0]),
    .test_enable(scan_en),
    .gated_clk  (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else begin
      mem_addr <= rmw_channel;
    end
  end

  sram_256x32 u_ref_mem (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .read  (mem_read),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .wmask ({32{1'b1}}),
    .rdata (mem_rdata)
  );

  // read data straight from the macro pins
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (step[2]),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_power <= '0;
    end else begin
      old_power <= mem_rdata;
    end
  end

  // replace or add
  clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (step[3]),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else if (rmw_replace) begin
      mem_wdata <= {20'd0, sum};
    end else begin
      mem_wdata <= old_power + {20'd0, sum};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_power_valid <= 1'b0;
    end else begin
      old_power_valid <= rmw_dump && step[2];
    end
  end

endmodule
