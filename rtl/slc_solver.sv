// Coefficient solver of crinum-slc, shared by the four partitions.
// For each channel in turn it reads the 42 covariance words once to find a block exponent,
// then reads R, and after R is factored the science columns two at a time, normalised to
// 24 bits, into the engine's 16 working slots. The coefficients leave as they are formed,
// and the channel's bank flag is set after its 32nd write.
module slc_solver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             bank,
  input  logic             abort,
  input  logic [23:0]      floor,
  input  logic [2:0]       coef_shift,

  output logic [3:0]       slv_rd_req,
  output logic             slv_rd_bank,
  output logic [8:0]       slv_rd_addr,
  input  logic [3:0]       slv_rd_valid,
  input  logic [3:0][63:0] slv_rd_data,

  output logic [3:0]       slv_wr_en,
  output logic [8:0]       slv_wr_addr,
  output logic [31:0]      slv_wr_data,

  output logic             flag_set,
  output logic             flag_bank,
  output logic [4:0]       flag_channel,
  output logic             solving,
  output logic             singular,
  output logic             saturated,
  output logic [31:0]      solve_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    READ_EXPONENT,
    WAIT_EXPONENT,
    BIT_LENGTH,
    THRESHOLD,
    READ_FACTOR,
    WAIT_FACTOR,
    SOLVE_FACTOR,
    READ_PAIR,
    WAIT_PAIR,
    SOLVE_PAIR,
    FINISH
  } state_t;

  localparam logic [5:0] LAST_WORD = 6'd41;
  localparam logic [5:0] LAST_R_WORD = 6'd9;
  localparam logic [5:0] FIRST_P_WORD = 6'd10;
  localparam logic [5:0] LAST_P_WORD = 6'd17;

  state_t      state_q;
  logic        solving_q;
  logic        bank_q;
  logic [23:0] floor_q;
  logic [2:0]  coef_shift_q;
  logic [4:0]  channel_q;
  logic [1:0]  pair_q;
  logic [5:0]  request_q;
  logic [5:0]  return_q;

  logic        restart;
  logic        stop;
  assign restart = start && !abort;
  assign stop = abort || restart;

  // Datapath clock runs while a solve is in progress
  logic gclk;

  slc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (solving_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Word address of request or return index n, R words first and then P(a, s) of the pair
  function automatic logic [5:0] word_of(input state_t state, input logic [5:0] n, input logic [1:0] pair);
    logic [2:0] q;
    q = 3'(n - FIRST_P_WORD);
    if (state == READ_EXPONENT || n < FIRST_P_WORD) begin
      word_of = n;
    end else begin
      word_of = FIRST_P_WORD + {1'b0, q[1:0], 3'd0} + {3'd0, pair, q[2]};
    end
  endfunction

  // Covariance reads
  logic                request;
  logic signed [31:0]  word_re;
  logic signed [31:0]  word_im;
  logic                word_valid;

  assign request = state_q == READ_EXPONENT || state_q == READ_FACTOR || state_q == READ_PAIR;

  slc_solver_link u_link (
    .clk               (clk),
    .gclk              (gclk),
    .rst_n             (rst_n),
    .abort             (stop),
    .request           (request),
    .request_partition (channel_q[1:0]),
    .request_addr      ({channel_q[4:2], word_of(state_q, request_q, pair_q)}),
    .bank              (bank_q),
    .slv_rd_req        (slv_rd_req),
    .slv_rd_bank       (slv_rd_bank),
    .slv_rd_addr       (slv_rd_addr),
    .slv_rd_valid      (slv_rd_valid),
    .slv_rd_data       (slv_rd_data),
    .word_valid        (word_valid),
    .word_re           (word_re),
    .word_im           (word_im)
  );

  // Block exponent from the largest magnitude, without the diagonal's imaginary parts
  logic        diagonal_word;
  logic [30:0] magnitude;
  logic [30:0] magnitudes_q;
  logic [4:0]  bit_length;
  logic [4:0]  norm_shift_q;
  logic [45:0] floor_shifted;
  logic [22:0] threshold_q;
  logic        exponent_pass;

  assign exponent_pass = state_q == READ_EXPONENT || state_q == WAIT_EXPONENT;
  assign diagonal_word = return_q == 6'd0 || return_q == 6'd4 || return_q == 6'd7 || return_q == 6'd9;
  assign magnitude = (word_re[30:0] ^ {31{word_re[31]}}) | (diagonal_word ? 31'd0 : word_im[30:0] ^ {31{word_im[31]}});

  always_comb begin
    bit_length = 5'd0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (magnitudes_q[bit_index]) begin
        bit_length = 5'(bit_index + 1);
      end
    end
  end

  assign floor_shifted = {floor_q, 22'd0} >> norm_shift_q;

  always_ff @(posedge gclk) begin
    if (exponent_pass && word_valid) begin
      magnitudes_q <= (return_q == 6'd0 ? 31'd0 : magnitudes_q) | magnitude;
    end
    if (state_q == BIT_LENGTH) begin
      norm_shift_q <= bit_length;
    end
    if (state_q == THRESHOLD) begin
      threshold_q <= |floor_shifted[45:23] ? 23'h7FFFFF : floor_shifted[22:0];
    end
  end

  // Normalised words into the engine
  logic signed [23:0] norm_re;
  logic signed [23:0] norm_im;
  logic signed [23:0] load_re_q;
  logic signed [23:0] load_im_q;
  logic               load_write_q;
  logic [3:0]         load_slot_q;
  logic               load_both_q;
  logic               load_last_q;
  logic [3:0]         load_slot;
  logic [2:0]         load_p;

  slc_solver_normalise u_normalise_re (
    .value  (word_re),
    .shift  (norm_shift_q),
    .result (norm_re)
  );

  slc_solver_normalise u_normalise_im (
    .value  (word_im),
    .shift  (norm_shift_q),
    .result (norm_im)
  );

  assign load_p = 3'(return_q - FIRST_P_WORD);

  // R words go to the slots of the upper triangle, the diagonal to slots 12 to 15
  always_comb begin
    case (return_q)
      6'd0:    load_slot = 4'd12;
      6'd1:    load_slot = 4'd0;
      6'd2:    load_slot = 4'd2;
      6'd3:    load_slot = 4'd4;
      6'd4:    load_slot = 4'd13;
      6'd5:    load_slot = 4'd6;
      6'd6:    load_slot = 4'd8;
      6'd7:    load_slot = 4'd14;
      6'd8:    load_slot = 4'd10;
      6'd9:    load_slot = 4'd15;
      default: load_slot = {load_p[2], load_p[1:0], 1'b0};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write_q <= 1'b0;
      load_slot_q <= 4'd0;
      load_both_q <= 1'b0;
      load_last_q <= 1'b0;
    end else begin
      load_write_q <= word_valid && !exponent_pass && !stop;
      load_slot_q <= load_slot;
      load_both_q <= !diagonal_word;
      load_last_q <= return_q == LAST_R_WORD || return_q == LAST_P_WORD;
    end
  end

  always_ff @(posedge gclk) begin
    load_re_q <= norm_re;
    load_im_q <= diagonal_word ? norm_re : norm_im;
  end

  // Engine
  logic               go_factor;
  logic               go_pair;
  logic               engine_active;
  logic               result_valid;
  logic               result_final;
  logic [4:0]         result_dest;
  logic signed [23:0] result_value;
  logic               engine_saturated;
  logic               engine_singular;

  assign go_factor = state_q == WAIT_FACTOR && load_write_q && load_last_q;
  assign go_pair = state_q == WAIT_PAIR && load_write_q && load_last_q;

  slc_solver_engine u_engine (
    .clk          (clk),
    .gclk         (gclk),
    .rst_n        (rst_n),
    .clear        (stop),
    .go_factor    (go_factor),
    .go_pair      (go_pair),
    .coef_shift   (coef_shift_q),
    .threshold    (threshold_q),
    .load_write   (load_write_q),
    .load_slot    (load_slot_q),
    .load_both    (load_both_q),
    .load_re      (load_re_q),
    .load_im      (load_im_q),
    .active       (engine_active),
    .result_valid (result_valid),
    .result_final (result_final),
    .result_dest  (result_dest),
    .result_value (result_value),
    .saturated    (engine_saturated),
    .singular     (engine_singular)
  );

  // Coefficients, rounded off their 8 guard bits and saturated to 16 bits
  logic signed [24:0] coef_rounded;
  logic signed [15:0] coef;
  logic               coef_clipped;
  logic signed [15:0] coef_re_q;
  logic [4:0]         coef_count_q;
  logic               last_write_q;
  logic               coef_write;

  assign coef_rounded = (25'(result_value) + 25'sd128) >>> 8;
  assign coef_clipped = coef_rounded[16:15] == 2'b01 || coef_rounded[16:15] == 2'b10;
  assign coef = !coef_clipped ? coef_rounded[15:0] : coef_rounded[16] ? 16'sh8000 : 16'sh7FFF;
  assign coef_write = result_valid && result_final && result_dest[0] && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re_q <= 16'sd0;
      slv_wr_en <= 4'd0;
      slv_wr_addr <= 9'd0;
      slv_wr_data <= 32'd0;
      coef_count_q <= 5'd0;
      last_write_q <= 1'b0;
    end else begin
      slv_wr_en <= 4'd0;
      last_write_q <= 1'b0;
      if (stop) begin
        coef_count_q <= 5'd0;
      end else if (result_valid && result_final && !result_dest[0]) begin
        coef_re_q <= coef;
      end else if (coef_write) begin
        // Within a pair the writes come in the order of aux beams 3, 2, 1, 0
        slv_wr_en[channel_q[1:0]] <= 1'b1;
        slv_wr_addr <= {bank_q, channel_q[4:2], coef_count_q[4:3], result_dest[3], result_dest[2:1]};
        slv_wr_data <= {coef, coef_re_q};
        coef_count_q <= coef_count_q + 5'd1;
        last_write_q <= coef_count_q == 5'd31;
      end
    end
  end

  // Channel flags, reported with the channel's flag pulse
  logic channel_singular_q;
  logic channel_saturated_q;
  logic channel_start;

  assign channel_start = stop || state_q == IDLE || (state_q == FINISH && last_write_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_singular_q <= 1'b0;
      channel_saturated_q <= 1'b0;
    end else if (channel_start) begin
      channel_singular_q <= 1'b0;
      channel_saturated_q <= 1'b0;
    end else begin
      if (engine_singular) begin
        channel_singular_q <= 1'b1;
      end
      if (engine_saturated || (result_valid && result_final && coef_clipped)) begin
        channel_saturated_q <= 1'b1;
      end
    end
  end

  // Solve counter, n in the n-th cycle after the start pulse
  logic [15:0] cycle_q;
  logic [15:0] solve_cycles_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 16'd0;
      solve_cycles_q <= 16'd0;
    end else begin
      if (restart) begin
        cycle_q <= 16'd1;
      end else if (solving_q && cycle_q != 16'hFFFF) begin
        cycle_q <= cycle_q + 16'd1;
      end
      if (coef_write && coef_count_q == 5'd31 && channel_q == 5'd31) begin
        solve_cycles_q <= (cycle_q == 16'hFFFF) ? 16'hFFFF : cycle_q + 16'd1;
      end
    end
  end

  assign solve_cycles = {16'd0, solve_cycles_q};

  // Channel sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      solving_q <= 1'b0;
      bank_q <= 1'b0;
      channel_q <= 5'd0;
      pair_q <= 2'd0;
      request_q <= 6'd0;
      return_q <= 6'd0;
      flag_set <= 1'b0;
      flag_bank <= 1'b0;
      flag_channel <= 5'd0;
      singular <= 1'b0;
      saturated <= 1'b0;
    end else begin
      flag_set <= 1'b0;
      singular <= 1'b0;
      saturated <= 1'b0;

      if (request) begin
        request_q <= request_q + 6'd1;
      end
      if (word_valid) begin
        return_q <= return_q + 6'd1;
      end

      if (abort) begin
        state_q <= IDLE;
        solving_q <= 1'b0;
      end else if (restart) begin
        state_q <= READ_EXPONENT;
        solving_q <= 1'b1;
        bank_q <= bank;
        channel_q <= 5'd0;
        pair_q <= 2'd0;
        request_q <= 6'd0;
        return_q <= 6'd0;
      end else begin
        case (state_q)
          READ_EXPONENT: begin
            if (request_q == LAST_WORD) begin
              state_q <= WAIT_EXPONENT;
            end
          end
          WAIT_EXPONENT: begin
            if (word_valid && return_q == LAST_WORD) begin
              state_q <= BIT_LENGTH;
            end
          end
          BIT_LENGTH: begin
            state_q <= THRESHOLD;
          end
          THRESHOLD: begin
            state_q <= READ_FACTOR;
            request_q <= 6'd0;
            return_q <= 6'd0;
          end
          READ_FACTOR: begin
            if (request_q == LAST_R_WORD) begin
              state_q <= WAIT_FACTOR;
            end
          end
          WAIT_FACTOR: begin
            if (go_factor) begin
              state_q <= SOLVE_FACTOR;
            end
          end
          SOLVE_FACTOR: begin
            // The science columns overwrite R, so they are read once every factor job has issued
            if (!engine_active) begin
              state_q <= READ_PAIR;
              request_q <= FIRST_P_WORD;
              return_q <= FIRST_P_WORD;
            end
          end
          READ_PAIR: begin
            if (request_q == LAST_P_WORD) begin
              state_q <= WAIT_PAIR;
            end
          end
          WAIT_PAIR: begin
            if (go_pair) begin
              state_q <= SOLVE_PAIR;
            end
          end
          SOLVE_PAIR: begin
            if (!engine_active) begin
              if (pair_q == 2'd3) begin
                state_q <= FINISH;
              end else begin
                state_q <= READ_PAIR;
                pair_q <= pair_q + 2'd1;
                request_q <= FIRST_P_WORD;
                return_q <= FIRST_P_WORD;
              end
            end
          end
          FINISH: begin
            if (last_write_q) begin
              flag_set <= 1'b1;
              flag_bank <= bank_q;
              flag_channel <= channel_q;
              singular <= channel_singular_q;
              saturated <= channel_saturated_q;
              pair_q <= 2'd0;
              request_q <= 6'd0;
              return_q <= 6'd0;
              if (channel_q == 5'd31) begin
                state_q <= IDLE;
                solving_q <= 1'b0;
              end else begin
                state_q <= READ_EXPONENT;
                channel_q <= channel_q + 5'd1;
              end
            end
          end
          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end
  end

  // Settings held for the whole solve
  always_ff @(posedge clk) begin
    if (restart) begin
      floor_q <= floor;
      coef_shift_q <= coef_shift;
    end
  end

  assign solving = solving_q;

endmodule
