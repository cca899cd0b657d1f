`timescale 1ns/1ps

package galangal_model_pkg;

  typedef struct packed {
    logic         valid;
    logic [1:0]   shift;
    logic [191:0] weights;
  } weight_state_t;

  localparam weight_state_t NO_WEIGHTS = '{valid: 1'b0, shift: 2'd0, weights: '0};

  function automatic longint nibble(logic [3:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint weight_re(logic [191:0] weights, int element);
    logic [11:0] part;
    part = weights[24 * element + 12 +: 12];
    return longint'($signed(part));
  endfunction

  function automatic longint weight_im(logic [191:0] weights, int element);
    logic [11:0] part;
    part = weights[24 * element +: 12];
    return longint'($signed(part));
  endfunction

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // snapshot products against the reference
  function automatic longint product_re(logic [71:0] data, int element);
    longint xr, xi, rr, ri;
    xr = nibble(data[8 * element + 4 +: 4]);
    xi = nibble(data[8 * element +: 4]);
    rr = nibble(data[68 +: 4]);
    ri = nibble(data[64 +: 4]);
    return xr * rr + xi * ri;
  endfunction

  function automatic longint product_im(logic [71:0] data, int element);
    longint xr, xi, rr, ri;
    xr = nibble(data[8 * element + 4 +: 4]);
    xi = nibble(data[8 * element +: 4]);
    rr = nibble(data[68 +: 4]);
    ri = nibble(data[64 +: 4]);
    return xi * rr - xr * ri;
  endfunction

  function automatic longint reference_power(logic [71:0] data);
    longint rr, ri;
    rr = nibble(data[68 +: 4]);
    ri = nibble(data[64 +: 4]);
    return rr * rr + ri * ri;
  endfunction

  // y = sum conj(W_e) x_e, shifted by s, divided by 4 with rounding, saturated
  function automatic logic [31:0] beam_sample(weight_state_t state, logic [71:0] data);
    longint acc_re, acc_im, wr, wi, xr, xi, y_re, y_im;
    logic [15:0] out_re, out_im;
    if (!state.valid)
      return 32'd0;
    acc_re = 0;
    acc_im = 0;
    for (int e = 0; e < 8; e++) begin
      wr = weight_re(state.weights, e);
      wi = weight_im(state.weights, e);
      xr = nibble(data[8 * e + 4 +: 4]);
      xi = nibble(data[8 * e +: 4]);
      acc_re += wr * xr + wi * xi;
      acc_im += wr * xi - wi * xr;
    end
    y_re = saturate(((acc_re <<< state.shift) + 2) >>> 2, -32768, 32767);
    y_im = saturate(((acc_im <<< state.shift) + 2) >>> 2, -32768, 32767);
    out_re = y_re[15:0];
    out_im = y_im[15:0];
    return {out_re, out_im};
  endfunction

  // D * 2^17 / N rounded half away from zero
  function automatic longint alpha_part(longint d, longint n);
    longint scaled;
    if (d == 0)
      return 0;
    scaled = ((magnitude(d) <<< 18) / n + 1) >>> 1;
    return (d < 0) ? -scaled : scaled;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // sums: element e at [64e+63:64e] as {re[31:0], im[31:0]}
  function automatic weight_state_t engine_update(logic [511:0] sums, longint power, logic [191:0] nominal,
                                                  longint threshold, output bit bypass);
    longint c_re[8], c_im[8], w_re[8], w_im[8], v_re[8], v_im[8];
    longint combined, n, d_re, d_im, a_re, a_im, p_re, p_im, part;
    logic [31:0] field_re, field_im;
    logic [11:0] out_re, out_im;
    int lead, shift;
    bit all_zero, fits;
    weight_state_t result;

    all_zero = 1;
    for (int e = 0; e < 8; e++) begin
      field_re = sums[64 * e + 32 +: 32];
      field_im = sums[64 * e +: 32];
      c_re[e] = longint'($signed(field_re));
      c_im[e] = longint'($signed(field_im));
      w_re[e] = weight_re(nominal, e);
      w_im[e] = weight_im(nominal, e);
      if (c_re[e] != 0 || c_im[e] != 0)
        all_zero = 0;
    end

    result.valid = 1'b1;
    if (power < threshold || all_zero) begin
      bypass = 1;
      result.shift = 2'd0;
      result.weights = nominal;
      return result;
    end
    bypass = 0;

    // common normalization
    combined = 0;
    for (int e = 0; e < 8; e++)
      combined = combined | magnitude(c_re[e]) | magnitude(c_im[e]);
    lead = 0;
    for (int b = 0; b < 63; b++)
      if (combined[b])
        lead = b;
    for (int e = 0; e < 8; e++) begin
      if (lead >= 14) begin
        c_re[e] = c_re[e] >>> (lead - 14);
        c_im[e] = c_im[e] >>> (lead - 14);
      end else begin
        c_re[e] = c_re[e] <<< (14 - lead);
        c_im[e] = c_im[e] <<< (14 - lead);
      end
    end

    // projection off the signature
    n = 0;
    d_re = 0;
    d_im = 0;
    for (int e = 0; e < 8; e++) begin
      n += c_re[e] * c_re[e] + c_im[e] * c_im[e];
      d_re += c_re[e] * w_re[e] + c_im[e] * w_im[e];
      d_im += c_re[e] * w_im[e] - c_im[e] * w_re[e];
    end
    a_re = alpha_part(d_re, n);
    a_im = alpha_part(d_im, n);
    for (int e = 0; e < 8; e++) begin
      p_re = a_re * c_re[e] - a_im * c_im[e];
      p_im = a_re * c_im[e] + a_im * c_re[e];
      v_re[e] = w_re[e] - ((p_re + 65536) >>> 17);
      v_im[e] = w_im[e] - ((p_im + 65536) >>> 17);
    end

    // weight shift
    shift = 2;
    for (int s = 2; s >= 0; s--) begin
      fits = 1;
      for (int e = 0; e < 8; e++) begin
        part = round_shift(v_re[e], s);
        if (part < -2048 || part > 2047)
          fits = 0;
        part = round_shift(v_im[e], s);
        if (part < -2048 || part > 2047)
          fits = 0;
      end
      if (fits)
        shift = s;
    end
    result.shift = shift[1:0];
    for (int e = 0; e < 8; e++) begin
      part = saturate(round_shift(v_re[e], shift), -2048, 2047);
      out_re = part[11:0];
      part = saturate(round_shift(v_im[e], shift), -2048, 2047);
      out_im = part[11:0];
      result.weights[24 * e +: 24] = {out_re, out_im};
    end
    return result;
  endfunction

  class BurstRecord;
    int            channel;
    longint        start;
    bit            preempted;
    weight_state_t candidates[$];
    bit            pinned;
    weight_state_t required;
  endclass

  class BeamItem;
    longint      cycle;
    logic [7:0]  channel;
    logic        sync;
    logic [71:0] data;
    logic [32:0] expectation;
    BurstRecord  burst;
  endclass

  // one dump of a channel and the applied weights it may leave behind
  class WeightUpdate;
    int            channel;
    longint        cause_end;
    realtime       sample_until;
    logic [511:0]  sums;
    longint        power;
    logic [191:0]  nominal;
    logic [191:0]  nominal_options[$];
    longint        thresholds[$];
    bit            may_load;
    bit            may_skip;
    longint        dump_cycle;
    bit            bypass_sure;
    bit            bypass_possible;
    weight_state_t fallback[$];
    weight_state_t states[$];

    function void add_state(weight_state_t state);
      foreach (states[i])
        if (states[i] == state)
          return;
      states.push_back(state);
    endfunction

    function void evaluate();
      bit bypass;
      states.delete();
      if (may_load)
        foreach (thresholds[i]) begin
          add_state(engine_update(sums, power, nominal, thresholds[i], bypass));
          foreach (nominal_options[k])
            add_state(engine_update(sums, power, nominal_options[k], thresholds[i], bypass));
        end
      if (may_skip)
        foreach (fallback[i])
          add_state(fallback[i]);
    endfunction
  endclass

  class ExpectedResponse;
    logic [11:0] address;
    realtime     accept_time;
    bit          any_value;
    int          counter = -1;
    longint      low;
    logic [31:0] values[$];
    longint      write_count;
  endclass

endpackage

module galangal_tb;

  import galangal_model_pkg::*;

  localparam int        MAX_ERRORS          = 10;
  localparam int        NEW_WEIGHT_CYCLES   = 128;
  localparam int        BEAM_LATENCY        = 7;
  localparam int        ENGINE_SAMPLE_CYCLES = 80;
  localparam realtime   WRITE_BOUND_NS      = 1000.0;
  localparam realtime   RING_HALF_NS        = 20.0;

  localparam logic [11:0] THRESHOLD_ADDRESS    = 12'h800;
  localparam logic [11:0] BLOCK_LENGTH_ADDRESS = 12'h801;
  localparam logic [11:0] CONTROL_ADDRESS      = 12'h802;
  localparam logic [11:0] SHORT_BURSTS_ADDRESS = 12'h803;
  localparam logic [11:0] UPDATE_DROPS_ADDRESS = 12'h804;
  localparam logic [11:0] BYPASSED_UPDATES_ADDRESS = 12'h805;

  localparam int     COUNT_SHORT  = 0;
  localparam int     COUNT_DROPS  = 1;
  localparam int     COUNT_BYPASS = 2;
  localparam longint COUNTER_TOP  = 65535;
  localparam longint UNBOUNDED    = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam int REG_THRESHOLD    = 0;
  localparam int REG_BLOCK_LENGTH = 1;
  localparam int REG_CONTROL      = 2;

  localparam logic [1:0] OP_WRITE    = 2'b00;
  localparam logic [1:0] OP_READ     = 2'b01;
  localparam logic [1:0] OP_RESPONSE = 2'b10;
  localparam logic [1:0] OP_REFUSED  = 2'b11;

  // ports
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

  // run control
  string   test_name;
  int      errors = 0;
  bit      checking = 1'b0;
  realtime clk_period = 8.333;
  realtime deadline = 2.0e6;
  realtime part_start = 0.0;
  string   part_name;
  bit      clk_hold = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // a test asked for traffic that the rules leave open, so its result would prove nothing
  task automatic construction_error(string message);
    fail({"test construction: ", message});
  endtask

  // clocks
  initial begin
    string text;
    clk = 1'b0;
    clk_hold = 1'b0;
    clk_period = 8.333;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    forever begin
      #(clk_period / 2.0);
      if (clk)
        clk = 1'b0;
      else if (!clk_hold)
        clk = 1'b1;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    deadline = 2.0e6;
    forever begin
      #1000;
      if ($realtime - part_start > deadline) begin
        $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, part_name);
        $finish;
      end
    end
  end

  // reset synchronizer models
  bit      core_sync1, core_sync2;
  bit      ring_sync1, ring_sync2;
  bit      fifo_sync1, fifo_sync2;
  bit      ready_sync1, ready_sync2;
  bit      fifo_core_sync1, fifo_core_sync2;
  bit      core_ready;
  realtime core_ready_since;
  int      take_budget;
  realtime core_reset_time;
  realtime ring_reset_time;
  realtime fifo_reset_time;
  realtime last_clk_edge;

  // configuration registers as seen by the core
  typedef struct {
    int      register;
    longint  value;
    realtime accept;
    bit      unsure;
  } config_entry_t;

  typedef struct {
    realtime read_accept;
    realtime response_time;
  } confirmation_t;

  // every register's values in the order written; Verilator 5.046 mishandles arrays of queues
  config_entry_t config_entries[$];
  confirmation_t confirmations[$];
  longint        config_default[3];
  longint        config_mask[3];

  function automatic realtime write_done_by(realtime accept);
    realtime bound;
    bound = accept + WRITE_BOUND_NS;
    foreach (confirmations[i])
      if (confirmations[i].read_accept > accept && confirmations[i].response_time < bound)
        bound = confirmations[i].response_time;
    return bound;
  endfunction

  typedef longint        value_list_t[$];
  typedef weight_state_t state_list_t[$];

  function automatic value_list_t add_option(value_list_t options, longint value);
    foreach (options[i])
      if (options[i] == value)
        return options;
    options.push_back(value);
    return options;
  endfunction

  typedef config_entry_t entry_list_t[$];

  function automatic entry_list_t register_entries(int register);
    entry_list_t list;
    for (int i = 0; i < config_entries.size(); i++)
      if (config_entries[i].register == register)
        list.push_back(config_entries[i]);
    return list;
  endfunction

  // values the core may use from time 'from' on
  function automatic value_list_t config_options(int register, realtime from);
    value_list_t options;
    entry_list_t list;
    int base;
    list = register_entries(register);
    base = 0;
    for (int i = 0; i < list.size(); i++)
      if (!list[i].unsure && write_done_by(list[i].accept) < from)
        base = i;
    for (int i = base; i < list.size(); i++)
      options = add_option(options, list[i].value);
    return options;
  endfunction

  // values a read accepted at 'accept' may return
  function automatic value_list_t config_read_options(int register, realtime accept);
    value_list_t options;
    entry_list_t list;
    int base;
    list = register_entries(register);
    base = 0;
    for (int i = 0; i < list.size(); i++)
      if (!list[i].unsure && list[i].accept <= accept)
        base = i;
    for (int i = base; i < list.size(); i++)
      if (list[i].accept <= accept)
        options = add_option(options, list[i].value);
    return options;
  endfunction

  function automatic void config_defaults(realtime now);
    config_entries.delete();
    for (int r = 0; r < 3; r++)
      config_entries.push_back('{register: r, value: config_default[r], accept: now, unsure: 1'b0});
  endfunction

  // nominal weights
  typedef struct {
    int          address;
    logic [23:0] old_value;
    bit          old_known;
    realtime     accept;
  } nominal_write_t;

  logic [23:0]    nominal_value[2048];
  bit             nominal_known[2048];
  logic [23:0]    nominal_alternatives[2048][4];
  int             nominal_alternative_count[2048];
  realtime        nominal_accept[2048];
  longint         nominal_writes[2048];
  nominal_write_t recent_nominal[$];

  // a value the store may hold besides the last one written
  function automatic void add_alternative(int address, logic [23:0] value);
    if (nominal_alternative_count[address] < 4) begin
      nominal_alternatives[address][nominal_alternative_count[address]] = value;
      nominal_alternative_count[address]++;
    end else begin
      nominal_known[address] = 1'b0;
    end
  endfunction

  // writes that may not have landed when a reset hit
  task automatic unsettle_writes(realtime now, bit keep_registers);
    foreach (recent_nominal[i]) begin
      if (write_done_by(recent_nominal[i].accept) >= now) begin
        if (recent_nominal[i].old_known)
          add_alternative(recent_nominal[i].address, recent_nominal[i].old_value);
        else
          nominal_known[recent_nominal[i].address] = 1'b0;
      end
    end
    recent_nominal.delete();
    if (keep_registers)
        for (int i = 0; i < config_entries.size(); i++) begin
          config_entry_t entry;
          entry = config_entries[i];
          if (write_done_by(entry.accept) >= now) begin
            entry.unsure = 1'b1;
            config_entries[i] = entry;
          end
        end
  endtask

  // vector file expectation riding with a snapshot
  logic [32:0] next_expectation;
  logic [32:0] driven_expectation;

  // core model: snapshot framing, block sums, dumps and applied weights
  longint        cycle = 0;
  logic [144:0]  thru_stage[3];
  bit            have_snapshot;
  int            last_channel;
  bit            have_burst;
  int            burst_length;
  int            burst_channel;
  longint        burst_start_cycle;
  int            rounds_in_block;
  bit            this_block[256];
  bit            mem_valid[256];
  longint        block_re[256][8];
  longint        block_im[256][8];
  longint        block_power[256];
  longint        burst_re[8];
  longint        burst_im[8];
  longint        burst_power;
  longint        short_count;
  longint        drop_count;

  // Status counters, cleared by their reads. An event is counted here when its cause reaches the
  // ports, and inside the block up to counter_lag cycles later. A read takes the events before its
  // clear cycle, which lies between the read's ring edge and its response, so the bench keeps the
  // range of events that the reads have taken since the core reset.
  typedef struct {
    int     counter;
    longint cycle;
  } counter_event_t;

  longint         events_sure[3];
  longint         events_possible[3];
  longint         taken_low[3];
  longint         taken_high[3];
  longint         read_total[3];
  int             counter_reads[3];
  counter_event_t recent_events[$];
  int             counter_lag[3] = '{4, 100, 100};
  string          counter_names[3] = '{"SHORT_BURSTS", "UPDATE_DROPS", "BYPASSED_UPDATES"};
  bit            drop_next[256];
  BurstRecord    current_burst;
  WeightUpdate   settled[256];
  WeightUpdate   recent[$];
  WeightUpdate   open_updates[$];
  BeamItem       beam_queue[$];

  typedef struct {
    int            channel;
    longint        power;
    longint        threshold;
    bit            bypass;
    int            shift;
    weight_state_t weights;
  } dump_record_t;

  dump_record_t dump_log[$];

  // what directed checks look back on
  BurstRecord    last_burst[256];
  WeightUpdate   last_update[256];
  realtime       burst_end_time[256];
  bit            pin_next[256];
  weight_state_t pin_state[256];
  int            pinned_samples[256];
  longint        pinned_peak[256];
  bit            nominal_race;
  logic [31:0]   read_back[int];

  // coverage of what the runs reached
  int count_dumps;
  int count_written;
  int count_bypass;
  int count_shift[3];
  int count_preempted;
  int count_short;
  int count_blocks_sync;
  int count_blocks_rounds;
  int count_weighted;
  int count_saturated;
  int count_zero_checked;
  int count_forced_refusals;
  int count_refused;
  int count_lost;
  int count_responses;
  int count_passed;
  int beam_latency;
  int thru_latency;

  function automatic int counter_of(logic [11:0] address);
    case (address)
      SHORT_BURSTS_ADDRESS:     return COUNT_SHORT;
      UPDATE_DROPS_ADDRESS:     return COUNT_DROPS;
      BYPASSED_UPDATES_ADDRESS: return COUNT_BYPASS;
      default:                  return -1;
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int counter);
    return 12'(SHORT_BURSTS_ADDRESS + counter);
  endfunction

  function automatic void count_event(int counter, bit sure);
    events_possible[counter]++;
    if (sure) begin
      events_sure[counter]++;
      recent_events.push_back('{counter: counter, cycle: cycle});
    end
    while (recent_events.size() != 0 && recent_events[0].cycle < cycle - 400)
      void'(recent_events.pop_front());
  endfunction

  // events certain to be in the counter by the given cycle
  function automatic longint sure_events_by(int counter, longint limit);
    longint count;
    count = events_sure[counter];
    for (int i = recent_events.size() - 1; i >= 0; i--) begin
      if (recent_events[i].cycle <= limit)
        break;
      if (recent_events[i].counter == counter)
        count--;
    end
    return count;
  endfunction

  // a dump bypasses under every threshold it may have sampled, under some, or under none
  function automatic void track_bypass(WeightUpdate update);
    bit sure;
    bit possible;
    sure = 1'b1;
    possible = 1'b0;
    foreach (update.thresholds[i])
      if (update.power < update.thresholds[i] || update.sums == '0)
        possible = 1'b1;
      else
        sure = 1'b0;
    if (possible && !update.bypass_possible)
      events_possible[COUNT_BYPASS]++;
    if (update.bypass_sure && !sure) begin
      events_sure[COUNT_BYPASS]--;
      for (int i = 0; i < recent_events.size(); i++)
        if (recent_events[i].counter == COUNT_BYPASS && recent_events[i].cycle == update.dump_cycle) begin
          recent_events.delete(i);
          break;
        end
    end
    update.bypass_possible = possible;
    update.bypass_sure = sure;
  endfunction

  function automatic void counters_reset();
    for (int k = 0; k < 3; k++) begin
      events_sure[k] = 0;
      events_possible[k] = 0;
      taken_low[k] = 0;
      taken_high[k] = 0;
      read_total[k] = 0;
    end
    recent_events.delete();
  endfunction

  function automatic state_list_t latest_states(int channel);
    state_list_t states;
    WeightUpdate last;
    last = settled[channel];
    for (int i = 0; i < recent.size(); i++) begin
      WeightUpdate update;
      update = recent[i];
      if (update.channel == channel)
        last = update;
    end
    if (last == null)
      states.push_back(NO_WEIGHTS);
    else
      foreach (last.states[i])
        states.push_back(last.states[i]);
    return states;
  endfunction

  function automatic state_list_t add_candidate(state_list_t states, weight_state_t state);
    foreach (states[i])
      if (states[i] == state)
        return states;
    states.push_back(state);
    return states;
  endfunction

  // updates 128 cycles old settle, the newest of each channel standing for all before it
  function automatic void settle_updates();
    while (recent.size() != 0) begin
      WeightUpdate oldest;
      oldest = recent[0];
      if (cycle - oldest.cause_end < NEW_WEIGHT_CYCLES)
        break;
      settled[oldest.channel] = oldest;
      void'(recent.pop_front());
    end
  endfunction

  // weights a burst of 'channel' starting now may use
  function automatic state_list_t burst_candidates(int channel);
    state_list_t states;
    WeightUpdate update;
    update = settled[channel];
    if (update == null)
      states.push_back(NO_WEIGHTS);
    else
      foreach (update.states[k])
        states = add_candidate(states, update.states[k]);
    for (int i = 0; i < recent.size(); i++) begin
      update = recent[i];
      if (update.channel == channel)
        foreach (update.states[k])
          states = add_candidate(states, update.states[k]);
    end
    return states;
  endfunction

  function automatic bit block_starts(longint length, bit new_round, bit sync);
    longint limit;
    limit = (length == 0) ? 1 : length;
    if (sync)
      return 1'b1;
    return new_round && rounds_in_block >= limit;
  endfunction

  task automatic begin_burst(int channel, bit sync);
    bit     new_round;
    bit     new_block;
    longint lengths[$];
    weight_state_t states[$];

    if (have_burst && burst_length < 16) begin
      if (short_count < 65535)
        short_count++;
      count_short++;
      count_event(COUNT_SHORT, 1'b1);
    end

    if (!have_burst) begin
      new_round = 1'b0;
      new_block = 1'b1;
    end else begin
      new_round = (channel <= burst_channel);
      lengths = config_options(REG_BLOCK_LENGTH, $realtime);
      new_block = block_starts(lengths[0], new_round, sync);
      foreach (lengths[i])
        if (block_starts(lengths[i], new_round, sync) != new_block)
          construction_error($sformatf("block start of channel %0d depends on when a block length write lands", channel));
      if (new_block && sync)
        count_blocks_sync++;
      else if (new_block)
        count_blocks_rounds++;
    end

    if (new_block) begin
      foreach (this_block[c])
        this_block[c] = 1'b0;
      rounds_in_block = 1;
    end else if (new_round) begin
      rounds_in_block = (rounds_in_block + 1) & 16'hFFFF;
    end

    if (have_burst && burst_start_cycle == cycle - 1) begin
      current_burst.preempted = 1'b1;
      current_burst.candidates.delete();
      current_burst.candidates.push_back(NO_WEIGHTS);
      count_preempted++;
    end

    current_burst = new();
    current_burst.channel = channel;
    current_burst.start = cycle;
    states = burst_candidates(channel);
    foreach (states[i])
      current_burst.candidates.push_back(states[i]);
    if (pin_next[channel]) begin
      current_burst.pinned = 1'b1;
      current_burst.required = pin_state[channel];
      pin_next[channel] = 1'b0;
      if (current_burst.candidates.size() != 1 || current_burst.candidates[0] != pin_state[channel])
        construction_error($sformatf("burst of channel %0d starts before its dump's weights are certain", channel));
    end
    last_burst[channel] = current_burst;

    have_burst = 1'b1;
    burst_channel = channel;
    burst_start_cycle = cycle;
    burst_length = 0;
    burst_power = 0;
    for (int e = 0; e < 8; e++) begin
      burst_re[e] = 0;
      burst_im[e] = 0;
    end
  endtask

  task automatic dump_channel(int channel);
    WeightUpdate update;
    longint      options[$];
    bit          bypass;
    weight_state_t result;

    update = new();
    update.channel = channel;
    update.cause_end = cycle;
    update.sample_until = $realtime + ENGINE_SAMPLE_CYCLES * clk_period;
    for (int e = 0; e < 8; e++)
      update.sums[64 * e +: 64] = {block_re[channel][e][31:0], block_im[channel][e][31:0]};
    update.power = block_power[channel];

    options = config_options(REG_CONTROL, $realtime);
    update.may_load = 1'b0;
    update.may_skip = 1'b0;
    foreach (options[i])
      if (options[i][0])
        update.may_load = 1'b1;
      else
        update.may_skip = 1'b1;
    options = config_options(REG_THRESHOLD, $realtime);
    foreach (options[i])
      update.thresholds.push_back(options[i]);
    update.dump_cycle = cycle;
    update.bypass_sure = 1'b0;
    update.bypass_possible = 1'b0;
    track_bypass(update);
    if (update.bypass_sure) begin
      events_sure[COUNT_BYPASS]++;
      recent_events.push_back('{counter: COUNT_BYPASS, cycle: cycle});
    end

    if (update.may_load)
      for (int e = 0; e < 8; e++) begin
        int address;
        address = channel * 8 + e;
        if (!nominal_known[address] || nominal_alternative_count[address] != 0
            || write_done_by(nominal_accept[address]) >= $realtime)
          construction_error($sformatf("dump of channel %0d with nominal weight %0d not settled", channel, e));
        update.nominal[24 * e +: 24] = nominal_value[address];
      end

    update.fallback = latest_states(channel);
    update.evaluate();
    last_update[channel] = update;

    // an update that finds the write buffer full is lost and counted
    if (drop_next[channel]) begin
      drop_next[channel] = 1'b0;
      if (!update.may_load || update.may_skip)
        construction_error($sformatf("dropped update of channel %0d with weights_loaded unsettled", channel));
      if (drop_count < 65535)
        drop_count++;
      count_event(COUNT_DROPS, 1'b1);
      count_dumps++;
      return;
    end

    count_dumps++;
    if (update.may_load && !update.may_skip) begin
      count_written++;
      result = engine_update(update.sums, update.power, update.nominal, update.thresholds[0], bypass);
      if (bypass)
        count_bypass++;
      else
        count_shift[result.shift]++;
      if (update.thresholds.size() == 1)
        dump_log.push_back('{channel: channel, power: update.power, threshold: update.thresholds[0],
                             bypass: bypass, shift: int'(result.shift), weights: result});
    end

    recent.push_back(update);
    open_updates.push_back(update);
  endtask

  task automatic end_burst();
    int channel;
    channel = burst_channel;
    if (!this_block[channel]) begin
      if (mem_valid[channel])
        dump_channel(channel);
      for (int e = 0; e < 8; e++) begin
        block_re[channel][e] = burst_re[e];
        block_im[channel][e] = burst_im[e];
      end
      block_power[channel] = burst_power;
      this_block[channel] = 1'b1;
      mem_valid[channel] = 1'b1;
    end else begin
      for (int e = 0; e < 8; e++) begin
        block_re[channel][e] += burst_re[e];
        block_im[channel][e] += burst_im[e];
      end
      block_power[channel] += burst_power;
    end
  endtask

  task automatic capture_snapshot(int channel, logic [71:0] data, logic sync);
    BeamItem item;
    if (!have_snapshot || channel != last_channel || burst_length == 16)
      begin_burst(channel, sync);
    burst_length++;
    for (int e = 0; e < 8; e++) begin
      burst_re[e] += product_re(data, e);
      burst_im[e] += product_im(data, e);
    end
    burst_power += reference_power(data);
    have_snapshot = 1'b1;
    last_channel = channel;

    item = new();
    item.cycle = cycle;
    item.channel = channel[7:0];
    item.sync = sync;
    item.data = data;
    item.burst = current_burst;
    item.expectation = driven_expectation;
    beam_queue.push_back(item);

    if (burst_length == 16) begin
      burst_end_time[channel] = $realtime;
      end_burst();
    end
  endtask

  task automatic core_reset_model();
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_reset_time = $realtime;
    fifo_reset_time = $realtime;
    beam_queue.delete();
    for (int s = 0; s < 3; s++)
      thru_stage[s] = '0;
    have_snapshot = 1'b0;
    have_burst = 1'b0;
    burst_length = 0;
    burst_start_cycle = -10;
    rounds_in_block = 0;
    short_count = 0;
    drop_count = 0;
    counters_reset();
    foreach (this_block[c]) begin
      this_block[c] = 1'b0;
      mem_valid[c] = 1'b0;
      drop_next[c] = 1'b0;
      settled[c] = null;
    end
    recent.delete();
    open_updates.delete();
    unsettle_writes($realtime, 1'b0);
    config_defaults($realtime);
  endtask

  always @(negedge rst_n)
    if (checking)
      core_reset_model();

  // both resets clear their outputs asynchronously
  always @(negedge rst_n)
    if (checking) begin
      #1;
      if (beam_valid !== 1'b0 || beam_data !== '0 || thru_out !== '0)
        fail($sformatf("beam_valid %b, beam_data %h, thru_out %h just after rst_n fell", beam_valid, beam_data, thru_out));
    end

  always @(negedge ring_rst_n)
    if (checking) begin
      #1;
      if (ring_out_valid !== 1'b0 || ring_out_data !== '0)
        fail($sformatf("ring_out_valid %b, ring_out_data %h just after ring_rst_n fell", ring_out_valid, ring_out_data));
    end

  always @(posedge clk) begin
    bit active;
    cycle++;
    last_clk_edge = $realtime;
    active = rst_n && (core_sync2 || test_mode);
    settle_updates();
    if (active) begin
      thru_stage[2] = thru_stage[1];
      thru_stage[1] = thru_stage[0];
      thru_stage[0] = thru_in;
      if (snap_valid)
        capture_snapshot(snap_channel, snap_data, snap_sync);
    end
    if (!rst_n) begin
      core_sync1 = 1'b0;
      core_sync2 = 1'b0;
    end else begin
      core_sync2 = core_sync1;
      core_sync1 = 1'b1;
    end

    // the core end of the FIFOs and the core-ready flag behind it
    if (!(rst_n && ring_rst_n)) begin
      fifo_core_sync1 = 1'b0;
      fifo_core_sync2 = 1'b0;
      core_ready = 1'b0;
    end else begin
      if (!core_ready && (fifo_core_sync2 || test_mode)) begin
        core_ready = 1'b1;
        core_ready_since = $realtime;
      end
      fifo_core_sync2 = fifo_core_sync1;
      fifo_core_sync1 = 1'b1;
    end
    while (open_updates.size() != 0) begin
      WeightUpdate oldest;
      oldest = open_updates[0];
      if (oldest.sample_until >= $realtime)
        break;
      void'(open_updates.pop_front());
    end
  end

  // beam and through-bus checks
  bit      measure_power;
  real     beam_power_sum;
  longint  beam_power_count;
  longint  beam_peak;
  longint  beam_valid_count;
  logic [144:0] thru_marker;
  longint  thru_marker_cycle = 0;

  function automatic string weight_text(weight_state_t state);
    if (!state.valid)
      return "none";
    return $sformatf("s=%0d w0=(%0d,%0d)", state.shift, weight_re(state.weights, 0), weight_im(state.weights, 0));
  endfunction

  task automatic check_beam_sample(BeamItem item);
    BurstRecord    burst;
    weight_state_t kept[$];
    logic [31:0]   expected;
    longint        latency;
    longint        y_re, y_im;

    latency = cycle - item.cycle + 1;
    if (beam_latency < 0)
      beam_latency = int'(latency);
    if (latency != BEAM_LATENCY)
      fail($sformatf("beam sample of channel %0d after %0d cycles, expected %0d", item.channel, latency, BEAM_LATENCY));
    if (beam_channel !== item.channel)
      fail($sformatf("beam_channel %0d, expected %0d", beam_channel, item.channel));
    if (beam_sync !== item.sync)
      fail($sformatf("beam_sync %b, expected %b (channel %0d)", beam_sync, item.sync, item.channel));

    burst = item.burst;
    foreach (burst.candidates[i])
      if (beam_sample(burst.candidates[i], item.data) === beam_data)
        kept.push_back(burst.candidates[i]);
    if (kept.size() == 0) begin
      expected = beam_sample(burst.candidates[0], item.data);
      fail($sformatf("beam channel %0d snapshot cycle %0d: got (%0d,%0d) expected (%0d,%0d) from %0d weight sets, first %s%s",
                     item.channel, item.cycle, $signed(beam_data[31:16]), $signed(beam_data[15:0]),
                     $signed(expected[31:16]), $signed(expected[15:0]), burst.candidates.size(),
                     weight_text(burst.candidates[0]), burst.preempted ? " (pre-empted)" : ""));
      return;
    end
    burst.candidates = kept;
    if (burst.pinned) begin
      pinned_samples[item.channel]++;
      if (magnitude(longint'($signed(beam_data[31:16]))) > pinned_peak[item.channel])
        pinned_peak[item.channel] = magnitude(longint'($signed(beam_data[31:16])));
      if (magnitude(longint'($signed(beam_data[15:0]))) > pinned_peak[item.channel])
        pinned_peak[item.channel] = magnitude(longint'($signed(beam_data[15:0])));
    end
    if (burst.pinned && beam_sample(burst.required, item.data) !== beam_data) begin
      expected = beam_sample(burst.required, item.data);
      fail($sformatf("beam channel %0d snapshot cycle %0d: got (%0d,%0d), the weights of its dump give (%0d,%0d)",
                     item.channel, item.cycle, $signed(beam_data[31:16]), $signed(beam_data[15:0]),
                     $signed(expected[31:16]), $signed(expected[15:0])));
    end

    if (item.expectation[32] && beam_data !== item.expectation[31:0])
      fail($sformatf("beam channel %0d: got (%0d,%0d), vector file gives (%0d,%0d)", item.channel,
                     $signed(beam_data[31:16]), $signed(beam_data[15:0]),
                     $signed(item.expectation[31:16]), $signed(item.expectation[15:0])));
    if (kept.size() == 1 && kept[0].valid == 1'b1)
      count_weighted++;
    else if (kept.size() == 1)
      count_zero_checked++;
    y_re = longint'($signed(beam_data[31:16]));
    y_im = longint'($signed(beam_data[15:0]));
    if (y_re == 32767 || y_re == -32768 || y_im == 32767 || y_im == -32768)
      count_saturated++;
    beam_valid_count++;
    if (measure_power) begin
      beam_power_sum += real'(y_re * y_re + y_im * y_im);
      beam_power_count++;
      if (magnitude(y_re) > beam_peak)
        beam_peak = magnitude(y_re);
      if (magnitude(y_im) > beam_peak)
        beam_peak = magnitude(y_im);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if (beam_valid === 1'b1) begin
        if (beam_queue.size() == 0)
          fail($sformatf("beam_valid with no snapshot due (channel %0d)", beam_channel));
        else
          check_beam_sample(beam_queue.pop_front());
      end else if (beam_valid !== 1'b0) begin
        fail("beam_valid unknown");
      end else if (beam_data !== '0 || beam_channel !== '0 || beam_sync !== 1'b0) begin
        fail($sformatf("beam outputs without beam_valid: data %h channel %h sync %b", beam_data, beam_channel, beam_sync));
      end
      if (beam_queue.size() != 0) begin
        BeamItem late;
        late = beam_queue[0];
        if (cycle - late.cycle + 1 > BEAM_LATENCY) begin
          fail($sformatf("no beam sample for channel %0d snapshot of cycle %0d", late.channel, late.cycle));
          void'(beam_queue.pop_front());
        end
      end

      if (thru_out !== thru_stage[2])
        fail($sformatf("thru_out %h, expected %h", thru_out, thru_stage[2]));
      if (thru_out === thru_marker && thru_marker_cycle > 0 && thru_latency < 0)
        thru_latency = int'(cycle - thru_marker_cycle + 1);
    end
  end

  // through-bus source
  always @(negedge clk) begin
    thru_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (thru_marker_cycle == 0 && part_name == "workload" && cycle > 100) begin
      thru_marker = thru_in;
      thru_marker_cycle = cycle + 1;
    end
  end

  // ring model, master and checks
  typedef struct {
    bit          valid;
    logic [47:0] word;
  } ring_slot_t;

  ring_slot_t      ring_queue[$];
  ring_slot_t      driven_slot;
  ring_slot_t      edge_slot;
  bit              edge_stage_active;
  bit              edge_fifo_active;
  bit              edge_ready;
  int              ring_edge_count = 0;
  int              edge_number;
  realtime         edge_time;
  ExpectedResponse expected_responses[$];
  bit              resend_refused;
  bit              refuse_all;
  int              watch_take_edge;
  int              watch_pass_edge;
  int              hop_seen[4][4];
  int              responses_since_reset;
  realtime         control_accept;
  int              taken_requests;
  int              refusals_seen;

  function automatic logic [47:0] ring_word(logic [1:0] hop, logic [1:0] opcode, logic [11:0] address, logic [31:0] data);
    return {hop, opcode, address, data};
  endfunction

  function automatic string word_text(logic [47:0] word);
    return $sformatf("hop %0d op %0d addr %h data %h", word[47:46], word[45:44], word[43:32], word[31:0]);
  endfunction

  task automatic accept_request(logic [47:0] word, realtime accept);
    logic [11:0]     address;
    logic [31:0]     data;
    ExpectedResponse expected;
    longint          options[$];
    int              register;

    address = word[43:32];
    data = word[31:0];
    taken_requests++;
    register = (address == THRESHOLD_ADDRESS) ? REG_THRESHOLD :
               (address == BLOCK_LENGTH_ADDRESS) ? REG_BLOCK_LENGTH :
               (address == CONTROL_ADDRESS) ? REG_CONTROL : -1;

    if (word[45:44] == OP_WRITE) begin
      // a reset that came after the edge but before this check leaves the write undecided
      if (address < 12'h800 && accept < fifo_reset_time) begin
        add_alternative(int'(address), data[23:0]);
        nominal_writes[address]++;
      end else if (address < 12'h800) begin
        recent_nominal.push_back('{address: int'(address), old_value: nominal_value[address],
                                   old_known: nominal_known[address], accept: accept});
        nominal_value[address] = data[23:0];
        nominal_known[address] = 1'b1;
        nominal_alternative_count[address] = 0;
        nominal_accept[address] = accept;
        nominal_writes[address]++;
        for (int i = 0; i < open_updates.size(); i++) begin
          WeightUpdate update;
          update = open_updates[i];
          if (update.channel == int'(address[10:3]) && update.may_load && update.sample_until >= accept) begin
            logic [191:0] option;
            if (!nominal_race)
              construction_error($sformatf("nominal write to channel %0d during its dump", address[10:3]));
            option = (update.nominal_options.size() != 0) ? update.nominal_options[$] : update.nominal;
            option[24 * int'(address[2:0]) +: 24] = data[23:0];
            update.nominal_options.push_back(option);
            update.evaluate();
          end
        end
      end else if (register >= 0 && accept < core_reset_time) begin
        return;
      end else if (register >= 0) begin
        if (register == REG_CONTROL)
          control_accept = accept;
        config_entries.push_back('{register: register, value: longint'(data) & config_mask[register], accept: accept,
                                   unsure: accept < ring_reset_time});
        // dumps still sampling may see the new value
        if (register != REG_BLOCK_LENGTH)
          for (int i = 0; i < open_updates.size(); i++) begin
            WeightUpdate update;
            update = open_updates[i];
            if (update.sample_until >= accept) begin
              if (register == REG_THRESHOLD) begin
                update.thresholds.push_back(longint'(data));
                track_bypass(update);
              end else if (data[0] && !update.may_load) begin
                // the weights read are those the store holds when the flag is taken
                update.may_load = 1'b1;
                update.nominal_options.delete();
                for (int e = 0; e < 8; e++) begin
                  int nominal_address;
                  nominal_address = update.channel * 8 + e;
                  if (!nominal_known[nominal_address] || nominal_alternative_count[nominal_address] != 0)
                    construction_error($sformatf("weights_loaded set during a dump of unloaded channel %0d", update.channel));
                  update.nominal[24 * e +: 24] = nominal_value[nominal_address];
                end
              end else if (!data[0]) begin
                update.may_skip = 1'b1;
              end
              update.evaluate();
            end
          end
      end
      return;
    end

    expected = new();
    expected.address = address;
    expected.accept_time = accept;
    if (address < 12'h800) begin
      expected.write_count = nominal_writes[address];
      if (!nominal_known[address]) begin
        expected.any_value = 1'b1;
      end else begin
        expected.values.push_back({8'd0, nominal_value[address]});
        for (int i = 0; i < nominal_alternative_count[address]; i++)
          expected.values.push_back({8'd0, nominal_alternatives[address][i]});
      end
    end else if (register >= 0) begin
      options = config_read_options(register, accept);
      foreach (options[i])
        expected.values.push_back(options[i][31:0]);
    end else if (counter_of(address) >= 0) begin
      expected.counter = counter_of(address);
      expected.low = sure_events_by(expected.counter, cycle - counter_lag[expected.counter] - 3);
    end else begin
      expected.values.push_back(32'd0);
    end
    expected_responses.push_back(expected);
  endtask

  // A value below the top takes exactly that many events, the top at least as many. What is taken
  // must lie between the events certain at the read's ring edge and all events up to its response.
  function automatic bit counter_response(ExpectedResponse expected, longint value, output string allowed);
    int     k;
    longint low, high, least, most;
    k = expected.counter;
    high = events_possible[k];
    least = (taken_high[k] == UNBOUNDED || expected.low <= taken_high[k]) ? 0 : expected.low - taken_high[k];
    if (least > COUNTER_TOP)
      least = COUNTER_TOP;
    most = high - taken_low[k];
    if (most > COUNTER_TOP)
      most = COUNTER_TOP;
    allowed = $sformatf("%0d to %0d (%0d to %0d of %0d events taken before)", least, most, taken_low[k],
                        taken_high[k] == UNBOUNDED ? high : taken_high[k], high);
    if (value < least || value > most) begin
      taken_low[k] = expected.low;
      taken_high[k] = high;
      return 1'b0;
    end
    low = taken_low[k] + value;
    if (low < expected.low)
      low = expected.low;
    if (value < COUNTER_TOP && taken_high[k] != UNBOUNDED && taken_high[k] + value < high)
      high = taken_high[k] + value;
    taken_low[k] = low;
    taken_high[k] = high;
    read_total[k] += value;
    counter_reads[k]++;
    return 1'b1;
  endfunction

  task automatic check_response(logic [47:0] word, realtime produced);
    ExpectedResponse expected;
    bit              matched;
    int              address;
    string           allowed;

    while (expected_responses.size() != 0 && produced > fifo_reset_time) begin
      expected = expected_responses[0];
      if (expected.accept_time >= fifo_reset_time)
        break;
      void'(expected_responses.pop_front());
      // a clearing read lost in a ring reset may have taken any count
      if (expected.counter >= 0 && expected.accept_time > core_reset_time)
        taken_high[expected.counter] = UNBOUNDED;
    end
    if (expected_responses.size() == 0) begin
      fail($sformatf("response with none outstanding: %s", word_text(word)));
      return;
    end
    expected = expected_responses.pop_front();
    count_responses++;
    if (word[43:32] !== expected.address) begin
      fail($sformatf("response for address %h, expected address %h", word[43:32], expected.address));
      return;
    end
    read_back[int'(expected.address)] = word[31:0];
    responses_since_reset++;
    matched = expected.any_value;
    if (expected.counter >= 0)
      matched = !$isunknown(word[31:0]) && counter_response(expected, longint'(word[31:0]), allowed);
    foreach (expected.values[i])
      if (word[31:0] === expected.values[i])
        matched = 1'b1;
    if (!matched)
      fail($sformatf("read of %h returned %h, expected %s", expected.address, word[31:0],
                     (expected.counter >= 0) ? allowed
                                             : $sformatf("%h of %0d values", expected.values[0], expected.values.size())));
    confirmations.push_back('{read_accept: expected.accept_time, response_time: produced});
    while (confirmations.size() != 0 && confirmations[0].response_time < $realtime - 5000.0)
      void'(confirmations.pop_front());

    address = int'(expected.address);
    if (expected.address < 12'h800 && matched && nominal_writes[address] == expected.write_count) begin
      nominal_value[address] = word[23:0];
      nominal_known[address] = 1'b1;
      nominal_alternative_count[address] = 0;
    end
  endtask

  task automatic check_ring_output();
    logic [47:0] word;
    logic [47:0] out;
    logic [47:0] refusal;
    bit          out_valid;

    out_valid = ring_out_valid;
    out = ring_out_data;
    word = edge_slot.word;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (out_valid && $isunknown(out))
      fail($sformatf("ring output unknown: %s", word_text(out)));
    if (!out_valid && out !== '0)
      fail($sformatf("ring_out_data %h while ring_out_valid is 0", out));

    if (!edge_stage_active || !ring_rst_n || ring_reset_time > edge_time) begin
      if (out_valid)
        fail($sformatf("ring output during ring reset: %s", word_text(out)));
      if (edge_slot.valid)
        count_lost++;
      return;
    end

    if (!edge_slot.valid) begin
      if (out_valid) begin
        if (out[47:44] == {2'd0, OP_RESPONSE})
          check_response(out, edge_time);
        else
          fail($sformatf("idle slot came out as %s", word_text(out)));
      end
      return;
    end

    if (word[45] == 1'b0 && word[47:46] != 2'd0) begin
      count_passed++;
      if (watch_pass_edge == 0)
        watch_pass_edge = edge_number;
      if (!out_valid || out !== {word[47:46] - 2'd1, word[45:0]})
        fail($sformatf("passing request %s came out as %s", word_text(word), out_valid ? word_text(out) : "idle"));
      else
        hop_seen[word[45:44]][word[47:46]]++;
      return;
    end

    if (word[45] == 1'b1) begin
      count_passed++;
      if (watch_pass_edge == 0)
        watch_pass_edge = edge_number;
      if (!out_valid || out !== {(word[47:46] == 2'd3) ? 2'd3 : word[47:46] + 2'd1, word[45:0]})
        fail($sformatf("passing response %s came out as %s", word_text(word), out_valid ? word_text(out) : "idle"));
      else
        hop_seen[word[45:44]][word[47:46]]++;
      return;
    end

    // a request for this block
    refusal = ring_word(2'd0, OP_REFUSED, word[43:32], word[31:0]);
    if (out_valid && out[47:44] === {2'd0, OP_REFUSED} && out !== refusal)
      fail($sformatf("request %s refused as %s", word_text(word), word_text(out)));
    if (out_valid && out[47:44] === {2'd0, OP_REFUSED}) begin
      if (edge_ready && take_budget > 0)
        fail($sformatf("request %s refused with the FIFO empty after a reset", word_text(word)));
      count_refused++;
      refusals_seen++;
      if (resend_refused)
        ring_queue.push_front(edge_slot);
      return;
    end
    if (!edge_ready)
      fail($sformatf("request %s taken before the FIFO ends and the core-ready flag are out of reset", word_text(word)));
    if (refuse_all)
      fail($sformatf("request %s taken while the request FIFO is full", word_text(word)));
    if (watch_take_edge == 0)
      watch_take_edge = edge_number;
    if (take_budget > 0)
      take_budget--;
    if (out_valid) begin
      if (out[47:44] == {2'd0, OP_RESPONSE})
        check_response(out, edge_time);
      else
        fail($sformatf("request %s came out as %s", word_text(word), word_text(out)));
    end
    accept_request(word, edge_time);
  endtask

  always @(posedge ring_clk) begin
    edge_time = $realtime;
    edge_number = ring_edge_count + 1;
    edge_slot = driven_slot;
    ring_edge_count++;
    edge_stage_active = ring_rst_n && (ring_sync2 || test_mode);
    edge_fifo_active = rst_n && ring_rst_n && (fifo_sync2 || test_mode);
    edge_ready = edge_fifo_active && ready_sync2;
    if (checking && edge_stage_active && !edge_ready && edge_slot.valid && edge_slot.word[47:45] == 3'b000)
      count_forced_refusals++;
    // the core-ready flag crosses behind the ring-side FIFO reset
    if (edge_fifo_active) begin
      ready_sync2 = ready_sync1;
      ready_sync1 = core_ready && core_ready_since < $realtime;
    end else begin
      ready_sync1 = 1'b0;
      ready_sync2 = 1'b0;
    end
    if (!ring_rst_n) begin
      ring_sync1 = 1'b0;
      ring_sync2 = 1'b0;
    end else begin
      ring_sync2 = ring_sync1;
      ring_sync1 = 1'b1;
    end
    if (!(rst_n && ring_rst_n)) begin
      fifo_sync1 = 1'b0;
      fifo_sync2 = 1'b0;
    end else begin
      fifo_sync2 = fifo_sync1;
      fifo_sync1 = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (checking)
      check_ring_output();
    if (ring_queue.size() != 0)
      driven_slot = ring_queue.pop_front();
    else
      driven_slot = '{valid: 1'b0, word: {$urandom, $urandom}};
    ring_in_valid = driven_slot.valid;
    ring_in_data = driven_slot.word;
  end

  always @(negedge ring_rst_n)
    if (checking) begin
      ring_sync1 = 1'b0;
      ring_sync2 = 1'b0;
      fifo_sync1 = 1'b0;
      fifo_sync2 = 1'b0;
      ready_sync1 = 1'b0;
      ready_sync2 = 1'b0;
      take_budget = 8;
      ring_reset_time = $realtime;
      fifo_reset_time = $realtime;
      unsettle_writes($realtime, 1'b1);
    end

  always @(negedge rst_n)
    if (checking) begin
      fifo_sync1 = 1'b0;
      fifo_sync2 = 1'b0;
      ready_sync1 = 1'b0;
      ready_sync2 = 1'b0;
      take_budget = 8;
    end

  always @(negedge rst_n or negedge ring_rst_n) begin
    fifo_core_sync1 = 1'b0;
    fifo_core_sync2 = 1'b0;
    core_ready = 1'b0;
    responses_since_reset = 0;
  end

  // ring requests
  task automatic ring_write(logic [11:0] address, logic [31:0] data);
    ring_queue.push_back('{valid: 1'b1, word: ring_word(2'd0, OP_WRITE, address, data)});
  endtask

  task automatic ring_read(logic [11:0] address);
    ring_queue.push_back('{valid: 1'b1, word: ring_word(2'd0, OP_READ, address, $urandom)});
  endtask

  task automatic ring_idle(int slots);
    repeat (slots)
      ring_queue.push_back('{valid: 1'b0, word: '0});
  endtask

  // a word for another block
  task automatic ring_pass();
    logic [1:0] hop;
    logic [1:0] opcode;
    opcode = 2'($urandom_range(3));
    hop = (opcode[1]) ? 2'($urandom_range(3)) : 2'($urandom_range(3, 1));
    ring_queue.push_back('{valid: 1'b1, word: ring_word(hop, opcode, 12'($urandom), $urandom)});
  endtask

  function automatic int pending_responses();
    int count;
    count = 0;
    for (int i = 0; i < expected_responses.size(); i++) begin
      ExpectedResponse expected;
      expected = expected_responses[i];
      if (expected.accept_time > fifo_reset_time)
        count++;
    end
    return count;
  endfunction

  task automatic ring_wait(realtime timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns + 50.0 * ring_queue.size();
    while (ring_queue.size() != 0 || pending_responses() != 0 || driven_slot.valid || edge_slot.valid) begin
      @(negedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("ring did not settle: %0d words queued, %0d responses outstanding",
                       ring_queue.size(), pending_responses()));
        return;
      end
    end
  endtask

  // a read behind the writes proves that they have landed
  task automatic ring_sync();
    ring_read(CONTROL_ADDRESS);
    ring_wait(20000.0);
  endtask

  task automatic set_register(logic [11:0] address, logic [31:0] data);
    ring_write(address, data);
    ring_read(address);
    ring_wait(20000.0);
  endtask

  // snapshot driving
  int          driven_phase;
  int          driven_channel;
  bit          traffic_on;
  bit          traffic_running;

  task automatic snapshot(int channel, logic [71:0] data, bit sync, int phase = 0);
    @(negedge clk);
    snap_valid = 1'b1;
    snap_channel = channel[7:0];
    snap_data = data;
    snap_sync = sync;
    driven_channel = channel;
    driven_phase = phase;
    driven_expectation = next_expectation;
    next_expectation = '0;
  endtask

  task automatic bubble();
    @(negedge clk);
    driven_expectation = '0;
    snap_valid = 1'b0;
    snap_sync = 1'b0;
    snap_data = {$urandom, $urandom, $urandom};
    snap_channel = 8'($urandom);
  endtask

  task automatic idle_cycles(int count);
    repeat (count)
      bubble();
  endtask

  function automatic logic [71:0] random_data();
    return {$urandom, $urandom, $urandom};
  endfunction

  // snapshot data: 0 random, 1 pure interferer, 4 from burst_table, 5 interferer with noise
  int          data_mode;
  logic [7:0]  signature[256][8];
  logic [7:0]  interferer_gain[256];

  function automatic logic [7:0] complex_byte(longint re, longint im);
    logic [3:0] r4, i4;
    r4 = re[3:0];
    i4 = im[3:0];
    return {r4, i4};
  endfunction

  logic [71:0] burst_table[256][16];

  function automatic logic [71:0] make_data(int channel, int phase);
    logic [71:0] data;
    longint      sr, si, ar, ai;
    int          symbol;
    case (data_mode)
      1: begin
        symbol = $urandom_range(3);
        sr = (symbol == 0) ? 1 : (symbol == 2) ? -1 : 0;
        si = (symbol == 1) ? 1 : (symbol == 3) ? -1 : 0;
        for (int e = 0; e < 9; e++) begin
          logic [7:0] a;
          a = (e == 8) ? interferer_gain[channel] : signature[channel][e];
          ar = nibble(a[7:4]);
          ai = nibble(a[3:0]);
          data[8 * e +: 8] = complex_byte(ar * sr - ai * si, ar * si + ai * sr);
        end
      end
      4: data = burst_table[channel][phase];
      5: begin
        symbol = $urandom_range(3);
        sr = (symbol == 0) ? 1 : (symbol == 2) ? -1 : 0;
        si = (symbol == 1) ? 1 : (symbol == 3) ? -1 : 0;
        for (int e = 0; e < 9; e++) begin
          logic [7:0] a;
          a = (e == 8) ? interferer_gain[channel] : signature[channel][e];
          ar = nibble(a[7:4]);
          ai = nibble(a[3:0]);
          data[8 * e +: 8] = complex_byte(saturate(ar * sr - ai * si + $urandom_range(2) - 1, -8, 7),
                                          saturate(ar * si + ai * sr + $urandom_range(2) - 1, -8, 7));
        end
      end
      default: data = random_data();
    endcase
    return data;
  endfunction

  int mid_sync_percent;

  task automatic drive_burst(int channel, int length, int gap_percent, bit sync);
    for (int i = 0; i < length; i++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent)
        bubble();
      snapshot(channel, make_data(channel, i), (sync && i == 0) || (i > 0 && $urandom_range(99) < mid_sync_percent), i);
    end
  endtask

  task automatic drive_rounds(int rounds, int first, int count, int gap_percent, bit sync_rounds);
    repeat (rounds)
      for (int c = first; c < first + count; c++)
        drive_burst(c, 16, gap_percent, sync_rounds && c == first);
  endtask

  // runs rounds until traffic_on is cleared, then stops at a round boundary
  task automatic background_traffic(int first, int count, int gap_percent, bit sync_rounds);
    traffic_running = 1'b1;
    while (traffic_on)
      drive_rounds(1, first, count, gap_percent, sync_rounds);
    traffic_running = 1'b0;
  endtask

  task automatic clk_pulse();
    clk_hold = 1'b0;
    @(posedge clk);
    clk_hold = 1'b1;
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_running);
  endtask

  // resets at moments clear of both clocks' rising edges
  function automatic real ring_edge_distance(realtime t);
    real phase;
    phase = t - 40.0 * $floor(t / 40.0);
    return (phase > RING_HALF_NS) ? phase - RING_HALF_NS : RING_HALF_NS - phase;
  endfunction

  task automatic wait_core_moment();
    forever begin
      @(negedge clk);
      #1;
      if (ring_edge_distance($realtime) >= 3.0)
        break;
    end
  endtask

  task automatic wait_ring_moment();
    forever begin
      @(negedge ring_clk);
      #1;
      if ($realtime - last_clk_edge >= 1.5 && last_clk_edge + clk_period - $realtime >= 1.5)
        break;
    end
  endtask

  // Both resets are high for a few cycles first, so that the synchronizer outputs rise and the
  // assertion gives every register a falling reset edge; a clock-gated register otherwise never
  // sees its reset in a simulator that starts from zeros.
  task automatic start_bench();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3)
      @(negedge ring_clk);
    wait_ring_moment();
    checking = 1'b1;
    core_reset_model();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    wait_ring_moment();
    ring_rst_n = 1'b1;
    wait_core_moment();
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic load_nominal(int first, int count, int mode);
    for (int c = first; c < first + count; c++)
      for (int e = 0; e < 8; e++) begin
        logic [11:0] re, im;
        case (mode)
          1: begin
            re = 12'($urandom_range(1800, 900)) ^ ($urandom_range(1) ? 12'hFFF : 12'h000);
            im = 12'($urandom_range(1800, 0)) ^ ($urandom_range(1) ? 12'hFFF : 12'h000);
          end
          default: begin
            re = 12'($urandom);
            im = 12'($urandom);
          end
        endcase
        ring_write(12'(c * 8 + e), {$urandom_range(255) == 0 ? 8'hA5 : 8'h00, re, im});
      end
  endtask

  task automatic finish_bench();
    ring_read(SHORT_BURSTS_ADDRESS);
    ring_read(UPDATE_DROPS_ADDRESS);
    ring_read(BYPASSED_UPDATES_ADDRESS);
    ring_wait(20000.0);
    $display("summary %s: counters read %0d/%0d/%0d times, values %0d/%0d/%0d, events %0d/%0d/%0d (up to %0d/%0d/%0d) since the core reset",
             test_name, counter_reads[0], counter_reads[1], counter_reads[2], read_total[0], read_total[1], read_total[2],
             events_sure[0], events_sure[1], events_sure[2], events_possible[0], events_possible[1], events_possible[2]);
    $display("summary %s: dumps %0d written %0d bypass %0d shift %0d/%0d/%0d pre-empted %0d short %0d weighted samples %0d zero samples %0d saturated %0d",
             test_name, count_dumps, count_written, count_bypass, count_shift[0], count_shift[1], count_shift[2],
             count_preempted, count_short, count_weighted, count_zero_checked, count_saturated);
    $display("summary %s: ring passed %0d refused %0d forced refusals %0d lost %0d responses %0d, blocks by sync %0d by rounds %0d",
             test_name, count_passed, count_refused, count_forced_refusals, count_lost, count_responses,
             count_blocks_sync, count_blocks_rounds);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic require(bit condition, string message);
    if (!condition)
      fail({"not reached: ", message});
  endtask

  // runs

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // a reset edge at least a nanosecond away from the next rising clk edge
  task automatic clear_of_clk();
    realtime since;
    since = $realtime - last_clk_edge;
    if (clk_hold)
      return;
    if (clk_period - since < 1.0)
      #(clk_period - since + 1.2);
    else if (since < 1.0)
      #(1.2 - since);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] value, string what);
    read_back.delete(int'(address));
    ring_read(address);
    ring_wait(20000.0);
    if (!read_back.exists(int'(address)))
      fail($sformatf("%s: no response to the read of %h", what, address));
    else if (read_back[int'(address)] !== value)
      fail($sformatf("%s: read of %h returned %h, expected %h", what, address, read_back[int'(address)], value));
  endtask

  // hop-0 requests in every slot across a reset release that is swept over the ring_clk period
  // in 2.8 ns steps; the first request taken is the one sampled at the fifth ring edge
  task automatic release_sweep(bit ring_side);
    for (int step = 0; step < 13; step++) begin
      int      base;
      realtime phase;
      ring_wait(20000.0);
      wait_ring_moment();
      if (ring_side)
        ring_rst_n = 1'b0;
      else
        rst_n = 1'b0;
      repeat (3)
        @(negedge ring_clk);
      @(posedge ring_clk);
      #(1.5 + 2.8 * step);
      clear_of_clk();
      repeat (8)
        ring_read(CONTROL_ADDRESS);
      watch_take_edge = 0;
      base = ring_edge_count;
      phase = $realtime - edge_time;
      if (ring_side)
        ring_rst_n = 1'b1;
      else
        rst_n = 1'b1;
      repeat (8) begin
        @(negedge ring_clk);
        #1;
      end
      if (watch_take_edge - base != 5)
        fail($sformatf("%s released %0.1f ns after a ring edge: first request taken at ring edge %0d, expected 5",
                       ring_side ? "ring_rst_n" : "rst_n", phase, watch_take_edge - base));
    end
    ring_wait(20000.0);
  endtask

  // With clk stopped the core end of the FIFOs cannot leave reset, so every request is refused
  // until clk runs. The core-ready flag is set at the third clk edge after the release (two for
  // the synchronizer) and reaches the ring two ring edges later.
  task automatic stopped_clock_release(bit ring_side);
    int base;
    ring_wait(20000.0);
    clk_hold = 1'b1;
    repeat (2)
      @(negedge ring_clk);
    #1;
    if (ring_side)
      ring_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    repeat (3)
      @(negedge ring_clk);
    #7;
    if (ring_side)
      ring_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    repeat (6)
      ring_read(THRESHOLD_ADDRESS);
    watch_take_edge = 0;
    repeat (10)
      @(negedge ring_clk);
    if (watch_take_edge != 0)
      fail("request taken after a reset with clk stopped");
    for (int pulse = 1; pulse <= 3; pulse++) begin
      @(posedge ring_clk);
      #8;
      base = ring_edge_count;
      watch_take_edge = 0;
      clk_pulse();
      repeat (6) begin
        @(negedge ring_clk);
        #1;
      end
      if (pulse < 3 && watch_take_edge != 0)
        fail($sformatf("request taken %0d ring edges after clk edge %0d of the release, expected none before the third",
                       watch_take_edge - base, pulse));
      if (pulse == 3 && watch_take_edge - base != 3)
        fail($sformatf("first request taken %0d ring edges after the third clk edge, expected 3", watch_take_edge - base));
    end
    clk_hold = 1'b0;
    ring_wait(20000.0);
  endtask

  // test_mode bypasses the four reset synchronizers, so each reset acts and releases directly
  task automatic test_mode_resets();
    int base;
    ring_wait(20000.0);
    wait_core_moment();
    test_mode = 1'b1;
    traffic_on = 1'b1;
    fork
      background_traffic(0, 8, 0, 1'b0);
    join_none
    wait_cycles(100);

    // core resets that no clk edge sees: every stage register must still be cleared
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      #1.0;
      rst_n = 1'b0;
      #2.0;
      rst_n = 1'b1;
      wait_cycles(70 + 9 * k);
    end

    // short resets of either domain between two ring edges: a word for another block passes at
    // the first edge, and a request is taken at the third, after the core-ready flag has crossed
    for (int k = 0; k < 4; k++) begin
      ring_wait(20000.0);
      @(posedge ring_clk);
      #10;
      ring_queue.push_back('{valid: 1'b1, word: ring_word(2'd1 + 2'(k % 3), OP_READ, 12'h801, $urandom)});
      repeat (6)
        ring_read(THRESHOLD_ADDRESS);
      @(negedge ring_clk);
      #2;
      clear_of_clk();
      base = ring_edge_count;
      watch_take_edge = 0;
      watch_pass_edge = 0;
      if (k % 2) begin
        rst_n = 1'b0;
        #5;
        clear_of_clk();
        rst_n = 1'b1;
      end else begin
        ring_rst_n = 1'b0;
        #5;
        clear_of_clk();
        ring_rst_n = 1'b1;
      end
      repeat (6) begin
        @(negedge ring_clk);
        #1;
      end
      if (watch_pass_edge - base != 1)
        fail($sformatf("test mode: first word for another block passed at ring edge %0d, expected 1", watch_pass_edge - base));
      if (watch_take_edge - base != 3)
        fail($sformatf("test mode: first request taken at ring edge %0d, expected 3", watch_take_edge - base));
    end
    stop_traffic();
    idle_cycles(20);
    ring_wait(20000.0);
    wait_core_moment();
    test_mode = 1'b0;
  endtask

  // Responses pile up until the response FIFO is full. Eight reads wait in the request FIFO with
  // clk stopped, a ninth is taken once the executor has popped the first, and a tenth in the ring
  // edge that loads the first response, so that one response is held, eight fill the FIFO and the
  // executor waits with the tenth read. Words for other blocks then fill every slot, and the
  // responses leave in order when idle slots come.
  task automatic fill_response_fifo(int oldest_slot, int first_address);
    int taken;
    int pad;
    logic [11:0] address[10];
    ring_wait(20000.0);
    pad = (oldest_slot - 1 - responses_since_reset) & 7;
    for (int k = 0; k < pad; k++)
      ring_read(12'(first_address + 200 + k));
    ring_wait(20000.0);
    // register reads first, so that the executor's pop and push are one clk edge apart
    for (int k = 0; k < 10; k++)
      address[k] = (k < 2 || k % 3 == 1) ? 12'(12'h800 + k % 5) : 12'(first_address + 37 * k);

    clk_hold = 1'b1;
    repeat (3)
      @(negedge ring_clk);
    taken = taken_requests;
    resend_refused = 1'b0;
    for (int k = 0; k < 8; k++)
      ring_read(address[k]);
    ring_write(12'h805, 32'h1);
    ring_read(12'h123);
    for (int k = 0; k < 20 && taken_requests - taken < 8; k++) begin
      @(negedge ring_clk);
      #1;
    end
    refuse_all = 1'b1;
    repeat (4)
      @(negedge ring_clk);
    refuse_all = 1'b0;
    if (taken_requests - taken != 8)
      fail($sformatf("%0d requests taken with clk stopped, expected 8", taken_requests - taken));

    // the executor pops the first read and stops before its response
    resend_refused = 1'b1;
    @(posedge ring_clk);
    #5;
    repeat (3)
      clk_pulse();
    ring_read(address[8]);
    repeat (5)
      @(negedge ring_clk);
    if (taken_requests - taken != 9)
      construction_error("the ninth read was not taken behind the executor's first pop");

    // the first response and the second pop reach the ring side at the same edge
    ring_read(address[9]);
    for (int k = 0; k < 6; k++) begin
      ring_queue.push_back('{valid: 1'b1, word: ring_word(2'd1, OP_READ, 12'($urandom), $urandom)});
      if (k % 2)
        ring_write(12'h805, 32'h2);
      else
        ring_read(12'h806);
    end
    for (int k = 0; k < 40; k++)
      ring_queue.push_back('{valid: 1'b1, word: ring_word(2'(1 + k % 3), 2'(k % 4), 12'($urandom), $urandom)});
    @(posedge ring_clk);
    #5;
    repeat (2)
      clk_pulse();
    for (int k = 0; k < 20 && taken_requests - taken < 10; k++) begin
      @(negedge ring_clk);
      #1;
    end
    resend_refused = 1'b0;
    refuse_all = 1'b1;
    for (int k = 0; k < 30 && ring_queue.size() >= 38; k++)
      @(negedge ring_clk);
    if (taken_requests - taken != 10)
      construction_error("the tenth read was not taken");
    refuse_all = 1'b0;
    resend_refused = 1'b1;

    // clk runs while words for other blocks fill every slot
    clk_hold = 1'b0;
    ring_wait(40000.0);
  endtask

  // every hop of a passing response and refused word, and requests for the other blocks
  task automatic ring_hops();
    for (int hop = 0; hop < 4; hop++) begin
      ring_queue.push_back('{valid: 1'b1, word: ring_word(2'(hop), OP_RESPONSE, 12'($urandom), $urandom)});
      ring_queue.push_back('{valid: 1'b1, word: ring_word(2'(hop), OP_REFUSED, 12'($urandom), $urandom)});
      if (hop > 0) begin
        ring_queue.push_back('{valid: 1'b1, word: ring_word(2'(hop), OP_READ, 12'($urandom), $urandom)});
        ring_queue.push_back('{valid: 1'b1, word: ring_word(2'(hop), OP_WRITE, 12'($urandom), $urandom)});
      end
    end
    ring_wait(20000.0);
  endtask

  // a drained stream of register writes, then a reset of one domain alone; any request that ran
  // again would leave its value in a register
  task automatic reset_after_stream(bit ring_side);
    ring_wait(20000.0);
    for (int k = 1; k <= 11; k++) begin
      ring_write(THRESHOLD_ADDRESS, 32'h5100 + k);
      ring_write(BLOCK_LENGTH_ADDRESS, 32'd40 + k);
      ring_write(CONTROL_ADDRESS, k % 2);
      ring_read(12'h805);
    end
    ring_wait(20000.0);
    wait_ring_moment();
    if (ring_side)
      ring_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    repeat (3)
      @(negedge ring_clk);
    wait_ring_moment();
    if (ring_side)
      ring_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    repeat (30) begin
      ring_pass();
      ring_idle(1);
    end
    ring_wait(20000.0);
    read_expect(THRESHOLD_ADDRESS, ring_side ? 32'h510B : 32'd0, "THRESHOLD after a reset");
    read_expect(BLOCK_LENGTH_ADDRESS, ring_side ? 32'd51 : 32'd16, "BLOCK_LENGTH after a reset");
    read_expect(CONTROL_ADDRESS, ring_side ? 32'd1 : 32'd0, "CONTROL after a reset");
  endtask

  // random traffic for other blocks and reads of this one
  bit ring_background_on;

  task automatic ring_background(int first_channel);
    while (ring_background_on) begin
      @(negedge ring_clk);
      if (ring_queue.size() < 2) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 45)
          ring_pass();
        else if (pick < 65)
          ring_idle(1);
        else if (pick < 80) begin
          int address;
          address = first_channel * 8 + $urandom_range(63);
          if (nominal_known[address])
            ring_read(12'(address));
          else
            ring_write(12'(address), $urandom);
        end
        else if (pick < 90)
          ring_read(12'(12'h800 + $urandom_range(6)));
        else
          ring_write(12'(first_channel * 8 + $urandom_range(63)), $urandom);
      end
    end
  endtask

  task automatic test_workload();
    longint start_count;
    int     throughput;
    deadline = 400000.0;
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    set_register(THRESHOLD_ADDRESS, 688);
    traffic_on = 1'b1;
    fork
      background_traffic(0, 256, 0, 1'b0);
    join_none
    load_nominal(0, 256, 0);
    ring_sync();
    ring_write(CONTROL_ADDRESS, 1);
    ring_sync();

    // every burst after the next round runs on updated weights
    wait_cycles(2 * 4096 + 64);
    start_count = beam_valid_count;
    wait_cycles(4096);
    throughput = int'((beam_valid_count - start_count) * 100 / 4096);
    $display("FIGURE throughput_pct %0d", throughput);
    $display("FIGURE beam_latency_cycles %0d", beam_latency);
    $display("FIGURE thru_latency_cycles %0d", thru_latency);
    require(throughput == 100, "one beam sample per cycle");
    require(thru_latency == 3, "through-bus latency measured");
    require(count_written > 400, "weight updates");
    require(count_bypass > 100 && count_written - count_bypass > 100, "dumps on both sides of the threshold");
    require(count_weighted > 6000, "beam samples on updated weights");
  endtask

  task automatic test_gaps();
    deadline = 300000.0;
    load_nominal(0, 16, 0);
    set_register(BLOCK_LENGTH_ADDRESS, 2);
    set_register(THRESHOLD_ADDRESS, 1376);
    set_register(CONTROL_ADDRESS, 1);
    ring_background_on = 1'b1;
    fork
      ring_background(100);
    join_none
    mid_sync_percent = 4;
    for (int round = 0; round < 10; round++)
      for (int c = 0; c < 16; c++) begin
        if ($urandom_range(15) == 0)
          idle_cycles($urandom_range(60, 20));
        drive_burst(c, 16, (round % 3 == 2) ? 60 : 25, round == 5 && c == 7);
      end
    ring_background_on = 1'b0;
    idle_cycles(40);
    require(count_written > 60, "weight updates");
    require(count_weighted > 1000, "beam samples on updated weights");
  endtask

  // responses held back by words for other blocks when a reset comes
  task automatic hold_responses();
    ring_background_on = 1'b0;
    ring_wait(20000.0);
    ring_read(THRESHOLD_ADDRESS);
    ring_read(CONTROL_ADDRESS);
    ring_read(BLOCK_LENGTH_ADDRESS);
    ring_read(12'h001);
    repeat (40)
      ring_pass();
    repeat (12)
      @(negedge ring_clk);
  endtask

  // rst_n pulsed so that the first accepted snapshot has the given phase in its burst
  task automatic core_reset_at(int assert_phase, int release_phase, int hold_cycles, int release_channel = -1);
    do
      wait_core_moment();
    while (driven_phase != assert_phase);
    ring_queue.push_front('{valid: 1'b1, word: ring_word(2'd0, OP_READ, CONTROL_ADDRESS, 32'd0)});
    rst_n = 1'b0;
    wait_cycles(hold_cycles);
    do
      wait_core_moment();
    while (driven_phase != (release_phase + 14) % 16 || (release_channel >= 0 && driven_channel != release_channel));
    rst_n = 1'b1;
    ring_queue.push_front('{valid: 1'b1, word: ring_word(2'd0, OP_READ, THRESHOLD_ADDRESS, 32'd0)});
  endtask

  task automatic test_core_reset();
    int phases[5] = '{0, 7, 15, 3, 1};
    deadline = 1.0e6;
    load_nominal(0, 8, 0);
    set_register(CONTROL_ADDRESS, 1);
    traffic_on = 1'b1;
    fork
      background_traffic(0, 8, 0, 1'b1);
    join_none
    ring_background_on = 1'b1;
    fork
      ring_background(200);
    join_none
    wait_cycles(6 * 128);
    for (int k = 0; k < 5; k++) begin
      if (k % 2)
        hold_responses();
      ring_write(THRESHOLD_ADDRESS, 32'h7777 + k);
      ring_read(THRESHOLD_ADDRESS);
      // the last release comes just after a round's sync snapshot, which the reset swallows
      core_reset_at((phases[k] + 5) % 16, phases[k], 3 + k, (k == 4) ? 7 : -1);
      if (!ring_background_on) begin
        ring_background_on = 1'b1;
        fork
          ring_background(200);
        join_none
      end
      wait_cycles(200);
      ring_read(THRESHOLD_ADDRESS);
      ring_write(CONTROL_ADDRESS, 1);
      ring_read(CONTROL_ADDRESS);
      wait_cycles(6 * 128);
    end
    ring_background_on = 1'b0;
    stop_traffic();
    idle_cycles(20);
    require(count_forced_refusals >= 4, "requests refused around core resets");
    require(count_weighted > 2000, "beam samples on updated weights");

    release_sweep(1'b0);
    stopped_clock_release(1'b0);
    test_mode_resets();

    // no request runs again after a core reset, so weights_loaded stays 0 and no update is written
    reset_after_stream(1'b0);
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    begin
      int weighted;
      weighted = count_weighted;
      for (int round = 0; round < 4; round++)
        for (int c = 0; c < 8; c++) begin
          drive_burst(c, 16, 0, 1'b0);
          idle_cycles(2);
        end
      idle_cycles(20);
      if (count_weighted != weighted)
        fail("beam samples on updated weights after a core reset cleared weights_loaded");
    end
    read_expect(CONTROL_ADDRESS, 32'd0, "CONTROL after dumps that followed a core reset");
  endtask

  task automatic test_ring_reset();
    deadline = 1.0e6;
    load_nominal(0, 8, 0);
    set_register(THRESHOLD_ADDRESS, 50);
    set_register(CONTROL_ADDRESS, 1);
    traffic_on = 1'b1;
    fork
      background_traffic(0, 8, 0, 1'b1);
    join_none
    ring_background_on = 1'b1;
    fork
      ring_background(200);
    join_none
    wait_cycles(6 * 128);
    for (int k = 0; k < 4; k++) begin
      if (k % 2)
        hold_responses();
      repeat (3)
        ring_queue.push_front('{valid: 1'b1, word: ring_word(2'd1, OP_READ, 12'h800, $urandom)});
      @(negedge ring_clk);
      wait_ring_moment();
      ring_rst_n = 1'b0;
      repeat (2 + k)
        @(negedge ring_clk);
      // known words across the release
      for (int w = 0; w < 6; w++)
        ring_queue.push_front('{valid: 1'b1, word: ring_word(2'($urandom_range(3, 1)), OP_WRITE, 12'(w), $urandom)});
      ring_queue.push_front('{valid: 1'b1, word: ring_word(2'd0, OP_READ, THRESHOLD_ADDRESS, 32'd0)});
      for (int w = 0; w < 3; w++)
        ring_queue.push_front('{valid: 1'b1, word: ring_word(2'd2, OP_RESPONSE, 12'(w), $urandom)});
      wait_ring_moment();
      ring_rst_n = 1'b1;
      if (!ring_background_on) begin
        ring_background_on = 1'b1;
        fork
          ring_background(200);
        join_none
      end
      wait_cycles(300);
      ring_read(THRESHOLD_ADDRESS);
      ring_read(CONTROL_ADDRESS);
      wait_cycles(4 * 128);
    end
    ring_background_on = 1'b0;
    stop_traffic();
    idle_cycles(20);
    require(count_lost >= 8, "words lost in the ring stage");
    require(count_weighted > 2000, "beam samples on updated weights");

    release_sweep(1'b1);
    stopped_clock_release(1'b1);
    reset_after_stream(1'b1);
  endtask

  task automatic test_ring_stream();
    int taken_before;
    int refusals_before;
    int stopped_taken;
    deadline = 800000.0;

    // reset values
    for (int a = 12'h800; a < 12'h806; a++)
      ring_read(12'(a));
    ring_wait(20000.0);

    // every nominal weight, back to back, with both resets in the stream
    for (int a = 0; a < 2048; a++) begin
      ring_write(12'(a), $urandom);
      if (a % 8 == 7)
        ring_pass();
    end
    fork
      begin
        wait (taken_requests >= 600);
        wait_core_moment();
        rst_n = 1'b0;
        wait_cycles(6);
        wait_core_moment();
        rst_n = 1'b1;
      end
      begin
        wait (taken_requests >= 1400);
        wait_ring_moment();
        ring_rst_n = 1'b0;
        repeat (3)
          @(negedge ring_clk);
        wait_ring_moment();
        ring_rst_n = 1'b1;
      end
    join
    ring_wait(200000.0);

    // words that the resets may have lost are written again
    for (int a = 0; a < 2048; a++)
      if (!nominal_known[a] || nominal_alternative_count[a] != 0)
        ring_write(12'(a), $urandom);
    ring_sync();

    // full request FIFO: with clk stopped exactly eight requests are taken
    ring_idle(8);
    ring_wait(20000.0);
    clk_hold = 1'b1;
    repeat (4)
      @(negedge ring_clk);
    taken_before = taken_requests;
    refusals_before = refusals_seen;
    for (int k = 0; k < 16; k++) begin
      if (k > 8 && k % 3 == 1)
        ring_write(12'(k * 37), $urandom);
      else
        ring_read(12'(k * 37));
      if (k % 5 == 0)
        ring_pass();
    end
    repeat (40)
      @(negedge ring_clk);
    stopped_taken = taken_requests - taken_before;
    if (stopped_taken != 8)
      fail($sformatf("%0d requests taken while clk was stopped, expected 8", stopped_taken));
    require(refusals_seen - refusals_before > 16, "refused words from a full request FIFO");

    for (int k = 0; k < 32; k++)
      ring_read(12'(k * 61));
    clk_hold = 1'b0;
    ring_wait(40000.0);

    // Eight nominal reads wait with clk stopped, then clk runs one cycle in every three ring
    // cycles, so that the ring takes further reads while earlier responses are still crossing
    // and the responses pile up behind them.
    ring_idle(8);
    ring_wait(20000.0);
    clk_hold = 1'b1;
    repeat (4)
      @(negedge ring_clk);
    for (int k = 0; k < 24; k++)
      ring_read(12'(k * 83 + 5));
    repeat (12)
      @(negedge ring_clk);
    repeat (120) begin
      clk_pulse();
      repeat (3)
        @(negedge ring_clk);
    end
    clk_hold = 1'b0;
    ring_wait(40000.0);

    // back-to-back reads of the whole store
    for (int a = 0; a < 2048; a++) begin
      ring_read(12'(a));
      if (a % 16 == 15)
        ring_pass();
    end
    ring_wait(200000.0);

    // register widths, read-only and unused addresses
    ring_write(THRESHOLD_ADDRESS, 32'hDEAD_BEEF);
    ring_write(BLOCK_LENGTH_ADDRESS, 32'h0001_2345);
    ring_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    ring_write(SHORT_BURSTS_ADDRESS, 32'h1234);
    ring_write(UPDATE_DROPS_ADDRESS, 32'h1234);
    ring_write(12'h805, 32'h5555);
    ring_write(12'hFFF, 32'h5555);
    for (int a = 12'h800; a < 12'h808; a++)
      ring_read(12'(a));
    ring_read(12'hFFF);
    ring_read(12'h9AB);
    ring_write(CONTROL_ADDRESS, 32'h0000_0001);
    ring_read(CONTROL_ADDRESS);
    ring_write(12'h123, 32'hFF12_3456);
    ring_read(12'h123);
    ring_wait(20000.0);

    // the response FIFO full with each of its eight words the oldest
    for (int slot = 0; slot < 8; slot++)
      fill_response_fifo(slot, 16 * slot + 1);

    ring_hops();
    for (int hop = 0; hop < 4; hop++) begin
      require(hop_seen[OP_RESPONSE][hop] > 0, $sformatf("passing response with hop %0d", hop));
      require(hop_seen[OP_REFUSED][hop] > 0, $sformatf("passing refused word with hop %0d", hop));
      if (hop > 0)
        require(hop_seen[OP_READ][hop] > 0 && hop_seen[OP_WRITE][hop] > 0, $sformatf("requests with hop %0d", hop));
    end
    require(count_refused > 40, "refused words of this block");
    require(count_forced_refusals > 0, "requests refused in reset");
    require(count_lost > 0, "words lost in a ring reset");
    require(count_responses > 2048, "read responses");
    require(count_passed > 300, "words for other blocks");
  endtask

  task automatic test_null();
    real power_before;
    real power_after;
    real depth;
    deadline = 300000.0;
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 8; e++)
        signature[c][e] = complex_byte($urandom_range(14) - 7, $urandom_range(14) - 7);
      interferer_gain[c] = (c % 2) ? complex_byte(0, 5) : complex_byte(5, -2);
    end
    load_nominal(0, 4, 1);
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    set_register(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    set_register(CONTROL_ADDRESS, 1);
    data_mode = 1;

    // nominal weights pass the interferer
    for (int round = 0; round < 14; round++) begin
      measure_power = (round >= 10);
      for (int c = 0; c < 4; c++) begin
        drive_burst(c, 16, 0, 1'b0);
        idle_cycles(20);
      end
    end
    measure_power = 1'b0;
    wait_cycles(10);
    power_before = beam_power_sum / real'(beam_power_count);
    beam_power_sum = 0.0;
    beam_power_count = 0;
    beam_peak = 0;

    set_register(THRESHOLD_ADDRESS, 0);
    for (int round = 0; round < 14; round++) begin
      measure_power = (round >= 10);
      for (int c = 0; c < 4; c++) begin
        drive_burst(c, 16, 0, 1'b0);
        idle_cycles(20);
      end
    end
    measure_power = 1'b0;
    wait_cycles(10);
    power_after = beam_power_sum / real'(beam_power_count);
    depth = 10.0 * $log10(power_before / ((power_after > 0.25) ? power_after : 0.25));
    $display("null depth %0.1f dB, power %0.1f before and %0.2f after, peak %0d", depth, power_before, power_after, beam_peak);
    if (depth < 50.0 || beam_peak > 12)
      fail($sformatf("interferer not nulled: depth %0.1f dB, peak %0d", depth, beam_peak));
    require(power_before > 1.0e5, "interferer response on nominal weights");
  endtask

  task automatic test_threshold();
    deadline = 300000.0;
    load_nominal(0, 8, 0);
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    set_register(THRESHOLD_ADDRESS, 145);
    set_register(CONTROL_ADDRESS, 1);
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 16; k++) begin
        logic [71:0] data;
        data = random_data();
        case (c)
          0: data[71:64] = complex_byte(3, 0);
          1: data[71:64] = (k == 9) ? complex_byte(3, 1) : complex_byte(-3, 0);
          2: data = {complex_byte(3, 1), 64'd0};
          3: data[71:64] = complex_byte(0, 3);
          default: ;
        endcase
        burst_table[c][k] = data;
      end
    data_mode = 4;
    for (int phase = 0; phase < 3; phase++) begin
      if (phase == 1)
        set_register(THRESHOLD_ADDRESS, 32'h8000_0091);
      if (phase == 2)
        set_register(THRESHOLD_ADDRESS, 0);
      for (int round = 0; round < 5; round++)
        for (int c = 0; c < 8; c++) begin
          drive_burst(c, 16, 0, 1'b0);
          idle_cycles(2);
        end
    end
    idle_cycles(20);

    // power one under the threshold bypasses, equal to it updates
    begin
      bit seen_under, seen_equal, seen_zero, seen_high, seen_low;
      bit bypass;
      weight_state_t other;
      seen_under = 0;
      seen_equal = 0;
      seen_zero = 0;
      seen_high = 0;
      seen_low = 0;
      foreach (dump_log[i]) begin
        if (dump_log[i].threshold == 145 && dump_log[i].channel == 0 && dump_log[i].power == 144 && dump_log[i].bypass)
          seen_under = 1;
        if (dump_log[i].threshold == 145 && dump_log[i].channel == 1 && dump_log[i].power == 145 && !dump_log[i].bypass)
          seen_equal = 1;
        if (dump_log[i].threshold == 0 && dump_log[i].channel == 2 && dump_log[i].bypass)
          seen_zero = 1;
        if (dump_log[i].threshold == 32'h8000_0091 && dump_log[i].channel > 3 && dump_log[i].bypass)
          seen_high = 1;
        if (dump_log[i].threshold == 0 && dump_log[i].channel == 0 && !dump_log[i].bypass) begin
          other = dump_log[i].weights;
          seen_low = (other.weights != {nominal_value[7], nominal_value[6], nominal_value[5], nominal_value[4],
                                        nominal_value[3], nominal_value[2], nominal_value[1], nominal_value[0]});
        end
      end
      require(seen_under, "power one under the threshold");
      require(seen_equal, "power equal to the threshold");
      require(seen_zero, "zero sums above the threshold");
      require(seen_high, "threshold with bit 31 set");
      require(seen_low, "update of channel 0 differs from its nominal weights");
    end

    // Back-to-back bursts in blocks of two rounds. The last dump of a block's first round (channel 7)
    // is followed at once by a burst that does not dump, and the dump before it (channel 6) lies on
    // the other side of the threshold, so each dump must carry its own power.
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 16; k++) begin
        logic [71:0] data;
        data = random_data();
        data[71:64] = (c % 2) ? complex_byte(4, 0) : complex_byte(3, 0);
        burst_table[c][k] = data;
      end
    set_register(THRESHOLD_ADDRESS, 400);
    set_register(BLOCK_LENGTH_ADDRESS, 2);
    for (int round = 0; round < 8; round++)
      for (int c = 0; c < 8; c++)
        drive_burst(c, 16, 0, 1'b0);
    idle_cycles(150);
    begin
      int updated, bypassed;
      updated = 0;
      bypassed = 0;
      foreach (dump_log[i])
        if (dump_log[i].threshold == 400 && dump_log[i].channel == 7 && dump_log[i].power == 512 && !dump_log[i].bypass)
          updated++;
        else if (dump_log[i].threshold == 400 && dump_log[i].channel == 6 && dump_log[i].power == 288 && dump_log[i].bypass)
          bypassed++;
      require(updated >= 3 && bypassed >= 3, "dumps on both sides of the threshold back to back");
    end
  endtask

  int long_lengths[3] = '{24, 60, 300};

  task automatic test_blocks();
    longint late_start;
    deadline = 1.0e6;
    load_nominal(0, 10, 0);
    set_register(BLOCK_LENGTH_ADDRESS, 3);
    set_register(CONTROL_ADDRESS, 1);

    // three rounds a block, then two from a block start on
    for (int round = 0; round < 7; round++)
      for (int c = 0; c < 8; c++) begin
        drive_burst(c, 16, 0, 1'b0);
        idle_cycles(2);
        if (round == 6 && c == 0)
          fork
            set_register(BLOCK_LENGTH_ADDRESS, 2);
          join_none
      end
    for (int round = 0; round < 6; round++)
      for (int c = 0; c < 8; c++) begin
        drive_burst(c, 16, 0, round == 2 && c == 4);
        idle_cycles(2);
      end

    // one-burst blocks by sync on consecutive bursts
    for (int round = 0; round < 4; round++)
      for (int c = 0; c < 8; c++) begin
        drive_burst(c, 16, 0, c == 5 || c == 6);
        idle_cycles(2);
      end

    // block length 0 acts as 1; the change lands just after a block start
    for (int round = 0; round < 6; round++)
      for (int c = 0; c < 8; c++) begin
        drive_burst(c, 16, 0, round == 0 && c == 0);
        idle_cycles(2);
        if (round == 0 && c == 0)
          fork
            set_register(BLOCK_LENGTH_ADDRESS, 0);
          join_none
      end

    // one channel alone: every burst a round and a block
    for (int k = 0; k < 12; k++) begin
      drive_burst(9, 16, 0, 1'b0);
      idle_cycles((k % 3) * 60);
    end
    set_register(BLOCK_LENGTH_ADDRESS, 4);
    for (int round = 0; round < 9; round++)
      for (int c = 0; c < 8; c++) begin
        drive_burst(c, 16, 0, 1'b0);
        idle_cycles(2);
      end
    idle_cycles(150);

    // A block started by snap_sync at channel 4: channels 0 to 3 have their first burst of the
    // block in its second round, and dump there. Every burst that starts a round after a dump
    // must use exactly the weights that dump gives.
    set_register(BLOCK_LENGTH_ADDRESS, 2);
    for (int round = 0; round < 5; round++) begin
      for (int c = 0; c < 8; c++)
        if (round > 0 && last_update[c] != null && last_update[c].states.size() == 1) begin
          pin_next[c] = 1'b1;
          pin_state[c] = last_update[c].states[0];
        end
      for (int c = 0; c < 8; c++) begin
        if (round == 2 && c == 0)
          late_start = cycle;
        drive_burst(c, 16, 0, round == 1 && c == 4);
        idle_cycles(2);
      end
      if (round == 2)
        for (int c = 0; c < 4; c++) begin
          if (last_update[c] == null || last_update[c].cause_end < late_start)
            construction_error($sformatf("channel %0d did not dump in the second round of the block", c));
          else if (last_update[c].states.size() != 1 || last_update[c].states[0] == last_burst[c].candidates[0])
            construction_error($sformatf("the dump of channel %0d leaves its weights unchanged", c));
        end
    end
    idle_cycles(150);
    for (int c = 0; c < 8; c++)
      require(pinned_samples[c] == 4 * 16, $sformatf("bursts of channel %0d on the weights of their dump", c));

    // long blocks of one channel, so that the sums outgrow the engine's 16 bits
    for (int e = 0; e < 8; e++)
      signature[9][e] = complex_byte($urandom_range(14) - 7, $urandom_range(14) - 7);
    interferer_gain[9] = complex_byte(7, -1);
    data_mode = 5;
    foreach (long_lengths[k]) begin
      set_register(BLOCK_LENGTH_ADDRESS, long_lengths[k]);
      for (int b = 0; b < 3 * long_lengths[k] + 12; b++)
        drive_burst(9, 16, 0, b == 0);
    end
    data_mode = 0;
    idle_cycles(150);

    // a block of 16385 rounds, counted by one-snapshot bursts in falling channel order
    set_register(BLOCK_LENGTH_ADDRESS, 16385);
    drive_burst(8, 16, 0, 1'b1);
    for (int k = 0; rounds_in_block < 16384; k++)
      snapshot(200 - k % 150, random_data(), 1'b0);
    drive_burst(8, 16, 0, 1'b0);
    idle_cycles(150);
    drive_burst(8, 16, 0, 1'b0);
    idle_cycles(150);
    drive_burst(8, 16, 0, 1'b0);
    idle_cycles(20);
    require(count_blocks_sync >= 9, "blocks started by snap_sync");
    require(count_blocks_rounds >= 20, "blocks started by the round count");
    require(count_weighted > 2000, "beam samples on updated weights");
  endtask

  task automatic test_short_bursts();
    longint expected_short;
    deadline = 600000.0;
    load_nominal(0, 8, 0);
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    set_register(CONTROL_ADDRESS, 1);
    for (int pass = 0; pass < 3; pass++) begin
      for (int round = 0; round < 3; round++)
        for (int c = 0; c < 8; c++) begin
          drive_burst(c, 16, 0, 1'b0);
          idle_cycles(2);
        end

      // channel change inside a burst
      drive_burst(2, 16, 0, 1'b0);
      drive_burst(3, 10, 0, 1'b0);
      drive_burst(4, 16, 0, 1'b0);
      idle_cycles(150);

      // one-snapshot bursts back to back
      for (int c = 0; c < 6; c++)
        drive_burst(c, 1, 0, 1'b0);
      idle_cycles(20);

      // a seventeenth snapshot is a burst of its own
      drive_burst(6, 17, 0, 1'b0);
      drive_burst(7, 16, 0, 1'b0);
      idle_cycles(150);

      // one-snapshot bursts with gaps
      for (int c = 1; c < 6; c++) begin
        drive_burst(c, 1, 0, 1'b0);
        idle_cycles(c % 3);
      end

      // a channel change after a gap
      drive_burst(2, 8, 0, 1'b0);
      idle_cycles(3);
      drive_burst(3, 16, 30, 1'b0);
      idle_cycles(150);

      // two updates while back-to-back bursts block the write buffer: the second is dropped
      drive_burst(2, 16, 0, 1'b0);
      drop_next[3] = 1'b1;
      drive_burst(3, 16, 0, 1'b0);
      for (int k = 0; k < 240; k++)
        snapshot(5 + k % 2, random_data(), 1'b0);
      idle_cycles(20);
      ring_read(UPDATE_DROPS_ADDRESS);
      for (int round = 0; round < 2; round++)
        for (int c = 0; c < 8; c++) begin
          drive_burst(c, 16, 0, 1'b0);
          idle_cycles(2);
        end
      idle_cycles(150);
    end
    for (int round = 0; round < 3; round++)
      for (int c = 0; c < 8; c++) begin
        drive_burst(c, 16, 0, 1'b0);
        idle_cycles(2);
      end
    idle_cycles(200);
    ring_read(SHORT_BURSTS_ADDRESS);
    ring_wait(20000.0);

    // the counter saturates
    for (int k = 0; k < 65540; k++)
      snapshot(k % 2, random_data(), 1'b0);
    drive_burst(5, 16, 0, 1'b0);
    idle_cycles(20);
    require(short_count == 65535, "saturated short burst count");
    require(drop_count == 3, "dropped updates");
    require(count_preempted >= 30, "pre-empted weight reads");
    require(count_weighted > 1000, "beam samples on updated weights");
  endtask

  // weights_loaded around a dump's first nominal read
  localparam int SWEEP_CHANNEL = 12;
  localparam int SWEEP_ELEMENT = 3;
  localparam int SWEEP_OTHER   = 6;

  typedef struct {
    real delay;
    int  outcome;
  } sweep_point_t;

  sweep_point_t raise_points[$];
  sweep_point_t clear_points[$];

  function automatic logic [191:0] channel_nominal(int channel);
    logic [191:0] weights;
    for (int e = 0; e < 8; e++)
      weights[24 * e +: 24] = nominal_value[channel * 8 + e];
    return weights;
  endfunction

  function automatic weight_state_t copied_state(logic [191:0] weights);
    weight_state_t state;
    state.valid = 1'b1;
    state.shift = 2'd0;
    state.weights = weights;
    return state;
  endfunction

  function automatic logic [23:0] fresh_weight(logic [23:0] old);
    logic [23:0] value;
    do
      value = 24'($urandom);
    while (value == old);
    return value;
  endfunction

  // One point: the burst whose dump is watched ends 'target' before the ring edge that takes a
  // nominal write, and a CONTROL write follows in the next slot. The outcome is read from a later
  // burst: 0 no update, 1 the update with the new nominal weight, 2 with the old one.
  task automatic loaded_point(bit raise, realtime target, output sweep_point_t point);
    logic [191:0]  old_nominal;
    logic [191:0]  new_nominal;
    logic [23:0]   value;
    weight_state_t applied;
    weight_state_t seen;
    realtime       slot_edge;
    realtime       ends;
    realtime       taken;
    BurstRecord    probe;

    old_nominal = channel_nominal(SWEEP_CHANNEL);
    value = fresh_weight(old_nominal[24 * SWEEP_ELEMENT +: 24]);
    new_nominal = old_nominal;
    new_nominal[24 * SWEEP_ELEMENT +: 24] = value;

    @(negedge ring_clk);
    slot_edge = $realtime + 20.0;
    while (slot_edge - target < $realtime + 20.0 * clk_period)
      slot_edge += 40.0;
    fork
      begin
        wait_until(slot_edge - 55.0);
        ring_write(12'(SWEEP_CHANNEL * 8 + SWEEP_ELEMENT), {8'd0, value});
        ring_write(CONTROL_ADDRESS, raise ? 32'd1 : 32'd0);
        ring_read(CONTROL_ADDRESS);
      end
    join_none
    while ($realtime + 17.0 * clk_period < slot_edge - target)
      bubble();
    drive_burst(SWEEP_CHANNEL, 16, 0, 1'b0);
    idle_cycles(BEAM_LATENCY + 2);
    ends = burst_end_time[SWEEP_CHANNEL];
    applied = last_burst[SWEEP_CHANNEL].candidates[0];
    wait_until(slot_edge + 65.0);
    taken = control_accept;
    if (taken < slot_edge)
      construction_error("the CONTROL write of a sweep point was not taken behind its nominal write");

    // the flag is restored behind the sampling point, before the probe burst's own dump
    if (!raise) begin
      wait_until(ends + 85.0 * clk_period);
      ring_write(CONTROL_ADDRESS, 32'd1);
      ring_read(CONTROL_ADDRESS);
    end
    while ($realtime < ends + 129.0 * clk_period)
      bubble();
    drive_burst(SWEEP_CHANNEL, 16, 0, 1'b0);
    idle_cycles(BEAM_LATENCY + 2);
    probe = last_burst[SWEEP_CHANNEL];
    if (probe.candidates.size() != 1)
      construction_error("probe burst matches more than one weight set");
    seen = probe.candidates[0];
    point.delay = (taken - ends) / clk_period;
    if (seen == copied_state(new_nominal))
      point.outcome = 1;
    else if (seen == copied_state(old_nominal))
      point.outcome = 2;
    else if (seen == applied)
      point.outcome = 0;
    else
      fail($sformatf("weights after a CONTROL write %0.1f cycles after the burst end match no outcome", point.delay));
    if (raise && point.outcome == 2)
      fail($sformatf("CONTROL written to 1 behind a nominal write that missed the dump (%0.1f cycles) was applied",
                     point.delay));

    // the probe's own dump applies the new weight; a second element changes so that every outcome differs
    idle_cycles(90);
    if (raise)
      ring_write(CONTROL_ADDRESS, 32'd0);
    ring_write(12'(SWEEP_CHANNEL * 8 + SWEEP_OTHER), {8'd0, fresh_weight(nominal_value[SWEEP_CHANNEL * 8 + SWEEP_OTHER])});
    ring_sync();
  endtask

  // coarse steps of one ring period from the burst end, then fine steps across the change
  task automatic loaded_sweep(bit raise);
    sweep_point_t point;
    real          low;
    real          high;
    int           last;
    set_register(CONTROL_ADDRESS, raise ? 32'd0 : 32'd1);
    last = -1;
    low = 0.0;
    high = 0.0;
    for (int k = 0; k < 19; k++) begin
      loaded_point(raise, 40.0 * k + 5.0, point);
      if (raise)
        raise_points.push_back(point);
      else
        clear_points.push_back(point);
      if (last >= 0 && (last == 0) != (point.outcome == 0) && high == 0.0) begin
        low = 40.0 * (k - 1);
        high = 40.0 * k + 10.0;
      end
      last = point.outcome;
    end
    if (high == 0.0) begin
      fail($sformatf("weights_loaded %s at no point of the sweep", raise ? "set" : "cleared"));
      return;
    end
    for (int k = 0; k < 14; k++) begin
      loaded_point(raise, low + (high - low) * (k + 0.5) / 14.0, point);
      if (raise)
        raise_points.push_back(point);
      else
        clear_points.push_back(point);
    end
  endtask

  // the last delay before and the first delay after the change, each side given by its outcomes
  function automatic bit sweep_change(sweep_point_t points[$], bit applied_first, output real last_early, output real first_late);
    last_early = -1.0e9;
    first_late = 1.0e9;
    foreach (points[i]) begin
      bit early;
      early = ((points[i].outcome != 0) == applied_first);
      if (early && points[i].delay > last_early)
        last_early = points[i].delay;
      if (!early && points[i].delay < first_late)
        first_late = points[i].delay;
    end
    return last_early < first_late;
  endfunction

  task automatic check_loaded_sweeps();
    real raise_before, raise_after, clear_before, clear_after;
    bit  raise_ok, clear_ok;
    raise_ok = sweep_change(raise_points, 1'b1, raise_before, raise_after);
    clear_ok = sweep_change(clear_points, 1'b0, clear_before, clear_after);
    $display("weights_loaded sweep: set applies up to %0.2f and not from %0.2f cycles, cleared skips up to %0.2f and applies from %0.2f",
             raise_before, raise_after, clear_before, clear_after);
    if (!raise_ok)
      fail("setting weights_loaded applies at a later delay than one where it did not");
    if (!clear_ok)
      fail("clearing weights_loaded skips at a later delay than one where it applied");
    if (raise_ok && clear_ok && !(raise_before < clear_after && clear_before < raise_after))
      fail("setting and clearing weights_loaded change at different sampling points");
    if (raise_before >= real'(ENGINE_SAMPLE_CYCLES))
      fail($sformatf("weights_loaded sampled %0.1f cycles after the burst end", raise_before));
    begin
      bit seen_new, seen_old;
      seen_new = 0;
      seen_old = 0;
      foreach (clear_points[i]) begin
        seen_new |= (clear_points[i].outcome == 1);
        seen_old |= (clear_points[i].outcome == 2);
      end
      require(seen_new && seen_old, "dumps that saw the nominal write and dumps that missed it");
    end
    foreach (clear_points[i])
      foreach (clear_points[j])
        if (clear_points[i].outcome == 2 && clear_points[j].outcome == 1 && clear_points[j].delay > clear_points[i].delay)
          fail("a dump saw a nominal write that an earlier write delay had missed");
  endtask

  task automatic test_early_sync();
    deadline = 800000.0;
    traffic_on = 1'b1;
    fork
      background_traffic(0, 8, 0, 1'b1);
    join_none
    wait_cycles(6 * 128);
    require(count_dumps >= 30, "dumps before the weights are loaded");
    require(count_weighted == 0 && count_zero_checked > 600, "zero beam before the weights are loaded");
    load_nominal(0, 8, 0);
    ring_sync();
    ring_write(CONTROL_ADDRESS, 1);
    ring_sync();
    wait_cycles(10 * 128);
    stop_traffic();
    idle_cycles(20);
    require(count_weighted > 800, "beam samples on updated weights");

    // Every burst of the channel dumps, and every dump bypasses, so an update that is written
    // holds exactly the nominal weights that the dump read.
    load_nominal(SWEEP_CHANNEL, 1, 0);
    set_register(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    nominal_race = 1'b1;
    for (int k = 0; k < 2; k++) begin
      drive_burst(SWEEP_CHANNEL, 16, 0, 1'b0);
      idle_cycles(130);
    end
    ring_write(12'(SWEEP_CHANNEL * 8 + SWEEP_OTHER), {8'd0, fresh_weight(nominal_value[SWEEP_CHANNEL * 8 + SWEEP_OTHER])});
    ring_sync();
    loaded_sweep(1'b1);
    loaded_sweep(1'b0);
    nominal_race = 1'b0;
    check_loaded_sweeps();
  endtask

  // the same snapshot for a whole burst
  task automatic fill_pattern(int channel, logic [63:0] elements, logic [7:0] reference);
    for (int k = 0; k < 16; k++)
      burst_table[channel][k] = {reference, elements};
  endtask

  task automatic test_saturation();
    logic [23:0]   wide[8];
    weight_state_t full_scale;
    deadline = 300000.0;

    // channel 0: extreme nominal weights, no reference, so the engine copies them
    for (int e = 0; e < 8; e++)
      ring_write(12'(e), (e % 2) ? {12'h7FF, 12'h800} : {12'h800, 12'h7FF});
    for (int k = 0; k < 16; k++) begin
      logic [63:0] elements;
      for (int e = 0; e < 8; e++)
        case (k % 4)
          0: elements[8 * e +: 8] = (e % 2) ? complex_byte(7, -8) : complex_byte(-8, 7);
          1: elements[8 * e +: 8] = (e % 2) ? complex_byte(-8, 7) : complex_byte(7, -8);
          2: elements[8 * e +: 8] = (e % 2) ? complex_byte(7, 7) : complex_byte(-8, -8);
          default: elements[8 * e +: 8] = 8'($urandom);
        endcase
      burst_table[0][k] = {8'h00, elements};
    end

    // channel 1 needs s = 1
    fill_pattern(1, {complex_byte(-8, -2), complex_byte(-5, -1), complex_byte(-1, 4), complex_byte(3, 7),
                     complex_byte(-3, -5), complex_byte(-1, -7), complex_byte(-8, 6), complex_byte(0, 3)}, 8'h10);
    wide = '{{12'h7FF, 12'h7FF}, {12'h800, 12'hC70}, {12'h800, 12'h800}, {12'h800, 12'h800},
             {12'h7FF, 12'h800}, {12'h800, 12'h7FF}, {12'h800, 12'h7FF}, {12'h800, 12'h800}};
    for (int e = 0; e < 8; e++)
      ring_write(12'(8 + e), wide[e]);

    // channel 2 needs s = 2
    fill_pattern(2, {complex_byte(-2, -5), complex_byte(-4, 4), complex_byte(7, 3), complex_byte(2, 2),
                     complex_byte(-8, 3), complex_byte(-8, 1), complex_byte(6, -5), complex_byte(-6, -3)}, 8'h10);
    wide = '{{12'h7FF, 12'h800}, {12'h7FF, 12'h7FF}, {12'h7FF, 12'h7FF}, {12'h800, 12'h800},
             {12'h800, 12'h7FF}, {12'h800, 12'h615}, {12'h800, 12'h995}, {12'h7E9, 12'h1D1}};
    for (int e = 0; e < 8; e++)
      ring_write(12'(16 + e), wide[e]);

    // channel 5: weights and snapshots that land one step inside full scale
    for (int e = 0; e < 8; e++)
      ring_write(12'(40 + e), (e < 7) ? {12'h7FF, 12'h7FF} : {12'd8, 12'd1});
    for (int k = 0; k < 16; k++)
      case (k % 4)
        0: burst_table[5][k] = {8'h00, complex_byte(-8, 2), complex_byte(7, 7), {6{complex_byte(-8, -5)}}};
        1: burst_table[5][k] = {8'h00, complex_byte(-8, 6), complex_byte(-8, 2), {6{complex_byte(-8, 1)}}};
        2: burst_table[5][k] = {8'h00, complex_byte(-5, -8), complex_byte(2, -8), {6{complex_byte(1, -8)}}};
        default: burst_table[5][k] = {8'h00, complex_byte(6, 6), complex_byte(3, 7), {6{complex_byte(2, 7)}}};
      endcase

    // channel 6: full-scale nominal weights and an interferer with the signature +c on elements 0
    // to 6 and -c on element 7; the update needs the common shift, s = 1
    for (int e = 0; e < 8; e++)
      ring_write(12'(48 + e), {12'h7FF, 12'h7FF});
    for (int k = 0; k < 16; k++) begin
      longint symbol_re, symbol_im;
      symbol_re = (k % 4 == 0) ? 7 : (k % 4 == 2) ? -7 : 0;
      symbol_im = (k % 4 == 1) ? 7 : (k % 4 == 3) ? -7 : 0;
      burst_table[6][k] = {complex_byte(symbol_re, symbol_im), complex_byte(-symbol_re, -symbol_im),
                           {7{complex_byte(symbol_re, symbol_im)}}};
    end
    full_scale.valid = 1'b1;
    full_scale.shift = 2'd1;
    for (int e = 0; e < 8; e++)
      full_scale.weights[24 * e +: 24] = (e < 7) ? {12'd256, 12'd256} : {12'd1791, 12'd1791};

    // short probe bursts of channels 1 and 2 with full-scale elements
    for (int k = 0; k < 16; k++) begin
      burst_table[3][k] = random_data();
      burst_table[4][k] = {8'h00, (k % 2) ? {8{complex_byte(7, -8)}} : {8{complex_byte(-8, 7)}}};
    end
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    set_register(CONTROL_ADDRESS, 1);
    data_mode = 4;
    for (int round = 0; round < 8; round++) begin
      for (int c = 0; c < 3; c++) begin
        drive_burst(c, 16, 0, 1'b0);
        idle_cycles(2);
      end
      drive_burst(5, 16, 0, 1'b0);
      idle_cycles(2);
      if (round >= 3) begin
        pin_next[6] = 1'b1;
        pin_state[6] = full_scale;
      end
      drive_burst(6, 16, 0, 1'b0);
      idle_cycles(2);
      for (int c = 1; c < 3; c++) begin
        for (int k = 0; k < 12; k++)
          snapshot(c, (k < 6) ? burst_table[4][k] : random_data(), 1'b0, k);
        idle_cycles(2);
      end
      idle_cycles(40);
    end
    idle_cycles(20);
    require(count_shift[1] > 0, "weights with s = 1");
    require(count_shift[2] > 0, "weights with s = 2");
    require(count_saturated > 40, "saturated beam samples");
    require(pinned_samples[6] == 5 * 16, "interferer samples on the full-scale update");
    if (pinned_peak[6] > 4)
      fail($sformatf("interferer response %0d on full-scale weights after the update, expected rounding level", pinned_peak[6]));
  endtask

  // status counters

  localparam int BYPASS_CHANNEL = 44;

  int          short_channel[2] = '{40, 41};
  int          short_side;
  bit          poll_on;
  bit          poll_running;

  typedef struct {
    int offset;
    bit taken;
  } clear_point_t;

  clear_point_t clear_points_seen[$];

  task automatic read_value(logic [11:0] address, output logic [31:0] value);
    read_back.delete(int'(address));
    ring_read(address);
    ring_wait(20000.0);
    value = '1;
    if (!read_back.exists(int'(address)))
      fail($sformatf("no response to the read of %h", address));
    else
      value = read_back[int'(address)];
  endtask

  // events in the counter since its last read, once nothing is in flight
  function automatic longint untaken(int counter);
    if (taken_low[counter] != taken_high[counter] || events_sure[counter] != events_possible[counter])
      return -1;
    return events_sure[counter] - taken_low[counter];
  endfunction

  // A ring edge at least 'lead' ahead whose last clk edge lies 3.4 to 4.93 ns before it. Every ring
  // edge of a trial then falls between the same clk edges, so that a read reaches its clear cycle
  // in the same clk cycle counted from its ring edge. One pattern of five ring edges in twelve has
  // no edge in the band, and the search goes on past it.
  function automatic realtime quiet_ring_edge(realtime lead);
    realtime edge_at;
    realtime phase;
    edge_at = edge_time + 40.0 * $ceil(($realtime + lead - edge_time) / 40.0);
    for (int k = 0; k < 400; k++) begin
      phase = edge_at - last_clk_edge;
      phase = phase - clk_period * $floor(phase / clk_period);
      if (phase >= 3.4 && phase <= 4.93)
        return edge_at;
      edge_at += 40.0;
    end
    return -1.0;
  endfunction

  // the snapshots whose last one, captured at clk cycle 'target', causes one event of the counter
  task automatic counter_cause(int counter, longint target);
    case (counter)
      COUNT_SHORT: begin
        while (cycle < target - 2)
          bubble();
        short_side = 1 - short_side;
        snapshot(short_channel[short_side], random_data(), 1'b0);
      end
      COUNT_BYPASS: begin
        while (cycle < target - 17)
          bubble();
        drive_burst(BYPASS_CHANNEL, 16, 0, 1'b0);
      end
      default: begin
        while (cycle < target - 33)
          bubble();
        drive_burst(2, 16, 0, 1'b0);
        drop_next[3] = 1'b1;
        drive_burst(3, 16, 0, 1'b0);
        for (int k = 0; k < 240; k++)
          snapshot(5 + k % 2, random_data(), 1'b0);
      end
    endcase
    bubble();
  endtask

  // One event whose cause is captured 'offset' clk cycles after the first clk edge behind the
  // read's ring edge. 'taken' tells whether the read returned it. A counter not zeroed first is
  // left as it is, for reads at the top.
  task automatic clear_trial(int counter, int offset, bit zero_first, output bit taken, output logic [31:0] first,
                             output logic [31:0] second);
    realtime     edge_at;
    longint      edge_cycle;
    longint      target;
    logic [11:0] address;
    int          lead;
    address = counter_address(counter);
    lead = (counter == COUNT_SHORT) ? 2 : (counter == COUNT_BYPASS) ? 17 : 33;
    idle_cycles(150);
    ring_wait(20000.0);
    if (zero_first)
      read_value(address, first);
    @(negedge clk);
    edge_at = quiet_ring_edge(200.0 + (lead + 10 + ((offset < 0) ? -offset : 0)) * clk_period);
    edge_cycle = cycle + longint'($floor((edge_at - last_clk_edge) / clk_period));
    target = edge_cycle + 1 + offset;
    read_back.delete(int'(address));
    fork
      begin
        wait_until(edge_at - 30.0);
        ring_read(address);
      end
      counter_cause(counter, target);
    join
    idle_cycles(150);
    ring_wait(20000.0);
    first = read_back.exists(int'(address)) ? read_back[int'(address)] : '1;
    read_value(address, second);
    taken = (first == 32'd1) || (!zero_first && second == 32'd0);
    if (zero_first && first + second != 32'd1)
      fail($sformatf("%s read around an event %0d cycles after its ring edge returned %0d and then %0d, expected 1 in all",
                     counter_names[counter], offset, first, second));
    clear_points_seen.push_back('{offset: offset, taken: taken});
  endtask

  // Bisection of the event offset between one that the read takes and one it leaves. The first offset
  // left is the read's clear cycle. That point is run again with both neighbours.
  task automatic clear_sweep(int counter, int low, int high, output int boundary);
    bit          taken;
    int          middle;
    int          met, earlier, later;
    logic [31:0] first, second;
    clear_points_seen.delete();
    clear_trial(counter, low, 1'b1, taken, first, second);
    if (!taken)
      construction_error($sformatf("%s read missed an event %0d cycles ahead of it", counter_names[counter], -low));
    clear_trial(counter, high, 1'b1, taken, first, second);
    if (taken)
      construction_error($sformatf("%s read took an event %0d cycles behind it", counter_names[counter], high));
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      clear_trial(counter, middle, 1'b1, taken, first, second);
      if (taken)
        low = middle;
      else
        high = middle;
    end
    boundary = high;
    clear_trial(counter, boundary, 1'b1, taken, first, second);
    clear_trial(counter, boundary - 1, 1'b1, taken, first, second);
    clear_trial(counter, boundary + 1, 1'b1, taken, first, second);
    met = 0;
    earlier = 0;
    later = 0;
    foreach (clear_points_seen[i]) begin
      if (clear_points_seen[i].taken != (clear_points_seen[i].offset < boundary))
        fail($sformatf("%s read %s an event %0d cycles after its ring edge, against the boundary at %0d",
                       counter_names[counter], clear_points_seen[i].taken ? "took" : "left", clear_points_seen[i].offset,
                       boundary));
      if (clear_points_seen[i].offset == boundary)
        met++;
      else if (clear_points_seen[i].offset < boundary)
        earlier++;
      else
        later++;
    end
    $display("clear %s: an event caused %0d cycles after the read's ring edge meets the clear; %0d reads met an event in their cycle, %0d had it in an earlier cycle and %0d in a later one",
             counter_names[counter], boundary, met, earlier, later);
    require(met >= 2, $sformatf("%s reads that meet an event", counter_names[counter]));
  endtask

  task automatic test_counter_clear();
    int          boundary;
    logic [31:0] value;
    deadline = 1.5e6;
    load_nominal(2, 2, 0);
    set_register(BLOCK_LENGTH_ADDRESS, 1);

    // one-snapshot bursts of two channels in turn, each counted when the next starts
    snapshot(short_channel[0], random_data(), 1'b0);
    short_side = 0;
    bubble();
    clear_sweep(COUNT_SHORT, -12, 30, boundary);

    // a burst of one channel alone starts a one-round block and dumps; with no update written, none is dropped
    set_register(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    set_register(CONTROL_ADDRESS, 0);
    drive_burst(BYPASS_CHANNEL, 16, 0, 1'b0);
    clear_sweep(COUNT_BYPASS, -150, 30, boundary);

    // two dumps, then one-snapshot bursts that keep the write buffer full when the second update comes
    set_register(THRESHOLD_ADDRESS, 0);
    set_register(CONTROL_ADDRESS, 1);
    drive_burst(2, 16, 0, 1'b0);
    drive_burst(3, 16, 0, 1'b0);
    clear_sweep(COUNT_DROPS, -150, 30, boundary);

    // reads with no event near them
    idle_cycles(150);
    for (int k = 0; k < 3; k++) begin
      read_value(counter_address(k), value);
      read_expect(counter_address(k), 32'd0, {counter_names[k], " read again with no event"});
    end
    require(drop_count >= 10, "dropped updates");
  endtask

  task automatic saturate_short();
    for (int k = 0; k < 65540; k++) begin
      short_side = 1 - short_side;
      snapshot(short_channel[short_side], random_data(), 1'b0);
    end
    bubble();
  endtask

  task automatic test_counter_saturation();
    int          boundary;
    bit          taken;
    logic [31:0] first, second;
    deadline = 2.5e6;
    snapshot(short_channel[0], random_data(), 1'b0);
    short_side = 0;
    bubble();
    clear_sweep(COUNT_SHORT, -12, 30, boundary);

    // at the top with no event near the read
    saturate_short();
    idle_cycles(20);
    read_expect(SHORT_BURSTS_ADDRESS, 32'hFFFF, "SHORT_BURSTS at the top");
    read_expect(SHORT_BURSTS_ADDRESS, 32'd0, "SHORT_BURSTS after its read at the top");

    // at the top with an event in the read's cycle, which stays, and one in the cycle before, which is lost
    for (int k = 0; k < 2; k++) begin
      saturate_short();
      clear_trial(COUNT_SHORT, boundary - k, 1'b0, taken, first, second);
      if (first != 32'hFFFF || second != ((k == 0) ? 32'd1 : 32'd0))
        fail($sformatf("SHORT_BURSTS at the top read with an event %s its cycle returned %0d and then %0d",
                       (k == 0) ? "in" : "just before", first, second));
    end
    $display("saturation: SHORT_BURSTS read at the top with no event, with one in its cycle and with one just before");
    require(count_short > 3 * 65535, "short bursts to the top three times");
  endtask

  task automatic test_bypass_idle();
    logic [31:0] value;
    longint      bypassed;
    int          dumps;
    longint      start;
    deadline = 300000.0;
    load_nominal(30, 3, 0);
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    set_register(THRESHOLD_ADDRESS, 400);

    // channel 30 under the threshold, 31 over it, 32 over it with all sums zero
    for (int k = 0; k < 16; k++) begin
      burst_table[30][k] = {complex_byte(1, 0), $urandom, $urandom};
      burst_table[31][k] = {complex_byte(7, 0), $urandom, $urandom};
      burst_table[32][k] = {complex_byte(7, 0), 64'd0};
    end
    data_mode = 4;
    for (int c = 30; c < 33; c++)
      drive_burst(c, 16, 0, 1'b0);

    for (int loaded = 0; loaded < 2; loaded++) begin
      set_register(CONTROL_ADDRESS, loaded);
      idle_cycles(150);
      read_value(BYPASSED_UPDATES_ADDRESS, value);
      bypassed = events_sure[COUNT_BYPASS];
      dumps = count_dumps;

      // no ring word from here to the read
      start = cycle;
      while (cycle - start < 1100)
        for (int c = 30; c < 33; c++) begin
          drive_burst(c, 16, 0, 1'b0);
          idle_cycles(4);
        end
      idle_cycles(150);
      bypassed = events_sure[COUNT_BYPASS] - bypassed;
      dumps = count_dumps - dumps;
      $display("bypass_idle: weights_loaded %0d, %0d dumps of which %0d bypassed in %0d cycles without ring traffic",
               loaded, dumps, bypassed, cycle - start);
      if (untaken(COUNT_BYPASS) != bypassed)
        construction_error("bypassed dumps before the quiet stretch still in flight");
      read_expect(BYPASSED_UPDATES_ADDRESS, 32'(bypassed), "BYPASSED_UPDATES after dumps without ring traffic");
      require(bypassed >= 30 && dumps - bypassed >= 15, "bypassed and updated dumps");
    end
  endtask

  // reads of the three counters among idle slots and words for other blocks
  task automatic counter_poll();
    poll_running = 1'b1;
    while (poll_on) begin
      @(negedge ring_clk);
      if (ring_queue.size() < 2) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 35)
          ring_read(counter_address($urandom_range(2)));
        else if (pick < 65)
          ring_pass();
        else
          ring_idle(1);
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic stop_poll();
    poll_on = 1'b0;
    wait (!poll_running);
  endtask

  // Rounds of channels 0 to 7. Channels 2 and 3 always fill their bursts, the others now and then
  // end after 4 to 12 snapshots, which still gives the write buffer its three cycles.
  task automatic mixed_round();
    for (int c = 0; c < 8; c++)
      drive_burst(c, (c != 2 && c != 3 && $urandom_range(3) == 0) ? $urandom_range(12, 4) : 16, 0, 1'b0);
  endtask

  task automatic mixed_traffic();
    traffic_running = 1'b1;
    while (traffic_on)
      mixed_round();
    traffic_running = 1'b0;
  endtask

  // the update of channel 3 finds the buffer full behind that of channel 2
  task automatic blocked_update();
    idle_cycles(150);
    drive_burst(2, 16, 0, 1'b0);
    drop_next[3] = 1'b1;
    drive_burst(3, 16, 0, 1'b0);
    for (int k = 0; k < 240; k++)
      snapshot(5 + k % 2, random_data(), 1'b0);
    idle_cycles(150);
  endtask

  task automatic test_counter_polling();
    logic [31:0] value;
    deadline = 800000.0;
    load_nominal(0, 8, 0);
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    set_register(THRESHOLD_ADDRESS, 688);
    set_register(CONTROL_ADDRESS, 1);
    poll_on = 1'b1;
    fork
      counter_poll();
    join_none
    for (int round = 0; round < 48; round++) begin
      mixed_round();
      if (round % 4 == 3)
        blocked_update();
    end
    stop_poll();
    idle_cycles(150);
    ring_wait(20000.0);
    for (int k = 0; k < 3; k++) begin
      read_value(counter_address(k), value);
      $display("polling %s: %0d reads, values add up to %0d, %0d events", counter_names[k], counter_reads[k],
               read_total[k], events_sure[k]);
      if (read_total[k] != events_sure[k] || events_possible[k] != events_sure[k])
        fail($sformatf("%s reads add up to %0d, the events are %0d", counter_names[k], read_total[k], events_sure[k]));
      require(counter_reads[k] >= 40, $sformatf("reads of %s during the traffic", counter_names[k]));
    end
    require(events_sure[COUNT_SHORT] >= 50 && events_sure[COUNT_DROPS] >= 10 && events_sure[COUNT_BYPASS] >= 50,
            "events of every counter");
  endtask

  // one reset in mid-traffic with counter reads held in the response FIFO, and reads in every slot
  // across the release, so that the first request taken is a counter read
  task automatic counter_reset(bit ring_side);
    int base;
    poll_on = 1'b1;
    fork
      counter_poll();
    join_none
    wait_cycles(600);
    stop_poll();
    for (int k = 0; k < 3; k++)
      ring_read(counter_address(k));
    repeat (40)
      ring_pass();
    repeat (12)
      @(negedge ring_clk);
    if (ring_side) begin
      wait_ring_moment();
      ring_rst_n = 1'b0;
    end else begin
      wait_core_moment();
      rst_n = 1'b0;
    end
    repeat (3)
      @(negedge ring_clk);
    ring_queue.delete();
    for (int k = 0; k < 9; k++)
      ring_read(counter_address(k % 3));
    wait_ring_moment();
    clear_of_clk();
    watch_take_edge = 0;
    base = ring_edge_count;
    if (ring_side)
      ring_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    repeat (8) begin
      @(negedge ring_clk);
      #1;
    end
    if (watch_take_edge - base != 5)
      fail($sformatf("first counter read after %s taken at ring edge %0d, expected 5", ring_side ? "ring_rst_n" : "rst_n",
                     watch_take_edge - base));
    ring_wait(20000.0);
    wait_cycles(300);
  endtask

  task automatic expect_untaken(string what, bit zero);
    for (int k = 0; k < 3; k++) begin
      longint count;
      count = untaken(k);
      if (!zero && count < 0)
        construction_error($sformatf("%s: %s has events in flight", what, counter_names[k]));
      read_expect(counter_address(k), zero ? 32'd0 : 32'(count), $sformatf("%s %s", counter_names[k], what));
    end
  endtask

  task automatic test_counter_resets();
    logic [31:0] value;
    deadline = 1.0e6;
    load_nominal(0, 8, 0);
    set_register(BLOCK_LENGTH_ADDRESS, 1);
    set_register(THRESHOLD_ADDRESS, 688);
    set_register(CONTROL_ADDRESS, 1);
    traffic_on = 1'b1;
    fork
      mixed_traffic();
    join_none
    counter_reset(1'b0);
    counter_reset(1'b1);
    stop_traffic();
    idle_cycles(150);
    ring_wait(20000.0);
    for (int k = 0; k < 3; k++)
      read_value(counter_address(k), value);

    // a ring reset alone keeps the counts
    set_register(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    set_register(CONTROL_ADDRESS, 1);
    blocked_update();
    wait_ring_moment();
    ring_rst_n = 1'b0;
    repeat (3)
      @(negedge ring_clk);
    wait_ring_moment();
    ring_rst_n = 1'b1;
    repeat (8)
      @(negedge ring_clk);
    expect_untaken("after a ring reset", 1'b0);

    // a clearing read whose response a ring reset drops loses the count
    blocked_update();
    for (int k = 0; k < 3; k++)
      ring_read(counter_address(k));
    repeat (40)
      ring_pass();
    repeat (12)
      @(negedge ring_clk);
    wait_ring_moment();
    ring_rst_n = 1'b0;
    repeat (3)
      @(negedge ring_clk);
    ring_queue.delete();
    wait_ring_moment();
    ring_rst_n = 1'b1;
    repeat (8)
      @(negedge ring_clk);
    expect_untaken("after a ring reset dropped its read's response", 1'b1);

    // a core reset alone clears them
    blocked_update();
    wait_core_moment();
    rst_n = 1'b0;
    wait_cycles(4);
    wait_core_moment();
    rst_n = 1'b1;
    repeat (8)
      @(negedge ring_clk);
    expect_untaken("after a core reset", 1'b1);
    require(count_forced_refusals > 0, "counter reads refused in a reset");
  endtask

  localparam int VECTOR_WORDS = 27;
  localparam int MAX_VECTORS  = 512;
  string vector_file;
  logic [63:0] vectors[1 + VECTOR_WORDS * MAX_VECTORS];

  task automatic test_model_vectors();
    int     handle;
    longint count;
    deadline = 2.0e6;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/engine_vectors.hex";
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      fail({"vector file ", vector_file, " is missing"});
      return;
    end
    $fclose(handle);
    foreach (vectors[i])
      vectors[i] = '1;
    $readmemh(vector_file, vectors);
    count = longint'(vectors[0]);
    if (vectors[0] === '1 || count <= 0 || count > MAX_VECTORS) begin
      fail($sformatf("vector file %s holds no usable count (%h)", vector_file, vectors[0]));
      return;
    end

    set_register(BLOCK_LENGTH_ADDRESS, 16'hFFFF);
    set_register(CONTROL_ADDRESS, 1);
    data_mode = 4;
    for (int v = 0; v < int'(count); v++) begin
      int            base;
      int            channel;
      longint        power;
      longint        bursts;
      longint        sums_re[8], sums_im[8];
      logic [511:0]  sums;
      logic [191:0]  nominal;
      logic [191:0]  expected_weights;
      longint        threshold;
      int            expected_shift;
      weight_state_t model;
      bit            bypass;
      bit            drivable;

      base = 1 + v * VECTOR_WORDS;
      channel = v % 256;
      for (int e = 0; e < 8; e++) begin
        sums[64 * e +: 64] = vectors[base + e];
        sums_re[e] = longint'($signed(vectors[base + e][63:32]));
        sums_im[e] = longint'($signed(vectors[base + e][31:0]));
        nominal[24 * e +: 24] = vectors[base + 9 + e][23:0];
        expected_weights[24 * e +: 24] = vectors[base + 18 + e][23:0];
      end
      power = longint'(vectors[base + 8][31:0]);
      threshold = longint'(vectors[base + 17][31:0]);
      expected_shift = int'(vectors[base + 26][1:0]);

      model = engine_update(sums, power, nominal, threshold, bypass);
      if (model.weights != expected_weights || int'(model.shift) != expected_shift)
        fail($sformatf("vector %0d: bench arithmetic gives s=%0d weights %h, the file s=%0d weights %h", v, model.shift,
                       model.weights, expected_shift, expected_weights));

      // the sums must come from bursts of 4-bit elements against a reference of 1
      bursts = power / 16;
      drivable = (power % 16 == 0) && bursts > 0 && bursts <= 64;
      for (int e = 0; e < 8; e++)
        if (sums_re[e] < -128 * bursts || sums_re[e] > 112 * bursts || sums_im[e] < -128 * bursts || sums_im[e] > 112 * bursts)
          drivable = 0;
      if (!drivable) begin
        fail($sformatf("vector %0d: power %0d and sums cannot be driven with a reference of 1", v, power));
        continue;
      end

      for (int e = 0; e < 8; e++)
        ring_write(12'(channel * 8 + e), {8'd0, nominal[24 * e +: 24]});
      ring_write(THRESHOLD_ADDRESS, threshold[31:0]);
      ring_sync();

      // the block that makes the sums, then a block whose first burst dumps them
      for (int b = 0; b < int'(bursts); b++) begin
        for (int k = 0; k < 16; k++) begin
          logic [63:0] elements;
          for (int e = 0; e < 8; e++) begin
            longint n, index, re, im;
            n = bursts * 16;
            index = b * 16 + k;
            re = split_part(sums_re[e], n, index);
            im = split_part(sums_im[e], n, index);
            elements[8 * e +: 8] = complex_byte(re, im);
          end
          snapshot(channel, {8'h10, elements}, b == 0 && k == 0, k);
        end
      end
      for (int k = 0; k < 16; k++)
        snapshot(channel, {8'h10, 64'd0}, k == 0, k);
      idle_cycles(NEW_WEIGHT_CYCLES + 4);

      // x_k = 4 shows W'_k * 2^s conjugated
      for (int k = 0; k < 8; k++) begin
        longint re, im;
        logic [15:0] beam_re, beam_im;
        re = weight_re(expected_weights, k) <<< expected_shift;
        im = -(weight_im(expected_weights, k) <<< expected_shift);
        beam_re = re[15:0];
        beam_im = im[15:0];
        next_expectation = {1'b1, beam_re, beam_im};
        snapshot(channel, {8'h00, 64'd0} | (72'h40 << (8 * k)), 1'b0, k);
      end
      idle_cycles(4);
    end
    idle_cycles(20);
    require(count_written >= int'(count), "one update per vector");
  endtask

  // the index-th of n parts that add up to total, each the floor or the ceiling of total / n
  function automatic longint split_part(longint total, longint n, longint index);
    longint low, extra;
    low = total / n;
    if (total % n != 0 && total < 0)
      low = low - 1;
    extra = total - low * n;
    return (index < extra) ? low + 1 : low;
  endfunction

  initial begin
    errors = 0;
    checking = 1'b0;
    cycle = 0;
    beam_latency = -1;
    thru_latency = -1;
    thru_marker_cycle = 0;
    thru_marker = '0;
    measure_power = 1'b0;
    beam_power_sum = 0.0;
    beam_power_count = 0;
    beam_peak = 0;
    beam_valid_count = 0;
    resend_refused = 1'b1;
    traffic_on = 1'b0;
    traffic_running = 1'b0;
    data_mode = 0;
    mid_sync_percent = 0;
    core_reset_time = 0.0;
    ring_reset_time = 0.0;
    fifo_reset_time = 0.0;
    last_clk_edge = 0.0;
    taken_requests = 0;
    refusals_seen = 0;
    count_dumps = 0;
    count_written = 0;
    count_bypass = 0;
    count_shift = '{0, 0, 0};
    count_preempted = 0;
    count_short = 0;
    count_blocks_sync = 0;
    count_blocks_rounds = 0;
    count_weighted = 0;
    count_saturated = 0;
    count_zero_checked = 0;
    count_forced_refusals = 0;
    count_refused = 0;
    count_lost = 0;
    count_responses = 0;
    count_passed = 0;
    config_default = '{0, 16, 0};
    config_mask = '{64'hFFFF_FFFF, 64'hFFFF, 64'h1};
    foreach (nominal_known[a]) begin
      nominal_known[a] = 1'b0;
      nominal_value[a] = '0;
      nominal_accept[a] = 0.0;
      nominal_alternative_count[a] = 0;
      nominal_writes[a] = 0;
    end
    next_expectation = '0;
    driven_expectation = '0;
    ring_background_on = 1'b0;
    poll_on = 1'b0;
    poll_running = 1'b0;
    short_side = 0;
    driven_phase = 0;
    driven_channel = 0;
    driven_slot = '{valid: 1'b0, word: '0};
    edge_slot = '{valid: 1'b0, word: '0};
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
    config_defaults(0.0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end

    // A run may name several tests, comma-separated, each from its own reset, since sign-off allows a
    // limited number of runs.
    begin
      string rest;
      rest = test_name;
      while (rest.len() > 0) begin
        int comma;
        comma = -1;
        for (int i = 0; i < rest.len(); i++)
          if (comma < 0 && rest[i] == ",")
            comma = i;
        part_name = (comma < 0) ? rest : rest.substr(0, comma - 1);
        rest = (comma < 0) ? "" : rest.substr(comma + 1, rest.len() - 1);
        part_start = $realtime;
        deadline = 2.0e6;
        start_bench();
        case (part_name)
          "workload":      test_workload();
          "gaps":          test_gaps();
          "core_reset":    test_core_reset();
          "ring_reset":    test_ring_reset();
          "ring_stream":   test_ring_stream();
          "null":          test_null();
          "threshold":     test_threshold();
          "blocks":        test_blocks();
          "short_bursts":  test_short_bursts();
          "early_sync":    test_early_sync();
          "saturation":    test_saturation();
          "model_vectors": test_model_vectors();
          "counter_clear":      test_counter_clear();
          "counter_saturation": test_counter_saturation();
          "bypass_idle":        test_bypass_idle();
          "counter_polling":    test_counter_polling();
          "counter_resets":     test_counter_resets();
          default:         fail({"unknown test ", part_name});
        endcase
      end
    end
    finish_bench();
  end

endmodule
