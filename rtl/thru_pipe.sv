module thru_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [144:0] thru_in,
  output logic [144:0] thru_out
);

  logic [144:0] stage_west;
  logic [144:0] stage_centre;
  logic [144:0] stage_east;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_west <= '0;
      stage_centre <= '0;
      stage_east <= '0;
    end else begin
      stage_west <= thru_in;
      stage_centre <= stage_west;
      stage_east <= stage_centre;
    end
  end

  assign thru_out = stage_east;

endmodule
