--- a/rtl/slc_reg_file.sv
+++ b/rtl/slc_reg_file.sv
@@ -50,8 +50,9 @@
   input  logic [PARTITIONS-1:0][31:0] mem_rdata
 );
 
-  // "SLC", then the MAC columns less one: 0x534C4301 at two columns
-  localparam logic [31:0] ID_VALUE = {24'h534C43, 8'(MAC_COLUMNS - 1)};
+  // "SLC", the revision, then the MAC columns less one: 0x534C4313 at four columns
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = {24'h534C43, REVISION, 4'(MAC_COLUMNS - 1)};
 
   localparam logic [2:0] ADDR_ID = 3'd0;
   localparam logic [2:0] ADDR_CTRL = 3'd1;
@@ -179,6 +180,19 @@
     end
   end
 
+  // Clip flag of each partition, set wins over a clear in the same cycle
+  logic [PARTITIONS-1:0] clip_flags;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_flags <= '0;
+    end else if (write_status) begin
+      clip_flags <= (clip_flags & ~access_wdata[15:12]) | clipped_captured;
+    end else begin
+      clip_flags <= clip_flags | clipped_captured;
+    end
+  end
+
   // Register read
   logic [31:0] register_value;
 
@@ -188,7 +202,7 @@
       case (index)
         ADDR_ID: register_value = ID_VALUE;
         ADDR_CTRL: register_value[0] = ctrl_run;
-        ADDR_STATUS: register_value = {22'd0, solving, status_stopped, 3'd0, sticky};
+        ADDR_STATUS: register_value = {16'd0, clip_flags, 2'd0, solving, status_stopped, 3'd0, sticky};
         ADDR_CFG: register_value = {12'd0, cfg_out_shift, 5'd0, cfg_coef_shift, 5'd0, cfg_beam_shift};
         ADDR_SOLVE: register_value = {8'd0, solve_floor};
         ADDR_SOLVE_CYCLES: register_value = solve_cycles;
