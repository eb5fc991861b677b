diff -ruN a/rtl/top/reg_bridge.sv b/rtl/top/reg_bridge.sv
--- a/rtl/top/reg_bridge.sv
+++ b/rtl/top/reg_bridge.sv
@@ -26,6 +26,7 @@
   input  logic                 state_done,
   input  logic [31:0]          state_rdata,
   output logic                 chain_request,
+  output logic                 chain_write,
   output logic                 chain_broadcast,
   output logic [1:0]           chain_hops,
   output logic [11:0]          chain_address,
@@ -56,7 +57,8 @@
 );
 
   localparam logic [31:0] IDENTITY = {16'h5341, 8'h01, 8'(LINES)};
-  localparam logic [11:0] PARTITION_WINDOW = 12'h008;
+  localparam logic [15:0] PARTITION_WINDOW = 16'h8008;
+  localparam logic [15:0] TABLE_WORD0_FENCE = 16'hC000;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -72,6 +74,10 @@
   logic [15:0] access_address;
   logic        request_sync;
   logic        ring_ready;
+  logic        fence;
+  logic        bank_fence;
+  logic        table_word0_write;
+  logic        cast_due;
 
   // CROSSING
   sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
@@ -135,7 +141,7 @@
       table_request <= 1'b0;
       state_request <= 1'b0;
       chain_request <= 1'b0;
-    end else if (!ring_ready) begin
+    end else if (!ring_ready && !cast_due) begin
       // A chain access that has left the top still gets its answer, which is dropped here.
       if ((state == WAIT_ANSWER || state == DRAIN) && !chain_answer)
         state <= DRAIN;
@@ -167,24 +173,28 @@
             state <= ANSWER;
           end
         WAIT_UNIT:
-          if (table_done || state_done) begin
+          if (table_done && table_word0_write) begin
+            table_request <= 1'b0;
+            chain_request <= 1'b1;
+            state <= WAIT_SEND;
+          end else if (table_done || state_done) begin
             table_request <= 1'b0;
             state_request <= 1'b0;
             acknowledge <= 1'b1;
             state <= ANSWER;
           end
         WAIT_SEND:
-          if (chain_sent) begin
+          if (chain_sent && !chain_broadcast) begin
             chain_request <= 1'b0;
-            if (chain_broadcast) begin
-              acknowledge <= 1'b1;
-              state <= ANSWER;
-            end else begin
-              state <= WAIT_ANSWER;
-            end
+            state <= WAIT_ANSWER;
           end
         WAIT_ANSWER:
-          if (chain_answer) begin
+          if (chain_answer && fence && chain_hops != 2'd3) begin
+            chain_request <= 1'b1;
+            state <= WAIT_SEND;
+          end else if (chain_answer && (answer_error || !ring_ready)) begin
+            state <= IDLE;
+          end else if (chain_answer) begin
             acknowledge <= 1'b1;
             state <= ANSWER;
           end
@@ -202,6 +212,16 @@
     end
 
   // HELD ACCESS AND ANSWER
+  // A partition holds one broadcast of each kind until it can serve it, so
+  // a broadcast that the ring causes (a broadcast write, the copy of a WINDOW
+  // write, TT_WORD0 after a write of table word 0) is followed by an answered
+  // read of each partition, partition 0 first, which that partition serves
+  // only after the broadcast, and is answered after partition 3's. The read
+  // is a bank read for a bank broadcast. Its address and partition are kept
+  // in the held address, 0xC000 on, so that the change adds no flip-flop.
+  // A ring reset lets a started broadcast and its reads finish, unanswered,
+  // because a broadcast left without its reads could be replaced, and a
+  // decoded WINDOW write, so that the partitions follow the top's W.
   always_ff @(posedge clk_core) begin
     if (state == IDLE && request_sync) begin
       access_write <= request_write;
@@ -209,33 +229,53 @@
       access_wdata <= request_wdata;
     end
 
+    // The partitions' WINDOW takes bits 2:0 of the copy.
+    if (state == DECODE && window_write)
+      access_address <= PARTITION_WINDOW;
+
+    if (state == WAIT_UNIT && table_done && table_word0_write)
+      access_address <= TABLE_WORD0_FENCE;
+
+    if (state == WAIT_SEND && chain_sent && chain_broadcast)
+      access_address[14] <= 1'b1;
+
+    if (state == WAIT_ANSWER && chain_answer && fence)
+      access_address[13:12] <= chain_hops + 2'd1;
+
     case (state)
       DECODE: begin
-        answer_error <= !(top_region || (broadcast_region && access_write));
+        answer_error <= !(top_region || table_region || state_region || partition_region ||
+                          (broadcast_region && access_write));
         answer_rdata <= top_rdata;
       end
-      WAIT_UNIT: begin
-        answer_error <= 1'b0;
+      WAIT_UNIT:
         answer_rdata <= table_done ? table_rdata : state_rdata;
-      end
-      WAIT_ANSWER: begin
-        answer_error <= 1'b0;
+      WAIT_ANSWER:
         answer_rdata <= chain_rdata;
-      end
       default: ;
     endcase
 
+    // A sequence that a ring reset cut is marked, so that it ends without an
+    // answer even when the ring is back and has sent the next request.
+    if (cast_due && !ring_ready)
+      answer_error <= 1'b1;
+
     // Writes answer 0, whatever the unit returns.
     if (access_write)
       answer_rdata <= 32'd0;
   end
 
   // CHAIN REQUEST
-  // A WINDOW write is copied to every partition by broadcast before it is answered.
-  assign chain_broadcast = access_address[15] || window_write;
-  assign chain_hops      = access_address[13:12];
-  assign chain_address   = window_write ? PARTITION_WINDOW : access_address[11:0];
-  assign chain_wdata     = window_write ? {29'd0, access_wdata[2:0]} : access_wdata;
+  assign table_word0_write = table_region && access_write && access_address[7:0] == 8'h00;
+  assign fence             = access_address[15:14] == 2'b11;
+  assign bank_fence        = access_address[11] && int'(access_address[9:7]) < LINES;
+  assign cast_due          = ((state == WAIT_SEND || state == WAIT_ANSWER) && access_address[15]) ||
+                             (state == WAIT_UNIT && table_word0_write) || (state == DECODE && window_write);
+  assign chain_broadcast   = access_address[15:14] == 2'b10;
+  assign chain_write       = access_write && !fence;
+  assign chain_hops        = access_address[13:12];
+  assign chain_address     = fence ? {bank_fence, 11'd0} : access_address[11:0];
+  assign chain_wdata       = access_wdata;
 
   assign access_offset = access_address[7:0];
 
diff -ruN a/rtl/top/symbol_aligner.sv b/rtl/top/symbol_aligner.sv
--- a/rtl/top/symbol_aligner.sv
+++ b/rtl/top/symbol_aligner.sv
@@ -140,6 +140,7 @@
   logic                state_done;
   logic [31:0]         state_rdata;
   logic                bridge_chain_request;
+  logic                bridge_chain_write;
   logic                bridge_chain_broadcast;
   logic [1:0]          bridge_chain_hops;
   logic [11:0]         bridge_chain_address;
@@ -187,6 +188,7 @@
     .state_done         (state_done),
     .state_rdata        (state_rdata),
     .chain_request      (bridge_chain_request),
+    .chain_write        (bridge_chain_write),
     .chain_broadcast    (bridge_chain_broadcast),
     .chain_hops         (bridge_chain_hops),
     .chain_address      (bridge_chain_address),
@@ -252,7 +254,7 @@
     .loop_sent         (loop_chain_sent),
     .loop_answer       (loop_chain_answer),
     .ring_request      (bridge_chain_request),
-    .ring_write        (access_write),
+    .ring_write        (bridge_chain_write),
     .ring_broadcast    (bridge_chain_broadcast),
     .ring_hops         (bridge_chain_hops),
     .ring_address      (bridge_chain_address),
@@ -369,7 +371,7 @@
 
   // PARTITIONS
   // Tones go straight to each partition, whose input register is the block's west input register.
-  tone_partition u_part0 (
+  tone_partition #(.LINES(LINES)) u_part0 (
     .clk_core     (clk_core),
     .rst_core_n   (rst_core_n),
     .test_mode    (test_mode),
@@ -410,7 +412,7 @@
     .pos_tone     (pos_tone)
   );
 
-  tone_partition u_part1 (
+  tone_partition #(.LINES(LINES)) u_part1 (
     .clk_core     (clk_core),
     .rst_core_n   (rst_core_n),
     .test_mode    (test_mode),
@@ -451,7 +453,7 @@
     .pos_tone     ()
   );
 
-  tone_partition u_part2 (
+  tone_partition #(.LINES(LINES)) u_part2 (
     .clk_core     (clk_core),
     .rst_core_n   (rst_core_n),
     .test_mode    (test_mode),
@@ -492,7 +494,7 @@
     .pos_tone     ()
   );
 
-  tone_partition u_part3 (
+  tone_partition #(.LINES(LINES)) u_part3 (
     .clk_core     (clk_core),
     .rst_core_n   (rst_core_n),
     .test_mode    (test_mode),
