// Unit testbench of slc_covariance against a plain model of the covariance sums
`timescale 1ns / 1ps

module slc_covariance_tb;
  import slc_pkg::*;

  parameter int SEED = 1;
  parameter longint TIMEOUT_NS = 10_000_000;
  parameter int SAMPLES = 240;
  parameter int FRAMES_PER_TEST_INTEGRATION = 3;

  // The unit sees the solver request from the partition input register and its reply goes to
  // the partition output register, so the unit itself takes one cycle less.
  localparam int UNIT_READ_LATENCY = SLV_RD_LATENCY - 1;
  localparam int STABLE_CYCLES = PARTITION_CYCLES - 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  initial #1 rst_n = 1'b0;

  logic               br_valid = 1'b0;
  logic [2:0]         br_channel = '0;
  logic               br_first = 1'b0;
  logic               br_bank = 1'b0;
  logic signed [15:0] br_re [BEAMS];
  logic signed [15:0] br_im [BEAMS];
  logic               slv_rd_req = 1'b0;
  logic               slv_rd_bank = 1'b0;
  logic [8:0]         slv_rd_addr = '0;
  logic               slv_rd_valid;
  logic [63:0]        slv_rd_data;
  logic               reg_req = 1'b0;
  logic               reg_bank = 1'b0;
  logic [8:0]         reg_addr = '0;
  logic               reg_grant;
  logic               reg_rvalid;
  logic [63:0]        reg_rdata;
  logic               busy;
  logic               clipped;

  slc_covariance dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .br_valid(br_valid),
    .br_channel(br_channel),
    .br_first(br_first),
    .br_bank(br_bank),
    .br_re(br_re),
    .br_im(br_im),
    .slv_rd_req(slv_rd_req),
    .slv_rd_bank(slv_rd_bank),
    .slv_rd_addr(slv_rd_addr),
    .slv_rd_valid(slv_rd_valid),
    .slv_rd_data(slv_rd_data),
    .reg_req(reg_req),
    .reg_bank(reg_bank),
    .reg_addr(reg_addr),
    .reg_grant(reg_grant),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .busy(busy),
    .clipped(clipped)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference, the specification's formats: v = sat12(round(b, 4)), word = sum v_i conj(v_j)
  logic [63:0] model [2][512];
  logic [63:0] model_before [2][512];
  bit          written [2][512];
  int          pair_i [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
  int          pair_j [10] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};

  function automatic int quantize12(int value, ref bit clip);
    int rounded;
    rounded = (value + 8) >>> 4;
    if (rounded > 2047) begin
      clip = 1'b1;
      return 2047;
    end
    if (rounded < -2048) begin
      clip = 1'b1;
      return -2048;
    end
    return rounded;
  endfunction

  function automatic void model_sample(int channel, int bank, bit first, ref bit clip,
                                      input logic signed [15:0] beam_re [BEAMS],
                                      input logic signed [15:0] beam_im [BEAMS]);
    int vr [BEAMS];
    int vi [BEAMS];
    int i;
    int j;
    int address;
    logic [31:0] re;
    logic [31:0] im;
    clip = 1'b0;
    for (int k = 0; k < BEAMS; k++) begin
      vr[k] = quantize12(int'(beam_re[k]), clip);
      vi[k] = quantize12(int'(beam_im[k]), clip);
    end
    for (int w = 0; w < COV_WORDS; w++) begin
      if (w < 10) begin
        i = 8 + pair_i[w];
        j = 8 + pair_j[w];
      end else begin
        i = 8 + (w - 10) / 8;
        j = (w - 10) % 8;
      end
      re = 32'(vr[i] * vr[j] + vi[i] * vi[j]);
      im = 32'(vi[i] * vr[j] - vr[i] * vi[j]);
      address = channel * 64 + w;
      model_before[bank][address] = model[bank][address];
      if (first || !written[bank][address]) begin
        if (!first) begin
          $error("bench: word %0d of bank %0d integrated before a first sample", address, bank);
        end
        model[bank][address] = {im, re};
      end else begin
        model[bank][address][31:0] = model[bank][address][31:0] + re;
        model[bank][address][63:32] = model[bank][address][63:32] + im;
      end
      written[bank][address] = 1'b1;
    end
  endfunction

  // Beams: random, full scale, the rounding edges and small values
  function automatic logic signed [15:0] pick_beam(int style);
    logic signed [15:0] edges [8] = '{16'sh7fff, -16'sh8000, 16'sh7ff8, 16'sh7ff7, -16'sh7ff8,
                                      -16'sh7ff9, 16'sh0008, -16'sh0009};
    case (style)
      0: return $urandom();
      1: return edges[$urandom_range(7)];
      default: return 16'($signed($urandom_range(200)) - 100);
    endcase
  endfunction

  // Sample driver: one channel-sample every PARTITION_CYCLES or more, beams stable for exactly
  // STABLE_CYCLES from br_valid and then scrambled
  int  sample_cycle [$];
  int  last_start = -1000;
  int  last_channel;
  int  last_bank;
  bit  expect_clip [$];
  int  held_bank = 1;
  int  integration_count = 0;
  bit  samples_done = 1'b0;

  task automatic send_samples();
    int gap;
    int style;
    int frame;
    int integration;
    bit clip;
    logic signed [15:0] new_re [BEAMS];
    logic signed [15:0] new_im [BEAMS];
    for (int n = 0; n < SAMPLES; n++) begin
      frame = n / LOCAL_CHANNELS;
      integration = frame / FRAMES_PER_TEST_INTEGRATION;
      gap = ($urandom_range(3) == 0) ? PARTITION_CYCLES + $urandom_range(40) : PARTITION_CYCLES;
      while (cycle - last_start < gap) begin
        @(negedge clk);
        if (cycle - last_start == STABLE_CYCLES) begin
          for (int k = 0; k < BEAMS; k++) begin
            br_re[k] <= $urandom();
            br_im[k] <= $urandom();
          end
        end
      end
      style = $urandom_range(4);
      for (int k = 0; k < BEAMS; k++) begin
        new_re[k] = pick_beam(style);
        new_im[k] = pick_beam(style);
        br_re[k] <= new_re[k];
        br_im[k] <= new_im[k];
      end
      last_channel = n % LOCAL_CHANNELS;
      last_bank = integration % 2;
      model_sample(last_channel, last_bank, (frame % FRAMES_PER_TEST_INTEGRATION) == 0, clip,
                   new_re, new_im);
      expect_clip.push_back(clip);
      br_valid <= 1'b1;
      br_channel <= 3'(last_channel);
      br_bank <= 1'(last_bank);
      br_first <= (frame % FRAMES_PER_TEST_INTEGRATION) == 0;
      held_bank = 1 - last_bank;
      last_start = cycle;
      sample_cycle.push_back(cycle);
      @(negedge clk);
      br_valid <= 1'b0;
    end
    repeat (PARTITION_CYCLES) @(negedge clk);
    samples_done = 1'b1;
  endtask

  // Overruns: a br_valid that comes before the last schedule has ended. The earlier channel-sample
  // leaves the words of its channel (0 to 3) unknown. The later one adds to known words of a
  // channel of 4 to 7 and must be exact, which it is not if a write of the earlier one strays.
  bit overrun_phase = 1'b0;
  int overrun_pairs = 0;

  task automatic send_one(int channel, int bank, bit first, bit involved);
    bit clip;
    logic signed [15:0] new_re [BEAMS];
    logic signed [15:0] new_im [BEAMS];
    for (int k = 0; k < BEAMS; k++) begin
      new_re[k] = pick_beam(0);
      new_im[k] = pick_beam(0);
      br_re[k] <= new_re[k];
      br_im[k] <= new_im[k];
    end
    if (involved) begin
      for (int w = 0; w < COV_WORDS; w++) begin
        written[bank][channel * 64 + w] = 1'b0;
      end
    end else begin
      model_sample(channel, bank, first, clip, new_re, new_im);
    end
    br_valid <= 1'b1;
    br_channel <= 3'(channel);
    br_bank <= 1'(bank);
    br_first <= first;
    last_start = cycle;
    @(negedge clk);
    br_valid <= 1'b0;
  endtask

  task automatic send_overruns();
    int spacing;
    int bank;
    overrun_phase = 1'b1;
    for (int n = 0; n < 24; n++) begin
      bank = $urandom_range(1);
      case (n)
        0: spacing = 1;
        1: spacing = 8;
        2: spacing = 50;
        default: spacing = $urandom_range(2 * COV_WORDS + 6, 1);
      endcase
      send_one(4 + n % 4, bank, 1'b1, 1'b0);
      repeat (PARTITION_CYCLES - 1) @(negedge clk);
      send_one(n % 4, bank, $urandom_range(1), 1'b1);
      repeat (spacing - 1) @(negedge clk);
      send_one(4 + n % 4, bank, 1'b0, 1'b0);
      repeat (PARTITION_CYCLES - 1) @(negedge clk);
      overrun_pairs++;
    end
    overrun_phase = 1'b0;
  endtask

  // Clipping: one or more pulses while a sample with a saturating beam is read, none otherwise
  int clip_pulses = 0;
  int clip_samples = 0;
  int clip_checked = 0;
  bit clip_seen;

  always @(posedge clk) begin
    if (clipped) begin
      clip_pulses <= clip_pulses + 1;
    end
  end

  always @(posedge clk) begin
    if (br_valid) begin
      clip_seen = 1'b0;
    end
    if (clipped) begin
      clip_seen = 1'b1;
    end
    if (last_start > 0 && cycle == last_start + PARTITION_CYCLES - 4 && expect_clip.size() > 0) begin
      if (clip_seen != expect_clip[0]) begin
        $error("clipped was %0d for the sample at cycle %0d, expected %0d", clip_seen, last_start,
               expect_clip[0]);
        errors++;
      end
      clip_samples += int'(expect_clip[0]);
      clip_checked++;
      void'(expect_clip.pop_front());
    end
  end

  // SRAM use of each sample at the macro pins: 42 writes, and 42 reads unless it is the first of
  // its integration. Solver and register reads on that bank are taken off.
  int schedule_max = 0;
  int sample_reads = 0;
  int sample_writes = 0;
  int counted_bank = 0;
  bit counted_first = 1'b0;
  bit counting = 1'b0;
  bit granted_last = 1'b0;
  int granted_bank = 0;
  bit solver_last = 1'b0;
  int solver_bank = 0;

  always @(posedge clk) begin
    automatic bit men;
    automatic bit wen;
    if (br_valid) begin
      if (counting && !overrun_phase) begin
        if (sample_writes != COV_WORDS || sample_reads != (counted_first ? 0 : COV_WORDS)) begin
          $error("sample before cycle %0d: %0d reads and %0d writes (first %0d)", cycle, sample_reads,
                 sample_writes, counted_first);
          errors++;
        end
        if (sample_reads + sample_writes > schedule_max) begin
          schedule_max = sample_reads + sample_writes;
        end
      end
      counting = 1'b1;
      counted_bank = int'(br_bank);
      counted_first = br_first;
      sample_reads = 0;
      sample_writes = 0;
    end
    men = counted_bank ? dut.u_bank_b.u_macro.A_MEN : dut.u_bank_a.u_macro.A_MEN;
    wen = counted_bank ? dut.u_bank_b.u_macro.A_WEN : dut.u_bank_a.u_macro.A_WEN;
    if (men && wen) begin
      sample_writes++;
    end else if (men) begin
      sample_reads++;
    end
    if (granted_last && granted_bank == counted_bank) begin
      sample_reads--;
    end
    if (solver_last && solver_bank == counted_bank) begin
      sample_reads--;
    end
    granted_last = reg_grant;
    granted_bank = int'(reg_bank);
    solver_last = slv_rd_req;
    solver_bank = int'(slv_rd_bank);
  end

  // Solver reads of the held bank, checked exactly at the fixed latency
  typedef struct {
    int          due;
    logic [63:0] expected;
    int          address;
  } read_t;

  read_t solver_reads [$];
  int    solver_count = 0;

  always @(posedge clk) begin
    if (rst_n && !samples_done && $urandom_range(3) == 0) begin
      automatic int address = $urandom_range(7) * 64 + $urandom_range(COV_WORDS - 1);
      automatic read_t read;
      slv_rd_req <= 1'b1;
      slv_rd_bank <= 1'(held_bank);
      slv_rd_addr <= 9'(address);
      read.due = cycle + 1 + UNIT_READ_LATENCY;
      read.expected = written[held_bank][address] ? model[held_bank][address] : 'x;
      read.address = held_bank * 512 + address;
      solver_reads.push_back(read);
    end else begin
      slv_rd_req <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (slv_rd_valid) begin
      if (solver_reads.size() == 0 || solver_reads[0].due != cycle) begin
        $error("solver read returned at cycle %0d, not at its fixed latency", cycle);
        errors++;
      end else begin
        if (!$isunknown(solver_reads[0].expected) && slv_rd_data !== solver_reads[0].expected) begin
          $error("solver read of bank %0d word %0d: %h, expected %h", solver_reads[0].address / 512,
                 solver_reads[0].address % 512, slv_rd_data, solver_reads[0].expected);
          errors++;
        end
        solver_count++;
        void'(solver_reads.pop_front());
      end
    end
    if (solver_reads.size() > 0 && solver_reads[0].due < cycle) begin
      $error("solver read due at cycle %0d never returned", solver_reads[0].due);
      errors++;
      void'(solver_reads.pop_front());
    end
  end

  // Register reads of either bank: wait for a free cycle, return within 100 cycles
  int reg_count = 0;
  int reg_worst = 0;

  task automatic register_read(int bank, int address, output logic [63:0] data, output int wait_cycles);
    int begin_cycle;
    begin_cycle = cycle;
    reg_req <= 1'b1;
    reg_bank <= 1'(bank);
    reg_addr <= 9'(address);
    #1;
    while (!reg_grant) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    reg_req <= 1'b0;
    while (!reg_rvalid) begin
      @(negedge clk);
    end
    data = reg_rdata;
    wait_cycles = cycle - begin_cycle;
    if (wait_cycles > 100) begin
      $error("register read of bank %0d word %0d took %0d cycles", bank, address, wait_cycles);
      errors++;
    end
    if (wait_cycles > reg_worst) begin
      reg_worst = wait_cycles;
    end
    reg_count++;
    @(negedge clk);
  endtask

  task automatic random_register_reads();
    logic [63:0] data;
    int wait_cycles;
    int bank;
    int address;
    bit in_flight;
    while (!samples_done) begin
      repeat ($urandom_range(30)) @(negedge clk);
      bank = $urandom_range(1);
      address = $urandom_range(7) * 64 + $urandom_range(COV_WORDS - 1);
      register_read(bank, address, data, wait_cycles);
      if (!written[bank][address]) begin
        continue;
      end
      in_flight = (bank == last_bank) && (address / 64 == last_channel) && (cycle - last_start < PARTITION_CYCLES);
      if (data !== model[bank][address] && !(in_flight && data === model_before[bank][address])) begin
        $error("register read of bank %0d word %0d: %h, expected %h", bank, address, data,
               model[bank][address]);
        errors++;
      end
    end
  endtask

  // Every word of both banks at the end
  task automatic final_dump();
    logic [63:0] data;
    int wait_cycles;
    int checked;
    checked = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 512; address++) begin
        if (!written[bank][address]) begin
          continue;
        end
        register_read(bank, address, data, wait_cycles);
        if (data !== model[bank][address]) begin
          $error("final read of bank %0d word %0d: %h, expected %h", bank, address, data,
                 model[bank][address]);
          errors++;
        end
        checked++;
      end
    end
    $display("final dump: %0d words compared", checked);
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
    fork
      send_samples();
      random_register_reads();
    join
    send_overruns();
    repeat (10) @(negedge clk);
    final_dump();
    if (solver_reads.size() != 0) begin
      $error("%0d solver reads outstanding", solver_reads.size());
      errors++;
    end
    $display("samples %0d, solver reads %0d, register reads %0d (longest %0d cycles), overrun pairs %0d",
             SAMPLES, solver_count, reg_count, reg_worst, overrun_pairs);
    $display("schedule SRAM cycles per sample: at most %0d; clipped samples %0d of %0d checked",
             schedule_max, clip_samples, clip_checked);
    if (schedule_max != 2 * COV_WORDS) begin
      $error("schedule took %0d SRAM cycles a sample, expected %0d", schedule_max, 2 * COV_WORDS);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "slc_covariance_tb FAILED with %0d errors", errors);
    end
    $display("slc_covariance_tb PASSED");
    $finish;
  end

endmodule
