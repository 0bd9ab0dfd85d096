// Covariance accumulator with banks A and B
//
// Each channel-sample adds its 42 products v_i * conj(v_j) into the integrating bank, one product
// every two cycles. Two 12 x 12 multipliers form the four real products of one complex product
// over those two cycles, and the SRAM reads the old word on an odd cycle of the schedule and
// writes the sum three cycles later, on an even one. Solver reads of the held bank have a fixed
// latency and win over register reads, which take any cycle that the bank has free.
module slc_covariance
  import slc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Beam register
  input  logic               br_valid,
  input  logic [2:0]         br_channel,
  input  logic               br_first,
  input  logic               br_bank,
  input  logic signed [15:0] br_re [BEAMS],
  input  logic signed [15:0] br_im [BEAMS],

  // Solver reads, from the partition input register
  input  logic               slv_rd_req,
  input  logic               slv_rd_bank,
  input  logic [8:0]         slv_rd_addr,
  output logic               slv_rd_valid,
  output logic [63:0]        slv_rd_data,

  // Register reads
  input  logic               reg_req,
  input  logic               reg_bank,
  input  logic [8:0]         reg_addr,
  output logic               reg_grant,
  output logic               reg_rvalid,
  output logic [63:0]        reg_rdata,

  output logic               busy,
  output logic               clipped
);

  localparam int STEPS = 2 * COV_WORDS;

  // Sample tags
  logic [2:0] tag_channel;
  logic       tag_bank;
  logic       tag_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_channel <= '0;
      tag_bank <= 1'b0;
      tag_first <= 1'b0;
    end else if (br_valid) begin
      tag_channel <= br_channel;
      tag_bank <= br_bank;
      tag_first <= br_first;
    end
  end

  // Schedule: step 2w + phase for word w
  logic       seq_valid;
  logic [6:0] seq_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_step <= '0;
    end else if (br_valid) begin
      seq_valid <= 1'b1;
      seq_step <= '0;
    end else if (seq_valid) begin
      seq_valid <= (seq_step != 7'(STEPS - 1));
      seq_step <= seq_step + 7'd1;
    end
  end

  // Operands of word w: auxiliary beam i and beam j
  logic [5:0] seq_word;
  logic       seq_phase;
  logic [5:0] cross_word;
  logic [1:0] sel_i;
  logic [3:0] sel_j;

  assign seq_word = seq_step[6:1];
  assign seq_phase = seq_step[0];
  assign cross_word = seq_word - 6'd10;

  always_comb begin
    sel_i = cross_word[4:3];
    sel_j = {1'b0, cross_word[2:0]};
    case (seq_word)
      6'd0: begin
        sel_i = 2'd0;
        sel_j = 4'd8;
      end
      6'd1: begin
        sel_i = 2'd0;
        sel_j = 4'd9;
      end
      6'd2: begin
        sel_i = 2'd0;
        sel_j = 4'd10;
      end
      6'd3: begin
        sel_i = 2'd0;
        sel_j = 4'd11;
      end
      6'd4: begin
        sel_i = 2'd1;
        sel_j = 4'd9;
      end
      6'd5: begin
        sel_i = 2'd1;
        sel_j = 4'd10;
      end
      6'd6: begin
        sel_i = 2'd1;
        sel_j = 4'd11;
      end
      6'd7: begin
        sel_i = 2'd2;
        sel_j = 4'd10;
      end
      6'd8: begin
        sel_i = 2'd2;
        sel_j = 4'd11;
      end
      6'd9: begin
        sel_i = 2'd3;
        sel_j = 4'd11;
      end
      default: ;
    endcase
  end

  // Control pipeline, stages 0 to 3. A br_valid that comes before the last schedule has ended
  // (OVERRUN) empties the pipeline as it restarts the schedule, so the older channel-sample's
  // words still in flight are dropped rather than written under the newer one's tags.
  logic       s0_valid;
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       s0_phase;
  logic       s1_phase;
  logic       s2_phase;
  logic       s3_phase;
  logic [5:0] s0_word;
  logic [5:0] s1_word;
  logic [5:0] s2_word;
  logic [5:0] s3_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= seq_valid & ~br_valid;
      s1_valid <= s0_valid & ~br_valid;
      s2_valid <= s1_valid & ~br_valid;
      s3_valid <= s2_valid & ~br_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_phase <= seq_phase;
    s1_phase <= s0_phase;
    s2_phase <= s1_phase;
    s3_phase <= s2_phase;
    s0_word <= seq_word;
    s1_word <= s0_word;
    s2_word <= s1_word;
    s3_word <= s2_word;
  end

  // Datapath clock, running only while a sample is in the pipeline
  logic gate_enable;
  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= br_valid | seq_valid | s0_valid | s1_valid;
    end
  end

  slc_clock_gate u_data_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  // Stage 0: beams, the real part of beam j in phase 0 and the imaginary part in phase 1
  logic signed [15:0] beam_i_re;
  logic signed [15:0] beam_i_im;
  logic signed [15:0] beam_j;

  always_ff @(posedge data_clk) begin
    beam_i_re <= br_re[4'd8 + 4'(sel_i)];
    beam_i_im <= br_im[4'd8 + 4'(sel_i)];
    beam_j <= seq_phase ? br_im[sel_j] : br_re[sel_j];
  end

  // Stage 1: round and saturate to 12 bits, order the operands for the phase
  logic signed [16:0] round_i_re;
  logic signed [16:0] round_i_im;
  logic signed [16:0] round_j;
  logic signed [11:0] v_i_re;
  logic signed [11:0] v_i_im;
  logic signed [11:0] v_j;
  logic               clip_i_re;
  logic               clip_i_im;
  logic               clip_j;

  assign round_i_re = (17'(beam_i_re) + 17'sd8) >>> 4;
  assign round_i_im = (17'(beam_i_im) + 17'sd8) >>> 4;
  assign round_j = (17'(beam_j) + 17'sd8) >>> 4;

  // Only the upper bound can be passed, because -32768 rounds to -2048.
  assign clip_i_re = (round_i_re > 17'sd2047);
  assign clip_i_im = (round_i_im > 17'sd2047);
  assign clip_j = (round_j > 17'sd2047);
  assign v_i_re = clip_i_re ? 12'sd2047 : round_i_re[11:0];
  assign v_i_im = clip_i_im ? 12'sd2047 : round_i_im[11:0];
  assign v_j = clip_j ? 12'sd2047 : round_j[11:0];

  logic signed [11:0] mul_re_a;
  logic signed [11:0] mul_im_a;
  logic signed [11:0] mul_b;

  always_ff @(posedge data_clk) begin
    mul_re_a <= s0_phase ? v_i_im : v_i_re;
    mul_im_a <= s0_phase ? v_i_re : v_i_im;
    mul_b <= v_j;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else begin
      clipped <= s0_valid & (clip_i_re | clip_i_im | clip_j);
    end
  end

  // Stage 2: partial products against the two halves of operand b
  logic signed [5:0]  mul_b_high;
  logic signed [6:0]  mul_b_low;
  logic signed [17:0] part_re_high;
  logic signed [18:0] part_re_low;
  logic signed [17:0] part_im_high;
  logic signed [18:0] part_im_low;

  assign mul_b_high = mul_b[11:6];
  assign mul_b_low = {1'b0, mul_b[5:0]};

  always_ff @(posedge data_clk) begin
    part_re_high <= mul_re_a * mul_b_high;
    part_re_low <= mul_re_a * mul_b_low;
    part_im_high <= mul_im_a * mul_b_high;
    part_im_low <= mul_im_a * mul_b_low;
  end

  // Stage 3: complex product over the two phases, re = vr_i vr_j + vi_i vi_j,
  // im = vi_i vr_j - vr_i vi_j
  logic signed [23:0] term_re;
  logic signed [23:0] term_im;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;

  assign term_re = (24'(part_re_high) <<< 6) + 24'(part_re_low);
  assign term_im = (24'(part_im_high) <<< 6) + 24'(part_im_low);

  always_ff @(posedge data_clk) begin
    if (s2_phase) begin
      product_re <= product_re + 25'(term_re);
      product_im <= product_im - 25'(term_im);
    end else begin
      product_re <= 25'(term_re);
      product_im <= 25'(term_im);
    end
  end

  // Bank requests: schedule first, then solver, then register reads
  logic       seq_read;
  logic       seq_write;
  logic [8:0] seq_addr;
  logic       seq_on_a;
  logic       seq_on_b;
  logic       slv_on_a;
  logic       slv_on_b;
  logic       reg_on_a;
  logic       reg_on_b;

  assign seq_read = s1_valid & ~s1_phase & ~tag_first;
  assign seq_write = s3_valid & s3_phase;
  assign seq_addr = {tag_channel, seq_write ? s3_word : s1_word};

  assign seq_on_a = (seq_read | seq_write) & ~tag_bank;
  assign seq_on_b = (seq_read | seq_write) & tag_bank;
  assign slv_on_a = slv_rd_req & ~slv_rd_bank & ~seq_on_a;
  assign slv_on_b = slv_rd_req & slv_rd_bank & ~seq_on_b;
  assign reg_on_a = reg_req & ~reg_bank & ~seq_on_a & ~slv_on_a;
  assign reg_on_b = reg_req & reg_bank & ~seq_on_b & ~slv_on_b;
  assign reg_grant = reg_on_a | reg_on_b;

  // SRAM inputs; the enables clear synchronously so that a reset never moves them
  logic        a_en;
  logic        a_we;
  logic [8:0]  a_addr;
  logic        b_en;
  logic        b_we;
  logic [8:0]  b_addr;
  logic [63:0] wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_en <= 1'b0;
      b_en <= 1'b0;
    end else begin
      a_en <= seq_on_a | slv_on_a | reg_on_a;
      b_en <= seq_on_b | slv_on_b | reg_on_b;
    end
  end

  always_ff @(posedge clk) begin
    a_we <= seq_on_a & seq_write;
    b_we <= seq_on_b & seq_write;
    a_addr <= seq_on_a ? seq_addr : (slv_on_a ? slv_rd_addr : reg_addr);
    b_addr <= seq_on_b ? seq_addr : (slv_on_b ? slv_rd_addr : reg_addr);
  end

  // Read data goes straight into the capture registers
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic [63:0] a_capture;
  logic [63:0] b_capture;

  always_ff @(posedge clk) begin
    a_capture <= a_rdata;
    b_capture <= b_rdata;
  end

  // Accumulate; the first sample of an integration writes its product alone
  logic [63:0] old_word;
  logic [31:0] old_re;
  logic [31:0] old_im;

  assign old_word = tag_bank ? b_capture : a_capture;
  assign old_re = tag_first ? 32'd0 : old_word[31:0];
  assign old_im = tag_first ? 32'd0 : old_word[63:32];

  always_ff @(posedge clk) begin
    if (seq_write) begin
      wdata[31:0] <= old_re + 32'(product_re);
      wdata[63:32] <= old_im + 32'(product_im);
    end
  end

  slc_sram_sp_512x64 u_bank_a (
    .clk(clk),
    .scan_en(scan_en),
    .en(a_en),
    .we(a_we),
    .addr(a_addr),
    .wdata(wdata),
    .wmask({64{1'b1}}),
    .rdata(a_rdata)
  );

  slc_sram_sp_512x64 u_bank_b (
    .clk(clk),
    .scan_en(scan_en),
    .en(b_en),
    .we(b_we),
    .addr(b_addr),
    .wdata(wdata),
    .wmask({64{1'b1}}),
    .rdata(b_rdata)
  );

  // Returns: request, SRAM cycle, capture
  logic [2:0] slv_pending;
  logic [2:0] slv_pending_bank;
  logic [2:0] reg_pending;
  logic [2:0] reg_pending_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slv_pending <= '0;
      reg_pending <= '0;
    end else begin
      slv_pending <= {slv_pending[1:0], slv_rd_req};
      reg_pending <= {reg_pending[1:0], reg_grant};
    end
  end

  always_ff @(posedge clk) begin
    slv_pending_bank <= {slv_pending_bank[1:0], slv_rd_bank};
    reg_pending_bank <= {reg_pending_bank[1:0], reg_bank};
  end

  // A solver read that met the schedule on its bank still returns, with the word last captured.
  assign slv_rd_valid = slv_pending[2];
  assign slv_rd_data = slv_pending_bank[2] ? b_capture : a_capture;
  assign reg_rvalid = reg_pending[2];
  assign reg_rdata = reg_pending_bank[2] ? b_capture : a_capture;

  assign busy = seq_valid | s0_valid | s1_valid | s2_valid | s3_valid;

endmodule
