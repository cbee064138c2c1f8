--- a/checks/fourstate/fourstate.py
+++ b/checks/fourstate/fourstate.py
@@ -9,14 +9,18 @@
 import subprocess
 import sys
 
-ROOT = pathlib.Path(__file__).resolve().parents[2]
-BENCH = ROOT / "checks" / "fourstate" / "hsw_fourstate_tb.sv"
+# Run from the project root. The bench and the macro models are taken from
+# the tree that holds this script, so that a patched copy under the build
+# folder runs its own bench.
+ROOT = pathlib.Path.cwd()
+COPY = pathlib.Path(__file__).resolve().parents[2]
+BENCH = COPY / "checks" / "fourstate" / "hsw_fourstate_tb.sv"
 MACRO_MODELS = ["fakeram_32x46.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v"]
 
 # Simulate the clock gates with this check's own model, which passes no edge
 # while its enable is unknown. The model in tb/macros lets such an edge
 # through and clears a register that silicon can leave at its power-up value.
-CLOCK_GATE_MODEL = ROOT / "checks" / "fourstate" / "ICGx1_ASAP7_75t_L.v"
+CLOCK_GATE_MODEL = COPY / "checks" / "fourstate" / "ICGx1_ASAP7_75t_L.v"
 
 COMPILE_SECONDS = 300
 RUN_SECONDS = 900
@@ -61,7 +65,7 @@
         fail(f"--replace {entry}: {original} is not an RTL file of {options.design}")
     sources[sources.index(target)] = pathlib.Path(replacement).resolve()
     progress(f"simulating {replacement} in place of {original}")
-sources += [ROOT / "tb" / "macros" / name for name in MACRO_MODELS]
+sources += [COPY / "tb" / "macros" / name for name in MACRO_MODELS]
 sources.append(CLOCK_GATE_MODEL)
 sources.append(BENCH)
 missing = [str(path) for path in sources if not path.is_file()]
--- a/checks/fourstate/hsw_fourstate_tb.sv
+++ b/checks/fourstate/hsw_fourstate_tb.sv
@@ -8,7 +8,7 @@
   localparam int CORE_RESET_CYCLES = 64;
   localparam int REG_RESET_CYCLES = 8;
   localparam int WARP_HITS = 32;
-  localparam logic [31:0] ID_VALUE = 32'h4853_5701;
+  localparam logic [31:0] ID_VALUE = 32'h4853_5702;
 
   // Edges from a reset pin falling to the control outputs holding their
   // reset values: four through the reset synchronizer, one into the output
@@ -19,6 +19,7 @@
   // Bench lengths in core cycles
   localparam int IDLE_CYCLES = 300;
   localparam int WARP_WAIT_CYCLES = 2000;
+  localparam int STALL_CYCLES = 20;
   localparam int REPORT_LIMIT = 20;
 
   // Register addresses
@@ -26,6 +27,7 @@
   localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0004;
   localparam logic [15:0] ADDRESS_HIT_COUNT = 16'h0010;
   localparam logic [15:0] ADDRESS_WARP_COUNT = 16'h0014;
+  localparam logic [15:0] ADDRESS_WARP_STALL_CYCLES = 16'h002C;
 
   // Header fields: the lane valid mask and last-row flag under test, and the hit count
   localparam int HEADER_VALID_MSB = 29;
@@ -176,11 +178,15 @@
   int rows_accepted = 0;
   int warps_accepted = 0;
   int hits_out = 0;
+  int warp_stalls = 0;
 
   always @(posedge core_clk) begin
     if (hit_in_valid && hit_in_ready === 1'b1) begin
       pairs_accepted <= pairs_accepted + 1;
     end
+    if (warp_out_valid === 1'b1 && !warp_out_ready) begin
+      warp_stalls <= warp_stalls + 1;
+    end
     if (warp_out_valid === 1'b1 && warp_out_ready) begin
       rows_accepted <= rows_accepted + 1;
       if (warp_out_header[HEADER_LAST_BIT] === 1'b1) begin
@@ -280,6 +286,7 @@
     // Register reads on both sides of the crossing
     expect_register(ADDRESS_ID, ID_VALUE);
     expect_register(ADDRESS_HIT_COUNT, 32'd0);
+    expect_register(ADDRESS_WARP_STALL_CYCLES, 32'd0);
 
     // One warp at the reset threshold
     send_pairs(WARP_HITS / 2, 16'h0123);
@@ -300,6 +307,16 @@
     warp_out_ready <= 1'b1;
     wait_hits(WARP_HITS + 16, "threshold 4 with the port stalling");
 
+    // One warp held at a stalled port, then the stall count
+    warp_out_ready <= 1'b0;
+    send_pairs(2, 16'h0280);
+    wait (warp_out_valid === 1'b1);
+    wait_core(STALL_CYCLES);
+    warp_out_ready <= 1'b1;
+    wait_hits(WARP_HITS + 20, "one warp at a stalled port");
+    $display("fourstate: %0d stalled cycles at the warp port", warp_stalls);
+    expect_register(ADDRESS_WARP_STALL_CYCLES, 32'(warp_stalls));
+
     // Core reset alone in mid-traffic
     fork
       send_pairs(6, 16'h0300);
@@ -315,6 +332,7 @@
     hits_before = hits_out;
     send_pairs(WARP_HITS / 2, 16'h0400);
     wait_hits(hits_before + WARP_HITS, "after the core reset");
+    expect_register(ADDRESS_WARP_STALL_CYCLES, 32'd0);
 
     // Register reset alone, then a read in the first cycles after it
     $display("fourstate: register reset alone for %0d cycles", REG_RESET_CYCLES);
