// Register-port host: four-phase requests on reg_clk, and a check of the block's side of the handshake

module slc_tb_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // An access that takes longer than this, counted while neither reset is asserted, has hung.
  localparam int ACK_LIMIT = 400;
  localparam int PRINT_LIMIT = 30;

  typedef enum logic [1:0] {IDLE, REQUEST, RELEASE} state_t;

  state_t      state = IDLE;
  bit          busy = 0;
  bit          queued = 0;
  bit          done_ok = 0;
  logic [31:0] done_data = 0;
  logic        next_we = 0;
  logic [15:0] next_addr = 0;
  logic [31:0] next_wdata = 0;
  bit          disturbed = 0;
  bit          previous_ack = 0;
  int          waited = 0;
  int          reset_events = 0;
  int          length = 0;

  // Address that the host puts on the port when its reset drops a request, or -1 to leave it
  int          reset_address = -1;

  // reg_clk cycles for which the host keeps reg_req high after it has seen reg_ack. A run that
  // sets it can wait for ack_seen, which marks the falling edge at which the host saw reg_ack.
  int          hold_cycles = 0;
  int          held = 0;
  event        ack_seen;

  // With sample_at_edge the host takes reg_ack and reg_rdata as they were just before the last
  // rising edge, as a host clocked on that edge would, and still drives at the falling edge.
  bit          sample_at_edge = 0;
  logic        edge_ack = 0;
  logic [31:0] edge_rdata = 0;

  always @(posedge reg_clk) begin
    edge_ack = reg_ack;
    edge_rdata = reg_rdata;
  end

  int          errors = 0;
  int          accesses = 0;
  int          longest = 0;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %0t register port: %s", $realtime, text);
  endfunction

  function automatic void raise_request();
    reg_we = next_we;
    reg_addr = next_addr;
    reg_wdata = next_wdata;
    reg_req = 1;
    state = REQUEST;
    queued = 0;
    disturbed = 0;
    waited = 0;
    length = 0;
  endfunction

  function automatic void finish(bit ok);
    reg_req = 0;
    state = IDLE;
    done_ok = ok;
    busy = 0;
  endfunction

  // Host side and handshake check
  always @(negedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      // The host is in the control domain, so its own reset drops a request in flight.
      if (state != IDLE) begin
        finish(0);
        if (reset_address >= 0)
          reg_addr = 16'(reset_address);
      end
      if (reset_events > 0 && reg_ack)
        error("reg_ack is high during the control reset");
      reset_events++;
      queued = 0;
      previous_ack = 0;
    end else begin
      logic        ack;
      logic [31:0] rdata;
      ack = sample_at_edge ? edge_ack : reg_ack;
      rdata = sample_at_edge ? edge_rdata : reg_rdata;
      reset_events = 0;
      if (ack && !previous_ack && state != REQUEST)
        error("reg_ack rose with no request pending");
      if (!rst_n)
        disturbed = 1;

      case (state)
        REQUEST: begin
          length++;
          if (rst_n)
            waited++;
          if (ack) begin
            done_data = rdata;
            if (reg_we && rdata !== 0)
              error($sformatf("reg_rdata is %08h after a write of %04h, not 0", rdata, reg_addr));
            held = hold_cycles;
            if (held == 0)
              reg_req = 0;
            state = RELEASE;
            accesses++;
            -> ack_seen;
            if (length > longest)
              longest = length;
          end else if (previous_ack && !disturbed) begin
            error($sformatf("reg_ack fell while the request for %04h waited for it", reg_addr));
          end
        end
        RELEASE: begin
          if (rst_n)
            waited++;
          if (held > 0) begin
            if (!ack)
              error($sformatf("reg_ack fell while the host held the request for %04h", reg_addr));
            held--;
            if (held == 0)
              reg_req = 0;
          end else if (!ack) begin
            finish(1);
          end
        end
        default: begin
          if (queued && !ack)
            raise_request();
        end
      endcase

      if (state != IDLE && waited > ACK_LIMIT) begin
        error($sformatf("no acknowledge after %0d reg_clk cycles (%s of address %04h)", ACK_LIMIT,
                        reg_we ? "write" : "read", reg_addr));
        finish(0);
      end
      previous_ack = ack;
    end
  end

  // Acknowledge rules
  // reg_ack changes only at a rising reg_clk edge, apart from the control reset, which clears it
  // at once. It rises only for a request that was high at that edge and the one before. Once
  // high it falls exactly at the second edge after the host drops reg_req, even across a core
  // reset. An access that the core finished before its reset may still be acknowledged at the
  // first or second edge after rst_n falls, and from the third edge on none is until the core
  // is out of reset as seen on reg_clk.
  localparam int CORE_LATE_EDGES = 2;
  localparam int CORE_SEEN_EDGES = 2;

  realtime edge_time = -1.0;
  logic    req_at_edge = 0;
  logic    req_before_edge = 0;
  bit      after_control_reset = 1;

  // The core reset as the control side must see it, low from time 0
  bit      core_down = 1;
  bit      core_released = 0;
  int      core_edges = CORE_LATE_EDGES + 1;

  always @(negedge rst_n) begin
    core_down = 1;
    core_released = 0;
    core_edges = 0;
  end

  always @(posedge rst_n) begin
    core_released = 1;
    core_edges = 0;
  end

  always @(negedge reg_rst_n)
    after_control_reset = 1;

  // From a random start, the resets that are low from time 0 act only at the first reg_clk edge,
  // and reg_ack may rise there before they have, which is not judged.
  int      edges = 0;

  always @(posedge reg_ack)
    if (!reg_rst_n && edges > 1)
      error("reg_ack rose while the control reset was asserted");

  always @(reg_ack)
    if (edges > 1 && $realtime != edge_time && !(reg_ack === 1'b0 && !reg_rst_n))
      error($sformatf("reg_ack changed to %b between reg_clk edges (%0t after the last)", reg_ack,
                      $realtime - edge_time));

  always @(posedge reg_clk) begin
    edges++;
    edge_time = $realtime;
    req_before_edge = req_at_edge;
    req_at_edge = reg_req;
    if (core_down)
      core_edges++;
  end

  // reg_ack is judged half a cycle after the edge that may have changed it, against its value
  // just before that edge.
  always @(negedge reg_clk) begin
    if (edges > 1 && reg_rst_n && edge_ack === 1'b0 && reg_ack === 1'b1) begin
      if (!req_at_edge || !req_before_edge)
        error($sformatf("reg_ack rose with reg_req %b at the edge and %b at the one before", req_at_edge,
                        req_before_edge));
      if (core_down && !core_released && core_edges > CORE_LATE_EDGES)
        error($sformatf("reg_ack rose at reg_clk edge %0d after the core reset asserted", core_edges));
      if (core_down && core_released && core_edges <= CORE_SEEN_EDGES)
        error($sformatf("reg_ack rose at reg_clk edge %0d after the core reset ended", core_edges));
      after_control_reset = 0;
    end else if (reg_rst_n && !after_control_reset && edge_ack === 1'b1) begin
      if (reg_ack === 1'b1 && !req_at_edge && !req_before_edge)
        error("reg_ack still high at the second reg_clk edge after reg_req fell");
      if (reg_ack !== 1'b1 && (req_at_edge || req_before_edge))
        error($sformatf("reg_ack fell with reg_req %b at the edge and %b at the one before%0s", req_at_edge,
                        req_before_edge, rst_n ? "" : ", in a core reset"));
    end
    if (core_released && core_edges >= CORE_SEEN_EDGES)
      core_down = 0;
  end

  // Requests

  task automatic launch(bit we, logic [15:0] address, logic [31:0] data);
    wait (!busy);
    next_we = we;
    next_addr = address;
    next_wdata = data;
    busy = 1;
    queued = 1;
  endtask

  // Raises the request at once, between clock edges, so that it is seen in the first reg_clk cycle after a reset.
  task automatic launch_now(bit we, logic [15:0] address, logic [31:0] data);
    if (busy)
      error("launch_now while an access is in flight");
    next_we = we;
    next_addr = address;
    next_wdata = data;
    busy = 1;
    raise_request();
  endtask

  task automatic wait_done(output logic [31:0] data, output bit ok);
    wait (!busy);
    data = done_data;
    ok = done_ok;
  endtask

  task automatic access(bit we, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
    launch(we, address, wdata);
    wait_done(rdata, ok);
  endtask

endmodule
