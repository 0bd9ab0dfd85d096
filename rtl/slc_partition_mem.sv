// Register-port access to the partition's SRAMs, and the idle flag
//
// A request is decided in the cycle after the input register: it is refused, answered at once,
// or passed on to the memory that holds the word. The 64-bit SRAMs are seen as pairs of 32-bit
// words, the low half at the even address. Only one request is open at a time, and its result
// goes to the partition output register in the cycle it is done.
module slc_partition_mem #(
  parameter int HOLD_CYCLES = 247
) (
  input  logic        clk,
  input  logic        rst_n,

  // Request, from the partition input register
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [1:0]  mem_sel,
  input  logic [9:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  input  logic        cfg_stopped,

  // Activity
  input  logic        smp_valid,
  input  logic        bf_busy,
  input  logic        covariance_busy,
  input  logic        canceller_busy,
  input  logic        serializer_busy,

  // Weights, in the beamformer
  output logic        wt_acc_en,
  output logic        wt_acc_we,
  output logic [8:0]  wt_acc_addr,
  output logic [63:0] wt_acc_wdata,
  output logic [63:0] wt_acc_wmask,
  input  logic [63:0] wt_acc_rdata,

  // Covariance reads
  output logic        cov_req,
  output logic        cov_bank,
  output logic [8:0]  cov_addr,
  input  logic        cov_grant,
  input  logic        cov_rvalid,
  input  logic [63:0] cov_rdata,

  // Coefficients
  output logic        coef_req,
  output logic        coef_we,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_grant,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata,

  // Result, to the partition output register
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        done_refused,
  output logic        idle
);

  localparam logic [1:0] SEL_WEIGHTS = 2'd0;
  localparam logic [1:0] SEL_COV_B = 2'd2;
  localparam logic [1:0] SEL_COEFFICIENTS = 2'd3;

  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  // Idle: no sample beat for longer than the partition takes, and no unit busy
  logic [HOLD_BITS-1:0] hold;
  logic                 idle_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (smp_valid) begin
      hold <= HOLD_BITS'(HOLD_CYCLES);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  assign idle_now = (hold == '0) & ~smp_valid & ~bf_busy & ~covariance_busy & ~canceller_busy
                    & ~serializer_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_now;
    end
  end

  // Decision
  logic open;
  logic accept;
  logic store_allowed;
  logic to_weights;
  logic to_covariance;
  logic to_coefficients;
  logic answer_now;
  logic refuse;

  assign accept = mem_req & ~open;
  assign store_allowed = cfg_stopped & idle;

  always_comb begin
    to_weights = 1'b0;
    to_covariance = 1'b0;
    to_coefficients = 1'b0;
    refuse = 1'b0;
    case (mem_sel)
      SEL_WEIGHTS: begin
        to_weights = store_allowed;
        refuse = ~store_allowed;
      end
      SEL_COEFFICIENTS: begin
        refuse = mem_we & ~store_allowed;
        to_coefficients = ~refuse & ~mem_addr[9];
      end
      default: begin
        to_covariance = ~mem_we;
        refuse = mem_we;
      end
    endcase
  end

  // Coefficient words past 511 do not exist: acknowledged, no effect, read as 0
  assign answer_now = ~to_weights & ~to_covariance & ~to_coefficients;

  logic        pending_we;
  logic        answer;
  logic        answer_refused;
  logic [2:0]  weight_wait;

  // The weight SRAM enable is cleared by a clock edge in reset, never asynchronously, so that a
  // reset cannot move it inside the macro's setup or hold window.
  always_ff @(posedge clk) begin
    wt_acc_en <= rst_n & accept & to_weights;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      answer <= 1'b0;
      answer_refused <= 1'b0;
      weight_wait <= '0;
      cov_req <= 1'b0;
      coef_req <= 1'b0;
    end else begin
      answer <= accept & answer_now;
      answer_refused <= accept & refuse;
      weight_wait <= {weight_wait[1:0], accept & to_weights};
      if (accept & to_covariance) begin
        cov_req <= 1'b1;
      end else if (cov_grant) begin
        cov_req <= 1'b0;
      end
      if (accept & to_coefficients) begin
        coef_req <= 1'b1;
      end else if (coef_grant) begin
        coef_req <= 1'b0;
      end
      if (accept) begin
        open <= 1'b1;
      end else if (done) begin
        open <= 1'b0;
      end
    end
  end

  // One request register serves all three memories
  logic [9:0]  request_addr;
  logic [31:0] request_data;
  logic        request_high;
  logic        request_low;

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_we <= mem_we;
      request_addr <= mem_addr;
      request_data <= mem_wdata;
      request_high <= mem_addr[0];
      request_low <= ~mem_addr[0];
      cov_bank <= (mem_sel == SEL_COV_B);
    end
  end

  assign wt_acc_we = pending_we;
  assign wt_acc_addr = request_addr[9:1];
  assign wt_acc_wdata = {request_data, request_data};
  assign wt_acc_wmask = {{32{request_high}}, {32{request_low}}};
  assign cov_addr = request_addr[9:1];
  assign coef_we = pending_we;
  assign coef_addr = request_addr[8:0];
  assign coef_wdata = request_data;

  // Completion; the weight port returns its word two cycles after the request
  logic        weight_done;
  logic [63:0] wide_rdata;
  logic        wide_done;

  assign weight_done = weight_wait[2];
  assign wide_done = weight_done | cov_rvalid;
  assign wide_rdata = weight_done ? wt_acc_rdata : cov_rdata;

  always_comb begin
    done_rdata = '0;
    if (wide_done & ~pending_we) begin
      done_rdata = request_high ? wide_rdata[63:32] : wide_rdata[31:0];
    end else if (coef_done & ~pending_we) begin
      done_rdata = coef_rdata;
    end
  end

  assign done = answer | answer_refused | weight_done | cov_rvalid | coef_done;
  assign done_refused = answer_refused;

endmodule
