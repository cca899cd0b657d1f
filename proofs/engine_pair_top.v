// The proof's time steps: clk changes at every step, so that the model has no step without a clock edge,
// and rst_n is held low until the first rising edge of clk has passed, then follows the free input
// rst_n_in, which may pulse at any step. Every register starts at 0 except the registers that the
// mutant leaves without reset, which start free (make prove-tag-for-d).
module engine_pair_top (
  input  wire         rst_n_in,
  input  wire         dump_valid,
  input  wire [3:0]   dump_index,
  input  wire [7:0]   dump_channel,
  input  wire [63:0]  dump_data,
  input  wire [31:0]  threshold,
  input  wire         weights_loaded,
  input  wire [63:0]  nom_rd_data0,
  input  wire [63:0]  nom_rd_data1,
  output wire         outputs_differ,
  output wire         readers_differ
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  engine_pair u_pair (
    .clk(clk), .rst_n(started & rst_n_in), .dump_valid(dump_valid), .dump_index(dump_index),
    .dump_channel(dump_channel), .dump_data(dump_data), .threshold(threshold), .weights_loaded(weights_loaded),
    .nom_rd_data0(nom_rd_data0), .nom_rd_data1(nom_rd_data1), .outputs_differ(outputs_differ),
    .readers_differ(readers_differ)
  );
endmodule
