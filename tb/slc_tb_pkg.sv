// Constants and types common to the modules of the top-level testbench

package slc_tb_pkg;

  // Register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0001;
  localparam logic [15:0] REG_STATUS       = 16'h0002;
  localparam logic [15:0] REG_CFG          = 16'h0003;
  localparam logic [15:0] REG_SOLVE        = 16'h0004;
  localparam logic [15:0] REG_SOLVE_CYCLES = 16'h0005;
  localparam logic [15:0] REG_INTEGRATION  = 16'h0006;
  localparam logic [3:0]  REVISION         = 4'(slc_pkg::REVISION);
  localparam logic [31:0] ID_VALUE         = {24'h534C43, REVISION, 4'(slc_pkg::MAC_COLUMNS - 1)};

  localparam int STATUS_OVERRUN   = 0;
  localparam int STATUS_SINGULAR  = 1;
  localparam int STATUS_SATURATED = 2;
  localparam int STATUS_REFUSED   = 3;
  localparam int STATUS_CLIPPED   = 4;
  localparam int STATUS_STOPPED   = 8;
  localparam int STATUS_SOLVING   = 9;

  // Clip flag of partition p at bit STATUS_CLIP_FLAG + p, from revision 1 on
  localparam int STATUS_CLIP_FLAG = 12;
  localparam logic [31:0] CLIP_FLAGS  = REVISION >= 1 ? 32'h0000_F000 : 32'h0;
  localparam logic [31:0] STICKY_BITS = 32'h0000_001F | CLIP_FLAGS;

  localparam int SEL_WEIGHTS      = 0;
  localparam int SEL_COVARIANCE_A = 1;
  localparam int SEL_COVARIANCE_B = 2;
  localparam int SEL_COEFFICIENTS = 3;

  // Stream
  localparam int CHANNELS    = 32;
  localparam int PARTITIONS  = 4;
  localparam int BEATS       = 16;
  localparam int BEAT_WINDOW = 24;
  localparam int FRAMES_PER_INTEGRATION = 64;

  // What a frame's processing may be
  localparam int FATE_MUST  = 1;
  localparam int FATE_NOT   = 2;
  localparam int FATE_MAYBE = 3;

  typedef struct packed {
    longint       start;
    int           frame_id;
    int           frame;
    int           channel;
    logic [127:0] expected;
    logic         check;
    logic         optional;
    logic         capture;
    logic [1:0]   fate;
  } record_t;

  function automatic logic [15:0] window_address(int partition, int select, int address, bit broadcast = 0);
    return 16'h8000 | 16'(partition << 13) | 16'(select << 11) | 16'(int'(broadcast) << 10) | 16'(address);
  endfunction

  // xorshift64 step, so that runs repeat whatever the simulator's own generator does
  function automatic longint unsigned next_state(longint unsigned state);
    longint unsigned value;
    value = state;
    value ^= value >> 12;
    value ^= value << 25;
    value ^= value >> 27;
    return value;
  endfunction

  function automatic int unsigned state_value(longint unsigned state);
    longint unsigned mixed;
    mixed = state * 64'h2545_F491_4F6C_DD1D;
    return mixed[63:32];
  endfunction

  // The internal checks, which are bound into the design and built only outside sign-off, report
  // here, and the verdict counts their errors.
  localparam int PROBE_PRINT_LIMIT = 30;

  int probe_errors = 0;

  function automatic void probe_error(string where, string text);
    probe_errors++;
    if (probe_errors <= PROBE_PRINT_LIMIT)
      $display("ERROR %0t %s: %s", $realtime, where, text);
  endfunction

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Partition of an instance path (u_partition0 to u_partition3), or -1
  function automatic int path_partition(string path);
    int at;
    at = find_text(path, "u_partition");
    if (at < 0 || at + 11 >= path.len())
      return -1;
    if (path[at + 11] < 8'd48 || path[at + 11] > 8'd51)
      return -1;
    return int'(path[at + 11]) - 48;
  endfunction

  // SRAM ports of a partition: the weight SRAM, covariance banks A and B, and ports A and B of
  // the coefficient SRAM
  localparam int SRAM_PORTS = 5;
  localparam int PORT_WEIGHTS = 0;
  localparam int PORT_COVARIANCE_A = 1;
  localparam int PORT_COVARIANCE_B = 2;
  localparam int PORT_COEF_A = 3;
  localparam int PORT_COEF_B = 4;

  function automatic string port_name(int port);
    case (port)
      PORT_WEIGHTS:      return "weight SRAM";
      PORT_COVARIANCE_A: return "covariance bank A";
      PORT_COVARIANCE_B: return "covariance bank B";
      PORT_COEF_A:       return "coefficient port A";
      default:           return "coefficient port B";
    endcase
  endfunction

  // Memory of a macro instance path, as the first of its ports, or -1
  function automatic int path_memory(string path);
    if (find_text(path, "u_weights") >= 0)
      return PORT_WEIGHTS;
    if (find_text(path, "u_bank_a") >= 0)
      return PORT_COVARIANCE_A;
    if (find_text(path, "u_bank_b") >= 0)
      return PORT_COVARIANCE_B;
    if (find_text(path, "u_coefficients") >= 0)
      return PORT_COEF_A;
    return -1;
  endfunction

  // What each SRAM port did in the last cycles, by clk cycle (rising edges since time 0, which
  // the testbench counts)
  localparam int PIN_SLOTS = 16;

  longint      clk_edges = 0;

  longint      pin_cycle [PARTITIONS][SRAM_PORTS][PIN_SLOTS];
  logic        pin_enable [PARTITIONS][SRAM_PORTS][PIN_SLOTS];
  logic        pin_write [PARTITIONS][SRAM_PORTS][PIN_SLOTS];
  logic [8:0]  pin_addr [PARTITIONS][SRAM_PORTS][PIN_SLOTS];
  logic [63:0] pin_data [PARTITIONS][SRAM_PORTS][PIN_SLOTS];
  logic [63:0] pin_mask [PARTITIONS][SRAM_PORTS][PIN_SLOTS];
  int     pin_recorders = 0;
  int     partition_probes = 0;
  longint port_cycles_checked [PARTITIONS];
  int     crossing_probes = 0;
  longint crossing_windows = 0;
  longint crossing_resets = 0;

  // Set by the reset_sweep run once its sweeps are over
  bit     sweep_done = 0;

  // A solver write that the partition probe drives onto one partition's slv_ port, timed to meet
  // the canceller's read of the same coefficient word
  bit          meet_armed = 0;
  int          meet_partition = 0;
  int          meet_channel = 0;
  int          meet_step = 0;
  logic [31:0] meet_data = 0;
  bit          meet_done = 0;
  longint      meet_cycle = 0;

endpackage
