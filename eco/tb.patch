--- a/tb/slc_tb_pkg.sv
+++ b/tb/slc_tb_pkg.sv
@@ -10,7 +10,8 @@
   localparam logic [15:0] REG_SOLVE        = 16'h0004;
   localparam logic [15:0] REG_SOLVE_CYCLES = 16'h0005;
   localparam logic [15:0] REG_INTEGRATION  = 16'h0006;
-  localparam logic [31:0] ID_VALUE         = {24'h534C43, 8'(slc_pkg::MAC_COLUMNS - 1)};
+  localparam logic [3:0]  REVISION         = 4'd1;
+  localparam logic [31:0] ID_VALUE         = {24'h534C43, REVISION, 4'(slc_pkg::MAC_COLUMNS - 1)};
 
   localparam int STATUS_OVERRUN   = 0;
   localparam int STATUS_SINGULAR  = 1;
@@ -20,6 +21,11 @@
   localparam int STATUS_STOPPED   = 8;
   localparam int STATUS_SOLVING   = 9;
 
+  // Clip flag of partition p at bit STATUS_CLIP_FLAG + p
+  localparam int STATUS_CLIP_FLAG = 12;
+  localparam logic [31:0] CLIP_FLAGS  = 32'h0000_F000;
+  localparam logic [31:0] STICKY_BITS = 32'h0000_F01F;
+
   localparam int SEL_WEIGHTS      = 0;
   localparam int SEL_COVARIANCE_A = 1;
   localparam int SEL_COVARIANCE_B = 2;
--- a/tb/crinum_slc_tb.sv
+++ b/tb/crinum_slc_tb.sv
@@ -38,6 +38,7 @@
   localparam int SETUP_COEF2_READS = 19;
   localparam int SETUP_STOP_FRAME = 20;
   localparam int SETUP_CFG_AFTER_STOP = 21;
+  localparam int SETUP_REVISION = 22;
 
   localparam logic [31:0] SOLVER_FLAGS = (1 << STATUS_SINGULAR) | (1 << STATUS_SATURATED);
 
@@ -155,7 +156,7 @@
   endfunction
 
   // Scene tables
-  logic [31:0]  setup [22];
+  logic [31:0]  setup [23];
   logic [47:0]  weight_writes [1024];
   logic [127:0] pass_table [96 * CHANNELS];
   logic [127:0] cancel_table [128 * CHANNELS];
@@ -164,6 +165,7 @@
   logic [47:0]  coef0_reads [256];
   logic [47:0]  coef1_reads [256];
   logic [47:0]  coef2_reads [256];
+  logic [31:0]  frame_status [96];
   int           mac_columns = 4;
   int           sample_cycles = 24;
 
@@ -547,6 +549,12 @@
       $display("BENCH FAIL: scenes for another column count");
       $finish;
     end
+    if (setup[SETUP_REVISION] !== 32'(REVISION)) begin
+      $display("ERROR %0t %s: scene %s%s is not for revision %0d, whose STATUS and ID the bench checks",
+               $realtime, test_name, scenes, name, REVISION);
+      $display("BENCH FAIL: scenes for another revision");
+      $finish;
+    end
     $readmemh({scenes, name, "_weights.hex"}, weight_writes);
     $readmemh({scenes, name, "_pass.hex"}, pass_table);
     if (setup[SETUP_CANCEL_FRAMES] > 0) begin
@@ -753,7 +761,7 @@
     wait (stream.frame >= total);
     drain();
     board.stop_measure();
-    reg_expect(REG_STATUS, setup[SETUP_STATUS_END], (1 << STATUS_OVERRUN) | (1 << STATUS_REFUSED) | (1 << STATUS_CLIPPED),
+    reg_expect(REG_STATUS, setup[SETUP_STATUS_END], (1 << STATUS_OVERRUN) | (1 << STATUS_REFUSED) | (1 << STATUS_CLIPPED) | CLIP_FLAGS,
                "STATUS at the end of the workload");
 
     interval = board.measured > 1 ? real'(board.measure_last - board.measure_first) / real'(board.measured - 1) : 0.0;
@@ -1440,6 +1448,7 @@
     power_on();
     load_scene("clip");
     program_scene();
+    $readmemh({scenes, "clip_status.hex"}, frame_status);
     frames = int'(setup[SETUP_TABLE_FRAMES]);
     stop_frame = int'(setup[SETUP_STOP_FRAME]);
     write_run(1);
@@ -1462,11 +1471,283 @@
         fail($sformatf("CLIPPED is %0d after frame %0d of the clip scene, expected %0d", status[STATUS_CLIPPED], frame, expected));
       if (status[4:0] & ~5'(1 << STATUS_CLIPPED))
         fail($sformatf("STATUS after frame %0d of the clip scene: %08h", frame, status));
+      if ((status & CLIP_FLAGS) !== (frame_status[frame] & CLIP_FLAGS))
+        fail($sformatf("clip flags %04b after frame %0d of the clip scene, expected %04b", status[15:12], frame,
+                       frame_status[frame][15:12]));
       if (status[STATUS_CLIPPED]) begin
         clear_status(1 << STATUS_CLIPPED);
-        reg_expect(REG_STATUS, 0, 1 << STATUS_CLIPPED, $sformatf("CLIPPED cleared after frame %0d", frame));
+        reg_expect(REG_STATUS, frame_status[frame] & CLIP_FLAGS, STICKY_BITS, $sformatf("CLIPPED cleared after frame %0d", frame));
+        clear_status(frame_status[frame] & CLIP_FLAGS);
+        reg_expect(REG_STATUS, 0, STICKY_BITS, $sformatf("clip flags cleared after frame %0d", frame));
+      end
+    end
+    drain();
+  endtask
+
+  // Clears the set clip flags one at a time, each followed by a clear of the flag that is now
+  // clear, and CLIPPED first or last
+  task automatic clear_flags_apart(logic [31:0] expected, bit clipped_first, string what);
+    int order [PARTITIONS] = '{2, 0, 3, 1};
+    if (clipped_first) begin
+      clear_status(1 << STATUS_CLIPPED);
+      expected[STATUS_CLIPPED] = 0;
+      reg_expect(REG_STATUS, expected, STICKY_BITS, {what, ", CLIPPED cleared"});
+    end
+    foreach (order[i]) begin
+      int flag;
+      flag = STATUS_CLIP_FLAG + order[i];
+      if (!expected[flag])
+        continue;
+      clear_status(1 << flag);
+      expected[flag] = 0;
+      reg_expect(REG_STATUS, expected, STICKY_BITS, $sformatf("%s, flag %0d cleared", what, order[i]));
+      clear_status(1 << flag);
+      reg_expect(REG_STATUS, expected, STICKY_BITS, $sformatf("%s, flag %0d cleared again", what, order[i]));
+    end
+    if (!clipped_first) begin
+      clear_status(1 << STATUS_CLIPPED);
+      reg_expect(REG_STATUS, 0, STICKY_BITS, {what, ", CLIPPED cleared"});
+    end
+  endtask
+
+  // One access timed against a clip flag as it sets, in the frame whose first beat was sampled
+  // at edge start. Frame p of the clip meeting scene clips in partition p alone. The write clears
+  // CLIPPED and the flag together, and the read only looks. The two bits set in the same cycle, so
+  // they must agree in the read and after the write, whatever the cycle. late is 1 where the
+  // access came after the flag had set: the write then leaves both clear and the read sees both set.
+  task automatic clip_access(bit clear, int partition, longint start, int edges, output bit late);
+    logic [31:0] bits;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] checked;
+    longint settled;
+    bits = (1 << STATUS_CLIPPED) | (1 << (STATUS_CLIP_FLAG + partition));
+    // The solve of integration 0 may run meanwhile and set its own bits
+    checked = STICKY_BITS & ~SOLVER_FLAGS;
+    // Every beam of the frame's clipping channel-sample has left by then.
+    settled = start + PARTITIONS * sample_cycles + board.latency_limit + 16;
+    #(edges * REG_PERIOD_NS);
+    if (clear)
+      reg_write(REG_STATUS, bits);
+    else
+      reg_read(REG_STATUS, data);
+    while (cycle < settled)
+      @(negedge clk);
+    reg_read(REG_STATUS, status);
+    if (!clear && (data & checked) !== 0 && (data & checked) !== bits)
+      fail($sformatf("STATUS read %0d reg_clk cycles into frame %0d: %08h, CLIPPED and flag %0d apart",
+                     edges, stream_frame, data, partition));
+    if ((status & checked) !== bits && !(clear && (status & checked) === 0))
+      fail($sformatf("STATUS after a %0s %0d reg_clk cycles into frame %0d: %08h, flag %0d",
+                     clear ? "clearing write" : "read", edges, stream_frame, status, partition));
+    late = clear ? (status & bits) == 0 : (data & bits) != 0;
+    if ((status & bits) != 0) begin
+      clear_status(bits);
+      reg_expect(REG_STATUS, 0, checked, "clip flag cleared after a timed access");
+    end
+  endtask
+
+  // Finds for each partition the reg_clk edge after the frame's first beat at which an access
+  // first comes after its flag sets, by halving, then tries two edges either side of it in five
+  // frames each. At the rated interval and 8.5 ns a partition's frames are 4 x 768 cycles or
+  // 26,112 ns apart, which is 8 ns short of a whole number of reg_clk cycles. Five of them
+  // therefore meet reg_clk in five phases 8 ns apart, and each clk cycle round the setting edge
+  // gets an access.
+  localparam int SWEEP_PHASES = 5;
+
+  task automatic sweep_clip_flags(bit clear);
+    int low [PARTITIONS];
+    int high [PARTITIONS];
+    int edge_at [PARTITIONS];
+    int count [PARTITIONS];
+    int seen [PARTITIONS][2];
+    longint phases [PARTITIONS];
+    bit searching [PARTITIONS];
+    int remaining;
+    int frames;
+    remaining = PARTITIONS;
+    frames = 0;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      low[p] = 0;
+      high[p] = int'((PARTITIONS * sample_cycles + board.latency_limit) * period_ns / REG_PERIOD_NS) + 1;
+      searching[p] = 1;
+      count[p] = 0;
+      seen[p] = '{0, 0};
+      phases[p] = 0;
+    end
+
+    // Every flag clear once the clips of the frame in progress are over
+    wait_frame(stream_frame + 1, PARTITIONS * sample_cycles + board.latency_limit + 16);
+    clear_status(CLIP_FLAGS | (1 << STATUS_CLIPPED));
+    reg_expect(REG_STATUS, 0, CLIP_FLAGS | (1 << STATUS_CLIPPED), "clip flags cleared before the timed accesses");
+
+    while (remaining > 0) begin
+      int frame;
+      int p;
+      int edges;
+      bit late;
+      realtime frame_time;
+      frame = stream_frame + 1;
+      wait (stream_frame == frame);
+      frame_time = $realtime;
+      p = table_frame(frame);
+      frames++;
+      if (p >= PARTITIONS || (!searching[p] && count[p] == 4 * SWEEP_PHASES))
+        continue;
+      edges = searching[p] ? (low[p] + high[p]) / 2 : edge_at[p];
+      clip_access(clear, p, frame_edge, edges, late);
+      if (searching[p]) begin
+        if (late)
+          high[p] = edges;
+        else
+          low[p] = edges;
+        if (high[p] - low[p] <= 1) begin
+          searching[p] = 0;
+          edge_at[p] = high[p] - 2;
+        end
+      end else begin
+        seen[p][late]++;
+        phases[p] |= 64'd1 << ($rtoi(frame_time) % $rtoi(REG_PERIOD_NS));
+        count[p]++;
+        if (count[p] % SWEEP_PHASES == 0)
+          edge_at[p]++;
+        if (count[p] == 4 * SWEEP_PHASES) begin
+          remaining--;
+          $display("NOTE %0t %0s round flag %0d: %0d before and %0d after it set, from edge %0d",
+                   $realtime, clear ? "clearing writes" : "reads", p, seen[p][0], seen[p][1], high[p] - 2);
+          if (seen[p][0] == 0 || seen[p][1] == 0 || $countones(phases[p]) < SWEEP_PHASES)
+            fail($sformatf("bench: the %0s did not straddle the setting of flag %0d in %0d phases of reg_clk",
+                           clear ? "writes" : "reads", p, SWEEP_PHASES));
+        end
+      end
+      if (frames > 40 * PARTITIONS) begin
+        fail("bench: the timed accesses took too many frames");
+        break;
       end
     end
+  endtask
+
+  // Reads the clip flags in the first reg_clk cycle after a control reset, which leaves them
+  // alone. The reset may cut a clearing write, which then may or may not take effect.
+  task automatic flags_across_control_reset(int partition, int offset, inout logic [31:0] known);
+    logic [31:0] data;
+    logic [31:0] cleared;
+    bit ok;
+    cleared = partition < 0 ? 0 : 1 << (STATUS_CLIP_FLAG + partition);
+    if (partition >= 0) begin
+      host.launch(1, REG_STATUS, cleared);
+      wait (reg_req);
+      #(offset * REG_PERIOD_NS + random_range(0, 39) + OFF_EDGE_NS);
+    end else begin
+      #(random_range(0, 39) + OFF_EDGE_NS);
+    end
+    pulse_reset(0, 1, RESET_NS);
+    host.launch_now(0, REG_STATUS, 0);
+    host.wait_done(data, ok);
+    if (!ok || ((data ^ known) & STICKY_BITS & ~cleared) != 0 || ((data & cleared) !== cleared && (data & cleared) !== 0))
+      fail($sformatf("STATUS in the first cycle after a control reset: %08h, before %08h, clearing %08h",
+                     data, known, cleared));
+    known = data & STICKY_BITS;
+  endtask
+
+  // The flags in mid-traffic. Each partition alone and then several together set their flags,
+  // which are cleared one at a time. A control reset with flags set, some cut in their clearing
+  // write, leaves them, and a core reset clears them. Then writes and reads are timed against each
+  // flag as it sets.
+  task automatic test_clip_flags();
+    logic [31:0] expected;
+    logic [31:0] data;
+    bit ok;
+    int frames;
+    watchdog_ns = 3.0e6;
+    power_on();
+    load_scene("partition_clip");
+    $readmemh({scenes, "partition_clip_status.hex"}, frame_status);
+    program_scene();
+    frames = int'(setup[SETUP_TABLE_FRAMES]);
+
+    // Clearing flags that were never set
+    clear_status(CLIP_FLAGS);
+    for (int p = 0; p < PARTITIONS; p++)
+      clear_status(1 << (STATUS_CLIP_FLAG + p));
+    reg_expect(REG_STATUS, 1 << STATUS_STOPPED, '1, "STATUS after clearing flags that were never set");
+
+    // One frame at a time, with the flags adding up until all four are set
+    write_run(1);
+    expected = 0;
+    for (int frame = 0; frame < frames; frame++) begin
+      logic [31:0] own;
+      own = frame_status[frame] & STICKY_BITS;
+      start_stream(sample_cycles, sample_cycles, BEATS - 1, frame + 1);
+      wait (stream.frame == frame + 1 && !stream.active);
+      wait_cycles(2 * board.latency_limit);
+      expected |= own;
+      reg_expect(REG_STATUS, expected, STICKY_BITS, $sformatf("STATUS after frame %0d of the partition clip scene", frame));
+      if ((expected & CLIP_FLAGS) == CLIP_FLAGS) begin
+        reg_write(REG_ID, '1);
+        reg_write(16'h0007, '1);
+        reg_expect(REG_STATUS, expected, STICKY_BITS, "STATUS after writes to other addresses");
+      end
+      if ((expected & CLIP_FLAGS) == CLIP_FLAGS || $countones(own & CLIP_FLAGS) > 1) begin
+        clear_flags_apart(expected, $countones(own & CLIP_FLAGS) > 1, $sformatf("after frame %0d", frame));
+        expected = 0;
+      end
+    end
+
+    // Control resets in the quiet frame after each partition has clipped once more, some cutting
+    // a write that clears flag 1 or 3, which that frame and the next do not set again
+    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
+    wait_frame(frames + PARTITIONS, 2 * board.latency_limit);
+    if (table_frame(stream_frame) != 4 || (frame_status[4] | frame_status[5]) & 32'h0000_A000)
+      fail("bench: the control resets are not in a frame that leaves flags 1 and 3 alone");
+    expected = CLIP_FLAGS | (1 << STATUS_CLIPPED);
+    reg_expect(REG_STATUS, expected, STICKY_BITS, "STATUS with every flag set in mid-traffic");
+    flags_across_control_reset(1, 1, expected);
+    flags_across_control_reset(3, 3, expected);
+    flags_across_control_reset(-1, 0, expected);
+    flags_across_control_reset(1, 6, expected);
+    $display("NOTE %0t STATUS %08h after the control resets in frame %0d", $realtime, expected, stream_frame);
+
+    // Core reset in a frame that clips everywhere, then an access in its first cycle
+    wait_frame(frames + PARTITIONS + 3, random_range(50, 600));
+    if (table_frame(stream_frame) != 7)
+      fail("bench: the core reset is not in the frame that clips everywhere");
+    reg_expect(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS, "every flag set before the core reset");
+    #(random_range(0, 39) + OFF_EDGE_NS);
+    pulse_reset(1, 0, RESET_NS);
+    host.launch_now(0, REG_STATUS, 0);
+    host.wait_done(data, ok);
+    if (!ok || data !== (1 << STATUS_STOPPED))
+      fail($sformatf("STATUS in the first cycle after a core reset: %08h, done %0d", data, ok));
+    check_reset_values("after a core reset with the flags set");
+
+    // Core reset with a clearing write in flight, once the first four frames have set every flag again
+    reg_write(REG_CFG, setup[SETUP_CFG]);
+    write_run(1);
+    wait_frame(5, 2 * board.latency_limit);
+    reg_expect(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS, "every flag set again after the core reset");
+    host.launch(1, REG_STATUS, (1 << STATUS_CLIPPED) | (1 << STATUS_CLIP_FLAG));
+    wait (reg_req);
+    #(random_range(0, 300) + OFF_EDGE_NS);
+    pulse_reset(1, 0, RESET_NS);
+    host.wait_done(data, ok);
+    if (!ok)
+      fail("STATUS write across a core reset did not complete");
+    reg_expect(REG_STATUS, 1 << STATUS_STOPPED, '1, "STATUS after a core reset cut a clearing write");
+    drain();
+
+    // Accesses timed against each flag as it sets, writes and then reads, with a restart between
+    // them so that no integration gets as far as cancelling
+    load_scene("clip_meeting");
+    program_scene();
+    write_run(1);
+    start_stream(sample_cycles, sample_cycles, BEATS - 1, -1);
+    wait_frame(stream_frame + 2, 0);
+    sweep_clip_flags(1);
+    wait_frame(stream_frame + 1, 100);
+    write_run(0);
+    write_run(1);
+    sweep_clip_flags(0);
     drain();
   endtask
 
@@ -1676,6 +1957,7 @@
       "overrun":      test_overrun();
       "weight_reset": test_weight_reset();
       "clipped":      test_clipped();
+      "clip_flags":   test_clip_flags();
       "coef_meeting": test_coef_meeting();
       default:        fail($sformatf("no run named %s", test_name));
     endcase
--- a/tb/unit/slc_top_units_tb.sv
+++ b/tb/unit/slc_top_units_tb.sv
@@ -205,8 +205,8 @@
     $display("ERROR [%0t] %s: %s", $time, phase, message);
   endtask
 
-  // ID carries the column count less one in its low byte
-  localparam logic [31:0] ID_VALUE = {24'h534C43, 8'(MAC_COLUMNS - 1)};
+  // ID carries revision 1 in bits 7:4 and the column count less one in bits 3:0
+  localparam logic [31:0] ID_VALUE = {24'h534C43, 4'd1, 4'(MAC_COLUMNS - 1)};
 
   // Addresses
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -965,7 +965,7 @@
     expect_read(ADDR_CTRL, '1, 32'd0, "CTRL after reset");
     expect_read(ADDR_CFG, '1, 32'd0, "CFG after reset");
     expect_read(ADDR_SOLVE, '1, 32'd1, "SOLVE after reset");
-    expect_read(ADDR_STATUS, 32'h0000_011F, 32'h0000_0100, "STATUS after reset");
+    expect_read(ADDR_STATUS, 32'h0000_F11F, 32'h0000_0100, "STATUS after reset");
     expect_read(ADDR_INTEGRATION, '1, 32'd0, "INTEGRATION after reset");
   endtask
 
@@ -1011,11 +1011,13 @@
     @(posedge clk);
     #(SKEW);
     saturated = 1'b0;
-    expect_read(ADDR_STATUS, 32'h0000_001F, 32'h0000_0016, "STATUS sticky bits");
+    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_4016, "STATUS sticky bits");
     reg_write(ADDR_STATUS, 32'h0000_0002);
-    expect_read(ADDR_STATUS, 32'h0000_001F, 32'h0000_0014, "STATUS after clearing SINGULAR");
+    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_4014, "STATUS after clearing SINGULAR");
     reg_write(ADDR_STATUS, 32'h0000_001F);
-    expect_read(ADDR_STATUS, 32'h0000_001F, 32'h0000_0000, "STATUS after clearing all");
+    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_4000, "STATUS after clearing the low bits");
+    reg_write(ADDR_STATUS, 32'h0000_F000);
+    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_0000, "STATUS after clearing all");
 
     // An event in the cycle of the clearing write is kept
     fork
@@ -1033,7 +1035,7 @@
         singular = 1'b0;
       end
     join
-    expect_read(ADDR_STATUS, 32'h0000_001F, 32'h0000_0002, "SINGULAR set in the cycle of its clear");
+    expect_read(ADDR_STATUS, 32'h0000_F01F, 32'h0000_0002, "SINGULAR set in the cycle of its clear");
     reg_write(ADDR_STATUS, 32'h0000_001F);
 
     // Live bits
