// Arithmetic of the solver, with the sequencer, the working registers, one 24 x 24 multiplier,
// the accumulator with its rounding shift, and the pivot reciprocal. A term issued in cycle t
// reaches the accumulator at edge t+4. The finished sum is shifted at t+5 and written back,
// saturated to 24 bits, at t+6, so a dependent term can issue six cycles after the last term
// that it waits for. Diagonal results start the reciprocal as they are written.
module slc_solver_engine (
  input  logic               clk,
  input  logic               gclk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               go_factor,
  input  logic               go_pair,
  input  logic [2:0]         coef_shift,
  input  logic [22:0]        threshold,

  input  logic               load_write,
  input  logic [3:0]         load_slot,
  input  logic               load_both,
  input  logic signed [23:0] load_re,
  input  logic signed [23:0] load_im,

  output logic               active,
  output logic               result_valid,
  output logic               result_final,
  output logic [4:0]         result_dest,
  output logic signed [23:0] result_value,
  output logic               saturated,
  output logic               singular
);

  // Sequencer
  logic            issue;
  logic [4:0]      a_addr;
  logic [3:0]      b_addr;
  logic            negate;
  logic            first;
  logic            last;
  logic [4:0]      dest;
  logic [4:0]      shift;
  logic            diagonal_job;
  logic            final_value;
  logic [3:0]      m_valid_q;
  logic [3:0][4:0] shifts;
  logic            written;
  logic [4:0]      written_dest;

  slc_solver_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .go_factor    (go_factor),
    .go_pair      (go_pair),
    .coef_shift   (coef_shift),
    .m_valid      (m_valid_q),
    .shifts       (shifts),
    .written      (written),
    .written_dest (written_dest),
    .active       (active),
    .issue        (issue),
    .a_addr       (a_addr),
    .b_addr       (b_addr),
    .negate       (negate),
    .first        (first),
    .last         (last),
    .dest         (dest),
    .shift        (shift),
    .diagonal     (diagonal_job),
    .final_value  (final_value)
  );

  // Working registers
  logic signed [23:0] a_data;
  logic signed [23:0] b_data;
  logic signed [23:0] result;
  logic               recip_done;
  logic [1:0]         recip_row;
  logic               recip_dropped;
  logic [22:0]        recip_mantissa;
  logic [4:0]         recip_shift;

  slc_solver_regfile u_regfile (
    .clk            (gclk),
    .a_addr         (a_addr),
    .b_addr         (b_addr),
    .a_data         (a_data),
    .b_data         (b_data),
    .result_write   (written),
    .result_dest    (written_dest),
    .result         (result),
    .load_write     (load_write),
    .load_slot      (load_slot),
    .load_both      (load_both),
    .load_re        (load_re),
    .load_im        (load_im),
    .recip_write    (recip_done),
    .recip_row      (recip_row),
    .recip_mantissa (recip_mantissa),
    .recip_shift    (recip_shift),
    .shifts         (shifts)
  );

  // Term control through the pipeline
  typedef struct packed {
    logic       valid;
    logic       negate;
    logic       first;
    logic       last;
    logic [4:0] dest;
    logic [4:0] shift;
    logic       diagonal;
    logic       final_value;
  } term_t;

  term_t operand_q;
  term_t partial_q;
  term_t product_q;
  term_t sum_q;
  term_t shifted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_q <= '0;
      partial_q <= '0;
      product_q <= '0;
      sum_q <= '0;
      shifted_q <= '0;
    end else if (clear) begin
      operand_q <= '0;
      partial_q <= '0;
      product_q <= '0;
      sum_q <= '0;
      shifted_q <= '0;
    end else begin
      operand_q.valid <= issue;
      operand_q.negate <= negate;
      operand_q.first <= first;
      operand_q.last <= last;
      operand_q.dest <= dest;
      operand_q.shift <= shift;
      operand_q.diagonal <= diagonal_job;
      operand_q.final_value <= final_value;
      partial_q <= operand_q;
      product_q <= partial_q;
      sum_q <= product_q;
      sum_q.valid <= product_q.valid && product_q.last;
      shifted_q <= sum_q;
    end
  end

  // Operands and product
  logic signed [23:0] a_q;
  logic signed [23:0] b_q;
  logic signed [47:0] product;

  always_ff @(posedge gclk) begin
    a_q <= a_data;
    b_q <= b_data;
  end

  slc_solver_mult u_mult (
    .clk     (gclk),
    .a       (a_q),
    .b       (b_q),
    .product (product)
  );

  // Accumulator, started with half an LSB of the result so that the shift rounds
  logic signed [49:0] acc_q;
  logic signed [49:0] addend;
  logic signed [49:0] start_value;

  assign addend = product_q.negate ? ~50'(product) : 50'(product);
  assign start_value = product_q.first ? 50'sd1 <<< (product_q.shift - 5'd1) : acc_q;

  always_ff @(posedge gclk) begin
    if (product_q.valid) begin
      acc_q <= start_value + addend + 50'(product_q.negate);
    end
  end

  // Rounding shift, then saturation to 24 bits on write-back
  logic signed [49:0] shifted_sum;
  logic signed [23:0] shifted_low_q;
  logic               overflow_q;
  logic               negative_q;

  assign shifted_sum = acc_q >>> sum_q.shift;

  always_ff @(posedge gclk) begin
    if (sum_q.valid) begin
      shifted_low_q <= shifted_sum[23:0];
      overflow_q <= !(&shifted_sum[49:23] || !(|shifted_sum[49:23]));
      negative_q <= shifted_sum[49];
    end
  end

  always_comb begin
    if (!overflow_q) begin
      result = shifted_low_q;
    end else if (negative_q) begin
      result = 24'sh800000;
    end else begin
      result = 24'sh7FFFFF;
    end
  end

  assign written = shifted_q.valid;
  assign written_dest = shifted_q.dest;

  // Results to the coefficient writer
  logic               result_valid_q;
  logic               result_final_q;
  logic [4:0]         result_dest_q;
  logic signed [23:0] result_value_q;
  logic               saturated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_final_q <= 1'b0;
      result_dest_q <= 5'd0;
      saturated_q <= 1'b0;
    end else begin
      result_valid_q <= written && !clear;
      result_final_q <= shifted_q.final_value;
      result_dest_q <= shifted_q.dest;
      saturated_q <= written && overflow_q && !clear;
    end
  end

  always_ff @(posedge gclk) begin
    if (written) begin
      result_value_q <= result;
    end
  end

  assign result_valid = result_valid_q;
  assign result_final = result_final_q;
  assign result_dest = result_dest_q;
  assign result_value = result_value_q;
  assign saturated = saturated_q;

  // Pivot reciprocal, started by the write of a diagonal, which sits in slots 12 to 15
  logic       diagonal;
  logic [1:0] diagonal_row;
  assign diagonal = written && shifted_q.diagonal;
  assign diagonal_row = written_dest[1:0];

  slc_recip u_recip (
    .clk       (clk),
    .gclk      (gclk),
    .rst_n     (rst_n),
    .clear     (clear),
    .start     (diagonal),
    .start_row (diagonal_row),
    .pivot     (result),
    .threshold (threshold),
    .done      (recip_done),
    .row       (recip_row),
    .dropped   (recip_dropped),
    .mantissa  (recip_mantissa),
    .shift     (recip_shift)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid_q <= 4'd0;
    end else if (clear || go_factor) begin
      m_valid_q <= 4'd0;
    end else if (recip_done) begin
      m_valid_q[recip_row] <= 1'b1;
    end
  end

  assign singular = recip_done && recip_dropped;

endmodule
