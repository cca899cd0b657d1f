// u_engine with the units that feed its dump bus, u_snap, u_ref and u_cov, wired as in galangal_rfi
module update_engine_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         snap_valid,
  input  logic [71:0]  snap_data,
  input  logic [7:0]   snap_channel,
  input  logic         snap_sync,
  input  logic [15:0]  block_length,
  input  logic [31:0]  threshold,
  input  logic         weights_loaded,
  output logic         nom_rd_en,
  output logic [8:0]   nom_rd_addr,
  input  logic [63:0]  nom_rd_data0,
  input  logic [63:0]  nom_rd_data1,
  output logic         upd_valid,
  output logic [7:0]   upd_channel,
  output logic [255:0] upd_data
);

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

  snap_input u_snap (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .short_bursts  (short_bursts)
  );

  logic        old_power_valid;
  logic [31:0] old_power;
  logic        dump_valid;
  logic [3:0]  dump_index;
  logic [7:0]  dump_channel;
  logic [63:0] dump_data;

  ref_power u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .rst_n          (rst_n),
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

  update_engine #(
    .ENGINE_LANES(2)
  ) u_engine (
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
    .upd_data      (upd_data)
  );

endmodule
