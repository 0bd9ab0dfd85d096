// Clock gate cell of the kit, from its Liberty statetable and GCLK function

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic int_gate;

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      int_gate = GATE | SCE;
  end

  assign GCLK = CLK & int_gate;

endmodule
