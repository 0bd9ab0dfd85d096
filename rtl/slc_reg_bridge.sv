// Register port crossing between reg_clk and clk
//
// The control side holds the request fields in its own flops and raises a request level,
// which the core side sees through a synchronizer. The core side issues one access strobe and,
// once the register file has finished, raises an acknowledge level with the read data held,
// which the control side captures before it raises reg_ack. Each side sees the other's reset
// through a synchronizer, and an access that the core side took before a control reset is
// finished but answers nobody, so no late completion can answer a newer request.
//
// reg_ack changes only at reg_clk edges, apart from the clear by the control reset. A core
// reset reaches the control side only as a level synchronized to reg_clk (core_ready). An
// acknowledge that is not yet raised rises only while core_ready is high, and one already
// raised stays high until the host drops reg_req, as the read data is already held here. A
// request in flight when the core reset asserts is issued again once the core is out of it.
module slc_reg_bridge (
  // Control side
  input  logic        reg_clk,
  input  logic        control_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        req_level;
  logic        ack_level;
  logic        req_synced;
  logic        ack_synced;
  logic        core_ready;
  logic        control_ready;

  // Request fields, held while req_level is high
  // They have no reset, so a control reset never moves them while the core side may sample them.
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  // Read data, held while ack_level is high
  // No reset here either, because the control side may still capture it as a core reset asserts.
  logic [31:0] held_rdata;

  // Control reset state as a flop, which crosses like any other level
  logic control_alive;

  always_ff @(posedge reg_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      control_alive <= 1'b0;
    end else begin
      control_alive <= 1'b1;
    end
  end

  // Crossings
  slc_sync u_req_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(req_level),
    .q(req_synced)
  );

  slc_sync u_control_reset_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(control_alive),
    .q(control_ready)
  );

  slc_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(control_rst_n),
    .d(ack_level),
    .q(ack_synced)
  );

  // Core reset state in the control domain, asserted and released on reg_clk
  slc_sync u_core_reset_sync (
    .clk(reg_clk),
    .rst_n(control_rst_n),
    .d(core_rst_n),
    .q(core_ready)
  );

  // Control side
  logic req_seen;
  logic captured;
  logic acknowledged;
  logic acknowledged_next;
  logic start;
  logic finish;

  assign start = req_seen & ~req_level & ~captured & ~acknowledged & ~ack_synced;
  assign finish = req_level & ack_synced;
  assign acknowledged_next = captured | (acknowledged & req_seen);

  always_ff @(posedge reg_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      req_seen <= 1'b0;
      req_level <= 1'b0;
      captured <= 1'b0;
      acknowledged <= 1'b0;
      reg_rdata <= '0;
    end else begin
      req_seen <= reg_req;
      captured <= finish;
      acknowledged <= acknowledged_next;

      if (start) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end

      if (finish) begin
        reg_rdata <= held_rdata;
      end
    end
  end

  // Port copy of the acknowledge: it rises only while the core is seen out of reset, and once
  // raised it falls only when the host drops reg_req or the control side is reset
  always_ff @(posedge reg_clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledged_next & (reg_ack | core_ready);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Core side
  logic busy;
  logic current;
  logic issue;
  logic answer;

  assign issue = req_synced & ~busy & ~ack_level;
  assign answer = busy & access_done & current;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      current <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_valid <= issue;

      if (issue) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      // An access taken before a control reset is finished, but it answers nobody
      if (~control_ready) begin
        current <= 1'b0;
      end else if (issue) begin
        current <= 1'b1;
      end

      if (answer) begin
        ack_level <= 1'b1;
      end else if (~req_synced) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else if (issue) begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
