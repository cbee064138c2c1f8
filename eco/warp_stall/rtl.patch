diff -ru a/rtl/hsw_core_counters.sv b/rtl/hsw_core_counters.sv
--- a/rtl/hsw_core_counters.sv
+++ b/rtl/hsw_core_counters.sv
@@ -11,6 +11,8 @@
   input  logic hit_stalled,
   input  logic launch_valid,
   input  logic [1:0] launch_reason,
+  input  logic warp_out_valid,
+  input  logic warp_out_ready,
 
   // Window state
   input  logic [LIVE_COUNT_BITS-1:0] live_hits,
@@ -19,7 +21,7 @@
   input  logic config_valid,
 
   // Register values in address order from HIT_COUNT
-  output logic [(int'(ADDRESS_WINDOW_STATUS) - int'(ADDRESS_HIT_COUNT)) / 4 : 0][31:0] register_value
+  output logic [(int'(ADDRESS_WARP_STALL_CYCLES) - int'(ADDRESS_HIT_COUNT)) / 4 : 0][31:0] register_value
 );
 
   logic [30:0] transfer_count;
@@ -28,6 +30,8 @@
   logic [31:0] timeout_launches;
   logic [31:0] full_launches;
   logic [31:0] stall_cycles;
+  logic warp_stalled;
+  logic [31:0] warp_stall_cycles;
 
   // Count transfers, launches and stalls
   hsw_event_counter #(
@@ -84,6 +88,27 @@
     .count       (stall_cycles)
   );
 
+  // Register the warp port stall
+  // The event stage keeps the port's input delay off the counter, so the
+  // count lags the port by one cycle.
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      warp_stalled <= 1'b0;
+    end else begin
+      warp_stalled <= warp_out_valid && !warp_out_ready;
+    end
+  end
+
+  // Count warp port stall cycles
+  hsw_event_counter #(
+    .WIDTH (32)
+  ) u_warp_stall_counter (
+    .clock       (clock),
+    .reset_n     (reset_n),
+    .event_valid (warp_stalled),
+    .count       (warp_stall_cycles)
+  );
+
   // Assemble the register values
   // Double the transfer count, since every transfer carries two hits
   assign register_value[0] = {transfer_count, 1'b0};
@@ -93,5 +118,6 @@
   assign register_value[4] = full_launches;
   assign register_value[5] = stall_cycles;
   assign register_value[6] = {18'd0, config_valid, window_full, base_epoch, live_hits};
+  assign register_value[7] = warp_stall_cycles;
 
 endmodule
diff -ru a/rtl/hsw_pkg.sv b/rtl/hsw_pkg.sv
--- a/rtl/hsw_pkg.sv
+++ b/rtl/hsw_pkg.sv
@@ -58,9 +58,10 @@
   localparam logic [15:0] ADDRESS_FULL_LAUNCHES = 16'h0020;
   localparam logic [15:0] ADDRESS_STALL_CYCLES = 16'h0024;
   localparam logic [15:0] ADDRESS_WINDOW_STATUS = 16'h0028;
+  localparam logic [15:0] ADDRESS_WARP_STALL_CYCLES = 16'h002C;
 
   // Register reset values
-  localparam logic [31:0] ID_VALUE = 32'h4853_5701;
+  localparam logic [31:0] ID_VALUE = 32'h4853_5702;
   localparam logic [5:0] THRESHOLD_RESET = 6'd32;
   localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
 
diff -ru a/rtl/hsw_register_block.sv b/rtl/hsw_register_block.sv
--- a/rtl/hsw_register_block.sv
+++ b/rtl/hsw_register_block.sv
@@ -26,6 +26,8 @@
   input  logic [LIVE_COUNT_BITS-1:0] live_hits,
   input  logic [EPOCH_BITS-1:0] base_epoch,
   input  logic window_full,
+  input  logic warp_out_valid,
+  input  logic warp_out_ready,
 
   // Core copy of the configuration
   output logic [QUOTA_BITS-1:0] threshold,
@@ -33,7 +35,7 @@
   output logic config_valid
 );
 
-  localparam int CORE_REGISTERS = (int'(ADDRESS_WINDOW_STATUS) - int'(ADDRESS_HIT_COUNT)) / 4 + 1;
+  localparam int CORE_REGISTERS = (int'(ADDRESS_WARP_STALL_CYCLES) - int'(ADDRESS_HIT_COUNT)) / 4 + 1;
   localparam int SELECT_BITS = $clog2(CORE_REGISTERS);
 
   logic [13:0] word;
@@ -60,7 +62,7 @@
   assign is_threshold = word == ADDRESS_THRESHOLD[15:2];
   assign is_timeout = word == ADDRESS_TIMEOUT[15:2];
   assign is_status = word == ADDRESS_CONFIG_STATUS[15:2];
-  assign is_core = (word >= ADDRESS_HIT_COUNT[15:2]) && (word <= ADDRESS_WINDOW_STATUS[15:2]);
+  assign is_core = (word >= ADDRESS_HIT_COUNT[15:2]) && (word <= ADDRESS_WARP_STALL_CYCLES[15:2]);
   assign core_select = SELECT_BITS'(word - ADDRESS_HIT_COUNT[15:2]);
 
   // Split accesses by domain
@@ -162,6 +164,8 @@
     .live_hits      (live_hits),
     .base_epoch     (base_epoch),
     .window_full    (window_full),
+    .warp_out_valid (warp_out_valid),
+    .warp_out_ready (warp_out_ready),
     .config_valid   (config_valid),
     .register_value (register_value)
   );
diff -ru a/rtl/hsw_top.sv b/rtl/hsw_top.sv
--- a/rtl/hsw_top.sv
+++ b/rtl/hsw_top.sv
@@ -302,6 +302,8 @@
     .live_hits     (live_hits),
     .base_epoch    (base_epoch),
     .window_full   (window_full),
+    .warp_out_valid (warp_out_valid),
+    .warp_out_ready (warp_out_ready),
     .threshold     (threshold),
     .timeout       (timeout),
     .config_valid  (config_valid)
