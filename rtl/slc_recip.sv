// Reciprocal of a solver pivot, one quotient bit a cycle.
// The pivot is shifted left until bit 22 is set, and the quotient of 2^45 - 1 by the shifted
// pivot is formed in 23 restoring steps, so 1/pivot = mantissa * 2^(shift - 45). A pivot at or
// below the threshold is dropped at once with a zero mantissa.
module slc_recip (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [1:0]  start_row,
  input  logic [23:0] pivot,
  input  logic [22:0] threshold,
  output logic        done,
  output logic [1:0]  row,
  output logic        dropped,
  output logic [22:0] mantissa,
  output logic [4:0]  shift
);

  typedef enum logic [1:0] {IDLE, NORMALISE, DIVIDE, FINISH} state_t;

  state_t      state_q;
  logic [4:0]  count_q;
  logic [23:0] pivot_q;
  logic [22:0] divisor_q;
  logic [22:0] remainder_q;
  logic [22:0] quotient_q;
  logic        dropped_q;
  logic [4:0]  shift_q;
  logic [1:0]  row_q;

  // Leading zeros of a positive pivot below 2^23
  logic [4:0] leading;
  always_comb begin
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (pivot_q[bit_index]) begin
        leading = 5'(22 - bit_index);
      end
    end
  end

  logic below_floor;
  assign below_floor = pivot_q[23] || (pivot_q[22:0] <= threshold);

  // One restoring step
  logic [23:0] trial;
  logic [24:0] difference;
  logic        fits;
  assign trial = {remainder_q, 1'b1};
  assign difference = {1'b0, trial} - {2'b00, divisor_q};
  assign fits = !difference[24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= 5'd0;
      row_q <= 2'd0;
    end else if (clear) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= NORMALISE;
            row_q <= start_row;
          end
        end
        NORMALISE: begin
          count_q <= 5'd22;
          state_q <= below_floor ? FINISH : DIVIDE;
        end
        DIVIDE: begin
          count_q <= count_q - 5'd1;
          if (count_q == 5'd0) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == IDLE) begin
      pivot_q <= pivot;
    end
    if (state_q == NORMALISE) begin
      dropped_q <= below_floor;
      shift_q <= below_floor ? 5'd0 : leading;
      divisor_q <= pivot_q[22:0] << leading;
      remainder_q <= 23'h3FFFFF;
      quotient_q <= 23'd0;
    end
    if (state_q == DIVIDE) begin
      remainder_q <= fits ? difference[22:0] : trial[22:0];
      quotient_q <= {quotient_q[21:0], fits};
    end
  end

  assign done = state_q == FINISH;
  assign row = row_q;
  assign dropped = dropped_q;
  assign mantissa = dropped_q ? 23'd0 : quotient_q;
  assign shift = shift_q;

endmodule
