--- a/rtl/vrf_ring_node.sv
+++ b/rtl/vrf_ring_node.sv
@@ -75,6 +75,8 @@
   logic [1:0] command;
   logic       occupied;
   logic       clear_in_progress;
+  logic       clear_idle;
+  logic       clear_pending;
   logic       accept_row;
   logic       refuse_row;
   logic       clear_status;
@@ -92,7 +94,8 @@
   assign addressed = rx_data[5:4] == 2'd0;
 
   assign occupied          = (state != IDLE) || staged_sync;
-  assign clear_in_progress = parity_clear || parity_clear_ack_sync;
+  assign clear_idle        = !parity_clear && !parity_clear_ack_sync;
+  assign clear_in_progress = parity_clear || parity_clear_ack_sync || clear_pending;
 
   assign accept_row   = strobe && header && addressed && command == WRITE_ROW && !occupied && !ring_core_rst;
   assign refuse_row   = strobe && header && addressed && command == WRITE_ROW && occupied && !ring_core_rst;
@@ -224,16 +227,27 @@
   end
 
   // parity copy and status clear
+  // A request starts only from an idle handshake. A clear while the request
+  // is high is covered by it, since the core clears until it sees the drop.
+  // A clear while the acknowledge is still high waits until it falls.
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       parity_clear <= 1'b0;
-    end else if (clear_status) begin
+    end else if ((clear_status || clear_pending) && clear_idle) begin
       parity_clear <= 1'b1;
     end else if (parity_clear_ack_sync) begin
       parity_clear <= 1'b0;
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst || clear_idle) begin
+      clear_pending <= 1'b0;
+    end else if (clear_status && !parity_clear) begin
+      clear_pending <= 1'b1;
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst || ring_core_rst || clear_status || clear_in_progress) begin
       parity_seen       <= 1'b0;
