// Beamformer of one partition: forms the 12 beams of each channel-sample from its 32
// elements and the weights of its channel pair. The schedule starts a fixed time after
// smp_start and runs element by element, each column taking one group of beams a cycle.
// When the next channel-sample follows at once, a group's sums are final for one cycle
// only, so every group is requantized into the beam register from that cycle. br_valid
// and the tags come from smp_start by a fixed count, not from the schedule.
module slc_beamformer
  import slc_pkg::*;
#(
  parameter int COLUMNS = MAC_COLUMNS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Samples, from the partition input register
  input  logic                   smp_valid,
  input  logic [31:0]            smp_data,
  input  logic                   smp_start,
  input  logic [2:0]             smp_channel,
  input  logic                   smp_first,
  input  logic                   smp_bank,
  input  logic                   smp_cancel,
  input  logic [2:0]             cfg_beam_shift,
  input  logic [2:0]             cfg_coef_shift,
  input  logic [3:0]             cfg_out_shift,

  // Weight SRAM access while stopped
  input  logic                   wt_acc_en,
  input  logic                   wt_acc_we,
  input  logic [8:0]             wt_acc_addr,
  input  logic [63:0]            wt_acc_wdata,
  input  logic [63:0]            wt_acc_wmask,
  output logic                   wt_acc_rvalid,
  output logic [63:0]            wt_acc_rdata,

  // Beam register
  output logic                   br_valid,
  output logic [2:0]             br_channel,
  output logic                   br_first,
  output logic                   br_bank,
  output logic                   br_cancel,
  output logic [2:0]             br_coef_shift,
  output logic [3:0]             br_out_shift,
  output logic [BEAMS-1:0][15:0] br_re,
  output logic [BEAMS-1:0][15:0] br_im,
  output logic                   br_clipped,
  output logic                   bf_busy
);

  localparam int GROUPS = BEAMS / COLUMNS;
  localparam int GROUP_BITS = (GROUPS > 4) ? 3 : 2;

  // From smp_start to br_valid: start delay 4, the pass, then read, operand, product and
  // sum stages
  localparam int READY_CYCLES = 4 + ELEMENTS * GROUPS + 4;

  // With three columns a group can take beams from two weight words
  localparam bit SPLIT_WORDS = (4 % COLUMNS) != 0;

  // A channel-sample's tags, with the canceller's settings taken at its first beat so that
  // all its beams are formed with one CFG
  typedef struct packed {
    logic [2:0] channel;
    logic       first;
    logic       bank;
    logic       cancel;
    logic [2:0] coef_shift;
    logic [3:0] out_shift;
  } tags_t;

  logic start;

  assign start = smp_valid && smp_start;

  // Beam shift of the channel-sample being received. It is taken with smp_start, so one
  // channel-sample is rounded and shifted alike even if CFG changes.
  logic [2:0] sample_shift;
  logic [6:0] round_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_shift <= '0;
      round_offset <= '0;
    end else if (start) begin
      sample_shift <= cfg_beam_shift;
      round_offset <= 7'(8'd1 << cfg_beam_shift >> 1);
    end
  end

  // Channel-samples in flight. Every smp_start is carried down this line and gives its
  // br_valid exactly READY_CYCLES later, with its own tags. A start that comes before the
  // previous schedule has finished restarts the schedule and the previous channel-sample
  // loses its beams (OVERRUN), but it keeps its br_valid and tags, so the back half still
  // gives it eight beats at the fixed latency and the beam stream stays in order.
  logic [READY_CYCLES-2:0] ready_line;
  logic                    ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_line <= '0;
    end else begin
      ready_line <= {ready_line[READY_CYCLES-3:0], start};
    end
  end

  assign ready = ready_line[READY_CYCLES-2];

  // Tags wait in slots taken in start order. Four slots are enough because a partition's
  // channel-samples come at least 64 cycles apart (16 beats for each partition) and br_valid
  // follows within 200. With more in flight, which only a broken stream can cause, a
  // channel-sample takes the tags of the one four later, but it still gets its br_valid.
  localparam int TAG_SLOTS = 4;

  tags_t      tag_slot [TAG_SLOTS];
  logic [1:0] tag_write;
  logic [1:0] tag_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (start) begin
        tag_write <= tag_write + 2'd1;
      end
      if (ready) begin
        tag_read <= tag_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tag_slot[tag_write] <= '{channel: smp_channel, first: smp_first, bank: smp_bank, cancel: smp_cancel,
                               coef_shift: cfg_coef_shift, out_shift: cfg_out_shift};
    end
  end

  // Schedule
  logic                  seq_sram_en;
  logic [8:0]            seq_sram_addr;
  logic                  seq_valid;
  logic [4:0]            seq_element;
  logic [GROUP_BITS-1:0] seq_group;
  logic                  seq_first;
  logic                  seq_last;
  logic                  seq_busy;

  slc_weight_seq #(
    .COLUMNS(COLUMNS),
    .GROUPS(GROUPS),
    .GROUP_BITS(GROUP_BITS)
  ) u_weight_seq (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .pair(smp_channel[2:1]),
    .sram_en(seq_sram_en),
    .sram_addr(seq_sram_addr),
    .valid(seq_valid),
    .element(seq_element),
    .group(seq_group),
    .first(seq_first),
    .last(seq_last),
    .busy(seq_busy)
  );

  // Weight SRAM, schedule first
  logic        sram_en;
  logic        sram_we;
  logic [8:0]  sram_addr;
  logic [63:0] sram_rdata;

  assign sram_en = seq_sram_en || wt_acc_en;
  assign sram_we = !seq_sram_en && wt_acc_we;
  assign sram_addr = seq_sram_en ? seq_sram_addr : wt_acc_addr;

  slc_sram_sp_512x64 u_weights (
    .clk(clk),
    .scan_en(scan_en),
    .en(sram_en),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(wt_acc_wdata),
    .wmask(wt_acc_wmask),
    .rdata(sram_rdata)
  );

  // The read data goes straight into this register because the read itself takes
  // about 6.5 ns of the cycle at the slow corner.
  logic [63:0] weights;

  always_ff @(posedge clk) begin
    weights <= sram_rdata;
  end

  // Register access returns
  logic access_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      wt_acc_rvalid <= 1'b0;
    end else begin
      access_read <= wt_acc_en && !wt_acc_we;
      wt_acc_rvalid <= access_read;
    end
  end

  assign wt_acc_rdata = weights;

  // Read stage: the SRAM reads, the buffer is addressed
  logic                  read_valid;
  logic [4:0]            read_element;
  logic [GROUP_BITS-1:0] read_group;
  logic                  read_first;
  logic                  read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_element <= '0;
      read_group <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= seq_valid;
      read_element <= seq_element;
      read_group <= seq_group;
      read_first <= seq_first;
      read_last <= seq_last;
    end
  end

  logic [15:0] element;

  slc_sample_buffer u_sample_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .smp_data(smp_data),
    .read_element(read_element),
    .element(element)
  );

  // Operand stage: element and weight word in registers
  logic                  operand_valid;
  logic [GROUP_BITS-1:0] operand_group;
  logic                  operand_first;
  logic                  operand_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_group <= '0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      operand_group <= read_group;
      operand_first <= read_first;
      operand_last <= read_last;
    end
  end

  // Weight lanes: lanes 4 to 7 are the word just read, 0 to 3 the word before
  logic [7:0][15:0] window;

  if (SPLIT_WORDS) begin : g_previous_word
    logic [63:0] previous;

    always_ff @(posedge clk) begin
      previous <= weights;
    end

    assign window = {weights, previous};
  end else begin : g_single_word
    assign window = {weights, 64'd0};
  end

  function automatic int lane_source(int group, int column);
    int beam;
    int word;
    int current_word;
    beam = group * COLUMNS + column;
    word = beam / 4;
    current_word = (group * COLUMNS + COLUMNS - 1) / 4;
    return (word == current_word) ? 4 + beam % 4 : beam % 4;
  endfunction

  logic [COLUMNS-1:0][15:0] column_weight;

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      column_weight[k] = window[lane_source(0, k)];
      for (int g = 1; g < GROUPS; g++) begin
        if (operand_group == GROUP_BITS'(g))
          column_weight[k] = window[lane_source(g, k)];
      end
    end
  end

  // Product stage
  logic                  product_valid;
  logic [GROUP_BITS-1:0] product_group;
  logic                  product_first;
  logic                  product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_group <= '0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_group <= operand_group;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  // MAC columns, clocked only while a channel-sample passes through them
  logic mac_clk;

  slc_clock_gate u_mac_gate (
    .clk(clk),
    .enable(read_valid || operand_valid || product_valid),
    .scan_en(scan_en),
    .gclk(mac_clk)
  );

  logic signed [21:0] sum_re [COLUMNS];
  logic signed [21:0] sum_im [COLUMNS];

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    slc_mac_column #(
      .GROUPS(GROUPS)
    ) u_column (
      .clk(mac_clk),
      .element(element),
      .weight(column_weight[k]),
      .load(operand_first),
      .round_offset(round_offset),
      .sum_re(sum_re[k]),
      .sum_im(sum_im[k])
    );
  end

  // Sum stage: the group's sums are final while sum_final is high
  logic                  sum_final;
  logic [GROUP_BITS-1:0] sum_group;
  logic                  sum_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_final <= 1'b0;
      sum_group <= '0;
      sum_begin <= 1'b0;
    end else begin
      sum_final <= product_valid && product_last;
      sum_group <= product_group;
      sum_begin <= product_valid && product_first && product_group == '0;
    end
  end

  // Shift of the channel-sample in the columns, one copy for each column
  logic [COLUMNS-1:0][2:0] column_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_shift <= '0;
    end else if (sum_begin) begin
      column_shift <= {COLUMNS{sample_shift}};
    end
  end

  // Requantization: the sums already hold the rounding offset, so only the shift and
  // the saturation to 16 bits are left.
  function automatic logic [16:0] requantize(logic signed [21:0] value, logic [2:0] shift);
    logic signed [21:0] shifted;
    shifted = value >>> shift;
    if (shifted[21:15] == '0 || shifted[21:15] == '1)
      return {1'b0, shifted[15:0]};
    return {1'b1, shifted[21], {15{!shifted[21]}}};
  endfunction

  logic [COLUMNS-1:0][15:0] quantized_re;
  logic [COLUMNS-1:0][15:0] quantized_im;
  logic [COLUMNS-1:0]       clip_re;
  logic [COLUMNS-1:0]       clip_im;

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      {clip_re[k], quantized_re[k]} = requantize(sum_re[k], column_shift[k]);
      {clip_im[k], quantized_im[k]} = requantize(sum_im[k], column_shift[k]);
    end
  end

  // Beam register, one gated clock a group in place of a load enable
  logic [GROUPS-1:0][COLUMNS-1:0][15:0] beam_re;
  logic [GROUPS-1:0][COLUMNS-1:0][15:0] beam_im;

  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    logic                     group_clk;
    logic [COLUMNS-1:0][15:0] group_re;
    logic [COLUMNS-1:0][15:0] group_im;

    slc_clock_gate u_group_gate (
      .clk(clk),
      .enable(sum_final && sum_group == GROUP_BITS'(j)),
      .scan_en(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_re <= quantized_re;
      group_im <= quantized_im;
    end

    assign beam_re[j] = group_re;
    assign beam_im[j] = group_im;
  end

  assign br_re = beam_re;
  assign br_im = beam_im;

  // Saturation of the whole channel-sample, reported with its br_valid. A schedule that
  // is cut short never completes and reports nothing.
  logic complete;
  logic clipped;
  logic clip_pending;

  assign complete = sum_final && sum_group == GROUP_BITS'(GROUPS - 1);
  assign clipped = (|clip_re) || (|clip_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_pending <= 1'b0;
    end else if (sum_final) begin
      clip_pending <= (clip_pending && sum_group != '0) || clipped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      br_clipped <= 1'b0;
    end else begin
      br_valid <= ready;
      br_clipped <= complete && (clip_pending || clipped);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_channel <= '0;
      br_first <= 1'b0;
      br_bank <= 1'b0;
      br_cancel <= 1'b0;
      br_coef_shift <= '0;
      br_out_shift <= '0;
    end else if (ready) begin
      br_channel <= tag_slot[tag_read].channel;
      br_first <= tag_slot[tag_read].first;
      br_bank <= tag_slot[tag_read].bank;
      br_cancel <= tag_slot[tag_read].cancel;
      br_coef_shift <= tag_slot[tag_read].coef_shift;
      br_out_shift <= tag_slot[tag_read].out_shift;
    end
  end

  assign bf_busy = smp_valid || seq_busy || read_valid || operand_valid || product_valid || sum_final;

endmodule
