module weight_clamp (
  input  logic signed [18:0] value,
  output logic signed [13:0] clamped,
  output logic               fits_plain,
  output logic               fits_half
);

  // values past 14 bits saturate at shift 2 whether clamped or not
  always_comb begin
    if (value < -19'sd8192) begin
      clamped = -14'sd8192;
    end else if (value > 19'sd8191) begin
      clamped = 14'sd8191;
    end else begin
      clamped = value[13:0];
    end
  end

  assign fits_plain = (value >= -19'sd2048) && (value <= 19'sd2047);
  assign fits_half = (value >= -19'sd4097) && (value <= 19'sd4094);

endmodule
