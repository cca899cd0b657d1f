// The update engine and a mutant of it (module update_engine_mutant, written by make from a .mutant file)
// side by side on the same inputs, for the open-tool proofs of make prove-tag-for-d.
//   outputs_differ  some output port of the two differs
//   readers_differ  the two reads of tag_for_d differ: the enable of the D sums' clock gate
//                   (tag_work[2] && tag_for_d[2]) or the register sums_done, whose input is
//                   tag_valid[2] && tag_for_d[2] && tag_last[2]
// scan_en is held at 0 as in func.
module engine_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dump_valid,
  input  logic [3:0]   dump_index,
  input  logic [7:0]   dump_channel,
  input  logic [63:0]  dump_data,
  input  logic [31:0]  threshold,
  input  logic         weights_loaded,
  input  logic [63:0]  nom_rd_data0,
  input  logic [63:0]  nom_rd_data1,
  output logic         outputs_differ,
  output logic         readers_differ
);
  logic         nom_rd_en_g, nom_rd_en_m, upd_valid_g, upd_valid_m, bypass_done_g, bypass_done_m;
  logic [8:0]   nom_rd_addr_g, nom_rd_addr_m;
  logic [7:0]   upd_channel_g, upd_channel_m;
  logic [255:0] upd_data_g, upd_data_m;

  update_engine u_gold (
    .clk, .rst_n, .nom_rst_n(rst_n), .scan_en(1'b0), .dump_valid, .dump_index, .dump_channel, .dump_data, .threshold,
    .weights_loaded, .nom_rd_en(nom_rd_en_g), .nom_rd_addr(nom_rd_addr_g), .nom_rd_data0, .nom_rd_data1,
    .upd_valid(upd_valid_g), .upd_channel(upd_channel_g), .upd_data(upd_data_g), .bypass_done(bypass_done_g)
  );

  update_engine_mutant u_mut (
    .clk, .rst_n, .nom_rst_n(rst_n), .scan_en(1'b0), .dump_valid, .dump_index, .dump_channel, .dump_data, .threshold,
    .weights_loaded, .nom_rd_en(nom_rd_en_m), .nom_rd_addr(nom_rd_addr_m), .nom_rd_data0, .nom_rd_data1,
    .upd_valid(upd_valid_m), .upd_channel(upd_channel_m), .upd_data(upd_data_m), .bypass_done(bypass_done_m)
  );

  assign outputs_differ = {nom_rd_en_g, nom_rd_addr_g, upd_valid_g, upd_channel_g, upd_data_g, bypass_done_g}
                       != {nom_rd_en_m, nom_rd_addr_m, upd_valid_m, upd_channel_m, upd_data_m, bypass_done_m};
  assign readers_differ = {u_gold.u_d_sum_gate.enable, u_gold.sums_done}
                       != {u_mut.u_d_sum_gate.enable, u_mut.sums_done};
endmodule
