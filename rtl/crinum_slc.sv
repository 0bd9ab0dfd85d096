// Sidelobe-cancelling multi-beam former: west column, four partitions and east column
//
// Every signal into a partition comes straight from a flop in the top, and every partition
// output goes straight into a flop in the top, so each crossing of a partition boundary has a
// whole cycle for its wire.
module crinum_slc
  import slc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic control_rst_n;

  slc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  slc_reset_sync u_control_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(control_rst_n)
  );

  // Sample distribution
  logic [PARTITIONS-1:0]       smp_valid;
  logic [PARTITIONS-1:0][31:0] smp_data;
  logic [PARTITIONS-1:0]       smp_start;
  logic [PARTITIONS-1:0][2:0]  smp_channel;
  logic [PARTITIONS-1:0]       smp_first;
  logic [PARTITIONS-1:0]       smp_bank;
  logic [PARTITIONS-1:0]       smp_cancel;
  logic [PARTITIONS-1:0]       cfg_stopped;

  // Beams
  logic [PARTITIONS-1:0]       beam_valid;
  logic [PARTITIONS-1:0][15:0] beam_data;

  // Memory access
  logic [PARTITIONS-1:0]       mem_req;
  logic                        mem_we;
  logic [1:0]                  mem_sel;
  logic [9:0]                  mem_addr;
  logic [31:0]                 mem_wdata;
  logic [PARTITIONS-1:0]       mem_ack;
  logic [PARTITIONS-1:0][31:0] mem_rdata;

  // Solver link
  logic [PARTITIONS-1:0]       slv_rd_req;
  logic                        slv_rd_bank;
  logic [8:0]                  slv_rd_addr;
  logic [PARTITIONS-1:0]       slv_rd_valid;
  logic [PARTITIONS-1:0][63:0] slv_rd_data;
  logic [PARTITIONS-1:0]       slv_wr_en;
  logic [8:0]                  slv_wr_addr;
  logic [31:0]                 slv_wr_data;

  // Settings and status
  logic                        ctrl_run;
  logic [2:0]                  cfg_beam_shift;
  logic [2:0]                  cfg_coef_shift;
  logic [3:0]                  cfg_out_shift;
  logic [23:0]                 solve_floor;
  logic [PARTITIONS-1:0]       sts_idle;
  logic [PARTITIONS-1:0]       sts_refused;
  logic [PARTITIONS-1:0]       sts_clipped;

  // Input unit and solver control
  logic        overrun;
  logic        running;
  logic [15:0] integration;
  logic        solve_start;
  logic        solve_bank;
  logic        solve_abort;
  logic        flag_set;
  logic        flag_bank;
  logic [4:0]  flag_channel;
  logic        solving;
  logic        singular;
  logic        saturated;
  logic [31:0] solve_cycles;

  // Register port
  logic        access_valid;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  // West column
  slc_input_unit u_input_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .run(ctrl_run),
    .overrun(overrun),
    .running(running),
    .integration(integration),
    .solve_start(solve_start),
    .solve_bank(solve_bank),
    .solve_abort(solve_abort),
    .flag_set(flag_set),
    .flag_bank(flag_bank),
    .flag_channel(flag_channel),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_start(smp_start),
    .smp_channel(smp_channel),
    .smp_first(smp_first),
    .smp_bank(smp_bank),
    .smp_cancel(smp_cancel),
    .cfg_stopped(cfg_stopped)
  );

  slc_solver u_solver (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(solve_start),
    .bank(solve_bank),
    .abort(solve_abort),
    .floor(solve_floor),
    .coef_shift(cfg_coef_shift),
    .slv_rd_req(slv_rd_req),
    .slv_rd_bank(slv_rd_bank),
    .slv_rd_addr(slv_rd_addr),
    .slv_rd_valid(slv_rd_valid),
    .slv_rd_data(slv_rd_data),
    .slv_wr_en(slv_wr_en),
    .slv_wr_addr(slv_wr_addr),
    .slv_wr_data(slv_wr_data),
    .flag_set(flag_set),
    .flag_bank(flag_bank),
    .flag_channel(flag_channel),
    .solving(solving),
    .singular(singular),
    .saturated(saturated),
    .solve_cycles(solve_cycles)
  );

  slc_reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .control_rst_n(control_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  slc_reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .ctrl_run(ctrl_run),
    .cfg_beam_shift(cfg_beam_shift),
    .cfg_coef_shift(cfg_coef_shift),
    .cfg_out_shift(cfg_out_shift),
    .solve_floor(solve_floor),
    .running(running),
    .integration(integration),
    .overrun(overrun),
    .solving(solving),
    .singular(singular),
    .saturated(saturated),
    .solve_cycles(solve_cycles),
    .sts_idle(sts_idle),
    .sts_refused(sts_refused),
    .sts_clipped(sts_clipped),
    .mem_req(mem_req),
    .mem_we(mem_we),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata)
  );

  // Partitions
  slc_partition u_partition0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .smp_valid(smp_valid[0]),
    .smp_data(smp_data[0]),
    .smp_start(smp_start[0]),
    .smp_channel(smp_channel[0]),
    .smp_first(smp_first[0]),
    .smp_bank(smp_bank[0]),
    .smp_cancel(smp_cancel[0]),
    .beam_valid(beam_valid[0]),
    .beam_data(beam_data[0]),
    .mem_req(mem_req[0]),
    .mem_we(mem_we),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack[0]),
    .mem_rdata(mem_rdata[0]),
    .slv_rd_req(slv_rd_req[0]),
    .slv_rd_bank(slv_rd_bank),
    .slv_rd_addr(slv_rd_addr),
    .slv_rd_valid(slv_rd_valid[0]),
    .slv_rd_data(slv_rd_data[0]),
    .slv_wr_en(slv_wr_en[0]),
    .slv_wr_addr(slv_wr_addr),
    .slv_wr_data(slv_wr_data),
    .cfg_beam_shift(cfg_beam_shift),
    .cfg_coef_shift(cfg_coef_shift),
    .cfg_out_shift(cfg_out_shift),
    .cfg_stopped(cfg_stopped[0]),
    .sts_idle(sts_idle[0]),
    .sts_refused(sts_refused[0]),
    .sts_clipped(sts_clipped[0])
  );

  slc_partition u_partition1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .smp_valid(smp_valid[1]),
    .smp_data(smp_data[1]),
    .smp_start(smp_start[1]),
    .smp_channel(smp_channel[1]),
    .smp_first(smp_first[1]),
    .smp_bank(smp_bank[1]),
    .smp_cancel(smp_cancel[1]),
    .beam_valid(beam_valid[1]),
    .beam_data(beam_data[1]),
    .mem_req(mem_req[1]),
    .mem_we(mem_we),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack[1]),
    .mem_rdata(mem_rdata[1]),
    .slv_rd_req(slv_rd_req[1]),
    .slv_rd_bank(slv_rd_bank),
    .slv_rd_addr(slv_rd_addr),
    .slv_rd_valid(slv_rd_valid[1]),
    .slv_rd_data(slv_rd_data[1]),
    .slv_wr_en(slv_wr_en[1]),
    .slv_wr_addr(slv_wr_addr),
    .slv_wr_data(slv_wr_data),
    .cfg_beam_shift(cfg_beam_shift),
    .cfg_coef_shift(cfg_coef_shift),
    .cfg_out_shift(cfg_out_shift),
    .cfg_stopped(cfg_stopped[1]),
    .sts_idle(sts_idle[1]),
    .sts_refused(sts_refused[1]),
    .sts_clipped(sts_clipped[1])
  );

  slc_partition u_partition2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .smp_valid(smp_valid[2]),
    .smp_data(smp_data[2]),
    .smp_start(smp_start[2]),
    .smp_channel(smp_channel[2]),
    .smp_first(smp_first[2]),
    .smp_bank(smp_bank[2]),
    .smp_cancel(smp_cancel[2]),
    .beam_valid(beam_valid[2]),
    .beam_data(beam_data[2]),
    .mem_req(mem_req[2]),
    .mem_we(mem_we),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack[2]),
    .mem_rdata(mem_rdata[2]),
    .slv_rd_req(slv_rd_req[2]),
    .slv_rd_bank(slv_rd_bank),
    .slv_rd_addr(slv_rd_addr),
    .slv_rd_valid(slv_rd_valid[2]),
    .slv_rd_data(slv_rd_data[2]),
    .slv_wr_en(slv_wr_en[2]),
    .slv_wr_addr(slv_wr_addr),
    .slv_wr_data(slv_wr_data),
    .cfg_beam_shift(cfg_beam_shift),
    .cfg_coef_shift(cfg_coef_shift),
    .cfg_out_shift(cfg_out_shift),
    .cfg_stopped(cfg_stopped[2]),
    .sts_idle(sts_idle[2]),
    .sts_refused(sts_refused[2]),
    .sts_clipped(sts_clipped[2])
  );

  slc_partition u_partition3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .smp_valid(smp_valid[3]),
    .smp_data(smp_data[3]),
    .smp_start(smp_start[3]),
    .smp_channel(smp_channel[3]),
    .smp_first(smp_first[3]),
    .smp_bank(smp_bank[3]),
    .smp_cancel(smp_cancel[3]),
    .beam_valid(beam_valid[3]),
    .beam_data(beam_data[3]),
    .mem_req(mem_req[3]),
    .mem_we(mem_we),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack[3]),
    .mem_rdata(mem_rdata[3]),
    .slv_rd_req(slv_rd_req[3]),
    .slv_rd_bank(slv_rd_bank),
    .slv_rd_addr(slv_rd_addr),
    .slv_rd_valid(slv_rd_valid[3]),
    .slv_rd_data(slv_rd_data[3]),
    .slv_wr_en(slv_wr_en[3]),
    .slv_wr_addr(slv_wr_addr),
    .slv_wr_data(slv_wr_data),
    .cfg_beam_shift(cfg_beam_shift),
    .cfg_coef_shift(cfg_coef_shift),
    .cfg_out_shift(cfg_out_shift),
    .cfg_stopped(cfg_stopped[3]),
    .sts_idle(sts_idle[3]),
    .sts_refused(sts_refused[3]),
    .sts_clipped(sts_clipped[3])
  );

  // East column
  slc_output_merge u_output_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

endmodule
