// Input unit: stream alignment, processing state, integrations and sample distribution
//
// The stream has no frame marker, so beats, channels and frames are counted from the first
// valid beat after a core reset, whatever RUN does. RUN is acted on only at frame boundaries,
// where processing starts at integration 0, continues, or ends with a solver abort and the
// coefficient bank flags cleared. Each beat leaves through one register set per partition,
// tagged with its channel, integration and bank.
module slc_input_unit
  import slc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Stream pins
  input  logic                             in_valid,
  input  logic [31:0]                      in_data,

  // Register file
  input  logic                             run,
  output logic                             overrun,
  output logic                             running,
  output logic [15:0]                      integration,

  // Solver
  output logic                             solve_start,
  output logic                             solve_bank,
  output logic                             solve_abort,
  input  logic                             flag_set,
  input  logic                             flag_bank,
  input  logic [4:0]                       flag_channel,

  // Partitions
  output logic [PARTITIONS-1:0]            smp_valid,
  output logic [PARTITIONS-1:0][31:0]      smp_data,
  output logic [PARTITIONS-1:0]            smp_start,
  output logic [PARTITIONS-1:0][2:0]       smp_channel,
  output logic [PARTITIONS-1:0]            smp_first,
  output logic [PARTITIONS-1:0]            smp_bank,
  output logic [PARTITIONS-1:0]            smp_cancel,
  output logic [PARTITIONS-1:0]            cfg_stopped
);

  localparam int GAP_LIMIT = (SAMPLE_CYCLES > BEAT_WINDOW) ? SAMPLE_CYCLES : BEAT_WINDOW;

  // Input register
  logic        beat_valid;
  logic [31:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  // Beat and channel position of the next valid beat
  logic [3:0] beat;
  logic [4:0] channel;
  logic       sample_start;
  logic       frame_start;

  assign sample_start = beat_valid & (beat == 4'd0);
  assign frame_start = sample_start & (channel == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      channel <= '0;
    end else if (beat_valid) begin
      beat <= beat + 4'd1;
      if (beat == 4'(BEATS - 1)) begin
        channel <= channel + 5'd1;
      end
    end
  end

  // Cycles since the last beat 0, saturating
  logic [5:0] gap;
  logic       short_gap;
  logic       late_beat;

  assign short_gap = sample_start & (gap < 6'(SAMPLE_CYCLES));
  assign late_beat = beat_valid & (beat != 4'd0) & (gap > 6'(BEAT_WINDOW - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 6'(GAP_LIMIT);
      overrun <= 1'b0;
    end else begin
      if (sample_start) begin
        gap <= 6'd1;
      end else if (gap != 6'(GAP_LIMIT)) begin
        gap <= gap + 6'd1;
      end
      overrun <= short_gap | late_beat;
    end
  end

  // Stop request, latched when RUN falls
  logic run_previous;
  logic stop_request;
  logic stop_pending;

  assign stop_pending = stop_request | (run_previous & ~run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      run_previous <= run;
      if (frame_start) begin
        stop_request <= 1'b0;
      end else if (run_previous & ~run) begin
        stop_request <= 1'b1;
      end
    end
  end

  // Frame boundary decision
  logic ending;
  logic restart;
  logic continuing;

  assign ending = frame_start & running & stop_pending;
  assign restart = frame_start & run & (~running | stop_pending);
  assign continuing = frame_start & running & ~stop_pending;

  // Integration and frame within it, for the frame in progress
  logic [5:0]  frame;
  logic        integrated;
  logic        last_frame;

  assign last_frame = (frame == 6'(FRAMES_PER_INTEGRATION - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame <= '0;
      integration <= '0;
      integrated <= 1'b0;
    end else if (restart) begin
      running <= 1'b1;
      frame <= '0;
      integration <= '0;
      integrated <= 1'b0;
    end else if (continuing) begin
      if (last_frame) begin
        frame <= '0;
        integration <= integration + 16'd1;
        integrated <= 1'b1;
      end else begin
        frame <= frame + 6'd1;
      end
    end else if (ending) begin
      running <= 1'b0;
    end
  end

  // Solver control: the solve of integration k starts one frame into integration k+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_start <= 1'b0;
      solve_bank <= 1'b0;
      solve_abort <= 1'b0;
    end else begin
      solve_start <= continuing & (frame == 6'd0) & integrated;
      solve_bank <= ~integration[0];
      solve_abort <= ending;
    end
  end

  // Coefficient bank flags
  // A flag pulse in the cycle after an abort was launched before the solver saw the abort,
  // so it is dropped to keep a stale solve from marking a bank.
  logic [1:0][CHANNELS-1:0] flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (ending) begin
      flags <= '0;
    end else begin
      // A starting solve unmarks its bank first, so a late solve never leaves old flags
      // over coefficients that it is rewriting
      if (solve_start) begin
        flags[solve_bank] <= '0;
      end
      if (flag_set & ~solve_abort) begin
        flags[flag_bank][flag_channel] <= 1'b1;
      end
    end
  end

  // Tags of the current beat, taking a boundary decision in this cycle into account
  logic beat_running;
  logic beat_first;
  logic beat_bank;
  logic beat_cancel;
  logic flag_bank0;
  logic flag_bank1;

  assign beat_running = restart | continuing | (running & ~frame_start);
  assign beat_first = restart | (continuing & last_frame) | (~frame_start & (frame == 6'd0));
  assign beat_bank = ~restart & (integration[0] ^ (continuing & last_frame));

  assign flag_bank0 = flags[0][channel];
  assign flag_bank1 = flags[1][channel];
  assign beat_cancel = beat_running & ~restart & (beat_bank ? flag_bank1 : flag_bank0);

  // Distribution registers, one set per partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_distribution
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        smp_valid[p] <= 1'b0;
        smp_start[p] <= 1'b0;
        smp_channel[p] <= '0;
        smp_first[p] <= 1'b0;
        smp_bank[p] <= 1'b0;
        smp_cancel[p] <= 1'b0;
        cfg_stopped[p] <= 1'b1;
      end else begin
        smp_valid[p] <= beat_valid & beat_running & (channel[1:0] == 2'(p));
        smp_start[p] <= (beat == 4'd0);
        smp_channel[p] <= channel[4:2];
        smp_first[p] <= beat_first;
        smp_bank[p] <= beat_bank;
        smp_cancel[p] <= beat_cancel;
        cfg_stopped[p] <= ~beat_running;
      end
    end

    always_ff @(posedge clk) begin
      smp_data[p] <= beat_data;
    end
  end

endmodule
