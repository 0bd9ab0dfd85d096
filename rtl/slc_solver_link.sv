// Covariance reads of the solver over the partitions' slv_ link.
// Requests leave from flops, and the four returns are captured in flops before any logic.
// Words come back in request order, so an abort only has to count the words still in
// flight and drop that many returns before the next solve takes any.
module slc_solver_link
  import slc_pkg::SLV_RD_LATENCY;
(
  input  logic                  clk,
  input  logic                  gclk,
  input  logic                  rst_n,
  input  logic                  abort,

  input  logic                  request,
  input  logic [1:0]            request_partition,
  input  logic [8:0]            request_addr,
  input  logic                  bank,

  output logic [3:0]            slv_rd_req,
  output logic                  slv_rd_bank,
  output logic [8:0]            slv_rd_addr,
  input  logic [3:0]            slv_rd_valid,
  input  logic [3:0][63:0]      slv_rd_data,

  output logic                  word_valid,
  output logic signed [31:0]    word_re,
  output logic signed [31:0]    word_im
);

  // Request flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slv_rd_req <= 4'd0;
      slv_rd_bank <= 1'b0;
      slv_rd_addr <= 9'd0;
    end else begin
      slv_rd_req <= 4'd0;
      if (request && !abort) begin
        slv_rd_req[request_partition] <= 1'b1;
        slv_rd_bank <= bank;
        slv_rd_addr <= request_addr;
      end
    end
  end

  // Capture
  logic [3:0]       valid_q;
  logic [3:0][63:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= slv_rd_valid;
    end
  end

  always_ff @(posedge gclk) begin
    data_q <= slv_rd_data;
  end

  // Words in flight, and returns still to be dropped after an abort
  localparam int COUNT_BITS = $clog2(SLV_RD_LATENCY + 4) + 1;

  logic                  returned;
  logic                  sent;
  logic [COUNT_BITS-1:0] pending_q;
  logic [COUNT_BITS-1:0] pending_next;
  logic [COUNT_BITS-1:0] discard_q;

  assign returned = |valid_q;
  assign sent = |slv_rd_req;
  assign pending_next = pending_q + COUNT_BITS'(sent) - COUNT_BITS'(returned);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      discard_q <= '0;
    end else begin
      pending_q <= pending_next;
      if (abort) begin
        discard_q <= pending_next;
      end else if (returned && discard_q != '0) begin
        discard_q <= discard_q - 1'b1;
      end
    end
  end

  // Select the returning partition
  logic [63:0] selected;
  always_comb begin
    selected = 64'd0;
    for (int partition = 0; partition < 4; partition++) begin
      selected = selected | (data_q[partition] & {64{valid_q[partition]}});
    end
  end

  // Returned words go on from the capture flops without another register
  assign word_valid = returned && discard_q == '0 && !abort;
  assign word_re = selected[31:0];
  assign word_im = selected[63:32];

endmodule
