`timescale 1ns/1ps

module ring_reset_tb;

  localparam realtime RING_HALF_NS = 20.0;
  localparam realtime DRIVE_NS = 2.0;
  localparam realtime SAMPLE_NS = 39.0;

  localparam logic [1:0] OP_WRITE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_RESPONSE = 2'b10;
  localparam logic [1:0] OP_REFUSED = 2'b11;

  localparam logic [11:0] NOMINAL_ADDRESS = 12'h000;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h800;
  localparam logic [11:0] BLOCK_LENGTH_ADDRESS = 12'h801;
  localparam logic [31:0] THRESHOLD_RESET = 32'd0;
  localparam logic [31:0] BLOCK_LENGTH_RESET = 32'd16;

  localparam int PRELOAD_READS = 5;
  localparam int PRELOAD_FILL = 18;
  localparam int DRAIN_EDGES = 24;
  localparam int MAX_ERROR_LINES = 100;

  // both FIFOs hold eight words
  localparam int ROOM = 8;
  // ring cycles from the taking edge to a ready response, plus one per read still ahead of it
  localparam int RESPONSE_CYCLES = 8;
  // Hop-0 requests are refused up to rise edge 4 and taken from rise edge 5. After a pulse that no ring
  // edge sees, the core end waits for the ring end's reset at the second edge, so the first is taken at
  // rise edge 6.
  localparam int FIRST_TAKEN = 5;
  localparam int FIRST_TAKEN_UNSEEN = 6;
  int            first_taken = FIRST_TAKEN;

  logic          clk;
  logic          ring_clk;
  logic          rst_n;
  logic          ring_rst_n;
  logic          snap_valid;
  logic          snap_sync;
  logic [71:0]   snap_data;
  logic [7:0]    snap_channel;
  logic [144:0]  thru_in;
  logic          beam_valid;
  logic          beam_sync;
  logic [31:0]   beam_data;
  logic [7:0]    beam_channel;
  logic [144:0]  thru_out;
  logic          ring_in_valid;
  logic [47:0]   ring_in_data;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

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

  // clocks
  real clk_period;

  initial begin
    string text;
    clk = 1'b0;
    clk_period = 7.143;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // words
  typedef struct {
    logic        valid;
    logic [47:0] data;
  } ring_word_t;

  typedef struct {
    logic [47:0] data;
    int          due_edge;
    bit          late;
  } response_t;

  function automatic ring_word_t idle_word();
    ring_word_t word;
    word.valid = 1'b0;
    word.data = '0;
    return word;
  endfunction

  function automatic ring_word_t make_word(logic [1:0] hop, logic [1:0] opcode, logic [11:0] address,
                                           logic [31:0] data);
    ring_word_t word;
    word.valid = 1'b1;
    word.data = {hop, opcode, address, data};
    return word;
  endfunction

  function automatic ring_word_t refused_word(ring_word_t request);
    return make_word(2'd0, OP_REFUSED, request.data[43:32], request.data[31:0]);
  endfunction

  function automatic ring_word_t response_word(logic [11:0] address, logic [31:0] data);
    return make_word(2'd0, OP_RESPONSE, address, data);
  endfunction

  // a word for another block, as this block must pass it on
  function automatic ring_word_t passed_word(ring_word_t word);
    logic [1:0] hop;
    hop = word.data[47:46];
    if (!word.data[45])
      hop = hop - 2'd1;
    else if (hop != 2'd3)
      hop = hop + 2'd1;
    return make_word(hop, word.data[45:44], word.data[43:32], word.data[31:0]);
  endfunction

  function automatic ring_word_t other_word(int index);
    logic [1:0]  hops[8] = '{2'd1, 2'd2, 2'd3, 2'd0, 2'd3, 2'd1, 2'd1, 2'd3};
    logic [1:0]  opcodes[8] = '{OP_WRITE, OP_READ, OP_WRITE, OP_RESPONSE, OP_RESPONSE, OP_REFUSED, OP_READ,
                                OP_REFUSED};
    logic [11:0] address;
    logic [31:0] data;
    address = 12'h100 + 12'(index * 37);
    data = 32'h3C00_0000 ^ (32'(index) * 32'h9E37_79B9);
    return make_word(hops[index % 8], opcodes[index % 8], address, data);
  endfunction

  function automatic string describe(ring_word_t word);
    string kinds[4] = '{"write", "read", "response", "refused"};
    if (word.valid !== 1'b1) begin
      if (word.valid === 1'b0 && word.data === '0)
        return "idle";
      return $sformatf("valid %b data 0x%012h", word.valid, word.data);
    end
    if ($isunknown(word.data))
      return $sformatf("valid data 0x%012h", word.data);
    return $sformatf("hop %0d %s 0x%03h 0x%08h", word.data[47:46], kinds[word.data[45:44]], word.data[43:32],
                     word.data[31:0]);
  endfunction

  function automatic bit same_word(ring_word_t seen, ring_word_t expected);
    if (expected.valid)
      return seen.valid === 1'b1 && seen.data === expected.data;
    return seen.valid === 1'b0 && seen.data === '0;
  endfunction

  bit trace;

  initial trace = $test$plusargs("trace");

  // errors and counts
  int    errors;
  int    error_lines;
  string case_name;
  int    refused_seen;
  int    responses_seen;
  int    taken_seen;

  task automatic fail(string where, string message);
    errors++;
    if (error_lines < MAX_ERROR_LINES) begin
      $display("RINGRESET FAIL %s at %s: %s", case_name, where, message);
      error_lines++;
    end
  endtask

  // stimulus of one case
  ring_word_t stimulus[$];
  int         fall_index;
  int         rise_index;
  int         other_count;

  task automatic add(ring_word_t word);
    stimulus.push_back(word);
  endtask

  task automatic add_others(int count);
    repeat (count) begin
      add(other_word(other_count));
      other_count++;
    end
  endtask

  task automatic add_idle(int count);
    repeat (count) add(idle_word());
  endtask

  task automatic add_reads(logic [11:0] address, int count);
    repeat (count) add(make_word(2'd0, OP_READ, address, 32'h0000_0000));
  endtask

  // Both layouts set the registers, then leave PRELOAD_READS responses waiting behind a full ring,
  // so that every hop-0 request near the fall frees a slot that a response would take.
  task automatic build_case(bit long_reset, int tag);
    stimulus.delete();
    other_count = tag * 64;

    add(make_word(2'd0, OP_WRITE, THRESHOLD_ADDRESS, 32'hA5A5_0000 | 32'(tag)));
    add_idle(1);
    add(make_word(2'd0, OP_WRITE, BLOCK_LENGTH_ADDRESS, 32'h0000_0120 | 32'(tag)));
    add_idle(1);
    add(make_word(2'd0, OP_WRITE, NOMINAL_ADDRESS, 32'h0A5C_3E00 | 32'(tag)));
    add_idle(5);

    add_reads(THRESHOLD_ADDRESS, PRELOAD_READS);
    add_others(PRELOAD_FILL);

    add_reads(BLOCK_LENGTH_ADDRESS, 2);
    fall_index = stimulus.size();
    if (!long_reset) begin
      rise_index = fall_index;
      add_reads(BLOCK_LENGTH_ADDRESS, 8);
    end else begin
      add_reads(BLOCK_LENGTH_ADDRESS, 3);
      add_others(2);
      add(make_word(2'd0, OP_WRITE, BLOCK_LENGTH_ADDRESS, 32'h0000_0777));
      add_idle(1);
      add(make_word(2'd0, OP_WRITE, THRESHOLD_ADDRESS, 32'hDEAD_0000 | 32'(tag)));
      add_others(1);
      add_reads(BLOCK_LENGTH_ADDRESS, 2);
      rise_index = stimulus.size();
      add_reads(BLOCK_LENGTH_ADDRESS, 8);
    end

    add_idle(DRAIN_EDGES);
    add_reads(THRESHOLD_ADDRESS, 1);
    add_reads(BLOCK_LENGTH_ADDRESS, 1);
    add_reads(NOMINAL_ADDRESS, 1);
    add_idle(DRAIN_EDGES);
  endtask

  // model of this block's registers and pending responses
  logic [31:0] threshold;
  logic [31:0] block_length;
  logic [31:0] nominal;
  response_t   pending[$];
  int          write_edges[$];

  function automatic logic [31:0] read_value(logic [11:0] address);
    case (address)
      NOMINAL_ADDRESS: return nominal;
      THRESHOLD_ADDRESS: return threshold;
      BLOCK_LENGTH_ADDRESS: return block_length & 32'h0000_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic int outstanding(int edge_number);
    while (write_edges.size() > 0 && write_edges[0] + RESPONSE_CYCLES < edge_number)
      void'(write_edges.pop_front());
    return pending.size() + write_edges.size();
  endfunction

  // A free slot carries the oldest pending response or stays idle, and once that response is due
  // it must leave. A wrong response is taken for the expected one and a late one is reported once, so
  // that one fault gives one line.
  task automatic check_free_slot(string where, int edge_number, ring_word_t seen, bit closed);
    ring_word_t expected;
    if (closed || pending.size() == 0) begin
      if (!same_word(seen, idle_word()))
        fail(where, $sformatf("saw %s, expected idle%s", describe(seen),
                              closed ? " (no response may leave)" : ""));
      return;
    end
    expected = '{valid: 1'b1, data: pending[0].data};
    if (same_word(seen, expected)) begin
      void'(pending.pop_front());
      responses_seen++;
    end else if (!same_word(seen, idle_word())) begin
      fail(where, $sformatf("saw %s, expected idle or %s", describe(seen), describe(expected)));
      if (seen.valid === 1'b1 && seen.data[47:44] === {2'd0, OP_RESPONSE})
        void'(pending.pop_front());
    end else if (edge_number >= pending[0].due_edge && !pending[0].late) begin
      fail(where, $sformatf("saw idle, expected %s (due since ring edge %0d of the case)", describe(expected),
                            pending[0].due_edge));
      pending[0].late = 1'b1;
    end
  endtask

  task automatic take_request(ring_word_t request, int edge_number);
    if (request.data[44]) begin
      response_t response;
      response.data = response_word(request.data[43:32], read_value(request.data[43:32])).data;
      response.due_edge = pending.size() < ROOM - 1 ? edge_number + RESPONSE_CYCLES + pending.size() : 1 << 30;
      response.late = 1'b0;
      pending.push_back(response);
    end else begin
      case (request.data[43:32])
        NOMINAL_ADDRESS: nominal = request.data[31:0] & 32'h00FF_FFFF;
        THRESHOLD_ADDRESS: threshold = request.data[31:0];
        BLOCK_LENGTH_ADDRESS: block_length = request.data[31:0] & 32'h0000_FFFF;
        default: ;
      endcase
      write_edges.push_back(edge_number);
    end
    taken_seen++;
  endtask

  // checks of one ring edge
  task automatic check_edge(ring_word_t sampled, ring_word_t seen, int edge_number, bit with_reset,
                            int after_fall, int after_rise);
    string where;
    bit    closed;
    bit    must_take;

    if (after_fall <= 0)
      where = $sformatf("ring edge %0d before the %sfall", 1 - after_fall, with_reset ? "" : "notional ");
    else if (!with_reset || after_rise <= 0)
      where = $sformatf("ring edge %0d after the %sfall", after_fall, with_reset ? "" : "notional ");
    else
      where = $sformatf("ring edge %0d after the fall, %0d after the rise", after_fall, after_rise);
    where = {where, $sformatf(" (edge %0d of the case)", edge_number)};

    if (with_reset && after_fall == 1) begin
      pending.delete();
      write_edges.delete();
      threshold = THRESHOLD_RESET;
      block_length = BLOCK_LENGTH_RESET;
    end
    closed = with_reset && after_fall >= 1 && after_rise < first_taken;

    if (!with_reset && (after_fall == 1 || after_fall == 2)
        && !(seen.valid === 1'b1 && seen.data[47:44] === {2'd0, OP_RESPONSE}))
      fail(where, $sformatf("saw %s, expected a response of this block, without which the case separates nothing",
                            describe(seen)));

    if (!sampled.valid) begin
      check_free_slot(where, edge_number, seen, closed);
    end else if (sampled.data[45] || sampled.data[47:46] != 2'd0) begin
      if (!same_word(seen, passed_word(sampled)))
        fail(where, $sformatf("saw %s, expected %s", describe(seen), describe(passed_word(sampled))));
    end else if (closed) begin
      if (same_word(seen, refused_word(sampled)))
        refused_seen++;
      else
        fail(where, $sformatf("saw %s, expected %s", describe(seen), describe(refused_word(sampled))));
    end else begin
      must_take = (with_reset && after_rise == first_taken) || outstanding(edge_number) < ROOM;
      if (same_word(seen, refused_word(sampled))) begin
        refused_seen++;
        if (must_take)
          fail(where, $sformatf("saw %s, expected the request to be taken", describe(seen)));
      end else begin
        check_free_slot(where, edge_number, seen, 1'b0);
        take_request(sampled, edge_number);
      end
    end
  endtask

  // rst_n falls fall_ns after the edge at fall_index and rises rise_ns after the edge at rise_index
  task automatic run_case(string name, bit long_reset, bit with_reset, realtime fall_ns, realtime rise_ns,
                          int tag);
    ring_word_t seen;
    int         errors_before;

    case_name = name;
    errors_before = errors;
    first_taken = long_reset ? FIRST_TAKEN : FIRST_TAKEN_UNSEEN;
    refused_seen = 0;
    responses_seen = 0;
    taken_seen = 0;
    build_case(long_reset, tag);

    for (int index = 0; index <= stimulus.size(); index++) begin
      @(posedge ring_clk);

      if (index > 0 && rst_n !== 1'b1 && !long_reset)
        fail($sformatf("ring edge %0d of the case", index), "a ring edge saw the short pulse, so the case is void");

      if (with_reset && index == fall_index)
        fork
          #(fall_ns) rst_n = 1'b0;
        join_none
      if (with_reset && index == rise_index)
        fork
          #(rise_ns) rst_n = 1'b1;
        join_none

      #(DRIVE_NS);
      if (index < stimulus.size()) begin
        ring_in_valid = stimulus[index].valid;
        ring_in_data = stimulus[index].data;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end

      #(SAMPLE_NS - DRIVE_NS);
      if (index > 0) begin
        seen.valid = ring_out_valid;
        seen.data = ring_out_data;
        if (trace)
          $display("ring_reset trace %s edge %0d (fall %0d, rise %0d): in %s, out %s, %0d pending", name, index,
                   index - fall_index, index - rise_index, describe(stimulus[index - 1]), describe(seen),
                   pending.size());
        check_edge(stimulus[index - 1], seen, index, with_reset, index - fall_index, index - rise_index);
      end
    end

    if (pending.size() > 0) begin
      seen.valid = 1'b1;
      seen.data = pending[0].data;
      fail($sformatf("ring edge %0d after the %sfall (the end of the case)", stimulus.size() - fall_index,
                     with_reset ? "" : "notional "),
           $sformatf("%0d responses never left, the oldest %s", pending.size(), describe(seen)));
    end
    pending.delete();
    $display("ring_reset %s: %0d edges, %0d taken, %0d refused, %0d responses, %0d errors", name, stimulus.size(),
             taken_seen, refused_seen, responses_seen, errors - errors_before);
  endtask

  initial begin
    errors = 0;
    error_lines = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    snap_valid = 1'b0;
    snap_sync = 1'b0;
    snap_data = '0;
    snap_channel = '0;
    thru_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    threshold = THRESHOLD_RESET;
    block_length = BLOCK_LENGTH_RESET;

    // both resets, then a quiet ring
    #87;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);

    run_case("no reset, pulse traffic", 1'b0, 1'b0, 0.0, 0.0, 1);
    run_case("pulse 3 ns + 4 ns", 1'b0, 1'b1, 3.0, 7.0, 2);
    run_case("pulse 12 ns + 2 ns", 1'b0, 1'b1, 12.0, 14.0, 3);
    run_case("pulse 21 ns + 5 ns", 1'b0, 1'b1, 21.0, 26.0, 4);
    run_case("pulse 30 ns + 3 ns", 1'b0, 1'b1, 30.0, 33.0, 5);
    run_case("no reset, long traffic", 1'b1, 1'b0, 0.0, 0.0, 6);
    run_case("long reset 17 ns to 9 ns", 1'b1, 1'b1, 17.0, 9.0, 7);

    if (errors > 0) begin
      $display("ring_reset: %0d errors", errors);
      $display("RINGRESET FAIL");
    end else begin
      $display("RINGRESET PASS");
    end
    $finish;
  end

endmodule
