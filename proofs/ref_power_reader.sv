// u_ref with its only reader, u_cov, wired as in galangal_rfi
module ref_power_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic [71:0] s1_data,
  input  logic        s1_burst_start,
  input  logic        burst_done,
  input  logic [7:0]  burst_channel,
  input  logic        burst_replace,
  input  logic        burst_dump,
  output logic        dump_valid,
  output logic [3:0]  dump_index,
  output logic [7:0]  dump_channel,
  output logic [63:0] dump_data
);

  logic        old_power_valid;
  logic [31:0] old_power;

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

endmodule
