// Block normalisation of one covariance component to the solver's 24-bit word
module slc_solver_normalise (
  input  logic signed [31:0] value,
  input  logic [4:0]         shift,
  output logic signed [23:0] result
);

  // shift is the bit length of the channel's largest magnitude, 22 plus the block exponent.
  // Below 23 the value moves left exactly, above 22 it is rounded to nearest.
  logic signed [54:0] widened;
  logic signed [54:0] rounding;
  logic signed [54:0] shifted;

  assign widened = {value[31], value, 22'd0};
  assign rounding = shift > 5'd22 ? 55'sd1 <<< (shift - 5'd1) : 55'sd0;
  assign shifted = (widened + rounding) >>> shift;
  assign result = shifted[23:0];

endmodule
