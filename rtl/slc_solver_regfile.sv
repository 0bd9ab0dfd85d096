// Working values of the solver in 16 covariance slots, 12 coefficient slots and 4 reciprocals
module slc_solver_regfile (
  input  logic               clk,

  // Read ports
  input  logic [4:0]         a_addr,
  input  logic [3:0]         b_addr,
  output logic signed [23:0] a_data,
  output logic signed [23:0] b_data,

  // Result write
  input  logic               result_write,
  input  logic [4:0]         result_dest,
  input  logic signed [23:0] result,

  // Covariance load, both parts of a word at once
  input  logic               load_write,
  input  logic [3:0]         load_slot,
  input  logic               load_both,
  input  logic signed [23:0] load_re,
  input  logic signed [23:0] load_im,

  // Reciprocal write
  input  logic               recip_write,
  input  logic [1:0]         recip_row,
  input  logic [22:0]        recip_mantissa,
  input  logic [4:0]         recip_shift,
  output logic [3:0][4:0]    shifts
);

  localparam logic signed [23:0] ONE = 24'sd65536;

  logic signed [23:0] x_q [16];
  logic signed [23:0] u_q [12];
  logic [22:0]        m_q [4];
  logic [4:0]         shift_q [4];

  // Even slots hold real parts, odd slots imaginary parts or a diagonal. A load writes a
  // whole word into an even slot and the one above it, or a diagonal alone.
  logic signed [23:0] write_re;
  logic signed [23:0] write_im;
  assign write_re = load_write ? load_re : result;
  assign write_im = load_write ? load_im : result;

  for (genvar slot = 0; slot < 16; slot++) begin : g_x
    logic loaded;
    logic here;
    if (slot % 2 == 1) begin : g_odd
      assign loaded = load_both ? load_slot == 4'(slot - 1) : load_slot == 4'(slot);
    end else begin : g_even
      assign loaded = load_slot == 4'(slot);
    end
    assign here = load_write ? loaded : result_write && result_dest == {1'b0, 4'(slot)};

    always_ff @(posedge clk) begin
      if (here) begin
        x_q[slot] <= slot % 2 == 1 ? write_im : write_re;
      end
    end
  end

  // Coefficient slots
  for (genvar slot = 0; slot < 12; slot++) begin : g_u
    always_ff @(posedge clk) begin
      if (result_write && result_dest == {1'b1, 4'(slot)}) begin
        u_q[slot] <= result;
      end
    end
  end

  // Reciprocals
  for (genvar row = 0; row < 4; row++) begin : g_m
    always_ff @(posedge clk) begin
      if (recip_write && recip_row == 2'(row)) begin
        m_q[row] <= recip_mantissa;
        shift_q[row] <= recip_shift;
      end
    end
    assign shifts[row] = shift_q[row];
  end

  // Operand A reads u at 0 to 11, the reciprocals at 12 to 15 and the constant one at 16
  always_comb begin
    if (a_addr < 5'd12) begin
      a_data = u_q[a_addr[3:0]];
    end else if (a_addr < 5'd16) begin
      a_data = {1'b0, m_q[a_addr[1:0]]};
    end else begin
      a_data = ONE;
    end
  end

  assign b_data = x_q[b_addr];

endmodule
