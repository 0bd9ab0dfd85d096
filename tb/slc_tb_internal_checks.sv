// Checks bound inside the design: SRAM pins, the partition's port cycles and the register crossing

// SRAM pins of every partition, by clk cycle. The recorder is bound into the macros themselves,
// because they keep their module and pin names in every form of the partition, flattened or not.
module slc_tb_sram_pins
  import slc_tb_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter bit TWO_PORT = 0
) (
  input logic             clk,
  input logic             a_enable,
  input logic             a_write,
  input logic [8:0]       a_addr,
  input logic [WIDTH-1:0] a_data,
  input logic [WIDTH-1:0] a_mask,
  input logic             b_enable,
  input logic [8:0]       b_addr
);

  int     partition = -1;
  int     memory = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    partition = path_partition(path);
    memory = path_memory(path);
    if (partition < 0 || memory < 0)
      probe_error("SRAM ports", $sformatf("bench: no partition or memory in the instance path %s", path));
    else
      pin_recorders++;
  end

  always @(negedge clk) begin
    longint cycle;
    int slot;
    cycle = clk_edges;
    slot = int'(cycle % PIN_SLOTS);
    if (partition >= 0 && memory >= 0) begin
      pin_cycle[partition][memory][slot] = cycle;
      pin_enable[partition][memory][slot] = a_enable;
      pin_write[partition][memory][slot] = a_write;
      pin_addr[partition][memory][slot] = a_addr;
      pin_data[partition][memory][slot] = 64'(a_data);
      pin_mask[partition][memory][slot] = 64'(a_mask);
      if (TWO_PORT) begin
        pin_cycle[partition][PORT_COEF_B][slot] = cycle;
        pin_enable[partition][PORT_COEF_B][slot] = b_enable;
        pin_write[partition][PORT_COEF_B][slot] = 1'b0;
        pin_addr[partition][PORT_COEF_B][slot] = b_addr;
      end
    end
  end

endmodule

// Expected SRAM port cycles of one partition, worked out from its ports and compared with the
// recorded pins a few cycles later. It also drives the solver write of the coef_meeting run onto
// the partition's slv_ port.
module slc_tb_partition_probe
  import slc_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        smp_start,
  input logic [2:0]  smp_channel,
  input logic        smp_first,
  input logic        smp_bank,
  input logic        smp_cancel,
  input logic        mem_req,
  input logic        mem_we,
  input logic [1:0]  mem_sel,
  input logic [9:0]  mem_addr,
  input logic [31:0] mem_wdata,
  input logic        slv_rd_req,
  input logic        slv_rd_bank,
  input logic [8:0]  slv_rd_addr,
  input logic        slv_wr_en,
  input logic [8:0]  slv_wr_addr,
  input logic [31:0] slv_wr_data,
  input logic        sts_refused
);

  localparam int COLUMNS = slc_pkg::MAC_COLUMNS;
  localparam int PASS = 384 / COLUMNS;
  localparam int GROUPS = 12 / COLUMNS;
  localparam int BEAM_LOAD = PASS + 8;
  localparam int COV_WORDS = 42;
  localparam int RING = 512;

  // Pins are compared this many cycles late, once a weight access's refusal is known
  localparam int LAG = 4;

  // One access at a port. A weight write carries its 32-bit word and the half it goes to.
  typedef struct packed {
    logic        write;
    logic [8:0]  addr;
    logic        check_data;
    logic        high;
    logic [31:0] data;
  } access_t;

  typedef struct packed {
    longint  cycle;
    longint  resets;
    int      port;
    access_t access;
  } request_t;

  int     partition = -1;
  longint cycle = 0;
  longint resets = 0;
  longint armed_from = -1;
  bit     reported = 0;

  // Planned accesses by cycle: the units' schedules, and the solver's reads and writes. An entry
  // stands unless a core reset came between its making and its cycle.
  longint   plan_cycle [2][SRAM_PORTS][RING];
  longint   plan_resets [2][SRAM_PORTS][RING];
  bit       plan_on [2][SRAM_PORTS][RING];
  access_t  plan_access [2][SRAM_PORTS][RING];
  longint   resets_by [RING];
  bit       reset_edge [RING];
  longint   refused_cycle [RING];
  bit       refused_value [RING];
  request_t weight_requests [$];
  request_t covariance_requests [$];
  request_t coefficient_requests [$];

  localparam int SCHEDULE = 0;
  localparam int SOLVER = 1;

  initial begin
    string path;
    path = $sformatf("%m");
    partition = path_partition(path);
    if (partition < 0)
      probe_error("SRAM ports", $sformatf("bench: no partition in the instance path %s", path));
    else
      partition_probes++;
  end

  function automatic access_t read_of(int addr);
    return '{write: 1'b0, addr: 9'(addr), check_data: 1'b0, high: 1'b0, data: '0};
  endfunction

  function automatic access_t write_of(int addr, logic check_data, logic high, logic [31:0] data);
    return '{write: 1'b1, addr: 9'(addr), check_data: check_data, high: high, data: data};
  endfunction

  function automatic void plan(int layer, int port, longint at, bit on, access_t access);
    int slot;
    slot = int'(at % RING);
    plan_cycle[layer][port][slot] = at;
    plan_resets[layer][port][slot] = resets;
    plan_on[layer][port][slot] = on;
    plan_access[layer][port][slot] = access;
  endfunction

  function automatic bit planned(int layer, int port, longint at);
    int slot;
    slot = int'(at % RING);
    return plan_cycle[layer][port][slot] == at && plan_on[layer][port][slot]
           && plan_resets[layer][port][slot] == resets_by[slot];
  endfunction

  function automatic bit refused_in(longint at);
    return refused_cycle[at % RING] == at && refused_value[at % RING];
  endfunction

  // Clock edges and the core reset as the partition's flops see it at each edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      resets++;
    reset_edge[cycle % RING] = !rst_n;
    resets_by[cycle % RING] = resets;
    if (!rst_n && armed_from < 0)
      armed_from = cycle;
  end

  // Port values of one cycle, which enter the partition input register at the next edge
  bit          sampled = 0;
  logic        sample_start;
  logic        sample_cancel;
  logic        sample_first;
  logic        sample_bank;
  logic [2:0]  sample_channel;
  logic        sample_mem;
  logic        sample_we;
  logic [1:0]  sample_sel;
  logic [9:0]  sample_addr;
  logic [31:0] sample_wdata;
  logic        sample_read;
  logic        sample_read_bank;
  logic [8:0]  sample_read_addr;
  logic        sample_write;
  logic [8:0]  sample_write_addr;
  logic [31:0] sample_write_data;

  // Cycle 0 is the cycle in which the request or smp_start is in the input register
  function automatic void take_requests(longint at);
    if (sample_start) begin
      longint load;
      int pair;
      int bank_port;
      pair = int'(sample_channel[2:1]);
      for (int i = 0; i < PASS; i++)
        plan(SCHEDULE, PORT_WEIGHTS, at + 4 + i, 1,
             read_of(96 * pair + 3 * (i / GROUPS) + ((i % GROUPS) * COLUMNS + COLUMNS - 1) / 4));

      load = at + BEAM_LOAD;
      bank_port = sample_bank ? PORT_COVARIANCE_B : PORT_COVARIANCE_A;
      for (int i = 2; i <= 3 + 2 * COV_WORDS; i++) begin
        plan(SCHEDULE, PORT_COVARIANCE_A, load + i, 0, '0);
        plan(SCHEDULE, PORT_COVARIANCE_B, load + i, 0, '0);
      end
      for (int word = 0; word < COV_WORDS; word++) begin
        if (!sample_first)
          plan(SCHEDULE, bank_port, load + 4 + 2 * word, 1, read_of(64 * int'(sample_channel) + word));
        plan(SCHEDULE, bank_port, load + 7 + 2 * word, 1, write_of(64 * int'(sample_channel) + word, 0, 0, '0));
      end
      for (int step = 0; step < 32; step++)
        plan(SCHEDULE, PORT_COEF_B, load + 1 + step, sample_cancel,
             read_of(256 * int'(sample_bank) + 32 * int'(sample_channel) + step));

      if (meet_armed && meet_partition == partition && sample_cancel && int'(sample_channel) == meet_channel) begin
        meet_armed = 0;
        drive_addr = 9'(256 * int'(sample_bank) + 32 * int'(sample_channel) + meet_step);
        drive_data = meet_data;
        drive_at = load + meet_step;
      end
    end

    if (sample_read)
      plan(SOLVER, sample_read_bank ? PORT_COVARIANCE_B : PORT_COVARIANCE_A, at + 1, 1, read_of(int'(sample_read_addr)));
    if (sample_write)
      plan(SOLVER, PORT_COEF_A, at + 1, 1, write_of(int'(sample_write_addr), 1, 0, sample_write_data));

    if (sample_mem) begin
      case (sample_sel)
        2'd0: weight_requests.push_back('{cycle: at, resets: resets, port: PORT_WEIGHTS,
                                          access: sample_we ? write_of(int'(sample_addr[9:1]), 1, sample_addr[0], sample_wdata)
                                                            : read_of(int'(sample_addr[9:1]))});
        2'd3: if (!sample_addr[9])
                coefficient_requests.push_back('{cycle: at, resets: resets, port: PORT_COEF_A,
                                                 access: sample_we ? write_of(int'(sample_addr[8:0]), 1, 0, sample_wdata)
                                                                   : read_of(int'(sample_addr[8:0]))});
        default: if (!sample_we)
                   covariance_requests.push_back('{cycle: at, resets: resets,
                                                   port: sample_sel == 2'd2 ? PORT_COVARIANCE_B : PORT_COVARIANCE_A,
                                                   access: read_of(int'(sample_addr[9:1]))});
      endcase
    end
  endfunction

  // The planned write goes onto the slv_ port for the cycle before it is in the input register.
  // The port is then forced low for one more cycle, because a released port keeps the forced
  // value until the solver's flops next assign it.
  longint      drive_at = -1;
  logic [8:0]  drive_addr;
  logic [31:0] drive_data;

  initial forever begin
    wait (drive_at >= 0);
    while (cycle < drive_at - 2)
      @(negedge clk);
    if (slv_wr_en !== 1'b0)
      probe_error("coefficient meeting", "bench: the solver is writing, so the planned write cannot be driven");
    @(posedge clk);
    #1;
    force slc_partition.slv_wr_en = 1'b1;
    force slc_partition.slv_wr_addr = drive_addr;
    force slc_partition.slv_wr_data = drive_data;
    @(posedge clk);
    #1;
    force slc_partition.slv_wr_en = 1'b0;
    @(posedge clk);
    #1;
    release slc_partition.slv_wr_en;
    release slc_partition.slv_wr_addr;
    release slc_partition.slv_wr_data;
    meet_cycle = drive_at + 1;
    meet_done = 1;
    drive_at = -1;
  end

  // Expected accesses of the cycle under comparison
  logic    expect_on [SRAM_PORTS];
  access_t expect_access [SRAM_PORTS];

  function automatic void expect_port(int port, longint at);
    int          slot;
    logic        on;
    access_t     access;
    logic [63:0] mask;
    string       what;
    slot = int'(at % PIN_SLOTS);
    on = expect_on[port];
    access = expect_access[port];
    if (pin_cycle[partition][port][slot] != at) begin
      if (!reported)
        probe_error($sformatf("partition %0d SRAM ports", partition),
                    $sformatf("bench: no pins recorded for the %s in cycle %0d", port_name(port), at));
      reported = 1;
      return;
    end
    if (pin_enable[partition][port][slot] === on
        && (!on || (pin_addr[partition][port][slot] === access.addr && !(access.write && access.check_data)
                    && (port == PORT_COEF_B || pin_write[partition][port][slot] === access.write))))
      return;

    what = $sformatf("partition %0d %s", partition, port_name(port));
    if (pin_enable[partition][port][slot] !== on) begin
      if (on)
        probe_error(what, $sformatf("not enabled in cycle %0d, where a %0s of word %0d is due",
                                    at, access.write ? "write" : "read", access.addr));
      else
        probe_error(what, $sformatf("enabled in cycle %0d (%0s of word %0d), where no access is due",
                                    at, pin_write[partition][port][slot] ? "write" : "read", pin_addr[partition][port][slot]));
      return;
    end
    if (port != PORT_COEF_B && pin_write[partition][port][slot] !== access.write) begin
      probe_error(what, $sformatf("cycle %0d is a %0s, where a %0s is due", at,
                                  pin_write[partition][port][slot] ? "write" : "read", access.write ? "write" : "read"));
      return;
    end
    if (pin_addr[partition][port][slot] !== access.addr) begin
      probe_error(what, $sformatf("cycle %0d addresses word %0d, where word %0d is due", at,
                                  pin_addr[partition][port][slot], access.addr));
      return;
    end
    if (port == PORT_WEIGHTS) begin
      mask = access.high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      if (pin_mask[partition][port][slot] !== mask || (pin_data[partition][port][slot] & mask) !== ({2{access.data}} & mask))
        probe_error(what, $sformatf("cycle %0d writes %016h under mask %016h, where %08h to the %0s half is due", at,
                                    pin_data[partition][port][slot], pin_mask[partition][port][slot], access.data,
                                    access.high ? "high" : "low"));
    end else if (pin_data[partition][port][slot][31:0] !== access.data) begin
      probe_error(what, $sformatf("cycle %0d writes %08h, where %08h is due", at, pin_data[partition][port][slot][31:0],
                                  access.data));
    end
  endfunction

  function automatic void compare_cycle(longint at);
    int slot;
    slot = int'(at % RING);
    for (int port = 0; port < SRAM_PORTS; port++) begin
      expect_on[port] = 0;
      expect_access[port] = '0;
    end

    // Weight SRAM: the schedule, or a register access in its cycle 1 unless it was refused
    if (planned(SCHEDULE, PORT_WEIGHTS, at)) begin
      expect_on[PORT_WEIGHTS] = 1;
      expect_access[PORT_WEIGHTS] = plan_access[SCHEDULE][PORT_WEIGHTS][slot];
    end
    while (weight_requests.size() > 0 && weight_requests[0].cycle + 1 <= at) begin
      request_t request;
      request = weight_requests.pop_front();
      if (request.cycle + 1 == at && request.resets == resets_by[slot] && !refused_in(request.cycle + 2)) begin
        if (expect_on[PORT_WEIGHTS])
          probe_error($sformatf("partition %0d weight SRAM", partition),
                      $sformatf("register access in cycle %0d, which the schedule also reads", at));
        else begin
          expect_on[PORT_WEIGHTS] = 1;
          expect_access[PORT_WEIGHTS] = request.access;
        end
      end
    end

    // Covariance banks: the schedule, then solver reads, then a waiting register read
    for (int port = PORT_COVARIANCE_A; port <= PORT_COVARIANCE_B; port++) begin
      if (planned(SCHEDULE, port, at)) begin
        expect_on[port] = 1;
        expect_access[port] = plan_access[SCHEDULE][port][slot];
      end else if (planned(SOLVER, port, at)) begin
        expect_on[port] = 1;
        expect_access[port] = plan_access[SOLVER][port][slot];
      end
    end
    while (covariance_requests.size() > 0 && covariance_requests[0].resets != resets_by[slot])
      void'(covariance_requests.pop_front());
    if (covariance_requests.size() > 0 && covariance_requests[0].cycle + 2 <= at
        && !expect_on[covariance_requests[0].port]) begin
      expect_on[covariance_requests[0].port] = 1;
      expect_access[covariance_requests[0].port] = covariance_requests[0].access;
      void'(covariance_requests.pop_front());
    end

    // Coefficient port A: solver writes first, then a register access that was not refused
    if (planned(SOLVER, PORT_COEF_A, at)) begin
      expect_on[PORT_COEF_A] = 1;
      expect_access[PORT_COEF_A] = plan_access[SOLVER][PORT_COEF_A][slot];
    end
    while (coefficient_requests.size() > 0
           && (coefficient_requests[0].resets != resets_by[slot]
               || (coefficient_requests[0].cycle + 2 <= at && coefficient_requests[0].access.write
                   && refused_in(coefficient_requests[0].cycle + 2))))
      void'(coefficient_requests.pop_front());
    if (coefficient_requests.size() > 0 && coefficient_requests[0].cycle + 2 <= at && !expect_on[PORT_COEF_A]) begin
      expect_on[PORT_COEF_A] = 1;
      expect_access[PORT_COEF_A] = coefficient_requests[0].access;
      void'(coefficient_requests.pop_front());
    end

    // Coefficient port B: the canceller's reads, dropped where port A writes the same word
    if (planned(SCHEDULE, PORT_COEF_B, at)) begin
      expect_access[PORT_COEF_B] = plan_access[SCHEDULE][PORT_COEF_B][slot];
      expect_on[PORT_COEF_B] = !(expect_on[PORT_COEF_A] && expect_access[PORT_COEF_A].write
                                 && expect_access[PORT_COEF_A].addr == expect_access[PORT_COEF_B].addr);
    end

    // Every enable is low in a cycle that began with the partition in reset
    if (reset_edge[slot])
      for (int port = 0; port < SRAM_PORTS; port++)
        expect_on[port] = 0;

    for (int port = 0; port < SRAM_PORTS; port++)
      expect_port(port, at);
    port_cycles_checked[partition]++;
  endfunction

  always @(negedge clk) begin
    if (partition >= 0) begin
      if (reset_edge[cycle % RING])
        sampled = 0;
      else if (sampled)
        take_requests(cycle);

      refused_cycle[cycle % RING] = cycle;
      refused_value[cycle % RING] = sts_refused;

      sampled = rst_n === 1'b1;
      sample_start = smp_valid && smp_start;
      sample_cancel = smp_cancel;
      sample_first = smp_first;
      sample_bank = smp_bank;
      sample_channel = smp_channel;
      sample_mem = mem_req;
      sample_we = mem_we;
      sample_sel = mem_sel;
      sample_addr = mem_addr;
      sample_wdata = mem_wdata;
      sample_read = slv_rd_req;
      sample_read_bank = slv_rd_bank;
      sample_read_addr = slv_rd_addr;
      sample_write = slv_wr_en;
      sample_write_addr = slv_wr_addr;
      sample_write_data = slv_wr_data;

      if (armed_from >= 0 && cycle - LAG >= armed_from)
        compare_cycle(cycle - LAG);
    end
  end

endmodule

// The register crossing's held request fields may be taken by the core side at every clk edge at
// which the synchronized request level is high, so they must not change in a clk cycle that ends
// at such an edge.
module slc_tb_crossing_probe
  import slc_tb_pkg::*;
(
  input logic        clk,
  input logic        control_rst_n,
  input logic        req_synced,
  input logic        held_we,
  input logic [15:0] held_addr,
  input logic [31:0] held_wdata
);

  logic [48:0] previous;
  bit          started = 0;
  bit          window = 0;

  initial
    crossing_probes++;

  // Control resets that land inside the window
  always @(negedge control_rst_n)
    if (req_synced === 1'b1)
      crossing_resets++;

  // The reset_sweep run must reach the cycles in which the core side can take the held request
  initial begin
    wait (sweep_done);
    $display("NOTE %0t %0d control resets came while the core side could take the held request", $realtime,
             crossing_resets);
    if (crossing_resets == 0)
      probe_error("register crossing", "bench: no control reset of the sweep came while the core side could take the held request");
  end

  always @(posedge clk) begin
    if (req_synced === 1'b1) begin
      if (started && {held_we, held_addr, held_wdata} !== previous)
        probe_error("register crossing",
                    $sformatf("held fields changed while the core side could take them: we %0b addr %04h data %08h, before we %0b addr %04h data %08h",
                              held_we, held_addr, held_wdata, previous[48], previous[47:32], previous[31:0]));
      if (!window)
        crossing_windows++;
    end
    window = req_synced === 1'b1;
    previous = {held_we, held_addr, held_wdata};
    started = 1;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist slc_tb_sram_pins #(.WIDTH(64), .TWO_PORT(0)) u_port_pins (
  .clk(A_CLK), .a_enable(A_MEN), .a_write(A_WEN), .a_addr(A_ADDR), .a_data(A_DIN), .a_mask(A_BM),
  .b_enable(1'b0), .b_addr(9'd0)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist slc_tb_sram_pins #(.WIDTH(32), .TWO_PORT(1)) u_port_pins (
  .clk(A_CLK), .a_enable(A_MEN), .a_write(A_WEN), .a_addr(A_ADDR), .a_data(A_DIN), .a_mask(A_BM),
  .b_enable(B_MEN), .b_addr(B_ADDR)
);

bind slc_partition slc_tb_partition_probe u_port_probe (
  .clk(clk), .rst_n(rst_n), .smp_valid(smp_valid), .smp_start(smp_start), .smp_channel(smp_channel),
  .smp_first(smp_first), .smp_bank(smp_bank), .smp_cancel(smp_cancel), .mem_req(mem_req), .mem_we(mem_we),
  .mem_sel(mem_sel), .mem_addr(mem_addr), .mem_wdata(mem_wdata), .slv_rd_req(slv_rd_req),
  .slv_rd_bank(slv_rd_bank), .slv_rd_addr(slv_rd_addr), .slv_wr_en(slv_wr_en), .slv_wr_addr(slv_wr_addr),
  .slv_wr_data(slv_wr_data), .sts_refused(sts_refused)
);

bind slc_reg_bridge slc_tb_crossing_probe u_held_probe (
  .clk(clk), .control_rst_n(control_rst_n), .req_synced(req_synced), .held_we(held_we), .held_addr(held_addr), .held_wdata(held_wdata)
);
