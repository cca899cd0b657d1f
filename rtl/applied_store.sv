module applied_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s2_burst_start,
  input  logic [7:0]   s2_channel,
  input  logic         upd_valid,
  input  logic [7:0]   upd_channel,
  input  logic [255:0] upd_data,
  output logic [191:0] w_weights,
  output logic [1:0]   w_shift,
  output logic         w_valid,
  input  logic         update_drops_clear,
  output logic [15:0]  update_drops
);

  logic        read_word1;
  logic        load_weights;
  logic        valid_read;
  logic        valid_word0;
  logic [8:0]  hold_addr;

  logic [49:0] buffer_word [4];
  logic [7:0]  buffer_channel;
  logic        buffer_full;
  logic        word1_due;
  logic        read_same;
  logic        write_word0;
  logic        write_word1;
  logic        accept;
  logic        drop;

  logic [255:0] app_valid;
  logic [49:0]  word0_capture0;
  logic [47:0]  word0_capture1;

  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata0;
  logic [63:0] mem_wdata1;
  logic [63:0] mem_rdata0;
  logic [63:0] mem_rdata1;

  logic buffer_clk;
  logic capture_clk;
  logic weight_clk;
  logic valid_clk;
  logic drops_clk;

  // read schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word1 <= 1'b0;
      load_weights <= 1'b0;
      valid_read <= 1'b0;
      valid_word0 <= 1'b0;
    end else begin
      read_word1 <= s2_burst_start;
      load_weights <= read_word1;
      valid_read <= app_valid[s2_channel];
      valid_word0 <= valid_read & ~s2_burst_start;
    end
  end

  // A write pair is word 0 and then word 1. Each write takes a cycle with no applied-store read, and
  // word 1 may also go in the word 1 read of a burst of the buffer's channel, which the macro then reads
  // through (write and read enabled together). A burst that reads word 0 after the pair's first write
  // therefore takes the new word 1 as well, and every burst reads the old or the new words whole.
  assign write_word0 = buffer_full & ~word1_due & ~s2_burst_start & ~read_word1;
  assign write_word1 = word1_due & ~s2_burst_start & (~read_word1 | read_same);
  assign accept = upd_valid & ~buffer_full;
  assign drop = upd_valid & buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      word1_due <= 1'b0;
      read_same <= 1'b0;
    end else begin
      buffer_full <= accept | (buffer_full & ~write_word1);
      word1_due <= write_word0 | (word1_due & ~write_word1);
      read_same <= s2_burst_start & (s2_channel == buffer_channel);
    end
  end

  // the address for cycles without a word 0 read is set a cycle ahead, so the macro address sees one 2:1 mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_addr <= '0;
    end else if (s2_burst_start) begin
      hold_addr <= {s2_channel, 1'b1};
    end else if (write_word0 | (word1_due & ~write_word1)) begin
      hold_addr <= {buffer_channel, 1'b1};
    end else if (accept) begin
      hold_addr <= {upd_channel, 1'b0};
    end else begin
      hold_addr <= {buffer_channel, 1'b0};
    end
  end

  // macro ports
  assign mem_read = s2_burst_start | read_word1;
  assign mem_write = write_word0 | write_word1;
  assign mem_enable = mem_read | mem_write;
  assign mem_addr = s2_burst_start ? {s2_channel, 1'b0} : hold_addr;
  assign mem_wdata0 = {14'd0, word1_due ? buffer_word[1] : buffer_word[0]};
  assign mem_wdata1 = {14'd0, word1_due ? buffer_word[3] : buffer_word[2]};

  sram_512x64 u_app_mem0 (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .read  (mem_read),
    .addr  (mem_addr),
    .wdata (mem_wdata0),
    .wmask ({64{1'b1}}),
    .rdata (mem_rdata0)
  );

  sram_512x64 u_app_mem1 (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .read  (mem_read),
    .addr  (mem_addr),
    .wdata (mem_wdata1),
    .wmask ({64{1'b1}}),
    .rdata (mem_rdata1)
  );

  // write buffer
  clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word[0] <= '0;
      buffer_word[1] <= '0;
      buffer_word[2] <= '0;
      buffer_word[3] <= '0;
      buffer_channel <= '0;
    end else begin
      buffer_word[0] <= upd_data[49:0];
      buffer_word[1] <= upd_data[113:64];
      buffer_word[2] <= upd_data[177:128];
      buffer_word[3] <= upd_data[241:192];
      buffer_channel <= upd_channel;
    end
  end

  // valid bits, set with the second write
  clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (write_word1),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      app_valid <= '0;
    end else begin
      app_valid[buffer_channel] <= 1'b1;
    end
  end

  // word 0 capture at the macro pins
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_word1),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_capture0 <= '0;
      word0_capture1 <= '0;
    end else begin
      word0_capture0 <= mem_rdata0[49:0];
      word0_capture1 <= mem_rdata1[47:0];
    end
  end

  // weight register, word 1 straight from the macros
  clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (load_weights),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_weights <= '0;
      w_shift <= '0;
      w_valid <= 1'b0;
    end else begin
      w_weights <= {mem_rdata1[47:0], word0_capture1, mem_rdata0[47:0], word0_capture0[47:0]};
      w_shift <= word0_capture0[49:48];
      w_valid <= valid_word0;
    end
  end

  // dropped updates, cleared by their read
  clock_gate u_drops_gate (
    .clk        (clk),
    .enable     (drop || update_drops_clear),
    .test_enable(scan_en),
    .gated_clk  (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_drops <= '0;
    end else if (update_drops_clear) begin
      update_drops <= {15'd0, drop};
    end else if (update_drops != 16'hffff) begin
      update_drops <= update_drops + 16'd1;
    end
  end

endmodule
