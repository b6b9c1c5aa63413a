--- a/tb/merino_tb_pkg.sv
+++ b/tb/merino_tb_pkg.sv
@@ -53,6 +53,7 @@
   localparam logic [31:0] CTRL_BITS = 32'h0000_0033;
   localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
   localparam logic [31:0] CTRL_CASC_EN = 32'h0000_0002;
+  localparam logic [3:0] STATUS_REV = 4'd1;
 
   localparam int FLAG_COLLISION = 0;
   localparam int FLAG_RESTART = 1;
@@ -154,6 +155,12 @@
   } level_change_t;
 
   typedef struct packed {
+    longint setup_ps;
+    logic enabled;
+    int watch;
+  } status_read_t;
+
+  typedef struct packed {
     logic valid;
     logic first;
     logic [1:0] tag;
--- a/tb/merino_mac_tb.sv
+++ b/tb/merino_mac_tb.sv
@@ -182,6 +182,11 @@
   level_change_t reset_levels [$];
   level_change_t loading_levels [$];
 
+  // STATUS.ENABLED as read, judged at the end of the run, and the open watch
+  status_read_t status_reads [$];
+  int watch_count;
+  int watch_open;
+
   // workload window
   longint window_first;
   longint window_last;
@@ -1627,8 +1632,11 @@
     to_ps = setup_ps + apb_period_ps;
     core_reset = level_expected(1'b0, from_ps, to_ps);
     loading = level_expected(1'b1, from_ps, to_ps);
-    if (slave_error !== 1'b0 || read_data[31:2] !== '0)
+    if (read_data[7:4] !== STATUS_REV)
+      fail($sformatf("STATUS.REV is %0d, expected %0d", read_data[7:4], STATUS_REV));
+    if (slave_error !== 1'b0 || read_data[31:8] !== '0 || read_data[3] !== 1'b0)
       fail($sformatf("STATUS read %08h error %b", read_data, slave_error));
+    status_reads.push_back('{setup_ps: setup_ps, enabled: read_data[2], watch: watch_open});
     if (settled && (core_reset < 0 || loading < 0))
       fail("bench: STATUS is read while it may change");
     if (core_reset >= 0 && read_data[0] !== 1'(core_reset))
@@ -1637,6 +1645,124 @@
       fail($sformatf("STATUS.LOADING is %b, expected %0d", read_data[1], loading));
   endtask
 
+  // ENABLED for a read that starts at read_ps: 1 or 0, or -1 where a change
+  // of the core's copy may meet the synchronizer's first edge. A change
+  // reaches the read that starts at the third apb_pclk edge after it, and a
+  // core reset clears the copy at the third edge that samples rst_n low
+  function automatic int enabled_expected(input longint read_ps);
+    longint sample_ps;
+    int change_index;
+    int reset_index;
+    longint low;
+    longint high;
+    logic value;
+    logic level;
+
+    sample_ps = read_ps - 2 * apb_period_ps;
+    change_index = 0;
+    reset_index = 0;
+    level = 1'b0;
+    forever begin
+      if (reset_index < core_resets.size() && (change_index >= changes.size()
+          || core_resets[reset_index].asserted + 2 <= changes[change_index].low)) begin
+        low = core_resets[reset_index].asserted + 2;
+        high = low;
+        value = 1'b0;
+        reset_index++;
+      end else if (change_index < changes.size()) begin
+        low = changes[change_index].low;
+        high = changes[change_index].high;
+        value = (changes[change_index].value & CTRL_ENABLE) != 0;
+        change_index++;
+      end else begin
+        break;
+      end
+      if (edge_ps(low) > sample_ps)
+        break;
+      if (edge_ps(high) < sample_ps)
+        level = value;
+      else if (value != level)
+        return -1;
+    end
+    return int'(level);
+  endfunction
+
+  function automatic logic enabled_settled(input longint read_ps);
+    longint last;
+
+    last = 0;
+    foreach (changes[index]) begin
+      if (changes[index].high > last)
+        last = changes[index].high;
+    end
+    foreach (core_resets[index]) begin
+      if (core_resets[index].asserted + 2 > last)
+        last = core_resets[index].asserted + 2;
+    end
+    return edge_ps(last) < read_ps - 2 * apb_period_ps;
+  endfunction
+
+  task automatic begin_watch();
+    watch_count++;
+    watch_open = watch_count;
+  endtask
+
+  // STATUS read in turn until ENABLED must show every change so far, for at
+  // least the given number of edges
+  task automatic watch_enabled(input int edges = 0);
+    longint start;
+    int reads;
+
+    start = edge_count;
+    if (watch_open == 0)
+      begin_watch();
+    reads = 0;
+    do begin
+      check_status(1'b0);
+      reads++;
+    end while (!enabled_settled(status_reads[status_reads.size() - 1].setup_ps) && reads < 12);
+    if (reads >= 12)
+      fail("bench: ENABLED is not settled after twelve STATUS reads");
+    watch_open = 0;
+    wait_until_edge(start + edges);
+  endtask
+
+  // every read against the changes as the cascade narrowed them, and each
+  // watch from a read of the old value to one of the new
+  function automatic void check_enabled_reads();
+    int expected;
+    int judged;
+    int first_expected [int];
+    int last_expected [int];
+    int watch;
+
+    judged = 0;
+    foreach (status_reads[index]) begin
+      expected = enabled_expected(status_reads[index].setup_ps);
+      if (trace)
+        $display("trace: STATUS read at %0d ps shows ENABLED %b, expected %0d, watch %0d",
+                 status_reads[index].setup_ps, status_reads[index].enabled, expected, status_reads[index].watch);
+      if (expected >= 0) begin
+        judged++;
+        if (status_reads[index].enabled !== 1'(expected))
+          fail($sformatf("STATUS.ENABLED in the read that starts at %0d ps is %b, expected %0d",
+                         status_reads[index].setup_ps, status_reads[index].enabled, expected));
+      end
+      watch = status_reads[index].watch;
+      if (watch > 0) begin
+        if (!first_expected.exists(watch))
+          first_expected[watch] = expected;
+        last_expected[watch] = expected;
+      end
+    end
+    for (watch = 1; watch <= watch_count; watch++) begin
+      if (!first_expected.exists(watch) || first_expected[watch] < 0 || last_expected[watch] < 0
+          || first_expected[watch] == last_expected[watch])
+        fail($sformatf("bench: watch %0d of STATUS.ENABLED does not span a change of the copy", watch));
+    end
+    $display("ENABLED judged in %0d of %0d STATUS reads", judged, status_reads.size());
+  endfunction
+
   // resets
 
   task automatic assert_core_reset();
@@ -2059,6 +2185,10 @@
     expect_write(12'hFFC, 32'h0, 1'b1);
     expect_read(ADDR_CTRL, 32'h33, 1'b0);
     expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
+    check_status(1'b0);
+    expect_write(ADDR_STATUS, 32'h0, 1'b0);
+    check_status(1'b0);
+    expect_read(ADDR_CTRL, 32'h33, 1'b0);
     expect_write(ADDR_ID, 32'h0, 1'b0);
     expect_read(ADDR_ID, ID_VALUE, 1'b0);
     expect_write(ADDR_ERROR, 32'h0, 1'b0);
@@ -2077,9 +2207,9 @@
     write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h20);
     wait_edges(60);
     write_ctrl(CTRL_CASC_EN | 32'h20);
-    wait_edges(60);
+    watch_enabled(60);
     write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h30);
-    wait_edges(60);
+    watch_enabled(60);
     write_ctrl(CTRL_ENABLE | 32'h00);
     wait_edges(60);
 
@@ -2132,18 +2262,21 @@
     check_error_flags();
 
     // reset in mid-traffic and mid-load, with CTRL written during it
+    begin_watch();
+    check_status(1'b0);
     assert_core_reset();
     asserted = edge_count;
     wait_edges(10);
     write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h30);
     wait_until_edge(asserted + 95);
     check_status();
+    watch_open = 0;
     check_error_flags();
     wait_until_edge(asserted + 150);
     release_core_reset();
 
     // operands and beats offered in every cycle show the first accepted edges
-    wait_edges(300);
+    watch_enabled(300);
     gen_bank_policy = BANK_RANDOM;
     wait_beats_done();
     wait_edges(100);
@@ -2184,6 +2317,8 @@
     // reset value within five periods of each clock after edge 0, which comes
     // 5.5 periods after the reset is applied
     wait_until_edge(change_settled + 8);
+    begin_watch();
+    check_status(1'b0);
     @(negedge apb_pclk);
     apb_presetn = 1'b0;
     asserted_ps = now_ps();
@@ -2235,6 +2370,7 @@
     @(negedge apb_pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
+    watch_enabled();
 
     // no operands are taken now
     if (release_ps != asserted_ps + 6 * apb_period_ps - apb_period_ps / 2)
@@ -2443,6 +2579,9 @@
     reset_levels.push_back('{time_ps: 0, level: 1'b1});
     loading_levels.delete();
     loading_levels.push_back('{time_ps: 0, level: 1'b0});
+    status_reads.delete();
+    watch_count = 0;
+    watch_open = 0;
 
     rst_request = 1'b0;
     rst_n = 1'b0;
@@ -2494,6 +2633,7 @@
       "disable": test_disable();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
+    check_enabled_reads();
 
     if (trace) begin
       foreach (changes[index])
