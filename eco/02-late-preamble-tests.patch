diff --git a/designs/bmrx_lane.json b/designs/bmrx_lane.json
index 2b942b7..ac95039 100644
--- a/designs/bmrx_lane.json
+++ b/designs/bmrx_lane.json
@@ -73,7 +73,8 @@
       "+test=reset_dsp",
       "+test=reset_ring",
       "+test=ring",
-      "+test=exact"
+      "+test=exact",
+      "+test=late_arrival"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/bmrx_cases.svh b/tb/bmrx_cases.svh
index a594bb7..2702494 100644
--- a/tb/bmrx_cases.svh
+++ b/tb/bmrx_cases.svh
@@ -25,7 +25,7 @@ localparam OFFSET = 11;
 // the lane's default; the benches never override it
 localparam EQ_TAPS = 3;
 
-localparam PLAYS = 32;
+localparam PLAYS = 160;
 localparam EXPECTS = 32;
 
 reg [23:0] case_samples [0:LANES*SAMPLE_STRIDE-1];
@@ -281,7 +281,7 @@ task scoreboard_clear;
     end
 endtask
 
-// fail 1 expects the single error beat of a failed burst
+// fail 1 expects the single error beat of a failed burst, and fail 2 either that beat or the payload
 task expect_output(input integer lane, input integer burst, input integer leaf, input integer fail);
     integer entry;
     begin
@@ -353,7 +353,7 @@ task check_beat(input integer lane, input integer now, input [3:0] data, input [
                 $display("ERROR lane %0d cycle %0d: leaf %0d, expected %0d", lane, now, leaf, expect_leaf[entry]);
                 errors = errors + 1;
             end
-            if (expect_fail[entry] != 0) begin
+            if (expect_fail[entry] == 1 || (expect_fail[entry] == 2 && symbol_index[lane] == 0 && error === 1'b1)) begin
                 if (first !== 1'b1 || last !== 1'b1 || error !== 1'b1 || data !== 4'd0) begin
                     $display("ERROR lane %0d cycle %0d: failed burst beat has first %b last %b error %b data %h, expected 1 1 1 0",
                              lane, now, first, last, error, data);
diff --git a/tb/bmrx_lane_tb.sv b/tb/bmrx_lane_tb.sv
index 8865620..aaf220e 100644
--- a/tb/bmrx_lane_tb.sv
+++ b/tb/bmrx_lane_tb.sv
@@ -211,6 +211,12 @@ module bmrx_lane_tb;
     localparam RECEIVED = 0;
     localparam MISSED_PREAMBLE = 1;
     localparam ENDED_EARLY = 2;
+    localparam AFTER_WINDOW = 3;
+    localparam WINDOW_EDGE = 4;
+
+    // acquisition window and default threshold
+    localparam WINDOW_LAST = 64;
+    localparam THRESHOLD = 384;
 
     // The first preamble symbol is on time at sample d, slot_end comes after the given number of
     // cycles, and the seed words reach the pins from seed_delay to seed_delay + 3.
@@ -235,7 +241,8 @@ module bmrx_lane_tb;
                 slot_fail_beat[slot_count] = -1;
             slot_count = slot_count + 1;
             play(source, burst, start + d - LEAD_SAMPLES - burst_on_time(source, burst));
-            expect_output(source, burst, burst_leaf(source, burst), (outcome != RECEIVED || burst_is_noise(source, burst)) ? 1 : 0);
+            expect_output(source, burst, burst_leaf(source, burst),
+                          (outcome == WINDOW_EDGE) ? 2 : (outcome != RECEIVED || burst_is_noise(source, burst)) ? 1 : 0);
         end
     endtask
 
@@ -261,6 +268,7 @@ module bmrx_lane_tb;
     integer wb_last_cycle;
     integer wb_bursts;
     integer last_symbol_cycle;
+    integer fail_beat_cycle;
     integer idle_expected;
     reg [127:0] wb_words_seen [0:3];
 
@@ -332,8 +340,11 @@ module bmrx_lane_tb;
                         $display("ERROR cycle %0d: failure beat %0d cycles late", cycle, cycle - slot_fail_beat[slot_current]);
                         errors = errors + 1;
                     end
-                    if (sym_error === 1'b1 && slot_current >= 0 && slot_outcome[slot_current] == MISSED_PREAMBLE)
+                    if (sym_error === 1'b1 && slot_current >= 0
+                        && slot_outcome[slot_current] != ENDED_EARLY && slot_outcome[slot_current] != RECEIVED)
                         idle_expected = cycle + 1;
+                    if (sym_error === 1'b1)
+                        fail_beat_cycle = cycle;
                     if (sym_last === 1'b1 && sym_error !== 1'b1) begin
                         last_symbol_cycle = cycle;
                         idle_expected = cycle + IDLE_AFTER_LAST;
@@ -341,6 +352,11 @@ module bmrx_lane_tb;
                     check_beat(source, cycle, sym_data, sym_leaf, sym_first, sym_last, sym_error);
                 end
                 if (wb_valid === 1'b1) begin
+                    if (slot_current >= 0 && slot_outcome[slot_current] != RECEIVED && slot_outcome[slot_current] != WINDOW_EDGE) begin
+                        $display("ERROR cycle %0d: writeback word %0d of leaf %0d from a slot that must write nothing back",
+                                 cycle, wb_index, wb_leaf);
+                        errors = errors + 1;
+                    end
                     if (wb_expected_index == 0) begin
                         wb_leaf_now = wb_leaf;
                         if (cycle != last_symbol_cycle + WRITEBACK_AFTER_LAST) begin
@@ -371,7 +387,8 @@ module bmrx_lane_tb;
             if (idle_expected >= 0 && cycle >= idle_expected) begin
                 if (busy !== 1'b0 && cycle == idle_expected) begin
                     $display("ERROR cycle %0d: busy still high when the lane should be idle (%0d cycles after sym_last or the failure beat)", cycle,
-                             (slot_outcome[slot_current] == MISSED_PREAMBLE) ? 1 : IDLE_AFTER_LAST);
+                             (slot_outcome[slot_current] == MISSED_PREAMBLE || slot_outcome[slot_current] == AFTER_WINDOW) ? 1
+                             : IDLE_AFTER_LAST);
                     errors = errors + 1;
                 end
                 if (busy === 1'b0)
@@ -466,6 +483,7 @@ module bmrx_lane_tb;
         wb_last_cycle = 0;
         wb_bursts = 0;
         last_symbol_cycle = 0;
+        fail_beat_cycle = -1;
         idle_expected = -1;
         busy_seen = 1;
         busy_before = 0;
@@ -1040,6 +1058,182 @@ module bmrx_lane_tb;
         end
     endtask
 
+    // Result, best metric, timing, leaf and counters of the last burst from a fresh snapshot, byte 0
+    // left alone
+    task read_result;
+        integer index;
+        integer tries;
+        reg [7:0] value;
+        begin
+            ring_access(1, SNAPSHOT, 8'h01, 0, value);
+            value = 8'h00;
+            tries = 0;
+            while (value[0] !== 1'b1 && tries < 4) begin
+                ring_access(0, SNAPSHOT, 8'h00, 0, value);
+                tries = tries + 1;
+            end
+            if (value[1:0] !== 2'b11) begin
+                $display("ERROR snapshot not taken (%h)", value);
+                errors = errors + 1;
+            end
+            for (index = 11; index >= 1; index = index - 1) begin
+                if (index < 4 || index > 5) begin
+                    ring_access(0, LANE_STATUS + index, 8'h00, 0, value);
+                    status_bytes[index] = value;
+                end
+            end
+        end
+    endtask
+
+    // Bit 3 of the result is not compared. The counts follow the status after a mismatch, so that one
+    // wrong burst is reported once.
+    task check_result(input integer d, input [7:0] result, input integer leaf, inout integer written, inout integer failed);
+        begin
+            if ((status_bytes[1] & 8'b0111_0111) !== result || status_bytes[7] !== leaf[7:0]
+                || {status_bytes[9], status_bytes[8]} !== written[15:0] || {status_bytes[11], status_bytes[10]} !== failed[15:0]) begin
+                $display("ERROR status after the burst at d = %0d: result %b leaf %0d written %0d failed %0d", d,
+                         status_bytes[1], status_bytes[7], {status_bytes[9], status_bytes[8]}, {status_bytes[11], status_bytes[10]});
+                $display("ERROR expected result %b (bit 3 not compared), leaf %0d, written %0d, failed %0d", result, leaf,
+                         written, failed);
+                errors = errors + 1;
+                written = {status_bytes[9], status_bytes[8]};
+                failed = {status_bytes[11], status_bytes[10]};
+            end
+        end
+    endtask
+
+    // A late preamble fails in cycle 135, or in cycle g + 7 for the first guard position g above 128
+    // whose metric exceeds twice the best. The guard ends at position p + 62, with p = timing + 62.
+    task check_late_beat(input integer d, input integer start, input integer timing);
+        integer last;
+        begin
+            last = (timing + 131 > MISSED_BEAT + 1) ? timing + 131 : MISSED_BEAT + 1;
+            if (fail_beat_cycle < 0) begin
+                $display("ERROR burst at d = %0d: no failure beat", d);
+                errors = errors + 1;
+            end else if (fail_beat_cycle < start + MISSED_BEAT + 2 || fail_beat_cycle > start + last + 1) begin
+                $display("ERROR burst at d = %0d: late preamble fails at slot cycle %0d, expected %0d to %0d (timing %0d)", d,
+                         fail_beat_cycle - start - 1, MISSED_BEAT + 1, last, timing);
+                errors = errors + 1;
+            end
+        end
+    endtask
+
+    // Every arrival from d = 56 to 130 in slots of one leaf. Past the window a burst whose best metric
+    // reaches the threshold must fail as a late preamble, and one below it as a missed preamble. At
+    // d = 65 it may also be received at timing 64. Neither failure may write back or touch the entry.
+    // Each burst after the window is followed by an on-time burst of the leaf, seeded from the entry
+    // that the last received burst wrote.
+    task test_late_arrival;
+        integer start;
+        integer free;
+        integer d;
+        integer leaf;
+        integer written;
+        integer failed;
+        integer late;
+        integer missed;
+        integer wrong;
+        integer index;
+        integer wb_before;
+        integer errors_before;
+        integer best;
+        reg [127:0] entry [0:3];
+        begin
+            watchdog_cycles = 400000;
+            start_lane;
+            gate_open = 1;
+            leaf = burst_leaf(source, SINGLE);
+            written = 0;
+            failed = 0;
+            late = 0;
+            missed = 0;
+            wrong = 0;
+            start = cycle + 20;
+            schedule_slot(start, SINGLE, arrival(SINGLE), full_slot(SINGLE), 8, RECEIVED);
+            free = start + full_slot(SINGLE) + GUARD_CYCLES;
+            wait_outputs(2000);
+            written = written + 1;
+            read_result;
+            check_result(-1, 8'b0000_0011, leaf, written, failed);
+
+            for (d = 56; d <= 130; d = d + 1) begin
+                for (index = 0; index < 4; index = index + 1)
+                    entry[index] = store[4 * leaf + index];
+                start = (cycle + 20 > free) ? cycle + 20 : free;
+                free = start + full_slot(SINGLE) + GUARD_CYCLES;
+                if (d <= WINDOW_LAST) begin
+                    schedule_slot(start, SINGLE, d, full_slot(SINGLE), 8, RECEIVED);
+                    wait_outputs(2000);
+                    written = written + 1;
+                    read_result;
+                    check_result(d, 8'b0001_0011, leaf, written, failed);
+                end else begin
+                    fail_beat_cycle = -1;
+                    wb_before = wb_bursts;
+                    errors_before = errors;
+                    schedule_slot(start, SINGLE, d, full_slot(SINGLE), 8, (d == WINDOW_LAST + 1) ? WINDOW_EDGE : AFTER_WINDOW);
+                    wait_outputs(2000);
+                    read_result;
+                    best = {status_bytes[3], status_bytes[2]};
+                    if (d == WINDOW_LAST + 1 && status_bytes[1][6] !== 1'b1 && best >= THRESHOLD) begin
+                        written = written + 1;
+                        check_result(d, 8'b0001_0011, leaf, written, failed);
+                        if (status_bytes[6] !== WINDOW_LAST || fail_beat_cycle >= 0 || wb_bursts != wb_before + 1) begin
+                            $display("ERROR burst at d = %0d received at timing %0d with %0d writebacks and %s failure beat", d,
+                                     status_bytes[6], wb_bursts - wb_before, (fail_beat_cycle >= 0) ? "a" : "no");
+                            errors = errors + 1;
+                        end
+                    end else begin
+                        failed = failed + 1;
+                        if (best >= THRESHOLD) begin
+                            check_result(d, 8'b0101_0100, leaf, written, failed);
+                            check_late_beat(d, start, status_bytes[6]);
+                        end else begin
+                            check_result(d, 8'b0001_0100, leaf, written, failed);
+                            if (fail_beat_cycle != start + MISSED_BEAT + 1) begin
+                                $display("ERROR burst at d = %0d: missed preamble fails at slot cycle %0d, expected %0d", d,
+                                         fail_beat_cycle - start - 1, MISSED_BEAT);
+                                errors = errors + 1;
+                            end
+                        end
+                        if (wb_bursts != wb_before || store_valid[leaf] !== 1'b1) begin
+                            $display("ERROR burst at d = %0d: written back", d);
+                            errors = errors + 1;
+                        end
+                        for (index = 0; index < 4; index = index + 1) begin
+                            if (store[4 * leaf + index] !== entry[index]) begin
+                                $display("ERROR burst at d = %0d changed word %0d of leaf %0d", d, index, leaf);
+                                errors = errors + 1;
+                            end
+                        end
+                    end
+                    if (errors != errors_before)
+                        wrong = wrong + 1;
+                    else if (status_bytes[1][6] === 1'b1)
+                        late = late + 1;
+                    else if (status_bytes[1][2] === 1'b1)
+                        missed = missed + 1;
+
+                    // on time again
+                    start = (cycle + 20 > free) ? cycle + 20 : free;
+                    free = start + full_slot(SINGLE) + GUARD_CYCLES;
+                    schedule_slot(start, SINGLE, arrival(SINGLE), full_slot(SINGLE), 8, RECEIVED);
+                    wait_outputs(2000);
+                    written = written + 1;
+                    read_result;
+                    check_result(d, 8'b0001_0011, leaf, written, failed);
+                end
+            end
+            $display("bursts after the window: %0d late preamble, %0d missed, %0d received at d = 65, %0d wrong", late, missed,
+                     130 - WINDOW_LAST - late - missed - wrong, wrong);
+            if (late == 0) begin
+                $display("ERROR bench: no burst after the window was found, so the late-preamble rule was not exercised");
+                errors = errors + 1;
+            end
+        end
+    endtask
+
     // status and settings while the gate is closed
     task test_ring;
         integer start;
@@ -1141,6 +1335,8 @@ module bmrx_lane_tb;
             test_ring;
         else if (test == "exact")
             test_exact;
+        else if (test == "late_arrival")
+            test_late_arrival;
         else begin
             $display("ERROR unknown test %s", test);
             errors = errors + 1;
diff --git a/tb/bmrx_tb.sv b/tb/bmrx_tb.sv
index 2d905d4..1f29db1 100644
--- a/tb/bmrx_tb.sv
+++ b/tb/bmrx_tb.sv
@@ -1576,6 +1576,201 @@ module bmrx_tb;
             check_lane_status(0, SHORT_C, 2, 0, RESULT_GOOD_STORED, burst_leaf(0, REPEAT_SECOND));
             check_lane_status(5, SHORT_C, 2, 0, RESULT_GOOD_STORED, burst_leaf(5, REPEAT_SECOND));
             wait_outputs(2000);
+            dsp_wait(100);
+            meet_writeback;
+        end
+    endtask
+
+    // Leaf store accesses of lane 5 that meet its writeback. Each try sends a SINGLE burst of leaf W
+    // at d = 64, timed so that a nominal writeback cycle falls PHASE cycles after the top's node takes
+    // the ACC_GO frame. The access reaches the store a fixed number of cycles after that, which the
+    // bench does not need to know.
+    // Word 3 of leaf W holds a marker before each try. A read returns the marker if the store served
+    // it before the writeback and the written word if it waited. A write served before the writeback
+    // is overwritten by it, and one that waited stands. Byte 8 tells the marker (A5), the write data
+    // (5A) and a written word 3 (00) apart, and bit 127 is set only in a written word.
+    localparam MEET_LANE = 5;
+    localparam MEET_WRITEBACK = 760;
+    localparam MEET_PLACE = 0.3;
+    localparam MEET_BAND = 0.05;
+    localparam MEET_MARKER = 8'hA5;
+    localparam MEET_DATA = 8'h5A;
+
+    localparam WORD_WRITTEN = 0;
+    localparam WORD_MARKER = 1;
+    localparam WORD_DATA = 2;
+    localparam WORD_OTHER = 3;
+
+    localparam MET_BEFORE = 0;
+    localparam MET_AFTER = 1;
+    localparam MET_WRONG = 2;
+
+    // dsp_clk cycles counted by the bench up to a time
+    function integer cycle_at(input real at);
+        begin
+            cycle_at = $rtoi((at - 0.2) / period_ns) + 1;
+        end
+    endfunction
+
+    // how far a time lies into its dsp_clk cycle, from 0 to 1
+    function real cycle_part(input real at);
+        begin
+            cycle_part = (at - 0.2) / period_ns - $floor((at - 0.2) / period_ns);
+        end
+    endfunction
+
+    // bytes 8 and 15 of word 3 of leaf W
+    function integer word_kind(input [7:0] low, input [7:0] high, input [7:0] other);
+        begin
+            if (low === 8'h00 && high === 8'h80)
+                word_kind = WORD_WRITTEN;
+            else if (low === MEET_MARKER && high === 8'h00)
+                word_kind = WORD_MARKER;
+            else if (low === other && high === 8'h00)
+                word_kind = WORD_DATA;
+            else
+                word_kind = WORD_OTHER;
+        end
+    endfunction
+
+    task meet_bytes(output [7:0] low, output [7:0] high);
+        begin
+            ring_add(0, 0, ACC_RDATA + 8, 8'h00);
+            ring_add(0, 0, ACC_RDATA + 15, 8'h00);
+            ring_expect(2, 0);
+            low = ring_value(0);
+            high = ring_value(1);
+        end
+    endtask
+
+    task meet_try(input [1:0] command, input integer phase, output integer outcome);
+        integer leaf;
+        integer start;
+        integer index;
+        integer kind;
+        integer reference;
+        real ring_edge;
+        reg [7:0] low;
+        reg [7:0] high;
+        reg [7:0] read_low;
+        reg [7:0] read_high;
+        begin
+            leaf = burst_leaf(MEET_LANE, SINGLE);
+            ring_add(0, 1, ACC_LANE, MEET_LANE);
+            ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_WRITE});
+            ring_add(0, 1, ACC_ADDR, 4 * leaf + 3);
+            for (index = 0; index < 16; index = index + 1)
+                ring_add(0, 1, ACC_WDATA + index, (index == 8) ? MEET_MARKER : 8'h00);
+            ring_add(0, 1, ACC_GO, 8'h01);
+            ring_expect(20, 0);
+            access_wait;
+            if (command == ACCESS_WRITE)
+                ring_add(0, 1, ACC_WDATA + 8, MEET_DATA);
+            else
+                ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_READ});
+            ring_expect(1, 0);
+
+            // a ring edge in the same place of a dsp_clk cycle every time, so that the node's
+            // synchronizer hands the request on in the same cycle relative to that edge
+            ring_edge = 7.3 + 10.0 * $ceil(($realtime + (MEET_WRITEBACK + 400 - phase) * period_ns - 7.3) / 10.0);
+            while (cycle_part(ring_edge + 35.0) < MEET_PLACE || cycle_part(ring_edge + 35.0) >= MEET_PLACE + MEET_BAND)
+                ring_edge = ring_edge + 10.0;
+            reference = cycle_at(ring_edge + 35.0);
+            start = reference + phase - MEET_WRITEBACK;
+            grant_at(MEET_LANE, SINGLE, leaf, start + timebase_offset, LATE_WINDOW_END, 0);
+            while ($realtime < ring_edge - 10.0)
+                @(negedge ring_clk);
+            ring_add(0, 1, ACC_GO, 8'h01);
+            ring_expect(1, 0);
+            access_wait;
+            if (command == ACCESS_READ)
+                meet_bytes(read_low, read_high);
+            wait_outputs(3000);
+            while (cycle < start + MEET_WRITEBACK + 40)
+                dsp_wait(1);
+
+            // word 3 as the slot left it
+            if (command == ACCESS_WRITE) begin
+                ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_READ});
+                ring_expect(1, 0);
+            end
+            ring_add(0, 1, ACC_GO, 8'h01);
+            ring_expect(1, 0);
+            access_wait;
+            meet_bytes(low, high);
+            kind = word_kind(low, high, MEET_DATA);
+            outcome = MET_WRONG;
+            if (command == ACCESS_READ) begin
+                if (kind == WORD_WRITTEN && word_kind(read_low, read_high, MEET_DATA) == WORD_MARKER)
+                    outcome = MET_BEFORE;
+                else if (kind == WORD_WRITTEN && read_low === low && read_high === high)
+                    outcome = MET_AFTER;
+            end else begin
+                if (kind == WORD_WRITTEN)
+                    outcome = MET_BEFORE;
+                else if (kind == WORD_DATA)
+                    outcome = MET_AFTER;
+            end
+            if (outcome == MET_WRONG) begin
+                $display("ERROR lane %0d: %s of word 3 of leaf %0d at phase %0d met the writeback and left %h %h (read %h %h)",
+                         MEET_LANE, (command == ACCESS_READ) ? "read" : "write", leaf, phase, low, high, read_low, read_high);
+                errors = errors + 1;
+            end
+        end
+    endtask
+
+    // The phase at which a read first comes before the writeback is found by halving, and around it
+    // a read and a write are tried at every phase. Both must see the writeback on the same side.
+    task meet_writeback;
+        integer low;
+        integer high;
+        integer middle;
+        integer phase;
+        integer read_outcome;
+        integer write_outcome;
+        integer sides;
+        begin
+            watchdog_cycles = cycle + 400000;
+            low = -40;
+            high = 100;
+            meet_try(ACCESS_READ, low, read_outcome);
+            meet_try(ACCESS_READ, high, write_outcome);
+            if (read_outcome != MET_AFTER || write_outcome != MET_BEFORE) begin
+                $display("ERROR bench: reads at phases %0d and %0d do not lie on both sides of the writeback", low, high);
+                errors = errors + 1;
+            end else begin
+                while (high - low > 1) begin
+                    middle = (low + high) / 2;
+                    meet_try(ACCESS_READ, middle, read_outcome);
+                    if (read_outcome == MET_BEFORE)
+                        high = middle;
+                    else
+                        low = middle;
+                end
+                $display("lane %0d: a read at phase %0d comes before the writeback, at %0d after it", MEET_LANE, high, low);
+                sides = 0;
+                for (phase = high - 6; phase <= high + 14; phase = phase + 1) begin
+                    meet_try(ACCESS_READ, phase, read_outcome);
+                    meet_try(ACCESS_WRITE, phase, write_outcome);
+                    if (read_outcome == MET_BEFORE && write_outcome == MET_AFTER) begin
+                        $display("ERROR lane %0d: at phase %0d a read was served before the writeback, but a write stood after it",
+                                 MEET_LANE, phase);
+                        errors = errors + 1;
+                    end else if (read_outcome == MET_AFTER && write_outcome == MET_BEFORE) begin
+                        $display("ERROR lane %0d: at phase %0d a read waited for the writeback, but the writeback overwrote a write",
+                                 MEET_LANE, phase);
+                        errors = errors + 1;
+                    end
+                    if (read_outcome == MET_BEFORE)
+                        sides = sides | 1;
+                    if (read_outcome == MET_AFTER)
+                        sides = sides | 2;
+                end
+                if (sides != 3) begin
+                    $display("ERROR bench: the stepped accesses did not meet the writeback from both sides");
+                    errors = errors + 1;
+                end
+            end
         end
     endtask
 
@@ -1721,6 +1916,8 @@ module bmrx_tb;
     // late bursts
     localparam LATE_WINDOW_END = 64;
     localparam LATE_MISS_BEAT = 134;
+    localparam LATE_LAST_BEAT = 195;
+    localparam LATE_THRESHOLD = 384;
 
     // the slot ends in the burst's preamble
     function integer late_in_preamble(input integer lane);
@@ -1806,6 +2003,152 @@ module bmrx_tb;
         end
     endtask
 
+    // status of lanes 1 and 4 in the slot, bytes 1 to 3 and 6 to 11
+    reg [7:0] late_status [0:31];
+
+    task read_late_status;
+        integer index;
+        integer number;
+        integer tries;
+        integer open;
+        begin
+            for (index = 0; index < 2; index = index + 1)
+                ring_add(late_checked[index] + 1, 1, SNAPSHOT, 8'h01);
+            ring_expect(2, 0);
+            open = 1;
+            tries = 0;
+            while (open && tries < 4) begin
+                for (index = 0; index < 2; index = index + 1)
+                    ring_add(late_checked[index] + 1, 0, SNAPSHOT, 8'h00);
+                ring_expect(2, 0);
+                open = (ring_value(0) !== 8'h03 || ring_value(1) !== 8'h03);
+                tries = tries + 1;
+            end
+            if (open) begin
+                $display("ERROR ring: a snapshot of lanes 1 and 4 was not taken in the slot");
+                errors = errors + 1;
+            end
+            for (index = 0; index < 2; index = index + 1)
+                for (number = 11; number >= 1; number = number - 1)
+                    ring_add(late_checked[index] + 1, 0, LANE_STATUS + number, 8'h00);
+            ring_expect(22, 0);
+            for (index = 0; index < 2; index = index + 1)
+                for (number = 11; number >= 1; number = number - 1)
+                    late_status[16 * index + number] = ring_value(11 * index + 11 - number);
+        end
+    endtask
+
+    function integer late_arrival(input integer lane);
+        begin
+            late_arrival = 68 + 4 * lane;
+        end
+    endfunction
+
+    // even lanes send the late burst to leaf S, odd lanes to their leaf of SHORT_C, never written
+    function integer late_leaf(input integer lane);
+        begin
+            late_leaf = (lane % 2 == 0) ? burst_leaf(lane, SINGLE) : burst_leaf(lane, SHORT_C);
+        end
+    endfunction
+
+    // A burst after the window ends in its failure beat and leaves its leaf's entry and flag as they
+    // were. The next burst of the leaf, on time, is seeded from that entry.
+    task late_then_on_time;
+        integer lane;
+        integer index;
+        integer word;
+        integer start;
+        integer best;
+        integer timing;
+        integer slot;
+        integer first;
+        integer last;
+        reg [7:0] result;
+        reg [127:0] entry_before [0:7];
+        reg [63:0] flags [0:LANES-1];
+        begin
+            for (lane = 0; lane < LANES; lane = lane + 1)
+                flags[lane] = leaf_bit(lane, SINGLE);
+            for (index = 0; index < 2; index = index + 1) begin
+                for (word = 0; word < 4; word = word + 1) begin
+                    store_access(4 + 2 * index, ACCESS_READ, 4 * burst_leaf(4 + 2 * index, SINGLE) + word, 128'd0, 16);
+                    entry_before[4 * index + word] = access_data;
+                end
+            end
+
+            start = timebase_now(300);
+            for (lane = 0; lane < LANES; lane = lane + 1)
+                grant_at(lane, SINGLE, late_leaf(lane), start + 3 * lane, late_arrival(lane), 1);
+            while (timebase_now(0) < start + 3 * LANES + LATE_LAST_BEAT + 4)
+                dsp_wait(1);
+
+            // Late when the best metric reaches the threshold, missed otherwise. A late preamble fails
+            // in cycle 135, or in cycle g + 7 for a first guard position g above 128, and the guard ends
+            // at position p + 62, with p = timing + 62.
+            read_late_status;
+            for (index = 0; index < 2; index = index + 1) begin
+                lane = late_checked[index];
+                best = {late_status[16 * index + 3], late_status[16 * index + 2]};
+                timing = late_status[16 * index + 6];
+                slot = start + 3 * lane - timebase_offset + 2;
+                if (best >= LATE_THRESHOLD) begin
+                    result = (lane % 2 == 0) ? 8'b0101_0100 : 8'b0100_0100;
+                    first = slot + LATE_MISS_BEAT + 1;
+                    last = slot + ((timing + 131 > LATE_MISS_BEAT + 1) ? timing + 131 : LATE_MISS_BEAT + 1);
+                end else begin
+                    result = (lane % 2 == 0) ? 8'b0001_0100 : 8'b0000_0100;
+                    first = slot + LATE_MISS_BEAT;
+                    last = first;
+                end
+                if ((late_status[16 * index + 1] & 8'b0111_0111) !== result || error_beat_at[lane] < first || error_beat_at[lane] > last
+                    || {late_status[16 * index + 11], late_status[16 * index + 10]} !== 16'd3
+                    || {late_status[16 * index + 9], late_status[16 * index + 8]} !== 16'd2 || late_status[16 * index + 7] !== late_leaf(lane)) begin
+                    $display("ERROR lane %0d: burst at d = %0d with best metric %0d and timing %0d: result %b, failure beat at slot cycle %0d, written %0d failed %0d leaf %0d",
+                             lane, late_arrival(lane), best, timing, late_status[16 * index + 1], error_beat_at[lane] - slot,
+                             {late_status[16 * index + 9], late_status[16 * index + 8]},
+                             {late_status[16 * index + 11], late_status[16 * index + 10]}, late_status[16 * index + 7]);
+                    $display("ERROR expected result %b (bit 3 not compared), failure beat at slot cycle %0d to %0d, written 2 failed 3 leaf %0d",
+                             result, first - slot, last - slot, late_leaf(lane));
+                    errors = errors + 1;
+                end
+            end
+            wait_outputs(3000);
+            dsp_wait(100);
+            for (lane = 0; lane < LANES; lane = lane + 1) begin
+                if (error_beat_at[lane] < start + 3 * lane - timebase_offset + LATE_MISS_BEAT + 2
+                    || error_beat_at[lane] > start + 3 * lane - timebase_offset + LATE_LAST_BEAT + 2) begin
+                    $display("ERROR lane %0d: no failure beat of the burst at d = %0d in its slot", lane, late_arrival(lane));
+                    errors = errors + 1;
+                end
+                check_flags(lane, flags[lane]);
+            end
+            for (index = 0; index < 2; index = index + 1) begin
+                for (word = 0; word < 4; word = word + 1) begin
+                    store_access(4 + 2 * index, ACCESS_READ, 4 * burst_leaf(4 + 2 * index, SINGLE) + word, 128'd0, 16);
+                    if (access_data !== entry_before[4 * index + word]) begin
+                        $display("ERROR lane %0d: word %0d of leaf %0d is %h after the late burst, was %h", 4 + 2 * index, word,
+                                 burst_leaf(4 + 2 * index, SINGLE), access_data, entry_before[4 * index + word]);
+                        errors = errors + 1;
+                    end
+                end
+            end
+
+            // on time, the stored leaves from their entries and the others from the default seed
+            start = timebase_now(300);
+            for (lane = 0; lane < LANES; lane = lane + 1) begin
+                grant_at(lane, SINGLE, late_leaf(lane), start + 3 * lane, LATE_WINDOW_END, 0);
+                flags[lane] = flags[lane] | (64'd1 << late_leaf(lane));
+            end
+            wait_outputs(3000);
+            check_lane_status(1, SINGLE, 3, 3, RESULT_GOOD, late_leaf(1));
+            check_lane_status(4, SINGLE, 3, 3, RESULT_GOOD_STORED, late_leaf(4));
+            wait_outputs(2000);
+            dsp_wait(100);
+            for (index = 0; index < 2; index = index + 1)
+                check_flags(late_checked[index], flags[late_checked[index]]);
+        end
+    endtask
+
     // Leaf S of every lane is ranged to the window's last sample (d = 64) and sends one payload
     // symbol, so its slot ends one cycle after that symbol has arrived, while the lane still trains.
     // It must be received whole. Two bursts then arrive after the window, one so late that the slot
@@ -1821,7 +2164,7 @@ module bmrx_tb;
         integer again;
         integer gap;
         begin
-            watchdog_cycles = 10000;
+            watchdog_cycles = 90000;
             start_all;
             align(32'h0A00_0000);
             first = timebase_now(400);
@@ -1854,6 +2197,7 @@ module bmrx_tb;
                 check_flags(late_checked[index], leaf_bit(late_checked[index], SINGLE));
 
             wait_outputs(3000);
+            late_then_on_time;
             store_access(4, ACCESS_CLEAR, 8'h00, 128'd0, 0);
             check_flags(4, 64'd0);
         end
