// Reset synchronizer: asynchronous assertion, release on the second clock edge
module slc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // In test mode the pin drives every reset directly, so scan can control it
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
