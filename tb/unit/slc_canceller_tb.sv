// Unit testbench of slc_canceller against a plain model of the cancellation and requantization
`timescale 1ns / 1ps

module slc_canceller_tb;
  import slc_pkg::*;

  parameter int SEED = 1;
  parameter longint TIMEOUT_NS = 10_000_000;
  parameter int SAMPLES_PER_SETTING = 40;
  parameter int SETTINGS = 6;

  // Canceller schedule: the port-B request of step k is in cycle B + 1 + k after br_valid in
  // cycle B, and science beam s leaves in cycle B + RESULT_OFFSET + 4 s.
  localparam int RESULT_OFFSET = 10;
  localparam int STABLE_CYCLES = PARTITION_CYCLES - 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   errors = 0;

  always #5 clk = ~clk;

  initial #1 rst_n = 1'b0;

  logic               br_valid = 1'b0;
  logic [2:0]         br_channel = '0;
  logic               br_bank = 1'b0;
  logic               br_cancel = 1'b0;
  logic [2:0]         br_coef_shift = '0;
  logic [3:0]         br_out_shift = '0;
  logic signed [15:0] br_re [BEAMS];
  logic signed [15:0] br_im [BEAMS];

  // CFG as the beamformer would take it at the next channel-sample's first beat
  logic [2:0]         cfg_coef_shift = '0;
  logic [3:0]         cfg_out_shift = '0;
  bit                 vary_out_shift = 1'b0;
  logic               slv_wr_en = 1'b0;
  logic [8:0]         slv_wr_addr = '0;
  logic [31:0]        slv_wr_data = '0;
  logic               reg_req = 1'b0;
  logic               reg_we = 1'b0;
  logic [8:0]         reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  logic               reg_grant;
  logic               reg_done;
  logic [31:0]        reg_rdata;
  logic               result_valid;
  logic [2:0]         result_index;
  logic [15:0]        result_data;
  logic               busy;
  logic               clipped;

  slc_canceller dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .br_valid(br_valid),
    .br_channel(br_channel),
    .br_bank(br_bank),
    .br_cancel(br_cancel),
    .br_coef_shift(br_coef_shift),
    .br_out_shift(br_out_shift),
    .br_re(br_re),
    .br_im(br_im),
    .slv_wr_en(slv_wr_en),
    .slv_wr_addr(slv_wr_addr),
    .slv_wr_data(slv_wr_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_grant(reg_grant),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_data(result_data),
    .busy(busy),
    .clipped(clipped)
  );

  // A port-A write never meets a port-B read of the same word in one cycle (SRAM model side)
  property no_write_meets_read;
    @(posedge clk) disable iff (!rst_n)
      !(dut.u_coefficients.u_macro.A_MEN && dut.u_coefficients.u_macro.A_WEN &&
        dut.u_coefficients.u_macro.B_MEN && dut.u_coefficients.u_macro.B_REN &&
        dut.u_coefficients.u_macro.A_ADDR == dut.u_coefficients.u_macro.B_ADDR);
  endproperty

  assert property (no_write_meets_read)
  else begin
    $error("port-A write and port-B read of word %0d in one cycle", dut.u_coefficients.u_macro.A_ADDR);
    errors++;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Coefficient memory as the SRAM sees it: a port-A request in cycle t writes at the edge
  // that ends it; a port-B read at the same edge gets the new word.
  logic [31:0] coef_model [512];
  int          write_due [$];
  logic [8:0]  write_addr [$];
  logic [31:0] write_data [$];

  // Samples in flight: expected outputs and the coefficients read for them
  typedef struct {
    int                 start;
    int                 channel;
    int                 bank;
    bit                 cancel;
    int                 coef_shift;
    int                 out_shift;
    logic signed [15:0] beam_re [BEAMS];
    logic signed [15:0] beam_im [BEAMS];
    logic [31:0]        coef [32];
    bit                 involved;
  } sample_t;

  sample_t flight [$];

  function automatic int sat(longint value, int width, ref bit clip);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) begin
      clip = 1'b1;
      return int'(high);
    end
    if (value < low) begin
      clip = 1'b1;
      return int'(low);
    end
    return int'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  // Reference, from the specification: Y = (b_s << F) - sum_a conj(c) b_a, o = sat8(round(Y, F + OUT_SHIFT))
  function automatic logic [15:0] expected_beam(sample_t sample, int science, ref bit clip);
    longint y_re;
    longint y_im;
    longint c_re;
    longint c_im;
    longint a_re;
    longint a_im;
    int fraction;
    int o_re;
    int o_im;
    fraction = 13 - sample.coef_shift;
    y_re = longint'(sample.beam_re[science]) <<< fraction;
    y_im = longint'(sample.beam_im[science]) <<< fraction;
    if (sample.cancel) begin
      for (int a = 0; a < AUX; a++) begin
        c_re = longint'($signed(sample.coef[science * 4 + a][15:0]));
        c_im = longint'($signed(sample.coef[science * 4 + a][31:16]));
        a_re = longint'(sample.beam_re[8 + a]);
        a_im = longint'(sample.beam_im[8 + a]);
        y_re = y_re - (c_re * a_re + c_im * a_im);
        y_im = y_im - (c_re * a_im - c_im * a_re);
      end
    end
    o_re = sat(round_shift(y_re, fraction + sample.out_shift), 8, clip);
    o_im = sat(round_shift(y_im, fraction + sample.out_shift), 8, clip);
    return {8'(o_im), 8'(o_re)};
  endfunction

  // Writes land, then reads of the same edge take their words
  always @(posedge clk) begin
    while (write_due.size() > 0 && write_due[0] == cycle) begin
      coef_model[write_addr[0]] = write_data[0];
      void'(write_due.pop_front());
      void'(write_addr.pop_front());
      void'(write_data.pop_front());
    end
    for (int n = 0; n < flight.size(); n++) begin
      automatic int step = cycle - flight[n].start - 1;
      if (step >= 0 && step < 32) begin
        flight[n].coef[step] = coef_model[flight[n].bank * 256 + flight[n].channel * 32 + step];
      end
    end
  end

  // Port A writes: the solver's are taken in the cycle they are seen, register writes when granted
  always @(posedge clk) begin
    if (slv_wr_en) begin
      write_due.push_back(cycle + 1);
      write_addr.push_back(slv_wr_addr);
      write_data.push_back(slv_wr_data);
    end else if (reg_grant && reg_we) begin
      write_due.push_back(cycle + 1);
      write_addr.push_back(reg_addr);
      write_data.push_back(reg_wdata);
    end
  end

  // Results: index order, fixed offset, value. A sample cut short by the next br_valid (OVERRUN)
  // may give some of its results, or none, until the next sample's first result is due.
  int results = 0;
  int clip_expected = 0;
  int clip_seen = 0;
  int overrun_results = 0;
  int overrun_samples = 0;

  always @(posedge clk) begin
    automatic bit clip = 1'b0;
    automatic bit unchecked = 1'b0;
    automatic logic [15:0] expected;
    while (flight.size() > 1 && flight[0].involved && cycle >= flight[1].start + RESULT_OFFSET) begin
      void'(flight.pop_front());
    end
    if (result_valid && flight.size() > 0 && flight[0].involved) begin
      unchecked = 1'b1;
      overrun_results++;
    end else if (result_valid) begin
      if (flight.size() == 0) begin
        $error("result at cycle %0d with no sample", cycle);
        errors++;
      end else begin
        if (cycle != flight[0].start + RESULT_OFFSET + 4 * int'(result_index)) begin
          $error("science beam %0d at cycle %0d, %0d cycles after br_valid", result_index, cycle,
                 cycle - flight[0].start);
          errors++;
        end
        expected = expected_beam(flight[0], int'(result_index), clip);
        if (result_data !== expected) begin
          $error("sample at %0d, science beam %0d: %h, expected %h (cancel %0d)", flight[0].start,
                 result_index, result_data, expected, flight[0].cancel);
          errors++;
        end
        clip_expected += int'(clip);
        results++;
        if (result_index == 3'd7) begin
          void'(flight.pop_front());
        end
      end
    end
    if (clipped) begin
      clip_seen++;
    end
    if (rst_n && !unchecked && clipped !== clip) begin
      $error("clipped %b at cycle %0d, expected %b", clipped, cycle, clip);
      errors++;
    end
  end

  // Register access through port A
  int reg_worst = 0;

  task automatic register_access(bit write, int address, logic [31:0] data, output logic [31:0] rdata);
    int begin_cycle;
    begin_cycle = cycle;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= 9'(address);
    reg_wdata <= data;
    #1;
    while (!reg_grant) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    reg_req <= 1'b0;
    while (!reg_done) begin
      @(negedge clk);
    end
    rdata = reg_rdata;
    if (cycle - begin_cycle > reg_worst) begin
      reg_worst = cycle - begin_cycle;
    end
    if (cycle - begin_cycle > 100) begin
      $error("coefficient access took %0d cycles", cycle - begin_cycle);
      errors++;
    end
    @(negedge clk);
  endtask

  // Coefficients: full range, or narrow enough (|c| < 2^(F-3)) that the outputs stay linear
  function automatic logic [31:0] pick_coefficient(bit narrow = 1'b0, int fraction = 13);
    int limit;
    if (narrow) begin
      limit = 1 << (fraction - 3);
      return {16'($signed($urandom_range(2 * limit - 2)) - limit + 1),
              16'($signed($urandom_range(2 * limit - 2)) - limit + 1)};
    end
    case ($urandom_range(5))
      0: return {16'sh8000, 16'sh8000};
      1: return {16'sh7fff, 16'sh8000};
      2: return {16'($signed($urandom_range(4000)) - 2000), 16'($signed($urandom_range(4000)) - 2000)};
      default: return $urandom();
    endcase
  endfunction

  // Beams: full range, full scale, or within 64 output steps
  function automatic logic signed [15:0] pick_beam(int style, int out_shift);
    int limit;
    limit = (out_shift > 8) ? 32767 : (64 << out_shift) - 1;
    case (style)
      0: return $urandom();
      1: return ($urandom_range(1) == 0) ? 16'sh7fff : -16'sh8000;
      default: return 16'($signed($urandom_range(2 * limit)) - limit);
    endcase
  endfunction

  // Solver writes: the held bank at random, and the word being read in that very cycle
  int conflicts = 0;
  int solver_writes = 0;
  bit solver_on = 1'b0;
  int active_bank = 0;
  int active_channel = 0;
  int active_start = -1000;

  always @(posedge clk) begin
    automatic int step = cycle - active_start + 1;
    slv_wr_en <= 1'b0;
    if (solver_on) begin
      if (step >= 0 && step < 32 && $urandom_range(7) == 0) begin
        slv_wr_en <= 1'b1;
        slv_wr_addr <= 9'(active_bank * 256 + active_channel * 32 + step + int'($urandom_range(2)) - 1);
        slv_wr_data <= pick_coefficient($urandom_range(2) != 0, 13 - int'(cfg_coef_shift));
        solver_writes++;
      end else if ($urandom_range(3) == 0) begin
        slv_wr_en <= 1'b1;
        slv_wr_addr <= 9'((1 - active_bank) * 256 + $urandom_range(255));
        slv_wr_data <= pick_coefficient($urandom_range(2) != 0, 13 - int'(cfg_coef_shift));
        solver_writes++;
      end
    end
  end

  always @(posedge clk) begin
    if (dut.conflict) begin
      conflicts++;
    end
  end

  task automatic send_sample(int gap, bit cancel, int bank, int channel, int style);
    sample_t sample;
    while (cycle - active_start < gap) begin
      @(negedge clk);
      if (cycle - active_start == STABLE_CYCLES) begin
        for (int k = 0; k < BEAMS; k++) begin
          br_re[k] <= $urandom();
          br_im[k] <= $urandom();
        end
      end
    end
    if (vary_out_shift)
      cfg_out_shift = 4'($urandom_range(15));
    for (int k = 0; k < BEAMS; k++) begin
      sample.beam_re[k] = pick_beam(style, int'(cfg_out_shift));
      sample.beam_im[k] = pick_beam(style, int'(cfg_out_shift));
      br_re[k] <= sample.beam_re[k];
      br_im[k] <= sample.beam_im[k];
    end
    sample.start = cycle;
    sample.channel = channel;
    sample.bank = bank;
    sample.cancel = cancel;
    sample.coef_shift = int'(cfg_coef_shift);
    sample.out_shift = int'(cfg_out_shift);
    sample.involved = 1'b0;
    if (flight.size() > 0 && sample.start - flight[flight.size() - 1].start < RESULT_OFFSET + 29) begin
      flight[flight.size() - 1].involved = 1'b1;
      overrun_samples++;
    end
    flight.push_back(sample);
    active_bank = bank;
    active_channel = channel;
    active_start = sample.start;
    br_valid <= 1'b1;
    br_channel <= 3'(channel);
    br_bank <= 1'(bank);
    br_cancel <= cancel;
    br_coef_shift <= cfg_coef_shift;
    br_out_shift <= cfg_out_shift;
    @(negedge clk);
    br_valid <= 1'b0;

    // The settings count only with br_valid
    br_coef_shift <= 3'($urandom);
    br_out_shift <= 4'($urandom);
  endtask

  logic [31:0] rdata;
  int reg_reads = 0;

  task automatic register_reads_while_running(int count);
    int address;
    logic [31:0] expected;
    for (int n = 0; n < count; n++) begin
      repeat ($urandom_range(40)) @(negedge clk);
      address = $urandom_range(511);
      register_access(1'b0, address, '0, rdata);
      expected = coef_model[address];
      if (rdata !== expected && write_due.size() == 0) begin
        $error("coefficient read of word %0d: %h, expected %h", address, rdata, expected);
        errors++;
      end
      reg_reads++;
    end
  endtask

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "%m: timed out at cycle %0d", cycle);
  end

  initial begin
    void'($urandom(SEED));
    for (int k = 0; k < BEAMS; k++) begin
      br_re[k] = '0;
      br_im[k] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Load every coefficient through port A while idle
    for (int address = 0; address < 512; address++) begin
      register_access(1'b1, address, pick_coefficient(), rdata);
    end
    for (int address = 0; address < 512; address += 37) begin
      register_access(1'b0, address, '0, rdata);
      if (rdata !== coef_model[address]) begin
        $error("coefficient readback of word %0d: %h, expected %h", address, rdata, coef_model[address]);
        errors++;
      end
    end

    for (int setting = 0; setting < SETTINGS; setting++) begin
      cfg_coef_shift <= 3'($urandom_range(7));
      cfg_out_shift <= 4'((setting == 0) ? 0 : $urandom_range(15));
      repeat (2) @(negedge clk);
      for (int block = 0; block < 16; block++) begin
        automatic bit narrow = $urandom_range(2) != 0;
        for (int address = block * 32; address < block * 32 + 32; address++) begin
          register_access(1'b1, address, pick_coefficient(narrow, 13 - int'(cfg_coef_shift)), rdata);
        end
      end
      solver_on = (setting % 2) == 1;
      vary_out_shift = setting == SETTINGS - 1;
      fork
        begin
          for (int n = 0; n < SAMPLES_PER_SETTING; n++) begin
            send_sample(($urandom_range(3) == 0) ? PARTITION_CYCLES + $urandom_range(30) : PARTITION_CYCLES,
                        $urandom_range(4) != 0, $urandom_range(1), $urandom_range(7), $urandom_range(5));
          end
        end
        register_reads_while_running(setting % 2 == 0 ? 10 : 0);
      join
      solver_on = 1'b0;
      vary_out_shift = 1'b0;
      repeat (PARTITION_CYCLES) @(negedge clk);
      if (busy) begin
        $error("canceller still busy after its last sample");
        errors++;
      end
    end

    // Overruns: each pair an exact sample and one that follows it too closely, which must be exact
    for (int n = 0; n < 40; n++) begin
      send_sample(PARTITION_CYCLES, $urandom_range(4) != 0, $urandom_range(1), $urandom_range(7),
                  $urandom_range(5));
      send_sample((n < 4) ? n * 8 + 1 : $urandom_range(RESULT_OFFSET + 34, 1), $urandom_range(4) != 0,
                  $urandom_range(1), $urandom_range(7), $urandom_range(5));
    end
    repeat (PARTITION_CYCLES) @(negedge clk);

    if (flight.size() != 0) begin
      $error("%0d samples without results", flight.size());
      errors++;
    end
    if (clip_expected > results * 3 / 4) begin
      $error("%0d of %0d results saturated, too few in the linear range", clip_expected, results);
      errors++;
    end
    $display("results %0d, saturated %0d (clipped pulses %0d), solver writes %0d, same-word meetings %0d",
             results, clip_expected, clip_seen, solver_writes, conflicts);
    $display("register reads while running %0d, longest access %0d cycles", reg_reads, reg_worst);
    $display("overruns: %0d samples cut short, %0d of their results left unchecked", overrun_samples,
             overrun_results);
    // A sample cut short may have given some results before the next br_valid
    if (results < 8 * (SAMPLES_PER_SETTING * SETTINGS + 80 - overrun_samples) ||
        results > 8 * (SAMPLES_PER_SETTING * SETTINGS + 80) || overrun_samples == 0) begin
      $error("%0d results, expected %0d and up", results,
             8 * (SAMPLES_PER_SETTING * SETTINGS + 80 - overrun_samples));
      errors++;
    end
    if (conflicts == 0) begin
      $error("no same-word meeting was exercised");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "slc_canceller_tb FAILED with %0d errors", errors);
    end
    $display("slc_canceller_tb PASSED");
    $finish;
  end

endmodule
