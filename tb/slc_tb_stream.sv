// Channelizer stand-in: plays channel-samples from a stimulus table with a chosen interval and beat pattern

module slc_tb_stream
  import slc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        in_valid,
  output logic [31:0] in_data
);

  localparam int TABLE_BEATS = 96 * CHANNELS * BEATS;

  logic [31:0] beats [TABLE_BEATS];
  int          table_frames = 1;
  int          blocks = 1;

  // Settings, changed by the test between channel-samples
  bit          enabled = 0;
  int          interval_min = 24;
  int          interval_max = 24;
  int          last_beat_max = 15;
  int          frame_limit = -1;
  int          late_beat = 0;
  int          short_interval = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Position of the next channel-sample, counted from the first beat after a core reset
  int          frame = 0;
  int          channel = 0;

  int          offsets [BEATS];
  int          beat = 0;
  bit          active = 0;
  bit          after_reset = 1;
  longint      start = 0;
  longint      next_start = 0;
  longint      rise_cycle = 0;

  initial begin
    in_valid = 0;
    in_data = 0;
    for (int b = 0; b < BEATS; b++)
      offsets[b] = b;
  end

  function automatic int random_range(int low, int high);
    random_state = next_state(random_state);
    return low + int'(state_value(random_state) % (high - low + 1));
  endfunction

  function automatic int table_frame(int stream_frame);
    return ((stream_frame / FRAMES_PER_INTEGRATION) % blocks) * table_frames + stream_frame % table_frames;
  endfunction

  function automatic void plan_beats();
    int last;
    for (int b = 0; b < BEATS; b++)
      offsets[b] = b;
    if (late_beat > 0) begin
      offsets[BEATS - 1] = late_beat;
      late_beat = 0;
    end else if (last_beat_max > BEATS - 1) begin
      last = random_range(BEATS - 1, last_beat_max);
      for (int gap = BEATS - 1; gap < last; gap++) begin
        int from;
        from = random_range(1, BEATS - 1);
        for (int b = from; b < BEATS; b++)
          offsets[b]++;
      end
    end
  endfunction

  function automatic void plan_next();
    int interval;
    if (short_interval > 0) begin
      interval = short_interval;
      short_interval = 0;
    end else begin
      interval = random_range(interval_min, interval_max);
    end
    next_start = start + interval;
    if (next_start <= start + offsets[BEATS - 1])
      next_start = start + offsets[BEATS - 1] + 1;
  endfunction

  // The channelizer shares rst_n, and its first beat after a reset comes exactly 8 cycles after rst_n rises.
  always @(posedge rst_n)
    rise_cycle = cycle;

  always @(negedge clk) begin
    longint target;
    target = cycle + 1;
    if (!rst_n) begin
      in_valid = 0;
      in_data = 0;
      active = 0;
      beat = 0;
      frame = 0;
      channel = 0;
      after_reset = 1;
    end else begin
      if (after_reset) begin
        next_start = rise_cycle + 8;
        after_reset = 0;
      end
      in_valid = 0;
      if (!active && enabled && (frame_limit < 0 || frame < frame_limit) && target >= next_start) begin
        plan_beats();
        start = target;
        active = 1;
        beat = 0;
      end
      if (active && start + offsets[beat] == target) begin
        in_valid = 1;
        in_data = beats[(table_frame(frame) * CHANNELS + channel) * BEATS + beat];
        beat++;
        if (beat == BEATS) begin
          active = 0;
          plan_next();
          channel++;
          if (channel == CHANNELS) begin
            channel = 0;
            frame++;
          end
        end
      end
    end
  end

  task automatic load(string file, int frames_per_block, int block_count);
    $readmemh(file, beats);
    table_frames = frames_per_block;
    blocks = block_count;
  endtask

  task automatic seed(longint unsigned value);
    random_state = value ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endtask

endmodule
