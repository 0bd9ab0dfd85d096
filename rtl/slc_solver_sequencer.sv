// Issue order of the solver's multiply-accumulate terms.
// A job forms one real value as a sum of products, one term a cycle. The factor list walks
// the pivot rows of R (forward jobs, then scale jobs that make the coefficients u), and the
// pair list solves two science beams (forward, scale, back substitution) in the same 16 slots.
// A term waits while an operand is still being computed, which the busy bits and the
// reciprocal flags tell.
module slc_solver_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            go_factor,
  input  logic            go_pair,
  input  logic [2:0]      coef_shift,
  input  logic [3:0]      m_valid,
  input  logic [3:0][4:0] shifts,
  input  logic            written,
  input  logic [4:0]      written_dest,
  output logic            active,
  output logic            issue,
  output logic [4:0]      a_addr,
  output logic [3:0]      b_addr,
  output logic            negate,
  output logic            first,
  output logic            last,
  output logic [4:0]      dest,
  output logic [4:0]      shift,
  output logic            diagonal,
  output logic            final_value
);

  typedef enum logic [1:0] {FORWARD, SCALE, BACK} kind_t;

  localparam logic [4:0] A_ONE = 5'd16;

  logic       active_q;
  logic       pair_q;
  kind_t      kind_q;
  logic [1:0] row_q;
  logic [1:0] column_q;
  logic       part_q;
  logic [2:0] term_q;

  logic [15:0] busy_x_q;
  logic [11:0] busy_u_q;

  // Slot of X(i, j), in the upper triangle of R while factoring and the two science columns after
  function automatic logic [3:0] x_slot(input logic pair, input logic [1:0] i, input logic [1:0] j,
                                        input logic part);
    logic [3:0] base;
    if (pair) begin
      x_slot = {j[0], i, part};
    end else begin
      case ({i, j})
        4'b0001: base = 4'd0;
        4'b0010: base = 4'd2;
        4'b0011: base = 4'd4;
        4'b0110: base = 4'd6;
        4'b0111: base = 4'd8;
        4'b1011: base = 4'd10;
        default: base = {2'b11, i};
      endcase
      x_slot = base + 4'(part);
    end
  endfunction

  // Slot of u(i, j), i < j
  function automatic logic [3:0] u_slot(input logic [1:0] i, input logic [1:0] j, input logic part);
    logic [3:0] base;
    case ({i, j})
      4'b0001: base = 4'd0;
      4'b0010: base = 4'd2;
      4'b0011: base = 4'd4;
      4'b0110: base = 4'd6;
      4'b0111: base = 4'd8;
      default: base = 4'd10;
    endcase
    u_slot = base + 4'(part);
  endfunction

  // Term operands
  logic [2:0] term_before;
  logic [1:0] k;
  logic       half;
  logic [1:0] back_row;
  logic [2:0] last_term;

  assign term_before = term_q - 3'd1;
  assign k = term_before[2:1];
  assign half = term_before[0];
  assign back_row = 2'd3 - k;

  always_comb begin
    case (kind_q)
      FORWARD: last_term = {row_q, 1'b0};
      BACK:    last_term = {2'd3 - row_q, 1'b0};
      default: last_term = 3'd0;
    endcase
  end

  always_comb begin
    a_addr = A_ONE;
    b_addr = x_slot(pair_q, row_q, column_q, part_q);
    negate = 1'b0;
    if (kind_q == SCALE) begin
      a_addr = 5'd12 + 5'(row_q);
    end else if (term_q != 3'd0) begin
      if (kind_q == FORWARD) begin
        a_addr = {1'b0, u_slot(k, row_q, half)};
        b_addr = x_slot(pair_q, k, column_q, part_q ^ half);
        negate = half ? !part_q : 1'b1;
      end else begin
        a_addr = {1'b0, u_slot(row_q, back_row, half)};
        b_addr = x_slot(1'b1, back_row, column_q, part_q ^ half);
        negate = half ? part_q : 1'b1;
      end
    end
  end

  always_comb begin
    if (kind_q == SCALE && !pair_q) begin
      dest = {1'b1, u_slot(row_q, column_q, part_q)};
    end else begin
      dest = {1'b0, x_slot(pair_q, row_q, column_q, part_q)};
    end
  end

  // Result shift, 16 for sums with u and the reciprocal's own shift for scale jobs
  always_comb begin
    if (kind_q != SCALE) begin
      shift = 5'd16;
    end else if (pair_q) begin
      shift = 5'd24 + 5'(coef_shift) - shifts[row_q];
    end else begin
      shift = 5'd29 - shifts[row_q];
    end
  end

  assign diagonal = !pair_q && kind_q == FORWARD && column_q == row_q;
  assign final_value = pair_q && (kind_q == BACK || (kind_q == SCALE && row_q == 2'd3));
  assign first = term_q == 3'd0;
  assign last = term_q == last_term;

  // Hazards
  logic a_busy;
  logic b_busy;
  always_comb begin
    if (a_addr < 5'd12) begin
      a_busy = busy_u_q[a_addr[3:0]];
    end else if (a_addr < 5'd16) begin
      a_busy = !m_valid[a_addr[1:0]];
    end else begin
      a_busy = 1'b0;
    end
  end
  assign b_busy = busy_x_q[b_addr];
  assign issue = active_q && !a_busy && !b_busy;
  assign active = active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_x_q <= '0;
      busy_u_q <= '0;
    end else if (clear) begin
      busy_x_q <= '0;
      busy_u_q <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (issue && first && dest == {1'b0, 4'(slot)}) begin
          busy_x_q[slot] <= 1'b1;
        end else if (written && written_dest == {1'b0, 4'(slot)}) begin
          busy_x_q[slot] <= 1'b0;
        end
      end
      for (int slot = 0; slot < 12; slot++) begin
        if (issue && first && dest == {1'b1, 4'(slot)}) begin
          busy_u_q[slot] <= 1'b1;
        end else if (written && written_dest == {1'b1, 4'(slot)}) begin
          busy_u_q[slot] <= 1'b0;
        end
      end
    end
  end

  // Job order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pair_q <= 1'b0;
      kind_q <= FORWARD;
      row_q <= 2'd0;
      column_q <= 2'd0;
      part_q <= 1'b0;
      term_q <= 3'd0;
    end else if (clear) begin
      active_q <= 1'b0;
    end else if (go_factor || go_pair) begin
      active_q <= 1'b1;
      pair_q <= go_pair;
      kind_q <= FORWARD;
      row_q <= go_pair ? 2'd1 : 2'd0;
      column_q <= 2'd0;
      part_q <= 1'b0;
      term_q <= 3'd0;
    end else if (issue && !last) begin
      term_q <= term_q + 3'd1;
    end else if (issue) begin
      term_q <= 3'd0;
      if (!pair_q) begin
        // Factor list
        if (kind_q == FORWARD && column_q == row_q) begin
          if (row_q == 2'd0) begin
            kind_q <= SCALE;
            column_q <= 2'd1;
          end else if (row_q == 2'd3) begin
            active_q <= 1'b0;
          end else begin
            column_q <= row_q + 2'd1;
          end
        end else if (!part_q) begin
          part_q <= 1'b1;
        end else begin
          part_q <= 1'b0;
          if (column_q != 2'd3) begin
            column_q <= column_q + 2'd1;
          end else if (kind_q == FORWARD) begin
            kind_q <= SCALE;
            column_q <= row_q + 2'd1;
          end else begin
            kind_q <= FORWARD;
            row_q <= row_q + 2'd1;
            column_q <= row_q + 2'd1;
          end
        end
      end else begin
        // Pair list in lanes A re, A im, B re, B im
        part_q <= !part_q;
        if (part_q) begin
          column_q[0] <= !column_q[0];
        end
        if (part_q && column_q[0]) begin
          case (kind_q)
            FORWARD: begin
              if (row_q == 2'd3) begin
                kind_q <= SCALE;
              end else begin
                row_q <= row_q + 2'd1;
              end
            end
            SCALE: begin
              if (row_q == 2'd0) begin
                kind_q <= BACK;
                row_q <= 2'd2;
              end else begin
                row_q <= row_q - 2'd1;
              end
            end
            default: begin
              if (row_q == 2'd0) begin
                active_q <= 1'b0;
              end else begin
                row_q <= row_q - 2'd1;
              end
            end
          endcase
        end
      end
    end
  end

endmodule
