module weight_round (
  input  logic signed [13:0] value,
  input  logic        [1:0]  shift,
  output logic signed [11:0] weight
);

  logic signed [11:0] half;
  logic signed [11:0] quarter;

  assign half = value[12:1] + 12'(value[0]);
  assign quarter = value[13:2] + 12'(value[1]);

  // only values from 8190 up round past 2047 at shift 2
  always_comb begin
    case (shift)
      2'd0: weight = value[11:0];
      2'd1: weight = half;
      default: begin
        if (value[13:2] == 12'sd2047 && value[1]) begin
          weight = 12'sd2047;
        end else begin
          weight = quarter;
        end
      end
    endcase
  end

endmodule
