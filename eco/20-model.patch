--- a/model/inflate_model.py
+++ b/model/inflate_model.py
@@ -4,6 +4,10 @@
 It walks the bytes through a WebSocket frame parser, inflates each compressed message against
 the connection's 16 KB window, extracts the fields and cuts the bytes into 32-byte link beats.
 It is not cycle-exact: only the order and contents of link beats are modelled.
+
+In the changed revision a beat marked with tuser[1] (a resend hole) stops decode until the next
+beat is offered. That changes when codes are decoded, never which bytes leave, so the link beats
+are the same with and without marks. model/timing.py gives the cycles of the stop.
 """
 
 from dataclasses import dataclass, field
@@ -175,6 +179,7 @@
         # had any part of its codes decoded
         self.codes_low = 0
         self.codes_high = 0
+        self.marked = False
         self._new_connection()
 
     def _new_connection(self):
@@ -387,6 +392,11 @@
 
     def beat(self, beat):
         self.beat_index += 1
+        # The offload engine marks one beat per hole and never two in a row. Two marked beats in a
+        # row would let the second set the stop before any unmarked beat could clear it.
+        if beat.user & 2 and self.marked:
+            raise UnsupportedCase("two consecutive beats marked as resend holes")
+        self.marked = bool(beat.user & 2)
         if self.open is not None:
             self.open.before_last = len(self.open.payload)
         if beat.user & 1:
--- a/model/timing.py
+++ b/model/timing.py
@@ -2,7 +2,7 @@
 
 The model is not cycle-exact elsewhere. These numbers hold for a message whose last ingress beat
 arrives after the partition has drained everything before it, and tests/unit/latency measures
-them on the RTL.
+them on the RTL. The resend-hole constants belong to the changed revision.
 """
 
 # Ingress register of the top, between our pin and the partition's port
@@ -32,14 +32,33 @@
 # than one cycle in the copy engine, which copy_exit_cycles does not count.
 COPY_BYTES = 16
 
+# Resend-hole stop of the changed revision, in cycles at the partition's port, each cycle named
+# by the rising edge that ends it. A marked beat accepted in cycle t stops decode from cycle
+# t + HOLE_STOP_CYCLES. The first unmarked beat offered after it, in cycle u, lets decode run
+# again from cycle u + HOLE_RESUME_CYCLES, so decode is stopped for u - t cycles.
+HOLE_STOP_CYCLES = 2
+HOLE_RESUME_CYCLES = 2
+
+# A CODES read whose request is taken in cycle r counts the codes decoded up to cycle r - 2
+CODES_READ_CYCLES = 2
+
+# With the partition drained, the first code of a beat accepted in cycle t is decoded in cycle
+# t + 5, so a stop delays a drained message only when the next beat comes more than three
+# cycles after its marked last beat
+BEAT_DECODE_CYCLES = 5
 
-def copy_exit_cycles(compressed=False, late_codes=0, at_pin=False):
+
+def copy_exit_cycles(compressed=False, late_codes=0, at_pin=False, hole_wait=None):
     """Cycles from the accepting edge of a message's last beat to its last byte out of the copy
     engine. late_codes counts the Huffman codes decoded from the last beat, end of block
-    included; each code before end of block adds a cycle."""
+    included; each code before end of block adds a cycle. hole_wait, for a last beat marked as a
+    resend hole, is the number of cycles from its acceptance to the offer of the next beat. An
+    uncompressed message does not pass the decode loop and is not delayed."""
     cycles = PARTITION_COPY_EXIT_CYCLES
     if compressed and late_codes > 1:
         cycles += late_codes - 1
+    if compressed and hole_wait is not None:
+        cycles += max(0, hole_wait + HOLE_RESUME_CYCLES - BEAT_DECODE_CYCLES)
     if at_pin:
         cycles += INGRESS_REGISTER_CYCLES
     return cycles
