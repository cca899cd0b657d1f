`timescale 1ns/1ps

module nominal_reset_tb;

  localparam realtime RING_HALF_NS = 20.0;
  localparam realtime RING_OFFSET_NS = 3.1;
  localparam realtime RING_DRIVE_NS = 2.0;
  localparam realtime RING_SAMPLE_NS = 39.0;
  localparam realtime PIN_SAMPLE_NS = 0.1;
  localparam realtime FALL_NS = 2.0;
  localparam realtime RISE_NS = 3.0;
  localparam realtime WATCHDOG_NS = 1000000.0;

  localparam logic [1:0] OP_WRITE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_RESPONSE = 2'b10;
  localparam logic [1:0] OP_REFUSED = 2'b11;

  localparam int DUMP_CHANNEL = 42;
  localparam int WEIGHT_CHANNELS[3] = '{0, DUMP_CHANNEL, 255};
  localparam int DUMP_TIMEOUT = 80;
  localparam int READ_BACK_TIMEOUT = 300;
  localparam int MAX_ERROR_LINES = 100;

  // nominal_timer is 7 after the edge that takes the dump start, so the macros take the dump's two
  // nominal reads at the seventh and eighth edges after it
  localparam int TIMER_LOAD = 7;
  localparam int FIRST_READ = 7;

  // falls after edges r-7 to r+6, where r takes the dump's first nominal read
  localparam int POSITIONS = 14;
  localparam int LOW_EDGES[4] = '{0, 1, 3, 8};

  // The registers that drive the macros (nom_rst_n and fifo_core_rst_n) are cleared just after the
  // second rising clk edge after rst_n falls, hold their reset values at every edge up to the third at
  // or after it rises, and change again at the fourth at the earliest. The macros therefore see
  // A_MEN = 0 at every edge from the third after the fall to the fourth after the rise. After a pulse
  // that no edge sees, edge n after the rise is edge n after the fall, so the window is edges 3 and 4.
  localparam int WINDOW_FIRST = 3;
  localparam int WINDOW_LAST_AFTER_RISE = 4;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         snap_valid;
  logic         snap_sync;
  logic [71:0]  snap_data;
  logic [7:0]   snap_channel;
  logic [144:0] thru_in;
  logic         beam_valid;
  logic         beam_sync;
  logic [31:0]  beam_data;
  logic [7:0]   beam_channel;
  logic [144:0] thru_out;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  galangal_rfi dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .snap_valid    (snap_valid),
    .snap_sync     (snap_sync),
    .snap_data     (snap_data),
    .snap_channel  (snap_channel),
    .thru_in       (thru_in),
    .beam_valid    (beam_valid),
    .beam_sync     (beam_sync),
    .beam_data     (beam_data),
    .beam_channel  (beam_channel),
    .thru_out      (thru_out),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // errors
  int    errors;
  int    error_lines;
  string case_name;

  function automatic void fail(string where, string message);
    errors++;
    if (error_lines < MAX_ERROR_LINES) begin
      $display("NOMRESET FAIL %s%s: %s", case_name == "" ? "run" : case_name, where, message);
      error_lines++;
    end
  endfunction

  // synchronizer flops
  localparam int SYNC_FLOPS = 17;
  localparam string SYNC_NAMES[SYNC_FLOPS] = '{
    "u_nom_reset.catch", "u_nom_reset.stage1", "u_nom_reset.stage2",
    "u_cdc.u_fifo_core_reset.catch", "u_cdc.u_fifo_core_reset.stage1", "u_cdc.u_fifo_core_reset.stage2",
    "u_cdc.u_fifo_ring_reset.catch", "u_cdc.u_fifo_ring_reset.stage1", "u_cdc.u_fifo_ring_reset.stage2",
    "u_core_reset.stage1", "u_core_reset.stage2", "u_ring_reset.stage1", "u_ring_reset.stage2",
    "u_cdc.u_core_ready_reset.stage1", "u_cdc.u_core_ready_reset.stage2",
    "u_cdc.ready_stage1", "u_cdc.ready_stage2"
  };

  function automatic logic sync_flop(int index);
    case (index)
      0: return dut.u_nom_reset.catch;
      1: return dut.u_nom_reset.stage1;
      2: return dut.u_nom_reset.stage2;
      3: return dut.u_cdc.u_fifo_core_reset.catch;
      4: return dut.u_cdc.u_fifo_core_reset.stage1;
      5: return dut.u_cdc.u_fifo_core_reset.stage2;
      6: return dut.u_cdc.u_fifo_ring_reset.catch;
      7: return dut.u_cdc.u_fifo_ring_reset.stage1;
      8: return dut.u_cdc.u_fifo_ring_reset.stage2;
      9: return dut.u_core_reset.stage1;
      10: return dut.u_core_reset.stage2;
      11: return dut.u_ring_reset.stage1;
      12: return dut.u_ring_reset.stage2;
      13: return dut.u_cdc.u_core_ready_reset.stage1;
      14: return dut.u_cdc.u_core_ready_reset.stage2;
      15: return dut.u_cdc.ready_stage1;
      default: return dut.u_cdc.ready_stage2;
    endcase
  endfunction

  // clocks
  real     clk_period;
  bit      clocks_on;
  int      clk_edges;
  realtime edge_time;

  initial begin
    string text;
    clk = 1'b0;
    clk_period = 7.143;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0 - PIN_SAMPLE_NS);
      check_pins(clk_edges + 1);
      #(PIN_SAMPLE_NS);
      clk_edges++;
      edge_time = $realtime;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(RING_OFFSET_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // state of the case under way
  bit   dump_watch;
  int   read_edge;
  int   reads_seen;
  bit   armed;
  bit   pulse;
  int   fall_edge;
  int   rise_edge;
  logic access_after_fall[2];
  logic [3:0] timer_before_second;
  int   window_edges;
  int   window_last;
  bit   pins_watched;

  function automatic string edge_text(int edge_number);
    if (!armed)
      return $sformatf("clk edge %0d of the run", edge_number);
    if (edge_number <= fall_edge)
      return $sformatf("clk edge %0d before the fall", 1 + fall_edge - edge_number);
    if (rise_edge < 0)
      return $sformatf("clk edge %0d after the fall", edge_number - fall_edge);
    return $sformatf("clk edge %0d after the fall, %0d after the rise", edge_number - fall_edge,
                     edge_number - rise_edge);
  endfunction

  // A_MEN as the macros take it at the coming edge
  function automatic void check_pins(int edge_number);
    logic enable[2];
    enable[0] = dut.u_nom.u_nom_mem0.u_macro.A_MEN;
    enable[1] = dut.u_nom.u_nom_mem1.u_macro.A_MEN;

    if (dump_watch && (edge_number == read_edge || edge_number == read_edge + 1)
        && enable[0] === 1'b1 && enable[1] === 1'b1)
      reads_seen++;

    if (!armed)
      return;
    if (pulse && rst_n !== 1'b1)
      fail({" at ", edge_text(edge_number)}, "a clk edge saw the pulse, so the case is void");
    if (edge_number == fall_edge + 1 || edge_number == fall_edge + 2)
      access_after_fall[edge_number - fall_edge - 1] = enable[0] | enable[1];
    if (edge_number == fall_edge + 2)
      timer_before_second = dut.u_engine.nominal_timer;

    if (edge_number >= fall_edge + WINDOW_FIRST
        && (rise_edge < 0 || edge_number <= rise_edge + WINDOW_LAST_AFTER_RISE)) begin
      window_edges++;
      window_last = edge_number - fall_edge;
      for (int m = 0; m < 2; m++)
        if (enable[m] !== 1'b0)
          fail({" at ", edge_text(edge_number)}, $sformatf("u_nom_mem%0d sees A_MEN %b", m, enable[m]));
    end
  endfunction

  // the macro inputs change only in the time step of a rising clk edge
  always @(dut.u_nom.u_nom_mem0.u_macro.A_MEN or dut.u_nom.u_nom_mem0.u_macro.A_WEN
           or dut.u_nom.u_nom_mem0.u_macro.A_REN or dut.u_nom.u_nom_mem0.u_macro.A_ADDR
           or dut.u_nom.u_nom_mem0.u_macro.A_DIN or dut.u_nom.u_nom_mem0.u_macro.A_BM)
    if (pins_watched && $realtime != edge_time)
      fail($sformatf(" %.3f ns after %s", $realtime - edge_time, edge_text(clk_edges)),
           "u_nom_mem0 inputs changed between two clk edges");

  always @(dut.u_nom.u_nom_mem1.u_macro.A_MEN or dut.u_nom.u_nom_mem1.u_macro.A_WEN
           or dut.u_nom.u_nom_mem1.u_macro.A_REN or dut.u_nom.u_nom_mem1.u_macro.A_ADDR
           or dut.u_nom.u_nom_mem1.u_macro.A_DIN or dut.u_nom.u_nom_mem1.u_macro.A_BM)
    if (pins_watched && $realtime != edge_time)
      fail($sformatf(" %.3f ns after %s", $realtime - edge_time, edge_text(clk_edges)),
           "u_nom_mem1 inputs changed between two clk edges");

  // weights
  logic [23:0] weights[int];
  bit          answered[int];
  bit          reading_back;

  function automatic logic [23:0] weight_value(int address);
    logic [31:0] mixed;
    mixed = 32'(address) * 32'h9E37_79B9 ^ 32'h005A_C3E1;
    return mixed[27:4];
  endfunction

  // ring master
  typedef struct {
    logic        valid;
    logic [47:0] data;
    bit          retry;
  } ring_word_t;

  ring_word_t ring_queue[$];
  ring_word_t ring_current;
  ring_word_t ring_previous;
  bit         ring_traffic;
  int         traffic_index;
  int         refused_seen;
  int         responses_seen;

  function automatic ring_word_t request(logic [1:0] opcode, int address, logic [31:0] data, bit retry);
    ring_word_t word;
    word.valid = 1'b1;
    word.data = {2'd0, opcode, 12'(address), data};
    word.retry = retry;
    return word;
  endfunction

  function automatic void take_ring_word(ring_word_t sent, logic valid, logic [47:0] data);
    int address;
    if (valid === 1'b0)
      return;
    if (valid !== 1'b1) begin
      fail("", $sformatf("ring_out_valid is %b", valid));
      return;
    end
    address = data[43:32];
    if (data[47:44] === {2'd0, OP_REFUSED}) begin
      if (!(sent.valid && sent.data[47:46] == 2'd0 && !sent.data[45] && data[43:0] === sent.data[43:0]))
        fail("", $sformatf("refused word 0x%012h for no request of the last ring edge", data));
      else if (sent.retry)
        ring_queue.push_back(sent);
      refused_seen++;
    end else if (data[47:44] === {2'd0, OP_RESPONSE}) begin
      responses_seen++;
      if (!weights.exists(address))
        fail("", $sformatf("response for address 0x%03h, which was never read", address));
      else if (data[31:0] !== {8'd0, weights[address]})
        fail("", $sformatf("nominal weight 0x%03h read 0x%08h, written 0x%06h", address, data[31:0],
                           weights[address]));
      else if (reading_back)
        answered[address] = 1'b1;
    end else begin
      fail("", $sformatf("unexpected ring word 0x%012h", data));
    end
  endfunction

  // A word driven after one ring edge is taken at the next, and its outcome is sampled 1 ns before the
  // edge after that. During traffic, reads of the dumped channel's weights fill every idle slot.
  initial begin
    ring_current = '{valid: 1'b0, data: '0, retry: 1'b0};
    wait (clocks_on);
    forever begin
      @(posedge ring_clk);
      ring_previous = ring_current;
      #(RING_DRIVE_NS);
      if (ring_queue.size() > 0) begin
        ring_current = ring_queue.pop_front();
      end else if (ring_traffic) begin
        ring_current = request(OP_READ, DUMP_CHANNEL * 8 + traffic_index % 8, 32'h0, 1'b0);
        traffic_index++;
      end else begin
        ring_current = '{valid: 1'b0, data: '0, retry: 1'b0};
      end
      ring_in_valid = ring_current.valid;
      ring_in_data = ring_current.data;
      #(RING_SAMPLE_NS - RING_DRIVE_NS);
      take_ring_word(ring_previous, ring_out_valid, ring_out_data);
    end
  end

  task automatic wait_ring_idle();
    do
      @(posedge ring_clk);
    while (ring_queue.size() > 0 || ring_current.valid || ring_previous.valid);
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic write_weights();
    foreach (WEIGHT_CHANNELS[c])
      for (int e = 0; e < 8; e++) begin
        int address;
        address = WEIGHT_CHANNELS[c] * 8 + e;
        weights[address] = weight_value(address);
        ring_queue.push_back(request(OP_WRITE, address, {8'd0, weights[address]}, 1'b1));
      end
    wait_ring_idle();
  endtask

  // every weight is read until its response comes, and a refused read is sent again
  task automatic read_back_weights(output int count);
    int waited;
    answered.delete();
    reading_back = 1'b1;
    foreach (weights[address])
      ring_queue.push_back(request(OP_READ, address, 32'h0, 1'b1));
    waited = 0;
    while (answered.size() < weights.size() && waited < READ_BACK_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    foreach (weights[address])
      if (!answered.exists(address))
        fail("", $sformatf("nominal weight 0x%03h was not read back within %0d ring edges", address,
                           READ_BACK_TIMEOUT));
    count = answered.size();
    reading_back = 1'b0;
    ring_queue.delete();
    wait_ring_idle();
  endtask

  // snapshots
  function automatic logic [71:0] snapshot_data(int index);
    logic [71:0] data;
    for (int e = 0; e < 8; e++) begin
      logic [3:0] re, im;
      re = 4'(((index + 2 * e) % 7) - 3);
      im = 4'(((3 * index + e) % 5) - 2);
      data[8 * e +: 8] = {re, im};
    end
    data[71:64] = 8'h21;
    return data;
  endfunction

  task automatic burst(int channel, bit sync);
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      snap_valid = 1'b1;
      snap_channel = 8'(channel);
      snap_data = snapshot_data(i);
      snap_sync = sync && i == 0;
    end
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

  // cases
  int cases_with_read_set[4];

  function automatic string position_text(int offset);
    if (offset == 0)
      return "r";
    if (offset > 0)
      return $sformatf("r+%0d", offset);
    return $sformatf("r-%0d", -offset);
  endfunction

  // The first burst after a reset only integrates, so the second one dumps. rst_n falls FALL_NS after
  // the edge that comes position edges after the one loading nominal_timer.
  task automatic run_case(int position, int length_index);
    int  errors_before;
    int  dump_edge;
    int  waited;
    int  low_edges;
    int  read_back;
    bit  read_set;

    low_edges = LOW_EDGES[length_index];
    case_name = $sformatf("fall %.1f ns after edge %s (%s)", FALL_NS, position_text(position - FIRST_READ),
                          low_edges == 0 ? "pulse" : low_edges == 1 ? "1 edge low" : $sformatf("%0d edges low", low_edges));
    errors_before = errors;
    refused_seen = 0;
    responses_seen = 0;

    ring_traffic = 1'b1;
    burst(DUMP_CHANNEL, 1'b1);
    gap(6);
    burst(DUMP_CHANNEL, 1'b1);
    gap(1);

    waited = 0;
    while (dut.u_engine.nominal_timer !== 4'(TIMER_LOAD) && waited < DUMP_TIMEOUT) begin
      @(posedge clk);
      #(PIN_SAMPLE_NS);
      waited++;
    end
    if (waited >= DUMP_TIMEOUT) begin
      fail("", $sformatf("no dump within %0d clk edges of the second burst", DUMP_TIMEOUT));
      ring_traffic = 1'b0;
      gap(10);
      return;
    end
    dump_edge = clk_edges;
    read_edge = dump_edge + FIRST_READ;
    reads_seen = 0;
    dump_watch = 1'b1;

    repeat (position) @(posedge clk);
    #(edge_time + FALL_NS - $realtime);
    pulse = low_edges == 0;
    fall_edge = clk_edges;
    rise_edge = -1;
    window_edges = 0;
    window_last = 0;
    access_after_fall = '{1'bx, 1'bx};
    timer_before_second = 'x;
    armed = 1'b1;
    rst_n = 1'b0;

    if (pulse) begin
      #(0.4 * clk_period);
    end else begin
      repeat (low_edges) @(posedge clk);
      #(RISE_NS);
    end
    rise_edge = clk_edges;
    rst_n = 1'b1;
    ring_traffic = 1'b0;

    repeat (WINDOW_LAST_AFTER_RISE + 2) @(posedge clk);
    dump_watch = 1'b0;
    if (position - FIRST_READ >= -1 && reads_seen != 2)
      fail("", $sformatf("the macros took %0d of the dump's reads at edges r and r+1 (edge r is %0d edges after the timer load), expected 2",
                         reads_seen, FIRST_READ));
    read_set = timer_before_second === 4'd2 || timer_before_second === 4'd1;
    if (read_set)
      cases_with_read_set[length_index]++;

    repeat (8) @(posedge ring_clk);
    read_back_weights(read_back);
    armed = 1'b0;

    $display("nominal_reset %s: A_MEN %b %b at edges 1 and 2 after the fall, nominal_timer %0d before edge 2, window edges %0d to %0d (%0d checked), %0d refused, %0d responses, %0d of %0d weights read back, %0d errors",
             case_name, access_after_fall[0], access_after_fall[1], timer_before_second, WINDOW_FIRST,
             window_last, window_edges, refused_seen, responses_seen, read_back, weights.size(),
             errors - errors_before);
    case_name = "";
    gap(10);
  endtask

  // test mode from power-up, both clocks stopped
  task automatic test_mode_reset();
    int unknown;
    int cleared;
    int errors_before;
    logic value;

    errors_before = errors;
    case_name = "test mode, clocks stopped";
    #1;
    unknown = 0;
    for (int i = 0; i < SYNC_FLOPS; i++) begin
      value = sync_flop(i);
      if (value === 1'bx)
        unknown++;
      else
        fail(", power-up", $sformatf("%s is %b, expected x, so a missing reset could not show", SYNC_NAMES[i],
                                     value));
    end

    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #5;
    cleared = 0;
    for (int i = 0; i < SYNC_FLOPS; i++) begin
      value = sync_flop(i);
      if (value === 1'b0)
        cleared++;
      else
        fail(", both resets low", $sformatf("%s is %b, expected 0", SYNC_NAMES[i], value));
    end
    $display("nominal_reset test mode, clocks stopped: %0d of %0d synchronizer flops unknown at power-up, %0d at 0 with both resets low, %0d errors",
             unknown, SYNC_FLOPS, cleared, errors - errors_before);
    case_name = "";
  endtask

  initial begin
    int read_back;

    errors = 0;
    error_lines = 0;
    case_name = "";
    clocks_on = 1'b0;
    pins_watched = 1'b0;
    armed = 1'b0;
    dump_watch = 1'b0;
    ring_traffic = 1'b0;
    reading_back = 1'b0;
    edge_time = 0.0;
    clk_edges = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    snap_valid = 1'b0;
    snap_sync = 1'b0;
    snap_data = '0;
    snap_channel = '0;
    thru_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b1;
    scan_in = '0;

    test_mode_reset();

    // functional power-up reset with both clocks running
    test_mode = 1'b0;
    #5;
    clocks_on = 1'b1;
    repeat (8) @(posedge ring_clk);
    #7;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    pins_watched = 1'b1;

    case_name = "loading";
    write_weights();
    read_back_weights(read_back);
    $display("nominal_reset loading: %0d weights written, %0d read back", weights.size(), read_back);
    case_name = "";

    for (int length_index = 0; length_index < $size(LOW_EDGES); length_index++)
      for (int position = 0; position < POSITIONS; position++)
        run_case(position, length_index);

    // the sweep must catch the engine setting nom_rd_en at the second edge with every length
    for (int length_index = 0; length_index < $size(LOW_EDGES); length_index++)
      if (cases_with_read_set[length_index] == 0)
        fail("", $sformatf("no case with %0d edges low has nominal_timer at 2 or 1 before edge 2 after the fall, so the sweep misses the reads",
                           LOW_EDGES[length_index]));

    $display("nominal_reset: %0d cases, %.1f us simulated, %0d errors", $size(LOW_EDGES) * POSITIONS,
             $realtime / 1000.0, errors);
    if (errors > 0) begin
      $display("NOMRESET FAIL");
    end else begin
      $display("NOMRESET PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("NOMRESET FAIL watchdog at %.0f ns", WATCHDOG_NS);
    $display("NOMRESET FAIL");
    $finish;
  end

endmodule
