--- a/tb/inflate_tb.sv
+++ b/tb/inflate_tb.sv
@@ -19,6 +19,18 @@
     localparam logic [7:0] CSR_CONTROLS   = 8'h07;
     localparam logic [7:0] CSR_COPY_WIDTH = 8'h08;
 
+    // Resend-hole stop, copied from model/timing.py: decode is stopped from the second cycle after
+    // an accepted marked beat to the first cycle after the next beat is offered, and a CODES read
+    // counts the codes decoded up to two cycles before it
+    localparam int HOLE_STOP_CYCLES   = 2;
+    localparam int HOLE_RESUME_CYCLES = 2;
+    localparam int CODES_READ_CYCLES  = 2;
+
+    // Idle ingress before a marked beat that leaves the partition drained, and the code rate that
+    // marks must leave in the cycles that they do not stop
+    localparam int  DRAINED_CYCLES       = 1000;
+    localparam real MARKED_CODES_MINIMUM = 0.99;
+
     logic         clk = 1'b0;
     logic         rst_n = 1'b0;
 
@@ -151,6 +163,59 @@
         end
     end
 
+    // Resend holes at the pins. Each stop is kept as the cycles in which decode must not run,
+    // [start, end), with end unknown while the next beat has not been offered. A reset ends it.
+    longint hole_start [$];
+    longint hole_end [$];
+    bit     hole_open = 0;
+    bit     hole_drained = 0;
+    bit     hole_waited = 0;
+    int     full_marks = 0;
+    longint last_accept = 0;
+    longint offer_begin = 0;
+    bit     offer_waiting = 0;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            if (hole_open) hole_end[$] = cycle;
+            hole_open = 0;
+            offer_waiting = 0;
+        end else begin
+            if (s_axis_tvalid && !offer_waiting) offer_begin = cycle;
+            if (hole_open && s_axis_tvalid && !s_axis_tuser[1]) begin
+                hole_end[$] = cycle + HOLE_RESUME_CYCLES;
+                hole_open = 0;
+                if (hole_drained && !s_axis_tready) begin
+                    fail($sformatf("s_axis_tready low for the beat after a mark on a drained partition (cycle %0d)", cycle));
+                end
+
+                // A marked beat that waited for tready and left it low took the buffer's last entry
+                if (hole_waited && !s_axis_tready) full_marks++;
+            end
+            if (s_axis_tvalid && s_axis_tready && s_axis_tuser[1]) begin
+                if (hole_open) fail($sformatf("two marked beats in a row (cycle %0d)", cycle));
+                hole_start.push_back(cycle + HOLE_STOP_CYCLES);
+                hole_end.push_back(-1);
+                hole_open = 1;
+                hole_drained = offer_begin - last_accept >= DRAINED_CYCLES;
+                hole_waited  = offer_waiting;
+            end
+            if (s_axis_tvalid && s_axis_tready) last_accept = cycle;
+            offer_waiting = s_axis_tvalid && !s_axis_tready;
+        end
+    end
+
+    // Decode cycles from first to last - 1 that a stop covers
+    function automatic longint stopped_cycles(longint first, longint last);
+        longint total = 0;
+        for (int i = 0; i < hole_start.size(); i++) begin
+            longint from = hole_start[i] > first ? hole_start[i] : first;
+            longint to   = (hole_end[i] < 0 || hole_end[i] > last) ? last : hole_end[i];
+            if (to > from) total += to - from;
+        end
+        return total;
+    endfunction
+
     // Outputs while in reset, once the synchronous reset has taken one edge
     always @(posedge clk) begin
         if (!rst_n && reset_age >= 2) begin
@@ -385,11 +450,76 @@
         if (code_counts.size() > 0 && longint'(codes) < code_counts[$]) begin
             fail($sformatf("CODES fell from %0d to %0d", code_counts[$], codes));
         end
+        if (code_counts.size() > 0) check_hole_codes(code_cycles[$], code_counts[$], issued, codes);
         code_cycles.push_back(issued);
         code_counts.push_back(codes);
         repeat (14) @(negedge clk);
     endtask
 
+    // Two CODES reads with only stopped decode cycles between them must agree
+    int hole_pairs = 0;
+
+    task automatic check_hole_codes(longint first_read, longint first_codes, longint second_read,
+                                    longint second_codes);
+        longint first_decode  = first_read - CODES_READ_CYCLES + 1;
+        longint second_decode = second_read - CODES_READ_CYCLES;
+
+        for (int i = 0; i < hole_start.size(); i++) begin
+            if (first_decode >= hole_start[i] && (hole_end[i] < 0 || second_decode < hole_end[i])) begin
+                hole_pairs++;
+                if (second_codes != first_codes) begin
+                    fail($sformatf("CODES rose from %0d to %0d between reads in cycles %0d and %0d, in a resend-hole stop from cycle %0d",
+                                   first_codes, second_codes, first_read, second_read, hole_start[i]));
+                end
+                return;
+            end
+        end
+    endtask
+
+    // Code rate of the marked workload over the cycles that no stop covers: the samples from the
+    // second to the second-to-last of the longest series in which every step rises or lies in a stop
+    task automatic report_marked_codes_per_cycle();
+        int     best_first = 0;
+        int     best_length = 0;
+        int     first = 0;
+        int     inner_first;
+        int     inner_last;
+        longint codes;
+        longint cycles;
+        longint stopped;
+        real    rate;
+
+        for (int i = 1; i <= code_counts.size(); i++) begin
+            if (i == code_counts.size()
+                || (code_counts[i] <= code_counts[i-1]
+                    && stopped_cycles(code_cycles[i-1] - CODES_READ_CYCLES + 1, code_cycles[i] - CODES_READ_CYCLES + 1)
+                       < code_cycles[i] - code_cycles[i-1])) begin
+                if (i - first > best_length) begin
+                    best_first  = first;
+                    best_length = i - first;
+                end
+                first = i;
+            end
+        end
+        if (best_length < 5) begin
+            fail($sformatf("CODES rose over %0d samples only, too few to measure", best_length));
+            return;
+        end
+        inner_first = best_first + 1;
+        inner_last  = best_first + best_length - 2;
+        codes   = code_counts[inner_last] - code_counts[inner_first];
+        cycles  = code_cycles[inner_last] - code_cycles[inner_first];
+        stopped = stopped_cycles(code_cycles[inner_first] - CODES_READ_CYCLES + 1,
+                                 code_cycles[inner_last] - CODES_READ_CYCLES + 1);
+        rate = real'(codes) / real'(cycles - stopped);
+        $display("FIGURE codes_per_cycle_marked %.4f", rate);
+        $display("codes %0d over cycles %0d, of which %0d stopped by marks and left out", codes, cycles,
+                 stopped);
+        if (rate < MARKED_CODES_MINIMUM) begin
+            fail($sformatf("%.4f codes per cycle outside the stops, below %.2f", rate, MARKED_CODES_MINIMUM));
+        end
+    endtask
+
     // Rate between the second and the second-to-last sample of the longest rise
     task automatic report_codes_per_cycle();
         int best_first = 0;
@@ -514,6 +644,53 @@
         $display("early copy resets done at cycle %0d", cycle);
     endtask
 
+    // Marked runs: CODES is sampled throughout. The holes run resets the partition in the first
+    // stop after half of the stream, lets the rest be discarded, and then plays the whole stream
+    // again.
+    task automatic run_holes(longint limit);
+        bit reset_pending = test == "holes";
+
+        while (!(source.done() && sink.done())) begin
+            sample_codes();
+            if (reset_pending && source.accepted >= source.count / 2 && hole_open
+                && cycle - hole_start[$] > 20) begin
+                reset_in_stop();
+                reset_pending = 0;
+            end
+            if (cycle > limit) break;
+        end
+        wait_for_end(limit);
+        if (reset_pending) fail("no resend-hole stop after half of the stream to reset in");
+        $display("%0d resend-hole stops, %0d pairs of CODES reads inside them, %0d marks into a full buffer",
+                 hole_start.size(), hole_pairs, full_marks);
+        if (hole_pairs == 0) fail("no pair of CODES reads fell inside a resend-hole stop");
+        if (test == "holes_workload" && full_marks == 0) fail("no marked beat took the input buffer's last entry");
+        if (test == "holes_workload") report_marked_codes_per_cycle();
+    endtask
+
+    task automatic reset_in_stop();
+        $display("rst_n in the resend-hole stop from cycle %0d", hole_start[$]);
+        sink.comparing      = 0;
+        sink.expect_silence = 1;
+        source.clear_new_connection = 1;
+        apply_reset();
+        sink.clear_totals();
+        code_cycles.delete();
+        code_counts.delete();
+        csr_expect(CSR_STATUS, 32'hF, 32'h4, "STATUS in the first cycle after reset");
+
+        while (!source.done()) @(negedge clk);
+        repeat (400) @(negedge clk);
+        csr_expect(CSR_MESSAGES, '1, 32'h0, "MESSAGES after discarding");
+        csr_expect(CSR_CODES, '1, 32'h0, "CODES after discarding");
+
+        source.clear_new_connection = 0;
+        sink.restart();
+        sink.expect_silence = 0;
+        sink.comparing      = 1;
+        source.start(0);
+    endtask
+
     // The reset and backpressure runs replay the blocks vectors unless told otherwise
     task automatic load_vectors();
         string base;
@@ -572,6 +749,10 @@
                 report_codes_per_cycle();
             end
 
+            "holes", "holes_workload": begin
+                run_holes(limit);
+            end
+
             "backpressure": begin
                 while (source.accepted < source.count / 2) @(negedge clk);
                 check_disable();
--- a/tb/feed_merger_tb.sv
+++ b/tb/feed_merger_tb.sv
@@ -1201,6 +1201,80 @@
         $display("early copy resets done at cycle %0d", cycle);
     endtask
 
+    // Resend holes at each partition's port: decode stops from HOLE_STOP_CYCLES after an
+    // accepted marked beat until HOLE_RESUME_CYCLES after the next beat on offer (copied from
+    // model/timing.py of the changed revision)
+    localparam int HOLE_STOP_CYCLES   = 2;
+    localparam int HOLE_RESUME_CYCLES = 2;
+
+`ifdef HOLE_STOP_PROBES
+    // The stop is judged on each partition's own port and decode enable. Sign-off's bench must
+    // not reach inside dut, so these probes are built only by make eco-sim-feed_merger.
+    logic [3:0] decode_enable;
+
+    assign decode_enable = {dut.u_inflate3.u_front.decode_enable, dut.u_inflate2.u_front.decode_enable,
+                            dut.u_inflate1.u_front.decode_enable, dut.u_inflate0.u_front.decode_enable};
+
+    // Each connection's latest stop is the cycles [hole_start, hole_end), with hole_end unknown
+    // while the next beat has not been offered. A partition reset ends it.
+    longint hole_start [4] = '{default: -1};
+    longint hole_end [4] = '{default: -1};
+    bit     hole_open [4] = '{default: 0};
+    int     hole_stops [4] = '{default: 0};
+    int     hole_resumed [4] = '{default: 0};
+    longint book_stopped = 0;
+
+    function automatic bit in_stop(int k);
+        return hole_start[k] >= 0 && cycle >= hole_start[k] && (hole_open[k] || cycle < hole_end[k]);
+    endfunction
+
+    always @(posedge clk) begin
+        if (in_stop(0) && in_stop(1)) book_stopped++;
+        for (int k = 0; k < 4; k++) begin
+            if (!dut.partition_rst_n[k]) begin
+                if (hole_open[k] || hole_end[k] > cycle) hole_end[k] = cycle;
+                hole_open[k] = 0;
+            end else begin
+                if (in_stop(k) && decode_enable[k]) begin
+                    fail($sformatf("connection %0d: decode in cycle %0d, inside the resend-hole stop from cycle %0d",
+                                   k, cycle, hole_start[k]));
+                end
+
+                // Decode in the stop's first cycle after means that the stop held codes
+                if (!hole_open[k] && hole_start[k] >= 0 && cycle == hole_end[k] && decode_enable[k]) begin
+                    hole_resumed[k]++;
+                end
+                if (hole_open[k] && dut.in_tvalid[k] && !dut.in_tuser[k][1]) begin
+                    hole_end[k]  = cycle + HOLE_RESUME_CYCLES;
+                    hole_open[k] = 0;
+                end
+                if (dut.in_tvalid[k] && dut.in_tready[k] && dut.in_tuser[k][1]) begin
+                    if (hole_open[k]) fail($sformatf("connection %0d: two marked beats in a row (cycle %0d)", k, cycle));
+                    hole_start[k] = cycle + HOLE_STOP_CYCLES;
+                    hole_end[k]   = -1;
+                    hole_open[k]  = 1;
+                    hole_stops[k]++;
+                end
+            end
+        end
+    end
+
+    // Both connections of book 0 must have a stop that held codes, and stops at the same time
+    task automatic report_holes();
+        for (int k = 0; k < 4; k++) begin
+            $display("connection %0d: %0d resend-hole stops, %0d of them with decode resuming in their first cycle after",
+                     k, hole_stops[k], hole_resumed[k]);
+        end
+        $display("connections 0 and 1 stopped together for %0d cycles", book_stopped);
+        if (hole_resumed[0] == 0 || hole_resumed[1] == 0) fail("no stop on connection 0 or 1 held codes ready to decode");
+        if (book_stopped == 0) fail("the stops of connections 0 and 1 never overlap");
+    endtask
+`else
+    task automatic report_holes();
+        fail("the resend-hole run needs the bench built with HOLE_STOP_PROBES");
+    endtask
+`endif
+
     // Sequence of one run
     // Once the script and the streams are done, the egress may stay silent this long
     localparam int IDLE_LIMIT = 10000;
@@ -1283,6 +1357,7 @@
             end
         end
         compared_run(limit);
+        if (test == "book_holes") report_holes();
 
         finish();
     end
