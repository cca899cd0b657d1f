`timescale 1ns/1ps

module engine_tb;

  parameter int ENGINE_LANES = 2;

  localparam int VECTOR_WORDS = 27;
  localparam int MAX_VECTORS = 512;
  localparam int DUMP_WORDS = 9;
  localparam int MIN_DUMP_CYCLES = 12;
  localparam int DISCARD_EVERY = 7;
  localparam int LATENCY_BOUND = 64;
  localparam int MAX_ERRORS = 20;

  // ports of the engine and the nominal store
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         dump_valid;
  logic [3:0]   dump_index;
  logic [7:0]   dump_channel;
  logic [63:0]  dump_data;
  logic [31:0]  threshold;
  logic         weights_loaded;
  logic         nom_rd_en;
  logic [8:0]   nom_rd_addr;
  logic [63:0]  nom_rd_data0;
  logic [63:0]  nom_rd_data1;
  logic         upd_valid;
  logic [7:0]   upd_channel;
  logic [255:0] upd_data;
  logic         bypass_done;

  logic         nom_req_valid;
  logic         nom_req_write;
  logic [10:0]  nom_req_addr;
  logic [23:0]  nom_req_wdata;
  logic         nom_req_ready;
  logic         nom_rsp_valid;
  logic [23:0]  nom_rsp_data;

  update_engine #(
    .ENGINE_LANES(ENGINE_LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .nom_rst_n     (rst_n),
    .scan_en       (scan_en),
    .dump_valid    (dump_valid),
    .dump_index    (dump_index),
    .dump_channel  (dump_channel),
    .dump_data     (dump_data),
    .threshold     (threshold),
    .weights_loaded(weights_loaded),
    .nom_rd_en     (nom_rd_en),
    .nom_rd_addr   (nom_rd_addr),
    .nom_rd_data0  (nom_rd_data0),
    .nom_rd_data1  (nom_rd_data1),
    .upd_valid     (upd_valid),
    .upd_channel   (upd_channel),
    .upd_data      (upd_data),
    .bypass_done   (bypass_done)
  );

  // The real store answers the engine's reads, and its ring port loads the weights of the next dump
  // in the cycles between the engine's read pairs.
  nominal_store u_nom (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .nom_rd_en    (nom_rd_en),
    .nom_rd_addr  (nom_rd_addr),
    .nom_rd_data0 (nom_rd_data0),
    .nom_rd_data1 (nom_rd_data1),
    .nom_req_valid(nom_req_valid),
    .nom_req_write(nom_req_write),
    .nom_req_addr (nom_req_addr),
    .nom_req_wdata(nom_req_wdata),
    .nom_req_ready(nom_req_ready),
    .nom_rsp_valid(nom_rsp_valid),
    .nom_rsp_data (nom_rsp_data)
  );

  // run control
  realtime clk_period = 7.143;
  int      dump_cycles = 16;
  longint  cycle = 0;
  int      errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ENGINE FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("ENGINE FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    if (clk_period <= 0.0) begin
      $display("ENGINE FAIL period_ns=%s is not a clock period", text);
      $finish;
    end
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // reference vectors
  string       vector_file;
  int          vector_count;
  logic [63:0] vectors [1 + VECTOR_WORDS * MAX_VECTORS];

  function automatic int word_base(int vector);
    return 1 + vector * VECTOR_WORDS;
  endfunction

  // one dump and what it must produce
  typedef struct {
    int           number;
    int           vector;
    int           channel;
    bit           loaded;
    bit           bypass;
    logic [255:0] update;
    longint       start_cycle;
  } dump_t;

  function automatic dump_t make_dump(int number, int vector, bit loaded);
    dump_t       dump;
    int          base;
    logic [31:0] power;
    logic [31:0] limit;
    logic [1:0]  shift;
    bit          all_zero;

    base = word_base(vector);
    power = vectors[base + 8][31:0];
    limit = vectors[base + 17][31:0];
    shift = vectors[base + 26][1:0];
    all_zero = 1'b1;
    for (int e = 0; e < 8; e++)
      if (vectors[base + e] != 64'd0)
        all_zero = 1'b0;

    dump.number = number;
    dump.vector = vector;
    dump.channel = number % 256;
    dump.loaded = loaded;
    dump.bypass = (power < limit) || all_zero;
    dump.start_cycle = -1;

    // element e sits in word e/2 of the update, even elements in bits 23:0, and s in bits 49:48 of every word
    dump.update = '0;
    for (int e = 0; e < 8; e++)
      dump.update[64 * (e / 2) + 24 * (e % 2) +: 24] = vectors[base + 18 + e][23:0];
    for (int word = 0; word < 4; word++)
      dump.update[64 * word + 48 +: 2] = shift;
    return dump;
  endfunction

  // a bypassed vector must give back its nominal weights with s = 0
  function automatic bit vector_consistent(int vector);
    int base;
    base = word_base(vector);
    for (int e = 0; e < 8; e++)
      if (vectors[base + 18 + e][23:0] != vectors[base + 9 + e][23:0])
        return 1'b0;
    return vectors[base + 26] == 64'd0;
  endfunction

  // stimulus
  dump_t driven;
  int    dumps_driven = 0;
  int    loaded_dumps = 0;
  int    bypassed_dumps = 0;

  task automatic idle_bus();
    dump_valid = 1'b0;
    dump_index = 4'($urandom);
    dump_channel = 8'($urandom);
    dump_data = {$urandom, $urandom};
  endtask

  // Threshold and weights_loaded change with word 0 and hold for the whole slot, which covers the
  // engine's sample points at word 8 and at the first nominal read.
  task automatic send_dump(dump_t dump);
    int base;
    base = word_base(dump.vector);
    for (int slot_cycle = 0; slot_cycle < dump_cycles; slot_cycle++) begin
      @(negedge clk);
      if (slot_cycle == 0) begin
        driven = dump;
        threshold = vectors[base + 17][31:0];
        weights_loaded = dump.loaded;
        dumps_driven++;
        loaded_dumps += dump.loaded;
        bypassed_dumps += dump.bypass;
      end
      if (slot_cycle < DUMP_WORDS) begin
        dump_valid = 1'b1;
        dump_index = 4'(slot_cycle);
        dump_channel = 8'(dump.channel);
        if (slot_cycle == 8)
          dump_data = {$urandom, vectors[base + 8][31:0]};
        else
          dump_data = vectors[base + slot_cycle];
      end else begin
        idle_bus();
      end
    end
  endtask

  // the eight nominal weights of a dump, one ring write each
  task automatic load_weights(dump_t dump);
    int base;
    base = word_base(dump.vector);
    for (int e = 0; e < 8; e++) begin
      @(negedge clk);
      nom_req_valid = 1'b1;
      nom_req_write = 1'b1;
      nom_req_addr = {8'(dump.channel), 3'(e)};
      nom_req_wdata = vectors[base + 9 + e][23:0];
      @(posedge clk);
      while (nom_req_ready !== 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    nom_req_valid = 1'b0;
    nom_req_write = 1'b0;
  endtask

  // checks on the engine's outputs
  dump_t  updates_due[$];
  dump_t  bypasses_due[$];
  longint last_start = -1;
  int     updates_seen = 0;
  int     bypasses_seen = 0;
  int     latency_min = -1;
  int     latency_max = -1;
  int     latency_first = -1;
  int     bypass_latency_min = -1;
  int     bypass_latency_max = -1;

  function automatic string describe(dump_t dump);
    return $sformatf("dump %0d (vector %0d, channel %0d)", dump.number, dump.vector, dump.channel);
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      dump_t dump;
      int    latency;

      // word 0 of a dump
      if (dump_valid === 1'b1 && dump_index === 4'd0) begin
        dump = driven;
        dump.start_cycle = cycle;
        if (last_start >= 0 && cycle - last_start != dump_cycles)
          fail($sformatf("test construction: %s starts %0d cycles after the previous dump", describe(dump),
                         cycle - last_start));
        last_start = cycle;
        if (dump.loaded)
          updates_due.push_back(dump);
        if (dump.bypass)
          bypasses_due.push_back(dump);
      end

      if (upd_valid !== 1'b0 && upd_valid !== 1'b1)
        fail($sformatf("upd_valid is %b", upd_valid));
      if (bypass_done !== 1'b0 && bypass_done !== 1'b1)
        fail($sformatf("bypass_done is %b", bypass_done));

      // an update belongs to the oldest loaded dump that has not had one
      if (upd_valid === 1'b1) begin
        if (updates_due.size() == 0) begin
          fail($sformatf("upd_valid for channel %0d with no loaded dump waiting", upd_channel));
        end else begin
          dump = updates_due.pop_front();
          latency = int'(cycle - dump.start_cycle);
          updates_seen++;
          if (latency_min < 0 || latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency_first < 0)
            latency_first = latency;
          if (upd_channel !== 8'(dump.channel))
            fail($sformatf("%s: upd_channel %0d, expected %0d", describe(dump), upd_channel, dump.channel));
          if (upd_data !== dump.update)
            fail($sformatf("%s: upd_data %h, expected %h", describe(dump), upd_data, dump.update));
          if (latency > LATENCY_BOUND)
            fail($sformatf("%s: update %0d cycles after word 0, bound %0d", describe(dump), latency, LATENCY_BOUND));
          if (latency != latency_first)
            fail($sformatf("%s: update %0d cycles after word 0, the first update took %0d", describe(dump), latency,
                           latency_first));
        end
      end

      if (bypass_done === 1'b1) begin
        if (bypasses_due.size() == 0) begin
          fail("bypass_done with no bypassed dump waiting");
        end else begin
          dump = bypasses_due.pop_front();
          latency = int'(cycle - dump.start_cycle);
          bypasses_seen++;
          if (bypass_latency_min < 0 || latency < bypass_latency_min)
            bypass_latency_min = latency;
          if (latency > bypass_latency_max)
            bypass_latency_max = latency;
          if (latency > LATENCY_BOUND)
            fail($sformatf("%s: bypass_done %0d cycles after word 0, bound %0d", describe(dump), latency, LATENCY_BOUND));
        end
      end

      // lost or merged updates leave a dump waiting past the bound
      while (updates_due.size() > 0 && cycle - updates_due[0].start_cycle >= LATENCY_BOUND) begin
        dump = updates_due.pop_front();
        fail($sformatf("%s: no update within %0d cycles of word 0", describe(dump), LATENCY_BOUND));
      end
      while (bypasses_due.size() > 0 && cycle - bypasses_due[0].start_cycle >= LATENCY_BOUND) begin
        dump = bypasses_due.pop_front();
        fail($sformatf("%s: no bypass_done within %0d cycles of word 0", describe(dump), LATENCY_BOUND));
      end
    end
    cycle++;
  end

  // watchdog
  initial begin
    #(clk_period * 200000.0);
    $display("ENGINE FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    int unsigned seed;
    int          handle;
    int          passes;
    dump_t       schedule[$];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/engine_vectors.hex";
    passes = 2;
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("dump_cycles=%d", dump_cycles));
    if (dump_cycles < MIN_DUMP_CYCLES) begin
      $display("ENGINE FAIL dump_cycles=%0d leaves no room for the nominal weight writes", dump_cycles);
      $finish;
    end

    scan_en = 1'b0;
    rst_n = 1'b0;
    threshold = '0;
    weights_loaded = 1'b0;
    nom_req_valid = 1'b0;
    nom_req_write = 1'b0;
    nom_req_addr = '0;
    nom_req_wdata = '0;
    idle_bus();

    // read the vectors
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $display("ENGINE FAIL vector file %s is missing", vector_file);
      $finish;
    end
    $fclose(handle);
    foreach (vectors[i])
      vectors[i] = '1;
    $readmemh(vector_file, vectors);
    vector_count = int'(vectors[0]);
    if (vectors[0] === '1 || vector_count <= 0 || vector_count > MAX_VECTORS
        || vectors[word_base(vector_count) - 1] === '1) begin
      $display("ENGINE FAIL vector file %s holds no usable count or is cut short (%h)", vector_file, vectors[0]);
      $finish;
    end

    // Pass 0 runs the file in order with every dump loaded. Pass 1 runs it backwards, so each dump
    // has other neighbours, and every seventh dump is discarded with weights_loaded at 0.
    for (int pass = 0; pass < passes; pass++) begin
      for (int k = 0; k < vector_count; k++) begin
        int vector;
        bit loaded;
        vector = (pass % 2 == 0) ? k : vector_count - 1 - k;
        loaded = (pass == 0) || (k % DISCARD_EVERY != 3);
        schedule.push_back(make_dump(schedule.size(), vector, loaded));
        if (pass == 0 && schedule[$].bypass && !vector_consistent(vector))
          fail($sformatf("vector %0d is bypassed but its expected weights are not its nominal ones", vector));
      end
    end
    $display("engine: %0d vectors from %s, %0d dumps in %0d passes, one every %0d cycles, clock period %0.3f ns",
             vector_count, vector_file, schedule.size(), passes, dump_cycles, clk_period);

    // reset
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(negedge clk);
    load_weights(schedule[0]);

    // dumps back to back, the next dump's weights loaded beside each one
    for (int n = 0; n < schedule.size(); n++) begin
      fork
        send_dump(schedule[n]);
        if (n + 1 < schedule.size())
          load_weights(schedule[n + 1]);
      join
    end
    repeat (LATENCY_BOUND + 8)
      @(negedge clk);

    // totals
    if (updates_seen != loaded_dumps)
      fail($sformatf("%0d updates for %0d loaded dumps", updates_seen, loaded_dumps));
    if (bypasses_seen != bypassed_dumps)
      fail($sformatf("%0d bypass_done pulses for %0d bypassed dumps", bypasses_seen, bypassed_dumps));
    if (updates_due.size() != 0 || bypasses_due.size() != 0)
      fail($sformatf("%0d updates and %0d bypasses still waiting at the end", updates_due.size(), bypasses_due.size()));

    $display("summary: dumps %0d, loaded %0d, discarded %0d, bypassed %0d, updates checked %0d, bypass_done checked %0d",
             dumps_driven, loaded_dumps, dumps_driven - loaded_dumps, bypassed_dumps, updates_seen, bypasses_seen);
    $display("latency: word 0 to upd_valid min %0d max %0d cycles (bound %0d), word 0 to bypass_done min %0d max %0d cycles",
             latency_min, latency_max, LATENCY_BOUND, bypass_latency_min, bypass_latency_max);
    if (errors == 0 && dumps_driven > 0 && updates_seen > 0)
      $display("ENGINE PASS %0d dumps", dumps_driven);
    else
      $display("ENGINE FAIL %0d errors", errors);
    $finish;
  end

endmodule
