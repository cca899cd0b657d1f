--- a/tb/galangal_tb.sv
+++ b/tb/galangal_tb.sv
@@ -226,6 +226,9 @@
     longint        thresholds[$];
     bit            may_load;
     bit            may_skip;
+    longint        dump_cycle;
+    bit            bypass_sure;
+    bit            bypass_possible;
     weight_state_t fallback[$];
     weight_state_t states[$];
 
@@ -255,7 +258,7 @@
     logic [11:0] address;
     realtime     accept_time;
     bit          any_value;
-    bit          is_range;
+    int          counter = -1;
     longint      low;
     logic [31:0] values[$];
     longint      write_count;
@@ -279,6 +282,13 @@
   localparam logic [11:0] CONTROL_ADDRESS      = 12'h802;
   localparam logic [11:0] SHORT_BURSTS_ADDRESS = 12'h803;
   localparam logic [11:0] UPDATE_DROPS_ADDRESS = 12'h804;
+  localparam logic [11:0] BYPASSED_UPDATES_ADDRESS = 12'h805;
+
+  localparam int     COUNT_SHORT  = 0;
+  localparam int     COUNT_DROPS  = 1;
+  localparam int     COUNT_BYPASS = 2;
+  localparam longint COUNTER_TOP  = 65535;
+  localparam longint UNBOUNDED    = 64'h3FFF_FFFF_FFFF_FFFF;
 
   localparam int REG_THRESHOLD    = 0;
   localparam int REG_BLOCK_LENGTH = 1;
@@ -344,6 +354,8 @@
   bit      checking = 1'b0;
   realtime clk_period = 8.333;
   realtime deadline = 2.0e6;
+  realtime part_start = 0.0;
+  string   part_name;
   bit      clk_hold = 1'b0;
 
   task automatic fail(string message);
@@ -386,8 +398,8 @@
     deadline = 2.0e6;
     forever begin
       #1000;
-      if ($realtime > deadline) begin
-        $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, test_name);
+      if ($realtime - part_start > deadline) begin
+        $display("BENCH FAIL watchdog at %0.1f ns in test %s", $realtime, part_name);
         $finish;
       end
     end
@@ -565,6 +577,25 @@
   longint        burst_power;
   longint        short_count;
   longint        drop_count;
+
+  // Status counters, cleared by their reads. An event is counted here when its cause reaches the
+  // ports, and inside the block up to counter_lag cycles later. A read takes the events before its
+  // clear cycle, which lies between the read's ring edge and its response, so the bench keeps the
+  // range of events that the reads have taken since the core reset.
+  typedef struct {
+    int     counter;
+    longint cycle;
+  } counter_event_t;
+
+  longint         events_sure[3];
+  longint         events_possible[3];
+  longint         taken_low[3];
+  longint         taken_high[3];
+  longint         read_total[3];
+  int             counter_reads[3];
+  counter_event_t recent_events[$];
+  int             counter_lag[3] = '{4, 100, 100};
+  string          counter_names[3] = '{"SHORT_BURSTS", "UPDATE_DROPS", "BYPASSED_UPDATES"};
   bit            drop_next[256];
   BurstRecord    current_burst;
   WeightUpdate   settled[256];
@@ -614,6 +645,78 @@
   int beam_latency;
   int thru_latency;
 
+  function automatic int counter_of(logic [11:0] address);
+    case (address)
+      SHORT_BURSTS_ADDRESS:     return COUNT_SHORT;
+      UPDATE_DROPS_ADDRESS:     return COUNT_DROPS;
+      BYPASSED_UPDATES_ADDRESS: return COUNT_BYPASS;
+      default:                  return -1;
+    endcase
+  endfunction
+
+  function automatic logic [11:0] counter_address(int counter);
+    return 12'(SHORT_BURSTS_ADDRESS + counter);
+  endfunction
+
+  function automatic void count_event(int counter, bit sure);
+    events_possible[counter]++;
+    if (sure) begin
+      events_sure[counter]++;
+      recent_events.push_back('{counter: counter, cycle: cycle});
+    end
+    while (recent_events.size() != 0 && recent_events[0].cycle < cycle - 400)
+      void'(recent_events.pop_front());
+  endfunction
+
+  // events certain to be in the counter by the given cycle
+  function automatic longint sure_events_by(int counter, longint limit);
+    longint count;
+    count = events_sure[counter];
+    for (int i = recent_events.size() - 1; i >= 0; i--) begin
+      if (recent_events[i].cycle <= limit)
+        break;
+      if (recent_events[i].counter == counter)
+        count--;
+    end
+    return count;
+  endfunction
+
+  // a dump bypasses under every threshold it may have sampled, under some, or under none
+  function automatic void track_bypass(WeightUpdate update);
+    bit sure;
+    bit possible;
+    sure = 1'b1;
+    possible = 1'b0;
+    foreach (update.thresholds[i])
+      if (update.power < update.thresholds[i] || update.sums == '0)
+        possible = 1'b1;
+      else
+        sure = 1'b0;
+    if (possible && !update.bypass_possible)
+      events_possible[COUNT_BYPASS]++;
+    if (update.bypass_sure && !sure) begin
+      events_sure[COUNT_BYPASS]--;
+      for (int i = 0; i < recent_events.size(); i++)
+        if (recent_events[i].counter == COUNT_BYPASS && recent_events[i].cycle == update.dump_cycle) begin
+          recent_events.delete(i);
+          break;
+        end
+    end
+    update.bypass_possible = possible;
+    update.bypass_sure = sure;
+  endfunction
+
+  function automatic void counters_reset();
+    for (int k = 0; k < 3; k++) begin
+      events_sure[k] = 0;
+      events_possible[k] = 0;
+      taken_low[k] = 0;
+      taken_high[k] = 0;
+      read_total[k] = 0;
+    end
+    recent_events.delete();
+  endfunction
+
   function automatic state_list_t latest_states(int channel);
     state_list_t states;
     WeightUpdate last;
@@ -689,6 +792,7 @@
       if (short_count < 65535)
         short_count++;
       count_short++;
+      count_event(COUNT_SHORT, 1'b1);
     end
 
     if (!have_burst) begin
@@ -773,6 +877,14 @@
     options = config_options(REG_THRESHOLD, $realtime);
     foreach (options[i])
       update.thresholds.push_back(options[i]);
+    update.dump_cycle = cycle;
+    update.bypass_sure = 1'b0;
+    update.bypass_possible = 1'b0;
+    track_bypass(update);
+    if (update.bypass_sure) begin
+      events_sure[COUNT_BYPASS]++;
+      recent_events.push_back('{counter: COUNT_BYPASS, cycle: cycle});
+    end
 
     if (update.may_load)
       for (int e = 0; e < 8; e++) begin
@@ -795,6 +907,7 @@
         construction_error($sformatf("dropped update of channel %0d with weights_loaded unsettled", channel));
       if (drop_count < 65535)
         drop_count++;
+      count_event(COUNT_DROPS, 1'b1);
       count_dumps++;
       return;
     end
@@ -881,6 +994,7 @@
     rounds_in_block = 0;
     short_count = 0;
     drop_count = 0;
+    counters_reset();
     foreach (this_block[c]) begin
       this_block[c] = 1'b0;
       mem_valid[c] = 1'b0;
@@ -1068,7 +1182,7 @@
   // through-bus source
   always @(negedge clk) begin
     thru_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
-    if (thru_marker_cycle == 0 && test_name == "workload" && cycle > 100) begin
+    if (thru_marker_cycle == 0 && part_name == "workload" && cycle > 100) begin
       thru_marker = thru_in;
       thru_marker_cycle = cycle + 1;
     end
@@ -1163,6 +1277,7 @@
             if (update.sample_until >= accept) begin
               if (register == REG_THRESHOLD) begin
                 update.thresholds.push_back(longint'(data));
+                track_bypass(update);
               end else if (data[0] && !update.may_load) begin
                 // the weights read are those the store holds when the flag is taken
                 update.may_load = 1'b1;
@@ -1200,26 +1315,61 @@
       options = config_read_options(register, accept);
       foreach (options[i])
         expected.values.push_back(options[i][31:0]);
-    end else if (address == SHORT_BURSTS_ADDRESS || address == UPDATE_DROPS_ADDRESS) begin
-      expected.is_range = 1'b1;
-      expected.low = (address == SHORT_BURSTS_ADDRESS) ? short_count : drop_count;
+    end else if (counter_of(address) >= 0) begin
+      expected.counter = counter_of(address);
+      expected.low = sure_events_by(expected.counter, cycle - counter_lag[expected.counter] - 3);
     end else begin
       expected.values.push_back(32'd0);
     end
     expected_responses.push_back(expected);
   endtask
 
+  // A value below the top takes exactly that many events, the top at least as many. What is taken
+  // must lie between the events certain at the read's ring edge and all events up to its response.
+  function automatic bit counter_response(ExpectedResponse expected, longint value, output string allowed);
+    int     k;
+    longint low, high, least, most;
+    k = expected.counter;
+    high = events_possible[k];
+    least = (taken_high[k] == UNBOUNDED || expected.low <= taken_high[k]) ? 0 : expected.low - taken_high[k];
+    if (least > COUNTER_TOP)
+      least = COUNTER_TOP;
+    most = high - taken_low[k];
+    if (most > COUNTER_TOP)
+      most = COUNTER_TOP;
+    allowed = $sformatf("%0d to %0d (%0d to %0d of %0d events taken before)", least, most, taken_low[k],
+                        taken_high[k] == UNBOUNDED ? high : taken_high[k], high);
+    if (value < least || value > most) begin
+      taken_low[k] = expected.low;
+      taken_high[k] = high;
+      return 1'b0;
+    end
+    low = taken_low[k] + value;
+    if (low < expected.low)
+      low = expected.low;
+    if (value < COUNTER_TOP && taken_high[k] != UNBOUNDED && taken_high[k] + value < high)
+      high = taken_high[k] + value;
+    taken_low[k] = low;
+    taken_high[k] = high;
+    read_total[k] += value;
+    counter_reads[k]++;
+    return 1'b1;
+  endfunction
+
   task automatic check_response(logic [47:0] word, realtime produced);
     ExpectedResponse expected;
     bit              matched;
     int              address;
-    longint          high;
+    string           allowed;
 
     while (expected_responses.size() != 0 && produced > fifo_reset_time) begin
       expected = expected_responses[0];
       if (expected.accept_time >= fifo_reset_time)
         break;
       void'(expected_responses.pop_front());
+      // a clearing read lost in a ring reset may have taken any count
+      if (expected.counter >= 0 && expected.accept_time > core_reset_time)
+        taken_high[expected.counter] = UNBOUNDED;
     end
     if (expected_responses.size() == 0) begin
       fail($sformatf("response with none outstanding: %s", word_text(word)));
@@ -1234,16 +1384,15 @@
     read_back[int'(expected.address)] = word[31:0];
     responses_since_reset++;
     matched = expected.any_value;
-    high = (expected.address == SHORT_BURSTS_ADDRESS) ? short_count : drop_count;
-    if (expected.is_range)
-      matched = (longint'(word[31:0]) >= expected.low && longint'(word[31:0]) <= high);
+    if (expected.counter >= 0)
+      matched = !$isunknown(word[31:0]) && counter_response(expected, longint'(word[31:0]), allowed);
     foreach (expected.values[i])
       if (word[31:0] === expected.values[i])
         matched = 1'b1;
     if (!matched)
       fail($sformatf("read of %h returned %h, expected %s", expected.address, word[31:0],
-                     expected.is_range ? $sformatf("%0d to %0d", expected.low, high)
-                                       : $sformatf("%h of %0d values", expected.values[0], expected.values.size())));
+                     (expected.counter >= 0) ? allowed
+                                             : $sformatf("%h of %0d values", expected.values[0], expected.values.size())));
     confirmations.push_back('{read_accept: expected.accept_time, response_time: produced});
     while (confirmations.size() != 0 && confirmations[0].response_time < $realtime - 5000.0)
       void'(confirmations.pop_front());
@@ -1668,7 +1817,11 @@
   task automatic finish_bench();
     ring_read(SHORT_BURSTS_ADDRESS);
     ring_read(UPDATE_DROPS_ADDRESS);
+    ring_read(BYPASSED_UPDATES_ADDRESS);
     ring_wait(20000.0);
+    $display("summary %s: counters read %0d/%0d/%0d times, values %0d/%0d/%0d, events %0d/%0d/%0d (up to %0d/%0d/%0d) since the core reset",
+             test_name, counter_reads[0], counter_reads[1], counter_reads[2], read_total[0], read_total[1], read_total[2],
+             events_sure[0], events_sure[1], events_sure[2], events_possible[0], events_possible[1], events_possible[2]);
     $display("summary %s: dumps %0d written %0d bypass %0d shift %0d/%0d/%0d pre-empted %0d short %0d weighted samples %0d zero samples %0d saturated %0d",
              test_name, count_dumps, count_written, count_bypass, count_shift[0], count_shift[1], count_shift[2],
              count_preempted, count_short, count_weighted, count_zero_checked, count_saturated);
@@ -3027,6 +3180,489 @@
       fail($sformatf("interferer response %0d on full-scale weights after the update, expected rounding level", pinned_peak[6]));
   endtask
 
+  // status counters
+
+  localparam int BYPASS_CHANNEL = 44;
+
+  int          short_channel[2] = '{40, 41};
+  int          short_side;
+  bit          poll_on;
+  bit          poll_running;
+
+  typedef struct {
+    int offset;
+    bit taken;
+  } clear_point_t;
+
+  clear_point_t clear_points_seen[$];
+
+  task automatic read_value(logic [11:0] address, output logic [31:0] value);
+    read_back.delete(int'(address));
+    ring_read(address);
+    ring_wait(20000.0);
+    value = '1;
+    if (!read_back.exists(int'(address)))
+      fail($sformatf("no response to the read of %h", address));
+    else
+      value = read_back[int'(address)];
+  endtask
+
+  // events in the counter since its last read, once nothing is in flight
+  function automatic longint untaken(int counter);
+    if (taken_low[counter] != taken_high[counter] || events_sure[counter] != events_possible[counter])
+      return -1;
+    return events_sure[counter] - taken_low[counter];
+  endfunction
+
+  // A ring edge at least 'lead' ahead whose last clk edge lies 3.4 to 4.93 ns before it. Every ring
+  // edge of a trial then falls between the same clk edges, so that a read reaches its clear cycle
+  // in the same clk cycle counted from its ring edge. One pattern of five ring edges in twelve has
+  // no edge in the band, and the search goes on past it.
+  function automatic realtime quiet_ring_edge(realtime lead);
+    realtime edge_at;
+    realtime phase;
+    edge_at = edge_time + 40.0 * $ceil(($realtime + lead - edge_time) / 40.0);
+    for (int k = 0; k < 400; k++) begin
+      phase = edge_at - last_clk_edge;
+      phase = phase - clk_period * $floor(phase / clk_period);
+      if (phase >= 3.4 && phase <= 4.93)
+        return edge_at;
+      edge_at += 40.0;
+    end
+    return -1.0;
+  endfunction
+
+  // the snapshots whose last one, captured at clk cycle 'target', causes one event of the counter
+  task automatic counter_cause(int counter, longint target);
+    case (counter)
+      COUNT_SHORT: begin
+        while (cycle < target - 2)
+          bubble();
+        short_side = 1 - short_side;
+        snapshot(short_channel[short_side], random_data(), 1'b0);
+      end
+      COUNT_BYPASS: begin
+        while (cycle < target - 17)
+          bubble();
+        drive_burst(BYPASS_CHANNEL, 16, 0, 1'b0);
+      end
+      default: begin
+        while (cycle < target - 33)
+          bubble();
+        drive_burst(2, 16, 0, 1'b0);
+        drop_next[3] = 1'b1;
+        drive_burst(3, 16, 0, 1'b0);
+        for (int k = 0; k < 240; k++)
+          snapshot(5 + k % 2, random_data(), 1'b0);
+      end
+    endcase
+    bubble();
+  endtask
+
+  // One event whose cause is captured 'offset' clk cycles after the first clk edge behind the
+  // read's ring edge. 'taken' tells whether the read returned it. A counter not zeroed first is
+  // left as it is, for reads at the top.
+  task automatic clear_trial(int counter, int offset, bit zero_first, output bit taken, output logic [31:0] first,
+                             output logic [31:0] second);
+    realtime     edge_at;
+    longint      edge_cycle;
+    longint      target;
+    logic [11:0] address;
+    int          lead;
+    address = counter_address(counter);
+    lead = (counter == COUNT_SHORT) ? 2 : (counter == COUNT_BYPASS) ? 17 : 33;
+    idle_cycles(150);
+    ring_wait(20000.0);
+    if (zero_first)
+      read_value(address, first);
+    @(negedge clk);
+    edge_at = quiet_ring_edge(200.0 + (lead + 10 + ((offset < 0) ? -offset : 0)) * clk_period);
+    edge_cycle = cycle + longint'($floor((edge_at - last_clk_edge) / clk_period));
+    target = edge_cycle + 1 + offset;
+    read_back.delete(int'(address));
+    fork
+      begin
+        wait_until(edge_at - 30.0);
+        ring_read(address);
+      end
+      counter_cause(counter, target);
+    join
+    idle_cycles(150);
+    ring_wait(20000.0);
+    first = read_back.exists(int'(address)) ? read_back[int'(address)] : '1;
+    read_value(address, second);
+    taken = (first == 32'd1) || (!zero_first && second == 32'd0);
+    if (zero_first && first + second != 32'd1)
+      fail($sformatf("%s read around an event %0d cycles after its ring edge returned %0d and then %0d, expected 1 in all",
+                     counter_names[counter], offset, first, second));
+    clear_points_seen.push_back('{offset: offset, taken: taken});
+  endtask
+
+  // Bisection of the event offset between one that the read takes and one it leaves. The first offset
+  // left is the read's clear cycle. That point is run again with both neighbours.
+  task automatic clear_sweep(int counter, int low, int high, output int boundary);
+    bit          taken;
+    int          middle;
+    int          met, earlier, later;
+    logic [31:0] first, second;
+    clear_points_seen.delete();
+    clear_trial(counter, low, 1'b1, taken, first, second);
+    if (!taken)
+      construction_error($sformatf("%s read missed an event %0d cycles ahead of it", counter_names[counter], -low));
+    clear_trial(counter, high, 1'b1, taken, first, second);
+    if (taken)
+      construction_error($sformatf("%s read took an event %0d cycles behind it", counter_names[counter], high));
+    while (high - low > 1) begin
+      middle = low + (high - low) / 2;
+      clear_trial(counter, middle, 1'b1, taken, first, second);
+      if (taken)
+        low = middle;
+      else
+        high = middle;
+    end
+    boundary = high;
+    clear_trial(counter, boundary, 1'b1, taken, first, second);
+    clear_trial(counter, boundary - 1, 1'b1, taken, first, second);
+    clear_trial(counter, boundary + 1, 1'b1, taken, first, second);
+    met = 0;
+    earlier = 0;
+    later = 0;
+    foreach (clear_points_seen[i]) begin
+      if (clear_points_seen[i].taken != (clear_points_seen[i].offset < boundary))
+        fail($sformatf("%s read %s an event %0d cycles after its ring edge, against the boundary at %0d",
+                       counter_names[counter], clear_points_seen[i].taken ? "took" : "left", clear_points_seen[i].offset,
+                       boundary));
+      if (clear_points_seen[i].offset == boundary)
+        met++;
+      else if (clear_points_seen[i].offset < boundary)
+        earlier++;
+      else
+        later++;
+    end
+    $display("clear %s: an event caused %0d cycles after the read's ring edge meets the clear; %0d reads met an event in their cycle, %0d had it in an earlier cycle and %0d in a later one",
+             counter_names[counter], boundary, met, earlier, later);
+    require(met >= 2, $sformatf("%s reads that meet an event", counter_names[counter]));
+  endtask
+
+  task automatic test_counter_clear();
+    int          boundary;
+    logic [31:0] value;
+    deadline = 1.5e6;
+    load_nominal(2, 2, 0);
+    set_register(BLOCK_LENGTH_ADDRESS, 1);
+
+    // one-snapshot bursts of two channels in turn, each counted when the next starts
+    snapshot(short_channel[0], random_data(), 1'b0);
+    short_side = 0;
+    bubble();
+    clear_sweep(COUNT_SHORT, -12, 30, boundary);
+
+    // a burst of one channel alone starts a one-round block and dumps; with no update written, none is dropped
+    set_register(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
+    set_register(CONTROL_ADDRESS, 0);
+    drive_burst(BYPASS_CHANNEL, 16, 0, 1'b0);
+    clear_sweep(COUNT_BYPASS, -150, 30, boundary);
+
+    // two dumps, then one-snapshot bursts that keep the write buffer full when the second update comes
+    set_register(THRESHOLD_ADDRESS, 0);
+    set_register(CONTROL_ADDRESS, 1);
+    drive_burst(2, 16, 0, 1'b0);
+    drive_burst(3, 16, 0, 1'b0);
+    clear_sweep(COUNT_DROPS, -150, 30, boundary);
+
+    // reads with no event near them
+    idle_cycles(150);
+    for (int k = 0; k < 3; k++) begin
+      read_value(counter_address(k), value);
+      read_expect(counter_address(k), 32'd0, {counter_names[k], " read again with no event"});
+    end
+    require(drop_count >= 10, "dropped updates");
+  endtask
+
+  task automatic saturate_short();
+    for (int k = 0; k < 65540; k++) begin
+      short_side = 1 - short_side;
+      snapshot(short_channel[short_side], random_data(), 1'b0);
+    end
+    bubble();
+  endtask
+
+  task automatic test_counter_saturation();
+    int          boundary;
+    bit          taken;
+    logic [31:0] first, second;
+    deadline = 2.5e6;
+    snapshot(short_channel[0], random_data(), 1'b0);
+    short_side = 0;
+    bubble();
+    clear_sweep(COUNT_SHORT, -12, 30, boundary);
+
+    // at the top with no event near the read
+    saturate_short();
+    idle_cycles(20);
+    read_expect(SHORT_BURSTS_ADDRESS, 32'hFFFF, "SHORT_BURSTS at the top");
+    read_expect(SHORT_BURSTS_ADDRESS, 32'd0, "SHORT_BURSTS after its read at the top");
+
+    // at the top with an event in the read's cycle, which stays, and one in the cycle before, which is lost
+    for (int k = 0; k < 2; k++) begin
+      saturate_short();
+      clear_trial(COUNT_SHORT, boundary - k, 1'b0, taken, first, second);
+      if (first != 32'hFFFF || second != ((k == 0) ? 32'd1 : 32'd0))
+        fail($sformatf("SHORT_BURSTS at the top read with an event %s its cycle returned %0d and then %0d",
+                       (k == 0) ? "in" : "just before", first, second));
+    end
+    $display("saturation: SHORT_BURSTS read at the top with no event, with one in its cycle and with one just before");
+    require(count_short > 3 * 65535, "short bursts to the top three times");
+  endtask
+
+  task automatic test_bypass_idle();
+    logic [31:0] value;
+    longint      bypassed;
+    int          dumps;
+    longint      start;
+    deadline = 300000.0;
+    load_nominal(30, 3, 0);
+    set_register(BLOCK_LENGTH_ADDRESS, 1);
+    set_register(THRESHOLD_ADDRESS, 400);
+
+    // channel 30 under the threshold, 31 over it, 32 over it with all sums zero
+    for (int k = 0; k < 16; k++) begin
+      burst_table[30][k] = {complex_byte(1, 0), $urandom, $urandom};
+      burst_table[31][k] = {complex_byte(7, 0), $urandom, $urandom};
+      burst_table[32][k] = {complex_byte(7, 0), 64'd0};
+    end
+    data_mode = 4;
+    for (int c = 30; c < 33; c++)
+      drive_burst(c, 16, 0, 1'b0);
+
+    for (int loaded = 0; loaded < 2; loaded++) begin
+      set_register(CONTROL_ADDRESS, loaded);
+      idle_cycles(150);
+      read_value(BYPASSED_UPDATES_ADDRESS, value);
+      bypassed = events_sure[COUNT_BYPASS];
+      dumps = count_dumps;
+
+      // no ring word from here to the read
+      start = cycle;
+      while (cycle - start < 1100)
+        for (int c = 30; c < 33; c++) begin
+          drive_burst(c, 16, 0, 1'b0);
+          idle_cycles(4);
+        end
+      idle_cycles(150);
+      bypassed = events_sure[COUNT_BYPASS] - bypassed;
+      dumps = count_dumps - dumps;
+      $display("bypass_idle: weights_loaded %0d, %0d dumps of which %0d bypassed in %0d cycles without ring traffic",
+               loaded, dumps, bypassed, cycle - start);
+      if (untaken(COUNT_BYPASS) != bypassed)
+        construction_error("bypassed dumps before the quiet stretch still in flight");
+      read_expect(BYPASSED_UPDATES_ADDRESS, 32'(bypassed), "BYPASSED_UPDATES after dumps without ring traffic");
+      require(bypassed >= 30 && dumps - bypassed >= 15, "bypassed and updated dumps");
+    end
+  endtask
+
+  // reads of the three counters among idle slots and words for other blocks
+  task automatic counter_poll();
+    poll_running = 1'b1;
+    while (poll_on) begin
+      @(negedge ring_clk);
+      if (ring_queue.size() < 2) begin
+        int pick;
+        pick = $urandom_range(99);
+        if (pick < 35)
+          ring_read(counter_address($urandom_range(2)));
+        else if (pick < 65)
+          ring_pass();
+        else
+          ring_idle(1);
+      end
+    end
+    poll_running = 1'b0;
+  endtask
+
+  task automatic stop_poll();
+    poll_on = 1'b0;
+    wait (!poll_running);
+  endtask
+
+  // Rounds of channels 0 to 7. Channels 2 and 3 always fill their bursts, the others now and then
+  // end after 4 to 12 snapshots, which still gives the write buffer its three cycles.
+  task automatic mixed_round();
+    for (int c = 0; c < 8; c++)
+      drive_burst(c, (c != 2 && c != 3 && $urandom_range(3) == 0) ? $urandom_range(12, 4) : 16, 0, 1'b0);
+  endtask
+
+  task automatic mixed_traffic();
+    traffic_running = 1'b1;
+    while (traffic_on)
+      mixed_round();
+    traffic_running = 1'b0;
+  endtask
+
+  // the update of channel 3 finds the buffer full behind that of channel 2
+  task automatic blocked_update();
+    idle_cycles(150);
+    drive_burst(2, 16, 0, 1'b0);
+    drop_next[3] = 1'b1;
+    drive_burst(3, 16, 0, 1'b0);
+    for (int k = 0; k < 240; k++)
+      snapshot(5 + k % 2, random_data(), 1'b0);
+    idle_cycles(150);
+  endtask
+
+  task automatic test_counter_polling();
+    logic [31:0] value;
+    deadline = 800000.0;
+    load_nominal(0, 8, 0);
+    set_register(BLOCK_LENGTH_ADDRESS, 1);
+    set_register(THRESHOLD_ADDRESS, 688);
+    set_register(CONTROL_ADDRESS, 1);
+    poll_on = 1'b1;
+    fork
+      counter_poll();
+    join_none
+    for (int round = 0; round < 48; round++) begin
+      mixed_round();
+      if (round % 4 == 3)
+        blocked_update();
+    end
+    stop_poll();
+    idle_cycles(150);
+    ring_wait(20000.0);
+    for (int k = 0; k < 3; k++) begin
+      read_value(counter_address(k), value);
+      $display("polling %s: %0d reads, values add up to %0d, %0d events", counter_names[k], counter_reads[k],
+               read_total[k], events_sure[k]);
+      if (read_total[k] != events_sure[k] || events_possible[k] != events_sure[k])
+        fail($sformatf("%s reads add up to %0d, the events are %0d", counter_names[k], read_total[k], events_sure[k]));
+      require(counter_reads[k] >= 40, $sformatf("reads of %s during the traffic", counter_names[k]));
+    end
+    require(events_sure[COUNT_SHORT] >= 50 && events_sure[COUNT_DROPS] >= 10 && events_sure[COUNT_BYPASS] >= 50,
+            "events of every counter");
+  endtask
+
+  // one reset in mid-traffic with counter reads held in the response FIFO, and reads in every slot
+  // across the release, so that the first request taken is a counter read
+  task automatic counter_reset(bit ring_side);
+    int base;
+    poll_on = 1'b1;
+    fork
+      counter_poll();
+    join_none
+    wait_cycles(600);
+    stop_poll();
+    for (int k = 0; k < 3; k++)
+      ring_read(counter_address(k));
+    repeat (40)
+      ring_pass();
+    repeat (12)
+      @(negedge ring_clk);
+    if (ring_side) begin
+      wait_ring_moment();
+      ring_rst_n = 1'b0;
+    end else begin
+      wait_core_moment();
+      rst_n = 1'b0;
+    end
+    repeat (3)
+      @(negedge ring_clk);
+    ring_queue.delete();
+    for (int k = 0; k < 9; k++)
+      ring_read(counter_address(k % 3));
+    wait_ring_moment();
+    clear_of_clk();
+    watch_take_edge = 0;
+    base = ring_edge_count;
+    if (ring_side)
+      ring_rst_n = 1'b1;
+    else
+      rst_n = 1'b1;
+    repeat (8) begin
+      @(negedge ring_clk);
+      #1;
+    end
+    if (watch_take_edge - base != 5)
+      fail($sformatf("first counter read after %s taken at ring edge %0d, expected 5", ring_side ? "ring_rst_n" : "rst_n",
+                     watch_take_edge - base));
+    ring_wait(20000.0);
+    wait_cycles(300);
+  endtask
+
+  task automatic expect_untaken(string what, bit zero);
+    for (int k = 0; k < 3; k++) begin
+      longint count;
+      count = untaken(k);
+      if (!zero && count < 0)
+        construction_error($sformatf("%s: %s has events in flight", what, counter_names[k]));
+      read_expect(counter_address(k), zero ? 32'd0 : 32'(count), $sformatf("%s %s", counter_names[k], what));
+    end
+  endtask
+
+  task automatic test_counter_resets();
+    logic [31:0] value;
+    deadline = 1.0e6;
+    load_nominal(0, 8, 0);
+    set_register(BLOCK_LENGTH_ADDRESS, 1);
+    set_register(THRESHOLD_ADDRESS, 688);
+    set_register(CONTROL_ADDRESS, 1);
+    traffic_on = 1'b1;
+    fork
+      mixed_traffic();
+    join_none
+    counter_reset(1'b0);
+    counter_reset(1'b1);
+    stop_traffic();
+    idle_cycles(150);
+    ring_wait(20000.0);
+    for (int k = 0; k < 3; k++)
+      read_value(counter_address(k), value);
+
+    // a ring reset alone keeps the counts
+    set_register(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
+    set_register(CONTROL_ADDRESS, 1);
+    blocked_update();
+    wait_ring_moment();
+    ring_rst_n = 1'b0;
+    repeat (3)
+      @(negedge ring_clk);
+    wait_ring_moment();
+    ring_rst_n = 1'b1;
+    repeat (8)
+      @(negedge ring_clk);
+    expect_untaken("after a ring reset", 1'b0);
+
+    // a clearing read whose response a ring reset drops loses the count
+    blocked_update();
+    for (int k = 0; k < 3; k++)
+      ring_read(counter_address(k));
+    repeat (40)
+      ring_pass();
+    repeat (12)
+      @(negedge ring_clk);
+    wait_ring_moment();
+    ring_rst_n = 1'b0;
+    repeat (3)
+      @(negedge ring_clk);
+    ring_queue.delete();
+    wait_ring_moment();
+    ring_rst_n = 1'b1;
+    repeat (8)
+      @(negedge ring_clk);
+    expect_untaken("after a ring reset dropped its read's response", 1'b1);
+
+    // a core reset alone clears them
+    blocked_update();
+    wait_core_moment();
+    rst_n = 1'b0;
+    wait_cycles(4);
+    wait_core_moment();
+    rst_n = 1'b1;
+    repeat (8)
+      @(negedge ring_clk);
+    expect_untaken("after a core reset", 1'b1);
+    require(count_forced_refusals > 0, "counter reads refused in a reset");
+  endtask
+
   localparam int VECTOR_WORDS = 27;
   localparam int MAX_VECTORS  = 512;
   string vector_file;
@@ -3203,6 +3839,9 @@
     next_expectation = '0;
     driven_expectation = '0;
     ring_background_on = 1'b0;
+    poll_on = 1'b0;
+    poll_running = 1'b0;
+    short_side = 0;
     driven_phase = 0;
     driven_channel = 0;
     driven_slot = '{valid: 1'b0, word: '0};
@@ -3227,22 +3866,44 @@
         void'($urandom(seed));
     end
 
-    start_bench();
-    case (test_name)
-      "workload":      test_workload();
-      "gaps":          test_gaps();
-      "core_reset":    test_core_reset();
-      "ring_reset":    test_ring_reset();
-      "ring_stream":   test_ring_stream();
-      "null":          test_null();
-      "threshold":     test_threshold();
-      "blocks":        test_blocks();
-      "short_bursts":  test_short_bursts();
-      "early_sync":    test_early_sync();
-      "saturation":    test_saturation();
-      "model_vectors": test_model_vectors();
-      default:         fail({"unknown test ", test_name});
-    endcase
+    // A run may name several tests, comma-separated, each from its own reset, since sign-off allows a
+    // limited number of runs.
+    begin
+      string rest;
+      rest = test_name;
+      while (rest.len() > 0) begin
+        int comma;
+        comma = -1;
+        for (int i = 0; i < rest.len(); i++)
+          if (comma < 0 && rest[i] == ",")
+            comma = i;
+        part_name = (comma < 0) ? rest : rest.substr(0, comma - 1);
+        rest = (comma < 0) ? "" : rest.substr(comma + 1, rest.len() - 1);
+        part_start = $realtime;
+        deadline = 2.0e6;
+        start_bench();
+        case (part_name)
+          "workload":      test_workload();
+          "gaps":          test_gaps();
+          "core_reset":    test_core_reset();
+          "ring_reset":    test_ring_reset();
+          "ring_stream":   test_ring_stream();
+          "null":          test_null();
+          "threshold":     test_threshold();
+          "blocks":        test_blocks();
+          "short_bursts":  test_short_bursts();
+          "early_sync":    test_early_sync();
+          "saturation":    test_saturation();
+          "model_vectors": test_model_vectors();
+          "counter_clear":      test_counter_clear();
+          "counter_saturation": test_counter_saturation();
+          "bypass_idle":        test_bypass_idle();
+          "counter_polling":    test_counter_polling();
+          "counter_resets":     test_counter_resets();
+          default:         fail({"unknown test ", part_name});
+        endcase
+      end
+    end
     finish_bench();
   end
 
