`timescale 1ns/1ps

module interface_timing_tb #(
  parameter int ENGINE_LANES = 2
) ();

  localparam realtime WATCHDOG_NS  = 400000.0;
  localparam realtime RING_HALF_NS = 20.0;
  localparam longint  RING_HALF_PS = 20000;
  localparam int      RING_TIMEOUT = 40;
  localparam int      APPLY_TIMEOUT = 40;

  localparam logic [11:0] THRESHOLD_ADDRESS    = 12'h800;
  localparam logic [11:0] BLOCK_LENGTH_ADDRESS = 12'h801;
  localparam logic [11:0] CONTROL_ADDRESS      = 12'h802;

  localparam logic [1:0] OP_WRITE    = 2'b00;
  localparam logic [1:0] OP_READ     = 2'b01;
  localparam logic [1:0] OP_RESPONSE = 2'b10;
  localparam logic [1:0] OP_REFUSED  = 2'b11;

  // ring edge phases after a clk edge, in tenths of the clk period
  localparam int PHASES[5] = '{1, 3, 5, 7, 9};

  // nominal reads placed around a dump's own nominal reads, in clk edges
  localparam int COLLISION_FIRST = -8;
  localparam int COLLISION_LAST  = 2;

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

  realtime clk_period = 7.143;
  int      errors = 0;
  string   failed_figures = "";
  int      figure_count = 0;

  task automatic fail(string message);
    errors++;
    $display("TIMING error lanes %0d: %s", ENGINE_LANES, message);
  endtask

  // expected figures
  int expect_update_arrival     = (ENGINE_LANES == 3) ? 51 : 59;
  int expect_buffer_free        = 1;
  int expect_short_count        = 2;
  int expect_bypass_count       = (ENGINE_LANES == 3) ? 28 : 36;
  int expect_drop_count         = (ENGINE_LANES == 3) ? 51 : 59;
  int expect_read_register      = 8;
  int expect_read_nominal       = 8;
  int expect_write_threshold    = 5;
  int expect_write_block_length = 5;

  task automatic take_expectations();
    void'($value$plusargs("expect_update_arrival=%d", expect_update_arrival));
    void'($value$plusargs("expect_buffer_free=%d", expect_buffer_free));
    void'($value$plusargs("expect_short_count=%d", expect_short_count));
    void'($value$plusargs("expect_bypass_count=%d", expect_bypass_count));
    void'($value$plusargs("expect_drop_count=%d", expect_drop_count));
    void'($value$plusargs("expect_read_register=%d", expect_read_register));
    void'($value$plusargs("expect_read_nominal=%d", expect_read_nominal));
    void'($value$plusargs("expect_write_threshold=%d", expect_write_threshold));
    void'($value$plusargs("expect_write_block_length=%d", expect_write_block_length));
  endtask

  // One line per figure. An exact figure must hold for every event measured, a bound must hold for
  // the worst one, and a figure with no event measured fails.
  task automatic report(string name, string unit, int values[$], int documented, bit bound, string detail);
    int  worst, low;
    bit  ok;
    figure_count++;
    if (values.size() == 0) begin
      $display("TIMING figure %s lanes %0d: not measured (no event%s), documented %s%0d, FAIL",
               name, ENGINE_LANES, detail, bound ? "at most " : "", documented);
      failed_figures = {failed_figures, " ", name};
      return;
    end
    worst = values[0];
    low = values[0];
    foreach (values[i]) begin
      if (values[i] > worst)
        worst = values[i];
      if (values[i] < low)
        low = values[i];
    end
    ok = bound ? (worst <= documented) : (worst == documented && low == documented);
    $display("TIMING figure %s lanes %0d: %s %0d%s, documented %s%0d (%0d measured%s), %s",
             name, ENGINE_LANES, unit, worst, (low != worst) ? $sformatf(" (least %0d)", low) : "",
             bound ? "at most " : "", documented, values.size(), detail, ok ? "pass" : "FAIL");
    if (!ok)
      failed_figures = {failed_figures, " ", name};
  endtask

  // clocks
  int     clk_edges = 0;
  longint clk_rise_ps = 0;
  longint clk_period_ps = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    longint now;
    now = longint'($realtime * 1000.0);
    if (clk_edges > 0)
      clk_period_ps = now - clk_rise_ps;
    clk_rise_ps = now;
    clk_edges++;
  end

  // The low phase of ring_clk is stretched by ring_stretch_ps, set during the high phase before it, so
  // that a chosen ring edge falls at a chosen time against clk.
  longint ring_stretch_ps = 0;
  int     ring_edges = 0;

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_HALF_NS + ring_stretch_ps / 1000.0);
      ring_stretch_ps = 0;
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
    end
  end

  // ring master
  logic [48:0] ring_queue[$];
  int          take_edge = 0;
  int          take_clk_edges = 0;
  int          response_edges[$];
  logic [43:0] responses[$];

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_in_valid === 1'b1 && ring_in_data[45] === 1'b0) begin
      take_edge = ring_edges;
      take_clk_edges = clk_edges;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      case (ring_out_data[45:44])
        OP_RESPONSE: begin
          responses.push_back(ring_out_data[43:0]);
          response_edges.push_back(ring_edges);
        end
        OP_REFUSED: fail($sformatf("ring request refused, address %h", ring_out_data[43:32]));
        default:    fail($sformatf("unexpected ring word %h", ring_out_data));
      endcase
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

  function automatic logic [48:0] request(logic [1:0] opcode, logic [11:0] address, logic [31:0] data);
    return {1'b1, 2'd0, opcode, address, data};
  endfunction

  task automatic ring_idle(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    ring_queue.push_back(request(OP_WRITE, address, data));
    ring_queue.push_back('0);
  endtask

  task automatic wait_response(logic [11:0] address, output logic [31:0] data, output int edge_number);
    int waited;
    while (ring_queue.size() != 0)
      @(negedge ring_clk);
    waited = 0;
    while (responses.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no response to the read of %h", address));
        data = 'x;
        edge_number = -1;
        return;
      end
    end
    data = responses[0][31:0];
    edge_number = response_edges[0];
    if (responses[0][43:32] != address)
      fail($sformatf("response for %h to the read of %h", responses[0][43:32], address));
    void'(responses.pop_front());
    void'(response_edges.pop_front());
  endtask

  task automatic ring_read(logic [11:0] address, output logic [31:0] data);
    int edge_number;
    ring_queue.push_back(request(OP_READ, address, 32'h0));
    wait_response(address, data, edge_number);
  endtask

  // Returns after the ring posedge before target_ps, with the stretch set so that the next posedge,
  // which samples a word queued now, falls at target_ps.
  task automatic ring_edge_at(longint target_ps, output bit late);
    longint base;
    late = 1'b0;
    forever begin
      @(posedge ring_clk);
      base = longint'($realtime * 1000.0) + 2 * RING_HALF_PS;
      if (target_ps < base) begin
        late = 1'b1;
        return;
      end
      if (target_ps - base < 2 * RING_HALF_PS) begin
        ring_stretch_ps = target_ps - base;
        return;
      end
    end
  endtask

  // the next ring edge that lies tenths/10 of a clk period after a clk edge
  task automatic ring_phase(int tenths);
    longint base, offset, phase;
    @(posedge ring_clk);
    base = longint'($realtime * 1000.0) + 2 * RING_HALF_PS;
    phase = clk_period_ps * tenths / 10;
    offset = (phase - (base - clk_rise_ps)) % clk_period_ps;
    if (offset < 0)
      offset += clk_period_ps;
    ring_stretch_ps = offset;
  endtask

  function automatic longint clk_edge_ps(int edge_number);
    return clk_rise_ps + longint'(edge_number - clk_edges) * clk_period_ps;
  endfunction

  // snapshots
  int previous_burst_length = 0;
  int short_ends[$];

  task automatic send(int channel, logic [71:0] data, bit sync, output int cycle);
    @(negedge clk);
    cycle = clk_edges + 1;
    snap_valid = 1'b1;
    snap_channel = channel[7:0];
    snap_data = data;
    snap_sync = sync;
  endtask

  task automatic gap(int count);
    repeat (count) begin
      @(negedge clk);
      snap_valid = 1'b0;
      snap_sync = 1'b0;
      snap_channel = '0;
      snap_data = '0;
    end
  endtask

  function automatic logic [7:0] sample_byte(int re, int im);
    logic [3:0] re4, im4;
    re4 = re[3:0];
    im4 = im[3:0];
    return {re4, im4};
  endfunction

  function automatic logic [71:0] pattern_data(int index);
    logic [71:0] data;
    for (int e = 0; e < 8; e++)
      data[8 * e +: 8] = sample_byte(((index + e) % 7) - 3, ((index * 3 + e) % 5) - 2);
    data[71:64] = sample_byte(2, 1);
    return data;
  endfunction

  // returns the edges that sample the burst's first and last snapshots
  task automatic burst(int channel, int length, bit sync, output int first, output int last);
    int cycle;
    for (int i = 0; i < length; i++) begin
      send(channel, pattern_data(i), sync && i == 0, cycle);
      if (i == 0) begin
        first = cycle;
        if (previous_burst_length > 0 && previous_burst_length < 16)
          short_ends.push_back(cycle);
      end
    end
    last = cycle;
    previous_burst_length = length;
  endtask

  // dumps, in order, as the edge that samples the last snapshot of the burst that caused each
  int dump_ends[$];
  int bypass_ends[$];

  task automatic dump_burst(int channel, bit sync, bit bypassed);
    int first, last;
    burst(channel, 16, sync, first, last);
    dump_ends.push_back(last);
    if (bypassed)
      bypass_ends.push_back(last);
  endtask

  // probes
  int  arrival_edges[$];
  bit  arrival_dropped[$];
  int  second_write_edges[$];
  int  freed_edges[$];
  bit  second_write_full[$];
  int  nominal_read_edges[$];
  int  short_increments[$];
  int  drop_increments[$];
  int  bypass_increments[$];
  bit  watching_free = 1'b0;
  bit  nominal_read_last = 1'b0;
  int  nominal_wait_cycles = 0;

  logic [15:0] short_last = '0;
  logic [15:0] drops_last = '0;
  logic [15:0] bypassed_last = '0;

  // values seen at a negedge are those that the next rising edge samples
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (dut.u_app.upd_valid === 1'b1) begin
        arrival_edges.push_back(clk_edges + 1);
        arrival_dropped.push_back(dut.u_app.buffer_full === 1'b1);
      end
      if (watching_free && dut.u_app.buffer_full === 1'b0) begin
        freed_edges.push_back(clk_edges + 1);
        watching_free = 1'b0;
      end
      if (dut.u_app.u_app_mem0.write === 1'b1 && dut.u_app.u_app_mem0.addr[0] === 1'b1) begin
        second_write_edges.push_back(clk_edges + 1);
        second_write_full.push_back(dut.u_app.buffer_full === 1'b1);
        watching_free = 1'b1;
      end
      if (dut.nom_rd_en === 1'b1 && !nominal_read_last)
        nominal_read_edges.push_back(clk_edges + 1);
      nominal_read_last = dut.nom_rd_en === 1'b1;
      if (dut.nom_req_valid === 1'b1 && dut.nom_req_ready !== 1'b1)
        nominal_wait_cycles++;

      // an increment seen now was made at the last rising edge
      if (dut.u_snap.short_bursts !== short_last)
        short_increments.push_back(clk_edges);
      if (dut.u_app.update_drops !== drops_last)
        drop_increments.push_back(clk_edges);
      if (dut.u_regs.bypassed_updates !== bypassed_last)
        bypass_increments.push_back(clk_edges);
      short_last = dut.u_snap.short_bursts;
      drops_last = dut.u_app.update_drops;
      bypassed_last = dut.u_regs.bypassed_updates;
    end
  end

  // set-up
  localparam int DUMP_CHANNELS[2] = '{10, 20};

  function automatic logic [23:0] nominal_weight(int channel, int element);
    int re, im;
    re = ((channel * 37 + element * 613) % 3001) - 1500;
    im = ((channel * 91 + element * 419 + 777) % 3001) - 1500;
    return {re[11:0], im[11:0]};
  endfunction

  task automatic configure();
    logic [31:0] value;
    ring_write(THRESHOLD_ADDRESS, 32'd0);
    ring_write(BLOCK_LENGTH_ADDRESS, 32'd65535);
    foreach (DUMP_CHANNELS[c])
      for (int e = 0; e < 8; e++)
        ring_write({1'b0, 8'(DUMP_CHANNELS[c]), 3'(e)}, {8'h0, nominal_weight(DUMP_CHANNELS[c], e)});
    ring_write(CONTROL_ADDRESS, 32'd1);
    ring_read(CONTROL_ADDRESS, value);
    if (value != 32'd1)
      fail($sformatf("CONTROL read %0d after the set-up, expected 1", value));
  endtask

  // figures 1 and 2: updates, the write buffer and the status counters
  task automatic run_updates();
    int first, last;
    logic [31:0] value;

    // block 1 fills both channels, block 2 dumps channel 10 with room after it
    burst(10, 16, 1'b1, first, last);
    burst(20, 16, 1'b0, first, last);
    gap(80);
    dump_burst(10, 1'b1, 1'b0);
    gap(120);

    // a short burst of channel 30 ended by a burst of channel 40
    burst(30, 5, 1'b0, first, last);
    burst(40, 16, 1'b0, first, last);
    gap(60);

    // block 3 dumps channel 10 under a threshold that no burst reaches
    ring_write(THRESHOLD_ADDRESS, 32'hffff_ffff);
    ring_read(THRESHOLD_ADDRESS, value);
    if (value !== 32'hffff_ffff)
      fail($sformatf("THRESHOLD read %h, expected ffffffff", value));
    gap(4);
    dump_burst(10, 1'b1, 1'b1);
    gap(120);
    ring_write(THRESHOLD_ADDRESS, 32'd0);
    ring_read(THRESHOLD_ADDRESS, value);
    if (value !== 32'd0)
      fail($sformatf("THRESHOLD read %h, expected 0", value));
    gap(4);

    // Block 4 dumps channels 10 and 20 back to back, and two-snapshot bursts then leave no cycle
    // without an applied-store read, so the first update stays in the buffer and the second is dropped.
    dump_burst(10, 1'b1, 1'b0);
    dump_burst(20, 1'b0, 1'b0);
    for (int k = 0; k < 48; k++)
      burst((k % 2 == 0) ? 30 : 40, 2, 1'b0, first, last);
    gap(120);
  endtask

  // ring measurements
  int register_latencies[$];
  int quiet_nominal_latencies[$];
  int nominal_latencies[$];
  int nominal_waits = 0;
  int threshold_edges[$];
  int block_length_edges[$];

  // figure 3: reads beside a dump's own nominal reads
  task automatic nominal_read_trial(int offset, int tenths);
    int read_edge, target_edge, response_edge, distance;
    logic [31:0] value;
    bit late;

    // each dump reads the nominal store at the same distance from its burst as the first
    distance = nominal_read_edges[0] - dump_ends[0];
    fork
      begin
        dump_burst(10, 1'b1, 1'b0);
        gap(1);
      end
      begin
        target_edge = clk_edges + 16 + distance + offset;
        ring_edge_at(clk_edge_ps(target_edge - 1) + clk_period_ps * tenths / 10, late);
        if (late) begin
          fail($sformatf("nominal read trial %0d could not be placed", offset));
        end else begin
          nominal_wait_cycles = 0;
          ring_queue.push_back(request(OP_READ, {1'b0, 8'd20, 3'd3}, 32'h0));
          @(posedge ring_clk);
          #1;
          if (take_edge != ring_edges)
            fail($sformatf("nominal read trial %0d not sampled at ring edge %0d", offset, ring_edges));
          read_edge = take_edge;
          wait_response({1'b0, 8'd20, 3'd3}, value, response_edge);
          if (response_edge >= 0)
            nominal_latencies.push_back(response_edge - read_edge);
          if (nominal_wait_cycles > 0)
            nominal_waits++;
          if (value[23:0] !== nominal_weight(20, 3))
            fail($sformatf("nominal read beside a dump returned %h, expected %h", value[23:0], nominal_weight(20, 3)));
        end
      end
    join
    gap(100);
  endtask

  // figure 3: reads in quiet conditions at a chosen phase
  task automatic read_trial(logic [11:0] address, logic [31:0] expected, int tenths, inout int latencies[$]);
    int read_edge, response_edge;
    logic [31:0] value;
    ring_idle(4);
    ring_phase(tenths);
    ring_queue.push_back(request(OP_READ, address, 32'h0));
    @(posedge ring_clk);
    #1;
    if (take_edge != ring_edges)
      fail($sformatf("read of %h not sampled at ring edge %0d", address, ring_edges));
    read_edge = take_edge;
    wait_response(address, value, response_edge);
    if (response_edge >= 0)
      latencies.push_back(response_edge - read_edge);
    if (value !== expected)
      fail($sformatf("read of %h returned %h, expected %h", address, value, expected));
  endtask

  // figure 4: the clk edge from which a register write applies
  task automatic write_trial(logic [11:0] address, logic [31:0] data, int tenths, inout int edges[$]);
    int waited;
    logic [31:0] seen;
    ring_idle(4);
    ring_phase(tenths);
    ring_queue.push_back(request(OP_WRITE, address, data));
    @(posedge ring_clk);
    #1;
    if (take_edge != ring_edges)
      fail($sformatf("write to %h not sampled at ring edge %0d", address, ring_edges));
    waited = 0;
    forever begin
      @(negedge clk);
      seen = (address == THRESHOLD_ADDRESS) ? dut.u_regs.threshold : {16'd0, dut.u_regs.block_length};
      if (seen === data) begin
        // loaded at the last rising edge, so it applies from the next one
        edges.push_back(clk_edges - take_clk_edges + 1);
        break;
      end
      waited++;
      if (waited > APPLY_TIMEOUT) begin
        fail($sformatf("write of %h to %h not seen in %0d clk cycles", data, address, APPLY_TIMEOUT));
        break;
      end
    end
  endtask

  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  // An exact figure pairs each event with its cause in order, and a count that differs from the
  // causes' leaves the figure unmeasured.
  task automatic paired_figure(string name, string unit, int events[$], int causes[$], int documented,
                               string detail);
    int values[$];
    if (events.size() != causes.size()) begin
      report(name, unit, values, documented, 1'b0,
             $sformatf(" paired, %0d events for %0d causes%s", events.size(), causes.size(), detail));
      return;
    end
    foreach (events[i])
      values.push_back(events[i] - causes[i]);
    report(name, unit, values, documented, 1'b0, detail);
  endtask

  task automatic judge();
    int values[$];
    int dropped_ends[$];

    // figure 1
    paired_figure("update_arrival", "edge", arrival_edges, dump_ends, expect_update_arrival,
                  ", accepted and dropped");
    foreach (second_write_full[i])
      if (!second_write_full[i])
        fail($sformatf("second write at edge %0d with the buffer empty", second_write_edges[i]));
    paired_figure("buffer_free", "edges after the second write", freed_edges, second_write_edges,
                  expect_buffer_free, "");

    // figure 2
    foreach (arrival_dropped[i])
      if (arrival_dropped[i] && i < dump_ends.size())
        dropped_ends.push_back(dump_ends[i]);
    if (dropped_ends.size() != 1)
      fail($sformatf("%0d updates dropped, the run makes exactly one", dropped_ends.size()));
    paired_figure("short_count", "edge", short_increments, short_ends, expect_short_count, "");
    paired_figure("bypass_count", "edge", bypass_increments, bypass_ends, expect_bypass_count, "");
    paired_figure("drop_count", "edge", drop_increments, dropped_ends, expect_drop_count, "");

    // figure 3
    report("read_register", "ring cycles", register_latencies, expect_read_register, 1'b1, ", five phases");
    values = quiet_nominal_latencies;
    foreach (nominal_latencies[i])
      values.push_back(nominal_latencies[i]);
    report("read_nominal", "ring cycles", values, expect_read_nominal, 1'b1,
           $sformatf(", five phases alone and %0d beside a dump's nominal reads, %0d of them held by those",
                     nominal_latencies.size(), nominal_waits));

    // figure 4
    report("write_threshold", "clk edge", threshold_edges, expect_write_threshold, 1'b1, ", five phases");
    report("write_block_length", "clk edge", block_length_edges, expect_write_block_length, 1'b1, ", five phases");
  endtask

  initial begin
    logic [31:0] value;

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
    take_expectations();

    // resets
    #(4 * RING_HALF_NS * 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("timing: %0d engine lanes, clk %0.3f ns, ring_clk %0.1f ns", ENGINE_LANES, clk_period, 2 * RING_HALF_NS);
    ring_idle(12);
    configure();
    gap(8);

    run_updates();
    foreach (dump_ends[i])
      $display("timing: dump %0d after the burst ending at edge %0d, nominal reads from edge %0d",
               i, dump_ends[i], (i < nominal_read_edges.size()) ? nominal_read_edges[i] : -1);

    if (nominal_read_edges.size() == 0) begin
      fail("no nominal read of a dump seen, reads beside a dump not placed");
    end else begin
      for (int offset = COLLISION_FIRST; offset <= COLLISION_LAST; offset++)
        foreach (PHASES[p])
          nominal_read_trial(offset, PHASES[p]);
    end

    foreach (PHASES[p]) begin
      read_trial(THRESHOLD_ADDRESS, 32'd0, PHASES[p], register_latencies);
      read_trial({1'b0, 8'd10, 3'd5}, {8'h0, nominal_weight(10, 5)}, PHASES[p], quiet_nominal_latencies);
    end
    foreach (PHASES[p]) begin
      write_trial(THRESHOLD_ADDRESS, 32'h0001_0000 + p, PHASES[p], threshold_edges);
      write_trial(BLOCK_LENGTH_ADDRESS, 32'd1000 + p, PHASES[p], block_length_edges);
    end
    $display("timing: ring cycles of register reads %s, nominal reads %s, beside dumps %s",
             list_text(register_latencies), list_text(quiet_nominal_latencies), list_text(nominal_latencies));
    $display("timing: clk edges of THRESHOLD writes %s, BLOCK_LENGTH writes %s",
             list_text(threshold_edges), list_text(block_length_edges));

    judge();
    if (errors != 0)
      failed_figures = {failed_figures, " ", $sformatf("(%0d errors)", errors)};
    if (failed_figures == "")
      $display("TIMING PASS lanes %0d: %0d figures", ENGINE_LANES, figure_count);
    else
      $display("TIMING FAIL lanes %0d:%s", ENGINE_LANES, failed_figures);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("TIMING FAIL lanes %0d: watchdog", ENGINE_LANES);
    $finish;
  end

endmodule

module interface_timing_tb_lanes2;
  interface_timing_tb #(.ENGINE_LANES(2)) bench ();
endmodule

module interface_timing_tb_lanes3;
  interface_timing_tb #(.ENGINE_LANES(3)) bench ();
endmodule
