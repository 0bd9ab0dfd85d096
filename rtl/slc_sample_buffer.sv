// Sample buffer: the 32 elements of one channel-sample, written beat by beat.
// Beat i lands in slot i (elements 2i and 2i+1), counted from the beat with smp_start.
// The schedule reads one element a cycle, and each MAC column registers it. A single buffer is
// enough because the interval rule makes every slot's last read come before the next
// channel-sample writes it.
module slc_sample_buffer
  import slc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [31:0] smp_data,
  input  logic [4:0]  read_element,
  output logic [15:0] element
);

  localparam int SLOTS = ELEMENTS / 2;

  // Beat counter
  logic [3:0] next_slot;
  logic [3:0] slot;

  assign slot = smp_start ? 4'd0 : next_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
    end else if (smp_valid) begin
      next_slot <= slot + 4'd1;
    end
  end

  // Slots, each on its own gated clock in place of a load enable
  logic [SLOTS-1:0][31:0] store;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        write;
    logic        slot_clk;
    logic [31:0] slot_data;

    assign write = smp_valid && slot == 4'(s);

    slc_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= smp_data;
    end

    assign store[s] = slot_data;
  end

  // Read
  logic [31:0] pair_read;

  assign pair_read = store[read_element[4:1]];
  assign element = read_element[0] ? pair_read[31:16] : pair_read[15:0];

endmodule
