--- a/tb/hsw_top_tb.sv
+++ b/tb/hsw_top_tb.sv
@@ -25,8 +25,10 @@
   localparam logic [15:0] ADDRESS_FULL_LAUNCHES = 16'h0020;
   localparam logic [15:0] ADDRESS_STALL_CYCLES = 16'h0024;
   localparam logic [15:0] ADDRESS_WINDOW_STATUS = 16'h0028;
+  localparam logic [15:0] ADDRESS_WARP_STALL_CYCLES = 16'h002C;
 
   // Specification figures
+  localparam logic [31:0] ID_VALUE = 32'h4853_5702;
   localparam int WARP_HITS = 32;
   localparam int WARP_SLOTS = 8;
   localparam int WINDOW_HITS = 256;
@@ -37,6 +39,12 @@
   localparam int REG_RESET_MINIMUM = 8;
   localparam int READY_AFTER_RESET = 8;
 
+  // Earliest core cycle, counted from a core reset's release, at which the
+  // register domain can see the core active: five edges until the
+  // synchronized reset rises, one into the core-active register, and two
+  // register edges, five core cycles, through its synchronizer
+  localparam int CORE_SEEN_ACTIVE = 11;
+
   // Margins of the port-level checks, in core cycles. A hit accepted while fewer than
   // FAR_FROM_FULL hits are in the block reaches the final tournament within SURE_DELAY.
   // A warp's first row leaves at least LAUNCH_TO_ROW cycles after its launch, and a new
@@ -199,6 +207,11 @@
   int stall_low_model;
   int stall_high_model;
 
+  // Warp port stalls up to this edge, and the count that WARP_STALL_CYCLES
+  // holds after it, one stall behind because of the counter's event stage
+  int warp_stall_model;
+  int warp_stall_counted;
+
   // Configuration that may be in force in the core
   int config_start [$];
   int config_threshold [$];
@@ -575,6 +588,8 @@
     hit_count_model = 0;
     stall_low_model = 0;
     stall_high_model = 0;
+    warp_stall_model = 0;
+    warp_stall_counted = 0;
     warps_started_model = 0;
     warps_done_model = 0;
     for (int r = 0; r < 4; r++) begin
@@ -636,6 +651,8 @@
       if (!warp_out_valid) fail("warp_out_valid fell before the row was accepted");
       else if (warp_out_header != held_header || warp_out_data != held_data) fail("warp row changed before it was accepted");
     end
+    warp_stall_counted = warp_stall_model;
+    if (warp_out_valid && !warp_out_ready) warp_stall_model++;
     if (warp_out_valid && warp_out_ready) take_row(warp_out_header, warp_out_data);
     output_held = warp_out_valid && !warp_out_ready;
     held_header = warp_out_header;
@@ -661,6 +678,7 @@
     case (address & 16'hFFFC)
       ADDRESS_HIT_COUNT: return (upper || !core_reset_low) ? hit_count_model : 0;
       ADDRESS_STALL_CYCLES: return upper ? stall_high_model : (core_reset_low ? 0 : stall_low_model);
+      ADDRESS_WARP_STALL_CYCLES: return upper ? warp_stall_model : (core_reset_low ? 0 : warp_stall_counted);
       ADDRESS_WARP_COUNT: return upper ? warps_done_model + WARP_SLOTS : (core_reset_low ? 0 : warps_started_model);
       ADDRESS_THRESHOLD_LAUNCHES: return upper ? done_by_reason_model[0] + WARP_SLOTS : (core_reset_low ? 0 : started_by_reason_model[0]);
       ADDRESS_TIMEOUT_LAUNCHES: return upper ? done_by_reason_model[1] + WARP_SLOTS : (core_reset_low ? 0 : started_by_reason_model[1]);
@@ -834,7 +852,7 @@
   //--------------------------------------------------------------------------
 
   function automatic bit core_register(logic [15:0] address);
-    return (address & 16'hFFFC) >= ADDRESS_HIT_COUNT && (address & 16'hFFFC) <= ADDRESS_WINDOW_STATUS;
+    return (address & 16'hFFFC) >= ADDRESS_HIT_COUNT && (address & 16'hFFFC) <= ADDRESS_WARP_STALL_CYCLES;
   endfunction
 
   function automatic bit reg_register(logic [15:0] address);
@@ -911,8 +929,9 @@
     if (request_write && response_data != 0) fail($sformatf("reg_rdata %h on a write acknowledge", response_data));
     if (reg_register(request_address) && waited > 4 + max_of(0, reg_rise_cycle + 5 - request_reg_cycle))
       fail($sformatf("register %h answered after %0d register cycles", request_address, waited));
-    if (core_register(request_address) && !request_write && core_reset_low && $realtime - core_fall_time > 40ns)
-      fail($sformatf("core register %h read acknowledged while the core is in reset", request_address));
+    if (core_register(request_address) && core_reset_low && $realtime - core_fall_time > 40ns)
+      fail($sformatf("core register %h %s acknowledged while the core is in reset", request_address,
+                     request_write ? "write" : "read"));
     if (counter_read && (longint'(response_data) < counter_low || longint'(response_data) > counter_high))
       fail($sformatf("counter %h reads %0d, outside %0d..%0d", request_address, response_data, counter_low, counter_high));
     if (request_write && (request_address & 16'hFFFC) == ADDRESS_THRESHOLD) begin
@@ -1119,6 +1138,23 @@
     expect_active = 1'b0;
   endtask
 
+  // Find the case files of the tree that holds this bench
+  // The runs start in the project root, but a patched copy of the bench under
+  // the build folder must read the patched copy of the cases beside it.
+  function automatic string case_folder();
+    string bench_path;
+    string bench_name;
+    int root_length;
+    bench_path = `__FILE__;
+    bench_name = "tb/hsw_top_tb.sv";
+    root_length = bench_path.len() - bench_name.len();
+    if (root_length < 0 || bench_path.substr(root_length, bench_path.len() - 1) != bench_name) begin
+      fail($sformatf("bench path %s does not end in %s", bench_path, bench_name));
+      return "tests/cases/";
+    end
+    return {bench_path.substr(0, root_length - 1), "tests/cases/"};
+  endfunction
+
   // Load a batch from a generated case file, then release it and compare warp by warp
   task automatic run_case(string name);
     logic [31:0] hits_words [CASE_WORDS];
@@ -1130,8 +1166,8 @@
       hits_words[i] = '0;
       warp_words[i] = '0;
     end
-    $readmemh({"tests/cases/", name, "_hits.hex"}, hits_words);
-    $readmemh({"tests/cases/", name, "_warps.hex"}, warp_words);
+    $readmemh({case_folder(), name, "_hits.hex"}, hits_words);
+    $readmemh({case_folder(), name, "_warps.hex"}, warp_words);
     transfers = int'(hits_words[0]);
     total = int'(warp_words[0]);
     if (transfers == 0 || total == 0) begin
@@ -1168,7 +1204,9 @@
     register_read(ADDRESS_STALL_CYCLES, data);
     if (int'(data) < stall_low_model || int'(data) > stall_high_model)
       fail($sformatf("%s: STALL_CYCLES %0d, bench counts %0d..%0d", what, data, stall_low_model, stall_high_model));
-    progress($sformatf("%s: counters agree (%0d hits, %0d warps, %0d stall cycles)", what, hit_count_model, warps_done_model, data));
+    expect_register(ADDRESS_WARP_STALL_CYCLES, warp_stall_model, 32'hFFFF_FFFF, what);
+    progress($sformatf("%s: counters agree (%0d hits, %0d warps, %0d stall cycles, %0d warp stall cycles)", what,
+                       hit_count_model, warps_done_model, data, warp_stall_model));
   endtask
 
   //--------------------------------------------------------------------------
@@ -2014,7 +2052,7 @@
       wait_reg_cycles(offset);
       pulse_reg_reset(REG_RESET_MINIMUM);
       wait (read_done);
-      expect_register(ADDRESS_ID, 32'h4853_5701, 32'hFFFF_FFFF, "identification after register reset");
+      expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "identification after register reset");
       register_read(ADDRESS_HIT_COUNT, data);
     end
     drain();
@@ -2036,10 +2074,10 @@
     int first;
 
     for (int i = 0; i < CASE_WORDS; i++) words[i] = '0;
-    $readmemh("tests/cases/registers.hex", words);
+    $readmemh({case_folder(), "registers.hex"}, words);
     count = int'(words[0]);
     if (count == 0) fail("register list is missing or empty");
-    progress($sformatf("%0d addresses from the register list", count));
+    progress($sformatf("%0d addresses from %sregisters.hex", count, case_folder()));
 
     // Reset values
     wait_config_landed();
@@ -2074,14 +2112,14 @@
     expect_register(ADDRESS_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, "timeout after writes elsewhere");
 
     // The two low address bits are ignored
-    for (int low = 1; low < 4; low++) expect_register(16'(low), 32'h4853_5701, 32'hFFFF_FFFF, "identification at an unaligned address");
+    for (int low = 1; low < 4; low++) expect_register(16'(low), ID_VALUE, 32'hFFFF_FFFF, "identification at an unaligned address");
     register_write(ADDRESS_THRESHOLD | 16'h3, 7);
     expect_register(ADDRESS_THRESHOLD | 16'h2, 7, 32'hFFFF_FFFF, "threshold written at an unaligned address");
 
     // Back-to-back accesses, each raised in the cycle after the previous acknowledge
     progress("back-to-back accesses");
     register_access(1'b0, ADDRESS_ID, 32'h0, data, acknowledged, 1'b1);
-    if (data != 32'h4853_5701) fail($sformatf("back-to-back identification %h", data));
+    if (data != ID_VALUE) fail($sformatf("back-to-back identification %h", data));
     register_access(1'b1, ADDRESS_THRESHOLD, 32'd9, data, acknowledged, 1'b1);
     register_access(1'b0, ADDRESS_THRESHOLD, 32'h0, data, acknowledged, 1'b1);
     if (data != 9) fail($sformatf("back-to-back threshold %0d", data));
@@ -2135,6 +2173,261 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Warp port stall counter
+  //--------------------------------------------------------------------------
+
+  // Resume a quarter cycle after a core edge, once the monitor has sampled it
+  task automatic after_core_edge();
+    @(posedge core_clk);
+    #(core_half_ns * 0.5 * 1ns);
+  endtask
+
+  // Wait until the warp port has been stalled for a number of edges
+  task automatic wait_warp_stalls(int count, string what);
+    int first;
+    int start;
+    first = warp_stall_model;
+    start = cycle;
+    while (warp_stall_model - first < count) begin
+      after_core_edge();
+      if (cycle - start > 2000) begin
+        fail($sformatf("%s: only %0d of %0d stalled edges after %0d cycles", what, warp_stall_model - first, count, cycle - start));
+        return;
+      end
+    end
+  endtask
+
+  // Refuse a warp row at exactly the given number of edges, then take it
+  // The ready set a quarter cycle after the last refusing edge reaches the
+  // port at the falling edge before the next one.
+  task automatic stall_warp_row(int length, string what);
+    int first;
+    first = warp_stall_model;
+    ready_percent = 0;
+    wait_warp_stalls(1, what);
+    for (int edges = 1; edges < length; edges++) after_core_edge();
+    ready_percent = 100;
+    next_warp_ready = 1'b1;
+    after_core_edge();
+    if (warp_stall_model - first != length)
+      fail($sformatf("%s: the bench counts %0d stalled edges in a stall of %0d", what, warp_stall_model - first, length));
+  endtask
+
+  // Compare WARP_STALL_CYCLES with the bench's count while the port is not stalled
+  task automatic check_warp_stalls(int expected, string what);
+    logic [31:0] data;
+    if (warp_stall_model != expected) fail($sformatf("%s: the bench counts %0d stalled edges, %0d expected", what, warp_stall_model, expected));
+    register_read(ADDRESS_WARP_STALL_CYCLES, data);
+    if (int'(data) != expected) fail($sformatf("%s: WARP_STALL_CYCLES %0d, bench counts %0d", what, data, expected));
+    else progress($sformatf("%s: WARP_STALL_CYCLES %0d as counted", what, data));
+  endtask
+
+  // Read WARP_STALL_CYCLES and compare it with the bench's count at the edge that loads the snapshot
+  // The bench may not reach inside the design, so it finds that edge from the
+  // port. On an idle channel the request rises at the first reg_clk edge that
+  // sees reg_req, crosses the two flops of its synchronizer at the next two
+  // core edges and loads the snapshot at the third, which therefore holds the
+  // counter as it stood after the second. The register edges come 0.3 ns
+  // after a core edge, so the order of the two clocks is never in doubt.
+  task automatic read_warp_stalls_at_snapshot(string what);
+    int request_cycle;
+    int counted;
+    int with_last_edge;
+
+    // Let the previous access's acknowledge fall on both sides
+    wait_reg_cycles(4);
+
+    // Start the read and note the core cycle of its request edge
+    read_done = 1'b0;
+    fork
+      begin
+        register_read(ADDRESS_WARP_STALL_CYCLES, read_result);
+        read_done = 1'b1;
+      end
+    join_none
+    @(posedge reg_req);
+    @(posedge reg_clk);
+    request_cycle = cycle;
+
+    // Take the bench's counts after the second core edge
+    after_core_edge();
+    after_core_edge();
+    counted = warp_stall_counted;
+    with_last_edge = warp_stall_model;
+
+    // Compare the value that the read returns
+    wait (read_done);
+    if (int'(read_result) != counted)
+      fail($sformatf("%s: WARP_STALL_CYCLES %0d from the snapshot of cycle %0d, bench counts %0d, or %0d with that edge's stall",
+                     what, read_result, request_cycle + 3, counted, with_last_edge));
+    else
+      progress($sformatf("%s: WARP_STALL_CYCLES %0d from the snapshot of cycle %0d, %0d stalled edges up to it",
+                         what, read_result, request_cycle + 3, with_last_edge));
+  endtask
+
+  task automatic test_warp_stall();
+    logic [31:0] data;
+    logic [15:0] write_address [2];
+    int lengths [7];
+    int ready_choice [4];
+    int known;
+    int value;
+    int previous;
+    int rise_cycle;
+    lengths = '{1, 2, 3, 5, 16, 63, 300};
+    ready_choice = '{10, 50, 90, 0};
+    write_address = '{ADDRESS_STALL_CYCLES, ADDRESS_WARP_STALL_CYCLES};
+
+    // Identification and power-on value
+    progress("identification and WARP_STALL_CYCLES after power-on");
+    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "identification");
+    check_warp_stalls(0, "after power-on");
+
+    // Single-hit warps, each refused for a known number of cycles
+    progress("single-hit warps stalled for known numbers of cycles");
+    configure(1, 65535);
+    known = 0;
+    foreach (lengths[i]) begin
+      ready_percent = 0;
+      value = $urandom_range(0, 4000);
+      void'(send_pair(key_of(stream_epoch, value), key_of(stream_epoch, value + 1)));
+      stall_warp_row(lengths[i], $sformatf("stall of %0d cycles", lengths[i]));
+      known += lengths[i];
+      wait_outstanding(0, 1000);
+      check_warp_stalls(known, $sformatf("after a stall of %0d cycles", lengths[i]));
+    end
+
+    // Rows of full and partial warps against random ready
+    progress("random traffic against a random warp_out_ready");
+    configure(8, 100);
+    set_generator(1'b0, 1, 32, 3, 2, 64);
+    intake_percent = 100;
+    generator_on = 1'b1;
+    foreach (ready_choice[phase]) begin
+      ready_percent = ready_choice[phase];
+      wait_cycles(400);
+      register_read(ADDRESS_WARP_STALL_CYCLES, data);
+      progress($sformatf("ready %0d%%: WARP_STALL_CYCLES %0d, bench counts %0d", ready_percent, data, warp_stall_model));
+    end
+    drain();
+    check_warp_stalls(warp_stall_model, "after random traffic");
+
+    // Core reset alone in the middle of a stall, then a read in the first cycle after it
+    progress("core reset alone in the middle of a stall");
+    configure(1, 65535);
+    ready_percent = 0;
+    value = $urandom_range(0, 4000);
+    void'(send_pair(key_of(stream_epoch, value), key_of(stream_epoch, value + 1)));
+    previous = warp_stall_model;
+    wait_warp_stalls(40, "stall before the core reset");
+    register_read(ADDRESS_WARP_STALL_CYCLES, data);
+    if (int'(data) <= previous) fail($sformatf("WARP_STALL_CYCLES %0d during a stall, %0d before it", data, previous));
+    pulse_core_reset(CORE_RESET_MINIMUM);
+    register_read(ADDRESS_WARP_STALL_CYCLES, data);
+    if (data != 0) fail($sformatf("WARP_STALL_CYCLES %0d in the first read after a core reset", data));
+    restart_stream(0);
+    ready_percent = 100;
+    wait_cycles(100);
+    check_warp_stalls(0, "after the core reset");
+
+    // Writes to core counters during a core reset, acknowledged only once the
+    // register domain sees the core active again (finding F4)
+    foreach (write_address[k]) begin
+      progress($sformatf("write of %h during a core reset", write_address[k]));
+      assert_core_reset();
+      wait_cycles(50);
+      write_done = 1'b0;
+      fork
+        begin
+          register_write(write_address[k], 32'hFFFF_FFFF);
+          read_ack_cycle = cycle;
+          write_done = 1'b1;
+        end
+      join_none
+      wait_cycles(CORE_RESET_MINIMUM);
+      release_core_reset();
+      rise_cycle = core_rise_cycle;
+      wait (write_done);
+      if (read_ack_cycle < rise_cycle)
+        fail($sformatf("write of %h acknowledged during the core reset", write_address[k]));
+      else if (read_ack_cycle - rise_cycle < CORE_SEEN_ACTIVE)
+        fail($sformatf("write of %h acknowledged %0d cycles after the core reset, before the core can be seen active",
+                       write_address[k], read_ack_cycle - rise_cycle));
+      else
+        progress($sformatf("write of %h acknowledged %0d cycles after the core reset", write_address[k], read_ack_cycle - rise_cycle));
+      restart_stream(0);
+      expect_register(write_address[k], 0, 32'hFFFF_FFFF, "read-only counter written during a core reset");
+    end
+
+    // Register reset alone in the middle of a stall, then reads in the first cycle after it
+    progress("register reset alone in the middle of a stall");
+    configure(1, 65535);
+    ready_percent = 0;
+    value = $urandom_range(0, 4000);
+    void'(send_pair(key_of(stream_epoch, value), key_of(stream_epoch, value + 1)));
+    wait_warp_stalls(30, "stall before the register reset");
+    previous = warp_stall_counted;
+    pulse_reg_reset(REG_RESET_MINIMUM);
+    register_read(ADDRESS_WARP_STALL_CYCLES, data);
+    if (int'(data) < previous) fail($sformatf("WARP_STALL_CYCLES %0d after a register reset, %0d before it", data, previous));
+    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "identification after register reset");
+    ready_percent = 100;
+    wait_outstanding(0, 1000);
+    check_warp_stalls(warp_stall_model, "after the register reset");
+
+    // Read during the stall of a single row
+    progress("reads during a stall, compared at the edge of each snapshot");
+    configure(1, 65535);
+    ready_percent = 0;
+    value = $urandom_range(0, 4000);
+    void'(send_pair(key_of(stream_epoch, value), key_of(stream_epoch, value + 1)));
+    wait_warp_stalls(1, "stall before the first read");
+    for (int i = 0; i < 4; i++) read_warp_stalls_at_snapshot($sformatf("read %0d during a stall", i));
+    ready_percent = 100;
+    wait_outstanding(0, 1000);
+
+    // Read against random traffic and a random warp_out_ready
+    progress("reads against a random warp_out_ready, compared at the edge of each snapshot");
+    configure(8, 100);
+    set_generator(1'b0, 1, 32, 3, 2, 64);
+    intake_percent = 100;
+    ready_percent = 30;
+    generator_on = 1'b1;
+    for (int i = 0; i < 6; i++) read_warp_stalls_at_snapshot($sformatf("read %0d at ready 30%%", i));
+    drain();
+    check_warp_stalls(warp_stall_model, "after the reads during stalls");
+
+    // Stall up to the carry into the upper half, and read on both sides of it
+    // The counter cannot be preloaded from the ports, so a row is refused for
+    // every cycle up to the carry, which takes most of this run's time.
+    progress("carry of WARP_STALL_CYCLES into bit 16");
+    configure(1, 65535);
+    known = warp_stall_model;
+    value = $urandom_range(0, 4000);
+    void'(send_pair(key_of(stream_epoch, value), key_of(stream_epoch, value + 1)));
+    stall_warp_row(32'hFFFF - known, $sformatf("stall of %0d cycles up to 0xFFFF", 32'hFFFF - known));
+    wait_outstanding(0, 1000);
+    check_warp_stalls(32'hFFFF, "low half full");
+    value = $urandom_range(0, 4000);
+    void'(send_pair(key_of(stream_epoch, value), key_of(stream_epoch, value + 1)));
+    stall_warp_row(1, "stall of 1 cycle onto the carry");
+    wait_outstanding(0, 1000);
+    check_warp_stalls(32'h1_0000, "after the carry");
+
+    // Read during a stall above the carry
+    value = $urandom_range(0, 4000);
+    void'(send_pair(key_of(stream_epoch, value), key_of(stream_epoch, value + 1)));
+    ready_percent = 0;
+    wait_warp_stalls(1, "stall above the carry");
+    for (int i = 0; i < 3; i++) read_warp_stalls_at_snapshot($sformatf("read %0d above the carry", i));
+    ready_percent = 100;
+    wait_outstanding(0, 1000);
+    check_warp_stalls(warp_stall_model, "after the stall above the carry");
+    drain();
+    check_counters_exact("warp stall");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Test processes, one for each test so that each compiles on its own
   //--------------------------------------------------------------------------
 
@@ -2148,6 +2441,7 @@
   initial begin wait (test_started); if (test_name == "reg_reset") begin test_reg_reset(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "reset_sweep") begin test_reset_sweep(); test_finished = 1'b1; end end
   initial begin wait (test_started); if (test_name == "registers") begin test_registers(); test_finished = 1'b1; end end
+  initial begin wait (test_started); if (test_name == "warp_stall") begin test_warp_stall(); test_finished = 1'b1; end end
 
   //--------------------------------------------------------------------------
   // Main sequence
@@ -2196,6 +2490,8 @@
     hit_count_model = 0;
     stall_low_model = 0;
     stall_high_model = 0;
+    warp_stall_model = 0;
+    warp_stall_counted = 0;
     threshold_model = THRESHOLD_RESET;
     timeout_model = TIMEOUT_RESET;
     config_start.push_back(0);
@@ -2239,7 +2535,7 @@
 
     test_started = 1'b1;
     if (!(test_name inside {"workload", "latency", "backpressure", "threshold", "epochs", "ordered",
-                            "core_reset", "reg_reset", "reset_sweep", "registers"}))
+                            "core_reset", "reg_reset", "reset_sweep", "registers", "warp_stall"}))
       fail($sformatf("unknown test %s", test_name));
     else
       wait (test_finished);
