// Sample buffer reuse check, bound into slc_beamformer
module slc_buffer_checker #(
  parameter int GROUPS = 3,
  parameter int GROUP_BITS = 2
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  smp_valid,
  input logic                  smp_start,
  input logic                  read_valid,
  input logic [4:0]            read_element,
  input logic [GROUP_BITS-1:0] read_group
);

  localparam int SLOTS = 16;

  // The reuse rule rests on the spacing and beat window of the stream, so the bench turns the
  // checks off while it sends channel-samples that break them
  bit enabled = 1'b1;

  // Channel-sample numbers, counted from 1 after reset
  int       received;
  int       formed;
  int       written [SLOTS];
  int       finished [SLOTS];
  logic [3:0] next_slot;

  logic [3:0] write_slot;
  int         write_sample;
  int         read_sample;
  logic [3:0] read_slot;
  logic       pass_begin;
  logic       slot_done;

  assign write_slot = smp_start ? 4'd0 : next_slot;
  assign write_sample = smp_start ? received + 1 : received;
  assign pass_begin = read_element == 5'd0 && read_group == '0;
  assign read_sample = pass_begin ? formed + 1 : formed;
  assign read_slot = read_element[4:1];
  assign slot_done = read_element[0] && read_group == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= 0;
      formed <= 0;
      next_slot <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        written[s] <= 0;
        finished[s] <= 0;
      end
    end else begin
      if (smp_valid) begin
        received <= write_sample;
        next_slot <= write_slot + 4'd1;
        written[write_slot] <= write_sample;
      end
      if (read_valid) begin
        formed <= read_sample;
        if (slot_done)
          finished[read_slot] <= read_sample;
      end
    end
  end

  // A slot is overwritten by the next channel-sample only after its last read
  logic slot_free;

  assign slot_free = finished[write_slot] >= write_sample - 1;

  a_slot_read_before_overwrite: assert property (
    @(posedge clk) disable iff (!rst_n || !enabled) smp_valid |-> slot_free
  ) else $error("slot %0d written by channel-sample %0d before its last read by channel-sample %0d",
                write_slot, write_sample, write_sample - 1);

  // Every read finds the beat of the channel-sample being formed
  logic slot_current;

  assign slot_current = written[read_slot] == read_sample;

  a_beat_before_read: assert property (
    @(posedge clk) disable iff (!rst_n || !enabled) read_valid |-> slot_current
  ) else $error("element %0d of channel-sample %0d read before its beat arrived",
                read_element, read_sample);

endmodule
