--- a/tb/harlane_ec_tb.sv
+++ b/tb/harlane_ec_tb.sv
@@ -2291,6 +2291,155 @@
     add(STEP_TRST, 0, 0, 0, 1);
   endfunction
 
+  // test mode phase of the resets run
+  localparam int TEST_MODE_PORT = 5;
+  localparam int TEST_MODE_LANES = 12;
+  localparam int SHIFT_CYCLES = 1000;
+
+  logic [31:0] scan_pattern = 32'h1357_9bdf;
+
+  function automatic int held_tap(input int lane, input bit last);
+    return (last ? 84 : 36) + lane;
+  endfunction
+
+  function automatic logic [31:0] held_word(input int tap);
+    return 32'h6a3c_0000 ^ {tap[7:0], 8'h00, tap[7:0], ~tap[7:0]};
+  endfunction
+
+  // a tap that was not read compares as different
+  function automatic void keep_words(input int taps_a_lane);
+    for (int last = 0; last < taps_a_lane; last++)
+      for (int lane = 0; lane < TEST_MODE_LANES; lane++) begin
+        kept_words[held_tap(lane, last)] = ~held_word(held_tap(lane, last));
+        add(STEP_COEF_KEEP, TEST_MODE_PORT, held_tap(lane, last));
+      end
+  endfunction
+
+  // stale: in test mode no read takes place, so each lane still gives the word that it read last before entry
+  function automatic void compare_words(input bit stale, input string label);
+    int compared = 0;
+    int differ = 0;
+    string first = "";
+    for (int last = 0; last < (stale ? 1 : 2); last++)
+      for (int lane = 0; lane < TEST_MODE_LANES; lane++) begin
+        int tap = held_tap(lane, last);
+        logic [31:0] expected = held_word(stale ? held_tap(lane, 1'b1) : tap);
+        compared++;
+        if (kept_words[tap] !== expected) begin
+          if (differ == 0)
+            first = $sformatf("tap %0d reads %h, expected %h", tap, kept_words[tap], expected);
+          differ++;
+        end
+      end
+    $display("test mode: %s, %0d words compared, %0d differ", label, compared, differ);
+    if (differ != 0)
+      fail($sformatf("%s: %0d of %0d words differ, first %s", label, differ, compared, first));
+  endfunction
+
+  // busy, done, aborted, refused and algorithm only, because a march in test mode reads stale words
+  function automatic void bist_in_test_mode(input int algorithm);
+    tdr_start(algorithm, 1'b0);
+    bist_result(TDR_MARKER | 24'(algorithm << 5) | 24'h4, 24'he0007d, 40000,
+                $sformatf("algorithm %0d in test mode", algorithm));
+  endfunction
+
+  task automatic test_mode_phase();
+    int errors_before;
+
+    // words written and read back before entry, the second tap of each lane read last
+    for (int last = 0; last < 2; last++)
+      for (int lane = 0; lane < TEST_MODE_LANES; lane++)
+        write_coefficient(TEST_MODE_PORT, held_tap(lane, last), 35'(held_word(held_tap(lane, last))), 0);
+    for (int last = 0; last < 2; last++)
+      for (int lane = 0; lane < TEST_MODE_LANES; lane++)
+        read_coefficient(TEST_MODE_PORT, held_tap(lane, last), 0, held_word(held_tap(lane, last)), 1'b1);
+    sync();
+    $display("test mode: %0d words of port %0d written and read back before entry", 2 * TEST_MODE_LANES,
+             TEST_MODE_PORT);
+
+    // entry with the block idle
+    @(negedge clk);
+    test_mode = 1'b1;
+    cycles(2);
+    $display("test mode: test_mode high from cycle %0d", cycle_now());
+    keep_words(1);
+    sync();
+    compare_words(1'b1, "reads after entry against the word each lane read last before it");
+
+    // accesses that a memory would take if it were not held
+    for (int last = 0; last < 2; last++)
+      for (int lane = 0; lane < TEST_MODE_LANES; lane++)
+        write_coefficient(TEST_MODE_PORT, held_tap(lane, last), 35'(~held_word(held_tap(lane, last))), 0);
+    bist_in_test_mode(2);
+    bist_in_test_mode(1);
+    write_register(TEST_MODE_PORT, REG_STATE, 1, 0);
+    add(STEP_TRAFFIC, TEST_MODE_PORT, 0, 0, 0, 4, SYMBOL_CYCLES);
+    write_register(TEST_MODE_PORT, REG_STATE, 0, 0);
+    add(STEP_WAIT_STATE, TEST_MODE_PORT, 0, 0, 0, 0, 2000);
+    keep_words(1);
+    sync();
+    $display("test mode: %0d coefficient writes, BIST algorithms 2 and 1, and an activation with 4 samples sent",
+             2 * TEST_MODE_LANES);
+    compare_words(1'b1, "reads after those accesses against the word each lane read last before entry");
+
+    // every register holds scan data after the load, so the monitors stay off until the exit reset has acted
+    watching = 1'b0;
+    @(negedge clk);
+    scan_en = 1'b1;
+    repeat (SHIFT_CYCLES) begin
+      @(negedge clk);
+      scan_pattern = {scan_pattern[30:0], scan_pattern[31] ^ scan_pattern[21] ^ scan_pattern[1] ^ scan_pattern[0]};
+      scan_in = scan_pattern[7:0];
+    end
+    $display("test mode: %0d shift cycles of scan data", SHIFT_CYCLES);
+
+    // exit under both resets, asserted while test_mode is high
+    @(negedge tck);
+    trst_n = 1'b0;
+    @(negedge clk);
+    assert_reset();
+    cycles(2);
+    @(negedge clk);
+    scan_en = 1'b0;
+    scan_in = '0;
+    cycles(2);
+    @(negedge clk);
+    test_mode = 1'b0;
+    cycles(2);
+    @(negedge tck);
+    trst_n = 1'b1;
+    reset_and_release(4);
+    wait_reset_done();
+    $display("test mode: left at cycle %0d", cycle_now());
+
+    // contents kept
+    tdr_check(TDR_IDLE, 24'hffffff, "after the exit from test mode");
+    register_defaults(TEST_MODE_PORT);
+    keep_words(2);
+    sync();
+    compare_words(1'b0, "words after the exit against those read before entry");
+
+    // normal operation again
+    errors_before = error_count;
+    add(STEP_PASS_THROUGH);
+    write_register(TEST_MODE_PORT, REG_STATE, 1, 0);
+    add(STEP_TRAFFIC, TEST_MODE_PORT, 0, 0, 0, 3, SYMBOL_CYCLES);
+    write_register(TEST_MODE_PORT, REG_STATE, 0, 0);
+    add(STEP_WAIT_STATE, TEST_MODE_PORT, 0, 0, 0, 0, 2000);
+    for (int lane = 0; lane < TEST_MODE_LANES; lane++)
+      read_coefficient(TEST_MODE_PORT, held_tap(lane, 1'b0), 0, 32'h0, 1'b1);
+    write_coefficient(TEST_MODE_PORT, held_tap(0, 1'b1), 35'h0_2468_ace0, 0);
+    read_coefficient(TEST_MODE_PORT, held_tap(0, 1'b1), 0, 32'h2468_ace0, 1'b1);
+    bist_pass(0, 1'b0);
+    background_words(TEST_MODE_PORT, 1'b1);
+    sync();
+    $display("test mode: clear pass, coefficient write and read, and BIST algorithm 0 after the exit, %0d errors",
+             error_count - errors_before);
+    background_ports = '0;
+    cycles(LATENCY + LATENCY_SLACK + 2);
+    final_checks();
+  endtask
+
   // the list is built before any clock edge
   initial begin
     string name;
@@ -2338,6 +2487,8 @@
       "resets": run_directed(400000);
       default: fail($sformatf("no run named %s", test_name));
     endcase
+    if (test_name == "resets")
+      test_mode_phase();
     finish_run();
   end
 
