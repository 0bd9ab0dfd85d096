// Weight schedule of one channel-sample: element by element, one group of beams a cycle.
// Every smp_start begins a new pass four cycles later, whatever the beats do, so the
// latency is fixed. The pass reads weight word pair*96 + 3*element + word, where the
// word steps through the groups so that each read holds the beams of the current group.
module slc_weight_seq
  import slc_pkg::*;
#(
  parameter int COLUMNS = MAC_COLUMNS,
  parameter int GROUPS = BEAMS / COLUMNS,
  parameter int GROUP_BITS = (GROUPS > 4) ? 3 : 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [1:0]            pair,
  output logic                  sram_en,
  output logic [8:0]            sram_addr,
  output logic                  valid,
  output logic [4:0]            element,
  output logic [GROUP_BITS-1:0] group,
  output logic                  first,
  output logic                  last,
  output logic                  busy
);

  localparam int WORDS_PER_ELEMENT = BEAMS / 4;
  localparam int WORDS_PER_PAIR = ELEMENTS * WORDS_PER_ELEMENT;
  localparam int START_DELAY = 3;

  // Word of the element that holds the last beam of group g
  function automatic int group_word(int g);
    return (g * COLUMNS + COLUMNS - 1) / 4;
  endfunction

  function automatic logic word_step(int g);
    if (g == GROUPS - 1)
      return 1'b1;
    return group_word(g + 1) != group_word(g);
  endfunction

  // Fixed start offset
  logic [START_DELAY-1:0] start_delay;
  logic [1:0]             pass_pair;
  logic                   begin_pass;
  logic                   end_pass;
  logic                   next_valid;

  assign begin_pass = start_delay[START_DELAY-1];
  assign end_pass = valid && group == GROUP_BITS'(GROUPS - 1) && element == 5'(ELEMENTS - 1);
  assign next_valid = begin_pass || (valid && !end_pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[START_DELAY-2:0], start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pair <= '0;
    end else if (start) begin
      pass_pair <= pair;
    end
  end

  // Element and group counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      element <= '0;
      group <= '0;
    end else if (begin_pass) begin
      valid <= 1'b1;
      element <= '0;
      group <= '0;
    end else if (valid) begin
      valid <= !end_pass;
      if (group == GROUP_BITS'(GROUPS - 1)) begin
        group <= '0;
        element <= element + 5'd1;
      end else begin
        group <= group + 1'b1;
      end
    end
  end

  // Weight address
  logic step;

  always_comb begin
    step = word_step(0);
    for (int g = 1; g < GROUPS; g++) begin
      if (group == GROUP_BITS'(g))
        step = word_step(g);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_pass) begin
      sram_addr <= 9'(pass_pair) * 9'(WORDS_PER_PAIR);
    end else if (valid) begin
      sram_addr <= sram_addr + 9'(step);
    end
  end

  // The SRAM enable is cleared by a clock edge in reset, never asynchronously, so that a
  // reset cannot move it inside the macro's setup or hold window.
  always_ff @(posedge clk) begin
    sram_en <= rst_n && next_valid;
  end

  assign first = element == '0;
  assign last = element == 5'(ELEMENTS - 1);
  assign busy = (|start_delay) || valid;

endmodule
