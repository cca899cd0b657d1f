module galangal_rfi #(
  parameter int ENGINE_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         snap_valid,
  input  logic [71:0]  snap_data,
  input  logic [7:0]   snap_channel,
  input  logic         snap_sync,

  input  logic [144:0] thru_in,
  output logic [144:0] thru_out,

  output logic         beam_valid,
  output logic [31:0]  beam_data,
  output logic [7:0]   beam_channel,
  output logic         beam_sync,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic ring_stage_rst_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_stage_rst_n)
  );

  // The nominal store and the engine's nominal reads drive the nominal macros, which keep their contents
  // through both resets. They take the core reset at clk edges: it clears a first flop at once and
  // reaches them at the second clk edge after rst_n falls, so no macro access starts, stops or changes
  // between two edges. Outside test the synchronizer's flops have no reset of their own.
  logic nom_rst_n;
  logic nom_test_rst_n;

  sg13g2_mux2_1 u_nom_test_reset (
    .A0(1'b1),
    .A1(rst_n),
    .S (test_mode),
    .X (nom_test_rst_n)
  );

  reset_cross u_nom_reset (
    .clk       (clk),
    .near_rst_n(nom_test_rst_n),
    .far_rst_n (rst_n),
    .hold_n    (1'b1),
    .test_mode (test_mode),
    .rst_out_n (nom_rst_n)
  );

  // snapshot input
  logic        s1_valid;
  logic [71:0] s1_data;
  logic [7:0]  s1_channel;
  logic        s1_sync;
  logic        s1_burst_start;
  logic        burst_done;
  logic [7:0]  burst_channel;
  logic        burst_replace;
  logic        burst_dump;
  logic [15:0] short_bursts;
  logic        short_bursts_clear;
  logic [15:0] block_length;

  snap_input u_snap (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .snap_valid    (snap_valid),
    .snap_data     (snap_data),
    .snap_channel  (snap_channel),
    .snap_sync     (snap_sync),
    .block_length  (block_length),
    .s1_valid      (s1_valid),
    .s1_data       (s1_data),
    .s1_channel    (s1_channel),
    .s1_sync       (s1_sync),
    .s1_burst_start(s1_burst_start),
    .burst_done    (burst_done),
    .burst_channel (burst_channel),
    .burst_replace (burst_replace),
    .burst_dump    (burst_dump),
    .short_bursts_clear(short_bursts_clear),
    .short_bursts  (short_bursts)
  );

  // covariance and reference power
  logic        old_power_valid;
  logic [31:0] old_power;
  logic        dump_valid;
  logic [3:0]  dump_index;
  logic [7:0]  dump_channel;
  logic [63:0] dump_data;

  ref_power u_ref (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_data        (s1_data[71:64]),
    .s1_burst_start (s1_burst_start),
    .burst_done     (burst_done),
    .burst_channel  (burst_channel),
    .burst_replace  (burst_replace),
    .burst_dump     (burst_dump),
    .old_power_valid(old_power_valid),
    .old_power      (old_power)
  );

  cov_unit u_cov (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_data        (s1_data),
    .s1_burst_start (s1_burst_start),
    .burst_done     (burst_done),
    .burst_channel  (burst_channel),
    .burst_replace  (burst_replace),
    .burst_dump     (burst_dump),
    .old_power_valid(old_power_valid),
    .old_power      (old_power),
    .dump_valid     (dump_valid),
    .dump_index     (dump_index),
    .dump_channel   (dump_channel),
    .dump_data      (dump_data)
  );

  // update engine and weight stores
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

  update_engine #(
    .ENGINE_LANES(ENGINE_LANES)
  ) u_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .nom_rst_n     (nom_rst_n),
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

  logic        nom_req_valid;
  logic        nom_req_write;
  logic [10:0] nom_req_addr;
  logic [23:0] nom_req_wdata;
  logic        nom_req_ready;
  logic        nom_rsp_valid;
  logic [23:0] nom_rsp_data;

  nominal_store u_nom (
    .clk          (clk),
    .rst_n        (nom_rst_n),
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

  logic         s2_burst_start;
  logic [7:0]   s2_channel;
  logic [191:0] w_weights;
  logic [1:0]   w_shift;
  logic         w_valid;
  logic [15:0]  update_drops;
  logic         update_drops_clear;

  applied_store u_app (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s2_burst_start(s2_burst_start),
    .s2_channel    (s2_channel),
    .upd_valid     (upd_valid),
    .upd_channel   (upd_channel),
    .upd_data      (upd_data),
    .w_weights     (w_weights),
    .w_shift       (w_shift),
    .w_valid       (w_valid),
    .update_drops_clear(update_drops_clear),
    .update_drops  (update_drops)
  );

  // beamformer
  beamformer u_beam (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s1_valid      (s1_valid),
    .s1_data       (s1_data),
    .s1_channel    (s1_channel),
    .s1_sync       (s1_sync),
    .s1_burst_start(s1_burst_start),
    .w_weights     (w_weights),
    .w_shift       (w_shift),
    .w_valid       (w_valid),
    .s2_burst_start(s2_burst_start),
    .s2_channel    (s2_channel),
    .beam_valid    (beam_valid),
    .beam_data     (beam_data),
    .beam_channel  (beam_channel),
    .beam_sync     (beam_sync)
  );

  // through-bus
  thru_pipe u_thru (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .thru_in (thru_in),
    .thru_out(thru_out)
  );

  // register ring
  logic        fifo_core_rst_n;
  logic        fifo_ring_rst_n;
  logic        core_catch;
  logic        req_push;
  logic [44:0] req_data;
  logic        req_full;
  logic        req_ready;
  logic        rsp_pop;
  logic [43:0] rsp_data;
  logic        rsp_empty;
  logic        core_req_pop;
  logic [44:0] core_req_data;
  logic        core_req_empty;
  logic        core_rsp_push;
  logic [43:0] core_rsp_data;
  logic        core_rsp_full;

  ring_node u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (ring_stage_rst_n),
    .fifo_rst_n    (fifo_ring_rst_n),
    .core_catch    (core_catch),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .req_push      (req_push),
    .req_data      (req_data),
    .req_full      (req_full),
    .req_ready     (req_ready),
    .rsp_pop       (rsp_pop),
    .rsp_data      (rsp_data),
    .rsp_empty     (rsp_empty)
  );

  ring_cdc u_cdc (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .fifo_core_rst_n(fifo_core_rst_n),
    .fifo_ring_rst_n(fifo_ring_rst_n),
    .core_rst_n     (core_rst_n),
    .core_catch     (core_catch),
    .req_push       (req_push),
    .req_data       (req_data),
    .req_full       (req_full),
    .req_ready      (req_ready),
    .rsp_pop        (rsp_pop),
    .rsp_data       (rsp_data),
    .rsp_empty      (rsp_empty),
    .req_pop        (core_req_pop),
    .req_rdata      (core_req_data),
    .req_empty      (core_req_empty),
    .rsp_push       (core_rsp_push),
    .rsp_wdata      (core_rsp_data),
    .rsp_full       (core_rsp_full)
  );

  config_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fifo_rst_n    (fifo_core_rst_n),
    .scan_en       (scan_en),
    .req_empty     (core_req_empty),
    .req_data      (core_req_data),
    .req_pop       (core_req_pop),
    .rsp_full      (core_rsp_full),
    .rsp_push      (core_rsp_push),
    .rsp_data      (core_rsp_data),
    .nom_req_valid (nom_req_valid),
    .nom_req_write (nom_req_write),
    .nom_req_addr  (nom_req_addr),
    .nom_req_wdata (nom_req_wdata),
    .nom_req_ready (nom_req_ready),
    .nom_rsp_valid (nom_rsp_valid),
    .nom_rsp_data  (nom_rsp_data),
    .short_bursts  (short_bursts),
    .update_drops  (update_drops),
    .bypass_done   (bypass_done),
    .short_bursts_clear(short_bursts_clear),
    .update_drops_clear(update_drops_clear),
    .threshold     (threshold),
    .block_length  (block_length),
    .weights_loaded(weights_loaded)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
