// 24 x 24 signed multiplier of the solver, two register stages
module slc_solver_mult (
  input  logic               clk,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  output logic signed [47:0] product
);

  // Partial products of the low half of b, taken unsigned, and the signed high half
  logic signed [36:0] low_q;
  logic signed [35:0] high_q;

  always_ff @(posedge clk) begin
    low_q <= a * $signed({1'b0, b[11:0]});
    high_q <= a * $signed(b[23:12]);
  end

  always_ff @(posedge clk) begin
    product <= 48'(low_q) + (48'(high_q) <<< 12);
  end

endmodule
