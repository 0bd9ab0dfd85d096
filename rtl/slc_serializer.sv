// Output serializer: eight beats a channel-sample at a fixed delay from the beam register
//
// The canceller hands over one science beam every four cycles. They are held here and sent as
// eight consecutive beats, science beam 0 first, starting START_DELAY cycles after br_valid.
// The delay must cover the canceller, so that beam 7 is held before its beat.
module slc_serializer #(
  parameter int START_DELAY = 39
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        result_valid,
  input  logic [2:0]  result_index,
  input  logic [15:0] result_data,

  output logic        beam_valid,
  output logic [15:0] beam_data,
  output logic        busy
);

  // Held beams
  logic [15:0] held [8];

  always_ff @(posedge clk) begin
    if (result_valid) begin
      held[result_index] <= result_data;
    end
  end

  // Every br_valid is carried down this line to its own launch, so channel-samples closer
  // than the delay (OVERRUN) each still get their eight beats at the fixed latency.
  logic [START_DELAY-2:0] waiting;
  logic                   launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= {waiting[START_DELAY-3:0], start};
    end
  end

  assign launch = waiting[START_DELAY-2];

  // Beats; the data is zero between channel-samples, so the outputs of all partitions can be
  // merged by OR. A launch during the beats of the one before, which only channel-samples
  // less than eight cycles apart can cause, starts over at beat 0.
  logic       sending;
  logic [2:0] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
      beam_valid <= 1'b0;
      beam_data <= '0;
    end else if (launch) begin
      sending <= 1'b1;
      beat <= 3'd1;
      beam_valid <= 1'b1;
      beam_data <= held[0];
    end else if (sending) begin
      sending <= (beat != 3'd7);
      beat <= beat + 3'd1;
      beam_valid <= 1'b1;
      beam_data <= held[beat];
    end else begin
      beam_valid <= 1'b0;
      beam_data <= '0;
    end
  end

  assign busy = (|waiting) | sending | beam_valid;

endmodule
