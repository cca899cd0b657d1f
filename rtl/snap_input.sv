module snap_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        snap_valid,
  input  logic [71:0] snap_data,
  input  logic [7:0]  snap_channel,
  input  logic        snap_sync,
  input  logic [15:0] block_length,
  output logic        s1_valid,
  output logic [71:0] s1_data,
  output logic [7:0]  s1_channel,
  output logic        s1_sync,
  output logic        s1_burst_start,
  output logic        burst_done,
  output logic [7:0]  burst_channel,
  output logic        burst_replace,
  output logic        burst_dump,
  input  logic        short_bursts_clear,
  output logic [15:0] short_bursts
);

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_data  <= '0;
      s1_sync  <= 1'b0;
    end else begin
      s1_valid <= snap_valid;
      s1_data  <= snap_data;
      s1_sync  <= snap_sync;
    end
  end

  // the channel is loaded only when it changes, once per burst at most
  logic channel_clk;

  clock_gate u_channel_gate (
    .clk        (clk),
    .enable     (snap_channel != s1_channel),
    .test_enable(scan_en),
    .gated_clk  (channel_clk)
  );

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_channel <= '0;
    end else begin
      s1_channel <= snap_channel;
    end
  end

  // burst framing
  logic       started;
  logic [7:0] last_channel;
  logic [3:0] position;
  logic       channel_change;
  logic       burst_full;
  logic       last_channel_clk;

  assign channel_change = s1_channel != last_channel;
  assign burst_full = position == 4'd15;
  assign s1_burst_start = s1_valid && (!started || channel_change || burst_full);
  assign burst_done = s1_valid && started && !channel_change && position == 4'd14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started  <= 1'b0;
      position <= '0;
    end else if (s1_valid) begin
      started  <= 1'b1;
      position <= s1_burst_start ? 4'd0 : position + 4'd1;
    end
  end

  clock_gate u_last_channel_gate (
    .clk        (clk),
    .enable     (s1_valid && channel_change),
    .test_enable(scan_en),
    .gated_clk  (last_channel_clk)
  );

  always_ff @(posedge last_channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_channel <= '0;
    end else begin
      last_channel <= s1_channel;
    end
  end

  // rounds and blocks
  // rounds_in_block never falls below 1, so block_length 0 acts as 1 in the
  // comparison. A count above block_length (after block_length was lowered)
  // ends the block at the next round.
  logic        new_round;
  logic        block_start;
  logic [15:0] rounds_in_block;
  logic        rounds_clk;

  assign new_round = s1_burst_start && started && s1_channel <= last_channel;
  assign block_start = s1_burst_start && (!started || s1_sync || (new_round && rounds_in_block >= block_length));

  clock_gate u_rounds_gate (
    .clk        (clk),
    .enable     (block_start || (new_round && rounds_in_block != 16'hffff)),
    .test_enable(scan_en),
    .gated_clk  (rounds_clk)
  );

  always_ff @(posedge rounds_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds_in_block <= 16'd1;
    end else if (block_start) begin
      rounds_in_block <= 16'd1;
    end else begin
      rounds_in_block <= rounds_in_block + 16'd1;
    end
  end

  // short burst count, cleared by its read
  // The read drives the gate enable as well as D, so that a clear in a cycle without an event gets its edge.
  logic short_end;
  logic short_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_end <= 1'b0;
    end else begin
      short_end <= s1_burst_start && started && !burst_full;
    end
  end

  clock_gate u_short_gate (
    .clk        (clk),
    .enable     (short_end || short_bursts_clear),
    .test_enable(scan_en),
    .gated_clk  (short_clk)
  );

  always_ff @(posedge short_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_bursts <= '0;
    end else if (short_bursts_clear) begin
      short_bursts <= {15'd0, short_end};
    end else if (short_bursts != 16'hffff) begin
      short_bursts <= short_bursts + 16'd1;
    end
  end

  // per-channel flags
  // Both arrays are written one cycle after the event. last_channel still
  // holds the finished burst's channel in that cycle, because the burst's
  // 16th snapshot was its last load.
  logic         clear_flags;
  logic         set_flags;
  logic [255:0] this_block;
  logic [255:0] mem_valid;
  logic [255:0] channel_select;
  logic         block_clk;
  logic         valid_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_flags <= 1'b0;
      set_flags   <= 1'b0;
    end else begin
      clear_flags <= block_start;
      set_flags   <= burst_done;
    end
  end

  assign channel_select = 256'd1 << last_channel;

  clock_gate u_block_gate (
    .clk        (clk),
    .enable     (clear_flags || set_flags),
    .test_enable(scan_en),
    .gated_clk  (block_clk)
  );

  clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (set_flags),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      this_block <= '0;
    end else if (clear_flags) begin
      this_block <= '0;
    end else begin
      this_block <= this_block | channel_select;
    end
  end

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_valid <= '0;
    end else begin
      mem_valid <= mem_valid | channel_select;
    end
  end

  // burst outcome
  // Looked up one cycle ahead of burst_done. Both arrays and last_channel
  // settle within two cycles of a burst's start, and a burst of 16 snapshots
  // spans at least 16 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_replace <= 1'b0;
      burst_dump    <= 1'b0;
    end else begin
      burst_replace <= !this_block[last_channel];
      burst_dump    <= !this_block[last_channel] && mem_valid[last_channel];
    end
  end

  assign burst_channel = last_channel;

endmodule
