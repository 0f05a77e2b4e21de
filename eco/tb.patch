--- a/tb/callao_tb.sv
+++ b/tb/callao_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [7:0]  ADDR_LAMBDA  = 8'h00;
   localparam logic [7:0]  ADDR_WEIGHT  = 8'h04;
   localparam logic [7:0]  ADDR_STATUS  = 8'h08;
+  localparam logic [7:0]  ADDR_RESULTS = 8'h0c;
   localparam logic [31:0] LAMBDA_RESET = 32'h0000_0000;
   localparam logic [31:0] WEIGHT_RESET = 32'h0000_0001;
   localparam logic [31:0] LAMBDA_MASK  = 32'h0000_0fff;
@@ -36,6 +37,10 @@
   // transfer taken from assertion edge 1 on is lost with them.
   localparam int          LAST_RESET   = 3;
 
+  // The core flops, the result count among them, are reset first at
+  // assertion edge 4, also when the pin has risen before it.
+  localparam int          CLEAR_EDGE   = 4;
+
   localparam longint      IDLE_LIMIT   = 20000;
   localparam int          MAX_ERRORS   = 8;
   localparam int          DRAIN_CYCLES = 400;
@@ -229,13 +234,15 @@
   bit  core_acted      = 1'b0;
   bit  cfg_acted       = 1'b0;
 
-  // axil_cycle at assertion edge 1 of the last configuration reset
-  longint cfg_first_edge = 0;
+  // cycle and axil_cycle at assertion edge 1 of the last reset of each pin
+  longint core_first_edge = 0;
+  longint cfg_first_edge  = 0;
 
   always @(negedge axil_rst_n) cfg_epoch++;
 
   always @(posedge clk) begin
     if (!rst_n) begin
+      if (core_low_edges == 0) core_first_edge <= cycle;
       if (core_low_edges + 1 >= STOP_EDGE) core_acted <= 1'b1;
       core_low_edges  <= core_low_edges + 1;
       core_high_edges <= 0;
@@ -410,6 +417,29 @@
   endtask
 
   // ==========================================================================
+  // Result count
+  // ==========================================================================
+  // RESULTS as the engine must hold it: one more at each result transfer,
+  // and cleared at assertion edge 4 of a core reset of any length. A
+  // configuration reset leaves it alone. The count moves after the edge, so
+  // a read taken at an edge sees the value from before it.
+  logic [15:0] results_model = '0;
+
+  function automatic bit core_clear_edge();
+    int low;
+    if (!rst_n) return core_low_edges + 1 == CLEAR_EDGE;
+    low = (core_high_edges == 0) ? core_low_edges : core_last_low;
+    return low > 0 && low < CLEAR_EDGE && low + core_high_edges + 1 == CLEAR_EDGE;
+  endfunction
+
+  always @(posedge clk) begin : result_counter
+    if (core_clear_edge())
+      results_model <= 16'd0;
+    else if (res_valid && res_ready)
+      results_model <= results_model + 16'd1;
+  end
+
+  // ==========================================================================
   // AXI4-Lite monitor
   // ==========================================================================
   int          wr_open = 0;
@@ -511,7 +541,7 @@
   // ==========================================================================
   // Ready generators
   // ==========================================================================
-  int res_mode = 0;   // 0 always ready, 1 held low, 2 random with long holds
+  int res_mode = 0;   // 0 always ready, 1 held low, 2 random with long holds, 3 set by the test
   int axi_mode = 0;   // 0 always ready, 1 random holds, 2 held low
   bit res_long = 1'b0;
   int b_hold   = 0;
@@ -521,6 +551,7 @@
     case (res_mode)
       0:       res_ready <= 1'b1;
       1:       res_ready <= 1'b0;
+      3:       ;
       default: begin
         res_rng   = next_random(res_rng);
         res_ready <= !res_long && (res_rng[9:0] < 10'd640);
@@ -596,12 +627,14 @@
   bit          axi_lock      = 1'b0;
   longint      aw_edge       = 0;
   longint      ar_edge       = 0;
+  longint      ar_core_edge  = 0;
   logic [31:0] lambda_shadow = LAMBDA_RESET;
   logic [31:0] weight_shadow = WEIGHT_RESET;
 
   // register values at the edge at which the last read was taken
   logic [31:0] lambda_read   = LAMBDA_RESET;
   logic [31:0] weight_read   = WEIGHT_RESET;
+  logic [15:0] results_read  = '0;
 
   // A transfer taken at assertion edge 1 or 2 still meets the registers as
   // they were, because their flops are reset from edge 4 on.
@@ -708,11 +741,13 @@
       if (!taken) begin
         if (s_axil_arready) begin
           taken       = 1'b1;
-          ar_edge     = axil_cycle;
-          epoch       = cfg_epoch;
-          lost        = cfg_resetting();
-          lambda_read = lost ? lambda_before : lambda_shadow;
-          weight_read = lost ? weight_before : weight_shadow;
+          ar_edge      = axil_cycle;
+          ar_core_edge = cycle;
+          epoch        = cfg_epoch;
+          lost         = cfg_resetting();
+          lambda_read  = lost ? lambda_before : lambda_shadow;
+          weight_read  = lost ? weight_before : weight_shadow;
+          results_read = results_model;
           @(negedge axil_clk);
           s_axil_arvalid <= 1'b0;
           s_axil_araddr  <= addr + 8'h04;
@@ -736,6 +771,8 @@
               fail($sformatf("%s: WEIGHT read %h, expected %h", where, data, weight_read));
       6'd2: if ((data & ~STATUS_MASK) != 0)
               fail($sformatf("%s: STATUS read %h with unused bits set", where, data));
+      6'd3: if (data !== {16'd0, results_read})
+              fail($sformatf("%s: RESULTS read %h, expected %h", where, data, {16'd0, results_read}));
       default: if (data !== 32'h0)
               fail($sformatf("%s: address %h read %h, expected 0", where, addr, data));
     endcase
@@ -1238,6 +1275,7 @@
     check_read_value(ADDR_STATUS, status, label);
     if (status[22:21] != 2'b00)
       fail($sformatf("%s: STATUS %h shows a block still loaded or running after the last result", label, status));
+    reg_check(ADDR_RESULTS, {label, ": RESULTS after the last result"});
     $display("%s: %0d of %0d results checked by cycle %0d", label, res_count, res_expect.size(), cycle);
     if (res_cycles.size() > 1) begin
       longint shortest;
@@ -1286,7 +1324,8 @@
     reg_check(ADDR_LAMBDA, "LAMBDA after reset");
     reg_check(ADDR_WEIGHT, "WEIGHT after reset");
     status_expect(32'h0, 32'hffff_ffff, "STATUS after reset");
-    reg_check(8'h0c, "unused address");
+    reg_check(ADDR_RESULTS, "RESULTS after reset");
+    reg_check(8'h1c, "unused address");
     reg_check(8'hfc, "unused address");
 
     reg_write(ADDR_LAMBDA, 32'hffff_ffff, 4'hf);
@@ -1315,9 +1354,9 @@
     // read-only and unused addresses
     reg_write(ADDR_STATUS, 32'hffff_ffff, 4'hf);
     status_expect(32'h0, 32'hffff_ffff, "STATUS after a write");
-    reg_write(8'h0c, 32'hffff_ffff, 4'hf);
+    reg_write(ADDR_RESULTS, 32'hffff_ffff, 4'hf);
     reg_write(8'h40, 32'hffff_ffff, 4'hf);
-    reg_check(8'h0c, "unused address after write");
+    reg_check(ADDR_RESULTS, "RESULTS after a write");
     reg_check(8'h40, "unused address after write");
     reg_check(ADDR_LAMBDA, "LAMBDA after unused writes");
     reg_check(ADDR_WEIGHT, "WEIGHT after unused writes");
@@ -1360,14 +1399,18 @@
   endtask
 
   task automatic test_workload();
-    longint first;
-    longint last;
-    real    per_block;
+    longint      first;
+    longint      last;
+    real         per_block;
+    logic [31:0] count;
     load_case(case_name == "" ? "workload" : case_name);
     res_begin_pass();
     first = cycle;
     start_pass(1'b0);
     finish_pass("workload");
+    reg_read(ADDR_RESULTS, count);
+    if (count !== res_expect.size())
+      fail($sformatf("workload: RESULTS read %0d after %0d blocks", count, res_expect.size()));
     if (res_cycles.size() < SKIP_RESULTS + 2) begin
       fail($sformatf("workload: %0d results are too few to measure a steady state", res_cycles.size()));
       return;
@@ -1828,6 +1871,198 @@
     run_case({traffic, " after short resets"});
   endtask
 
+  // --------------------------------------------------------------------------
+  // Result count
+  // --------------------------------------------------------------------------
+  // The test drives res_ready itself from here on, and one result waits at
+  // the port until the edge chosen for its transfer.
+  task automatic result_wait_at_port(input string label);
+    res_mode = 3;
+    @(negedge clk);
+    res_ready <= 1'b0;
+    @(negedge clk);
+    while (!res_valid && res_count < res_expect.size()) @(negedge clk);
+    if (!res_valid) fail({label, ": no result left to hold at the port"});
+  endtask
+
+  // From an axil_clk edge E, the read is offered after E + 1, seen at E + 2
+  // and taken at E + 4. The waiting result is transferred gap clk edges
+  // earlier: at the same edge, at the clk edge between two axil_clk edges,
+  // or at E + 2.
+  task automatic read_near_transfer(input int gap);
+    string  label;
+    longint read_at;
+    label = $sformatf("RESULTS read %0d clk edges after a transfer", gap);
+    result_wait_at_port(label);
+    axi_acquire();
+    @(posedge axil_clk);
+    for (int step = 0; step <= 4; step++) begin
+      @(negedge clk);
+      res_ready <= (step == 3 - gap);
+      if (step == 1) read_start(ADDR_RESULTS, 1'b1, 1'b1, label);
+      if (step == 3) read_at = cycle;
+    end
+    transfers_wait();
+    axi_release();
+
+    if (!read_answered)
+      fail({label, ": read not answered"});
+    else if (ar_core_edge != read_at)
+      fail($sformatf("%s: read taken at cycle %0d, offered for cycle %0d", label, ar_core_edge, read_at));
+    else if (res_cycles.size() == 0 || res_cycles[res_cycles.size() - 1] != read_at - gap)
+      fail($sformatf("%s: no result transferred at cycle %0d", label, read_at - gap));
+    reg_check(ADDR_RESULTS, {label, ", next read"});
+  endtask
+
+  // One core reset of the given length with a result waiting at the port,
+  // which is transferred at assertion edge 2. A single read is taken at
+  // edge target, counted from assertion edge 1 on through the release. The
+  // pin falls before a clk-only edge or before an axil_clk edge, whichever
+  // puts the target on an axil_clk edge, and the read is offered two edges
+  // ahead of it. The streams withdraw their beats only once the ports are
+  // held low, because a pulse of one cycle has released the pin by edge 2.
+  task automatic read_in_core_reset(input int length, input int target);
+    string       label;
+    int          start;
+    int          read_edge;
+    logic [15:0] previous;
+    logic [15:0] expected;
+    label = $sformatf("RESULTS read at edge %0d of a %0d-cycle core reset", target, length);
+    result_wait_at_port(label);
+    axi_acquire();
+    @(posedge axil_clk);
+    start = 2 + target % 2;
+    for (int step = 0; step <= start + length + RESUME_EDGE + 2; step++) begin
+      @(negedge clk);
+      if (step == start) begin
+        previous = results_model;
+        rst_n <= 1'b0;
+      end
+      if (step == start + STOP_EDGE - 1) begin
+        fork
+          stop_streams();
+        join_none
+      end
+      if (step == start + length) rst_n <= 1'b1;
+      res_ready <= (step == start + 1);
+      if (step == start + target - 3) read_start(ADDR_RESULTS, 1'b1, 1'b0, "");
+    end
+    transfers_wait();
+    axi_release();
+
+    // old count through edge 2, one more through edge 4, then zero
+    if (target < 3)
+      expected = previous;
+    else if (target <= CLEAR_EDGE)
+      expected = previous + 16'd1;
+    else
+      expected = 16'd0;
+    read_edge = int'(ar_core_edge - core_first_edge) + 1;
+    if (!read_answered) begin
+      fail({label, ": read not answered"});
+    end else if (read_edge != target) begin
+      fail($sformatf("%s: read taken at edge %0d", label, read_edge));
+    end else if (res_cycles.size() == 0 || res_cycles[res_cycles.size() - 1] != core_first_edge + 1) begin
+      fail({label, ": the waiting result was not transferred at assertion edge 2"});
+    end else begin
+      if (read_value !== {16'd0, expected})
+        fail($sformatf("%s: read %h, expected %h (%0d before the reset)", label, read_value, {16'd0, expected}, previous));
+      if (results_read !== expected)
+        fail($sformatf("%s: the bench's count gives %h, the reset sequence %h", label, results_read, expected));
+    end
+  endtask
+
+  task automatic test_results();
+    load_case(case_name == "" ? "rate_terms" : case_name);
+
+    // reads at, one and two clk edges after a transfer
+    res_begin_pass();
+    start_pass(1'b0);
+    wait_results(1);
+    for (int round = 0; round < 2; round++)
+      for (int gap = 0; gap <= 2; gap++) read_near_transfer(gap);
+    res_mode = 0;
+    finish_pass("results, reads beside transfers");
+
+    // a read at every edge of core resets of 1 to 4 cycles, traffic restarted
+    // after each
+    core_reset_idle();
+    for (int length = 1; length <= MIN_RESET; length++) begin
+      for (int target = 1; target <= length + RESUME_EDGE + 1; target++) begin
+        res_mode = 0;
+        res_begin_pass();
+        start_pass(1'b0);
+        wait_results(1);
+        read_in_core_reset(length, target);
+        while (ref_active || blk_active) @(negedge clk);
+      end
+      $display("results: reads at edges 1 to %0d of %0d-cycle core resets", length + RESUME_EDGE + 1, length);
+    end
+    res_mode = 0;
+
+    // core reset alone in traffic, results taken at random
+    res_begin_pass();
+    start_pass(1'b0);
+    res_mode = 2;
+    wait_results(3);
+    axi_acquire();
+    @(negedge clk);
+    rst_n <= 1'b0;
+    fork
+      stop_streams();
+    join_none
+    read_start(ADDR_RESULTS, 1'b1, 1'b1, "RESULTS read as a core reset in traffic begins");
+    repeat (MIN_RESET) @(negedge clk);
+    rst_n <= 1'b1;
+    transfers_wait();
+    read_start(ADDR_RESULTS, 1'b1, 1'b1, "RESULTS read as a core reset in traffic ends");
+    transfers_wait();
+    axi_release();
+    res_mode = 0;
+    while (ref_active || blk_active) @(negedge clk);
+
+    // unused words and a write to RESULTS, in traffic
+    res_begin_pass();
+    start_pass(1'b0);
+    wait_results(1);
+    for (int address = 'h1c; address <= 'hfc; address += 'h10)
+      reg_check(8'(address), $sformatf("address %h in traffic", 8'(address)));
+    reg_check(ADDR_RESULTS | 8'h3, "RESULTS at offset 3");
+    reg_write(ADDR_RESULTS, 32'h0000_0000, 4'hf);
+    reg_check(ADDR_RESULTS, "RESULTS after a write of 0");
+    reg_write(ADDR_RESULTS, 32'hffff_ffff, 4'hf);
+    reg_check(ADDR_RESULTS, "RESULTS after a write of ones");
+    reg_check(ADDR_LAMBDA, "LAMBDA after writes to RESULTS");
+    reg_check(ADDR_WEIGHT, "WEIGHT after writes to RESULTS");
+    if (res_count >= res_expect.size())
+      fail("results: traffic ended before the reads of unused words");
+
+    // configuration reset alone in traffic, with a read offered through it
+    cfg_hold_begin();
+    @(negedge clk);
+    axil_rst_n <= 1'b0;
+    repeat (4) @(negedge clk);
+    read_start(ADDR_RESULTS, 1'b1, 1'b1, "RESULTS offered through a configuration reset in traffic");
+    repeat (4) @(negedge clk);
+    axil_rst_n <= 1'b1;
+    transfers_wait();
+    if (!read_answered) fail("results: read offered through a configuration reset not answered");
+    cfg_hold_end();
+    finish_pass("results, configuration reset in traffic");
+
+    // the case again at full rate
+    core_reset_idle();
+    run_case(case_name);
+  endtask
+
+  // Every test ends with a read of RESULTS against the bench's own count.
+  task automatic results_final();
+    logic [31:0] data;
+    reg_read(ADDR_RESULTS, data);
+    check_read_value(ADDR_RESULTS, data, "RESULTS at the end of the test");
+    $display("test %s: RESULTS %0d at the end, %0d counted by the bench", test_name, data, results_read);
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
@@ -1868,9 +2103,11 @@
       "resets":        test_resets();
       "reset_phase":   test_reset_phase();
       "short_resets":  test_short_resets();
+      "results":       test_results();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
+    results_final();
     $display("test %s: %0d cycles", test_name, cycle);
     finish_run();
   end
