// Unit testbench of slc_beamformer against a direct model of the beam arithmetic
`timescale 1ns / 1ps

module slc_beamformer_tb;
  import slc_pkg::*;

  parameter int COLUMNS = MAC_COLUMNS;
  parameter int SEED = 1;
  parameter int SAMPLES = 60;

  localparam int GROUPS = BEAMS / COLUMNS;
  localparam int GROUP_BITS = (GROUPS > 4) ? 3 : 2;
  localparam int SPACING = ELEMENTS * GROUPS;
  localparam int LATENCY = 8 + SPACING;
  localparam int WORDS_PER_PAIR = ELEMENTS * BEAMS / 4;

  // Spacings of the overrun pairs, from smp_start to smp_start
  localparam int OVERRUN_SPACING [4] = '{8, 50, SPACING - 1, BEATS};

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.25 clk = !clk;

  // DUT
  logic                   smp_valid = 1'b0;
  logic [31:0]            smp_data = '0;
  logic                   smp_start = 1'b0;
  logic [2:0]             smp_channel = '0;
  logic                   smp_first = 1'b0;
  logic                   smp_bank = 1'b0;
  logic                   smp_cancel = 1'b0;
  logic [2:0]             cfg_beam_shift = '0;
  logic [2:0]             cfg_coef_shift = '0;
  logic [3:0]             cfg_out_shift = '0;
  logic                   wt_acc_en = 1'b0;
  logic                   wt_acc_we = 1'b0;
  logic [8:0]             wt_acc_addr = '0;
  logic [63:0]            wt_acc_wdata = '0;
  logic [63:0]            wt_acc_wmask = '0;
  logic                   wt_acc_rvalid;
  logic [63:0]            wt_acc_rdata;
  logic                   br_valid;
  logic [2:0]             br_channel;
  logic                   br_first;
  logic                   br_bank;
  logic                   br_cancel;
  logic [2:0]             br_coef_shift;
  logic [3:0]             br_out_shift;
  logic [BEAMS-1:0][15:0] br_re;
  logic [BEAMS-1:0][15:0] br_im;
  logic                   br_clipped;
  logic                   bf_busy;

  slc_beamformer #(
    .COLUMNS(COLUMNS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_start(smp_start),
    .smp_channel(smp_channel),
    .smp_first(smp_first),
    .smp_bank(smp_bank),
    .smp_cancel(smp_cancel),
    .cfg_beam_shift(cfg_beam_shift),
    .cfg_coef_shift(cfg_coef_shift),
    .cfg_out_shift(cfg_out_shift),
    .wt_acc_en(wt_acc_en),
    .wt_acc_we(wt_acc_we),
    .wt_acc_addr(wt_acc_addr),
    .wt_acc_wdata(wt_acc_wdata),
    .wt_acc_wmask(wt_acc_wmask),
    .wt_acc_rvalid(wt_acc_rvalid),
    .wt_acc_rdata(wt_acc_rdata),
    .br_valid(br_valid),
    .br_channel(br_channel),
    .br_first(br_first),
    .br_bank(br_bank),
    .br_cancel(br_cancel),
    .br_coef_shift(br_coef_shift),
    .br_out_shift(br_out_shift),
    .br_re(br_re),
    .br_im(br_im),
    .br_clipped(br_clipped),
    .bf_busy(bf_busy)
  );

  bind slc_beamformer slc_buffer_checker #(
    .GROUPS(GROUPS),
    .GROUP_BITS(GROUP_BITS)
  ) u_buffer_checker (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .read_valid(read_valid),
    .read_element(read_element),
    .read_group(read_group)
  );

  int errors = 0;

  // Reference of the beam arithmetic
  logic [63:0] weight_words [512];

  typedef struct {
    logic [2:0]  channel;
    logic        first;
    logic        bank;
    logic        cancel;
    logic [2:0]  coef_shift;
    logic [3:0]  out_shift;
    logic [15:0] re [BEAMS];
    logic [15:0] im [BEAMS];
    logic        clipped;
    int          start;
    bit          involved;
  } beams_t;

  function automatic logic [16:0] reference_requantize(longint value, int shift);
    longint rounded;
    if (shift == 0)
      rounded = value;
    else
      rounded = (value + (64'sd1 <<< (shift - 1))) >>> shift;
    if (rounded > 32767)
      return {1'b1, 16'h7fff};
    if (rounded < -32768)
      return {1'b1, 16'h8000};
    return {1'b0, rounded[15:0]};
  endfunction

  function automatic beams_t reference_beams(logic [15:0] elements [ELEMENTS], logic [2:0] channel,
                                             int shift);
    beams_t result;
    int pair;
    pair = int'(channel) / 2;
    result.clipped = 1'b0;
    for (int k = 0; k < BEAMS; k++) begin
      longint sum_re;
      longint sum_im;
      logic [16:0] quantized;
      sum_re = 0;
      sum_im = 0;
      for (int e = 0; e < ELEMENTS; e++) begin
        logic [15:0] weight;
        longint xr;
        longint xi;
        longint wr;
        longint wi;
        weight = weight_words[pair * WORDS_PER_PAIR + 3 * e + k / 4][16 * (k % 4) +: 16];
        xr = longint'($signed(elements[e][7:0]));
        xi = longint'($signed(elements[e][15:8]));
        wr = longint'($signed(weight[7:0]));
        wi = longint'($signed(weight[15:8]));
        sum_re += xr * wr - xi * wi;
        sum_im += xr * wi + xi * wr;
      end
      quantized = reference_requantize(sum_re, shift);
      result.re[k] = quantized[15:0];
      result.clipped |= quantized[16];
      quantized = reference_requantize(sum_im, shift);
      result.im[k] = quantized[15:0];
      result.clipped |= quantized[16];
    end
    return result;
  endfunction

  // Cycle count, sampled at each rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Monitor: channel-samples in flight, group landings, tags and the busy flag. A channel-sample
  // involved in an overrun has its br_valid and tags checked, but its beams are unknown.
  beams_t issued [$];
  beams_t forming [$];
  logic [15:0] expect_re [BEAMS];
  logic [15:0] expect_im [BEAMS];
  logic        expect_known [BEAMS];
  int          formed = 0;
  int          dropped = 0;
  int          sent = 0;
  int          resets = 0;
  int          overrun_formed = 0;
  int          overrun_sent = 0;

  initial begin
    for (int k = 0; k < BEAMS; k++)
      expect_known[k] = 1'b0;
  end

  logic rst_previous = 1'b0;

  always @(posedge clk) begin
    // Group landings. A group seen here was loaded at the edge before, so it counts even
    // if a reset has come since.
    if (rst_previous) begin
      foreach (forming[n]) begin
        for (int j = 0; j < GROUPS; j++) begin
          if (cycle == forming[n].start + LATENCY - (GROUPS - 1) + j) begin
            for (int k = j * COLUMNS; k < (j + 1) * COLUMNS; k++) begin
              expect_re[k] = forming[n].re[k];
              expect_im[k] = forming[n].im[k];
              expect_known[k] = !forming[n].involved;
            end
          end
        end
      end
    end
    rst_previous = rst_n;

    if (!rst_n) begin
      dropped += issued.size() + forming.size();
      issued.delete();
      forming.delete();
    end else begin
      logic busy_expected;

      // Started channel-samples
      if (smp_valid && smp_start) begin
        beams_t entry;
        if (issued.size() == 0) begin
          $error("start with nothing issued");
          errors++;
        end else begin
          entry = issued.pop_front();
          entry.start = cycle;
          forming.push_back(entry);
        end
      end

      // Beam register against the reference, every cycle
      for (int k = 0; k < BEAMS; k++) begin
        if (expect_known[k] && (br_re[k] !== expect_re[k] || br_im[k] !== expect_im[k])) begin
          $error("cycle %0d beam %0d: %h %h, expected %h %h", cycle, k, br_re[k], br_im[k],
                 expect_re[k], expect_im[k]);
          errors++;
        end
      end

      // Completion and tags
      if (forming.size() > 0 && cycle == forming[0].start + LATENCY) begin
        beams_t done;
        done = forming.pop_front();
        if (br_valid !== 1'b1) begin
          $error("cycle %0d: br_valid missing", cycle);
          errors++;
        end
        if (br_channel !== done.channel || br_first !== done.first || br_bank !== done.bank
            || br_cancel !== done.cancel) begin
          $error("cycle %0d: tags %0d %b %b %b, expected %0d %b %b %b", cycle, br_channel,
                 br_first, br_bank, br_cancel, done.channel, done.first, done.bank, done.cancel);
          errors++;
        end
        if (br_coef_shift !== done.coef_shift || br_out_shift !== done.out_shift) begin
          $error("cycle %0d: COEF_SHIFT %0d and OUT_SHIFT %0d, expected %0d and %0d as at smp_start",
                 cycle, br_coef_shift, br_out_shift, done.coef_shift, done.out_shift);
          errors++;
        end
        if (!done.involved && br_clipped !== done.clipped) begin
          $error("cycle %0d: br_clipped %b, expected %b", cycle, br_clipped, done.clipped);
          errors++;
        end
        formed++;
        overrun_formed += int'(done.involved);
      end else if (br_valid !== 1'b0) begin
        $error("cycle %0d: br_valid unexpected", cycle);
        errors++;
      end else if (br_clipped !== 1'b0) begin
        $error("cycle %0d: br_clipped outside br_valid", cycle);
        errors++;
      end

      // Busy from the start beat to the cycle before br_valid
      busy_expected = smp_valid;
      foreach (forming[n]) begin
        if (cycle > forming[n].start && cycle < forming[n].start + LATENCY)
          busy_expected = 1'b1;
      end
      if (bf_busy !== busy_expected) begin
        $error("cycle %0d: bf_busy %b, expected %b", cycle, bf_busy, busy_expected);
        errors++;
      end
    end
  end

  // Weight access port
  int access_reads [$];
  logic [63:0] access_expect [$];
  int access_checked = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_reads.delete();
      access_expect.delete();
    end else begin
      if (access_reads.size() > 0 && cycle == access_reads[0] + 2) begin
        logic [63:0] expected;
        void'(access_reads.pop_front());
        expected = access_expect.pop_front();
        if (wt_acc_rvalid !== 1'b1 || wt_acc_rdata !== expected) begin
          $error("cycle %0d: weight read %b %h, expected %h", cycle, wt_acc_rvalid, wt_acc_rdata,
                 expected);
          errors++;
        end
        access_checked++;
      end else if (wt_acc_rvalid !== 1'b0) begin
        $error("cycle %0d: wt_acc_rvalid unexpected", cycle);
        errors++;
      end
      if (wt_acc_en && !wt_acc_we) begin
        access_reads.push_back(cycle);
        access_expect.push_back(weight_words[wt_acc_addr]);
      end
    end
  end

  // Stimulus changes 1 ns after the rising edge, clear of the edge in every simulator
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic write_weight(int address, logic [63:0] data, logic [63:0] mask);
    wt_acc_en = 1'b1;
    wt_acc_we = 1'b1;
    wt_acc_addr = 9'(address);
    wt_acc_wdata = data;
    wt_acc_wmask = mask;
    weight_words[address] = (weight_words[address] & ~mask) | (data & mask);
    step();
    wt_acc_en = 1'b0;
    wt_acc_we = 1'b0;
    wt_acc_wdata = {$urandom, $urandom};
    wt_acc_wmask = {$urandom, $urandom};
  endtask

  task automatic read_weight(int address);
    wt_acc_en = 1'b1;
    wt_acc_we = 1'b0;
    wt_acc_addr = 9'(address);
    step();
    wt_acc_en = 1'b0;
  endtask

  // Weight sets: random, or extreme values that drive the accumulators to full scale
  task automatic load_weights(int kind);
    for (int address = 0; address < 512; address++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      if (kind == 1) begin
        for (int lane = 0; lane < 8; lane++)
          data[8 * lane +: 8] = ($urandom_range(1) == 1) ? 8'h80 : 8'h7f;
      end
      write_weight(address, data, '1);
    end
    repeat (3) step();
    for (int address = 0; address < 512; address++)
      read_weight(address);
    repeat (3) step();
  endtask

  // One channel-sample, the first count beats at the given offsets from beat 0. A core reset
  // ends it, and the next one starts in the first cycle after the reset.
  task automatic send_sample(int offsets [BEATS], int element_kind, int count = BEATS,
                             bit involved = 1'b0);
    logic [15:0] elements [ELEMENTS];
    beams_t entry;
    logic [2:0] channel;
    int beat;
    int t;

    for (int e = 0; e < ELEMENTS; e++) begin
      if (element_kind == 1)
        elements[e] = {($urandom_range(1) == 1) ? 8'h80 : 8'h7f, ($urandom_range(1) == 1) ? 8'h80 : 8'h7f};
      else if (element_kind == 2)
        elements[e] = 16'h8080;
      else
        elements[e] = 16'($urandom);
    end
    channel = 3'($urandom);
    entry = reference_beams(elements, channel, int'(cfg_beam_shift));
    entry.channel = channel;
    entry.first = 1'($urandom);
    entry.bank = 1'($urandom);
    entry.cancel = 1'($urandom);
    entry.coef_shift = 3'($urandom);
    entry.out_shift = 4'($urandom);
    entry.involved = involved;
    issued.push_back(entry);
    sent++;
    overrun_sent += int'(involved);

    beat = 0;
    t = 0;
    while (beat < count) begin
      if (!rst_n) begin
        smp_valid = 1'b0;
        smp_start = 1'b0;
        wait (rst_n);
        return;
      end
      if (t == offsets[beat]) begin
        smp_valid = 1'b1;
        smp_start = beat == 0;
        smp_data = {elements[2 * beat + 1], elements[2 * beat]};
        if (beat == 0) begin
          smp_channel = entry.channel;
          smp_first = entry.first;
          smp_bank = entry.bank;
          smp_cancel = entry.cancel;
          cfg_coef_shift = entry.coef_shift;
          cfg_out_shift = entry.out_shift;
        end else begin
          smp_channel = 3'($urandom);
          smp_first = 1'($urandom);
          smp_bank = 1'($urandom);
          smp_cancel = 1'($urandom);
          cfg_coef_shift = 3'($urandom);
          cfg_out_shift = 4'($urandom);
        end
        beat++;
      end else begin
        smp_valid = 1'b0;
        smp_start = 1'($urandom);
        smp_data = $urandom;
        cfg_coef_shift = 3'($urandom);
        cfg_out_shift = 4'($urandom);
      end
      step();
      t++;
    end
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  // Beat patterns within the 24-cycle window
  typedef enum int {PACKED, SPREAD, LATEST} pattern_t;

  function automatic void beat_offsets(pattern_t pattern, output int offsets [BEATS]);
    case (pattern)
      PACKED: begin
        for (int b = 0; b < BEATS; b++)
          offsets[b] = b;
      end
      LATEST: begin
        offsets[0] = 0;
        for (int b = 1; b < BEATS; b++)
          offsets[b] = BEAT_WINDOW - BEATS + b;
      end
      default: begin
        logic [BEAT_WINDOW-1:1] used;
        int chosen;
        int b;
        used = '0;
        chosen = 0;
        while (chosen < BEATS - 1) begin
          int slot;
          slot = $urandom_range(BEAT_WINDOW - 1, 1);
          if (!used[slot]) begin
            used[slot] = 1'b1;
            chosen++;
          end
        end
        offsets[0] = 0;
        b = 1;
        for (int slot = 1; slot < BEAT_WINDOW; slot++) begin
          if (used[slot]) begin
            offsets[b] = slot;
            b++;
          end
        end
      end
    endcase
  endfunction

  // A run of channel-samples, at the rated spacing or with random gaps
  task automatic send_run(int count, int max_gap, int element_kind, int pattern_choice);
    int resets_seen;
    for (int n = 0; n < count; n++) begin
      int offsets [BEATS];
      pattern_t pattern;
      int gap;
      if (pattern_choice >= 0)
        pattern = pattern_t'(pattern_choice);
      else
        pattern = pattern_t'($urandom_range(2));
      beat_offsets(pattern, offsets);
      resets_seen = resets;
      send_sample(offsets, element_kind);
      if (resets != resets_seen)
        continue;
      gap = (max_gap > 0) ? $urandom_range(max_gap) : 0;
      repeat (SPACING - offsets[BEATS - 1] - 1 + gap) begin
        if (resets != resets_seen)
          break;
        step();
      end
    end
  endtask

  // Core reset at a random point of a run, asserted between clock edges and released
  // just after one, as the partition's reset synchronizer does
  task automatic reset_in_run(int count);
    fork
      send_run(count, 0, 0, -1);
      begin
        repeat ($urandom_range(count * SPACING - 1, 1)) step();
        case ($urandom_range(3))
          0: #0.4;
          1: #2.9;
          2: #5.1;
          default: #7.3;
        endcase
        rst_n = 1'b0;
        resets++;
        repeat (4) step();
        rst_n = 1'b1;
      end
    join
  endtask

  // Channel-samples closer than the schedule (OVERRUN), each with the beats that fit before the
  // next start. Every one but the last loses its beams.
  task automatic send_burst(int count, int spacing);
    int offsets [BEATS];
    int beats;
    beat_offsets(PACKED, offsets);
    beats = (spacing < BEATS) ? spacing : BEATS;
    for (int n = 0; n < count - 1; n++) begin
      send_sample(offsets, 0, beats, 1'b1);
      repeat (spacing - beats) step();
    end
    send_sample(offsets, 0);
    repeat (SPACING - BEATS) step();
  endtask

  // Late beats (OVERRUN): the last two beats after the window, the last one anywhere up to
  // the next channel-sample
  task automatic send_late();
    int offsets [BEATS];
    beat_offsets(PACKED, offsets);
    offsets[BEATS - 2] = BEAT_WINDOW + int'($urandom_range(8));
    offsets[BEATS - 1] = $urandom_range(SPACING - 1, offsets[BEATS - 2] + 1);
    send_sample(offsets, 0, BEATS, 1'b1);
    repeat (SPACING - offsets[BEATS - 1] - 1) step();
  endtask

  task automatic drain();
    repeat (LATENCY + 4) step();
    if (issued.size() != 0 || forming.size() != 0) begin
      $error("channel-samples left over: %0d issued, %0d forming", issued.size(), forming.size());
      errors++;
    end
  endtask

  initial begin
    int seed;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();

    // Weights, written and read back, then a masked write
    load_weights(0);
    for (int n = 0; n < 16; n++) begin
      int address;
      address = $urandom_range(511);
      write_weight(address, {$urandom, $urandom}, {$urandom, $urandom});
      step();
      read_weight(address);
      repeat (3) step();
    end

    // Rated spacing with every shift, then gaps
    for (int shift = 0; shift < 8; shift++) begin
      cfg_beam_shift = 3'(shift);
      step();
      send_run(SAMPLES / 8, 0, 0, -1);
      drain();
    end
    cfg_beam_shift = 3'($urandom);
    step();
    send_run(SAMPLES / 2, 3 * SPACING, 0, -1);
    drain();

    // Latest beats at the rated spacing
    send_run(SAMPLES / 4, 0, 0, int'(LATEST));
    drain();

    // Full-scale weights and elements, saturating at small shifts
    load_weights(1);
    for (int shift = 0; shift < 8; shift += 3) begin
      cfg_beam_shift = 3'(shift);
      step();
      send_run(6, 0, 1, -1);
      send_run(2, 0, 2, int'(PACKED));
      drain();
    end

    // Core resets in mid-traffic, the weights kept
    cfg_beam_shift = 3'($urandom);
    step();
    for (int n = 0; n < 8; n++) begin
      reset_in_run(3);
      drain();
    end
    read_weight($urandom_range(511));
    repeat (3) step();

    // Overruns between exact channel-samples. Bursts keep at most four channel-samples between
    // smp_start and br_valid, as the stream never has more, so that every tag is known.
    dut.u_buffer_checker.enabled = 1'b0;
    cfg_beam_shift = 3'($urandom);
    step();
    send_run(2, 0, 0, -1);
    foreach (OVERRUN_SPACING[n]) begin
      send_burst(2, OVERRUN_SPACING[n]);
      send_run(1, 0, 0, -1);
    end
    for (int n = 0; n < 6; n++) begin
      send_burst(2, $urandom_range(SPACING - 1, 1));
      send_run(1, 0, 0, -1);
    end
    send_burst(4, 8);
    send_run(1, 0, 0, -1);
    send_burst(8, (LATENCY + 3) / 4);
    send_run(1, 0, 0, -1);
    for (int n = 0; n < 4; n++) begin
      send_late();
      send_run(1, 0, 0, -1);
    end
    drain();
    dut.u_buffer_checker.enabled = 1'b1;
    send_run(SAMPLES / 8, 0, 0, -1);
    drain();

    // New weights after traffic, rated spacing with mixed patterns
    load_weights(0);
    cfg_beam_shift = 3'd5;
    step();
    send_run(SAMPLES / 2, 0, 0, -1);
    drain();

    if (formed + dropped != sent || dropped == 0) begin
      $error("%0d channel-samples formed and %0d dropped by reset, %0d sent", formed, dropped, sent);
      errors++;
    end
    if (overrun_formed != overrun_sent || overrun_sent == 0) begin
      $error("%0d of %0d channel-samples in overruns gave br_valid", overrun_formed, overrun_sent);
      errors++;
    end
    if (access_checked == 0) begin
      $error("no weight read checked");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: columns %0d, %0d channel-samples formed (%0d in overruns), %0d dropped by %0d resets, %0d weight reads, latency %0d",
             COLUMNS, formed, overrun_formed, dropped, resets, access_checked, LATENCY);
    $finish;
  end

endmodule
