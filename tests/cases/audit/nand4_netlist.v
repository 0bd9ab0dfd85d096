// Deliberate bad input: sg13g2_nand4_1 is not on the approved list, so the cell audit must fail on u_bad
module audit_nand4 (
  input  wire clk,
  input  wire rst_n,
  input  wire [3:0] a,
  output wire q
);

  wire all_high_n;
  wire all_high;

  sg13g2_nand4_1 u_bad (
    .A(a[0]),
    .B(a[1]),
    .C(a[2]),
    .D(a[3]),
    .Y(all_high_n)
  );

  sg13g2_inv_2 u_invert (
    .A(all_high_n),
    .Y(all_high)
  );

  sg13g2_dfrbpq_1 u_flop (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(all_high),
    .Q(q)
  );

endmodule
