// One MAC column: a complex 8x8 product of the element and one weight each cycle, added
// to the partial sum of its beam. The partial sums of the column's beams (k, k+C, k+2C
// and so on) circulate in a ring one group long, so the sum that comes round to the head
// always belongs to the beam of the product arriving with it. The first product of a
// channel-sample is added to the rounding offset in place of the old sum: the offset
// enters the head of the ring a cycle early, so no selection sits before the adder.
module slc_mac_column
  import slc_pkg::*;
#(
  parameter int GROUPS = BEAMS / MAC_COLUMNS
) (
  input  logic               clk,

  // A cycle ahead of the weight
  input  logic [15:0]        element,

  // Operand stage
  input  logic [15:0]        weight,
  input  logic               load,
  input  logic [6:0]         round_offset,
  output logic signed [21:0] sum_re,
  output logic signed [21:0] sum_im
);

  // Element, one copy a column to keep its fan-out low
  logic [15:0] element_q;

  always_ff @(posedge clk) begin
    element_q <= element;
  end

  // Products
  logic signed [7:0]  element_re;
  logic signed [7:0]  element_im;
  logic signed [7:0]  weight_re;
  logic signed [7:0]  weight_im;
  logic signed [15:0] product_rr;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_ri;
  logic signed [15:0] product_ir;

  assign element_re = element_q[7:0];
  assign element_im = element_q[15:8];
  assign weight_re = weight[7:0];
  assign weight_im = weight[15:8];

  always_ff @(posedge clk) begin
    product_rr <= element_re * weight_re;
    product_ii <= element_im * weight_im;
    product_ri <= element_re * weight_im;
    product_ir <= element_im * weight_re;
  end

  // Accumulation ring, one entry a group
  logic signed [21:0] ring_re [GROUPS];
  logic signed [21:0] ring_im [GROUPS];

  always_ff @(posedge clk) begin
    ring_re[GROUPS-1] <= ring_re[0] + 22'(product_rr) - 22'(product_ii);
    ring_im[GROUPS-1] <= ring_im[0] + 22'(product_ri) + 22'(product_ir);
    for (int g = 1; g < GROUPS - 1; g++) begin
      ring_re[g] <= ring_re[g+1];
      ring_im[g] <= ring_im[g+1];
    end
    ring_re[0] <= load ? 22'(round_offset) : ring_re[1];
    ring_im[0] <= load ? 22'(round_offset) : ring_im[1];
  end

  assign sum_re = ring_re[GROUPS-1];
  assign sum_im = ring_im[GROUPS-1];

endmodule
