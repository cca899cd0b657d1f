// A behavioural model of the kit's gating cell sg13g2_slgcp_1, for the open-tool proofs of the engine
// (make prove-tag-for-d) only: a latch that is open while CLK is low and holds GATE or SCE, and an AND
// with CLK. Written for the proofs from the cell's function; it is no copy of the kit's model, and
// neither synthesis nor the bench reads it.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
