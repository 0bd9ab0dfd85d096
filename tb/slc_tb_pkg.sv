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
  localparam logic [31:0] ID_VALUE         = 32'h534C_4301;

  localparam int STATUS_OVERRUN   = 0;
  localparam int STATUS_SINGULAR  = 1;
  localparam int STATUS_SATURATED = 2;
  localparam int STATUS_REFUSED   = 3;
  localparam int STATUS_CLIPPED   = 4;
  localparam int STATUS_STOPPED   = 8;
  localparam int STATUS_SOLVING   = 9;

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

endpackage
