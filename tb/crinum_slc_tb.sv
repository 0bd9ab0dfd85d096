// Self-checking top-level testbench of crinum_slc, one run per +test=NAME

`timescale 1ns / 1ps

module crinum_slc_tb;
  import slc_tb_pkg::*;

  // Scene folder, +scenes=FOLDER
  string scenes = "tests/cases/crinum_slc/";
  localparam real   RESET_NS = 160.0;
  localparam real   REG_PERIOD_NS = 40.0;
  localparam int    PRINT_LIMIT = 40;

  // Resets are asserted this far past a clock edge so that they never meet one, whose order
  // against the flops would then be a race of the simulator.
  localparam real   OFF_EDGE_NS = 0.1;

  // Setup words written by the case generator
  localparam int SETUP_CFG = 0;
  localparam int SETUP_FLOOR = 1;
  localparam int SETUP_WEIGHT_WRITES = 2;
  localparam int SETUP_TABLE_FRAMES = 3;
  localparam int SETUP_BLOCKS = 4;
  localparam int SETUP_CANCEL_FIRST = 5;
  localparam int SETUP_CANCEL_FRAMES = 6;
  localparam int SETUP_COVARIANCE_READS = 7;
  localparam int SETUP_COEF0_READS = 8;
  localparam int SETUP_COEF1_READS = 9;
  localparam int SETUP_STATUS_SOLVE0 = 10;
  localparam int SETUP_STATUS_SOLVE1 = 11;
  localparam int SETUP_STATUS_END = 12;
  localparam int SETUP_MAC_COLUMNS = 13;
  localparam int SETUP_RESTART = 14;
  localparam int SETUP_TOTAL_FRAMES = 15;
  localparam int SETUP_ALL_WEIGHT_WRITES = 16;
  localparam int SETUP_COVARIANCE1_READS = 17;
  localparam int SETUP_CLIPPED_FRAMES = 18;
  localparam int SETUP_COEF2_READS = 19;
  localparam int SETUP_STOP_FRAME = 20;
  localparam int SETUP_CFG_AFTER_STOP = 21;
  localparam int SETUP_REVISION = 22;

  localparam logic [31:0] SOLVER_FLAGS = (1 << STATUS_SINGULAR) | (1 << STATUS_SATURATED);

  // Solver cycles a channel with every pivot kept
  localparam int SOLVER_CHANNEL_CYCLES = 814;

  // Clocks and resets
  real    period_ns = 8.5;
  logic   clk = 0;
  logic   reg_clk = 0;
  logic   rst_n = 0;
  logic   reg_rst_n = 0;
  longint cycle = 0;
  longint release_cycle = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk runs on its own, offset so that its edges never meet those of clk
  initial begin
    #1.7;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edges++;
  end

  // Design and bench parts
  logic        in_valid;
  logic [31:0] in_data;
  logic        out_valid;
  logic [15:0] out_data;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  crinum_slc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  slc_tb_reg_host host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  slc_tb_stream stream (
    .clk      (clk),
    .rst_n    (rst_n),
    .cycle    (cycle),
    .in_valid (in_valid),
    .in_data  (in_data)
  );

  slc_tb_scoreboard board (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Errors and randomness
  string           test_name = "workload";
  int              errors = 0;
  longint unsigned random_state = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %0t %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int random_range(int low, int high);
    random_state = next_state(random_state);
    return low + int'(state_value(random_state) % (high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    random_state = next_state(random_state);
    return state_value(random_state);
  endfunction

  // Scene tables
  logic [31:0]  setup [23];
  logic [47:0]  weight_writes [1024];
  logic [127:0] pass_table [96 * CHANNELS];
  logic [127:0] cancel_table [128 * CHANNELS];
  logic [47:0]  covariance0_reads [256];
  logic [47:0]  covariance1_reads [256];
  logic [47:0]  coef0_reads [256];
  logic [47:0]  coef1_reads [256];
  logic [47:0]  coef2_reads [256];
  logic [31:0]  frame_status [96];
  int           mac_columns = 4;
  int           sample_cycles = 24;

  function automatic int table_frame(int frame);
    return ((frame / FRAMES_PER_INTEGRATION) % int'(setup[SETUP_BLOCKS])) * int'(setup[SETUP_TABLE_FRAMES])
           + frame % int'(setup[SETUP_TABLE_FRAMES]);
  endfunction

  // Processing model at frame boundaries. Each entry is one reading of when the CTRL writes took
  // effect. A write whose handshake spans a boundary splits a reading in two, and the outputs of
  // that frame then decide which one holds.
  typedef struct packed {
    logic        running;
    logic        stop;
    logic        run;
    logic        applied;
    logic [31:0] position;
    logic [31:0] runs;
  } reading_t;

  reading_t readings [$];
  bit       ctrl_pending = 0;
  bit       ctrl_value = 0;

  function automatic reading_t apply_write(reading_t reading, bit value);
    reading_t next;
    next = reading;
    if (next.run && !value)
      next.stop = 1;
    next.run = value;
    next.applied = 1;
    return next;
  endfunction

  function automatic reading_t step(reading_t reading);
    reading_t next;
    bit continuing;
    next = reading;
    continuing = next.running && !next.stop;
    if (next.running && next.stop)
      next.running = 0;
    if (!next.running) begin
      next.stop = 0;
      if (next.run) begin
        next.running = 1;
        next.position = 0;
        next.runs = next.runs + 1;
      end
    end else if (continuing) begin
      next.position = next.position + 1;
    end
    return next;
  endfunction

  reading_t staged [$];

  function automatic void stage_reading(reading_t reading);
    foreach (staged[i])
      if (staged[i] == reading)
        return;
    staged.push_back(reading);
  endfunction

  function automatic void model_reset();
    reading_t first;
    first = '0;
    if (readings.size() > 0)
      first.runs = readings[0].runs;
    readings.delete();
    readings.push_back(first);
  endfunction

  function automatic void model_prune(int produced);
    reading_t kept [$];
    if (produced < 0)
      return;
    foreach (readings[i])
      if (int'(readings[i].running) == produced)
        kept.push_back(readings[i]);
    if (kept.size() == 0) begin
      fail($sformatf("frame %0d was %0s, which no timing of the CTRL writes explains", stream_frame - 1,
                     produced ? "processed" : "not processed"));
      return;
    end
    readings = kept;
  endfunction

  function automatic int model_boundary();
    int processed;
    int stopped;
    staged.delete();
    foreach (readings[i]) begin
      if (ctrl_pending && !readings[i].applied) begin
        stage_reading(step(apply_write(readings[i], ctrl_value)));
        stage_reading(step(readings[i]));
      end else begin
        stage_reading(step(readings[i]));
      end
    end
    readings = staged;
    processed = 0;
    stopped = 0;
    foreach (readings[i])
      if (readings[i].running)
        processed++;
      else
        stopped++;
    if (stopped == 0)
      return FATE_MUST;
    if (processed == 0)
      return FATE_NOT;
    return FATE_MAYBE;
  endfunction

  // INTEGRATION as every reading agrees, with the bits that can be checked
  function automatic bit model_integration(output logic [31:0] value, output logic [31:0] mask);
    value = 0;
    mask = 0;
    foreach (readings[i]) begin
      logic [31:0] one;
      one = (32'(readings[i].running) << 16) | (readings[i].position / FRAMES_PER_INTEGRATION);
      if (i > 0 && one != value)
        return 0;
      value = one;
    end
    mask = 32'h1_FFFF;
    return 1;
  endfunction

  function automatic logic [127:0] expected_value(int frame, int channel, output bit known);
    logic [127:0] value;
    bit have;
    int position;
    known = 1;
    have = 0;
    value = pass_table[table_frame(frame) * CHANNELS + channel];
    foreach (readings[i]) begin
      logic [127:0] one;
      if (!readings[i].running)
        continue;
      position = int'(readings[i].position);
      one = pass_table[table_frame(frame) * CHANNELS + channel];
      if (position >= 2 * FRAMES_PER_INTEGRATION) begin
        if (readings[i].runs == 1 && position >= int'(setup[SETUP_CANCEL_FIRST])
            && position < int'(setup[SETUP_CANCEL_FIRST] + setup[SETUP_CANCEL_FRAMES]) && setup[SETUP_CANCEL_FRAMES] > 0)
          one = cancel_table[(position - int'(setup[SETUP_CANCEL_FIRST])) * CHANNELS + channel];
        else
          known = 0;
      end
      if (have && one != value)
        known = 0;
      value = one;
      have = 1;
    end
    return value;
  endfunction

  // Input monitor: counts beats, channels and frames from the first beat after a core reset, as the
  // input unit does, and tells the scoreboard what each channel-sample must give.
  int     stream_beat = 0;
  int     stream_channel = 0;
  int     stream_frame = -1;
  longint sample_start = 0;
  bit     sample_late = 0;
  longint recent [PARTITIONS];
  int     recent_count = 0;
  int     overrun_events = 0;
  int     frame_serial = 0;
  int     frame_fate = FATE_NOT;
  longint first_beat_edge = 0;
  longint frame_edge = 0;

  // Outputs of one channel that a run compares itself from a given frame on
  int     capture_channel = -1;
  int     capture_from = 0;

  // Frame from which a run judges every output group itself, or -1
  int     judge_from = -1;

  function automatic void new_sample(longint now);
    record_t record;
    bit known;
    bit short_interval;
    short_interval = recent_count > 0 && now - recent[0] < sample_cycles;
    if (short_interval)
      overrun_events++;

    // A partition needs PARTITIONS * sample_cycles cycles for each of its channel-samples. One that
    // starts sooner after the previous one of its partition restarts the schedule, and the earlier
    // one loses its beams. A short interval also brings the next three channel-samples forward
    // against their partitions although their own intervals keep the rule, so every one is checked.
    if (recent_count == PARTITIONS && now - recent[PARTITIONS - 1] < PARTITIONS * sample_cycles)
      board.release_sample(recent[PARTITIONS - 1]);

    record.start = now;
    record.frame_id = frame_serial;
    record.frame = stream_frame;
    record.channel = stream_channel;
    record.fate = 2'(frame_fate);
    record.expected = expected_value(stream_frame, stream_channel, known);
    record.check = known && !short_interval;
    record.optional = short_interval;
    record.capture = 0;
    if (stream_channel == capture_channel && stream_frame >= capture_from) begin
      record.check = 0;
      record.capture = 1;
    end
    if (judge_from >= 0 && stream_frame >= judge_from)
      record.check = 0;
    if (!known && frame_fate != FATE_NOT)
      fail($sformatf("no expected beams for frame %0d channel %0d in this run", stream_frame, stream_channel));
    board.expect_sample(record);
    for (int i = PARTITIONS - 1; i > 0; i--)
      recent[i] = recent[i - 1];
    recent[0] = now;
    if (recent_count < PARTITIONS)
      recent_count++;
    sample_start = now;
    sample_late = 0;
  endfunction

  always @(posedge clk) begin
    longint now;
    now = cycle + 1;
    if (!rst_n) begin
      // The reset drops the frame in progress, whose fate then needs no deciding.
      stream_beat = 0;
      stream_channel = 0;
      stream_frame = -1;
      recent_count = 0;
      frame_fate = FATE_NOT;
    end else if (in_valid) begin
      if (stream_beat == 0) begin
        if (stream_channel == 0) begin
          if (stream_frame < 0)
            first_beat_edge = now;
          if (frame_fate == FATE_MAYBE)
            model_prune(board.outcome(frame_serial));
          stream_frame++;
          frame_serial++;
          frame_edge = now;
          frame_fate = model_boundary();
        end
        new_sample(now);
      end else if (now - sample_start > BEAT_WINDOW - 1 && !sample_late) begin
        // The previous schedule of this partition has ended before any beat of this channel-sample
        // unless this one already cut it short, so a late beat involves this channel-sample alone.
        sample_late = 1;
        overrun_events++;
        board.release_sample(sample_start);
      end
      if (in_data !== stream.beats[(table_frame(stream_frame) * CHANNELS + stream_channel) * BEATS + stream_beat])
        fail("bench: the stream and the monitor disagree on the stream position");
      stream_beat++;
      if (stream_beat == BEATS) begin
        stream_beat = 0;
        stream_channel++;
        if (stream_channel == CHANNELS)
          stream_channel = 0;
      end
    end
  end

  always @(posedge rst_n)
    release_cycle = cycle;

  // Watchdog, from the start of the run's current test
  real     watchdog_ns = 1.0e6;
  realtime test_started = 0;

  initial begin
    forever begin
      #10000;
      if ($realtime - test_started > watchdog_ns) begin
        $display("ERROR %0t %s: watchdog, the run did not finish", $realtime, test_name);
        $display("BENCH FAIL: watchdog after %0t", $realtime);
        $finish;
      end
    end
  end

  // Register access

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    host.access(1, address, data, unused, ok);
    if (!ok)
      fail($sformatf("write of %04h did not complete", address));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit ok;
    host.access(0, address, 0, data, ok);
    if (!ok)
      fail($sformatf("read of %04h did not complete", address));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %04h expected %08h got %08h (mask %08h)", what, address, expected & mask, data & mask, mask));
  endtask

  task automatic write_run(bit value);
    ctrl_pending = 1;
    ctrl_value = value;
    foreach (readings[i])
      readings[i].applied = 0;
    reg_write(REG_CTRL, 32'(value));
    foreach (readings[i])
      if (!readings[i].applied)
        readings[i] = apply_write(readings[i], value);
    ctrl_pending = 0;
  endtask

  task automatic check_integration(string what);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    int serial;
    serial = frame_serial;
    reg_read(REG_INTEGRATION, data);
    if (serial == frame_serial && !ctrl_pending && model_integration(value, mask))
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: INTEGRATION expected %08h got %08h", what, value & mask, data & mask));
  endtask

  task automatic clear_status(logic [31:0] bits);
    reg_write(REG_STATUS, bits);
  endtask

  // Resets

  task automatic pulse_reset(bit core, bit control, real length);
    if (core) begin
      rst_n = 0;
      model_reset();
    end
    if (control)
      reg_rst_n = 0;
    #(length);
    if (core)
      rst_n = 1;
    if (control)
      reg_rst_n = 1;
  endtask

  // Register values after a core reset
  task automatic check_reset_values(string what);
    reg_expect(REG_CTRL, 0, '1, {what, ": CTRL"});
    reg_expect(REG_CFG, 0, '1, {what, ": CFG"});
    reg_expect(REG_SOLVE, 1, '1, {what, ": SOLVE"});
    reg_expect(REG_SOLVE_CYCLES, 0, '1, {what, ": SOLVE_CYCLES"});
    reg_expect(REG_INTEGRATION, 0, '1, {what, ": INTEGRATION"});
    reg_expect(REG_STATUS, 1 << STATUS_STOPPED, '1, {what, ": STATUS"});
  endtask

  // Both resets from time 0 at their minimum length, out of whatever state the simulator started in,
  // then an access in the first reg_clk cycle after they end.
  task automatic power_on();
    logic [31:0] data;
    bit ok;
    rst_n = 0;
    reg_rst_n = 0;
    model_reset();
    #(RESET_NS);
    rst_n = 1;
    reg_rst_n = 1;
    host.launch_now(0, REG_ID, 0);
    host.wait_done(data, ok);
    if (!ok || data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after power-on reset: got %08h (done %0d)", data, ok));
    check_reset_values("after power-on");
  endtask

  // Scenes

  task automatic load_scene(string name);
    if ($value$plusargs("scenes=%s", scenes) && scenes[scenes.len() - 1] != "/")
      scenes = {scenes, "/"};
    // Scenes of revision 0 end before the revision word
    setup[SETUP_REVISION] = 0;
    $readmemh({scenes, name, "_setup.hex"}, setup);
    if (int'(setup[SETUP_MAC_COLUMNS]) != slc_pkg::MAC_COLUMNS) begin
      $display("ERROR %0t %s: scene %s%s is for %0d MAC columns and the design is compiled with %0d; name the %0d-column scenes with +scenes=FOLDER",
               $realtime, test_name, scenes, name, int'(setup[SETUP_MAC_COLUMNS]), slc_pkg::MAC_COLUMNS, slc_pkg::MAC_COLUMNS);
      $display("BENCH FAIL: scenes for another column count");
      $finish;
    end
    if (setup[SETUP_REVISION] !== 32'(REVISION)) begin
      $display("ERROR %0t %s: scene %s%s is not for revision %0d, whose STATUS and ID the bench checks",
               $realtime, test_name, scenes, name, REVISION);
      $display("BENCH FAIL: scenes for another revision");
      $finish;
    end
    $readmemh({scenes, name, "_weights.hex"}, weight_writes);
    $readmemh({scenes, name, "_pass.hex"}, pass_table);
    if (setup[SETUP_CANCEL_FRAMES] > 0) begin
      $readmemh({scenes, name, "_cancel.hex"}, cancel_table);
      $readmemh({scenes, name, "_covariance0.hex"}, covariance0_reads);
      $readmemh({scenes, name, "_covariance1.hex"}, covariance1_reads);
      $readmemh({scenes, name, "_coef0.hex"}, coef0_reads);
      $readmemh({scenes, name, "_coef1.hex"}, coef1_reads);
      $readmemh({scenes, name, "_coef2.hex"}, coef2_reads);
    end
    stream.load({scenes, name, "_stim.hex"}, int'(setup[SETUP_TABLE_FRAMES]), int'(setup[SETUP_BLOCKS]));
    mac_columns = int'(setup[SETUP_MAC_COLUMNS]);
    if (mac_columns < 2 || mac_columns > 4) begin
      fail($sformatf("scene %s: %0d MAC columns is no configuration of the block", name, mac_columns));
      mac_columns = 4;
    end
    sample_cycles = 96 / mac_columns;
    board.latency_limit = 176 + 384 / mac_columns - 96;
  endtask

  // A scene may leave weight words unwritten that multiply only zero elements. A four-state
  // simulator takes them as unknown, so +full_weights writes them too.
  task automatic program_scene();
    int count;
    reg_write(REG_CFG, setup[SETUP_CFG]);
    reg_write(REG_SOLVE, setup[SETUP_FLOOR]);
    count = int'(setup[$test$plusargs("full_weights") ? SETUP_ALL_WEIGHT_WRITES : SETUP_WEIGHT_WRITES]);
    for (int i = 0; i < count; i++)
      reg_write(weight_writes[i][47:32], weight_writes[i][31:0]);
    // Broadcast reached every partition
    for (int i = 0; i < count; i += count / 3 + 1)
      for (int partition = 0; partition < 4; partition++)
        reg_expect((weight_writes[i][47:32] & 16'h9BFF) | 16'(partition << 13), weight_writes[i][31:0], '1,
                   $sformatf("weight write %0d in partition %0d", i, partition));
  endtask

  task automatic start_stream(int interval_min, int interval_max, int last_beat_max, int frame_limit);
    stream.interval_min = interval_min;
    stream.interval_max = interval_max;
    stream.last_beat_max = last_beat_max;
    stream.frame_limit = frame_limit;
    stream.enabled = 1;
  endtask

  task automatic wait_frame(int frame, int cycles_after);
    wait (stream_frame >= frame);
    repeat (cycles_after) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Stops the stream at the end of its current channel-sample and waits for every output.
  task automatic drain();
    stream.enabled = 0;
    wait (!stream.active);
    wait_cycles(board.latency_limit + 16);
    if (board.owed() != 0)
      fail($sformatf("%0d channel-samples never gave their outputs", board.owed()));
  endtask

  // Register reads with expected values: 0 and 1 the covariance of integrations 0 and 1, 2 to 4
  // the coefficients of the two solves and of the first after the restart
  function automatic logic [47:0] list_entry(int list, int index);
    case (list)
      0: return covariance0_reads[index];
      1: return covariance1_reads[index];
      2: return coef0_reads[index];
      3: return coef1_reads[index];
      default: return coef2_reads[index];
    endcase
  endfunction

  task automatic read_list(int list, int count, string what);
    logic [47:0] entry;
    for (int i = 0; i < count; i++) begin
      entry = list_entry(list, i);
      reg_expect(entry[47:32], entry[31:0], '1, $sformatf("%s read %0d", what, i));
    end
  endtask

  // Reads list entries in the partition whose channel the solver is on, until the solve that
  // started at edge solve_start has had time for every channel. Some of them then meet a solver
  // write on the coefficient SRAM's port A and have to wait a cycle for it.
  task automatic read_beside_solver(int list, int count, longint solve_start, string what);
    int entries [PARTITIONS][$];
    int next [PARTITIONS];
    int reads;
    logic [47:0] entry;
    for (int i = 0; i < count; i++) begin
      entry = list_entry(list, i);
      entries[int'(entry[46:45])].push_back(i);
    end
    next = '{default: 0};
    reads = 0;
    while (cycle < solve_start + CHANNELS * SOLVER_CHANNEL_CYCLES) begin
      int partition;
      int index;
      partition = int'((cycle - solve_start) / SOLVER_CHANNEL_CYCLES) % PARTITIONS;
      if (entries[partition].size() == 0) begin
        fail($sformatf("bench: no %s entries in partition %0d", what, partition));
        break;
      end
      index = entries[partition][next[partition]];
      next[partition] = (next[partition] + 1) % entries[partition].size();
      entry = list_entry(list, index);
      reg_expect(entry[47:32], entry[31:0], '1, $sformatf("%s read %0d beside the solver", what, index));
      reads++;
    end
    $display("NOTE %0t %0d reads of %s beside the solver", $realtime, reads, what);
  endtask

  // Polls STATUS until the solver is idle, by the given frame at the latest.
  task automatic await_solve(int deadline_frame, logic [31:0] flags, output logic [31:0] cycles);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    while (status[STATUS_SOLVING] && stream_frame < deadline_frame) begin
      wait_cycles(400);
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_SOLVING])
      fail($sformatf("the solver is still busy in frame %0d", stream_frame));
    if ((status & SOLVER_FLAGS) !== flags)
      fail($sformatf("after the solve STATUS SINGULAR and SATURATED are %08h, expected %08h", status & SOLVER_FLAGS, flags));
    reg_read(REG_SOLVE_CYCLES, cycles);
    $display("NOTE %0t solve finished by frame %0d, SOLVE_CYCLES %0d", $realtime, stream_frame, cycles);
    if (cycles == 0)
      fail("SOLVE_CYCLES reads 0 after a complete solve");
  endtask

  // Runs

  longint solver_cycles = 0;

  task automatic test_workload();
    logic [31:0] cycles;
    logic [31:0] data;
    logic [47:0] entry;
    bit ok;
    longint solve_start;
    int restart;
    int total;
    real interval;
    watchdog_ns = 5.0e6;
    power_on();
    load_scene("workload");
    program_scene();
    restart = int'(setup[SETUP_RESTART]);
    total = int'(setup[SETUP_TOTAL_FRAMES]);

    write_run(1);
    reg_expect(REG_INTEGRATION, 0, 32'h1_0000, "RUN set, no frame yet");
    start_stream(sample_cycles, sample_cycles, BEATS - 1, total);
    board.start_measure();

    // Integration 0
    wait_frame(2, 100);
    check_integration("integration 0");
    reg_expect(REG_STATUS, 0, (1 << STATUS_OVERRUN) | (1 << STATUS_REFUSED) | (1 << STATUS_STOPPED) | (1 << STATUS_SOLVING),
               "integration 0 STATUS");

    // Integration 1, held covariance read beside the solver
    wait_frame(FRAMES_PER_INTEGRATION + 2, 100);
    check_integration("integration 1");
    reg_expect(REG_STATUS, 1 << STATUS_SOLVING, 1 << STATUS_SOLVING, "solve of integration 0 running");
    read_list(0, int'(setup[SETUP_COVARIANCE_READS]), "covariance of integration 0");
    await_solve(2 * FRAMES_PER_INTEGRATION - 1, setup[SETUP_STATUS_SOLVE0], cycles);
    if (cycles > solver_cycles)
      solver_cycles = cycles;
    clear_status(SOLVER_FLAGS);
    reg_expect(REG_STATUS, 0, SOLVER_FLAGS, "SINGULAR and SATURATED after write-1-to-clear");

    // Integration 2 cancels, with coefficient reads beside the canceller and the next solve
    wait_frame(2 * FRAMES_PER_INTEGRATION + 1, 0);
    solve_start = frame_edge;
    wait_frame(2 * FRAMES_PER_INTEGRATION + 2, 100);
    check_integration("integration 2");
    reg_expect(REG_STATUS, 1 << STATUS_SOLVING, 1 << STATUS_SOLVING, "solve of integration 1 running");
    read_beside_solver(2, int'(setup[SETUP_COEF0_READS]), solve_start, "coefficients of integration 0");
    await_solve(3 * FRAMES_PER_INTEGRATION - 1, setup[SETUP_STATUS_SOLVE1], cycles);
    if (cycles > solver_cycles)
      solver_cycles = cycles;
    read_list(1, int'(setup[SETUP_COVARIANCE1_READS]), "covariance of integration 1");

    // Restart within one frame, in the middle of the third solve
    wait_frame(restart - 1, 100);
    write_run(0);
    write_run(1);
    if (stream_frame != restart - 1)
      fail("bench: the CTRL writes of the restart took longer than a frame");
    wait_frame(restart + 1, 100);
    check_integration("after the restart");
    reg_expect(REG_STATUS, 0, 1 << STATUS_SOLVING, "solver aborted by the restart");
    read_list(3, int'(setup[SETUP_COEF1_READS]), "coefficients of integration 1");

    // The first channels of the next solve, whose reads must not be taken for those of the
    // aborted one
    wait_frame(restart + FRAMES_PER_INTEGRATION + 2, 100);
    check_integration("integration 1 after the restart");
    reg_expect(REG_STATUS, 1 << STATUS_SOLVING, 1 << STATUS_SOLVING, "solve after the restart running");
    read_list(4, int'(setup[SETUP_COEF2_READS]), "coefficients of integration 0 after the restart");

    wait (stream.frame >= total);
    drain();
    board.stop_measure();
    reg_expect(REG_STATUS, setup[SETUP_STATUS_END], (1 << STATUS_OVERRUN) | (1 << STATUS_REFUSED) | (1 << STATUS_CLIPPED) | CLIP_FLAGS,
               "STATUS at the end of the workload");

    interval = board.measured > 1 ? real'(board.measure_last - board.measure_first) / real'(board.measured - 1) : 0.0;
    $display("FIGURE sample_interval_cycles %0.2f", interval);
    $display("FIGURE latency_cycles %0d", board.latency + 1);
    $display("FIGURE mac_columns %0d", mac_columns);
    $display("FIGURE solver_cycles %0d", solver_cycles);
    if (board.measured != longint'(total) * CHANNELS)
      fail($sformatf("%0d output groups in the workload, expected %0d", board.measured, total * CHANNELS));

    // Core reset in the middle of that solve and of a coefficient read
    reg_expect(REG_STATUS, 1 << STATUS_SOLVING, 1 << STATUS_SOLVING, "solve running before the core reset");
    entry = coef2_reads[0];
    host.launch(0, entry[47:32], 0);
    wait (reg_req);
    #(6 * REG_PERIOD_NS + OFF_EDGE_NS);
    pulse_reset(1, 0, RESET_NS);
    host.wait_done(data, ok);
    if (!ok || data !== entry[31:0])
      fail($sformatf("coefficient read %04h across a core reset: expected %08h got %08h, done %0d", entry[47:32], entry[31:0], data, ok));
    check_reset_values("after a core reset during a solve");
    read_list(4, int'(setup[SETUP_COEF2_READS]) / 2, "coefficients after the core reset");
    read_list(3, int'(setup[SETUP_COEF1_READS]) / 2, "coefficients of integration 1 after the core reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit ok;
    bit pending;
    watchdog_ns = 1.0e6;
    power_on();
    load_scene("control");
    program_scene();
    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
    wait_frame(1, 100);

    for (int round = 0; round < 8; round++) begin
      real length;
      length = round == 4 ? 2000.0 : RESET_NS;
      case (round)
        0: wait_cycles(random_range(1, 700));
        1: begin
          wait (out_valid);
          wait_cycles(3);
        end
        2: begin
          wait (stream_channel == CHANNELS - 1);
          wait_cycles(sample_cycles - 2);
        end
        default: wait_cycles(random_range(1, 700));
      endcase
      // Some resets come with a register access in flight, which must finish afterwards.
      pending = round % 2 == 0;
      if (pending) begin
        host.launch(0, REG_ID, 0);
        wait (reg_req);
        #(random_range(0, 300) * 1.0 + OFF_EDGE_NS);
      end else begin
        #(random_range(0, 39) + OFF_EDGE_NS);
      end
      $display("NOTE %0t core reset %0d in frame %0d, channel %0d, %0.0f ns", $realtime, round, stream_frame, stream_channel, length);
      pulse_reset(1, 0, length);
      if (!pending) begin
        host.launch_now(0, REG_CTRL, 0);
        host.wait_done(data, ok);
        if (!ok || data[0] !== 0)
          fail($sformatf("CTRL read in the first cycle after the core reset: %08h, done %0d", data, ok));
      end else begin
        host.wait_done(data, ok);
        if (!ok || data !== ID_VALUE)
          fail($sformatf("ID read across the core reset: got %08h, done %0d", data, ok));
      end
      wait (cycle > release_cycle + 8 && stream_frame >= 0);
      if (first_beat_edge != release_cycle + 8)
        fail($sformatf("bench: first beat after the reset at edge %0d, rst_n rose before edge %0d", first_beat_edge, release_cycle + 1));
      check_reset_values("after a core reset in traffic");
      reg_write(REG_CFG, setup[SETUP_CFG]);
      reg_write(REG_SOLVE, setup[SETUP_FLOOR]);
      write_run(1);
      wait_frame(stream_frame + 2, 100);
    end
    drain();
  endtask

  // A write held over a core reset is taken by the core side a few cycles after that reset ends.
  // A control reset drops it 10 to 52 ns after the core reset ends, round the cycle in which the
  // core side takes it. The host puts its next address on the port as its reset asserts, and a
  // reg_clk edge follows 2 ns later. Where the write takes effect it must still go to its own
  // address.
  localparam logic [31:0] DROPPED_VALUE = 32'h0005_0302;

  task automatic drop_after_core_reset();
    logic [31:0] data;
    int taken;
    int steps;
    steps = 0;
    taken = 0;
    host.reset_address = REG_SOLVE;
    for (int step = 0; step < 42; step++) begin
      real offset;
      realtime clock_edge;
      offset = 10.25 + step;
      @(posedge reg_clk);
      clock_edge = $realtime + 8 * REG_PERIOD_NS;
      #(clock_edge - 2.0 - offset - RESET_NS - $realtime);
      rst_n = 0;
      model_reset();
      host.launch(1, REG_CFG, DROPPED_VALUE);
      #(RESET_NS);
      rst_n = 1;
      #(offset);
      reg_rst_n = 0;
      #(RESET_NS);
      reg_rst_n = 1;
      if (host.busy)
        fail("bench: the host still holds the dropped write");
      // The core reset has set SOLVE to 1
      reg_read(REG_SOLVE, data);
      if (data !== 1)
        fail($sformatf("SOLVE is %08h after a CFG write dropped by a control reset %0.2f ns after a core reset, expected 1",
                       data, offset));
      reg_read(REG_CFG, data);
      if (data === DROPPED_VALUE)
        taken++;
      else if (data !== 0)
        fail($sformatf("CFG is %08h after its write was dropped by a control reset %0.2f ns after a core reset", data, offset));
      steps++;
    end
    host.reset_address = -1;
    $display("NOTE %0t %0d of %0d writes dropped by a control reset took effect", $realtime, taken, steps);
    if (taken == 0 || taken == steps)
      fail("bench: the control resets missed the cycles in which the core side takes the dropped write");
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] floor;
    bit ok;
    int count;
    watchdog_ns = 1.5e6;
    power_on();
    load_scene("control");
    program_scene();
    floor = setup[SETUP_FLOOR];
    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
    wait_frame(1, 0);

    for (int kind = 0; kind < 5; kind++) begin
      // Covariance reads wait longest for their SRAM port, most of all on the bank being integrated.
      count = kind == 2 ? 32 : 8;
      for (int step = 0; step < count; step++) begin
        logic [15:0] address;
        logic [31:0] value;
        bit we;
        int partition;
        partition = step % 4;
        we = 0;
        value = 0;
        case (kind)
          0: address = REG_ID;
          1: begin
            address = REG_SOLVE;
            we = 1;
            value = 32'(random_range(2, 4000));
          end
          2: address = window_address(partition, step % 2 ? SEL_COVARIANCE_B : SEL_COVARIANCE_A, random_range(0, 1023));
          3: address = window_address(partition, SEL_COEFFICIENTS, random_range(0, 511));
          default: address = window_address(partition, SEL_WEIGHTS, random_range(0, 767));
        endcase
        host.launch(we, address, value);
        wait (reg_req);
        #((kind == 2 ? step : 2 * step) * REG_PERIOD_NS + random_range(0, 39) + OFF_EDGE_NS);
        pulse_reset(0, 1, RESET_NS);
        if (host.busy)
          host.wait_done(data, ok);
        host.launch_now(0, REG_ID, 0);
        host.wait_done(data, ok);
        if (!ok || data !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after a control reset (access %04h in flight): got %08h", address, data));
        reg_expect(REG_CTRL, 1, '1, "RUN after a control reset");
        reg_expect(REG_CFG, setup[SETUP_CFG], '1, "CFG after a control reset");
        reg_read(REG_SOLVE, data);
        if (data !== floor && !(kind == 1 && data === value))
          fail($sformatf("SOLVE after a control reset during its write: %08h, before %08h, written %08h", data, floor, value));
        floor = data;
      end
    end
    clear_status(1 << STATUS_REFUSED);
    drain();
    drop_after_core_reset();
  endtask

  // Minimum-length resets, alone and together, in every cycle of a transfer
  logic [31:0] cfg = 0;

  task automatic sweep_transfer(int kind, int transfer, int steps, real step_ns);
    for (int offset = 0; offset < steps; offset++) begin
      logic [31:0] data;
      logic [31:0] value;
      bit ok;
      logic [15:0] address;
      bit we;
      int port_errors;
      port_errors = host.errors;
      value = {12'd0, 4'(random_range(0, 15)), 5'd0, 3'(random_range(0, 7)), 5'd0, 3'(random_range(0, 7))};
      case (transfer)
        0: begin
          address = REG_CFG;
          we = 1;
        end
        1: begin
          address = REG_ID;
          we = 0;
        end
        default: begin
          address = window_address(offset % 4, SEL_COEFFICIENTS, random_range(0, 511));
          we = 0;
        end
      endcase
      host.launch(we, address, value);
      wait (reg_req);
      #(offset * step_ns + OFF_EDGE_NS);
      pulse_reset(kind != 1, kind != 0, RESET_NS);
      if (host.busy) begin
        host.wait_done(data, ok);
        if (!ok)
          fail($sformatf("access %04h held across a core reset did not complete", address));
        else if (transfer == 1 && data !== ID_VALUE)
          fail($sformatf("ID read held across a core reset: got %08h", data));
        host.launch(0, REG_ID, 0);
      end else begin
        host.launch_now(0, REG_ID, 0);
      end
      host.wait_done(data, ok);
      if (!ok || data !== ID_VALUE)
        fail($sformatf("ID read after reset kind %0d at offset %0d of access %04h: got %08h", kind, offset, address, data));
      // A core reset clears CFG, and the write held across it may land before or after it.
      reg_read(REG_CFG, data);
      if (kind == 1 ? (data !== cfg && !(transfer == 0 && data === value))
                    : (data !== 0 && !(transfer == 0 && data === value)))
        fail($sformatf("CFG after reset kind %0d at offset %0d: %08h, before %08h, written %08h", kind, offset, data, cfg, value));
      cfg = data;
      if (host.errors != port_errors)
        $display("NOTE %0t the register port errors above came with %0s reset(s) %0.1f ns into a %0s of %04h",
                 $realtime, kind == 0 ? "the core" : kind == 1 ? "the control" : "both", offset * step_ns + OFF_EDGE_NS,
                 we ? "write" : "read", address);
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    bit ok;
    realtime start;
    int write_steps;
    int read_steps;
    watchdog_ns = 2.0e6;
    power_on();
    reg_read(REG_CFG, cfg);

    // Undisturbed transfer lengths
    start = $realtime;
    host.access(1, REG_CFG, cfg, data, ok);
    write_steps = int'(($realtime - start) / period_ns) + 4;
    start = $realtime;
    host.access(0, window_address(1, SEL_COEFFICIENTS, 3), 0, data, ok);
    read_steps = int'(($realtime - start) / REG_PERIOD_NS) + 2;
    $display("NOTE %0t sweeping %0d clk cycles of a register write and %0d reg_clk cycles of a memory read",
             $realtime, write_steps, read_steps);

    for (int kind = 0; kind < 3; kind++) begin
      sweep_transfer(kind, 0, write_steps, period_ns);
      sweep_transfer(kind, 1, read_steps, REG_PERIOD_NS);
      sweep_transfer(kind, 2, read_steps, REG_PERIOD_NS);
    end

    // The crossing check, where it is built in, now judges whether the sweep reached the cycles
    // in which the core side can take the held request.
    sweep_done = 1;

    // Normal operation afterwards
    load_scene("control");
    program_scene();
    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
    wait_frame(2, 0);
    drain();
  endtask

  task automatic test_run_toggle();
    bit run;
    watchdog_ns = 1.0e6;
    power_on();
    load_scene("control");
    program_scene();
    write_run(1);
    run = 1;
    start_stream(sample_cycles, sample_cycles + 16, BEAT_WINDOW - 1, -1);
    wait_frame(1, 200);

    for (int change = 0; change < 28; change++) begin
      int choice;
      wait_cycles(random_range(0, 1500));
      choice = random_range(0, 7);
      if (choice < 2) begin
        write_run(0);
        write_run(1);
        run = 1;
      end else if (choice == 2) begin
        write_run(run);
      end else begin
        run = !run;
        write_run(run);
      end
      if (random_range(0, 2) == 0)
        check_integration("while toggling RUN");
    end
    write_run(1);
    wait_frame(stream_frame + 2, 100);
    drain();
  endtask

  // RUN cleared round a frame boundary, with the boundary one clk cycle later in each attempt.
  // Every attempt starts from a core reset and launches the write at the same phase of the two
  // clocks, so the write reaches the core in the same cycle each time and only the boundary moves.
  // Once a boundary has ended processing, every later one must end it too.
  localparam int RUN_EDGE_OFFSETS = 46;

  longint run_write_raised = 0;
  longint run_write_acknowledged = 0;

  // clk cycles after which both clocks are back at the same phase, or 0
  function automatic int phase_cycles();
    for (int count = 1; count <= 1000; count++) begin
      real periods;
      periods = count * period_ns / REG_PERIOD_NS;
      if (periods - $floor(periods + 0.5) < 1.0e-6 && $floor(periods + 0.5) - periods < 1.0e-6)
        return count;
    end
    return 0;
  endfunction

  task automatic test_run_edge();
    int repeat_cycles;
    int first_end;
    bit ended;
    watchdog_ns = 2.0e6;
    power_on();
    load_scene("control");
    program_scene();
    repeat_cycles = phase_cycles();
    if (repeat_cycles == 0) begin
      fail($sformatf("bench: clk at %0.3f ns and reg_clk never return to the same phase", period_ns));
      return;
    end
    first_end = -1;

    for (int offset = 0; offset < RUN_EDGE_OFFSETS; offset++) begin
      logic [31:0] data;
      longint boundary;
      stream.enabled = 0;
      wait_cycles(1);
      #(OFF_EDGE_NS);
      pulse_reset(1, 0, RESET_NS);
      reg_write(REG_CFG, setup[SETUP_CFG]);
      reg_write(REG_SOLVE, setup[SETUP_FLOOR]);
      write_run(1);

      // One frame to start processing, then its last interval before the next boundary
      start_stream(sample_cycles, sample_cycles, BEATS - 1, 1);
      wait (stream.frame == 1 && !stream.active);
      wait_cycles(sample_cycles);
      do
        wait_cycles(1);
      while (cycle % repeat_cycles != 0);

      // The next frame's first channel-sample, alone
      boundary = cycle + 2 + offset;
      stream.next_start = boundary;
      stream.frame_limit = 2;
      stream.enabled = 1;
      fork
        begin
          wait (stream.active);
          stream.enabled = 0;
        end
        begin
          wait (reg_req);
          run_write_raised = cycle;
          wait (reg_ack);
          run_write_acknowledged = cycle;
        end
      join_none
      write_run(0);
      wait (stream_frame == 1);
      reg_read(REG_INTEGRATION, data);
      ended = !data[16];
      wait_cycles(board.latency_limit + 16);

      if (board.outcome(frame_serial) != int'(!ended))
        fail($sformatf("boundary %0d cycles after the CTRL write was requested: INTEGRATION.RUNNING is %0d, but the frame was %0s",
                       boundary - run_write_raised, !ended, board.outcome(frame_serial) == 1 ? "processed" : "not processed"));
      if (ended && boundary <= run_write_raised)
        fail($sformatf("processing ended at a boundary %0d cycles before the CTRL write was requested",
                       run_write_raised - boundary));
      if (!ended && boundary > run_write_acknowledged)
        fail($sformatf("processing went on at a boundary %0d cycles after the CTRL write was acknowledged",
                       boundary - run_write_acknowledged));
      if (!ended && first_end >= 0)
        fail($sformatf("processing went on at a boundary %0d cycles after the request, although a boundary %0d cycles after it had ended it",
                       boundary - run_write_raised, first_end));
      if (ended && offset == 0)
        fail("bench: the first boundary of the sweep already ended processing");
      if (ended && first_end < 0) begin
        first_end = int'(boundary - run_write_raised);
        $display("NOTE %0t the first boundary that ends processing is %0d cycles after the CTRL write was requested, %0d before its acknowledge",
                 $realtime, first_end, run_write_acknowledged - boundary);
      end
    end
    if (first_end < 0)
      fail("no boundary of the sweep ended processing");
  endtask

  // Repeats a weight write until it is taken, which must be once the stopping frame has left
  // the block and soon after.
  task automatic write_until_taken(logic [15:0] address, logic [31:0] value, int gap, int deadline_frame);
    logic [31:0] status;
    int owed;
    int attempts;
    attempts = 0;
    forever begin
      reg_write(address, value);
      owed = board.owed();
      reg_read(REG_STATUS, status);
      attempts++;
      if (!status[STATUS_REFUSED]) begin
        if (owed != 0)
          fail($sformatf("weight write taken while %0d channel-samples of the stopping frame were still in the block", owed));
        if (!status[STATUS_STOPPED])
          fail("weight write taken while STATUS.STOPPED is 0");
        if (cycle - board.last_end > 1000)
          fail($sformatf("weight write first taken %0d cycles after the last output", cycle - board.last_end));
        break;
      end
      clear_status(1 << STATUS_REFUSED);
      if (stream_frame > deadline_frame) begin
        fail("weight writes still refused long after RUN was cleared");
        break;
      end
      wait_cycles(gap);
    end
    $display("NOTE %0t weight write taken after %0d attempts", $realtime, attempts);
  endtask

  task automatic test_stop();
    logic [31:0] data;
    logic [31:0] previous;
    logic [15:0] word;
    logic [15:0] coefficient;
    int stop_frame;
    watchdog_ns = 1.5e6;
    power_on();
    load_scene("control");
    program_scene();

    // Register map while stopped
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(16'h0007, 0, '1, "unused address");
    reg_expect(16'h7FFF, 0, '1, "unused address");
    reg_write(16'h0007, 32'hFFFF_FFFF);
    reg_expect(16'h0007, 0, '1, "unused address after a write");
    reg_expect(REG_STATUS, 1 << STATUS_STOPPED, (1 << STATUS_STOPPED) | (1 << STATUS_SOLVING) | (1 << STATUS_REFUSED), "STATUS while stopped");
    reg_expect(REG_INTEGRATION, 0, 32'h1_0000, "INTEGRATION while stopped");
    reg_write(REG_CFG, 32'hFFFF_FFFF);
    reg_expect(REG_CFG, 32'h000F_0707, '1, "CFG fields");
    reg_write(REG_CFG, setup[SETUP_CFG]);
    reg_expect(REG_CFG, setup[SETUP_CFG], '1, "CFG");
    reg_write(REG_SOLVE, 0);
    reg_expect(REG_SOLVE, 1, '1, "SOLVE.FLOOR written 0");
    reg_write(REG_SOLVE, 32'hFFAB_CDEF);
    reg_expect(REG_SOLVE, 32'h00AB_CDEF, '1, "SOLVE.FLOOR 24 bits");
    reg_write(REG_SOLVE, setup[SETUP_FLOOR]);
    reg_read(REG_SOLVE_CYCLES, previous);
    reg_write(REG_SOLVE_CYCLES, ~previous);
    reg_expect(REG_SOLVE_CYCLES, previous, '1, "SOLVE_CYCLES is read only");

    // Refused covariance write, REFUSED cleared by writing 1
    word = window_address(1, SEL_COVARIANCE_A, 10);
    reg_read(word, previous);
    reg_write(word, ~previous);
    reg_expect(word, previous, '1, "covariance after a refused write");
    reg_expect(REG_STATUS, 1 << STATUS_REFUSED, 1 << STATUS_REFUSED, "REFUSED after a covariance write");
    clear_status(1 << STATUS_REFUSED);
    reg_expect(REG_STATUS, 0, 1 << STATUS_REFUSED, "REFUSED after write-1-to-clear");

    // Weights and coefficients while stopped
    word = window_address(2, SEL_WEIGHTS, 2 * (3 * 10 + 1) + 1);
    reg_write(word, 32'h1234_5678);
    reg_expect(word, 32'h1234_5678, '1, "weight written while stopped");
    coefficient = window_address(3, SEL_COEFFICIENTS, 17);
    reg_write(coefficient, 32'hCAFE_0042);
    reg_expect(coefficient, 32'hCAFE_0042, '1, "coefficient written while stopped");
    reg_write(window_address(0, SEL_COEFFICIENTS, 18, 1), 32'h0BAD_F00D);
    for (int partition = 0; partition < 4; partition++)
      reg_expect(window_address(partition, SEL_COEFFICIENTS, 18), 32'h0BAD_F00D, '1, "broadcast coefficient");
    reg_expect(REG_STATUS, 0, 1 << STATUS_REFUSED, "no refusal while stopped");

    // Unused weight and coefficient words
    reg_write(window_address(1, SEL_WEIGHTS, 2 * 400 + 1), 32'h7777_1111);
    reg_expect(window_address(1, SEL_WEIGHTS, 2 * 400 + 1), 32'h7777_1111, '1, "unused weight word");
    reg_read(window_address(1, SEL_COEFFICIENTS, 600 - 512), previous);
    reg_write(window_address(1, SEL_COEFFICIENTS, 600), ~previous);
    reg_expect(window_address(1, SEL_COEFFICIENTS, 600), 0, '1, "coefficient offset 600");
    reg_expect(window_address(1, SEL_COEFFICIENTS, 600 - 512), previous, '1, "coefficient 88 after a write to offset 600");
    reg_expect(REG_STATUS, 0, 1 << STATUS_REFUSED, "no refusal for unused words while stopped");

    // Broadcast read of one partition
    reg_expect(window_address(2, SEL_WEIGHTS, 2 * (3 * 10 + 1) + 1, 1), 32'h1234_5678, '1, "broadcast read of partition 2");

    // Stopping at the rated interval
    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
    wait_frame(2, 300);
    stop_frame = stream_frame;
    write_run(0);
    word = window_address(0, SEL_WEIGHTS, 2 * (3 * 10 + 2));
    reg_read(word, data);
    if (data !== 0)
      fail($sformatf("weight read while stopping returned %08h, not 0", data));
    reg_expect(REG_STATUS, 1 << STATUS_REFUSED, (1 << STATUS_REFUSED) | (1 << STATUS_STOPPED), "weight read refused while stopping");
    clear_status(1 << STATUS_REFUSED);
    reg_write(coefficient, 32'h0);
    reg_expect(REG_STATUS, 1 << STATUS_REFUSED, 1 << STATUS_REFUSED, "coefficient write refused while stopping");
    clear_status(1 << STATUS_REFUSED);
    reg_write(window_address(1, SEL_COEFFICIENTS, 600), 32'h1);
    reg_expect(REG_STATUS, 1 << STATUS_REFUSED, 1 << STATUS_REFUSED, "write to an unused coefficient offset while stopping");
    clear_status(1 << STATUS_REFUSED);
    reg_expect(coefficient, 32'hCAFE_0042, '1, "coefficient read while stopping");
    write_until_taken(word, 32'h5A5A_0001, 20, stop_frame + 2);
    reg_expect(word, 32'h5A5A_0001, '1, "weight written after STOPPED");
    reg_expect(coefficient, 32'hCAFE_0042, '1, "coefficient after a refused write");
    write_run(1);
    wait_frame(stream_frame + 2, 100);

    // Stopping with a slow input
    stream.interval_min = 200;
    stream.interval_max = 200;
    wait_frame(stream_frame + 1, 3 * 200);
    stop_frame = stream_frame;
    write_run(0);
    word = window_address(1, SEL_WEIGHTS, 2 * (3 * 10 + 0) + 1);
    write_until_taken(word, 32'h5A5A_0002, 300, stop_frame + 2);
    reg_expect(word, 32'h5A5A_0002, '1, "weight written after the slow stopping frame");
    if (stream_frame != stop_frame + 1)
      fail($sformatf("bench: expected the write to be taken in frame %0d, it was in frame %0d", stop_frame + 1, stream_frame));

    stream.interval_min = sample_cycles;
    stream.interval_max = sample_cycles;
    write_run(1);
    wait_frame(stream_frame + 2, 100);

    // Broadcast weight write as processing starts
    for (int attempt = 0; attempt < 3; attempt++) begin
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] old [4];
      int address;
      int taken;
      write_run(0);
      wait_stopped(stream_frame + 3);
      address = 2 * (3 * 11 + attempt);
      for (int partition = 0; partition < 4; partition++)
        reg_read(window_address(partition, SEL_WEIGHTS, address), old[partition]);
      clear_status(1 << STATUS_REFUSED);
      value = ~old[0];
      wait (stream_channel == CHANNELS - 3 + attempt);
      write_run(1);
      reg_write(window_address(0, SEL_WEIGHTS, address, 1), value);
      reg_read(REG_STATUS, status);
      write_run(0);
      wait_stopped(stream_frame + 3);
      taken = 0;
      for (int partition = 0; partition < 4; partition++) begin
        reg_read(window_address(partition, SEL_WEIGHTS, address), data);
        if (data === value)
          taken++;
        else if (data !== old[partition])
          fail($sformatf("weight in partition %0d after a broadcast write as processing starts: %08h", partition, data));
      end
      if (taken != 0 && taken != 4)
        fail($sformatf("broadcast weight write as processing starts landed in %0d of 4 partitions", taken));
      if ((taken == 0) != status[STATUS_REFUSED])
        fail($sformatf("broadcast weight write %0s, but REFUSED is %0d", taken ? "taken" : "not taken", status[STATUS_REFUSED]));
      $display("NOTE %0t broadcast weight write as processing starts: %0s", $realtime, taken ? "taken" : "refused");
      write_run(1);
      wait_frame(stream_frame + 1, 100);
    end
    clear_status(1 << STATUS_REFUSED);
    drain();
  endtask

  task automatic wait_stopped(int deadline_frame);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    while (!status[STATUS_STOPPED] && stream_frame <= deadline_frame)
      reg_read(REG_STATUS, status);
    if (!status[STATUS_STOPPED])
      fail($sformatf("STATUS.STOPPED still 0 in frame %0d", stream_frame));
  endtask

  task automatic expect_overrun(bit expected, string what);
    logic [31:0] status;
    wait_cycles(3 * sample_cycles);
    reg_read(REG_STATUS, status);
    if (status[STATUS_OVERRUN] !== expected)
      fail($sformatf("%s: OVERRUN is %0d, expected %0d", what, status[STATUS_OVERRUN], expected));
    if (status[STATUS_OVERRUN]) begin
      clear_status(1 << STATUS_OVERRUN);
      reg_expect(REG_STATUS, 0, 1 << STATUS_OVERRUN, {what, ", after write-1-to-clear"});
    end
  endtask

  task automatic test_overrun();
    int events;
    watchdog_ns = 1.0e6;
    power_on();
    load_scene("control");
    program_scene();
    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
    wait_frame(1, 100);
    expect_overrun(0, "rated interval");

    stream.late_beat = BEAT_WINDOW - 1;
    expect_overrun(0, "last beat 23 cycles after the first");
    events = overrun_events;
    stream.late_beat = BEAT_WINDOW;
    expect_overrun(1, "last beat 24 cycles after the first");
    stream.short_interval = sample_cycles - 1;
    expect_overrun(1, "interval one cycle short");
    if (overrun_events != events + 2)
      fail("bench: the overrun cases did not happen as planned");
    expect_overrun(0, "rated interval again");

    // Spread beats at random intervals
    stream.last_beat_max = BEAT_WINDOW - 1;
    stream.interval_max = sample_cycles + 8;
    wait_frame(stream_frame + 2, 0);
    expect_overrun(0, "spread beats");
    stream.last_beat_max = BEATS - 1;
    stream.interval_max = sample_cycles;

    // The stream never starts a channel-sample before the last beat of the one before it. One
    // planned with spread beats may end 23 cycles after its start, which at four columns already
    // keeps the rated interval, so we wait for one planned without them.
    wait (!stream.active);
    wait (stream.active);
    stream.short_interval = BEATS;
    expect_overrun(1, "channel-samples back to back");
    stream.late_beat = 40;
    expect_overrun(1, "last beat 40 cycles after the first");
    wait_frame(stream_frame + 1, 0);
    expect_overrun(0, "rated interval at the end");

    // Rate rules while stopped
    write_run(0);
    wait_frame(stream_frame + 2, 0);
    stream.short_interval = sample_cycles - 1;
    expect_overrun(1, "interval one cycle short while stopped");
    drain();
  endtask

  // The clip scene saturates at one point in some frames and nowhere in the others, so CLIPPED
  // is read after every frame and cleared where it was set. Processing stops for one frame, in
  // which CFG changes, and the frames after it have OUT_SHIFT at 0.
  task automatic test_clipped();
    logic [31:0] status;
    int frames;
    int stop_frame;
    watchdog_ns = 1.0e6;
    power_on();
    load_scene("clip");
    program_scene();
    frame_status = '{default: 0};
    if (REVISION >= 1)
      $readmemh({scenes, "clip_status.hex"}, frame_status);
    frames = int'(setup[SETUP_TABLE_FRAMES]);
    stop_frame = int'(setup[SETUP_STOP_FRAME]);
    write_run(1);
    for (int frame = 0; frame < frames; frame++) begin
      bit expected;
      expected = setup[SETUP_CLIPPED_FRAMES][frame];
      if (frame == stop_frame)
        write_run(0);
      start_stream(sample_cycles, sample_cycles, BEATS - 1, frame + 1);
      wait (stream.frame == frame + 1 && !stream.active);
      wait_cycles(2 * board.latency_limit);
      if (frame == stop_frame) begin
        wait_stopped(frame);
        reg_write(REG_CFG, setup[SETUP_CFG_AFTER_STOP]);
        reg_expect(REG_CFG, setup[SETUP_CFG_AFTER_STOP], '1, "CFG written while stopped");
        write_run(1);
      end
      reg_read(REG_STATUS, status);
      if (status[STATUS_CLIPPED] !== expected)
        fail($sformatf("CLIPPED is %0d after frame %0d of the clip scene, expected %0d", status[STATUS_CLIPPED], frame, expected));
      if (status[4:0] & ~5'(1 << STATUS_CLIPPED))
        fail($sformatf("STATUS after frame %0d of the clip scene: %08h", frame, status));
      if ((status & CLIP_FLAGS) !== (frame_status[frame] & CLIP_FLAGS))
        fail($sformatf("clip flags %04b after frame %0d of the clip scene, expected %04b", status[15:12], frame,
                       frame_status[frame][15:12]));
      if (status[STATUS_CLIPPED]) begin
        clear_status(1 << STATUS_CLIPPED);
        reg_expect(REG_STATUS, frame_status[frame] & CLIP_FLAGS, STICKY_BITS, $sformatf("CLIPPED cleared after frame %0d", frame));
        if (CLIP_FLAGS != 0) begin
          clear_status(frame_status[frame] & CLIP_FLAGS);
          reg_expect(REG_STATUS, 0, STICKY_BITS, $sformatf("clip flags cleared after frame %0d", frame));
        end
      end
    end
    drain();
  endtask

  // Clears the set clip flags one at a time, each followed by a clear of the flag that is now
  // clear, and CLIPPED first or last
  task automatic clear_flags_apart(logic [31:0] expected, bit clipped_first, string what);
    int order [PARTITIONS] = '{2, 0, 3, 1};
    if (clipped_first) begin
      clear_status(1 << STATUS_CLIPPED);
      expected[STATUS_CLIPPED] = 0;
      reg_expect(REG_STATUS, expected, STICKY_BITS, {what, ", CLIPPED cleared"});
    end
    foreach (order[i]) begin
      int flag;
      flag = STATUS_CLIP_FLAG + order[i];
      if (!expected[flag])
        continue;
      clear_status(1 << flag);
      expected[flag] = 0;
      reg_expect(REG_STATUS, expected, STICKY_BITS, $sformatf("%s, flag %0d cleared", what, order[i]));
      clear_status(1 << flag);
      reg_expect(REG_STATUS, expected, STICKY_BITS, $sformatf("%s, flag %0d cleared again", what, order[i]));
    end
    if (!clipped_first) begin
      clear_status(1 << STATUS_CLIPPED);
      reg_expect(REG_STATUS, 0, STICKY_BITS, {what, ", CLIPPED cleared"});
    end
  endtask

  // One access timed against a clip flag as it sets, in the frame whose first beat was sampled
  // at edge start. Frame p of the clip meeting scene clips in partition p alone. The write clears
  // CLIPPED and the flag together, and the read only looks. The two bits set in the same cycle, so
  // they must agree in the read and after the write, whatever the cycle. late is 1 where the
  // access came after the flag had set: the write then leaves both clear and the read sees both set.
  task automatic clip_access(bit clear, int partition, longint start, int edges, output bit late);
    logic [31:0] bits;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] checked;
    longint settled;
    bits = (1 << STATUS_CLIPPED) | (1 << (STATUS_CLIP_FLAG + partition));
    // The solve of integration 0 may run meanwhile and set its own bits
    checked = STICKY_BITS & ~SOLVER_FLAGS;
    // Every beam of the frame's clipping channel-sample has left by then.
    settled = start + PARTITIONS * sample_cycles + board.latency_limit + 16;
    #(edges * REG_PERIOD_NS);
    if (clear)
      reg_write(REG_STATUS, bits);
    else
      reg_read(REG_STATUS, data);
    while (cycle < settled)
      @(negedge clk);
    reg_read(REG_STATUS, status);
    if (!clear && (data & checked) !== 0 && (data & checked) !== bits)
      fail($sformatf("STATUS read %0d reg_clk cycles into frame %0d: %08h, CLIPPED and flag %0d apart",
                     edges, stream_frame, data, partition));
    if ((status & checked) !== bits && !(clear && (status & checked) === 0))
      fail($sformatf("STATUS after a %0s %0d reg_clk cycles into frame %0d: %08h, flag %0d",
                     clear ? "clearing write" : "read", edges, stream_frame, status, partition));
    late = clear ? (status & bits) == 0 : (data & bits) != 0;
    if ((status & bits) != 0) begin
      clear_status(bits);
      reg_expect(REG_STATUS, 0, checked, "clip flag cleared after a timed access");
    end
  endtask

  // Finds for each partition the reg_clk edge after the frame's first beat at which an access
  // first comes after its flag sets, by halving, then tries two edges either side of it in five
  // frames each. At the rated interval and 8.5 ns a partition's frames are 4 x 768 cycles or
  // 26,112 ns apart, which is 8 ns short of a whole number of reg_clk cycles. Five of them
  // therefore meet reg_clk in five phases 8 ns apart, and each clk cycle round the setting edge
  // gets an access.
  localparam int SWEEP_PHASES = 5;

  task automatic sweep_clip_flags(bit clear);
    int low [PARTITIONS];
    int high [PARTITIONS];
    int edge_at [PARTITIONS];
    int count [PARTITIONS];
    int seen [PARTITIONS][2];
    longint phases [PARTITIONS];
    bit searching [PARTITIONS];
    int remaining;
    int frames;
    remaining = PARTITIONS;
    frames = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      low[p] = 0;
      high[p] = int'((PARTITIONS * sample_cycles + board.latency_limit) * period_ns / REG_PERIOD_NS) + 1;
      searching[p] = 1;
      count[p] = 0;
      seen[p] = '{0, 0};
      phases[p] = 0;
    end

    // Every flag clear once the clips of the frame in progress are over
    wait_frame(stream_frame + 1, PARTITIONS * sample_cycles + board.latency_limit + 16);
    clear_status(CLIP_FLAGS | (1 << STATUS_CLIPPED));
    reg_expect(REG_STATUS, 0, CLIP_FLAGS | (1 << STATUS_CLIPPED), "clip flags cleared before the timed accesses");

    while (remaining > 0) begin
      int frame;
      int p;
      int edges;
      bit late;
      realtime frame_time;
      frame = stream_frame + 1;
      wait (stream_frame == frame);
      frame_time = $realtime;
      p = table_frame(frame);
      frames++;
      if (p >= PARTITIONS || (!searching[p] && count[p] == 4 * SWEEP_PHASES))
        continue;
      edges = searching[p] ? (low[p] + high[p]) / 2 : edge_at[p];
      clip_access(clear, p, frame_edge, edges, late);
      if (searching[p]) begin
        if (late)
          high[p] = edges;
        else
          low[p] = edges;
        if (high[p] - low[p] <= 1) begin
          searching[p] = 0;
          edge_at[p] = high[p] - 2;
        end
      end else begin
        seen[p][late]++;
        phases[p] |= 64'd1 << ($rtoi(frame_time) % $rtoi(REG_PERIOD_NS));
        count[p]++;
        if (count[p] % SWEEP_PHASES == 0)
          edge_at[p]++;
        if (count[p] == 4 * SWEEP_PHASES) begin
          remaining--;
          $display("NOTE %0t %0s round flag %0d: %0d before and %0d after it set, from edge %0d",
                   $realtime, clear ? "clearing writes" : "reads", p, seen[p][0], seen[p][1], high[p] - 2);
          if (seen[p][0] == 0 || seen[p][1] == 0 || $countones(phases[p]) < SWEEP_PHASES)
            fail($sformatf("bench: the %0s did not straddle the setting of flag %0d in %0d phases of reg_clk",
                           clear ? "writes" : "reads", p, SWEEP_PHASES));
        end
      end
      if (frames > 40 * PARTITIONS) begin
        fail("bench: the timed accesses took too many frames");
        break;
      end
    end
  endtask

  // Reads the clip flags in the first reg_clk cycle after a control reset, which leaves them
  // alone. The reset may cut a clearing write, which then may or may not take effect.
  task automatic flags_across_control_reset(int partition, int offset, inout logic [31:0] known);
    logic [31:0] data;
    logic [31:0] cleared;
    bit ok;
    cleared = partition < 0 ? 0 : 1 << (STATUS_CLIP_FLAG + partition);
    if (partition >= 0) begin
      host.launch(1, REG_STATUS, cleared);
      wait (reg_req);
      #(offset * REG_PERIOD_NS + random_range(0, 39) + OFF_EDGE_NS);
    end else begin
      #(random_range(0, 39) + OFF_EDGE_NS);
    end
    pulse_reset(0, 1, RESET_NS);
    host.launch_now(0, REG_STATUS, 0);
    host.wait_done(data, ok);
    if (!ok || ((data ^ known) & STICKY_BITS & ~cleared) != 0 || ((data & cleared) !== cleared && (data & cleared) !== 0))
      fail($sformatf("STATUS in the first cycle after a control reset: %08h, before %08h, clearing %08h",
                     data, known, cleared));
    known = data & STICKY_BITS;
  endtask

  // The flags in mid-traffic. Each partition alone and then several together set their flags,
  // which are cleared one at a time. A control reset with flags set, some cut in their clearing
  // write, leaves them, and a core reset clears them. Then writes and reads are timed against each
  // flag as it sets.
  task automatic test_clip_flags();
    logic [31:0] expected;
    logic [31:0] data;
    bit ok;
    int frames;
    if (REVISION < 1) begin
      fail($sformatf("clip_flags is a run of revision 1 and the design is compiled as revision %0d", REVISION));
      return;
    end
    watchdog_ns = 3.0e6;
    power_on();
    load_scene("partition_clip");
    $readmemh({scenes, "partition_clip_status.hex"}, frame_status);
    program_scene();
    frames = int'(setup[SETUP_TABLE_FRAMES]);

    // Clearing flags that were never set
    clear_status(CLIP_FLAGS);
    for (int p = 0; p < PARTITIONS; p++)
      clear_status(1 << (STATUS_CLIP_FLAG + p));
    reg_expect(REG_STATUS, 1 << STATUS_STOPPED, '1, "STATUS after clearing flags that were never set");

    // One frame at a time, with the flags adding up until all four are set
    write_run(1);
    expected = 0;
    for (int frame = 0; frame < frames; frame++) begin
      logic [31:0] own;
      own = frame_status[frame] & STICKY_BITS;
      start_stream(sample_cycles, sample_cycles, BEATS - 1, frame + 1);
      wait (stream.frame == frame + 1 && !stream.active);
      wait_cycles(2 * board.latency_limit);
      expected |= own;
      reg_expect(REG_STATUS, expected, STICKY_BITS, $sformatf("STATUS after frame %0d of the partition clip scene", frame));
      if ((expected & CLIP_FLAGS) == CLIP_FLAGS) begin
        reg_write(REG_ID, '1);
        reg_write(16'h0007, '1);
        reg_expect(REG_STATUS, expected, STICKY_BITS, "STATUS after writes to other addresses");
      end
      if ((expected & CLIP_FLAGS) == CLIP_FLAGS || $countones(own & CLIP_FLAGS) > 1) begin
        clear_flags_apart(expected, $countones(own & CLIP_FLAGS) > 1, $sformatf("after frame %0d", frame));
        expected = 0;
      end
    end

    // Control resets in the quiet frame after each partition has clipped once more, some cutting
    // a write that clears flag 1 or 3, which that frame and the next do not set again
    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
    wait_frame(frames + PARTITIONS, 2 * board.latency_limit);
    if (table_frame(stream_frame) != 4 || (frame_status[4] | frame_status[5]) & 32'h0000_A000)
      fail("bench: the control resets are not in a frame that leaves flags 1 and 3 alone");
    expected = CLIP_FLAGS | (1 << STATUS_CLIPPED);
    reg_expect(REG_STATUS, expected, STICKY_BITS, "STATUS with every flag set in mid-traffic");
    flags_across_control_reset(1, 1, expected);
    flags_across_control_reset(3, 3, expected);
    flags_across_control_reset(-1, 0, expected);
    flags_across_control_reset(1, 6, expected);
    $display("NOTE %0t STATUS %08h after the control resets in frame %0d", $realtime, expected, stream_frame);

    // Core reset in a frame that clips everywhere, then an access in its first cycle
    wait_frame(frames + PARTITIONS + 3, random_range(50, 600));
    if (table_frame(stream_frame) != 7)
      fail("bench: the core reset is not in the frame that clips everywhere");
    reg_expect(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS, "every flag set before the core reset");
    #(random_range(0, 39) + OFF_EDGE_NS);
    pulse_reset(1, 0, RESET_NS);
    host.launch_now(0, REG_STATUS, 0);
    host.wait_done(data, ok);
    if (!ok || data !== (1 << STATUS_STOPPED))
      fail($sformatf("STATUS in the first cycle after a core reset: %08h, done %0d", data, ok));
    check_reset_values("after a core reset with the flags set");

    // Core reset with a clearing write in flight, once the first four frames have set every flag again
    reg_write(REG_CFG, setup[SETUP_CFG]);
    write_run(1);
    wait_frame(5, 2 * board.latency_limit);
    reg_expect(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS, "every flag set again after the core reset");
    host.launch(1, REG_STATUS, (1 << STATUS_CLIPPED) | (1 << STATUS_CLIP_FLAG));
    wait (reg_req);
    #(random_range(0, 300) + OFF_EDGE_NS);
    pulse_reset(1, 0, RESET_NS);
    host.wait_done(data, ok);
    if (!ok)
      fail("STATUS write across a core reset did not complete");
    reg_expect(REG_STATUS, 1 << STATUS_STOPPED, '1, "STATUS after a core reset cut a clearing write");
    drain();

    // Accesses timed against each flag as it sets, writes and then reads, with a restart between
    // them so that no integration gets as far as cancelling
    load_scene("clip_meeting");
    program_scene();
    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
    wait_frame(stream_frame + 2, 0);
    sweep_clip_flags(1);
    wait_frame(stream_frame + 1, 100);
    write_run(0);
    write_run(1);
    sweep_clip_flags(0);
    drain();
  endtask

  // Weight writes cut by a reset leave every other word as it was
  logic [31:0] known_weights [4][768];

  task automatic set_weight(int partition, int address, logic [31:0] value, bit broadcast);
    reg_write(window_address(partition, SEL_WEIGHTS, address, broadcast), value);
    for (int p = 0; p < 4; p++)
      if (broadcast || p == partition)
        known_weights[p][address] = value;
  endtask

  task automatic check_weight(int partition, int address, string what);
    reg_expect(window_address(partition, SEL_WEIGHTS, address), known_weights[partition][address], '1, what);
  endtask

  task automatic test_weight_reset();
    logic [31:0] data;
    bit ok;
    realtime start;
    int steps;
    watchdog_ns = 1.5e6;
    power_on();
    load_scene("control");
    program_scene();

    // Known words round element 10, which carries no data in this scene
    for (int element = 9; element <= 11; element++)
      for (int pair = 0; pair < 4; pair++)
        for (int group = 0; group < 3; group++)
          for (int half = 0; half < 2; half++)
            set_weight(0, 2 * (pair * 96 + 3 * element + group) + half,
                       random_word(), 1);

    start = $realtime;
    set_weight(0, 2 * (3 * 10), known_weights[0][2 * (3 * 10)], 0);
    steps = int'(($realtime - start) / period_ns) + 4;
    $display("NOTE %0t sweeping resets over %0d clk cycles of a weight write", $realtime, steps);

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < steps; offset++) begin
        int pair;
        int group;
        int half;
        int address;
        int partition;
        bit broadcast;
        logic [31:0] value;
        pair = offset % 4;
        group = offset % 3;
        half = (offset / 3) % 2;
        address = 2 * (pair * 96 + 3 * 10 + group) + half;
        partition = offset % 4;
        broadcast = offset % 5 == 4;
        value = random_word();
        host.launch(1, window_address(partition, SEL_WEIGHTS, address, broadcast), value);
        wait (reg_req);
        #(offset * period_ns + OFF_EDGE_NS);
        pulse_reset(kind == 0, kind == 1, RESET_NS);
        if (host.busy)
          host.wait_done(data, ok);
        // The word being written may hold either value, and every other word its old one.
        wait_cycles(20);
        for (int p = 0; p < 4; p++) begin
          if (!broadcast && p != partition)
            continue;
          reg_read(window_address(p, SEL_WEIGHTS, address), data);
          if (data !== known_weights[p][address] && data !== value)
            fail($sformatf("weight %0d of partition %0d after a reset in its write: %08h, old %08h, new %08h",
                           address, p, data, known_weights[p][address], value));
          known_weights[p][address] = data;
        end
        check_weight(partition, address ^ 1, "other half of the word being written");
        check_weight(partition, address + (half ? 1 : -1) * 2, "neighbouring weight word");
      end
    end

    for (int element = 9; element <= 11; element++)
      for (int pair = 0; pair < 4; pair++)
        for (int group = 0; group < 3; group++)
          for (int half = 0; half < 2; half++)
            check_weight(3, 2 * (pair * 96 + 3 * element + group) + half, "weight after the reset sweep");

    // Outputs from the scene's own weights
    reg_write(REG_CFG, setup[SETUP_CFG]);
    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
    wait_frame(2, 0);
    drain();
  endtask

  // A solver write meeting the canceller's read of the same coefficient word. The top never
  // brings the two together: a solve writes bank k mod 2 during integration k+1, while the
  // canceller reads the other bank, and a later solve rewrites that bank only after every
  // channel-sample that read it has left the partition. The meeting is a rule of the partition's
  // ports, so the partition probe of the internal checks forces one solver write onto one
  // partition's slv_ port while the solver is idle, and everything else is the design's own
  // traffic. The channel-sample that met the write must give the beams of the same input
  // 32 frames later, with the word in the SRAM, and differ from the scene's beams with the old
  // word. Without the internal checks the run fails at once.
  localparam int MEET_FRAME = 2 * FRAMES_PER_INTEGRATION;
  localparam int MEET_CHANNEL = 9;
  localparam int MEET_SCIENCE = 5;
  localparam int MEET_AUX = 2;

  task automatic test_coef_meeting();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [15:0] address;
    logic [127:0] met;
    logic [127:0] later;
    logic [127:0] scene;
    int partition;
    int local_channel;
    int step;
    int repeat_frame;
    watchdog_ns = 3.0e6;
    power_on();
    if (partition_probes == 0) begin
      fail("coef_meeting needs the partition probe of the internal checks to drive its solver write");
      return;
    end
    load_scene("workload");
    program_scene();
    partition = MEET_CHANNEL % PARTITIONS;
    local_channel = MEET_CHANNEL / PARTITIONS;
    step = 4 * MEET_SCIENCE + MEET_AUX;
    repeat_frame = MEET_FRAME + int'(setup[SETUP_TABLE_FRAMES]);
    if (setup[SETUP_CANCEL_FIRST] > MEET_FRAME || table_frame(repeat_frame) != table_frame(MEET_FRAME))
      fail("bench: the workload scene has no cancelled frame that repeats within integration 2");

    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, repeat_frame + 1);

    // Integration 2 reads coefficient bank 0, which the solve of integration 0 wrote
    wait_frame(MEET_FRAME - 1, 100);
    reg_expect(REG_STATUS, 0, 1 << STATUS_SOLVING, "solver idle before the meeting");
    address = window_address(partition, SEL_COEFFICIENTS, 32 * local_channel + step);
    reg_read(address, old_word);
    new_word = {old_word[31:16] - 16'sd2048, old_word[15:0] + 16'sd2048};
    capture_channel = MEET_CHANNEL;
    capture_from = MEET_FRAME;
    meet_partition = partition;
    meet_channel = local_channel;
    meet_step = step;
    meet_data = new_word;
    meet_done = 0;
    meet_armed = 1;

    wait (meet_done || stream_frame > MEET_FRAME);
    if (!meet_done)
      fail($sformatf("the solver write was not driven in frame %0d", MEET_FRAME));
    else
      $display("NOTE %0t solver write %08h (was %08h) to coefficient %0d of partition %0d meets the canceller's read in cycle %0d",
               $realtime, new_word, old_word, 32 * local_channel + step, partition, meet_cycle);
    reg_expect(address, new_word, '1, "coefficient after the meeting");

    wait (stream.frame >= repeat_frame + 1);
    drain();

    if (!board.captured.exists(MEET_FRAME) || !board.captured.exists(repeat_frame)) begin
      fail($sformatf("no beams of channel %0d in frames %0d and %0d", MEET_CHANNEL, MEET_FRAME, repeat_frame));
      return;
    end
    met = board.captured[MEET_FRAME];
    later = board.captured[repeat_frame];
    scene = board.captured_expected[MEET_FRAME];
    if (board.captured_expected[repeat_frame] !== scene)
      fail("bench: the scene gives different beams for the same input and coefficients");
    for (int beam = 0; beam < 8; beam++) begin
      if (met[16 * beam +: 16] !== later[16 * beam +: 16])
        fail($sformatf("beam %0d of the channel-sample that met the write is %04h, with the written word in the SRAM %04h",
                       beam, met[16 * beam +: 16], later[16 * beam +: 16]));
      if (beam != MEET_SCIENCE && met[16 * beam +: 16] !== scene[16 * beam +: 16])
        fail($sformatf("beam %0d, which the written word does not touch, is %04h, expected %04h",
                       beam, met[16 * beam +: 16], scene[16 * beam +: 16]));
    end
    if (later[16 * MEET_SCIENCE +: 16] === scene[16 * MEET_SCIENCE +: 16])
      fail("bench: the written word does not change the beam, so the meeting cannot be told from a read of the old word");
    $display("NOTE beam %0d: %04h with the old word, %04h where the write met the read, %04h 32 frames later",
             MEET_SCIENCE, scene[16 * MEET_SCIENCE +: 16], met[16 * MEET_SCIENCE +: 16], later[16 * MEET_SCIENCE +: 16]);
  endtask

  // Register port across a core reset

  int ack_rises = 0;

  always @(posedge reg_ack)
    ack_rises++;

  localparam logic [31:0] HELD_CFG = 32'h0004_0203;

  // The host writes CFG and keeps reg_req high after reg_ack, a core reset asserts 2.6 ns after
  // the host saw reg_ack, and the host drops reg_req hold cycles after that. It reads ID as soon
  // as it sees reg_ack low, so the read may start in the reset or in any cycle round the release
  // as the control side sees it. The reset lengths put the release in five phases of reg_clk.
  // The sweep runs with a host that samples reg_ack at the rising edge and with one that samples
  // it at the falling edge.
  localparam real HOLD_RESET_NS [7] = '{160.0, 172.0, 184.0, 196.0, 208.0, 240.0, 320.0};
  localparam int  HOLD_CYCLES_MAX = 14;

  task automatic ack_hold_case(int hold, real length);
    logic [31:0] data;
    bit ok;
    int rises;
    string label;
    label = $sformatf("hold %0d, core reset %0.0f ns, reg_ack sampled at the %0s edge", hold, length,
                      host.sample_at_edge ? "rising" : "falling");
    rises = ack_rises;
    host.hold_cycles = hold;
    host.launch(1, REG_CFG, HELD_CFG);
    @(host.ack_seen);
    host.hold_cycles = 0;

    #2.6;
    rst_n = 0;
    model_reset();
    fork
      begin
        #(length);
        rst_n = 1;
      end
    join_none

    host.wait_done(data, ok);
    if (!ok)
      fail($sformatf("%s: the held CFG write did not complete", label));
    host.launch_now(0, REG_ID, 0);
    host.wait_done(data, ok);
    if (!ok || data !== ID_VALUE)
      fail($sformatf("%s: ID read as soon as reg_ack fell gave %08h (done %0d)", label, data, ok));
    wait (rst_n);
    reg_expect(REG_CFG, 0, '1, {label, ": CFG written before the core reset"});
    if (ack_rises - rises != 3)
      fail($sformatf("%s: %0d acknowledges for 3 requests", label, ack_rises - rises));
  endtask

  task automatic test_ack_hold();
    watchdog_ns = 2.0e6;
    power_on();
    for (int sampling = 0; sampling < 2; sampling++) begin
      host.sample_at_edge = sampling == 0;
      foreach (HOLD_RESET_NS[i]) begin
        for (int hold = 1; hold <= HOLD_CYCLES_MAX; hold++) begin
          repeat (random_range(0, 3)) @(negedge reg_clk);
          ack_hold_case(hold, HOLD_RESET_NS[i]);
        end
      end
    end
    host.sample_at_edge = 0;
    $display("NOTE %0t %0d held writes across a core reset, each followed by an ID read", $realtime,
             2 * HOLD_CYCLES_MAX * $size(HOLD_RESET_NS));
  endtask

  // reg_ack is high and the host still holds reg_req when the core reset falls, 1.3 to 38.3 ns
  // after a rising reg_clk edge in 1 ns steps. reg_ack is read 0.5 ns either side of the fall.
  // The host drops reg_req in the reset or after it, in turn.
  localparam int PHASE_STEPS = 38;

  task automatic test_ack_phase();
    logic [31:0] data;
    logic ack_before;
    logic ack_after;
    bit ok;
    bit write;
    real offset;
    watchdog_ns = 1.0e6;
    power_on();
    for (int step = 0; step < PHASE_STEPS; step++) begin
      offset = 1.3 + step;
      write = step % 2 == 1;
      host.hold_cycles = step % 4 < 2 ? 2 : 7;
      if (write)
        host.launch(1, REG_CFG, HELD_CFG);
      else
        host.launch(0, REG_ID, 0);
      @(host.ack_seen);
      host.hold_cycles = 0;

      @(posedge reg_clk);
      #(offset - 0.5);
      ack_before = reg_ack;
      #0.5;
      rst_n = 0;
      model_reset();
      #0.5;
      ack_after = reg_ack;
      if (ack_before !== 1 || ack_after !== 1)
        fail($sformatf("reg_ack %b 0.5 ns before and %b 0.5 ns after a core reset %0.1f ns past a reg_clk edge",
                       ack_before, ack_after, offset));
      #(RESET_NS - 0.5);
      rst_n = 1;

      host.wait_done(data, ok);
      if (!ok || (!write && data !== ID_VALUE))
        fail($sformatf("%s held across a core reset %0.1f ns past a reg_clk edge: %08h, done %0d",
                       write ? "CFG write" : "ID read", offset, data, ok));
      reg_expect(REG_ID, ID_VALUE, '1, $sformatf("ID after a core reset %0.1f ns past a reg_clk edge", offset));
      reg_expect(REG_CFG, 0, '1, $sformatf("CFG after a core reset %0.1f ns past a reg_clk edge", offset));
    end
  endtask

  // CFG written while running. A channel-sample takes the whole of CFG as it stands at its first
  // beat, so a write switches every field at one channel-sample, which starts after reg_req rises
  // and no later than the first one that starts after reg_ack rises. The run plays the workload's
  // stream and sweeps writes between the base setting and each changed one, without cancellation
  // in integration 1 and with it in integration 2, so that the request's first reg_clk edge falls
  // in every clk cycle of the channel-sample interval, in both directions. Every group must then
  // equal one setting's beams, the old one up to the switch and the new one from it on.
  localparam int CFG_SETTINGS_MAX = 8;
  localparam int CFG_TABLE_FRAMES = 32;
  localparam int CFG_INTERVAL_MAX = 48;
  localparam int CFG_FRAMES = 3 * FRAMES_PER_INTEGRATION;

  logic [31:0]  cfg_setup [2 + CFG_SETTINGS_MAX + 2];
  logic [127:0] cfg_outputs [2 * CFG_SETTINGS_MAX * CFG_TABLE_FRAMES * CHANNELS];
  int           cfg_settings = 0;

  typedef struct {
    realtime      start;
    int           frame;
    int           channel;
    logic [127:0] beams;
    bit           done;
  } cfg_sample_t;

  typedef struct {
    logic [31:0] word;
    realtime     request;
    realtime     ack;
  } cfg_write_t;

  cfg_sample_t  cfg_samples [$];
  cfg_write_t   cfg_writes [$];
  bit           cfg_monitor = 0;
  realtime      cfg_last_start = 0.0;
  int           cfg_beat = 0;
  int           cfg_channel = 0;
  int           cfg_frame = 0;
  int           cfg_next_output = 0;
  int           cfg_group_beats = 0;
  logic [127:0] cfg_group;

  // Channel-samples by the edge that samples their first beat
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_beat = 0;
      cfg_channel = 0;
      cfg_frame = 0;
    end else if (cfg_monitor && in_valid) begin
      if (cfg_beat == 0) begin
        cfg_last_start = $realtime;
        cfg_samples.push_back('{start: $realtime, frame: cfg_frame, channel: cfg_channel, beams: '0, done: 0});
      end
      cfg_beat++;
      if (cfg_beat == BEATS) begin
        cfg_beat = 0;
        cfg_channel++;
        if (cfg_channel == CHANNELS) begin
          cfg_channel = 0;
          cfg_frame++;
        end
      end
    end
  end

  // Output groups, in the order of the channel-samples
  always @(negedge clk) begin
    if (!rst_n) begin
      cfg_group_beats = 0;
    end else if (cfg_monitor && out_valid) begin
      cfg_group[16 * cfg_group_beats +: 16] = out_data;
      cfg_group_beats++;
      if (cfg_group_beats == 8) begin
        if (cfg_next_output < cfg_samples.size()) begin
          cfg_samples[cfg_next_output].beams = cfg_group;
          cfg_samples[cfg_next_output].done = 1;
          cfg_next_output++;
        end
        cfg_group_beats = 0;
      end
    end
  end

  task automatic cfg_load();
    $readmemh({scenes, "cfg_change_setup.hex"}, cfg_setup);
    $readmemh({scenes, "cfg_change_outputs.hex"}, cfg_outputs);
    cfg_settings = int'(cfg_setup[1]);
    if (int'(cfg_setup[0]) != slc_pkg::MAC_COLUMNS || cfg_settings < 2 || cfg_settings > CFG_SETTINGS_MAX)
      fail($sformatf("bench: cfg_change scene for %0d MAC columns with %0d settings", cfg_setup[0], cfg_settings));
  endtask

  function automatic string cfg_fields(logic [31:0] from, logic [31:0] to);
    string text;
    text = "";
    if (from[2:0] != to[2:0])
      text = {text, $sformatf(" BEAM_SHIFT %0d to %0d", from[2:0], to[2:0])};
    if (from[10:8] != to[10:8])
      text = {text, $sformatf(" COEF_SHIFT %0d to %0d", from[10:8], to[10:8])};
    if (from[19:16] != to[19:16])
      text = {text, $sformatf(" OUT_SHIFT %0d to %0d", from[19:16], to[19:16])};
    return text.substr(1, text.len() - 1);
  endfunction

  // Beams of a channel-sample under one CFG word, cancelled from integration 2 on
  function automatic logic [127:0] cfg_expected(logic [31:0] word, int frame, int channel);
    int phase;
    int setting;
    int index;
    phase = frame >= 2 * FRAMES_PER_INTEGRATION;
    setting = -1;
    for (int i = 0; i < cfg_settings; i++)
      if (cfg_setup[2 + i] == word)
        setting = i;
    index = table_frame(frame) - int'(cfg_setup[2 + cfg_settings + phase]);
    if (setting < 0 || index < 0 || index >= CFG_TABLE_FRAMES) begin
      fail($sformatf("bench: no expected beams for CFG %08h in frame %0d", word, frame));
      return 'x;
    end
    return cfg_outputs[((phase * cfg_settings + setting) * CFG_TABLE_FRAMES + index) * CHANNELS + channel];
  endfunction

  // clk cycle of the interval, counted from the edge that sampled the last first beat
  function automatic int cfg_offset(realtime at);
    return int'($floor((at - cfg_last_start) / period_ns)) % sample_cycles;
  endfunction

  task automatic cfg_write(logic [31:0] word);
    cfg_write_t write;
    logic [31:0] data;
    bit ok;
    write.word = word;
    write.request = $realtime;
    host.launch_now(1, REG_CFG, word);
    wait (reg_ack);
    write.ack = $realtime;
    host.wait_done(data, ok);
    if (!ok)
      fail($sformatf("CFG write of %08h did not complete", word));
    cfg_writes.push_back(write);
  endtask

  // Writes alternate between the two words until the first reg_clk edge that sees a request has
  // fallen in every cycle of the interval in both directions. Each write waits until the previous
  // one's window has closed, so that no channel-sample can belong to two switches.
  task automatic cfg_sweep(logic [31:0] base, logic [31:0] changed, int last_frame, string what);
    logic [CFG_INTERVAL_MAX - 1:0] covered [2];
    int remaining;
    int direction;
    int writes;
    int first_frame;
    int offset;
    covered[0] = '0;
    covered[1] = '0;
    remaining = 2 * sample_cycles;
    direction = 0;
    writes = 0;

    // Channel-samples of the last sweep leave first, so that a late switch shows in its own sweep
    wait_cycles(board.latency_limit);
    first_frame = stream_frame;
    while (remaining > 0 && stream_frame < last_frame) begin
      if (cfg_writes.size() > 0)
        wait (cfg_last_start > cfg_writes[$].ack);

      // The block sees the request at the next rising reg_clk edge
      for (int tries = 0; tries < 64; tries++) begin
        @(negedge reg_clk);
        #(1.0);
        offset = cfg_offset($realtime + REG_PERIOD_NS / 2.0 - 1.0);
        if (!covered[direction][offset])
          break;
      end
      cfg_write(direction ? base : changed);
      if (!covered[direction][offset]) begin
        covered[direction][offset] = 1;
        remaining--;
      end
      direction = 1 - direction;
      writes++;
    end
    if (direction) begin
      wait (cfg_last_start > cfg_writes[$].ack);
      @(negedge reg_clk);
      #(1.0);
      cfg_write(base);
      writes++;
    end
    if (remaining > 0)
      fail($sformatf("%s %s: %0d of %0d offsets not reached by frame %0d", cfg_fields(base, changed), what,
                     remaining, 2 * sample_cycles, last_frame));
    $display("NOTE %0t %s %s: %0d writes in frames %0d to %0d, requests first seen in %0d of %0d pairs of interval cycle and direction",
             $realtime, cfg_fields(base, changed), what, writes, first_frame, stream_frame,
             2 * sample_cycles - remaining, 2 * sample_cycles);
  endtask

  function automatic string cfg_beam_list(bit [7:0] beams);
    string text;
    text = "";
    for (int beam = 0; beam < 8; beam++)
      if (beams[beam])
        text = {text, $sformatf(" %0d", beam)};
    return text == "" ? " none" : text;
  endfunction

  // Takes the channel-samples in order with the writes. A channel-sample stays on the current
  // setting while its write's window is open and its beams allow it, and the switch is placed
  // as late as the window and the beams allow, which is the most lenient order.
  task automatic cfg_judge();
    logic [31:0] current;
    int taken;
    int judged;
    int after_request;
    int latest [4];
    int misses [string];
    current = cfg_setup[2];
    taken = 0;
    judged = 0;
    after_request = 0;
    latest = '{default: 0};
    foreach (cfg_samples[i]) begin
      cfg_sample_t sample;
      logic [127:0] old_beams;
      logic [127:0] new_beams;
      bit pending;
      bit may_stay;
      bit may_switch;
      bit [7:0] as_old;
      bit [7:0] as_new;
      sample = cfg_samples[i];
      if (sample.frame < FRAMES_PER_INTEGRATION)
        continue;
      if (!sample.done) begin
        fail($sformatf("cfg_change: frame %0d channel %0d gave no beams", sample.frame, sample.channel));
        continue;
      end
      judged++;
      pending = taken < cfg_writes.size();
      if (pending && sample.start > cfg_writes[taken].request)
        after_request++;
      may_stay = !pending || sample.start <= cfg_writes[taken].ack;
      may_switch = pending && sample.start > cfg_writes[taken].request;
      old_beams = cfg_expected(current, sample.frame, sample.channel);
      new_beams = old_beams;
      if (pending)
        new_beams = cfg_expected(cfg_writes[taken].word, sample.frame, sample.channel);
      for (int beam = 0; beam < 8; beam++) begin
        as_old[beam] = sample.beams[16 * beam +: 16] === old_beams[16 * beam +: 16];
        as_new[beam] = sample.beams[16 * beam +: 16] === new_beams[16 * beam +: 16];
      end
      if (may_stay && as_old == 8'hFF)
        continue;
      if (!(may_switch && as_new == 8'hFF)) begin
        string text;
        if (pending)
          text = $sformatf("frame %0d channel %0d, write of CFG %08h (%0s)", sample.frame, sample.channel,
                           cfg_writes[taken].word, cfg_fields(current, cfg_writes[taken].word));
        else
          text = $sformatf("frame %0d channel %0d, after the last write of CFG %08h", sample.frame, sample.channel, current);
        text = {text, $sformatf(": beams as the old setting%0s, as the new%0s", cfg_beam_list(as_old), cfg_beam_list(as_new))};
        for (int beam = 0; beam < 8; beam++)
          if (!as_old[beam] && !as_new[beam])
            text = {text, $sformatf(", beam %0d %04h where the old gives %04h and the new %04h", beam,
                                    sample.beams[16 * beam +: 16], old_beams[16 * beam +: 16], new_beams[16 * beam +: 16])};
        if (!may_switch)
          text = {text, ", before the request rose"};
        else if (!may_stay)
          text = {text, ", after the acknowledge rose"};
        fail(text);
        if (pending) begin
          string sweep;
          sweep = {cfg_fields(cfg_setup[2], current == cfg_setup[2] ? cfg_writes[taken].word : current),
                   sample.frame < 2 * FRAMES_PER_INTEGRATION ? " without" : " with", " cancellation"};
          misses[sweep] = misses.exists(sweep) ? misses[sweep] + 1 : 1;
        end
        if (may_stay)
          continue;
      end
      current = cfg_writes[taken].word;
      taken++;
      latest[after_request > 4 ? 3 : (after_request > 2 ? 2 : after_request - 1)]++;
      after_request = 0;
    end
    if (taken != cfg_writes.size())
      fail($sformatf("cfg_change: %0d of %0d CFG writes never took effect", cfg_writes.size() - taken, cfg_writes.size()));
    $display("NOTE cfg_change: %0d channel-samples judged against %0d CFG writes; the switch came at the 1st channel-sample after reg_req rose %0d times, the 2nd %0d, the 3rd or 4th %0d, later %0d",
             judged, cfg_writes.size(), latest[0], latest[1], latest[2], latest[3]);
    foreach (misses[sweep])
      $display("NOTE cfg_change: %0d channel-samples off the rule in the sweep of %s", misses[sweep], sweep);
  endtask

  task automatic test_cfg_change();
    logic [31:0] base;
    watchdog_ns = 4.0e6;
    power_on();
    load_scene("workload");
    program_scene();
    cfg_load();
    base = cfg_setup[2];
    if (setup[SETUP_CFG] !== base)
      fail("bench: the cfg_change scene's base setting is not the workload's");
    if (sample_cycles > CFG_INTERVAL_MAX)
      fail("bench: channel-sample interval over the sweep's table");
    judge_from = FRAMES_PER_INTEGRATION;
    cfg_monitor = 1;
    write_run(1);
    start_stream(sample_cycles, sample_cycles, BEATS - 1, CFG_FRAMES);

    // Integration 1 is not cancelled, and the solve of integration 0 has taken COEF_SHIFT
    wait_frame(FRAMES_PER_INTEGRATION + 2, 0);
    for (int setting = 1; setting < cfg_settings; setting++)
      cfg_sweep(base, cfg_setup[2 + setting], 2 * FRAMES_PER_INTEGRATION - 2, "without cancellation");

    // Integration 2 is cancelled with bank 0, which the solve of integration 0 wrote under the base
    wait_frame(2 * FRAMES_PER_INTEGRATION, 0);
    for (int setting = 1; setting < cfg_settings; setting++)
      cfg_sweep(base, cfg_setup[2 + setting], CFG_FRAMES - 2, "with cancellation");

    // The last window closes before the stream stops
    wait (cfg_last_start > cfg_writes[$].ack);
    drain();
    cfg_judge();
  endtask

  // Verdict
  initial begin
    longint unsigned seed;
    int total;
    string tests[$];
    seed = 1;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 64'h9E37_79B9_7F4A_7C15 + 1;
    stream.seed(seed);
    $display("NOTE running %s with seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // A run may hold several tests, separated by colons, one after the other
    tests = {};
    begin
      string name;
      name = "";
      foreach (test_name[i]) begin
        if (test_name[i] == ":") begin
          tests.push_back(name);
          name = "";
        end else begin
          name = {name, test_name[i]};
        end
      end
      tests.push_back(name);
    end

    foreach (tests[t]) begin
      string name;
      name = tests[t];
      test_started = $realtime;
      judge_from = -1;
      if (tests.size() > 1)
        $display("NOTE %0t test %s", $realtime, name);
      case (name)
        "workload":     test_workload();
        "core_reset":   test_core_reset();
        "reg_reset":    test_reg_reset();
        "reset_sweep":  test_reset_sweep();
        "run_toggle":   test_run_toggle();
        "run_edge":     test_run_edge();
        "stop":         test_stop();
        "overrun":      test_overrun();
        "weight_reset": test_weight_reset();
        "clipped":      test_clipped();
        "clip_flags":   test_clip_flags();
        "coef_meeting": test_coef_meeting();
        "cfg_change":   test_cfg_change();
        "ack_hold":     test_ack_hold();
        "ack_phase":    test_ack_phase();
        default:        fail($sformatf("no test named %s", name));
      endcase
    end

    // Results of an overrun are undefined, but every channel-sample must still give its beats
    total = errors + host.errors + board.errors + board.optional_lost + probe_errors;
    if (pin_recorders + partition_probes + crossing_probes > 0)
      $display("NOTE SRAM port cycles compared in %0d of %0d partitions (%0d, %0d, %0d, %0d cycles), register crossing probed: %0s (%0d request windows)",
               partition_probes, pin_recorders / 4, port_cycles_checked[0], port_cycles_checked[1],
               port_cycles_checked[2], port_cycles_checked[3], crossing_probes > 0 ? "yes" : "no", crossing_windows);
    $display("NOTE %0t %0d cycles, %0d output groups (%0d compared, %0d overrun-involved missing), %0d register accesses, longest %0d reg_clk cycles",
             $realtime, cycle, board.groups, board.compared, board.optional_lost, host.accesses, host.longest);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  end

endmodule
