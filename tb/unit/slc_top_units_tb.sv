// Unit testbench of the top's own units: input unit, register crossing, register file, output merge
//
// The units are wired as in the top, with behavioural partitions and solver. A cycle model of
// the input unit's rules checks every distribution register, and directed phases cover frame
// alignment after reset, RUN at random cycles, OVERRUN, the register handshake with each reset
// in every phase of a transfer, and the refusal rules.
module slc_top_units_tb;
  import slc_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // Clocks: clk at 8.5 ns, reg_clk at 40 ns with a random phase
  // Stimulus changes SKEW after the clock edge and is read back there, so that no simulator
  // has to order the bench against the design at an edge.
  localparam int SKEW = 500;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int unsigned seed_phase;

  initial begin
    forever #4250 clk = ~clk;
  end

  initial begin
    seed_phase = $urandom_range(1, 399);
    repeat (seed_phase) #100;
    forever #20000 reg_clk = ~reg_clk;
  end

  // Pins
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        out_valid;
  logic [15:0] out_data;

  // Units as wired in the top
  logic core_rst_n;
  logic control_rst_n;

  logic [PARTITIONS-1:0]       smp_valid;
  logic [PARTITIONS-1:0][31:0] smp_data;
  logic [PARTITIONS-1:0]       smp_start;
  logic [PARTITIONS-1:0][2:0]  smp_channel;
  logic [PARTITIONS-1:0]       smp_first;
  logic [PARTITIONS-1:0]       smp_bank;
  logic [PARTITIONS-1:0]       smp_cancel;
  logic [PARTITIONS-1:0]       cfg_stopped;
  logic [PARTITIONS-1:0]       beam_valid = '0;
  logic [PARTITIONS-1:0][15:0] beam_data = '0;
  logic [PARTITIONS-1:0]       mem_req;
  logic                        mem_we;
  logic [1:0]                  mem_sel;
  logic [9:0]                  mem_addr;
  logic [31:0]                 mem_wdata;
  logic [PARTITIONS-1:0]       mem_ack = '0;
  logic [PARTITIONS-1:0][31:0] mem_rdata = '0;
  logic [PARTITIONS-1:0]       sts_idle = '1;
  logic [PARTITIONS-1:0]       sts_refused = '0;
  logic [PARTITIONS-1:0]       sts_clipped = '0;

  logic        ctrl_run;
  logic [2:0]  cfg_beam_shift;
  logic [2:0]  cfg_coef_shift;
  logic [3:0]  cfg_out_shift;
  logic [23:0] solve_floor;
  logic        overrun;
  logic        running;
  logic [15:0] integration;
  logic        solve_start;
  logic        solve_bank;
  logic        solve_abort;
  logic        flag_set = 1'b0;
  logic        flag_bank = 1'b0;
  logic [4:0]  flag_channel = '0;
  logic        solving = 1'b0;
  logic        solving_forced = 1'b0;
  logic        singular = 1'b0;
  logic        saturated = 1'b0;
  logic [31:0] solve_cycles = 32'h0001_2345;

  logic        access_valid;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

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
    .solving(solving | solving_forced),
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

  slc_output_merge u_output_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // Error count and phase name for messages
  int errors = 0;
  string phase = "reset";

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t] %s: %s", $time, phase, message);
  endtask

  // ID carries the revision in bits 7:4 and the column count less one in bits 3:0
  localparam logic [31:0] ID_VALUE = {24'h534C43, 4'(REVISION), 4'(MAC_COLUMNS - 1)};

  // Clip flag of partition 2, which reads 0 before revision 1
  localparam logic [31:0] CLIP_FLAG_2 = REVISION >= 1 ? 32'h0000_4000 : 32'h0;

  // Addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_CFG = 16'h0003;
  localparam logic [15:0] ADDR_SOLVE = 16'h0004;
  localparam logic [15:0] ADDR_SOLVE_CYCLES = 16'h0005;
  localparam logic [15:0] ADDR_INTEGRATION = 16'h0006;

  function automatic logic [15:0] window(input int partition, input int sel, input bit broadcast,
                                         input int word);
    return {1'b1, 2'(partition), 2'(sel), broadcast, 10'(word)};
  endfunction

  // Channelizer: shares rst_n, first beat exactly 8 clk cycles after rst_n rises
  int  spacing_min = SAMPLE_CYCLES;
  int  spacing_max = SAMPLE_CYCLES;
  bit  spread_beats = 1'b0;
  bit  inject_short = 1'b0;
  bit  inject_late = 1'b0;
  int  stream_frames = 0;
  int  stream_channel = 0;
  bit  hold_frame = 1'b0;
  bit  holding = 1'b0;
  int  hold_offset = 0;
  int  held_frames = 0;

  // Frame start held back until a CTRL write is about to be strobed, then sent so that it
  // reaches the input register hold_offset cycles after the strobe
  task automatic wait_for_ctrl_write(output bit cut);
    int waited;
    waited = 0;
    cut = 1'b0;
    in_valid = 1'b0;
    holding = 1'b1;
    while (!(u_reg_bridge.issue && u_reg_bridge.held_we && u_reg_bridge.held_addr == 16'h0001)
           && waited < 20000) begin
      @(posedge clk);
      #(SKEW);
      waited++;
      if (!rst_n) begin
        cut = 1'b1;
        holding = 1'b0;
        return;
      end
    end
    holding = 1'b0;
    held_frames++;
    repeat (hold_offset) begin
      @(posedge clk);
      #(SKEW);
    end
  endtask

  task automatic send_channel_sample(input int frame, input int channel, output bit cut);
    int offsets[16];
    int spacing;
    int slot;
    bit late;
    bit short_gap;

    late = inject_late;
    short_gap = inject_short;
    inject_late = 1'b0;
    inject_short = 1'b0;

    // Beat offsets within the window of 24 cycles
    offsets[0] = 0;
    for (int b = 1; b < BEATS; b++) begin
      if (spread_beats) begin
        offsets[b] = offsets[b - 1] + 1 + (($urandom_range(0, 99) < 40) ? 1 : 0);
        if (offsets[b] > BEAT_WINDOW - BEATS + b) begin
          offsets[b] = BEAT_WINDOW - BEATS + b;
        end
      end else begin
        offsets[b] = b;
      end
    end
    if (late) begin
      offsets[BEATS - 1] = BEAT_WINDOW;
    end

    spacing = $urandom_range(spacing_min, spacing_max);
    if (late && spacing <= BEAT_WINDOW) begin
      spacing = BEAT_WINDOW + 1;
    end
    if (short_gap) begin
      spacing = SAMPLE_CYCLES - 1;
    end

    cut = 1'b0;
    slot = 0;
    for (int t = 0; t < spacing; t++) begin
      if (!rst_n) begin
        in_valid = 1'b0;
        cut = 1'b1;
        return;
      end
      if (slot < BEATS && offsets[slot] == t) begin
        in_valid = 1'b1;
        in_data = {16'($urandom), 7'(frame), 4'(slot), 5'(channel)};
        slot++;
      end else begin
        in_valid = 1'b0;
        in_data = 32'($urandom);
      end
      @(posedge clk);
      #(SKEW);
    end
  endtask

  initial begin
    forever begin
      bit cut;
      in_valid = 1'b0;
      @(posedge rst_n);
      repeat (7) @(posedge clk);
      #(SKEW);
      stream_frames = 0;
      cut = 1'b0;
      while (!cut) begin
        if (hold_frame) begin
          wait_for_ctrl_write(cut);
        end
        for (int c = 0; c < CHANNELS && !cut; c++) begin
          stream_channel = c;
          send_channel_sample(stream_frames, c, cut);
        end
        stream_frames++;
      end
    end
  end

  // Reset-time check: first beat at the input register 8 edges after rst_n rises
  int edges_since_reset = -1;
  int first_beat_edge = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset <= -1;
    end else if (edges_since_reset < 0) begin
      edges_since_reset <= 1;
    end else begin
      edges_since_reset <= edges_since_reset + 1;
    end
    if (rst_n && in_valid && first_beat_edge < 0) begin
      first_beat_edge = (edges_since_reset < 0) ? 1 : edges_since_reset + 1;
    end
  end

  // Partitions: memory access, refusal and idle
  logic [31:0] memory [PARTITIONS][4][1024];
  int          idle_count [PARTITIONS];
  bit          pending [PARTITIONS];
  int          pending_count [PARTITIONS];
  bit          pending_we [PARTITIONS];
  bit [1:0]    pending_sel [PARTITIONS];
  bit [9:0]    pending_word [PARTITIONS];
  bit [31:0]   pending_wdata [PARTITIONS];
  bit          pending_refuse [PARTITIONS];
  int          long_reads = 100;  // a negative value is a fixed latency
  int          requests_seen = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (core_rst_n !== 1'b1) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        pending[p] = 1'b0;
        idle_count[p] = 0;
      end
      mem_ack <= '0;
      sts_refused <= '0;
      sts_idle <= '1;
    end else begin
      mem_ack <= '0;
      sts_refused <= '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        // Idle: nothing for 150 cycles after the last channel-sample start
        if (smp_valid[p] && smp_start[p]) begin
          idle_count[p] = 150;
        end else if (idle_count[p] > 0) begin
          idle_count[p]--;
        end
        sts_idle[p] <= (idle_count[p] == 0);

        if (pending[p]) begin
          if (pending_count[p] == 0) begin
            pending[p] = 1'b0;
            mem_ack[p] <= 1'b1;
            mem_rdata[p] <= 32'd0;
            if (pending_refuse[p]) begin
              sts_refused[p] <= 1'b1;
            end else if (pending_we[p]) begin
              memory[p][pending_sel[p]][pending_word[p]] = pending_wdata[p];
            end else begin
              mem_rdata[p] <= memory[p][pending_sel[p]][pending_word[p]];
            end
          end else begin
            pending_count[p]--;
          end
        end

        if (mem_req[p]) begin
          requests_seen++;
          if (pending[p]) begin
            fail($sformatf("partition %0d got a request with one outstanding", p));
          end
          pending[p] = 1'b1;
          pending_we[p] = mem_we;
          pending_sel[p] = mem_sel;
          pending_word[p] = mem_addr;
          pending_wdata[p] = mem_wdata;
          pending_refuse[p] = (mem_we && (mem_sel == 2'd1 || mem_sel == 2'd2))
                           || ((mem_sel == 2'd0 || (mem_sel == 2'd3 && mem_we))
                               && !(cfg_stopped[p] && sts_idle[p]));
          if (!mem_we && (mem_sel == 2'd1 || mem_sel == 2'd2 || mem_sel == 2'd3)) begin
            pending_count[p] = (long_reads < 0) ? -long_reads : $urandom_range(1, long_reads);
          end else begin
            pending_count[p] = $urandom_range(1, 4);
          end
        end
      end
    end
  end

  // Solver: sets the flags of a solve channel by channel; on request a stale flag pulse
  // is sent alongside an abort, as a solver that had not yet seen it would
  bit inject_stale_flag = 1'b0;
  int solve_channel_cycles = 1100;
  int solve_channel = 0;
  int solve_count = 0;
  int solve_timer = 0;
  bit solve_flag_bank = 1'b0;
  int solve_starts = 0;
  int solve_aborts = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (core_rst_n !== 1'b1) begin
      flag_set <= 1'b0;
      solving <= 1'b0;
      solve_timer = 0;
    end else begin
      flag_set <= 1'b0;
      if (u_input_unit.ending && inject_stale_flag && solving) begin
        flag_set <= 1'b1;
        flag_bank <= solve_flag_bank;
        flag_channel <= 5'(solve_channel);
      end else if (solve_abort) begin
        solve_aborts++;
        solving <= 1'b0;
      end else if (solve_start) begin
        solve_starts++;
        solving <= 1'b1;
        solve_flag_bank = solve_bank;
        solve_channel = 0;
        solve_timer = solve_channel_cycles;
      end else if (solving) begin
        if (solve_timer == 0) begin
          flag_set <= 1'b1;
          flag_bank <= solve_flag_bank;
          flag_channel <= 5'(solve_channel);
          solve_timer = solve_channel_cycles;
          if (solve_channel == CHANNELS - 1) begin
            solving <= 1'b0;
          end
          solve_channel++;
        end else begin
          solve_timer--;
        end
      end
    end
  end

  // Cycle model of the input unit's rules
  bit          model_valid;
  logic [31:0] model_data;
  int          model_beat;
  int          model_channel;
  int          model_gap;
  bit          model_running;
  bit          model_stop_request;
  bit          model_run_previous;
  int          model_frame;
  int          model_integration;
  bit          model_integrated;
  int          model_age;
  bit          model_flags [2][CHANNELS];
  bit          model_abort_sent;
  bit          expect_ready;
  bit          expect_valid [PARTITIONS];
  logic [31:0] expect_data;
  bit          expect_start;
  int          expect_channel;
  bit          expect_first;
  bit          expect_bank;
  bit          expect_cancel;
  bit          expect_stopped;
  bit          expect_overrun;
  bit          expect_solve_start;
  bit          expect_solve_bank;
  bit          expect_abort;
  int          expect_integration;
  int          overruns_seen = 0;
  int          cancelled_beats = 0;
  int          processed_beats = 0;
  int          restarts_seen = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (core_rst_n !== 1'b1) begin
      model_valid = 1'b0;
      model_beat = 0;
      model_channel = 0;
      model_gap = SAMPLE_CYCLES;
      model_running = 1'b0;
      model_stop_request = 1'b0;
      model_run_previous = 1'b0;
      model_frame = 0;
      model_integration = 0;
      model_integrated = 1'b0;
      model_age = 0;
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          model_flags[b][c] = 1'b0;
        end
      end
      model_abort_sent = 1'b0;
      expect_ready = 1'b0;
    end else begin
      bit frame_start;
      bit sample_start;
      bit stop_pending;
      bit ending;
      bit restart;
      bit continuing;

      // Compare what the previous edge produced
      if (expect_ready) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (smp_valid[p] !== expect_valid[p]) begin
            fail($sformatf("smp_valid[%0d] %b, expected %b", p, smp_valid[p], expect_valid[p]));
          end else if (expect_valid[p]) begin
            if (smp_data[p] !== expect_data || smp_start[p] !== expect_start
                || smp_channel[p] !== 3'(expect_channel) || smp_first[p] !== expect_first
                || smp_bank[p] !== expect_bank || smp_cancel[p] !== expect_cancel) begin
              fail($sformatf("partition %0d tags %h %b %0d %b %b %b, expected %h %b %0d %b %b %b",
                             p, smp_data[p], smp_start[p], smp_channel[p], smp_first[p],
                             smp_bank[p], smp_cancel[p], expect_data, expect_start,
                             expect_channel, expect_first, expect_bank, expect_cancel));
            end
          end
          if (cfg_stopped[p] !== expect_stopped) begin
            fail($sformatf("cfg_stopped[%0d] %b, expected %b", p, cfg_stopped[p], expect_stopped));
          end
        end
        if (overrun !== expect_overrun) begin
          fail($sformatf("overrun %b, expected %b", overrun, expect_overrun));
        end
        if (solve_start !== expect_solve_start || (expect_solve_start && solve_bank !== expect_solve_bank)) begin
          fail($sformatf("solve start %b bank %b, expected %b %b", solve_start, solve_bank,
                         expect_solve_start, expect_solve_bank));
        end
        if (solve_abort !== expect_abort) begin
          fail($sformatf("solve abort %b, expected %b", solve_abort, expect_abort));
        end
        if (running && integration !== 16'(expect_integration)) begin
          fail($sformatf("integration %0d, expected %0d", integration, expect_integration));
        end
      end

      // Rules at the beat now in the input register
      sample_start = model_valid && model_beat == 0;
      frame_start = sample_start && model_channel == 0;
      stop_pending = model_stop_request || (model_run_previous && !ctrl_run);
      ending = frame_start && model_running && stop_pending;
      restart = frame_start && ctrl_run && (!model_running || stop_pending);
      continuing = frame_start && model_running && !stop_pending;

      expect_overrun = (sample_start && model_gap < SAMPLE_CYCLES)
                    || (model_valid && model_beat != 0 && model_gap > BEAT_WINDOW - 1);
      expect_solve_start = continuing && model_frame == 0 && model_integrated;
      expect_solve_bank = !model_integration[0];
      expect_abort = ending;

      if (restart) begin
        restarts_seen++;
        model_running = 1'b1;
        model_frame = 0;
        model_integration = 0;
        model_integrated = 1'b0;
        model_age = 0;
      end else if (continuing) begin
        if (model_frame == FRAMES_PER_INTEGRATION - 1) begin
          model_frame = 0;
          model_integration = (model_integration + 1) % 65536;
          model_integrated = 1'b1;
          if (model_age < 2) begin
            model_age++;
          end
        end else begin
          model_frame++;
        end
      end else if (ending) begin
        model_running = 1'b0;
      end

      for (int p = 0; p < PARTITIONS; p++) begin
        expect_valid[p] = model_valid && model_running && (model_channel % PARTITIONS == p);
      end
      expect_data = model_data;
      expect_start = (model_beat == 0);
      expect_channel = model_channel / PARTITIONS;
      expect_first = (model_frame == 0);
      expect_bank = model_integration[0];
      expect_cancel = model_running && !restart && model_flags[expect_bank][model_channel];
      expect_stopped = !model_running;
      expect_integration = model_integration;

      // Cancellation never in integrations 0 and 1 of a running period
      if (model_valid && model_running) begin
        processed_beats++;
        if (expect_cancel) begin
          cancelled_beats++;
          if (model_age < 2) begin
            fail("cancel requested in integration 0 or 1");
          end
        end
      end

      if (ending) begin
        for (int b = 0; b < 2; b++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            model_flags[b][c] = 1'b0;
          end
        end
      end else if (flag_set && !model_abort_sent) begin
        model_flags[flag_bank][flag_channel] = 1'b1;
      end
      model_abort_sent = ending;

      if (frame_start) begin
        model_stop_request = 1'b0;
      end else if (model_run_previous && !ctrl_run) begin
        model_stop_request = 1'b1;
      end
      model_run_previous = ctrl_run;

      if (sample_start) begin
        model_gap = 1;
      end else if (model_gap < SAMPLE_CYCLES) begin
        model_gap++;
      end

      if (model_valid) begin
        model_beat++;
        if (model_beat == BEATS) begin
          model_beat = 0;
          model_channel = (model_channel + 1) % CHANNELS;
        end
      end

      model_valid = in_valid;
      model_data = in_data;
      expect_ready = 1'b1;
      if (overrun) begin
        overruns_seen++;
      end
    end
  end

  // Checks that do not rest on the model: alignment of every beat and whole frames per running period
  logic [31:0] last_valid_data;
  bit          period_open = 1'b0;
  int          periods_checked = 0;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      period_open = 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (smp_valid[p]) begin
          if (smp_data[p][1:0] != 2'(p) || smp_data[p][4:2] != smp_channel[p]
              || (smp_data[p][8:5] == 4'd0) != smp_start[p]) begin
            fail($sformatf("beat %h at partition %0d is misaligned", smp_data[p], p));
          end
          if (!period_open) begin
            if (smp_data[p][8:0] != 9'd0 || !smp_first[p] || smp_bank[p] || smp_cancel[p]) begin
              fail($sformatf("running period opens with beat %h", smp_data[p]));
            end
            period_open = 1'b1;
          end
          last_valid_data = smp_data[p];
        end
      end
      if (period_open && cfg_stopped[0]) begin
        if (last_valid_data[8:0] != {4'd15, 5'd31}) begin
          fail($sformatf("running period closes after beat %h", last_valid_data));
        end
        period_open = 1'b0;
        periods_checked++;
      end
    end
  end

  // Output merge: random bursts of 8 beats from one partition at a time
  bit          beams_on = 1'b0;
  int          beam_gap = 0;
  int          beam_left = 0;
  int          beam_partition = 0;
  bit          expect_out_valid [3];
  logic [15:0] expect_out_data [3];
  int          beams_checked = 0;

  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      beam_valid <= '0;
      beam_left = 0;
      for (int i = 0; i < 3; i++) begin
        expect_out_valid[i] = 1'b0;
        expect_out_data[i] = '0;
      end
    end else begin
      if (out_valid !== expect_out_valid[2] || (out_valid && out_data !== expect_out_data[2])) begin
        fail($sformatf("output %b %h, expected %b %h", out_valid, out_data, expect_out_valid[2],
                       expect_out_data[2]));
      end
      if (out_valid) begin
        beams_checked++;
      end
      expect_out_valid[2] = expect_out_valid[1];
      expect_out_data[2] = expect_out_data[1];
      expect_out_valid[1] = expect_out_valid[0];
      expect_out_data[1] = expect_out_data[0];

      beam_valid <= '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        beam_data[p] <= 16'($urandom);
      end
      expect_out_valid[0] = 1'b0;
      if (beam_left > 0) begin
        logic [15:0] value;
        value = 16'($urandom);
        beam_valid[beam_partition] <= 1'b1;
        beam_data[beam_partition] <= value;
        expect_out_valid[0] = 1'b1;
        expect_out_data[0] = value;
        beam_left--;
      end else if (beams_on && beam_gap == 0) begin
        beam_partition = $urandom_range(0, PARTITIONS - 1);
        beam_left = 8;
        beam_gap = $urandom_range(0, 20);
      end else if (beam_gap > 0) begin
        beam_gap--;
      end
    end
  end

  // Register host: four-phase, gives up when its own reset asserts
  int access_min = 1000;
  int access_max = 0;
  int access_count = 0;
  int register_min = 1000;
  int register_max = 0;
  int handshake_min = 1000;
  int handshake_max = 0;
  bit host_in_reset = 1'b0;
  bit reset_in_access = 1'b0;

  always @(negedge rst_n or negedge reg_rst_n) begin
    reset_in_access = 1'b1;
  end

  task automatic reg_cycle();
    @(posedge reg_clk);
    #(SKEW);
  endtask

  // Starts at once, so the caller must stand SKEW after a reg_clk edge
  task automatic reg_access_now(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit done);
    int cycles;
    int acknowledge_cycles;

    done = 1'b0;
    rdata = '0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    reset_in_access = 1'b0;
    forever begin
      reg_cycle();
      cycles++;
      if (host_in_reset) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if (cycles > 2000) begin
        fail($sformatf("no acknowledge for address %h", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    done = 1'b1;
    access_count++;
    acknowledge_cycles = cycles;
    if (cycles < access_min) begin
      access_min = cycles;
    end
    if (cycles > access_max) begin
      access_max = cycles;
    end
    reg_req = 1'b0;
    forever begin
      reg_cycle();
      cycles++;
      if (host_in_reset || !reg_ack) begin
        break;
      end
    end

    // Latency of undisturbed register accesses: acknowledge, and the whole handshake
    if (!reset_in_access && !addr[15]) begin
      if (acknowledge_cycles < register_min) begin
        register_min = acknowledge_cycles;
      end
      if (acknowledge_cycles > register_max) begin
        register_max = acknowledge_cycles;
      end
      if (cycles < handshake_min) begin
        handshake_min = cycles;
      end
      if (cycles > handshake_max) begin
        handshake_max = cycles;
      end
    end
  endtask

  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    reg_cycle();
    reg_access_now(we, addr, wdata, rdata, done);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, wdata, unused, done);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit done;
    reg_access(1'b0, addr, '0, rdata, done);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, rdata, addr, value & mask));
    end
  endtask

  // Acknowledge rules across resets
  // reg_ack never rises while the control reset is asserted, and only for a request. A reset
  // that falls on the very edge that raises reg_ack is left to the simulator's order, so the
  // reset level is taken 1 ps before.
  int   reg_edges = 0;
  int   ack_rises = 0;
  logic reg_ack_previous = 1'b0;
  logic reg_req_previous = 1'b0;
  logic reg_rst_n_before;

  assign #1 reg_rst_n_before = reg_rst_n;

  always @(posedge reg_ack) begin
    if (!reg_rst_n_before) begin
      fail("reg_ack rose while the control reset was asserted");
    end
  end

  // reg_ack changes only at a rising reg_clk edge, apart from the clear by the control reset.
  // It rises only with reg_req high at that edge and the one before, and once high it falls
  // exactly at the second edge after reg_req falls, even across a core reset. It may rise at the
  // first or second edge after rst_n falls, for an access done before the reset, and from the
  // third edge on not until the core is out of reset as seen on reg_clk.
  localparam int CORE_LATE_EDGES = 2;
  localparam int CORE_SEEN_EDGES = 2;

  realtime edge_time = -1.0;
  logic    req_at_edge = 1'b0;
  logic    req_before_edge = 1'b0;
  logic    ack_before_edge = 1'b0;
  bit      after_control_reset = 1'b1;
  bit      core_down = 1'b0;
  bit      core_released = 1'b0;
  int      core_edges = 0;

  always @(negedge rst_n) begin
    core_down = 1'b1;
    core_released = 1'b0;
    core_edges = 0;
  end

  always @(posedge rst_n) begin
    core_released = 1'b1;
    core_edges = 0;
  end

  always @(negedge reg_rst_n) begin
    after_control_reset = 1'b1;
  end

  always @(reg_ack) begin
    if (reg_edges > 1 && $realtime != edge_time && !(reg_ack === 1'b0 && !reg_rst_n)) begin
      fail($sformatf("reg_ack changed to %b between reg_clk edges", reg_ack));
    end
  end

  always @(posedge reg_clk) begin
    edge_time = $realtime;
    req_before_edge = req_at_edge;
    req_at_edge = reg_req;
    ack_before_edge = reg_ack;
    if (core_down) begin
      core_edges++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges > 1 && reg_rst_n && ack_before_edge === 1'b0 && reg_ack === 1'b1) begin
      if (!req_at_edge || !req_before_edge) begin
        fail("reg_ack rose without reg_req high at that edge and the one before");
      end
      if (core_down && !core_released && core_edges > CORE_LATE_EDGES) begin
        fail($sformatf("reg_ack rose at reg_clk edge %0d after the core reset asserted", core_edges));
      end
      if (core_down && core_released && core_edges <= CORE_SEEN_EDGES) begin
        fail($sformatf("reg_ack rose at reg_clk edge %0d after the core reset ended", core_edges));
      end
      after_control_reset = 1'b0;
    end else if (reg_rst_n && !after_control_reset && ack_before_edge === 1'b1) begin
      if (reg_ack === 1'b1 && !req_at_edge && !req_before_edge) begin
        fail("reg_ack still high at the second reg_clk edge after reg_req fell");
      end
      if (reg_ack !== 1'b1 && (req_at_edge || req_before_edge)) begin
        fail("reg_ack fell before the second reg_clk edge after reg_req fell");
      end
    end
    if (core_released && core_edges >= CORE_SEEN_EDGES) begin
      core_down = 1'b0;
    end
  end

  // From a random start state a reset held from the start acts at the first edge, so these
  // checks begin at the second.
  always @(posedge reg_clk) begin
    reg_edges++;
    if (!reg_rst_n && reg_ack && reg_edges > 1) begin
      fail("reg_ack high in a control reset");
    end
    if (reg_ack && !reg_ack_previous && reg_edges > 1) begin
      ack_rises++;
      if (!reg_req_previous) begin
        fail("reg_ack rose with no request");
      end
    end
    reg_ack_previous = reg_ack;
    reg_req_previous = reg_req;
  end

  // Random waits in steps of 100 ps
  task automatic wait_steps(input int steps);
    repeat (steps) #100;
  endtask

  // Resets at their minimum length of 4 reg_clk cycles
  task automatic control_reset_pulse();
    host_in_reset = 1'b1;
    reg_rst_n = 1'b0;
    repeat (4) reg_cycle();
    reg_rst_n = 1'b1;
    host_in_reset = 1'b0;
  endtask

  task automatic core_reset_pulse();
    wait_steps($urandom_range(0, 80));
    rst_n = 1'b0;
    #160000;
    rst_n = 1'b1;
  endtask

  // Helpers
  task automatic wait_frames(input int frames);
    repeat (frames * CHANNELS * SAMPLE_CYCLES) @(posedge clk);
  endtask

  task automatic wait_stopped();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end while (!status[8] && tries < 400);
    if (!status[8]) begin
      fail("STATUS.STOPPED never set");
    end
  endtask

  task automatic random_wait_clk(input int most);
    repeat ($urandom_range(1, most)) @(posedge clk);
  endtask

  // Test phases
  logic [31:0] rdata;
  logic [31:0] status;
  bit          done;

  task automatic check_registers_after_reset();
    expect_read(ADDR_ID, '1, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, '1, 32'd0, "CTRL after reset");
    expect_read(ADDR_CFG, '1, 32'd0, "CFG after reset");
    expect_read(ADDR_SOLVE, '1, 32'd1, "SOLVE after reset");
    expect_read(ADDR_STATUS, 32'h0000_F11F, 32'h0000_0100, "STATUS after reset");
    expect_read(ADDR_INTEGRATION, '1, 32'd0, "INTEGRATION after reset");
  endtask

  task automatic phase_registers();
    phase = "registers";
    reg_write(ADDR_CFG, 32'hFFFF_FFFF);
    expect_read(ADDR_CFG, '1, 32'h000F_0707, "CFG fields");
    if (cfg_beam_shift != 3'd7 || cfg_coef_shift != 3'd7 || cfg_out_shift != 4'd15) begin
      fail("CFG outputs");
    end
    reg_write(ADDR_CFG, 32'h0003_0502);
    expect_read(ADDR_CFG, '1, 32'h0003_0502, "CFG value");
    reg_write(ADDR_SOLVE, 32'hFF00_0000);
    expect_read(ADDR_SOLVE, '1, 32'd1, "SOLVE floor of 0");
    reg_write(ADDR_SOLVE, 32'h0012_3456);
    expect_read(ADDR_SOLVE, '1, 32'h0012_3456, "SOLVE floor");
    if (solve_floor != 24'h12_3456) begin
      fail("floor output");
    end
    expect_read(ADDR_SOLVE_CYCLES, '1, 32'h0001_2345, "SOLVE_CYCLES");
    reg_write(ADDR_ID, 32'd0);
    expect_read(ADDR_ID, '1, ID_VALUE, "ID after a write");
    expect_read(16'h0007, '1, 32'd0, "unused register");
    expect_read(16'h0008, '1, 32'd0, "first address past the registers");
    expect_read(16'h0409, '1, 32'd0, "address with a high bit below the window");
    reg_write(16'h000B, 32'hFFFF_FFFF);
    expect_read(ADDR_CFG, '1, 32'h0003_0502, "CFG after a write past the registers");
    expect_read(16'h0011, '1, 32'd0, "address outside the registers");
    expect_read(16'h7FFF, '1, 32'd0, "last address below the window");
    reg_write(16'h0042, 32'hFFFF_FFFF);
    expect_read(ADDR_CFG, '1, 32'h0003_0502, "CFG after a write elsewhere");

    // Sticky bits and write 1 to clear
    @(posedge clk);
    #(SKEW);
    singular = 1'b1;
    sts_clipped[2] = 1'b1;
    @(posedge clk);
    #(SKEW);
    singular = 1'b0;
    sts_clipped[2] = 1'b0;
    saturated = 1'b1;
    @(posedge clk);
    #(SKEW);
    saturated = 1'b0;
    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_0016 | CLIP_FLAG_2, "STATUS sticky bits");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_0014 | CLIP_FLAG_2, "STATUS after clearing SINGULAR");
    reg_write(ADDR_STATUS, 32'h0000_001F);
    expect_read(ADDR_STATUS, 32'h0000_F01F, CLIP_FLAG_2, "STATUS after clearing the low bits");
    reg_write(ADDR_STATUS, 32'h0000_F000);
    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_0000, "STATUS after clearing all");

    // An event in the cycle of the clearing write is kept
    fork
      reg_write(ADDR_STATUS, 32'h0000_001F);
      begin
        @(posedge clk);
        #(SKEW);
        while (!u_reg_file.write_status) begin
          @(posedge clk);
          #(SKEW);
        end
        singular = 1'b1;
        @(posedge clk);
        #(SKEW);
        singular = 1'b0;
      end
    join
    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_0002, "SINGULAR set in the cycle of its clear");
    reg_write(ADDR_STATUS, 32'h0000_001F);

    // Live bits
    solving_forced = 1'b1;
    expect_read(ADDR_STATUS, 32'h0000_0300, 32'h0000_0300, "STATUS.SOLVING");
    solving_forced = 1'b0;
  endtask

  task automatic phase_memory_stopped();
    phase = "memory while stopped";

    // Broadcast write reaches all four partitions
    reg_write(window(0, 0, 1'b1, 'h155), 32'hA5A5_0001);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_read(window(p, 0, 1'b0, 'h155), '1, 32'hA5A5_0001, "broadcast weight write");
    end
    // Broadcast bit on a read uses the partition field
    memory[2][0]['h156] = 32'h2222_0002;
    memory[1][0]['h156] = 32'h1111_0001;
    expect_read(window(2, 0, 1'b1, 'h156), '1, 32'h2222_0002, "read with the broadcast bit");

    // Single writes and reads of each memory
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write(window(p, 3, 1'b0, 'h200 + p), 32'hC0EF_0000 + p);
      reg_write(window(p, 0, 1'b0, 'h010 + p), 32'h3E16_0000 + p);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_read(window(p, 3, 1'b0, 'h200 + p), '1, 32'hC0EF_0000 + p, "coefficient word");
      expect_read(window(p, 0, 1'b0, 'h010 + p), '1, 32'h3E16_0000 + p, "weight word");
      memory[p][1]['h3FF] = 32'hCA00_0000 + p;
      memory[p][2]['h001] = 32'hCB00_0000 + p;
      expect_read(window(p, 1, 1'b0, 'h3FF), '1, 32'hCA00_0000 + p, "covariance A word");
      expect_read(window(p, 2, 1'b0, 'h001), '1, 32'hCB00_0000 + p, "covariance B word");
    end

    // Covariance writes are refused
    reg_write(ADDR_STATUS, 32'h1F);
    reg_write(window(1, 1, 1'b0, 'h3FF), 32'hDEAD_BEEF);
    expect_read(window(1, 1, 1'b0, 'h3FF), '1, 32'hCA00_0001, "covariance after a refused write");
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "REFUSED after a covariance write");
    reg_write(ADDR_STATUS, 32'h1F);
    reg_write(window(0, 2, 1'b1, 'h001), 32'hDEAD_BEEF);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "REFUSED after a broadcast covariance write");
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_read(window(p, 2, 1'b0, 'h001), '1, 32'hCB00_0000 + p, "covariance B after a refused write");
    end
    reg_write(ADDR_STATUS, 32'h1F);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0000, "REFUSED cleared");
  endtask

  task automatic phase_running_refusals();
    phase = "refusals while running";
    reg_write(ADDR_STATUS, 32'h1F);
    reg_write(window(0, 0, 1'b0, 'h010), 32'h0BAD_0000);
    expect_read(ADDR_STATUS, 32'h0000_0108, 32'h0000_0008, "REFUSED after a weight write");
    reg_write(ADDR_STATUS, 32'h1F);
    expect_read(window(0, 0, 1'b0, 'h010), '1, 32'd0, "refused weight read");
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "REFUSED after a weight read");
    reg_write(ADDR_STATUS, 32'h1F);
    reg_write(window(3, 3, 1'b0, 'h203), 32'h0BAD_0003);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "REFUSED after a coefficient write");
    reg_write(ADDR_STATUS, 32'h1F);
    reg_write(window(0, 0, 1'b1, 'h155), 32'h0BAD_0001);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "REFUSED after a broadcast weight write");
    reg_write(ADDR_STATUS, 32'h1F);
    expect_read(window(3, 3, 1'b0, 'h203), '1, 32'hC0EF_0003, "coefficient read while running");
    expect_read(window(2, 1, 1'b0, 'h3FF), '1, 32'hCA00_0002, "covariance read while running");
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0000, "no REFUSED for reads");
  endtask

  task automatic phase_stopped_again();
    phase = "weights after stop";
    // Weight write right after RUN clears: the block is not stopped yet
    reg_write(ADDR_STATUS, 32'h1F);
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(window(1, 0, 1'b0, 'h011), 32'h0BAD_0011);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "weight write just after RUN clears");
    wait_stopped();
    reg_write(ADDR_STATUS, 32'h1F);
    expect_read(window(1, 0, 1'b0, 'h011), '1, 32'h3E16_0001, "weight after the refused write");

    // Partition 0 idle while partition 3 still drains its last channel-sample
    reg_write(ADDR_CTRL, 32'd1);
    wait_frames(2);
    reg_write(ADDR_CTRL, 32'd0);
    wait (cfg_stopped[0]);
    wait (sts_idle[0] && !sts_idle[3]);
    reg_cycle();
    reg_write(ADDR_STATUS, 32'h1F);
    reg_access_now(1'b1, window(0, 0, 1'b0, 'h012), 32'h0BAD_0012, rdata, done);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "weight write with one partition busy");
    wait_stopped();
    expect_read(window(0, 0, 1'b0, 'h012), '1, 32'h0000_0012, "weight after a write with one partition busy");
    reg_write(ADDR_STATUS, 32'h1F);
    reg_write(window(1, 0, 1'b0, 'h011), 32'h600D_0011);
    expect_read(window(1, 0, 1'b0, 'h011), '1, 32'h600D_0011, "weight written when stopped");
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_read(window(p, 0, 1'b0, 'h155), '1, 32'hA5A5_0001, "weight after a refused broadcast");
    end
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0000, "no REFUSED when stopped");
  endtask

  task automatic phase_overrun();
    phase = "overrun";
    reg_write(ADDR_STATUS, 32'h1F);
    wait_frames(1);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_0000, "no OVERRUN at the rated interval");
    inject_short = 1'b1;
    wait (!inject_short);
    wait_frames(1);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001, "OVERRUN after a short interval");
    reg_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_0000, "OVERRUN cleared");
    inject_late = 1'b1;
    wait (!inject_late);
    wait_frames(1);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001, "OVERRUN after a late beat");
    reg_write(ADDR_STATUS, 32'h1);
    spread_beats = 1'b1;
    spacing_max = SAMPLE_CYCLES + 10;
    wait_frames(2);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_0000, "no OVERRUN with spread beats");
  endtask

  // RUN toggled at random cycles; the model checks every beat
  task automatic phase_random_run(input int toggles);
    phase = "random RUN";
    for (int i = 0; i < toggles; i++) begin
      int choice;
      choice = $urandom_range(0, 5);
      if (choice == 0) begin
        // Clear then set within one frame
        reg_write(ADDR_CTRL, 32'd0);
        repeat ($urandom_range(0, 40)) reg_cycle();
        reg_write(ADDR_CTRL, 32'd1);
      end else if (choice == 1) begin
        // Set then clear within one frame, possibly while stopped
        reg_write(ADDR_CTRL, 32'd1);
        repeat ($urandom_range(0, 40)) reg_cycle();
        reg_write(ADDR_CTRL, 32'd0);
      end else begin
        reg_write(ADDR_CTRL, 32'($urandom_range(0, 1)));
      end
      random_wait_clk(3 * CHANNELS * SAMPLE_CYCLES);
    end
  endtask

  // RUN written so that its change meets a frame start in each of the cycles around it
  task automatic phase_run_at_boundary();
    phase = "RUN at the frame boundary";
    for (int offset = 0; offset < 4; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        // Start from a known state a frame away from the boundary
        hold_frame = 1'b0;
        reg_write(ADDR_CTRL, (kind == 1) ? 32'd0 : 32'd1);
        wait_frames(2);
        hold_offset = offset;
        hold_frame = 1'b1;
        wait (holding);
        if (kind == 2) begin
          // Clear, then set within the held frame gap
          reg_write(ADDR_CTRL, 32'd0);
        end
        reg_write(ADDR_CTRL, (kind == 1) ? 32'd1 : 32'd0);
        if (kind == 2) begin
          reg_write(ADDR_CTRL, 32'd1);
        end
        hold_frame = 1'b0;
        wait_frames(2);
      end
    end
    reg_write(ADDR_CTRL, 32'd0);
    wait_frames(2);
  endtask

  // Control reset in every phase of a transfer, then an access in the first cycle after it
  task automatic phase_control_resets(input bit write_transfer, input int phases);
    phase = write_transfer ? "control reset in a write" : "control reset in a read";
    for (int d = 0; d < phases; d++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          word;
      word = d;
      old_value = 32'h5000_0000 + d;
      new_value = 32'h6000_0000 + d;
      memory[0][3][word] = old_value;
      memory[0][3]['h3F0] = 32'h7777_0000 + d;
      reg_cycle();
      fork
        begin
          if (write_transfer) begin
            reg_access_now(1'b1, window(0, 3, 1'b0, word), new_value, rdata, done);
          end else begin
            reg_access_now(1'b0, window(0, 3, 1'b0, 'h3F0), '0, rdata, done);
          end
        end
        begin
          repeat (d) reg_cycle();
          control_reset_pulse();
        end
      join
      // In the cycle in which the reset ends
      reg_access_now(1'b0, window(0, 3, 1'b0, word), '0, rdata, done);
      if (!done) begin
        fail($sformatf("no acknowledge after a control reset at cycle %0d", d));
      end else if (write_transfer && rdata !== old_value && rdata !== new_value) begin
        fail($sformatf("read %h after a reset in a write at cycle %0d", rdata, d));
      end else if (!write_transfer && rdata !== old_value) begin
        fail($sformatf("read %h after a reset in a read at cycle %0d, expected %h", rdata, d, old_value));
      end
      expect_read(ADDR_ID, '1, ID_VALUE, "ID after a control reset");
    end
  endtask

  // Core reset alone in every phase of a transfer; the host keeps its request
  task automatic phase_core_resets(input bit write_transfer, input int phases);
    phase = write_transfer ? "core reset in a write" : "core reset in a read";
    for (int d = 0; d < phases; d++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          word;
      word = 'h100 + d;
      old_value = 32'h8000_0000 + d;
      new_value = 32'h9000_0000 + d;
      memory[1][1][word] = old_value;
      memory[1][3][word] = old_value;
      reg_cycle();
      fork
        begin
          if (write_transfer) begin
            reg_access_now(1'b1, window(1, 3, 1'b0, word), new_value, rdata, done);
          end else begin
            reg_access_now(1'b0, window(1, 1, 1'b0, word), '0, rdata, done);
          end
          if (!done) begin
            fail($sformatf("no acknowledge with a core reset at cycle %0d", d));
          end else if (!write_transfer && rdata !== old_value) begin
            fail($sformatf("read %h with a core reset at cycle %0d", rdata, d));
          end
        end
        begin
          repeat (d) reg_cycle();
          core_reset_pulse();
        end
      join
      // An access in the first reg_clk cycle after the core reset ends
      reg_access(1'b0, window(1, 3, 1'b0, word), '0, rdata, done);
      if (!done || (rdata !== old_value && rdata !== new_value)) begin
        fail($sformatf("read %h after a core reset at cycle %0d", rdata, d));
      end
      expect_read(ADDR_CTRL, '1, 32'd0, "RUN after a core reset");
    end
  endtask

  // Core reset just as the acknowledge level crosses back
  task automatic phase_core_reset_at_ack(input int rounds);
    phase = "core reset at the acknowledge";
    for (int i = 0; i < rounds; i++) begin
      reg_cycle();
      fork
        begin
          reg_access_now(1'b0, window(2, 3, 1'b0, 'h2A0), '0, rdata, done);
          if (!done || rdata !== memory[2][3]['h2A0]) begin
            fail($sformatf("read %h with a core reset at the acknowledge", rdata));
          end
        end
        begin
          wait (u_reg_bridge.ack_level);
          repeat (i % 3) @(posedge reg_clk);
          wait_steps($urandom_range(0, 399));
          core_reset_pulse();
        end
      join
      reg_access(1'b1, window(2, 3, 1'b0, 'h2A1), 32'h4444_0000 + i, rdata, done);
      expect_read(window(2, 3, 1'b0, 'h2A1), '1, 32'h4444_0000 + i, "access after a core reset at the acknowledge");
    end
  endtask

  // Both resets together, from random points, with traffic around them
  task automatic phase_both_resets(input int rounds);
    phase = "both resets";
    for (int i = 0; i < rounds; i++) begin
      fork
        begin
          reg_access(1'($urandom_range(0, 1)), window($urandom_range(0, 3), 3, 1'b0, 'h3F8), 32'h1234_0000 + i,
                     rdata, done);
        end
        begin
          repeat ($urandom_range(0, 25)) reg_cycle();
          fork
            control_reset_pulse();
            begin
              wait_steps($urandom_range(0, 1200));
              core_reset_pulse();
            end
          join
        end
      join
      reg_write(window(2, 3, 1'b0, 'h3F9), 32'hABCD_0000 + i);
      expect_read(window(2, 3, 1'b0, 'h3F9), '1, 32'hABCD_0000 + i, "access after both resets");
      check_registers_after_reset();
    end
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets assert just after the start, so that any start state is cleared by them
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 1024; w++) begin
          memory[p][s][w] = {8'(p), 8'(s), 16'(w)};
        end
      end
    end

    // Both resets, released in turn; the first beat comes 8 clk cycles after rst_n
    repeat (5) reg_cycle();
    reg_rst_n = 1'b1;
    wait_steps($urandom_range(1, 84));
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if ($isunknown({smp_valid, cfg_stopped, mem_req, access_valid, access_done, out_valid, solve_start,
                    solve_abort, overrun, ctrl_run, reg_ack})) begin
      fail("control output unknown after reset");
    end
    repeat (20) @(posedge clk);
    if (first_beat_edge != 8) begin
      fail($sformatf("first beat at edge %0d after rst_n", first_beat_edge));
    end
    beams_on = 1'b1;

    check_registers_after_reset();
    phase_registers();
    phase_memory_stopped();

    // RUN set at a random cycle: processing starts at the next frame boundary
    phase = "first run";
    random_wait_clk(CHANNELS * SAMPLE_CYCLES);
    reg_write(ADDR_CTRL, 32'd1);
    wait_frames(1);
    expect_read(ADDR_STATUS, 32'h0000_0100, 32'h0000_0000, "STOPPED clear while running");
    phase_running_refusals();
    phase_overrun();
    spread_beats = 1'b0;
    spacing_max = SAMPLE_CYCLES;

    // Three integrations and a bit: solver starts, flags and cancellation from integration 2
    phase = "integrations";
    solve_channel_cycles = 1100;
    while (integration < 16'd3) begin
      repeat (1000) @(posedge clk);
    end
    wait_frames(2);
    if (solve_starts < 2 || cancelled_beats == 0) begin
      fail($sformatf("%0d solves started and %0d beats cancelled", solve_starts, cancelled_beats));
    end
    expect_read(ADDR_INTEGRATION, 32'h0001_FFFF, 32'h0001_0003, "INTEGRATION");

    // Restart in mid-solve with a stale flag pulse beside the abort
    phase = "restart in mid-solve";
    inject_stale_flag = 1'b1;
    while (!solving) begin
      repeat (100) @(posedge clk);
    end
    repeat ($urandom_range(100, 3000)) @(posedge clk);
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_CTRL, 32'd1);
    wait_frames(2);
    expect_read(ADDR_INTEGRATION, 32'h0001_FFFF, 32'h0001_0000, "INTEGRATION after a restart");
    inject_stale_flag = 1'b0;

    phase_random_run(30);
    spread_beats = 1'b1;
    spacing_max = SAMPLE_CYCLES + 6;
    phase_random_run(15);
    spread_beats = 1'b0;
    spacing_max = SAMPLE_CYCLES;

    phase_run_at_boundary();
    reg_write(ADDR_CTRL, 32'd1);
    wait_frames(2);
    phase_stopped_again();

    // Crossing under resets, stream running
    long_reads = -100;
    phase_control_resets(1'b0, 36);
    long_reads = 60;
    phase_control_resets(1'b1, 16);
    phase_core_resets(1'b0, 30);
    phase_core_resets(1'b1, 12);
    phase_core_reset_at_ack(60);
    phase_both_resets(12);

    // RUN once more after all the resets
    phase = "run after resets";
    reg_write(ADDR_CTRL, 32'd1);
    wait_frames(3);
    reg_write(ADDR_CTRL, 32'd0);
    wait_stopped();

    $display("accesses %0d, request to acknowledge %0d to %0d reg_clk cycles",
             access_count, access_min, access_max);
    $display("registers without resets: request to acknowledge %0d to %0d, whole handshake %0d to %0d reg_clk cycles",
             register_min, register_max, handshake_min, handshake_max);
    $display("beats processed %0d, cancelled %0d, restarts %0d, running periods checked %0d",
             processed_beats, cancelled_beats, restarts_seen, periods_checked);
    $display("solves started %0d, aborted %0d, overrun pulses %0d, beams merged %0d, partition requests %0d",
             solve_starts, solve_aborts, overruns_seen, beams_checked, requests_seen);
    $display("frames held for a CTRL write %0d", held_frames);
    if (processed_beats == 0 || periods_checked < 5 || restarts_seen < 5 || beams_checked == 0) begin
      fail("too little traffic checked");
    end
    if (errors == 0) begin
      $display("slc_top_units_tb: 1 passed, 0 failed");
    end else begin
      $display("slc_top_units_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("slc_top_units_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #80000000000;
    $error("watchdog");
    $finish;
  end

endmodule
