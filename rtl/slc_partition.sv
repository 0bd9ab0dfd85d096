// Partition: beamformer, covariance accumulator, canceller and serializer for 8 channels
//
// Every port but the clock, reset and scan pins meets a register here, so each crossing of the
// partition edge is a flop-to-flop path. The beams leave PARTITION_LATENCY cycles after the
// channel-sample's first beat is in the input register, counted from the cycle in which the
// beamformer loads its beam register (BEAM_READY).
module slc_partition
  import slc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Samples
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_start,
  input  logic [2:0]  smp_channel,
  input  logic        smp_first,
  input  logic        smp_bank,
  input  logic        smp_cancel,

  // Beams
  output logic        beam_valid,
  output logic [15:0] beam_data,

  // Register-port memory access
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [1:0]  mem_sel,
  input  logic [9:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,

  // Solver
  input  logic        slv_rd_req,
  input  logic        slv_rd_bank,
  input  logic [8:0]  slv_rd_addr,
  output logic        slv_rd_valid,
  output logic [63:0] slv_rd_data,
  input  logic        slv_wr_en,
  input  logic [8:0]  slv_wr_addr,
  input  logic [31:0] slv_wr_data,

  // Settings and status
  input  logic [2:0]  cfg_beam_shift,
  input  logic [2:0]  cfg_coef_shift,
  input  logic [3:0]  cfg_out_shift,
  input  logic        cfg_stopped,
  output logic        sts_idle,
  output logic        sts_refused,
  output logic        sts_clipped
);

  // The beamformer loads its beam register one pass and 8 cycles after the input register (104
  // cycles at four columns, 200 at two). The canceller's results would allow the first beat 33
  // cycles later, but the top is built on 39, which gives 143 at four columns and 239 at two.
  localparam int BEAM_READY = PARTITION_CYCLES + 8;
  localparam int PARTITION_LATENCY = BEAM_READY + 39;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Input register
  logic        in_smp_valid;
  logic [31:0] in_smp_data;
  logic        in_smp_start;
  logic [2:0]  in_smp_channel;
  logic        in_smp_first;
  logic        in_smp_bank;
  logic        in_smp_cancel;
  logic        in_mem_req;
  logic        in_mem_we;
  logic [1:0]  in_mem_sel;
  logic [9:0]  in_mem_addr;
  logic [31:0] in_mem_wdata;
  logic        in_slv_rd_req;
  logic        in_slv_rd_bank;
  logic [8:0]  in_slv_rd_addr;
  logic        in_slv_wr_en;
  logic [8:0]  in_slv_wr_addr;
  logic [31:0] in_slv_wr_data;
  logic [2:0]  in_beam_shift;
  logic [2:0]  in_coef_shift;
  logic [3:0]  in_out_shift;
  logic        in_stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_smp_valid <= 1'b0;
      in_smp_start <= 1'b0;
      in_mem_req <= 1'b0;
      in_slv_rd_req <= 1'b0;
      in_slv_wr_en <= 1'b0;
      in_beam_shift <= '0;
      in_coef_shift <= '0;
      in_out_shift <= '0;
      in_stopped <= 1'b1;
    end else begin
      in_smp_valid <= smp_valid;
      in_smp_start <= smp_start;
      in_mem_req <= mem_req;
      in_slv_rd_req <= slv_rd_req;
      in_slv_wr_en <= slv_wr_en;
      in_beam_shift <= cfg_beam_shift;
      in_coef_shift <= cfg_coef_shift;
      in_out_shift <= cfg_out_shift;
      in_stopped <= cfg_stopped;
    end
  end

  always_ff @(posedge clk) begin
    in_smp_data <= smp_data;
    in_smp_channel <= smp_channel;
    in_smp_first <= smp_first;
    in_smp_bank <= smp_bank;
    in_smp_cancel <= smp_cancel;
    in_mem_we <= mem_we;
    in_mem_sel <= mem_sel;
    in_mem_addr <= mem_addr;
    in_mem_wdata <= mem_wdata;
    in_slv_rd_bank <= slv_rd_bank;
    in_slv_rd_addr <= slv_rd_addr;
    in_slv_wr_addr <= slv_wr_addr;
    in_slv_wr_data <= slv_wr_data;
  end

  // Beamformer
  logic               wt_acc_en;
  logic               wt_acc_we;
  logic [8:0]         wt_acc_addr;
  logic [63:0]        wt_acc_wdata;
  logic [63:0]        wt_acc_wmask;
  logic [63:0]        wt_acc_rdata;
  logic               br_valid;
  logic [2:0]         br_channel;
  logic               br_first;
  logic               br_bank;
  logic               br_cancel;
  logic [2:0]         br_coef_shift;
  logic [3:0]         br_out_shift;
  logic [BEAMS-1:0][15:0] br_re_bus;
  logic [BEAMS-1:0][15:0] br_im_bus;
  logic signed [15:0] br_re [BEAMS];
  logic signed [15:0] br_im [BEAMS];
  logic               br_clipped;
  logic               bf_busy;

  slc_beamformer u_beamformer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smp_valid(in_smp_valid),
    .smp_data(in_smp_data),
    .smp_start(in_smp_start),
    .smp_channel(in_smp_channel),
    .smp_first(in_smp_first),
    .smp_bank(in_smp_bank),
    .smp_cancel(in_smp_cancel),
    .cfg_beam_shift(in_beam_shift),
    .cfg_coef_shift(in_coef_shift),
    .cfg_out_shift(in_out_shift),
    .wt_acc_en(wt_acc_en),
    .wt_acc_we(wt_acc_we),
    .wt_acc_addr(wt_acc_addr),
    .wt_acc_wdata(wt_acc_wdata),
    .wt_acc_wmask(wt_acc_wmask),
    .wt_acc_rvalid(),
    .wt_acc_rdata(wt_acc_rdata),
    .br_valid(br_valid),
    .br_channel(br_channel),
    .br_first(br_first),
    .br_bank(br_bank),
    .br_cancel(br_cancel),
    .br_coef_shift(br_coef_shift),
    .br_out_shift(br_out_shift),
    .br_re(br_re_bus),
    .br_im(br_im_bus),
    .br_clipped(br_clipped),
    .bf_busy(bf_busy)
  );

  for (genvar k = 0; k < BEAMS; k++) begin : g_beam
    assign br_re[k] = br_re_bus[k];
    assign br_im[k] = br_im_bus[k];
  end

  // Covariance
  logic        cov_slv_valid;
  logic [63:0] cov_slv_data;
  logic        cov_req;
  logic        cov_bank;
  logic [8:0]  cov_addr;
  logic        cov_grant;
  logic        cov_rvalid;
  logic [63:0] cov_rdata;
  logic        cov_busy;
  logic        cov_clipped;

  slc_covariance u_covariance (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .br_valid(br_valid),
    .br_channel(br_channel),
    .br_first(br_first),
    .br_bank(br_bank),
    .br_re(br_re),
    .br_im(br_im),
    .slv_rd_req(in_slv_rd_req),
    .slv_rd_bank(in_slv_rd_bank),
    .slv_rd_addr(in_slv_rd_addr),
    .slv_rd_valid(cov_slv_valid),
    .slv_rd_data(cov_slv_data),
    .reg_req(cov_req),
    .reg_bank(cov_bank),
    .reg_addr(cov_addr),
    .reg_grant(cov_grant),
    .reg_rvalid(cov_rvalid),
    .reg_rdata(cov_rdata),
    .busy(cov_busy),
    .clipped(cov_clipped)
  );

  // Canceller
  logic        coef_req;
  logic        coef_we;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_grant;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic        result_valid;
  logic [2:0]  result_index;
  logic [15:0] result_data;
  logic        canc_busy;
  logic        canc_clipped;

  slc_canceller u_canceller (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .br_valid(br_valid),
    .br_channel(br_channel),
    .br_bank(br_bank),
    .br_cancel(br_cancel),
    .br_coef_shift(br_coef_shift),
    .br_out_shift(br_out_shift),
    .br_re(br_re),
    .br_im(br_im),
    .slv_wr_en(in_slv_wr_en),
    .slv_wr_addr(in_slv_wr_addr),
    .slv_wr_data(in_slv_wr_data),
    .reg_req(coef_req),
    .reg_we(coef_we),
    .reg_addr(coef_addr),
    .reg_wdata(coef_wdata),
    .reg_grant(coef_grant),
    .reg_done(coef_done),
    .reg_rdata(coef_rdata),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_data(result_data),
    .busy(canc_busy),
    .clipped(canc_clipped)
  );

  // Serializer, which holds the beam output register
  logic ser_busy;

  slc_serializer #(
    .START_DELAY(PARTITION_LATENCY - BEAM_READY)
  ) u_serializer (
    .clk(clk),
    .rst_n(rst_n),
    .start(br_valid),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_data(result_data),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .busy(ser_busy)
  );

  // Register-port access and idle
  logic        done;
  logic [31:0] done_rdata;
  logic        done_refused;
  logic        idle;

  slc_partition_mem #(
    .HOLD_CYCLES(PARTITION_LATENCY + 8)
  ) u_mem (
    .clk(clk),
    .rst_n(rst_n),
    .mem_req(in_mem_req),
    .mem_we(in_mem_we),
    .mem_sel(in_mem_sel),
    .mem_addr(in_mem_addr),
    .mem_wdata(in_mem_wdata),
    .cfg_stopped(in_stopped),
    .smp_valid(in_smp_valid),
    .bf_busy(bf_busy),
    .covariance_busy(cov_busy),
    .canceller_busy(canc_busy),
    .serializer_busy(ser_busy),
    .wt_acc_en(wt_acc_en),
    .wt_acc_we(wt_acc_we),
    .wt_acc_addr(wt_acc_addr),
    .wt_acc_wdata(wt_acc_wdata),
    .wt_acc_wmask(wt_acc_wmask),
    .wt_acc_rdata(wt_acc_rdata),
    .cov_req(cov_req),
    .cov_bank(cov_bank),
    .cov_addr(cov_addr),
    .cov_grant(cov_grant),
    .cov_rvalid(cov_rvalid),
    .cov_rdata(cov_rdata),
    .coef_req(coef_req),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_grant(coef_grant),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata),
    .done(done),
    .done_rdata(done_rdata),
    .done_refused(done_refused),
    .idle(idle)
  );

  // Output register; data is zero outside its valid cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ack <= 1'b0;
      mem_rdata <= '0;
      slv_rd_valid <= 1'b0;
      slv_rd_data <= '0;
      sts_idle <= 1'b1;
      sts_refused <= 1'b0;
      sts_clipped <= 1'b0;
    end else begin
      mem_ack <= done;
      mem_rdata <= done_rdata;
      slv_rd_valid <= cov_slv_valid;
      slv_rd_data <= cov_slv_valid ? cov_slv_data : 64'd0;
      sts_idle <= idle;
      sts_refused <= done_refused;
      sts_clipped <= br_clipped | cov_clipped | canc_clipped;
    end
  end

endmodule
