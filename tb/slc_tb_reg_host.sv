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
      reset_events = 0;
      if (reg_ack && !previous_ack && state != REQUEST)
        error("reg_ack rose with no request pending");
      if (!rst_n)
        disturbed = 1;

      case (state)
        REQUEST: begin
          length++;
          if (rst_n)
            waited++;
          if (reg_ack) begin
            done_data = reg_rdata;
            if (reg_we && reg_rdata !== 0)
              error($sformatf("reg_rdata is %08h after a write of %04h, not 0", reg_rdata, reg_addr));
            reg_req = 0;
            state = RELEASE;
            accesses++;
            if (length > longest)
              longest = length;
          end else if (previous_ack && !disturbed) begin
            error($sformatf("reg_ack fell while the request for %04h waited for it", reg_addr));
          end
        end
        RELEASE: begin
          if (rst_n)
            waited++;
          if (!reg_ack)
            finish(1);
        end
        default: begin
          if (queued && !reg_ack)
            raise_request();
        end
      endcase

      if (state != IDLE && waited > ACK_LIMIT) begin
        error($sformatf("no acknowledge after %0d reg_clk cycles (%s of address %04h)", ACK_LIMIT,
                        reg_we ? "write" : "read", reg_addr));
        finish(0);
      end
      previous_ack = reg_ack;
    end
  end

  // No request is acknowledged while either side is in reset. A netlist from a random start can
  // show reg_ack high at time 0, before the reset has acted, which is not judged.
  always @(posedge reg_ack)
    if ((!rst_n || !reg_rst_n) && $realtime > 0)
      error($sformatf("reg_ack rose while the %0s reset was asserted", rst_n ? "control" : "core"));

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
