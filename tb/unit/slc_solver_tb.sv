// Unit bench of slc_solver against the bit-exact model's coefficients
module slc_solver_tb;
  import slc_pkg::*;

  localparam int SOLVES = 4;
  localparam int WORDS = CHANNELS * COV_WORDS;
  localparam int COEFS = CHANNELS * SCIENCE * AUX;
  localparam int TIMEOUT = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic             start = 1'b0;
  logic             bank = 1'b0;
  logic             abort = 1'b0;
  logic [23:0]      floor = 24'd1;
  logic [2:0]       coef_shift = 3'd0;
  logic [3:0]       slv_rd_req;
  logic             slv_rd_bank;
  logic [8:0]       slv_rd_addr;
  logic [3:0]       slv_rd_valid;
  logic [3:0][63:0] slv_rd_data;
  logic [3:0]       slv_wr_en;
  logic [8:0]       slv_wr_addr;
  logic [31:0]      slv_wr_data;
  logic             flag_set;
  logic             flag_bank;
  logic [4:0]       flag_channel;
  logic             solving;
  logic             singular;
  logic             saturated;
  logic [31:0]      solve_cycles;

  slc_solver dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .bank         (bank),
    .abort        (abort),
    .floor        (floor),
    .coef_shift   (coef_shift),
    .slv_rd_req   (slv_rd_req),
    .slv_rd_bank  (slv_rd_bank),
    .slv_rd_addr  (slv_rd_addr),
    .slv_rd_valid (slv_rd_valid),
    .slv_rd_data  (slv_rd_data),
    .slv_wr_en    (slv_wr_en),
    .slv_wr_addr  (slv_wr_addr),
    .slv_wr_data  (slv_wr_data),
    .flag_set     (flag_set),
    .flag_bank    (flag_bank),
    .flag_channel (flag_channel),
    .solving      (solving),
    .singular     (singular),
    .saturated    (saturated),
    .solve_cycles (solve_cycles)
  );

  // Partition stand-ins: input register, then data in the output register SLV_RD_LATENCY edges later
  logic [63:0] covariance [PARTITIONS][2][512];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic        request_q;
    logic        bank_q;
    logic [8:0]  addr_q;
    logic        valid_q [SLV_RD_LATENCY];
    logic [63:0] data_q [SLV_RD_LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_q <= 1'b0;
        for (int stage = 0; stage < SLV_RD_LATENCY; stage++) begin
          valid_q[stage] <= 1'b0;
        end
      end else begin
        request_q <= slv_rd_req[p];
        for (int stage = 1; stage < SLV_RD_LATENCY; stage++) begin
          valid_q[stage] <= valid_q[stage - 1];
        end
        valid_q[0] <= request_q;
      end
    end

    always_ff @(posedge clk) begin
      bank_q <= slv_rd_bank;
      addr_q <= slv_rd_addr;
      // Data outside a valid cycle is junk on purpose
      data_q[0] <= request_q ? covariance[p][bank_q][addr_q] : {32'hDEAD0000 | 32'(p), 32'hBAD0BAD0};
      for (int stage = 1; stage < SLV_RD_LATENCY; stage++) begin
        data_q[stage] <= data_q[stage - 1];
      end
    end

    assign slv_rd_valid[p] = valid_q[SLV_RD_LATENCY - 1];
    assign slv_rd_data[p] = data_q[SLV_RD_LATENCY - 1];
  end

  // Coefficient writes as the partitions see them
  logic [31:0] written_value [PARTITIONS][512];
  int          written_count [PARTITIONS][512];
  int          writes_total;
  int          writes_before;

  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (slv_wr_en[p]) begin
        written_value[p][slv_wr_addr] <= slv_wr_data;
        written_count[p][slv_wr_addr] <= written_count[p][slv_wr_addr] + 1;
      end
    end
    if (slv_wr_en != 4'd0) begin
      writes_total <= writes_total + 1;
    end
  end

  // Flag pulses
  int flags_seen;
  int flag_errors;
  logic [1:0] expected_flags [CHANNELS];
  logic       expected_bank;

  always @(posedge clk) begin
    if (flag_set) begin
      if (flag_channel != 5'(flags_seen) || flag_bank != expected_bank
          || {singular, saturated} != expected_flags[flags_seen % CHANNELS]) begin
        if (flag_errors < 10) begin
          $display("flag mismatch: channel %0d (expected %0d), bank %0d, singular %0d saturated %0d (expected %b)",
                   flag_channel, flags_seen, flag_bank, singular, saturated, expected_flags[flags_seen % CHANNELS]);
        end
        flag_errors <= flag_errors + 1;
      end
      flags_seen <= flags_seen + 1;
    end else if (singular || saturated) begin
      $display("singular or saturated without flag_set");
      flag_errors <= flag_errors + 1;
    end
  end

  // Bench checks on the link
  int link_errors;
  always @(posedge clk) begin
    if (rst_n && ($countones(slv_rd_req) > 1 || $countones(slv_wr_en) > 1)) begin
      $display("more than one partition requested at once");
      link_errors <= link_errors + 1;
    end
    if (slv_rd_req != 4'd0 && slv_rd_bank != expected_bank) begin
      $display("read of the wrong bank");
      link_errors <= link_errors + 1;
    end
  end

  // Cases
  string       cases;
  logic [63:0] image [WORDS];
  logic [31:0] expected [COEFS];
  logic [27:0] settings [4 * SOLVES];
  logic [31:0] expected_cycles;
  int          passed;
  int          failed;

  task automatic load_solve(input int index);
    $readmemh($sformatf("%s/solve%0d_covariance.hex", cases, index), image);
    $readmemh($sformatf("%s/solve%0d_coefficients.hex", cases, index), expected);
    $readmemh($sformatf("%s/solve%0d_flags.hex", cases, index), expected_flags);
    bank = settings[4 * index][0];
    floor = settings[4 * index + 1][23:0];
    coef_shift = settings[4 * index + 2][2:0];
    expected_cycles = 32'(settings[4 * index + 3]);
    expected_bank = bank;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < COV_WORDS; w++) begin
        covariance[c % PARTITIONS][bank][(c / PARTITIONS) * 64 + w] = image[c * COV_WORDS + w];
      end
    end
    // The other bank holds junk, so a read of it shows
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int a = 0; a < 512; a++) begin
        covariance[p][!bank][a] = {32'h7FFF0000 | 32'(a), 32'h80000000};
      end
    end
  endtask

  task automatic clear_records();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int a = 0; a < 512; a++) begin
        written_count[p][a] = 0;
      end
    end
    flags_seen = 0;
    flag_errors = 0;
    writes_before = writes_total;
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_done(input string name);
    int cycles;
    cycles = 0;
    while (flags_seen < CHANNELS && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (flags_seen < CHANNELS) begin
      $display("%s: timed out with %0d channels flagged", name, flags_seen);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_coefficients(input string name);
    int errors;
    errors = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SCIENCE; s++) begin
        for (int a = 0; a < AUX; a++) begin
          int p;
          int addr;
          logic [31:0] want;
          p = c % PARTITIONS;
          addr = 256 * int'(bank) + (c / PARTITIONS) * 32 + s * 4 + a;
          want = expected[c * 32 + s * 4 + a];
          if (written_count[p][addr] != 1 || written_value[p][addr] != want) begin
            if (errors < 10) begin
              $display("%s: channel %0d science %0d aux %0d: written %0d times, %08h, model %08h",
                       name, c, s, a, written_count[p][addr], written_value[p][addr], want);
            end
            errors++;
          end
        end
      end
    end
    if (writes_total - writes_before != COEFS) begin
      $display("%s: %0d coefficient writes", name, writes_total - writes_before);
      errors++;
    end
    if (errors == 0 && flags_seen == CHANNELS && flag_errors == 0 && link_errors == 0 && !solving) begin
      $display("%s: %0d coefficients equal the model's, %0d channels flagged, solve_cycles %0d", name,
               COEFS, flags_seen, solve_cycles);
      passed++;
    end else begin
      $display("%s: FAILED, %0d coefficient errors, %0d flags, %0d flag errors, %0d link errors", name, errors,
               flags_seen, flag_errors, link_errors);
      failed++;
    end
    if (solve_cycles != expected_cycles || solve_cycles >= 32'd49152) begin
      $display("%s: solve_cycles %0d, the schedule model gives %0d, one integration is 49152", name,
               solve_cycles, expected_cycles);
      failed++;
    end
  endtask

  task automatic wait_for_reads();
    while (slv_rd_req == 4'd0) begin
      @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/solver";
    end
    $readmemh($sformatf("%s/settings.hex", cases), settings);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int a = 0; a < 512; a++) begin
        written_count[p][a] = 0;
      end
    end
    writes_total = 0;
    flags_seen = 0;
    flag_errors = 0;
    link_errors = 0;
    passed = 0;
    failed = 0;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    if (solving !== 1'b0 || slv_rd_req !== 4'd0 || slv_wr_en !== 4'd0 || flag_set !== 1'b0) begin
      $display("reset: control outputs not low");
      failed++;
    end

    // Plain solves
    for (int index = 0; index < SOLVES; index++) begin
      load_solve(index);
      pulse_start();
      clear_records();
      wait_done($sformatf("solve %0d", index));
      check_coefficients($sformatf("solve %0d", index));
    end

    // Abort with reads in flight: nothing is written afterwards and solving drops at once
    begin
      int late_writes;
      load_solve(3);
      pulse_start();
      clear_records();
      repeat (2000) @(posedge clk);
      wait_for_reads();
      repeat (2) @(posedge clk);
      @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      late_writes = writes_total;
      repeat (200) @(posedge clk);
      if (writes_total != late_writes || solving || slv_rd_req != 4'd0) begin
        $display("abort: %0d writes after abort, solving %0d", writes_total - late_writes, solving);
        failed++;
      end else begin
        $display("abort: no write and no read after the abort");
        passed++;
      end
    end

    // Abort and start in one cycle: the abort wins
    begin
      @(negedge clk);
      abort = 1'b1;
      start = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      start = 1'b0;
      repeat (100) @(posedge clk);
      if (solving || slv_rd_req != 4'd0) begin
        $display("abort with start: the solver started");
        failed++;
      end else begin
        $display("abort with start: the solver stayed idle");
        passed++;
      end
    end

    // Start while reads of an abandoned solve are in flight, twice, then run to the end
    begin
      pulse_start();
      clear_records();
      repeat (1500) @(posedge clk);
      wait_for_reads();
      repeat (3) @(posedge clk);
      @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      clear_records();
      repeat (4000) @(posedge clk);
      wait_for_reads();
      repeat (1) @(posedge clk);
      pulse_start();
      clear_records();
      wait_done("restart");
      check_coefficients("restart");
    end

    // Core reset in mid-solve, then a whole solve
    begin
      load_solve(1);
      pulse_start();
      repeat (3000) @(posedge clk);
      wait_for_reads();
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      @(negedge clk);
      if (solving !== 1'b0 || slv_rd_req !== 4'd0 || slv_wr_en !== 4'd0 || flag_set !== 1'b0) begin
        $display("reset in mid-solve: control outputs not low");
        failed++;
      end
      rst_n = 1'b1;
      repeat (2) @(posedge clk);
      pulse_start();
      clear_records();
      wait_done("after reset");
      check_coefficients("after reset");
    end

    $display("slc_solver_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("slc_solver_tb failed");
    end
    $finish;
  end

endmodule
