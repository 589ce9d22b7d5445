diff --git a/rtl/top/acq_regs.sv b/rtl/top/acq_regs.sv
index 76df8e5..bad558a 100644
--- a/rtl/top/acq_regs.sv
+++ b/rtl/top/acq_regs.sv
@@ -27,7 +27,8 @@ module acq_regs (
     input  logic [7:0]  pending,
     input  logic [7:0]  results,
     input  logic [31:0] cap_start,
-    output logic        arm
+    output logic        arm,
+    output logic        flush
 );
 
     localparam logic [7:0]  ADDR_ID = 8'h00;
@@ -37,6 +38,7 @@ module acq_regs (
     localparam logic [7:0]  ADDR_RESULTS = 8'h04;
     localparam logic [7:0]  ADDR_CAP_LO = 8'h05;
     localparam logic [7:0]  ADDR_CAP_HI = 8'h06;
+    localparam logic [7:0]  ADDR_FLUSHES = 8'h09;
     localparam logic [15:0] CHIP_ID = 16'hac51;
 
     localparam logic [1:0]  STATUS_DONE = 2'b00;
@@ -53,6 +55,9 @@ module acq_regs (
     logic        arm_request;
     logic        arm_allowed;
     logic        arm_refused;
+    logic        flush_command;
+    logic        flushes_selected;
+    logic [7:0]  flushes;
     logic [15:0] read_value;
     logic        known;
 
@@ -97,10 +102,13 @@ module acq_regs (
     // The ring's request word goes into these registers, and only their clock
     // is gated, so that the crossing meets no gate that a core path also uses.
     // Hold buffers on a shared gate would eat into the crossing's 1 ns bound.
-    // The arm command is decoded ahead of its register, on the held request
-    // word, so that the arm below is two registers here and the snapshot
-    // writer's state: decoded after the register, the address and the arm
-    // rule made one path that crossed the die three times (t18).
+    // The arm and flush commands are decoded ahead of their registers, on the
+    // held request word, so that the arm below is two registers here and the
+    // snapshot writer's state: decoded after the register, the address and
+    // the arm rule made one path that crossed the die three times (t18). The
+    // flush likewise reaches the queue from two registers, and FLUSHES has a
+    // select of its own, so that its read loads neither the address flops nor
+    // the read multiplexer, which together make the top's worst path.
     clock_gate u_capture_gate (
         .clk          (clk),
         .enable       (capture),
@@ -112,6 +120,8 @@ module acq_regs (
         write <= req_write;
         address <= req_addr;
         arm_command <= req_write && req_addr == ADDR_CMD && req_wdata[0];
+        flush_command <= req_write && req_addr == ADDR_CMD && req_wdata[1];
+        flushes_selected <= req_addr == ADDR_FLUSHES;
     end
 
     // Arm rule
@@ -126,6 +136,16 @@ module acq_regs (
             arm_refused <= !arm_allowed;
     end
 
+    // Flush and its count
+    assign flush = access && flush_command;
+
+    always_ff @(posedge clk) begin
+        if (rst)
+            flushes <= '0;
+        else if (flush)
+            flushes <= flushes + 8'd1;
+    end
+
     // Register map
     always_comb begin
         known = 1'b1;
@@ -140,6 +160,12 @@ module acq_regs (
             ADDR_CAP_HI:  read_value = cap_start[31:16];
             default:      known = 1'b0;
         endcase
+
+        // The multiplexer reads zero at 0x09, and the count is ORed onto it
+        if (flushes_selected) begin
+            known = 1'b1;
+            read_value = read_value | {8'd0, flushes};
+        end
     end
 
     always_ff @(posedge clk) begin
diff --git a/rtl/top/braille_acq.sv b/rtl/top/braille_acq.sv
index e172c47..f5c703c 100644
--- a/rtl/top/braille_acq.sv
+++ b/rtl/top/braille_acq.sv
@@ -91,6 +91,8 @@ module braille_acq
     logic [PARTITIONS-1:0]         corr_job_ready;
     logic                          slot_free;
     logic [7:0]                    pending;
+    logic                          flush;
+    logic [7:0]                    dropped;
 
     // Results
     logic [PARTITIONS-1:0]         corr_res_valid;
@@ -360,6 +362,8 @@ module braille_acq
         .cand_data   (cand_data),
         .cand_ready  (cand_ready),
         .arrived     (cand_arrived),
+        .flush       (flush),
+        .dropped     (dropped),
         .pull        (queue_pull),
         .out_valid   (queue_out_valid),
         .out_data    (queue_out_data),
@@ -405,6 +409,7 @@ module braille_acq
         .rst           (pass_rst),
         .snap_valid    (snap_valid),
         .cand_arrived  (cand_arrived),
+        .dropped       (dropped),
         .queue_holding (queue_holding),
         .scaler_busy   (scaler_busy),
         .job_offer     (job_offer),
@@ -629,7 +634,8 @@ module braille_acq
         .pending       (pending),
         .results       (results),
         .cap_start     (cap_start),
-        .arm           (arm)
+        .arm           (arm),
+        .flush         (flush)
     );
 
     // Memory BIST
diff --git a/rtl/top/candidate_queue.sv b/rtl/top/candidate_queue.sv
index b1ecb99..7734a12 100644
--- a/rtl/top/candidate_queue.sv
+++ b/rtl/top/candidate_queue.sv
@@ -3,7 +3,9 @@
 // and only cand_ready looks at the port's transfer itself; the counts follow
 // the port register. A read for the scaler is planned a cycle ahead and
 // cand_ready drops for that planning cycle, so no port write can fall into
-// the read cycle.
+// the read cycle. A flush drops every candidate whose read is not planned
+// yet: the pointers close up behind a read already planned, and the number
+// dropped is the occupancy that the queue would have had.
 module candidate_queue
     import acq_pkg::*;
 (
@@ -15,6 +17,8 @@ module candidate_queue
     // verilator lint_on UNUSEDSIGNAL
     output logic         cand_ready,
     output logic         arrived,
+    input  logic         flush,
+    output logic [7:0]   dropped,
     input  logic         pull,
     output logic         out_valid,
     output logic [63:CAND_DOPP_LO] out_data,
@@ -58,12 +62,15 @@ module candidate_queue
     // Occupancy and ready. The queue holds the stored candidates and the
     // one in the port register; both room checks come from flops, and the
     // port's transfer selects one.
-    assign plan = pull && !planned && !reading && !fetched && !out_valid && (stored != '0 || arrived);
+    assign plan = pull && !flush && !planned && !reading && !fetched && !out_valid && (stored != '0 || arrived);
     assign stored_next = stored + 8'(arrived) - 8'(planned);
+    assign dropped = flush ? stored_next : 8'd0;
 
     always_ff @(posedge clk) begin
         if (rst)
             cand_ready <= 1'b0;
+        else if (flush)
+            cand_ready <= 1'b1;
         else if (cand_taken)
             cand_ready <= !plan && stored_next < 8'(QUEUE_DEPTH - 1);
         else
@@ -81,12 +88,14 @@ module candidate_queue
             write_ptr <= '0;
             read_ptr <= '0;
         end else begin
-            stored <= stored_next;
+            stored <= flush ? 8'd0 : stored_next;
             planned <= plan;
             reading <= planned;
             fetched <= reading;
             out_valid <= fetched;
-            if (arrived)
+            if (flush)
+                write_ptr <= read_ptr + 7'(planned || reading);
+            else if (arrived)
                 write_ptr <= write_ptr + 7'd1;
             if (reading)
                 read_ptr <= read_ptr + 7'd1;
diff --git a/rtl/top/pass_control.sv b/rtl/top/pass_control.sv
index b34bfe5..2519ad9 100644
--- a/rtl/top/pass_control.sv
+++ b/rtl/top/pass_control.sv
@@ -10,6 +10,7 @@ module pass_control
     input  logic                  rst,
     input  logic                  snap_valid,
     input  logic                  cand_arrived,
+    input  logic [7:0]            dropped,
     input  logic                  queue_holding,
     input  logic                  scaler_busy,
     input  logic                  job_offer,
@@ -85,7 +86,7 @@ module pass_control
     // PENDING and promised results
     // A candidate counts from the cycle after it is taken, when it sits in
     // the queue's port register, and the jobs of a start leave PENDING a
-    // cycle after it.
+    // cycle after it, together with the candidates that a flush drops.
     assign started = pass_start ? start_jobs : 3'd0;
     assign pending = waiting + 8'(cand_arrived);
 
@@ -94,7 +95,7 @@ module pass_control
             waiting <= '0;
             promised <= '0;
         end else begin
-            waiting <= pending - 8'(started);
+            waiting <= pending - 8'(started) - dropped;
             promised <= promised + 8'(started) - 8'(result_taken);
         end
     end
