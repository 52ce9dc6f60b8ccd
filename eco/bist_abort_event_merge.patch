--- a/rtl/ec_cfg_handler.sv
+++ b/rtl/ec_cfg_handler.sv
@@ -417,6 +417,8 @@
   logic [PORTS-1:0] activation_pending;
   logic [PORTS-1:0] overrun_sent;
   logic [PORTS-1:0] activation_sent;
+  logic [PORTS-1:0] overrun_flight;
+  logic [PORTS-1:0] activation_flight;
   logic reset_pending;
 
   // a status write fails only on its value, so the clear skips the port
@@ -453,8 +455,8 @@
     end else if (status_update) begin
       overrun_flag <= (overrun_flag & ~overrun_clear) | overrun;
       activation_flag <= (activation_flag & ~activation_clear) | activation_done;
-      overrun_pending <= (overrun_pending & ~overrun_sent) | overrun_event;
-      activation_pending <= (activation_pending & ~activation_sent) | activation_done;
+      overrun_pending <= (overrun_pending & ~overrun_sent) | (overrun_event & ~overrun_sent & ~overrun_flight);
+      activation_pending <= (activation_pending & ~activation_sent) | (activation_done & ~activation_sent & ~activation_flight);
     end
   end
 
@@ -532,6 +534,41 @@
     end
   end
 
+  // An event is in flight from its grant until its last byte has been taken, and a repeat
+  // of it in that time is merged into it. The sender holds it until its last byte is
+  // offered; that byte then waits on cfg_out, where a later grant may already have loaded
+  // the next packet: the pins then hold the previous packet's last byte
+  logic previous_event;
+  logic [1:0] previous_code;
+  logic [2:0] previous_port;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_event <= 1'b0;
+      previous_code <= '0;
+      previous_port <= '0;
+    end else if (grant_reset | grant_reply | grant_event) begin
+      previous_event <= sender_event;
+      previous_code <= event_code;
+      previous_port <= event_port;
+    end
+  end
+
+  logic current_held;
+  logic previous_waiting;
+
+  assign current_held = sender_event & (sender_active | cfg_out_valid);
+  assign previous_waiting = previous_event & cfg_out_valid & sender_active & (sender_index == '0);
+
+  always_comb begin
+    for (int p = 0; p < PORTS; p++) begin
+      overrun_flight[p] = (current_held & (event_code == EVENT_OVERRUN) & (event_port == 3'(p)))
+                        | (previous_waiting & (previous_code == EVENT_OVERRUN) & (previous_port == 3'(p)));
+      activation_flight[p] = (current_held & (event_code == EVENT_ACTIVATION_DONE) & (event_port == 3'(p)))
+                           | (previous_waiting & (previous_code == EVENT_ACTIVATION_DONE) & (previous_port == 3'(p)));
+    end
+  end
+
   logic [7:0] packet_header;
   logic [34:0] packet_payload;
   logic [7:0] sender_byte;
@@ -611,4 +648,7 @@
   access_answered: assert property (@(posedge clk) disable iff (!rst_n)
     coef_done |-> coef_valid);
 
+  flight_not_granted: assert property (@(posedge clk) disable iff (!rst_n)
+    !(|(overrun_sent & overrun_flight)) && !(|(activation_sent & activation_flight)));
+
 endmodule
--- a/rtl/ec_mbist_controller.sv
+++ b/rtl/ec_mbist_controller.sv
@@ -159,10 +159,10 @@
         acknowledge <= 1'b1;
       else if ((control_state == CONTROL_ANSWER) & ~request_seen)
         acknowledge <= 1'b0;
-      if (accept)
+      if (deciding) begin
         result_aborted <= 1'b0;
-      if (deciding)
         result_refused <= ~accept;
+      end
       if (accept)
         result_fail <= '0;
       else if (control_state == CONTROL_DISABLE)
