// Unit testbench of slc_partition: beams, covariance and register-port access against a plain
// model of the number formats, with the latency and acknowledge timing checked at the pins
`timescale 1ns / 1ps

module slc_partition_tb;
  import slc_pkg::*;

  parameter int SEED = 1;
  parameter longint TIMEOUT_NS = 50_000_000;
  parameter int FRAMES = 12;
  parameter int FRAMES_PER_TEST_INTEGRATION = 3;

  // Pins to pins: a beat sampled by the input register at edge E gives its first beam beat from
  // the output register at edge E + PARTITION_LATENCY, and solver data at edge E + SLV_RD_LATENCY.
  // The beam register loads at E + BEAM_READY.
  localparam int BEAM_READY = PARTITION_CYCLES + 8;
  localparam int PARTITION_LATENCY = BEAM_READY + 39;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   errors = 0;

  initial #1 rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_start = 1'b0;
  logic [2:0]  smp_channel = '0;
  logic        smp_first = 1'b0;
  logic        smp_bank = 1'b0;
  logic        smp_cancel = 1'b0;
  logic        beam_valid;
  logic [15:0] beam_data;
  logic        mem_req = 1'b0;
  logic        mem_we = 1'b0;
  logic [1:0]  mem_sel = '0;
  logic [9:0]  mem_addr = '0;
  logic [31:0] mem_wdata = '0;
  logic        mem_ack;
  logic [31:0] mem_rdata;
  logic        slv_rd_req = 1'b0;
  logic        slv_rd_bank = 1'b0;
  logic [8:0]  slv_rd_addr = '0;
  logic        slv_rd_valid;
  logic [63:0] slv_rd_data;
  logic        slv_wr_en = 1'b0;
  logic [8:0]  slv_wr_addr = '0;
  logic [31:0] slv_wr_data = '0;
  logic [2:0]  cfg_beam_shift = '0;
  logic [2:0]  cfg_coef_shift = '0;
  logic [3:0]  cfg_out_shift = '0;
  logic        cfg_stopped = 1'b1;
  logic        sts_idle;
  logic        sts_refused;
  logic        sts_clipped;
  logic [3:0]  scan_out;

  slc_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_start(smp_start),
    .smp_channel(smp_channel),
    .smp_first(smp_first),
    .smp_bank(smp_bank),
    .smp_cancel(smp_cancel),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .mem_req(mem_req),
    .mem_we(mem_we),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack(mem_ack),
    .mem_rdata(mem_rdata),
    .slv_rd_req(slv_rd_req),
    .slv_rd_bank(slv_rd_bank),
    .slv_rd_addr(slv_rd_addr),
    .slv_rd_valid(slv_rd_valid),
    .slv_rd_data(slv_rd_data),
    .slv_wr_en(slv_wr_en),
    .slv_wr_addr(slv_wr_addr),
    .slv_wr_data(slv_wr_data),
    .cfg_beam_shift(cfg_beam_shift),
    .cfg_coef_shift(cfg_coef_shift),
    .cfg_out_shift(cfg_out_shift),
    .cfg_stopped(cfg_stopped),
    .sts_idle(sts_idle),
    .sts_refused(sts_refused),
    .sts_clipped(sts_clipped)
  );

  // A port-A write never meets a port-B read of the same coefficient word in one cycle
  property no_write_meets_read;
    @(posedge clk) disable iff (!rst_n)
      !(dut.u_canceller.u_coefficients.u_macro.A_MEN && dut.u_canceller.u_coefficients.u_macro.A_WEN &&
        dut.u_canceller.u_coefficients.u_macro.B_MEN &&
        dut.u_canceller.u_coefficients.u_macro.A_ADDR == dut.u_canceller.u_coefficients.u_macro.B_ADDR);
  endproperty

  assert property (no_write_meets_read)
  else begin
    $error("coefficient port-A write and port-B read of one word in one cycle");
    errors++;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "%m: timed out at cycle %0d", cycle);
  end

  // Memories as the model sees them
  logic [63:0] weights [512];
  logic [31:0] coefficients [512];
  int          coefficient_time [512];
  logic [63:0] covariance [2][512];
  logic [63:0] covariance_before [2][512];
  int          covariance_time [2][512];
  bit          covariance_written [2][512];

  // Number formats
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width, ref bit clip);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) begin
      clip = 1'b1;
      return high;
    end
    if (value < low) begin
      clip = 1'b1;
      return low;
    end
    return value;
  endfunction

  function automatic longint element_re(logic [15:0] word);
    return longint'($signed(word[7:0]));
  endfunction

  function automatic longint element_im(logic [15:0] word);
    return longint'($signed(word[15:8]));
  endfunction

  // Channel-samples in flight, oldest first. One involved in an overrun has its beats timed
  // but not compared, and leaves the covariance words of its channel unknown.
  typedef struct {
    int          input_edge;
    int          channel;
    int          bank;
    bit          first;
    bit          cancel;
    bit          involved;
    logic [15:0] beats [8];
    bit          clip;
  } sample_t;

  sample_t flight [$];
  int      samples_sent = 0;
  int      samples_lost = 0;
  int      beats_checked = 0;
  int      overrun_beats = 0;
  int      overrun_sent = 0;
  int      clipped_samples = 0;

  // The whole channel-sample through the model: beams, covariance words, output beats
  function automatic void model_sample(ref sample_t sample, input logic [15:0] elements [ELEMENTS]);
    longint b_re [BEAMS];
    longint b_im [BEAMS];
    longint v_re [BEAMS];
    longint v_im [BEAMS];
    longint acc_re;
    longint acc_im;
    longint w_re;
    longint w_im;
    longint y_re;
    longint y_im;
    longint c_re;
    longint c_im;
    int pair;
    int fraction;
    int address;
    int i;
    int j;
    logic [31:0] word_re;
    logic [31:0] word_im;
    logic [15:0] weight;
    logic [31:0] coefficient;
    int pair_i [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
    int pair_j [10] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
    sample.clip = 1'b0;
    pair = sample.channel >> 1;
    for (int k = 0; k < BEAMS; k++) begin
      acc_re = 0;
      acc_im = 0;
      for (int e = 0; e < ELEMENTS; e++) begin
        weight = weights[pair * 96 + 3 * e + k / 4][16 * (k % 4) +: 16];
        w_re = element_re(weight);
        w_im = element_im(weight);
        acc_re += w_re * element_re(elements[e]) - w_im * element_im(elements[e]);
        acc_im += w_re * element_im(elements[e]) + w_im * element_re(elements[e]);
      end
      b_re[k] = sat(round_shift(acc_re, int'(cfg_beam_shift)), 16, sample.clip);
      b_im[k] = sat(round_shift(acc_im, int'(cfg_beam_shift)), 16, sample.clip);
      v_re[k] = sat(round_shift(b_re[k], 4), 12, sample.clip);
      v_im[k] = sat(round_shift(b_im[k], 4), 12, sample.clip);
    end

    for (int w = 0; w < COV_WORDS; w++) begin
      if (w < 10) begin
        i = 8 + pair_i[w];
        j = 8 + pair_j[w];
      end else begin
        i = 8 + (w - 10) / 8;
        j = (w - 10) % 8;
      end
      word_re = 32'(v_re[i] * v_re[j] + v_im[i] * v_im[j]);
      word_im = 32'(v_im[i] * v_re[j] - v_re[i] * v_im[j]);
      address = sample.channel * 64 + w;
      covariance_before[sample.bank][address] = covariance[sample.bank][address];
      covariance_time[sample.bank][address] = sample.input_edge;
      if (sample.involved) begin
        covariance_written[sample.bank][address] = 1'b0;
      end else if (sample.first) begin
        covariance[sample.bank][address] = {word_im, word_re};
        covariance_written[sample.bank][address] = 1'b1;
      end else begin
        covariance[sample.bank][address][31:0] += word_re;
        covariance[sample.bank][address][63:32] += word_im;
      end
    end

    fraction = 13 - int'(cfg_coef_shift);
    for (int s = 0; s < SCIENCE; s++) begin
      y_re = b_re[s] <<< fraction;
      y_im = b_im[s] <<< fraction;
      if (sample.cancel) begin
        for (int a = 0; a < AUX; a++) begin
          coefficient = coefficients[sample.bank * 256 + sample.channel * 32 + s * 4 + a];
          c_re = longint'($signed(coefficient[15:0]));
          c_im = longint'($signed(coefficient[31:16]));
          y_re -= c_re * b_re[8 + a] + c_im * b_im[8 + a];
          y_im -= c_re * b_im[8 + a] - c_im * b_re[8 + a];
        end
      end
      sample.beats[s][7:0] = 8'(sat(round_shift(y_re, fraction + int'(cfg_out_shift)), 8, sample.clip));
      sample.beats[s][15:8] = 8'(sat(round_shift(y_im, fraction + int'(cfg_out_shift)), 8, sample.clip));
    end
  endfunction

  // Output beats: exactly PARTITION_LATENCY after the input register, science beam 0 first
  int beat_index = 0;

  always @(posedge clk) begin
    if (beam_valid) begin
      if (flight.size() == 0) begin
        $error("beam beat at cycle %0d with no channel-sample", cycle);
        errors++;
      end else begin
        if (cycle != flight[0].input_edge + PARTITION_LATENCY + 1 + beat_index) begin
          $error("beat %0d of the sample at %0d left at cycle %0d, latency %0d", beat_index,
                 flight[0].input_edge, cycle, cycle - 1 - flight[0].input_edge - beat_index);
          errors++;
        end
        if (!flight[0].involved && beam_data !== flight[0].beats[beat_index]) begin
          $error("sample at %0d channel %0d, beat %0d: %h, expected %h", flight[0].input_edge,
                 flight[0].channel, beat_index, beam_data, flight[0].beats[beat_index]);
          errors++;
        end
        beats_checked++;
        beat_index++;
        if (beat_index == SCIENCE) begin
          beat_index = 0;
          clipped_samples += int'(flight[0].clip);
          overrun_beats += SCIENCE * int'(flight[0].involved);
          void'(flight.pop_front());
        end
      end
    end else if (rst_n && beam_data !== '0) begin
      $error("beam_data %h without beam_valid", beam_data);
      errors++;
    end
  end

  // Clipping: a pulse comes only while a channel-sample with a saturated value is between its
  // beam register and the end of its covariance update
  int clip_pulses = 0;
  int sent_edge [$];
  bit sent_clip [$];
  int sent_channel [$];
  int sent_bank [$];

  always @(posedge clk) begin
    automatic bit explained = 1'b0;
    if (sts_clipped) begin
      clip_pulses++;
      foreach (sent_edge[n]) begin
        if (sent_clip[n] && cycle - sent_edge[n] > BEAM_READY - 4 &&
            cycle - sent_edge[n] < BEAM_READY + 96) begin
          explained = 1'b1;
        end
      end
      if (!explained) begin
        $error("sts_clipped at cycle %0d with no saturating sample inside", cycle);
        errors++;
      end
    end
  end

  // Stream of channel-samples with their beats spread over up to 24 cycles. An overrun test may
  // send only the first count beats, or the last beat late.
  task automatic send_sample(int channel, int bank, bit first, bit cancel, bit spread,
                             int count = BEATS, int late = 0, bit involved = 1'b0);
    sample_t sample;
    logic [15:0] elements [ELEMENTS];
    int offsets [BEATS];
    int beat;
    for (int e = 0; e < ELEMENTS; e++) begin
      case ($urandom_range(3))
        0: elements[e] = ($urandom_range(1) == 0) ? 16'h7f7f : 16'h8080;
        default: elements[e] = $urandom();
      endcase
    end
    offsets[0] = 0;
    for (int n = 1; n < BEATS; n++) begin
      offsets[n] = spread ? offsets[n - 1] + 1 + int'($urandom_range(1)) : n;
      if (offsets[n] > BEAT_WINDOW - 1 - (BEATS - 1 - n)) begin
        offsets[n] = BEAT_WINDOW - 1 - (BEATS - 1 - n);
      end
      if (offsets[n] <= offsets[n - 1]) begin
        offsets[n] = offsets[n - 1] + 1;
      end
    end
    if (late > offsets[BEATS - 1]) begin
      offsets[BEATS - 1] = late;
    end
    sample.input_edge = cycle;
    sample.channel = channel;
    sample.bank = bank;
    sample.first = first;
    sample.cancel = cancel;
    sample.involved = involved;
    model_sample(sample, elements);
    flight.push_back(sample);
    sent_edge.push_back(sample.input_edge);
    sent_clip.push_back(sample.clip || involved);
    sent_channel.push_back(channel);
    sent_bank.push_back(bank);
    samples_sent++;
    overrun_sent += int'(involved);
    beat = 0;
    for (int t = 0; t <= offsets[BEATS - 1] && beat < count; t++) begin
      if (traffic_stopped) begin
        break;
      end
      if (offsets[beat] == t) begin
        smp_valid <= 1'b1;
        smp_data <= {elements[2 * beat + 1], elements[2 * beat]};
        smp_start <= (beat == 0);
        smp_channel <= 3'(channel);
        smp_first <= first;
        smp_bank <= 1'(bank);
        smp_cancel <= cancel;
        beat++;
      end else begin
        smp_valid <= 1'b0;
        smp_start <= 1'b0;
        smp_data <= $urandom();
      end
      @(negedge clk);
    end
    smp_valid <= 1'b0;
    smp_start <= 1'b0;
  endtask

  // Register-port access: one request pulse, then the acknowledge pulse
  int ack_worst = 0;
  int ack_best = 1000;
  int refusals = 0;

  task automatic memory_access(bit write, int select, int address, logic [31:0] data,
                               output logic [31:0] rdata, output bit refused, output int latency);
    int begin_cycle;
    mem_req <= 1'b1;
    mem_we <= write;
    mem_sel <= 2'(select);
    mem_addr <= 10'(address);
    mem_wdata <= data;
    begin_cycle = cycle;
    @(negedge clk);
    mem_req <= 1'b0;
    mem_we <= $urandom();
    mem_sel <= $urandom();
    mem_addr <= $urandom();
    mem_wdata <= $urandom();
    refused = 1'b0;
    while (!mem_ack) begin
      if (sts_refused) begin
        $error("sts_refused without mem_ack");
        errors++;
      end
      @(negedge clk);
    end
    refused = sts_refused;
    rdata = mem_rdata;
    latency = cycle - begin_cycle;
    refusals += int'(refused);
    if (latency > ack_worst) begin
      ack_worst = latency;
    end
    if (latency < ack_best) begin
      ack_best = latency;
    end
    if (latency > 100) begin
      $error("access to memory %0d word %0d took %0d cycles", select, address, latency);
      errors++;
    end
    if ((refused || write) && rdata !== '0) begin
      $error("mem_rdata %h on a write or refused access", rdata);
      errors++;
    end
    @(negedge clk);
    if (mem_ack) begin
      $error("mem_ack longer than one cycle");
      errors++;
    end
  endtask

  // Latencies by kind, for the report
  int latency_seen [string];
  int latency_least [string];

  task automatic note_latency(string kind, int latency);
    if (!latency_seen.exists(kind) || latency > latency_seen[kind]) begin
      latency_seen[kind] = latency;
    end
    if (!latency_least.exists(kind) || latency < latency_least[kind]) begin
      latency_least[kind] = latency;
    end
  endtask

  task automatic expect_access(bit write, int select, int address, logic [31:0] data, bit refuse,
                               logic [31:0] expected, string kind);
    logic [31:0] rdata;
    bit refused;
    int latency;
    memory_access(write, select, address, data, rdata, refused, latency);
    note_latency(kind, latency);
    if (refused != refuse) begin
      $error("%s of memory %0d word %0d: refused %0d, expected %0d", kind, select, address, refused,
             refuse);
      errors++;
    end
    if (!write && !refuse && !$isunknown(expected) && rdata !== expected) begin
      $error("%s of memory %0d word %0d: %h, expected %h", kind, select, address, rdata, expected);
      errors++;
    end
  endtask

  // Solver reads: fixed latency, in order, exact on the held bank
  typedef struct {
    int          due;
    logic [63:0] expected;
  } read_t;

  read_t solver_reads [$];
  int    solver_count = 0;
  int    held_bank = -1;
  bit    solver_on = 1'b0;

  always @(negedge clk) begin
    slv_rd_req <= 1'b0;
    if (solver_on && held_bank >= 0 && $urandom_range(2) == 0) begin
      automatic int address = $urandom_range(7) * 64 + $urandom_range(COV_WORDS - 1);
      automatic read_t read;
      slv_rd_req <= 1'b1;
      slv_rd_bank <= 1'(held_bank);
      slv_rd_addr <= 9'(address);
      read.due = cycle + SLV_RD_LATENCY + 1;
      read.expected = covariance_written[held_bank][address] ? covariance[held_bank][address] : 'x;
      solver_reads.push_back(read);
    end
  end

  always @(posedge clk) begin
    if (slv_rd_valid) begin
      if (solver_reads.size() == 0 || solver_reads[0].due != cycle) begin
        $error("solver data at cycle %0d, not at the fixed latency", cycle);
        errors++;
      end else begin
        if (!$isunknown(solver_reads[0].expected) && slv_rd_data !== solver_reads[0].expected) begin
          $error("solver read: %h, expected %h", slv_rd_data, solver_reads[0].expected);
          errors++;
        end
        solver_count++;
        void'(solver_reads.pop_front());
      end
    end
    if (solver_reads.size() > 0 && solver_reads[0].due < cycle) begin
      $error("solver read due at cycle %0d did not return", solver_reads[0].due);
      errors++;
      void'(solver_reads.pop_front());
    end
  end

  // Register reads while running: covariance of either bank, coefficients, and refusals
  bit accesses_done = 1'b0;

  initial begin
    wait (running_accesses);
    accesses_while_running();
    accesses_done = 1'b1;
  end

  bit running_accesses = 1'b0;
  int running_reads = 0;

  task automatic accesses_while_running();
    int address;
    int bank;
    logic [31:0] rdata;
    bit refused;
    int latency;
    logic [63:0] latest;
    logic [63:0] earlier;
    int half;
    while (running_accesses) begin
      repeat ($urandom_range(20)) @(negedge clk);
      case ($urandom_range(5))
        0: expect_access(1'b1, 0, $urandom_range(1023), $urandom(), 1'b1, '0, "weight write, running");
        1: expect_access(1'b0, 0, $urandom_range(1023), '0, 1'b1, '0, "weight read, running");
        2: expect_access(1'b1, 3, $urandom_range(511), $urandom(), 1'b1, '0, "coefficient write, running");
        3: begin
          address = $urandom_range(511);
          earlier = coefficients[address];
          memory_access(1'b0, 3, address, '0, rdata, refused, latency);
          note_latency("coefficient read", latency);
          if (refused || (rdata !== coefficients[address] &&
                          !(cycle - coefficient_time[address] < 20 && rdata === earlier))) begin
            $error("coefficient read of word %0d: %h, expected %h", address, rdata,
                   coefficients[address]);
            errors++;
          end
        end
        default: begin
          bank = $urandom_range(1);
          address = $urandom_range(7) * 64 + $urandom_range(COV_WORDS - 1);
          half = $urandom_range(1);
          memory_access(1'b0, 1 + bank, 2 * address + half, '0, rdata, refused, latency);
          note_latency("covariance read", latency);
          latest = covariance[bank][address];
          earlier = covariance_before[bank][address];
          if (refused) begin
            $error("covariance read refused");
            errors++;
          end else if (covariance_written[bank][address]) begin
            if (rdata !== latest[32 * half +: 32] &&
                !(cycle - covariance_time[bank][address] < 2 * PARTITION_LATENCY &&
                  rdata === earlier[32 * half +: 32])) begin
              $error("covariance read of bank %0d word %0d: %h, expected %h", bank, address, rdata,
                     latest[32 * half +: 32]);
              errors++;
            end
          end
        end
      endcase
      running_reads++;
    end
  endtask

  // Solver coefficient writes to the bank that the next integration reads
  int solver_writes = 0;
  bit writer_on = 1'b0;
  int write_bank = 0;

  always @(negedge clk) begin
    slv_wr_en <= 1'b0;
    if (writer_on && $urandom_range(3) == 0) begin
      automatic int address = write_bank * 256 + $urandom_range(255);
      automatic logic [31:0] data = {16'($signed($urandom_range(1000)) - 500),
                                     16'($signed($urandom_range(1000)) - 500)};
      slv_wr_en <= 1'b1;
      slv_wr_addr <= 9'(address);
      slv_wr_data <= data;
      coefficients[address] = data;
      coefficient_time[address] = cycle;
      solver_writes++;
    end
  end

  // Whole covariance check through the solver port and the register port
  task automatic check_covariance(string when);
    logic [31:0] rdata;
    bit refused;
    int latency;
    int checked;
    checked = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 512; address++) begin
        if (!covariance_written[bank][address]) begin
          continue;
        end
        for (int half = 0; half < 2; half++) begin
          memory_access(1'b0, 1 + bank, 2 * address + half, '0, rdata, refused, latency);
          if (rdata !== covariance[bank][address][32 * half +: 32]) begin
            $error("%s: covariance bank %0d word %0d half %0d: %h, expected %h", when, bank, address,
                   half, rdata, covariance[bank][address][32 * half +: 32]);
            errors++;
          end
          checked++;
        end
      end
    end
    $display("%s: %0d covariance halves compared", when, checked);
  endtask

  // Core reset: asserted asynchronously at a random point, held for the minimum length, and
  // followed by an access in the first cycle after it ends
  localparam int RESET_CYCLES = 4;

  bit traffic_stopped = 1'b0;

  task automatic core_reset(int delay);
    logic [31:0] rdata;
    bit refused;
    int latency;
    #(delay);
    rst_n = 1'b0;
    traffic_stopped = 1'b1;
    smp_valid <= 1'b0;
    smp_start <= 1'b0;
    mem_req <= 1'b0;
    cfg_stopped <= 1'b1;
    solver_on = 1'b0;
    writer_on = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);

    // Covariance updates cut short by the reset
    foreach (sent_edge[n]) begin
      if (cycle - sent_edge[n] < BEAM_READY + 2 * COV_WORDS + 12) begin
        for (int w = 0; w < COV_WORDS; w++) begin
          covariance_written[sent_bank[n]][sent_channel[n] * 64 + w] = 1'b0;
        end
      end
    end
    samples_lost += flight.size();
    flight.delete();
    solver_reads.delete();
    beat_index = 0;
    if (beam_valid !== 1'b0 || mem_ack !== 1'b0 || slv_rd_valid !== 1'b0 || sts_refused !== 1'b0 ||
        sts_clipped !== 1'b0 || sts_idle !== 1'b1) begin
      $error("outputs in reset: beam %b ack %b solver %b refused %b clipped %b idle %b", beam_valid,
             mem_ack, slv_rd_valid, sts_refused, sts_clipped, sts_idle);
      errors++;
    end
    rst_n = 1'b1;
  endtask

  task automatic check_memories_kept(string when);
    int word;
    for (int n = 0; n < 24; n++) begin
      word = $urandom_range(4 * 96 - 1);
      expect_access(1'b0, 0, 2 * word + n % 2, '0, 1'b0, weights[word][32 * (n % 2) +: 32], when);
      word = $urandom_range(511);
      expect_access(1'b0, 3, word, '0, 1'b0, coefficients[word], when);
    end
  endtask

  task automatic send_spaced(int channel, int bank, bit first, bit cancel);
    int begin_cycle;
    begin_cycle = cycle;
    send_sample(channel, bank, first, cancel, $urandom_range(1));
    while (cycle - begin_cycle < PARTITION_CYCLES && !traffic_stopped) begin
      @(negedge clk);
    end
  endtask

  task automatic reset_tests();
    int word;
    logic [63:0] old_word;
    logic [31:0] rdata;
    bit refused;
    int latency;

    // In mid-traffic
    cfg_stopped <= 1'b0;
    traffic_stopped = 1'b0;
    fork
      begin
        for (int l = 0; l < LOCAL_CHANNELS && !traffic_stopped; l++) begin
          send_spaced(l, 0, 1'b1, 1'b0);
        end
      end
      core_reset(10 * (PARTITION_CYCLES * 3 + $urandom_range(200)) + 3);
    join
    expect_access(1'b0, 0, 10, '0, 1'b0, weights[5][31:0], "weight read after reset");
    check_memories_kept("contents after reset");

    // In the middle of a weight write, at each cycle of its way to the SRAM
    for (int delay = 0; delay < 6; delay++) begin
      word = $urandom_range(4 * 96 - 1);
      old_word = weights[word];
      mem_req <= 1'b1;
      mem_we <= 1'b1;
      mem_sel <= 2'd0;
      mem_addr <= 10'(2 * word);
      mem_wdata <= ~old_word[31:0];
      @(negedge clk);
      mem_req <= 1'b0;
      core_reset(10 * delay + 2);
      memory_access(1'b0, 0, 2 * word, '0, rdata, refused, latency);
      if (refused || (rdata !== old_word[31:0] && rdata !== ~old_word[31:0])) begin
        $error("weight word %0d after a reset in its write: %h, old %h", word, rdata, old_word[31:0]);
        errors++;
      end
      weights[word][31:0] = rdata;
      memory_access(1'b0, 0, 2 * word + 1, '0, rdata, refused, latency);
      if (rdata !== old_word[63:32]) begin
        $error("weight word %0d upper half changed by a reset in a lower-half write", word);
        errors++;
      end
    end
    check_memories_kept("contents after resets in writes");

    // Traffic again after the resets, all channels starting a new integration
    traffic_stopped = 1'b0;
    cfg_stopped <= 1'b0;
    for (int frame = 0; frame < 2; frame++) begin
      for (int l = 0; l < LOCAL_CHANNELS; l++) begin
        send_spaced(l, 1, frame == 0, 1'b1);
      end
    end
    cfg_stopped <= 1'b1;
    while (!sts_idle) begin
      @(negedge clk);
    end
    if (flight.size() != 0) begin
      $error("%0d channel-samples lost after the resets", flight.size());
      errors++;
    end
  endtask

  // Overruns: channel-samples closer than the schedule, and late beats, between exact ones.
  // Every channel-sample must give its eight beats at the fixed latency. The earlier one of a
  // close pair, or one with a late beat, loses its results; the rest stay exact.
  localparam int OVERRUN_SPACING [4] = '{8, 50, PARTITION_CYCLES - 1, 64};

  // A run of channel-samples closer than the schedule on channels 0 to 3, the last one exact
  // on a channel of 4 to 7 whose words are known and which it adds to, so that a stray write
  // of the ones before it would show
  task automatic send_close(int count, int spacing, int last, int bank);
    int begin_cycle;
    int beats;
    beats = (spacing < BEATS) ? spacing : BEATS;
    send_spaced(last, bank, 1'b1, $urandom_range(1));
    for (int n = 0; n < count - 1; n++) begin
      begin_cycle = cycle;
      send_sample(n % 4, bank, $urandom_range(1), $urandom_range(1), 1'b0, beats, 0, 1'b1);
      while (cycle - begin_cycle < spacing) begin
        @(negedge clk);
      end
    end
    send_spaced(last, bank, 1'b0, $urandom_range(1));
  endtask

  task automatic overrun_tests();
    int begin_cycle;
    int bank;
    bank = 1;
    cfg_stopped <= 1'b0;
    traffic_stopped = 1'b0;
    for (int n = 0; n < 12; n++) begin
      send_close(2, (n < 4) ? OVERRUN_SPACING[n] : $urandom_range(PARTITION_CYCLES - 1, BEATS / 2),
                 4 + n % 4, bank);
    end
    send_close(4, 64, 4, bank);
    send_close(3, 8, 5, bank);
    for (int n = 0; n < 4; n++) begin
      begin_cycle = cycle;
      send_sample(n, bank, $urandom_range(1), $urandom_range(1), 1'b0, BEATS,
                  $urandom_range(PARTITION_CYCLES - 1, BEAT_WINDOW), 1'b1);
      while (cycle - begin_cycle < PARTITION_CYCLES) begin
        @(negedge clk);
      end
      send_spaced(4 + n, bank, 1'b0, $urandom_range(1));
    end
    cfg_stopped <= 1'b1;
    while (!sts_idle) begin
      @(negedge clk);
    end
    if (flight.size() != 0) begin
      $error("%0d channel-samples without beats after the overruns", flight.size());
      errors++;
    end
    check_covariance("after the overruns");
  endtask

  // Integrations of FRAMES_PER_TEST_INTEGRATION frames, samples at the rated interval and slower,
  // cancellation from the third integration on where the flag is set
  task automatic run_stream();
    int integration;
    int frame_in;
    int frame_gap;
    int sample_begin;
    bit cancel_flag [2][LOCAL_CHANNELS];
    for (int frame = 0; frame < FRAMES; frame++) begin
      integration = frame / FRAMES_PER_TEST_INTEGRATION;
      frame_in = frame % FRAMES_PER_TEST_INTEGRATION;
      if (frame_in == 0) begin
        held_bank = (integration == 0) ? -1 : 1 - integration % 2;
        solver_on = 1'b0;
        writer_on = 1'b0;
        for (int l = 0; l < LOCAL_CHANNELS; l++) begin
          cancel_flag[integration % 2][l] = (integration >= 2) && ($urandom_range(3) != 0);
        end
      end
      if (frame == FRAMES - 1) begin
        running_accesses = 1'b0;
      end
      if (frame_in == 1 && integration >= 1) begin
        solver_on = 1'b1;
        writer_on = 1'b1;
        write_bank = 1 - integration % 2;
      end
      for (int l = 0; l < LOCAL_CHANNELS; l++) begin
        frame_gap = (frame % 3 == 2) ? PARTITION_CYCLES + $urandom_range(50) : PARTITION_CYCLES;
        sample_begin = cycle;
        send_sample(l, integration % 2, frame_in == 0, cancel_flag[integration % 2][l],
                    $urandom_range(1));
        if (frame == FRAMES - 1 && l == LOCAL_CHANNELS - 1) begin
          break;
        end
        while (cycle - sample_begin < frame_gap) begin
          @(negedge clk);
        end
        // Solver writes stop in the last frame so that the next integration sees them all
        if (frame_in == FRAMES_PER_TEST_INTEGRATION - 1 && l == 0) begin
          writer_on = 1'b0;
        end
      end
    end
    solver_on = 1'b0;
    writer_on = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    bit refused;
    int latency;
    void'($urandom(SEED));
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    if (sts_idle !== 1'b1 || mem_ack !== 1'b0 || beam_valid !== 1'b0 || slv_rd_valid !== 1'b0 ||
        sts_refused !== 1'b0 || sts_clipped !== 1'b0 || scan_out !== 4'd0) begin
      $error("outputs after reset: idle %b ack %b beam %b solver %b refused %b clipped %b", sts_idle,
             mem_ack, beam_valid, slv_rd_valid, sts_refused, sts_clipped);
      errors++;
    end

    // Settings
    cfg_beam_shift <= 3'($urandom_range(4, 7));
    cfg_coef_shift <= 3'($urandom_range(7));
    cfg_out_shift <= 4'($urandom_range(6));
    repeat (2) @(negedge clk);

    // Weights and coefficients while stopped and idle, through the register port
    for (int word = 0; word < 4 * 96; word++) begin
      weights[word] = {$urandom(), $urandom()};
      expect_access(1'b1, 0, 2 * word, weights[word][31:0], 1'b0, '0, "weight write");
      expect_access(1'b1, 0, 2 * word + 1, weights[word][63:32], 1'b0, '0, "weight write");
    end
    for (int word = 0; word < 4 * 96; word += 7) begin
      expect_access(1'b0, 0, 2 * word + (word % 2), '0, 1'b0, weights[word][32 * (word % 2) +: 32],
                    "weight read");
    end
    for (int address = 0; address < 512; address++) begin
      coefficients[address] = {16'($signed($urandom_range(2000)) - 1000),
                               16'($signed($urandom_range(2000)) - 1000)};
      if ($urandom_range(7) == 0) begin
        coefficients[address] = $urandom();
      end
      expect_access(1'b1, 3, address, coefficients[address], 1'b0, '0, "coefficient write");
    end
    expect_access(1'b0, 3, 77, '0, 1'b0, coefficients[77], "coefficient read");
    expect_access(1'b0, 3, 600, '0, 1'b0, '0, "coefficient beyond 511");
    expect_access(1'b1, 3, 600, 32'h1234_5678, 1'b0, '0, "coefficient beyond 511");
    expect_access(1'b0, 3, 600 - 512, '0, 1'b0, coefficients[600 - 512], "coefficient read");
    expect_access(1'b1, 1, 5, 32'h1, 1'b1, '0, "covariance write");
    expect_access(1'b1, 2, 5, 32'h1, 1'b1, '0, "covariance write");

    // Running
    cfg_stopped <= 1'b0;
    running_accesses = 1'b1;
    run_stream();
    wait (accesses_done);

    // Stop: accesses refused until the partition is idle
    cfg_stopped <= 1'b1;
    @(negedge clk);
    @(negedge clk);
    expect_access(1'b1, 0, 3, 32'hdead_beef, 1'b1, '0, "weight write while draining");
    expect_access(1'b1, 3, 3, 32'hdead_beef, 1'b1, '0, "coefficient write while draining");
    latency = 0;
    while (!sts_idle) begin
      @(negedge clk);
      latency++;
    end
    $display("sts_idle %0d cycles after the stop", latency);
    if (flight.size() != 0) begin
      $error("idle with %0d channel-samples still expected", flight.size());
      errors++;
    end
    repeat (200) @(negedge clk);
    check_covariance("after the run");
    weights[1][63:32] = $urandom();
    expect_access(1'b1, 0, 3, weights[1][63:32], 1'b0, '0, "weight write");
    expect_access(1'b0, 0, 3, '0, 1'b0, weights[1][63:32], "weight read");

    reset_tests();
    overrun_tests();

    $display("channel-samples %0d (%0d discarded by resets), beats checked %0d, saturating samples %0d (sts_clipped pulses %0d)",
             samples_sent, samples_lost, beats_checked, clipped_samples, clip_pulses);
    $display("solver reads %0d, solver writes %0d, register accesses while running %0d, refused %0d",
             solver_count, solver_writes, running_reads, refusals);
    foreach (latency_seen[kind]) begin
      $display("  %-32s %0d to %0d cycles from mem_req to mem_ack at the pins", kind, latency_least[kind],
               latency_seen[kind]);
    end
    $display("channel-samples in overruns %0d, their beats %0d", overrun_sent, overrun_beats);
    if (overrun_beats != SCIENCE * overrun_sent || overrun_sent == 0) begin
      $error("%0d beats from %0d channel-samples in overruns", overrun_beats, overrun_sent);
      errors++;
    end
    if (beats_checked != SCIENCE * (samples_sent - samples_lost)) begin
      $error("%0d beats checked of %0d", beats_checked, SCIENCE * (samples_sent - samples_lost));
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "slc_partition_tb FAILED with %0d errors", errors);
    end
    $display("slc_partition_tb PASSED");
    $finish;
  end

  // The beamformer's beam register cycle, for the latency budget
  int start_edge = -1;
  int beam_ready_seen = -1;

  always @(posedge clk) begin
    if (dut.in_smp_valid && dut.in_smp_start && start_edge < 0) begin
      start_edge = cycle;
    end
    if (dut.br_valid && beam_ready_seen < 0 && start_edge >= 0) begin
      beam_ready_seen = cycle - start_edge;
      $display("br_valid %0d cycles after smp_start is in the input register", beam_ready_seen);
    end
  end

endmodule
