// Sidelobe canceller: y_s = b_s - sum_a conj(c_sa) b_a, one complex multiply-accumulate a cycle
//
// After the beam register loads, 32 steps (science s, auxiliary a) read their coefficients from
// port B of the coefficient SRAM in the bank of the sample's tag, multiply them with the
// auxiliary beams and accumulate the four terms of each science beam onto b_s << F. Each
// science beam is then rounded and saturated to 8 bits and handed on, one every four cycles.
// Port A takes solver writes first and register accesses in the other cycles.
// COEF_SHIFT and OUT_SHIFT come with the beam register, as the beamformer took them at the
// channel-sample's first beat, and are held with its tags, so that every beam of one
// channel-sample is formed with one CFG.
module slc_canceller
  import slc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Beam register
  input  logic               br_valid,
  input  logic [2:0]         br_channel,
  input  logic               br_bank,
  input  logic               br_cancel,
  input  logic [2:0]         br_coef_shift,
  input  logic [3:0]         br_out_shift,
  input  logic signed [15:0] br_re [BEAMS],
  input  logic signed [15:0] br_im [BEAMS],

  // Solver writes, from the partition input register
  input  logic               slv_wr_en,
  input  logic [8:0]         slv_wr_addr,
  input  logic [31:0]        slv_wr_data,

  // Register accesses
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [8:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_grant,
  output logic               reg_done,
  output logic [31:0]        reg_rdata,

  // Output beams, science beam index and 8+8 bits
  output logic               result_valid,
  output logic [2:0]         result_index,
  output logic [15:0]        result_data,

  output logic               busy,
  output logic               clipped
);

  // Sample tags and settings, held until the next br_valid, which comes at least 64 cycles
  // later, after the last beam of this channel-sample has left (37 cycles)
  logic [2:0] tag_channel;
  logic       tag_bank;
  logic       tag_cancel;
  logic [2:0] tag_coef_shift;
  logic [3:0] tag_out_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_channel <= '0;
      tag_bank <= 1'b0;
      tag_cancel <= 1'b0;
      tag_coef_shift <= '0;
      tag_out_shift <= '0;
    end else if (br_valid) begin
      tag_channel <= br_channel;
      tag_bank <= br_bank;
      tag_cancel <= br_cancel;
      tag_coef_shift <= br_coef_shift;
      tag_out_shift <= br_out_shift;
    end
  end

  // Number formats: F fraction bits, n = F + OUT_SHIFT output point
  logic [3:0] fraction;
  logic [4:0] out_point;

  always_ff @(posedge clk) begin
    fraction <= 4'd13 - 4'(tag_coef_shift);
    out_point <= 5'd13 - 5'(tag_coef_shift) + 5'(tag_out_shift);
  end

  // Steps: science s = step[4:2], auxiliary a = step[1:0]
  logic       step_valid;
  logic [4:0] step;
  logic       next_valid;
  logic [4:0] next_step;
  logic       next_read;
  logic [8:0] next_addr;

  always_comb begin
    next_valid = step_valid & (step != 5'd31);
    next_step = step + 5'd1;
    next_read = next_valid & tag_cancel;
    next_addr = {tag_bank, tag_channel, next_step};
    if (br_valid) begin
      next_valid = 1'b1;
      next_step = 5'd0;
      next_read = br_cancel;
      next_addr = {br_bank, br_channel, 5'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step <= '0;
    end else begin
      step_valid <= next_valid;
      step <= next_step;
    end
  end

  // Port A: solver writes first
  logic        a_next_en;
  logic        a_next_we;
  logic [8:0]  a_next_addr;
  logic [31:0] a_next_wdata;

  assign reg_grant = reg_req & ~slv_wr_en;
  assign a_next_en = slv_wr_en | reg_req;
  assign a_next_we = slv_wr_en | reg_we;
  assign a_next_addr = slv_wr_en ? slv_wr_addr : reg_addr;
  assign a_next_wdata = slv_wr_en ? slv_wr_data : reg_wdata;

  // A port-A write never meets a port-B read of its word: the read is dropped and the written
  // word is forwarded to the operand stage instead.
  logic conflict;

  assign conflict = a_next_en & a_next_we & next_read & (a_next_addr == next_addr);

  // SRAM inputs; the enables clear synchronously so that a reset never moves them
  logic        a_en;
  logic        a_we;
  logic [8:0]  a_addr;
  logic [31:0] a_wdata;
  logic        b_en;
  logic [8:0]  b_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_en <= 1'b0;
      b_en <= 1'b0;
    end else begin
      a_en <= a_next_en;
      b_en <= next_read & ~conflict;
    end
  end

  always_ff @(posedge clk) begin
    a_we <= a_next_we;
    a_addr <= a_next_addr;
    a_wdata <= a_next_wdata;
    b_addr <= next_addr;
  end

  logic [31:0] a_rdata;
  logic [31:0] b_rdata;

  slc_sram_tp_512x32 u_coefficients (
    .clk(clk),
    .scan_en(scan_en),
    .a_en(a_en),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .a_rdata(a_rdata),
    .b_en(b_en),
    .b_addr(b_addr),
    .b_rdata(b_rdata)
  );

  // Read data goes straight into the capture registers
  logic [31:0] a_capture;
  logic [31:0] b_capture;

  always_ff @(posedge clk) begin
    a_capture <= a_rdata;
    b_capture <= b_rdata;
  end

  // Register access return: request, SRAM cycle, capture
  logic [2:0] reg_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending <= '0;
    end else begin
      reg_pending <= {reg_pending[1:0], reg_grant};
    end
  end

  assign reg_done = reg_pending[2];
  assign reg_rdata = a_capture;

  // Forwarded words, aligned with the port-B capture
  logic        forward_0;
  logic        forward_1;
  logic        forward_2;
  logic [31:0] forward_data_1;
  logic [31:0] forward_data_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_0 <= 1'b0;
      forward_1 <= 1'b0;
      forward_2 <= 1'b0;
    end else begin
      forward_0 <= conflict;
      forward_1 <= forward_0;
      forward_2 <= forward_1;
    end
  end

  always_ff @(posedge clk) begin
    forward_data_1 <= a_wdata;
    forward_data_2 <= forward_data_1;
  end

  // Step pipeline: 1 SRAM cycle, 2 capture, 3 operands, 4 products, 5 accumulator
  logic [5:1] stage_valid;
  logic [4:0] stage_step [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_step[1] <= step;
    for (int i = 2; i <= 5; i++) begin
      stage_step[i] <= stage_step[i - 1];
    end
  end

  // Stage 3: coefficient (zero when the sample is not cancelled), auxiliary beam, the sums that
  // the three-product form of conj(c) b needs, and the science beam with the output rounding
  // step 2^(OUT_SHIFT-1) added
  logic [31:0]        coefficient;
  logic signed [15:0] cancel_re;
  logic signed [15:0] cancel_im;
  logic signed [15:0] pick_re;
  logic signed [15:0] pick_im;
  logic signed [15:0] coef_re;
  logic signed [16:0] coef_sum;
  logic signed [16:0] coef_difference;
  logic signed [15:0] aux_re;
  logic signed [15:0] aux_im;
  logic signed [16:0] aux_sum;
  logic signed [16:0] round_step;
  logic signed [16:0] science_re;
  logic signed [16:0] science_im;

  assign coefficient = forward_2 ? forward_data_2 : b_capture;
  assign cancel_re = tag_cancel ? coefficient[15:0] : 16'd0;
  assign cancel_im = tag_cancel ? coefficient[31:16] : 16'd0;
  assign pick_re = br_re[4'd8 + 4'(stage_step[2][1:0])];
  assign pick_im = br_im[4'd8 + 4'(stage_step[2][1:0])];
  assign round_step = (tag_out_shift == 4'd0) ? 17'sd0 : (17'sd1 <<< (tag_out_shift - 4'd1));

  always_ff @(posedge clk) begin
    coef_re <= cancel_re;
    coef_sum <= 17'(cancel_re) + 17'(cancel_im);
    coef_difference <= 17'(cancel_im) - 17'(cancel_re);
    aux_re <= pick_re;
    aux_im <= pick_im;
    aux_sum <= 17'(pick_re) + 17'(pick_im);
  end

  always_ff @(posedge clk) begin
    if (stage_step[2][1:0] == 2'd0) begin
      science_re <= 17'(br_re[4'(stage_step[2][4:2])]) + round_step;
      science_im <= 17'(br_im[4'(stage_step[2][4:2])]) + round_step;
    end
  end

  // Stage 4: conj(c) b with three products, k1 = cr (br + bi), k2 = br (cr + ci) and
  // k3 = bi (ci - cr), so that re = k1 + k3 and im = k1 - k2
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;

  always_ff @(posedge clk) begin
    k1 <= coef_re * aux_sum;
    k2 <= aux_re * coef_sum;
    k3 <= aux_im * coef_difference;
  end

  // Accumulator start, (b_s << F) + 2^(n-1) written as (b_s + 2^(OUT_SHIFT-1)) << F, or with
  // bit F-1 set when OUT_SHIFT is 0. Adding the rounding constant here saves a 36-bit adder at
  // the output. The register holds beam s during the four steps of s, one cycle behind the
  // science operand.
  logic [12:0]        round_low;
  logic signed [29:0] base_re;
  logic signed [29:0] base_im;

  assign round_low = (tag_out_shift == 4'd0) ? (13'd1 << (fraction - 4'd1)) : 13'd0;

  always_ff @(posedge clk) begin
    base_re <= (30'(science_re) <<< fraction) | 30'(round_low);
    base_im <= (30'(science_im) <<< fraction) | 30'(round_low);
  end

  // Stage 5: accumulator
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;
  logic               total_start;

  always_ff @(posedge clk) begin
    total_start <= (stage_step[3][1:0] == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      total_re <= (total_start ? 36'(base_re) : total_re) - 36'(k1) - 36'(k3);
      total_im <= (total_start ? 36'(base_im) : total_im) - 36'(k1) + 36'(k2);
    end
  end

  // Output point and saturation to 8 bits
  logic               total_done;
  logic signed [35:0] shifted_re;
  logic signed [35:0] shifted_im;
  logic               high_clip_re;
  logic               low_clip_re;
  logic               high_clip_im;
  logic               low_clip_im;
  logic [7:0]         beam_re;
  logic [7:0]         beam_im;

  assign total_done = stage_valid[5] & (stage_step[5][1:0] == 2'd3);
  assign shifted_re = total_re >>> out_point;
  assign shifted_im = total_im >>> out_point;
  assign high_clip_re = ~shifted_re[35] & (shifted_re[34:7] != '0);
  assign low_clip_re = shifted_re[35] & (shifted_re[34:7] != '1);
  assign high_clip_im = ~shifted_im[35] & (shifted_im[34:7] != '0);
  assign low_clip_im = shifted_im[35] & (shifted_im[34:7] != '1);

  always_comb begin
    beam_re = shifted_re[7:0];
    if (high_clip_re) begin
      beam_re = 8'h7f;
    end else if (low_clip_re) begin
      beam_re = 8'h80;
    end
    beam_im = shifted_im[7:0];
    if (high_clip_im) begin
      beam_im = 8'h7f;
    end else if (low_clip_im) begin
      beam_im = 8'h80;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      clipped <= 1'b0;
    end else begin
      result_valid <= total_done;
      clipped <= total_done & (high_clip_re | low_clip_re | high_clip_im | low_clip_im);
    end
  end

  always_ff @(posedge clk) begin
    result_index <= stage_step[5][4:2];
    result_data <= {beam_im, beam_re};
  end

  assign busy = step_valid | (|stage_valid) | result_valid;

endmodule
