--- a/tb/harlane_ec_tb.sv
+++ b/tb/harlane_ec_tb.sv
@@ -23,6 +23,10 @@
 
   localparam logic [23:0] TDR_MARKER = 24'h400000;
   localparam logic [23:0] TDR_IDLE = TDR_MARKER;
+  localparam logic [23:0] TDR_PASSED = 24'h000002;
+  localparam logic [23:0] TDR_DONE = 24'h000004;
+  localparam logic [23:0] TDR_REFUSED = 24'h000010;
+  localparam logic [23:0] TDR_ALL = '1;
 
   // opcodes
   localparam int OP_READ = 1;
@@ -208,9 +212,10 @@
   logic [7:0] background_ports = '0;
 
   // one port at a fixed period, for long activations: two-level symbols and small samples,
-  // or full-scale levels and samples of alternating sign
+  // two-level symbols and zero samples, or full-scale levels and samples of alternating sign
   int stream_port = 0;
   bit stream_full_scale = 1'b0;
+  bit stream_zero = 1'b0;
   longint stream_left = 0;
   longint stream_period = SYMBOL_CYCLES;
   longint stream_next = 0;
@@ -598,7 +603,7 @@
       apply_input(2, stream_port, stream_left[0] ? 48'h1fff : 48'h2000, next_edge);
     end else begin
       apply_input(1, stream_port, value[0] ? 48'h1f : 48'h00, next_edge);
-      apply_input(2, stream_port, 48'(14'(signed'(value[15:13]))), next_edge);
+      apply_input(2, stream_port, stream_zero ? 48'h0 : 48'(14'(signed'(value[15:13]))), next_edge);
     end
     stream_left--;
     stream_next = next_edge + stream_period;
@@ -1255,6 +1260,7 @@
   localparam int STEP_STOPPING_WRITE = 42;
   localparam int STEP_STOPPING_CHECK = 43;
   localparam int STEP_STOPPING_COUNT = 44;
+  localparam int STEP_EVENT_MERGE = 45;
 
   typedef struct {
     int kind;
@@ -1651,6 +1657,7 @@
       STEP_STREAM: begin
         stream_port = port;
         stream_full_scale = step.code[0];
+        stream_zero = step.code[1];
         stream_period = step.limit;
         stream_next = edges + 2;
         stream_left = step.count;
@@ -1749,6 +1756,7 @@
         if (transfers_out != transfers)
           fail("cfg_out transferred bytes while cfg_out_ready was low");
       end
+      STEP_EVENT_MERGE: event_merge_case(step);
       default: fail($sformatf("%s is unknown", step_text(step)));
     endcase
   endtask
@@ -2440,14 +2448,259 @@
     final_checks();
   endtask
 
+  // bist_refused_after_reset run: rst_n answers as aborted only a request raised before it, so a
+  // start raised after an rst_n that met no request reads as any other start would
+  localparam int QUIET_RESET_CYCLES = 6;
+  localparam int QUIET_CYCLES = 400;
+  localparam int REFUSED_PORT = 6;
+  localparam string NOT_ABORTED =
+      "Memory BIST test data register: aborted is only for a request raised before rst_n";
+
+  function automatic logic [23:0] tdr_status(input int algorithm, input logic [23:0] fields);
+    return TDR_MARKER | 24'(algorithm << 5) | fields;
+  endfunction
+
+  // rst_n low for a few cycles, with no BIST request raised before, during or soon after it
+  function automatic void quiet_reset();
+    add(STEP_WAIT, 0, 0, 0, 0, 0, QUIET_CYCLES);
+    add(STEP_RELEASE, 0, 0, 0, 0, 0, QUIET_RESET_CYCLES);
+    add(STEP_WAIT_RESET_DONE);
+    add(STEP_WAIT, 0, 0, 0, 0, 0, QUIET_CYCLES);
+  endfunction
+
+  // the answer to a refused start, and further captures of it: done and refused, never aborted
+  function automatic void refused_start(input int algorithm, input string label);
+    logic [23:0] expected = tdr_status(algorithm, TDR_DONE | TDR_REFUSED);
+    tdr_start(algorithm, 1'b0);
+    bist_result(expected, TDR_ALL, 2000, {label, ": done and refused, not aborted; ", NOT_ABORTED});
+    for (int poll = 0; poll < polls; poll++) begin
+      add(STEP_WAIT, 0, 0, 0, 0, 0, 500);
+      tdr_check(expected, TDR_ALL, $sformatf("%s, capture %0d after the answer: done and refused, not aborted; %s",
+                                             label, poll + 1, NOT_ABORTED));
+    end
+  endfunction
+
+  function automatic void bist_refused_after_reset_script();
+    string label;
+    tdr_check(TDR_IDLE, TDR_ALL, "after trst_n");
+    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);
+
+    // algorithm 3 after an rst_n pulse that met no request
+    quiet_reset();
+    tdr_check(TDR_IDLE, TDR_ALL, "after an rst_n pulse with no request raised: nothing to answer");
+    refused_start(3, "algorithm 3 after an rst_n pulse with no request raised");
+
+    // a start while a port activates, after a fresh rst_n pulse, across which the last result holds
+    quiet_reset();
+    tdr_check(tdr_status(3, TDR_DONE | TDR_REFUSED), TDR_ALL,
+              "after an rst_n pulse with no request raised: the last result holds until the next start");
+    add(STEP_BACKGROUND, 0, 0, 0, 8'hff & ~(8'h01 << REFUSED_PORT));
+    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
+    write_register(REFUSED_PORT, REG_STATE, 1, 0);
+    refused_start(0, $sformatf("algorithm 0 with port %0d activating, after an rst_n pulse with no request raised",
+                               REFUSED_PORT));
+    write_register(REFUSED_PORT, REG_STATE, 0, 0);
+    add(STEP_WAIT_STATE, REFUSED_PORT, 0, 0, 0, 0, 4000);
+    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);
+
+    // an accepted run after an rst_n pulse, and refusals behind accepted runs, with and without an
+    // rst_n pulse between
+    quiet_reset();
+    label = "algorithm 2 after an rst_n pulse with no request raised: done and passed, not aborted; ";
+    tdr_start(2, 1'b0);
+    bist_result(tdr_status(2, TDR_DONE | TDR_PASSED), TDR_ALL, 40000, {label, NOT_ABORTED});
+    refused_start(3, "algorithm 3 after an accepted run");
+    bist_pass(2, 1'b0);
+    quiet_reset();
+    tdr_check(tdr_status(2, TDR_DONE | TDR_PASSED), TDR_ALL,
+              "after an rst_n pulse with no request raised: the passed run's result holds until the next start");
+    refused_start(3, "algorithm 3 after an accepted run and an rst_n pulse with no request raised");
+  endfunction
+
+  // event_merge run: repeats of one event of one port that occur before it has left are merged into one
+  localparam int MERGE_PORT = 2;
+  localparam int MERGE_STALL_CYCLES = 6000;
+  localparam int MERGE_BURST_CYCLES = 600;
+  localparam int MERGE_SLOW_CYCLES = 1200;
+  localparam int MERGE_PAUSE_CYCLES = 200;
+  localparam int MERGE_GAP_MIN = 8;
+  localparam int MERGE_GAP_MAX = 40;
+  localparam int MERGE_BULK_DELAY = 3;
+  localparam int MERGE_ACTIVATION_LENGTH = 6;
+  localparam int MERGE_ACTIVATION_PERIOD = 44;
+  localparam string MERGE_RULE =
+      "Responses and events: repeats of one event of one port that occur before it has left are merged into one";
+
+  // a symbol and a zero sample of one port in one cycle, from the given edge on and before the end,
+  // gap_min to gap_max cycles apart; returns the edge of the last
+  function automatic longint zero_sample_traffic(input int port, input longint from, input longint to,
+                                                 input int gap_min, input int gap_max);
+    longint at = from;
+    longint last = -1;
+    while (at < to) begin
+      logic [15:0] value = next_random();
+      schedule(at, 1, port, int'(value[4:0]));
+      schedule(at, 2, port, 0);
+      last = at;
+      at += gap_min + int'(next_random() % 16'(gap_max - gap_min + 1));
+    end
+    return last;
+  endfunction
+
+  // From cycle C cfg_out_ready is low for step.limit cycles. Samples 8 to 40 cycles apart with
+  // eq_freeze high overrun the port's estimate queue, which sets its overrun flag from clear, and the
+  // event waits in cfg_out; at 172 cycles a symbol the queue drains. A STATUS write of 1 clears the
+  // flag, its acknowledge waiting behind the event, and a second burst sets the flag from clear again
+  // before the event has left.
+  task automatic event_merge_case(input step_t step);
+    int port = step.port;
+    int code = step.code;
+    longint start = edges + 4;
+    longint ready_at = start + step.limit;
+    longint write_at = start + MERGE_BURST_CYCLES + MERGE_SLOW_CYCLES;
+    longint second = write_at + MERGE_PAUSE_CYCLES;
+    longint last;
+    int seen_before = events_seen[port][code];
+    int left = 0;
+    longint first_left = -1;
+    longint ack_at = -1;
+    longint offered_at = -1;
+    longint taken_at = -1;
+    longint taken_target = -1;
+    longint responses_before;
+    logic [7:0] freeze = 8'(1 << port);
+
+    schedule(start, 5, 0, 0);
+    schedule(ready_at, 5, 0, 1);
+    schedule(start, 3, 0, int'(freeze));
+    schedule(start + MERGE_BURST_CYCLES, 3, 0, 0);
+    schedule(second, 3, 0, int'(freeze));
+    schedule(second + MERGE_BURST_CYCLES, 3, 0, 0);
+    last = zero_sample_traffic(port, start, start + MERGE_BURST_CYCLES, MERGE_GAP_MIN, MERGE_GAP_MAX);
+    void'(zero_sample_traffic(port, last + SYMBOL_CYCLES, write_at, SYMBOL_CYCLES, SYMBOL_CYCLES));
+    void'(zero_sample_traffic(port, second, second + MERGE_BURST_CYCLES, MERGE_GAP_MIN, MERGE_GAP_MAX));
+
+    // the STATUS write, whose acknowledge must wait behind the event, and at the end of the stall an
+    // event of the port offered in cfg_out since before the write
+    while (edges < ready_at - 1) begin
+      @(negedge clk);
+      if (offered_at < 0 && cfg_out_valid === 1'b1)
+        offered_at = edges;
+      if (taken_at < 0 && taken_target >= 0 && bytes_taken >= taken_target)
+        taken_at = edges;
+      if (edges == write_at) begin
+        responses_before = responses_received;
+        taken_target = bytes_taken + 5;
+        expect_packet(outcome(port, 0), full_mask(1));
+        push_request({header(OP_WRITE, port), 8'(REG_STATUS), value_bytes(35'(1), 3)});
+      end
+    end
+    if (!(cfg_out_valid === 1'b1 && cfg_out_data === header(OP_EVENT, port)))
+      fail($sformatf({"event merge case not reached: no event of port %0d waits in cfg_out at the end of the stall ",
+                      "(valid %b, data %h)"}, port, cfg_out_valid, cfg_out_data));
+    else if (offered_at < 0 || offered_at >= write_at)
+      fail($sformatf({"event merge case not reached: the event of port %0d was offered in cfg_out from cycle %0d, ",
+                      "not before the STATUS write at cycle %0d"}, port, offered_at - cycle_zero,
+                     write_at - cycle_zero));
+
+    // what leaves once cfg_out_ready rises, and a while after the acknowledge
+    while (responses_received == responses_before && edges - ready_at < RESPONSE_TIMEOUT) begin
+      @(negedge clk);
+      if (taken_at < 0 && bytes_taken >= taken_target)
+        taken_at = edges;
+      if (events_seen[port][code] - seen_before > left) begin
+        left = events_seen[port][code] - seen_before;
+        if (first_left < 0)
+          first_left = edges;
+      end
+    end
+    if (responses_received > responses_before)
+      ack_at = edges;
+    repeat (2 * SYMBOL_CYCLES) begin
+      @(negedge clk);
+      if (events_seen[port][code] - seen_before > left) begin
+        left = events_seen[port][code] - seen_before;
+        if (first_left < 0)
+          first_left = edges;
+      end
+    end
+    wait_responses();
+    $display({"event merge: cfg_out_ready low from cycle %0d to %0d, event offered from cycle %0d, STATUS write ",
+              "taken at cycle %0d, %0d events %0d of port %0d left from cycle %0d, acknowledge at cycle %0d"},
+             start - cycle_zero, ready_at - cycle_zero, (offered_at < 0) ? -1 : offered_at - cycle_zero,
+             (taken_at < 0) ? -1 : taken_at - cycle_zero, left, code, port,
+             (first_left < 0) ? -1 : first_left - cycle_zero, (ack_at < 0) ? -1 : ack_at - cycle_zero);
+    if (left != 1)
+      fail($sformatf("%s: %0d events %0d (overrun) of port %0d left after cfg_out_ready rose, expected 1",
+                     MERGE_RULE, left, code, port));
+    if (ack_at >= 0 && first_left >= 0 && ack_at < first_left)
+      fail($sformatf({"a byte offered on cfg_out stays until it is taken: the event of port %0d offered before the ",
+                      "STATUS write left after that write's acknowledge"}, port));
+
+    // the flag reads set: the write cleared it before the second burst set it again
+    expect_packet('{header(OP_DATA, port), 8'h00, 8'h00, 8'h00}, '{8'hff, 8'h80, 8'h80, 8'h80});
+    push_request('{header(OP_READ, port), 8'(REG_STATUS)});
+    wait_responses();
+    if (!last_packet[1][0])
+      fail($sformatf({"event merge case not reached: port %0d STATUS reads %h after the stall, so the write of 1 ",
+                      "did not clear the overrun flag before the second burst"}, port, last_packet[1]));
+  endtask
+
+  function automatic void event_merge_script();
+    int port = MERGE_PORT;
+    add(STEP_BACKGROUND, 0, 0, 0, 8'hff & ~(8'h01 << port));
+    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
+    write_register(port, REG_BULK_DELAY, MERGE_BULK_DELAY, 0);
+    write_register(port, REG_ACTIVATION_LENGTH, MERGE_ACTIVATION_LENGTH, 0);
+
+    // an activation on zero samples loads zero words, so every estimate is zero and every residual
+    // equals its sample
+    add(STEP_ALLOW, port, 0, 0, EVENT_ACTIVATION_DONE, 1, 1);
+    write_register(port, REG_STATE, 1, 0);
+    add(STEP_STREAM, port, 0, 0, 2, 1 + MERGE_BULK_DELAY + 240 + (1 << MERGE_ACTIVATION_LENGTH),
+        MERGE_ACTIVATION_PERIOD);
+    add(STEP_WAIT, 0, 0, 0, 0, 0, 2 * SYMBOL_CYCLES);
+    check_register(port, REG_STATE, 1);
+    add(STEP_STREAM, port, 0, 0, 2, 1, SYMBOL_CYCLES);
+    add(STEP_WAIT, 0, 0, 0, 0, 0, 2 * SYMBOL_CYCLES);
+    check_register(port, REG_STATE, 2);
+    check_register(port, REG_STATUS, 2);
+    add(STEP_EVENT_COUNT, port, 0, 0, EVENT_ACTIVATION_DONE, 1);
+
+    // the overrun event held in cfg_out while its flag is cleared and set again
+    add(STEP_ALLOW, port, 0, 0, EVENT_OVERRUN, 1, 1 << 30);
+    add(STEP_EVENT_MERGE, port, 0, 0, EVENT_OVERRUN, 0, MERGE_STALL_CYCLES);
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
     name = "";
     void'($value$plusargs("test=%s", name));
     case (name)
-      "registers": registers_script();
-      "mbist": mbist_script();
+      "registers": begin
+        registers_script();
+        event_merge_script();
+      end
+      "mbist": begin
+        mbist_script();
+        // the test data register from trst_n, as after power-up
+        add(STEP_TRST, 0, 0, 0, 0);
+        add(STEP_TCK_CYCLES, 0, 0, 0, 0, 3);
+        add(STEP_TRST, 0, 0, 0, 1);
+        add(STEP_TCK_CYCLES, 0, 0, 0, 0, 4);
+        bist_refused_after_reset_script();
+      end
       "resets": resets_script();
       default: ;
     endcase
@@ -2482,8 +2735,8 @@
       "workload": run_case(test_name, 1'b1, 1'b1);
       "idle", "two_ports": run_case(test_name, 1'b1, 1'b0);
       "activation", "burst", "coef_access", "overrun", "bist_traffic", "saturation": run_case(test_name, 1'b0, 1'b0);
-      "registers": run_directed(1500000);
-      "mbist": run_directed(200000);
+      "registers": run_directed(1600000);
+      "mbist": run_directed(300000);
       "resets": run_directed(400000);
       default: fail($sformatf("no run named %s", test_name));
     endcase
