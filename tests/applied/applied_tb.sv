`timescale 1ns/1ps

module applied_tb #(
  parameter int ENGINE_LANES = 2
) ();

  localparam int      MAX_CYCLES    = 16384;
  localparam int      BEAM_LATENCY  = 7;
  localparam int      NEW_BOUND     = 128;
  localparam realtime RING_HALF_NS  = 20.0;
  localparam int      RING_TIMEOUT  = 400;

  localparam logic [11:0] THRESHOLD_ADDRESS    = 12'h800;
  localparam logic [11:0] BLOCK_LENGTH_ADDRESS = 12'h801;
  localparam logic [11:0] CONTROL_ADDRESS      = 12'h802;
  localparam logic [11:0] UPDATE_DROPS_ADDRESS = 12'h804;

  localparam logic [1:0] OP_WRITE    = 2'b00;
  localparam logic [1:0] OP_READ     = 2'b01;
  localparam logic [1:0] OP_RESPONSE = 2'b10;
  localparam logic [1:0] OP_REFUSED  = 2'b11;

  localparam int DATA_P     = 0;
  localparam int DATA_Q     = 1;
  localparam int DATA_PROBE = 2;
  localparam int DATA_FILL  = 3;

  localparam int OUTCOME_OLD     = 0;
  localparam int OUTCOME_NEW     = 1;
  localparam int OUTCOME_NEITHER = 2;

  // two sum directions, so that consecutive dumps give different weights
  localparam int P_RE[8] = '{3, -2, 5, 1, -4, 2, 6, -1};
  localparam int P_IM[8] = '{1, 4, -3, 2, 0, -5, 1, 3};
  localparam int Q_RE[8] = '{-1, 4, 2, -3, 5, 1, -2, 6};
  localparam int Q_IM[8] = '{5, -1, 2, 4, -3, 3, 0, -2};

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         snap_valid;
  logic [71:0]  snap_data;
  logic [7:0]   snap_channel;
  logic         snap_sync;
  logic [144:0] thru_in;
  logic [144:0] thru_out;
  logic         beam_valid;
  logic [31:0]  beam_data;
  logic [7:0]   beam_channel;
  logic         beam_sync;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  galangal_rfi #(
    .ENGINE_LANES(ENGINE_LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .snap_valid    (snap_valid),
    .snap_data     (snap_data),
    .snap_channel  (snap_channel),
    .snap_sync     (snap_sync),
    .thru_in       (thru_in),
    .thru_out      (thru_out),
    .beam_valid    (beam_valid),
    .beam_data     (beam_data),
    .beam_channel  (beam_channel),
    .beam_sync     (beam_sync),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string   case_name;
  int      train_burst = 3;
  int      seed = 1;
  int      errors = 0;
  realtime clk_period = 7.143;

  task automatic fail(string message);
    errors++;
    $display("APPLIED FAIL case %s: %s", case_name, message);
  endtask

  // clocks
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // snapshot record and beam capture
  int          edge_count = 0;
  bit          snap_valid_at   [MAX_CYCLES];
  logic [7:0]  snap_channel_at [MAX_CYCLES];
  logic        beam_valid_at   [MAX_CYCLES];
  logic [31:0] beam_data_at    [MAX_CYCLES];
  logic [7:0]  beam_channel_at [MAX_CYCLES];
  int          first_snapshot = -1;
  int          last_cycle = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // the value seen at this negedge is the one that the next rising edge samples
  always @(negedge clk) begin
    if (edge_count + 1 < MAX_CYCLES) begin
      beam_valid_at[edge_count + 1] = beam_valid;
      beam_data_at[edge_count + 1] = beam_data;
      beam_channel_at[edge_count + 1] = beam_channel;
    end
  end

  task automatic send(int channel, logic [71:0] data, bit sync, output int cycle);
    @(negedge clk);
    cycle = edge_count + 1;
    if (cycle + BEAM_LATENCY >= MAX_CYCLES) begin
      $display("APPLIED FAIL case %s: the run outgrew %0d cycles", case_name, MAX_CYCLES);
      $finish;
    end
    snap_valid = 1'b1;
    snap_channel = channel[7:0];
    snap_data = data;
    snap_sync = sync;
    snap_valid_at[cycle] = 1'b1;
    snap_channel_at[cycle] = channel[7:0];
    if (first_snapshot < 0)
      first_snapshot = cycle;
    last_cycle = cycle;
  endtask

  task automatic gap(int count);
    repeat (count) begin
      @(negedge clk);
      snap_valid = 1'b0;
      snap_sync = 1'b0;
      snap_channel = 8'($urandom);
      snap_data = {$urandom, $urandom, $urandom};
      last_cycle = edge_count + 1;
    end
  endtask

  function automatic logic [7:0] sample_byte(int re, int im);
    logic [3:0] re4, im4;
    re4 = re[3:0];
    im4 = im[3:0];
    return {re4, im4};
  endfunction

  // Probe snapshots have r = 0, so they add nothing to a channel's sums. Every third one drives only
  // the elements of word 0 (0, 1, 4, 5) or only those of word 1 (2, 3, 6, 7), which makes a burst that
  // mixes old and new words match neither reference.
  function automatic logic [71:0] pattern_data(int kind, int index);
    logic [71:0] data;
    data = '0;
    case (kind)
      DATA_P: begin
        for (int e = 0; e < 8; e++)
          data[8 * e +: 8] = sample_byte(P_RE[e], P_IM[e]);
        data[71:64] = sample_byte(1, 0);
      end
      DATA_Q: begin
        for (int e = 0; e < 8; e++)
          data[8 * e +: 8] = sample_byte(Q_RE[e], Q_IM[e]);
        data[71:64] = sample_byte(1, 0);
      end
      DATA_PROBE: begin
        for (int e = 0; e < 8; e++) begin
          int  word;
          int  re, im;
          bit  active;
          word = (e % 4) / 2;
          active = (index % 3 == 0) || (index % 3 == 1 && word == 0) || (index % 3 == 2 && word == 1);
          re = ((index * 5 + e * 3) % 7) + 1;
          im = ((index * 3 + e * 5) % 6) + 1;
          if ((index + e) % 2 == 1)
            re = -re;
          if ((index + e) % 3 == 0)
            im = -im;
          if (active)
            data[8 * e +: 8] = sample_byte(re, im);
        end
      end
      default:
        data = {$urandom, $urandom, $urandom};
    endcase
    return data;
  endfunction

  task automatic burst(int channel, int length, int kind, bit sync, output int start);
    int cycle;
    for (int i = 0; i < length; i++) begin
      send(channel, pattern_data(kind, i), sync && i == 0, cycle);
      if (i == 0)
        start = cycle;
    end
  endtask

  // ring master
  logic [48:0] ring_queue[$];
  logic [43:0] responses[$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      case (ring_out_data[45:44])
        OP_RESPONSE: responses.push_back(ring_out_data[43:0]);
        OP_REFUSED:  fail($sformatf("ring request refused, address %h", ring_out_data[43:32]));
        default:     fail($sformatf("unexpected ring word %h", ring_out_data));
      endcase
    end else if (ring_out_valid !== 1'b0 && rst_n === 1'b1 && ring_rst_n === 1'b1) begin
      fail("ring_out_valid unknown");
    end
    if (ring_queue.size() != 0) begin
      logic [48:0] slot;
      slot = ring_queue.pop_front();
      ring_in_valid = slot[48];
      ring_in_data = slot[47:0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    ring_queue.push_back({1'b1, 2'd0, OP_WRITE, address, data});
    ring_queue.push_back('0);
  endtask

  task automatic ring_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    ring_queue.push_back({1'b1, 2'd0, OP_READ, address, 32'h0});
    waited = 0;
    while (responses.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        $display("APPLIED FAIL case %s: no response to the read of %h", case_name, address);
        $finish;
      end
    end
    data = responses[0][31:0];
    if (responses[0][43:32] != address)
      fail($sformatf("response for %h to the read of %h", responses[0][43:32], address));
    void'(responses.pop_front());
  endtask

  function automatic logic [23:0] nominal_weight(int channel, int element);
    int re, im;
    re = ((channel * 37 + element * 613) % 3001) - 1500;
    im = ((channel * 91 + element * 419 + 777) % 3001) - 1500;
    return {re[11:0], im[11:0]};
  endfunction

  int setup_channels[$];

  task automatic configure();
    logic [31:0] value;
    ring_write(THRESHOLD_ADDRESS, 32'd0);
    ring_write(BLOCK_LENGTH_ADDRESS, 32'd65535);
    foreach (setup_channels[c])
      for (int e = 0; e < 8; e++)
        ring_write({1'b0, 8'(setup_channels[c]), 3'(e)}, {8'h0, nominal_weight(setup_channels[c], e)});
    ring_write(CONTROL_ADDRESS, 32'd1);
    ring_read(CONTROL_ADDRESS, value);
    if (value != 32'd1)
      fail($sformatf("CONTROL read %0d after the set-up, expected 1", value));
    ring_read(BLOCK_LENGTH_ADDRESS, value);
    if (value != 32'd65535)
      fail($sformatf("BLOCK_LENGTH read %0d after the set-up, expected 65535", value));
    ring_read(THRESHOLD_ADDRESS, value);
    if (value != 32'd0)
      fail($sformatf("THRESHOLD read %0d after the set-up, expected 0", value));
    ring_read({1'b0, 8'(setup_channels[0]), 3'd5}, value);
    if (value[23:0] != nominal_weight(setup_channels[0], 5))
      fail($sformatf("nominal weight read %h, expected %h", value[23:0], nominal_weight(setup_channels[0], 5)));
  endtask

  task automatic read_drops(string when, bit decides);
    logic [31:0] value;
    ring_read(UPDATE_DROPS_ADDRESS, value);
    $display("applied: UPDATE_DROPS %0d %s", value, when);
    if (value != 0) begin
      if (decides)
        fail($sformatf("UPDATE_DROPS read %0d %s, expected 0", value, when));
      else
        fail($sformatf("test construction: UPDATE_DROPS read %0d %s, expected 0", value, when));
    end
  endtask

  // burst comparison
  function automatic logic [31:0] sample_at(int start, int index);
    return beam_data_at[start + index + BEAM_LATENCY];
  endfunction

  function automatic string sample_text(logic [31:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[31:16]), $signed(sample[15:0]));
  endfunction

  function automatic int outcome(int start, int old_start, int new_start, int length);
    bit all_old, all_new;
    all_old = 1'b1;
    all_new = 1'b1;
    for (int i = 0; i < length; i++) begin
      if (sample_at(start, i) !== sample_at(old_start, i))
        all_old = 1'b0;
      if (sample_at(start, i) !== sample_at(new_start, i))
        all_new = 1'b0;
    end
    if (all_new)
      return OUTCOME_NEW;
    if (all_old)
      return OUTCOME_OLD;
    return OUTCOME_NEITHER;
  endfunction

  function automatic string outcome_text(int result);
    case (result)
      OUTCOME_OLD: return "old";
      OUTCOME_NEW: return "new";
      default:     return "neither";
    endcase
  endfunction

  // the two references must differ in every sample, or a stale or mixed burst could pass
  task automatic check_references(int channel, int old_start, int new_start, int length);
    for (int i = 0; i < length; i++) begin
      if (sample_at(old_start, i) === sample_at(new_start, i))
        fail($sformatf("test construction: channel %0d sample %0d is %s with the old and the new weights",
                       channel, i, sample_text(sample_at(old_start, i))));
      if (sample_at(old_start, i) === 32'd0)
        fail($sformatf("test construction: channel %0d old-weights sample %0d is 0", channel, i));
    end
  endtask

  task automatic judge(int channel, int start, int dump_end, int old_start, int new_start, int length,
                       string label);
    int result;
    int after;
    result = outcome(start, old_start, new_start, length);
    after = start - dump_end;
    $display("applied: channel %0d %s at cycle %0d, %0d cycles after the dump burst: %s weights",
             channel, label, start, after, outcome_text(result));
    if (result == OUTCOME_NEITHER) begin
      for (int i = 0; i < length; i++)
        if (sample_at(start, i) !== sample_at(old_start, i) && sample_at(start, i) !== sample_at(new_start, i)) begin
          fail($sformatf("channel %0d %s at cycle %0d sample %0d is %s, old weights give %s and new %s",
                         channel, label, start, i, sample_text(sample_at(start, i)),
                         sample_text(sample_at(old_start, i)), sample_text(sample_at(new_start, i))));
          break;
        end
      fail($sformatf("channel %0d %s at cycle %0d uses neither the old nor the new weights whole", channel, label, start));
    end else if (result == OUTCOME_OLD && after >= NEW_BOUND) begin
      fail($sformatf("channel %0d %s at cycle %0d, %0d cycles after the dump burst, used the old weights",
                     channel, label, start, after));
    end
  endtask

  // every snapshot gives its beam sample 7 cycles later
  task automatic check_beam_framing();
    int misses;
    misses = 0;
    for (int n = first_snapshot; n + BEAM_LATENCY < last_cycle && n + BEAM_LATENCY < MAX_CYCLES; n++) begin
      logic expected;
      expected = snap_valid_at[n];
      if (beam_valid_at[n + BEAM_LATENCY] !== expected
          || (expected && beam_channel_at[n + BEAM_LATENCY] !== snap_channel_at[n])
          || (!expected && (beam_data_at[n + BEAM_LATENCY] !== '0 || beam_channel_at[n + BEAM_LATENCY] !== '0))) begin
        if (misses < 5)
          fail($sformatf("snapshot of cycle %0d (valid %b, channel %0d): beam_valid %b channel %0d in cycle %0d",
                         n, expected, snap_channel_at[n], beam_valid_at[n + BEAM_LATENCY],
                         beam_channel_at[n + BEAM_LATENCY], n + BEAM_LATENCY));
        misses++;
      end
    end
    if (misses > 5)
      fail($sformatf("%0d snapshots in all with a wrong beam sample frame", misses));
  endtask

  // Probes go into every other burst while the update is on its way, where old and new are both
  // allowed, and into single bursts at fixed distances beyond the bound, where only new is.
  localparam int EARLY_FIRST = 30;
  localparam int EARLY_LAST  = 90;
  localparam int LATE_PROBES[3] = '{154, 226, 286};

  function automatic bit probe_burst(int k);
    int start;
    start = 16 + k * train_burst;
    if (k % 2 == 0 && start >= EARLY_FIRST && start <= EARLY_LAST)
      return 1'b1;
    foreach (LATE_PROBES[p])
      if (k == (LATE_PROBES[p] - 16 + train_burst - 1) / train_burst)
        return 1'b1;
    return 1'b0;
  endfunction

  // case A: probes in a train of short bursts
  task automatic run_case_a();
    int origin, dump_end, start, old_start, new_start, train_start, bursts;
    int probe_start[$];

    setup_channels = '{10, 20, 30};
    configure();
    gap(8);
    burst(10, 16, DATA_P, 1'b1, start);
    gap(60);

    burst(10, 16, DATA_Q, 1'b1, start);
    gap(220);
    burst(10, train_burst, DATA_PROBE, 1'b0, old_start);
    burst(30, 3, DATA_FILL, 1'b0, start);
    gap(40);
    read_drops("before the dump of channel 10", 1'b0);
    gap(20);

    burst(10, 16, DATA_Q, 1'b1, origin);
    dump_end = origin + 15;
    train_start = origin + 16;
    bursts = (300 + train_burst - 1) / train_burst;
    for (int k = 0; k < bursts; k++) begin
      if (probe_burst(k)) begin
        burst(10, train_burst, DATA_PROBE, 1'b0, start);
        probe_start.push_back(start);
      end else begin
        burst((k % 2 == 0) ? 30 : 20, train_burst, DATA_FILL, 1'b0, start);
      end
    end
    gap(40);
    burst(10, train_burst, DATA_PROBE, 1'b0, new_start);
    burst(20, 3, DATA_FILL, 1'b0, start);
    gap(30);
    read_drops("after the train", 1'b1);
    gap(20);

    $display("applied: dump burst of channel 10 in cycles %0d to %0d, train of %0d bursts of %0d from cycle %0d",
             origin, dump_end, bursts, train_burst, train_start);
    check_references(10, old_start, new_start, train_burst);
    foreach (probe_start[p])
      judge(10, probe_start[p], dump_end, old_start, new_start, train_burst, "probe");
  endtask

  // case B: two dumps back to back, then a train of short bursts
  task automatic run_case_b();
    int origin, start, train_start, bursts;
    int old_start[2], final_start[2], new_start[2], dump_end[2];
    int channels[2] = '{40, 50};

    setup_channels = '{40, 50, 60, 70};
    configure();
    gap(8);
    burst(40, 16, DATA_P, 1'b1, start);
    burst(50, 16, DATA_P, 1'b0, start);
    gap(60);

    burst(40, 16, DATA_Q, 1'b1, start);
    burst(50, 16, DATA_Q, 1'b0, start);
    gap(220);
    burst(40, 16, DATA_PROBE, 1'b0, old_start[0]);
    burst(50, 16, DATA_PROBE, 1'b0, old_start[1]);
    burst(60, 3, DATA_FILL, 1'b0, start);
    gap(40);
    read_drops("before the dumps of channels 40 and 50", 1'b0);
    gap(20);

    burst(40, 16, DATA_Q, 1'b1, origin);
    burst(50, 16, DATA_Q, 1'b0, start);
    dump_end[0] = origin + 15;
    dump_end[1] = origin + 31;
    train_start = origin + 32;
    bursts = (200 + train_burst - 1) / train_burst;
    for (int k = 0; k < bursts; k++)
      burst((k % 2 == 0) ? 70 : 60, train_burst, DATA_FILL, 1'b0, start);
    gap(30);
    burst(40, 16, DATA_PROBE, 1'b0, final_start[0]);
    burst(50, 16, DATA_PROBE, 1'b0, final_start[1]);
    gap(40);
    read_drops("after the train", 1'b1);
    gap(20);

    // The next block dumps the same sums with the same nominal weights, so it writes the same
    // updates, this time with room between the bursts.
    burst(40, 16, DATA_Q, 1'b1, start);
    gap(100);
    burst(50, 16, DATA_Q, 1'b0, start);
    gap(220);
    burst(40, 16, DATA_PROBE, 1'b0, new_start[0]);
    burst(50, 16, DATA_PROBE, 1'b0, new_start[1]);
    gap(40);
    read_drops("after the reference block", 1'b0);
    gap(20);

    $display("applied: dump bursts of channels 40 and 50 in cycles %0d to %0d, train of %0d bursts of %0d from cycle %0d",
             origin, dump_end[1], bursts, train_burst, train_start);
    foreach (channels[c]) begin
      check_references(channels[c], old_start[c], new_start[c], 16);
      judge(channels[c], final_start[c], dump_end[c], old_start[c], new_start[c], 16, "burst after the train");
    end
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    snap_valid = 1'b0;
    snap_sync = 1'b0;
    snap_channel = '0;
    snap_data = '0;
    thru_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("train_burst=%d", train_burst));
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";
    if (case_name != "A" && case_name != "B") begin
      $display("APPLIED FAIL case %s: +case= must be A or B", case_name);
      $finish;
    end
    if (train_burst < 3 || train_burst > 15) begin
      $display("APPLIED FAIL case %s: +train_burst=%0d lies outside 3 to 15", case_name, train_burst);
      $finish;
    end

    // resets
    #(4 * RING_HALF_NS * 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("applied: case %s, %0d engine lanes, train bursts of %0d snapshots, clk %0.3f ns, seed %0d",
             case_name, ENGINE_LANES, train_burst, clk_period, seed);
    repeat (12) @(negedge ring_clk);

    if (case_name == "A")
      run_case_a();
    else
      run_case_b();
    check_beam_framing();

    if (errors == 0)
      $display("APPLIED PASS case %s, %0d engine lanes, train bursts of %0d, %0d cycles",
               case_name, ENGINE_LANES, train_burst, last_cycle);
    else
      $display("APPLIED FAIL case %s, %0d engine lanes, train bursts of %0d: %0d errors",
               case_name, ENGINE_LANES, train_burst, errors);
    $finish;
  end

  initial begin
    #(MAX_CYCLES * 10.0 * 2.0);
    $display("APPLIED FAIL case %s: watchdog", case_name);
    $finish;
  end

endmodule

module applied_tb_lanes2;
  applied_tb #(.ENGINE_LANES(2)) bench ();
endmodule

module applied_tb_lanes3;
  applied_tb #(.ENGINE_LANES(3)) bench ();
endmodule
