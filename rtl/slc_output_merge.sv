// Beam capture from the four partitions, merge and output register
module slc_output_merge
  import slc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PARTITIONS-1:0]       beam_valid,
  input  logic [PARTITIONS-1:0][15:0] beam_data,
  output logic                        out_valid,
  output logic [15:0]                 out_data
);

  // Capture registers
  logic [PARTITIONS-1:0]       captured_valid;
  logic [PARTITIONS-1:0][15:0] captured_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= '0;
    end else begin
      captured_valid <= beam_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_data <= beam_data;
  end

  // Merge
  // The partitions never drive beams in the same cycle, so an OR of the gated beats is enough.
  logic        merged_valid;
  logic [15:0] merged_data;

  always_comb begin
    merged_valid = 1'b0;
    merged_data = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      merged_valid = merged_valid | captured_valid[p];
      merged_data = merged_data | (captured_data[p] & {16{captured_valid[p]}});
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= merged_valid;
      out_data <= merged_data;
    end
  end

endmodule
