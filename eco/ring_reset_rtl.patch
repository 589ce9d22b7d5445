diff --git a/rtl/top/acq_regs.sv b/rtl/top/acq_regs.sv
index bad558a..2e888b0 100644
--- a/rtl/top/acq_regs.sv
+++ b/rtl/top/acq_regs.sv
@@ -45,6 +45,7 @@ module acq_regs (
     localparam logic [1:0]  STATUS_NO_REGISTER = 2'b10;
 
     logic        req_low;
+    logic        ring_reset;
     logic        ready;
     logic        capture;
     logic        capture_clk;
@@ -72,7 +73,14 @@ module acq_regs (
         .q    (req_low)
     );
 
-    assign capture = !req_low && ready && !ring_rst;
+    // The ring reset copy is asserted asynchronously, so it is registered once
+    // before the capture gate and the handshake registers read it. Read directly,
+    // it could close the gate in a cycle in which access still sees it low.
+    always_ff @(posedge clk) begin
+        ring_reset <= ring_rst;
+    end
+
+    assign capture = !req_low && ready && !ring_reset;
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -80,7 +88,7 @@ module acq_regs (
             ready <= 1'b0;
             access <= 1'b0;
             link_up <= 1'b0;
-        end else if (ring_rst) begin
+        end else if (ring_reset) begin
             ack <= 1'b0;
             ready <= 1'b0;
             access <= 1'b0;
diff --git a/rtl/top/ring_node.sv b/rtl/top/ring_node.sv
index f68f325..9d20a64 100644
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -35,6 +35,7 @@ module ring_node (
     state_t      state;
     logic        ack_seen;
     logic        link_seen;
+    logic        core_reset;
     logic        core_down;
     logic        data_next;
     logic        own_next;
@@ -53,7 +54,14 @@ module ring_node (
         .q     ({ack_seen, link_seen})
     );
 
-    assign core_down = core_rst || !link_seen;
+    // The core reset copy is asserted asynchronously, so the sequence reads it
+    // registered once more. Read directly, it could reach one register of the
+    // sequence a cycle before another.
+    always_ff @(posedge ring_clk) begin
+        core_reset <= core_rst;
+    end
+
+    assign core_down = core_reset || !link_seen;
 
     // Beat decode
     assign header = ring_in_valid && !data_next;
@@ -98,6 +106,12 @@ module ring_node (
                 default:
                     state <= IDLE;
             endcase
+
+            // The copy itself also resets the request line, a cycle before
+            // the sequence sees it. Raised in that cycle, the line could reach
+            // a core that has already left a short reset and seen it low.
+            if (core_rst)
+                req <= 1'b0;
         end
     end
 
