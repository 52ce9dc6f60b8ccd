--- a/tb/harlane_ec_tb.sv
+++ b/tb/harlane_ec_tb.sv
@@ -1261,6 +1261,7 @@
   localparam int STEP_STOPPING_CHECK = 43;
   localparam int STEP_STOPPING_COUNT = 44;
   localparam int STEP_EVENT_MERGE = 45;
+  localparam int STEP_EVENT_KINDS = 46;
 
   typedef struct {
     int kind;
@@ -1757,6 +1758,7 @@
           fail("cfg_out transferred bytes while cfg_out_ready was low");
       end
       STEP_EVENT_MERGE: event_merge_case(step);
+      STEP_EVENT_KINDS: event_kinds_case(step);
       default: fail($sformatf("%s is unknown", step_text(step)));
     endcase
   endtask
@@ -2682,6 +2684,111 @@
     add(STEP_BACKGROUND, 0, 0, 0, 8'hff);
   endfunction
 
+  // events of both kinds of one port
+  localparam int KINDS_PORT = 4;
+  localparam int KINDS_STALL_CYCLES = 1200;
+  localparam string KINDS_RULE =
+      "Responses and events: activation done and overrun are different events, and each is kept until it is sent";
+
+  // The port's activation-done event waits in cfg_out with cfg_out_ready low while samples 8 to 40
+  // cycles apart with eq_freeze high set the port's overrun flag from clear. Once cfg_out_ready rises
+  // at step.limit cycles, one event of each kind must leave, activation done first.
+  task automatic event_kinds_case(input step_t step);
+    int port = step.port;
+    longint begin_edge = edges;
+    longint start;
+    longint ready_at;
+    longint offered_at = -1;
+    longint activation_at = -1;
+    longint overrun_at = -1;
+    int activation_before = events_seen[port][EVENT_ACTIVATION_DONE];
+    int overrun_before = events_seen[port][EVENT_OVERRUN];
+    int activation_left;
+    int overrun_left;
+    logic [7:0] freeze = 8'(1 << port);
+
+    // activation done granted and held in cfg_out
+    while (offered_at < 0 && edges - begin_edge < 4 * SYMBOL_CYCLES) begin
+      @(negedge clk);
+      if (cfg_out_valid === 1'b1 && cfg_out_data === header(OP_EVENT, port))
+        offered_at = edges;
+    end
+    if (offered_at < 0) begin
+      fail($sformatf("event kinds case not reached: no activation-done event of port %0d offered in cfg_out", port));
+      ready_level = 1'b1;
+      return;
+    end
+
+    // overrun from clear behind it
+    start = edges + 4;
+    ready_at = start + step.limit;
+    schedule(start, 3, 0, int'(freeze));
+    schedule(start + MERGE_BURST_CYCLES, 3, 0, 0);
+    schedule(ready_at, 5, 0, 1);
+    void'(zero_sample_traffic(port, start, start + MERGE_BURST_CYCLES, MERGE_GAP_MIN, MERGE_GAP_MAX));
+    while (edges < ready_at - 1)
+      @(negedge clk);
+    if (!(cfg_out_valid === 1'b1 && cfg_out_data === header(OP_EVENT, port)))
+      fail($sformatf("event kinds case not reached: no event of port %0d waits in cfg_out at the end of the stall",
+                     port));
+
+    // what leaves once cfg_out_ready rises
+    repeat (2 * SYMBOL_CYCLES) begin
+      @(negedge clk);
+      if (activation_at < 0 && events_seen[port][EVENT_ACTIVATION_DONE] > activation_before)
+        activation_at = edges;
+      if (overrun_at < 0 && events_seen[port][EVENT_OVERRUN] > overrun_before)
+        overrun_at = edges;
+    end
+    activation_left = events_seen[port][EVENT_ACTIVATION_DONE] - activation_before;
+    overrun_left = events_seen[port][EVENT_OVERRUN] - overrun_before;
+    $display("event kinds: activation done of port %0d offered from cycle %0d, cfg_out_ready high at cycle %0d",
+             port, offered_at - cycle_zero, ready_at - cycle_zero);
+    $display("event kinds: %0d activation-done events from cycle %0d, %0d overrun events from cycle %0d",
+             activation_left, (activation_at < 0) ? -1 : activation_at - cycle_zero, overrun_left,
+             (overrun_at < 0) ? -1 : overrun_at - cycle_zero);
+    if (activation_left != 1 || overrun_left != 1)
+      fail($sformatf("%s: %0d activation-done and %0d overrun events of port %0d left, expected 1 of each",
+                     KINDS_RULE, activation_left, overrun_left, port));
+    else if (overrun_at < activation_at)
+      fail({"a byte offered on cfg_out stays until it is taken: ", $sformatf(
+            "the overrun event of port %0d left ahead of the activation-done event offered before it", port)});
+  endtask
+
+  function automatic void event_kinds_script();
+    int port = KINDS_PORT;
+    add(STEP_BACKGROUND, 0, 0, 0, 8'hff & ~(8'h01 << port));
+    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
+    write_register(port, REG_BULK_DELAY, MERGE_BULK_DELAY, 0);
+    write_register(port, REG_ACTIVATION_LENGTH, MERGE_ACTIVATION_LENGTH, 0);
+    check_register(port, REG_STATUS, 0);
+
+    // activation on zero samples up to its last symbol
+    add(STEP_ALLOW, port, 0, 0, EVENT_ACTIVATION_DONE, 1, 1 << 30);
+    add(STEP_ALLOW, port, 0, 0, EVENT_OVERRUN, 1, 1 << 30);
+    write_register(port, REG_STATE, 1, 0);
+    add(STEP_STREAM, port, 0, 0, 2, 1 + MERGE_BULK_DELAY + 240 + (1 << MERGE_ACTIVATION_LENGTH),
+        MERGE_ACTIVATION_PERIOD);
+    add(STEP_WAIT, 0, 0, 0, 0, 0, 2 * SYMBOL_CYCLES);
+    check_register(port, REG_STATE, 1);
+    check_register(port, REG_STATUS, 0);
+
+    // the last symbol with cfg_out_ready low, then the overrun behind the activation-done event
+    add(STEP_READY, 0, 0, 0, READY_LEVEL, 0);
+    add(STEP_STREAM, port, 0, 0, 2, 1, SYMBOL_CYCLES);
+    add(STEP_EVENT_KINDS, port, 0, 0, 0, 0, KINDS_STALL_CYCLES);
+    check_register(port, REG_STATE, 2);
+    check_register(port, REG_STATUS, 3);
+
+    write_register(port, REG_STATE, 0, 0);
+    add(STEP_WAIT_STATE, port, 0, 0, 0, 0, 4000);
+    write_register(port, REG_STATUS, 3, 0);
+    check_register(port, REG_STATUS, 0);
+    write_register(port, REG_BULK_DELAY, 16, 0);
+    write_register(port, REG_ACTIVATION_LENGTH, 10, 0);
+    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);
+  endfunction
+
   // the list is built before any clock edge
   initial begin
     string name;
@@ -2691,6 +2798,7 @@
       "registers": begin
         registers_script();
         event_merge_script();
+        event_kinds_script();
       end
       "mbist": begin
         mbist_script();
