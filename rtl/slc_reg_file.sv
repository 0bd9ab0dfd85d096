// Register file and memory window behind the register port
//
// Register accesses finish in the cycle after the strobe. Memory window accesses go to the
// addressed partitions as one request pulse on a shared bus and finish when every addressed
// partition has acknowledged. Weight accesses and coefficient writes are refused here while
// the block is not stopped, so that the rule follows STATUS.STOPPED rather than one
// partition's own idle state.
module slc_reg_file
  import slc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Bridge
  input  logic                        access_valid,
  input  logic                        access_we,
  input  logic [15:0]                 access_addr,
  input  logic [31:0]                 access_wdata,
  output logic                        access_done,
  output logic [31:0]                 access_rdata,

  // Settings
  output logic                        ctrl_run,
  output logic [2:0]                  cfg_beam_shift,
  output logic [2:0]                  cfg_coef_shift,
  output logic [3:0]                  cfg_out_shift,
  output logic [23:0]                 solve_floor,

  // Input unit
  input  logic                        running,
  input  logic [15:0]                 integration,
  input  logic                        overrun,

  // Solver
  input  logic                        solving,
  input  logic                        singular,
  input  logic                        saturated,
  input  logic [31:0]                 solve_cycles,

  // Partitions
  input  logic [PARTITIONS-1:0]       sts_idle,
  input  logic [PARTITIONS-1:0]       sts_refused,
  input  logic [PARTITIONS-1:0]       sts_clipped,
  output logic [PARTITIONS-1:0]       mem_req,
  output logic                        mem_we,
  output logic [1:0]                  mem_sel,
  output logic [9:0]                  mem_addr,
  output logic [31:0]                 mem_wdata,
  input  logic [PARTITIONS-1:0]       mem_ack,
  input  logic [PARTITIONS-1:0][31:0] mem_rdata
);

  // "SLC", the revision, then the MAC columns less one: 0x534C4301 at two columns and revision
  // 0, 0x534C4313 at four columns and revision 1
  localparam logic [31:0] ID_VALUE = {24'h534C43, 4'(REVISION), 4'(MAC_COLUMNS - 1)};

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_STATUS = 3'd2;
  localparam logic [2:0] ADDR_CFG = 3'd3;
  localparam logic [2:0] ADDR_SOLVE = 3'd4;
  localparam logic [2:0] ADDR_SOLVE_CYCLES = 3'd5;
  localparam logic [2:0] ADDR_INTEGRATION = 3'd6;

  localparam logic [1:0] SEL_WEIGHTS = 2'd0;
  localparam logic [1:0] SEL_COEFFICIENTS = 2'd3;

  // Partition status capture
  logic [PARTITIONS-1:0]       idle_captured;
  logic [PARTITIONS-1:0]       refused_captured;
  logic [PARTITIONS-1:0]       clipped_captured;
  logic [PARTITIONS-1:0]       ack_captured;
  logic [PARTITIONS-1:0][31:0] rdata_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_captured <= '1;
      refused_captured <= '0;
      clipped_captured <= '0;
      ack_captured <= '0;
    end else begin
      idle_captured <= sts_idle;
      refused_captured <= sts_refused;
      clipped_captured <= sts_clipped;
      ack_captured <= mem_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_captured <= mem_rdata;
  end

  logic status_stopped;

  assign status_stopped = ~running & (&idle_captured);

  // Access decode
  logic       register_access;
  logic       window_access;
  logic       register_page;
  logic [2:0] index;
  logic       write_ctrl;
  logic       write_status;
  logic       write_cfg;
  logic       write_solve;

  assign window_access = access_valid & access_addr[15];
  assign register_access = access_valid & ~access_addr[15];
  assign register_page = (access_addr[14:3] == 12'd0);
  assign index = access_addr[2:0];

  assign write_ctrl = register_access & access_we & register_page & (index == ADDR_CTRL);
  assign write_status = register_access & access_we & register_page & (index == ADDR_STATUS);
  assign write_cfg = register_access & access_we & register_page & (index == ADDR_CFG);
  assign write_solve = register_access & access_we & register_page & (index == ADDR_SOLVE);

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      cfg_beam_shift <= '0;
      cfg_coef_shift <= '0;
      cfg_out_shift <= '0;
      solve_floor <= 24'd1;
    end else begin
      if (write_ctrl) begin
        ctrl_run <= access_wdata[0];
      end
      if (write_cfg) begin
        cfg_beam_shift <= access_wdata[2:0];
        cfg_coef_shift <= access_wdata[10:8];
        cfg_out_shift <= access_wdata[19:16];
      end
      // A floor of 0 would let an all-zero channel divide by zero, so 0 is stored as 1
      if (write_solve) begin
        if (access_wdata[23:0] == 24'd0) begin
          solve_floor <= 24'd1;
        end else begin
          solve_floor <= access_wdata[23:0];
        end
      end
    end
  end

  // Memory window fields and refusal while running
  logic [1:0]            window_partition;
  logic [1:0]            window_sel;
  logic                  window_broadcast;
  logic                  window_refused;
  logic [PARTITIONS-1:0] window_targets;

  assign window_partition = access_addr[14:13];
  assign window_sel = access_addr[12:11];
  assign window_broadcast = access_addr[10];
  assign window_refused = ~status_stopped
                        & ((window_sel == SEL_WEIGHTS)
                        | ((window_sel == SEL_COEFFICIENTS) & access_we));

  always_comb begin
    window_targets = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      window_targets[p] = (access_we & window_broadcast) | (window_partition == 2'(p));
    end
  end

  // Sticky status, set wins over a clear in the same cycle
  logic [4:0] sticky;
  logic [4:0] sticky_set;
  logic       refused_here;

  assign sticky_set = {|clipped_captured, (|refused_captured) | refused_here, saturated, singular, overrun};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else if (write_status) begin
      sticky <= (sticky & ~access_wdata[4:0]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // Clip flag of each partition from revision 1, set wins over a clear in the same cycle
  logic [PARTITIONS-1:0] clip_flags;

  if (REVISION >= 1) begin : g_clip_flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clip_flags <= '0;
      end else if (write_status) begin
        clip_flags <= (clip_flags & ~access_wdata[15:12]) | clipped_captured;
      end else begin
        clip_flags <= clip_flags | clipped_captured;
      end
    end
  end else begin : g_no_clip_flags
    assign clip_flags = '0;
  end

  // Register read
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (register_page) begin
      case (index)
        ADDR_ID: register_value = ID_VALUE;
        ADDR_CTRL: register_value[0] = ctrl_run;
        ADDR_STATUS: register_value = {16'd0, clip_flags, 2'd0, solving, status_stopped, 3'd0, sticky};
        ADDR_CFG: register_value = {12'd0, cfg_out_shift, 5'd0, cfg_coef_shift, 5'd0, cfg_beam_shift};
        ADDR_SOLVE: register_value = {8'd0, solve_floor};
        ADDR_SOLVE_CYCLES: register_value = solve_cycles;
        ADDR_INTEGRATION: register_value = {15'd0, running, integration};
        default: register_value = '0;
      endcase
    end
  end

  // Memory requests and the wait for every addressed partition
  logic [PARTITIONS-1:0] pending;
  logic [PARTITIONS-1:0] pending_next;
  logic [31:0]           window_rdata;

  assign pending_next = pending & ~ack_captured;

  always_comb begin
    window_rdata = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      window_rdata = window_rdata | (rdata_captured[p] & {32{pending[p] & ack_captured[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= '0;
      mem_we <= 1'b0;
      mem_sel <= '0;
      mem_addr <= '0;
      mem_wdata <= '0;
      pending <= '0;
      refused_here <= 1'b0;
    end else begin
      mem_req <= '0;
      refused_here <= 1'b0;
      if (window_access & window_refused) begin
        refused_here <= 1'b1;
      end else if (window_access) begin
        mem_req <= window_targets;
        mem_we <= access_we;
        mem_sel <= window_sel;
        mem_addr <= access_addr[9:0];
        mem_wdata <= access_wdata;
        pending <= window_targets;
      end else begin
        pending <= pending_next;
      end
    end
  end

  // Completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      if (register_access | (window_access & window_refused)) begin
        access_done <= 1'b1;
        access_rdata <= (register_access & ~access_we) ? register_value : 32'd0;
      end else if ((pending != '0) & (pending_next == '0)) begin
        access_done <= 1'b1;
        access_rdata <= window_rdata;
      end
    end
  end

endmodule
