--- a/rtl/inflate/decode_loop.sv
+++ b/rtl/inflate/decode_loop.sv
@@ -15,6 +15,7 @@
     input  logic        start,
     input  logic        flush,
     input  logic        room,
+    input  logic        hole_marked,
     input  logic [5:0]  consume,
     input  logic [5:0]  consume_later,
     output logic        active,
@@ -179,6 +180,19 @@
         end
     end
 
+    // Resend-hole stop, taken again here so that the enable reads a register beside the loop.
+    // Stopping only holds the enable low, so the window, the tables and the loop state wait as
+    // they do when the token queue is full.
+    logic hole_stop;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            hole_stop <= 1'b0;
+        end else begin
+            hole_stop <= hole_marked;
+        end
+    end
+
     // Window aligned by last cycle's shift, and refill above its valid bits. Cycles without a decode
     // realign the window by the header logic's consume at once, so the header logic always reads an
     // aligned window register. The code-length decoder's consume comes late and is applied a cycle
@@ -226,7 +240,7 @@
     assign window_low    = window[63:0];
     assign refill_ready  = (window_bits <= 8'd64) && !flush;
     assign refill_accept = refill_valid && refill_ready;
-    assign decode_enable = active && room && (window_bits >= 8'(MIN_BITS)) && !flush;
+    assign decode_enable = active && room && (window_bits >= 8'(MIN_BITS)) && !flush && !hole_stop;
 
     // The loop closes here: only the head follows the advance in this cycle
     logic [5:0]  shift;
--- a/rtl/inflate/inflate.sv
+++ b/rtl/inflate/inflate.sv
@@ -106,6 +106,21 @@
         end
     end
 
+    // Resend holes. An accepted beat with tuser[1] sets the stop, and any unmarked beat on offer
+    // clears it, accepted or not: with the FIFO full, the beat that ends the hole must get
+    // through while tready is low, or decode would never drain the FIFO.
+    logic hole_marked;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            hole_marked <= 1'b0;
+        end else if (s_axis_tvalid && s_axis_tready && s_axis_tuser[1]) begin
+            hole_marked <= 1'b1;
+        end else if (s_axis_tvalid && !s_axis_tuser[1]) begin
+            hole_marked <= 1'b0;
+        end
+    end
+
     // Front: frame unwrapper, header decoder and code decoder
     logic        tok_valid;
     logic        tok_ready;
@@ -131,6 +146,7 @@
         .rst_n              (rst_n),
         .test_mode          (test_mode_q),
         .enable             (enable),
+        .hole_marked        (hole_marked),
         .s_axis_tdata       (front_beat.data),
         .s_axis_tkeep       (front_beat.keep),
         .s_axis_tlast       (front_beat.last),
--- a/rtl/inflate/inflate_front.sv
+++ b/rtl/inflate/inflate_front.sv
@@ -10,6 +10,7 @@
     input  logic        rst_n,
     input  logic        test_mode,
     input  logic        enable,
+    input  logic        hole_marked,
 
     input  logic [63:0] s_axis_tdata,
     input  logic [7:0]  s_axis_tkeep,
@@ -40,7 +41,7 @@
     localparam int         ITEM_WIDTH   = 75;
     localparam int         TOKEN_WIDTH  = 76;
 
-    // tlast carries no framing, tuser[1] is unused in this revision, and no clock gate is placed
+    // tlast carries no framing, tuser[1] is taken at the ingress pins, and no clock gate is placed
     logic unused_inputs;
 
     assign unused_inputs = s_axis_tlast ^ s_axis_tuser[1] ^ test_mode;
@@ -269,6 +270,7 @@
         .start          (loop_start),
         .flush          (loop_flush),
         .room           (room),
+        .hole_marked    (hole_marked),
         .consume        (control_consume),
         .consume_later  (lengths_consume),
         .active         (loop_active),
