--- a/designs/bmrx_lane.json
+++ b/designs/bmrx_lane.json
@@ -74,7 +74,8 @@
       "+test=reset_ring",
       "+test=ring",
       "+test=exact",
-      "+test=late_arrival"
+      "+test=late_arrival",
+      "+test=late_end"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/bmrx_lane_tb.sv
+++ b/tb/bmrx_lane_tb.sv
@@ -1242,6 +1242,129 @@
         end
     endtask
 
+    // one slot of the late_end run, with the noise block restarted at the same sample in every slot so
+    // that a burst at the same d gives the same metrics
+    localparam LATE_END_NOISE = 200;
+
+    task late_end_slot(input integer d, input integer cycles, inout integer free, output integer beat);
+        integer start;
+        integer index;
+        integer wb_before;
+        reg [127:0] entry [0:3];
+        begin
+            for (index = 0; index < 4; index = index + 1)
+                entry[index] = store[4 * burst_leaf(source, SINGLE) + index];
+            start = (cycle + 20 > free) ? cycle + 20 : free;
+            free = start + cycles + GUARD_CYCLES;
+            fail_beat_cycle = -1;
+            wb_before = wb_bursts;
+            schedule_slot(start, SINGLE, d, cycles, 8, AFTER_WINDOW);
+            slot_noise[slot_count - 1] = LATE_END_NOISE;
+            wait_outputs(2000);
+            read_result;
+            beat = (fail_beat_cycle < 0) ? -1 : fail_beat_cycle - start - 1;
+            if (wb_bursts != wb_before) begin
+                $display("ERROR burst at d = %0d in a slot of %0d cycles: written back", d, cycles);
+                errors = errors + 1;
+            end
+            for (index = 0; index < 4; index = index + 1) begin
+                if (store[4 * burst_leaf(source, SINGLE) + index] !== entry[index]) begin
+                    $display("ERROR burst at d = %0d in a slot of %0d cycles changed word %0d of its leaf", d, cycles, index);
+                    errors = errors + 1;
+                end
+            end
+        end
+    endtask
+
+    // A burst past the window is first played in a full slot, which gives the cycle F of its late
+    // failure beat. It is then played again with slot_end in cycle 132, 133, F - 3, F - 2 and F - 1.
+    // A slot_end in cycle s fails it in cycle s + 2 while that is before F, as found once the
+    // decision is taken, as late with bit 5 when both fall in cycle F, and not at all after F.
+    task test_late_end;
+        integer free;
+        integer d;
+        integer leaf;
+        integer written;
+        integer failed;
+        integer late_beat;
+        integer beat;
+        integer best;
+        integer timing;
+        integer step;
+        integer ending;
+        integer expected_beat;
+        integer marked;
+        integer found_ended;
+        reg [7:0] expected;
+        begin
+            watchdog_cycles = 200000;
+            start_lane;
+            gate_open = 1;
+            leaf = burst_leaf(source, SINGLE);
+            written = 0;
+            failed = 0;
+            marked = 0;
+            found_ended = 0;
+            free = cycle + 20;
+            schedule_slot(free, SINGLE, arrival(SINGLE), full_slot(SINGLE), 8, RECEIVED);
+            free = free + full_slot(SINGLE) + GUARD_CYCLES;
+            wait_outputs(2000);
+            written = written + 1;
+            read_result;
+            check_result(-1, 8'b0000_0011, leaf, written, failed);
+
+            for (d = 66; d <= 106; d = d + 8) begin
+                late_end_slot(d, full_slot(SINGLE), free, late_beat);
+                failed = failed + 1;
+                if (status_bytes[1][6] !== 1'b1) begin
+                    check_result(d, 8'b0001_0100, leaf, written, failed);
+                end else begin
+                    marked = marked + 1;
+                    best = {status_bytes[3], status_bytes[2]};
+                    timing = status_bytes[6];
+                    check_result(d, 8'b0101_0100, leaf, written, failed);
+                    for (step = 0; step < 5; step = step + 1) begin
+                        ending = (step == 0) ? MISSED_BEAT - 2 : (step == 1) ? MISSED_BEAT - 1 : late_beat + step - 5;
+                        if (step < 2 || ending > MISSED_BEAT - 1) begin
+                            if (ending + EARLY_BEAT < late_beat) begin
+                                expected_beat = ending + EARLY_BEAT;
+                                expected = (ending < MISSED_BEAT - 1) ? 8'b0011_0100 : 8'b0011_0101;
+                                if (ending >= MISSED_BEAT - 1)
+                                    found_ended = found_ended + 1;
+                            end else if (ending + EARLY_BEAT == late_beat) begin
+                                expected_beat = late_beat;
+                                expected = 8'b0111_0100;
+                            end else begin
+                                expected_beat = late_beat;
+                                expected = 8'b0101_0100;
+                            end
+                            late_end_slot(d, ending + 1, free, beat);
+                            failed = failed + 1;
+                            if (beat != expected_beat || (status_bytes[1] & 8'b0111_0111) !== expected
+                                || {status_bytes[9], status_bytes[8]} !== written[15:0] || {status_bytes[11], status_bytes[10]} !== failed[15:0]
+                                || (ending >= MISSED_BEAT - 1 && ({status_bytes[3], status_bytes[2]} !== best || status_bytes[6] !== timing))) begin
+                                $display("ERROR burst at d = %0d, slot_end in cycle %0d: failure beat in cycle %0d, result %b, metric %0d, timing %0d, written %0d, failed %0d",
+                                         d, ending, beat, status_bytes[1], {status_bytes[3], status_bytes[2]}, status_bytes[6],
+                                         {status_bytes[9], status_bytes[8]}, {status_bytes[11], status_bytes[10]});
+                                $display("ERROR expected cycle %0d, result %b (bit 3 not compared), metric %0d, timing %0d, written %0d, failed %0d",
+                                         expected_beat, expected, best, timing, written, failed);
+                                errors = errors + 1;
+                                written = {status_bytes[9], status_bytes[8]};
+                                failed = {status_bytes[11], status_bytes[10]};
+                            end
+                        end
+                    end
+                end
+            end
+            $display("late_end: %0d of 6 arrivals marked late, %0d slots ended between the decision and the late mark", marked,
+                     found_ended);
+            if (found_ended == 0) begin
+                $display("ERROR bench: no slot ended between the decision and a late mark");
+                errors = errors + 1;
+            end
+        end
+    endtask
+
     // status and settings while the gate is closed
     task test_ring;
         integer start;
@@ -1345,6 +1468,8 @@
             test_exact;
         else if (test == "late_arrival")
             test_late_arrival;
+        else if (test == "late_end")
+            test_late_end;
         else begin
             $display("ERROR unknown test %s", test);
             errors = errors + 1;
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -330,6 +330,23 @@
        must come in cycle 135 to max(135, d + 131), with d the timing in its
        status.
      - lane datapath, settings, stored state
+   * - ``+test=late_arrival``
+     - every arrival from d = 56 to 130 in slots of one leaf, each burst
+       after the window followed by an on-time burst of the leaf. A burst
+       inside the window is received. After it, a burst whose best metric
+       reaches the threshold fails as a late preamble (failure beat in cycle
+       135 to max(135, d + 131), status byte 1 bit 6), one below it as a
+       missed preamble, and one at d = 65 may also be received at timing 64.
+       No failure writes back or changes the leaf's entry.
+     - late preamble
+   * - ``+test=late_end``
+     - six bursts after the window (d = 66 to 106), each in a full slot and
+       then again with ``slot_end`` in cycle 132, 133, F - 3, F - 2 and
+       F - 1, where F is the cycle of its late failure beat. The noise block
+       restarts at the same sample in every slot, so the metrics repeat. The
+       failure beat, status byte 1, best metric, timing and counters must
+       follow *Lane*, "Burst phases", and nothing is written back.
+     - late preamble, early end
 
 In every run ``ring_out_valid`` and ``ring_out_data`` must be 0 while the ring
 reset is held.
