`timescale 1ns/1ps

module bmrx_lane_reset_tb;

`include "bmrx_cases.svh"

    localparam RESET_SETTLE = 8;

    // lane timing: cycles from slot_start, from slot_end, or from the last payload sample at the pins
    localparam MISSED_BEAT = 134;
    localparam BUSY_RISE = 2;
    localparam SYMBOL_LATENCY = (EQ_TAPS == 3) ? 48 : (EQ_TAPS == 6) ? 50 : 49;
    localparam WRITEBACK_AFTER_LAST = 54 - SYMBOL_LATENCY;
    localparam IDLE_AFTER_LAST = 58 - SYMBOL_LATENCY;

    // clocks; the lane runs on a gated copy of dsp_clk, as in the top
    real period_ns;
    real dsp_high;
    reg dsp_clk;
    reg ring_clk;
    reg gate_enable;
    integer gate_open;
    reg gate_latch;
    wire lane_clk;

    initial begin
        period_ns = 0.941;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.941;
        dsp_high = $itor($rtoi(period_ns * 500.0)) / 1000.0;
        dsp_clk = 1'b0;
        #(0.2);
        forever begin
            dsp_clk = 1'b1;
            #(dsp_high);
            dsp_clk = 1'b0;
            #(period_ns - dsp_high);
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(2.3);
        forever begin
            ring_clk = 1'b1;
            #(5.0);
            ring_clk = 1'b0;
            #(5.0);
        end
    end

    always_latch begin
        if (!dsp_clk)
            gate_latch = gate_enable;
    end

    assign lane_clk = dsp_clk & gate_latch;

    // lane ports
    reg dsp_rst_n;
    reg ring_rst_n;
    reg smp_valid;
    reg [5:0] smp_xi;
    reg [5:0] smp_xq;
    reg [5:0] smp_yi;
    reg [5:0] smp_yq;
    reg slot_start;
    reg [5:0] slot_leaf;
    reg [11:0] slot_length;
    reg slot_end;
    reg seed_valid;
    reg [1:0] seed_index;
    reg [127:0] seed_data;
    wire wb_valid;
    wire [1:0] wb_index;
    wire [5:0] wb_leaf;
    wire [127:0] wb_data;
    wire busy;
    wire cfg_pending;
    wire sym_valid;
    wire [3:0] sym_data;
    wire [5:0] sym_leaf;
    wire sym_first;
    wire sym_last;
    wire sym_error;
    reg [7:0] ring_in_data;
    reg ring_in_valid;
    wire [7:0] ring_out_data;
    wire ring_out_valid;
    reg scan_en;
    reg [1:0] scan_in;
    wire [1:0] scan_out;

    bmrx_lane dut (
        .dsp_clk(lane_clk),
        .ring_clk(ring_clk),
        .dsp_rst_n(dsp_rst_n),
        .ring_rst_n(ring_rst_n),
        .smp_valid(smp_valid),
        .smp_xi(smp_xi),
        .smp_xq(smp_xq),
        .smp_yi(smp_yi),
        .smp_yq(smp_yq),
        .slot_start(slot_start),
        .slot_leaf(slot_leaf),
        .slot_length(slot_length),
        .slot_end(slot_end),
        .seed_valid(seed_valid),
        .seed_index(seed_index),
        .seed_data(seed_data),
        .wb_valid(wb_valid),
        .wb_index(wb_index),
        .wb_leaf(wb_leaf),
        .wb_data(wb_data),
        .busy(busy),
        .cfg_pending(cfg_pending),
        .sym_valid(sym_valid),
        .sym_data(sym_data),
        .sym_leaf(sym_leaf),
        .sym_first(sym_first),
        .sym_last(sym_last),
        .sym_error(sym_error),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // run state
    string test;
    integer source;
    integer cycle;
    integer watchdog_cycles;
    integer dsp_high_count;
    integer outputs_judged;
    integer cut_cycle;
    integer quiet;

    initial begin
        errors = 0;
        cycle = 0;
        watchdog_cycles = 20000;
        dsp_high_count = 0;
        outputs_judged = 0;
        cut_cycle = -1;
        quiet = 0;
        gate_enable = 1'b1;
        gate_latch = 1'b1;
        dsp_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        smp_valid = 1'b1;
        smp_xi = 6'd0;
        smp_xq = 6'd0;
        smp_yi = 6'd0;
        smp_yq = 6'd0;
        slot_start = 1'b0;
        slot_leaf = 6'd0;
        slot_length = 12'd0;
        slot_end = 1'b0;
        seed_valid = 1'b0;
        seed_index = 2'd0;
        seed_data = 128'd0;
        ring_in_data = 8'd0;
        ring_in_valid = 1'b0;
        scan_en = 1'b0;
        scan_in = 2'd0;
    end

    // the bench's leaf store and the slots it serves
    reg [127:0] store [0:255];
    reg [63:0] store_valid;
    integer slot_count;
    integer slot_at [0:PLAYS-1];
    integer slot_burst [0:PLAYS-1];
    integer slot_leaf_of [0:PLAYS-1];
    integer slot_end_at [0:PLAYS-1];
    integer slot_seed_delay [0:PLAYS-1];
    integer slot_fail_beat [0:PLAYS-1];
    integer slot_outcome [0:PLAYS-1];
    integer slot_seed_mode [0:PLAYS-1];
    integer slot_seed_backwards [0:PLAYS-1];
    integer slot_noise [0:PLAYS-1];
    integer slot_invalid [0:PLAYS-1];
    integer slot_next;
    integer slot_current;
    integer seed_step;
    integer seed_word;
    integer seed_base;
    integer seed_leaf;
    integer seed_from_store;

    function [127:0] default_seed(input integer index);
        integer slot;
        integer tap;
        reg [127:0] word;
        begin
            word = 128'd0;
            for (slot = 0; slot < 8; slot = slot + 1) begin
                tap = 8 * index + slot;
                if (index < 3 && (tap == EQ_TAPS / 2 || tap == 18 + EQ_TAPS / 2))
                    word[16*slot +: 16] = 16'h0040;
            end
            default_seed = word;
        end
    endfunction

    // outcome of a slot as the bench expects it
    localparam RECEIVED = 0;
    localparam MISSED_PREAMBLE = 1;
    localparam ENDED_EARLY = 2;
    localparam AFTER_WINDOW = 3;
    localparam WINDOW_EDGE = 4;

    function integer full_slot(input integer burst);
        begin
            full_slot = slot_cycles(burst_length(source, burst));
        end
    endfunction

    // writeback: four words on consecutive cycles, then the word formats
    integer wb_expected_index;
    integer wb_leaf_now;
    integer wb_last_cycle;
    integer wb_bursts;
    integer last_symbol_cycle;
    integer fail_beat_cycle;
    integer idle_expected;
    reg [127:0] wb_words_seen [0:3];

    task check_writeback_set(input integer leaf);
        integer slot;
        reg [127:0] state;
        begin
            for (slot = 0; slot < 3; slot = slot + 1) begin
                if (!unused_taps_zero(wb_words_seen[slot], slot)) begin
                    $display("ERROR writeback of leaf %0d: word %0d %h has a tap beyond EQ_TAPS", leaf, slot, wb_words_seen[slot]);
                    errors = errors + 1;
                end
            end
            state = wb_words_seen[3];
            if (state[127] !== 1'b1 || state[22:16] > 7'd64 || state[126:64] !== 63'd0 || state[31:25] !== 7'd0
                || state[23] !== 1'b0) begin
                $display("ERROR writeback of leaf %0d: word 3 %h breaks its layout", leaf, state);
                errors = errors + 1;
            end
            if (leaf !== slot_leaf_of[slot_current]) begin
                $display("ERROR writeback of leaf %0d in the slot of leaf %0d", leaf, slot_leaf_of[slot_current]);
                errors = errors + 1;
            end
            for (slot = 0; slot < 4; slot = slot + 1)
                store[4 * leaf + slot] = wb_words_seen[slot];
            store_valid[leaf] = 1'b1;
            wb_bursts = wb_bursts + 1;
        end
    endtask

    // per cycle: outputs checked, gate enable, slot events, seeds and samples driven
    reg [23:0] sample_word;
    integer busy_seen;
    integer busy_before;
    integer pending_first;
    integer pending_second;
    integer pending_late;
    integer wake;
    integer burst_leaf_now;

    always @(posedge dsp_clk) begin
        cycle = cycle + 1;
        if (dsp_rst_n === 1'b1)
            dsp_high_count = dsp_high_count + 1;
        else
            dsp_high_count = 0;
        if (dsp_high_count > RESET_SETTLE)
            outputs_judged = 1;

        if (cycle == cut_cycle) begin
            scoreboard_cut(source);
            wb_expected_index = 0;
            idle_expected = -1;
        end

        if (outputs_judged) begin
            if ($isunknown(sym_valid) || $isunknown(wb_valid) || $isunknown(busy) || $isunknown(cfg_pending)) begin
                $display("ERROR cycle %0d: sym_valid %b wb_valid %b busy %b cfg_pending %b unknown after reset", cycle,
                         sym_valid, wb_valid, busy, cfg_pending);
                errors = errors + 1;
            end
            if ((sym_valid === 1'b1 || wb_valid === 1'b1) && dsp_rst_n !== 1'b1 && cycle >= cut_cycle) begin
                $display("ERROR cycle %0d: lane output during dsp reset", cycle);
                errors = errors + 1;
            end else if ((sym_valid === 1'b1 || wb_valid === 1'b1) && quiet && dsp_rst_n === 1'b1) begin
                $display("ERROR cycle %0d: lane output after a dsp reset and before the next slot_start", cycle);
                errors = errors + 1;
            end else begin
                if (sym_valid === 1'b1) begin
                    if (sym_error === 1'b1 && slot_current >= 0 && slot_fail_beat[slot_current] >= 0
                        && cycle != slot_fail_beat[slot_current]) begin
                        $display("ERROR cycle %0d: failure beat %0d cycles late", cycle, cycle - slot_fail_beat[slot_current]);
                        errors = errors + 1;
                    end
                    if (sym_error === 1'b1 && slot_current >= 0
                        && slot_outcome[slot_current] != ENDED_EARLY && slot_outcome[slot_current] != RECEIVED)
                        idle_expected = cycle + 1;
                    if (sym_error === 1'b1)
                        fail_beat_cycle = cycle;
                    if (sym_last === 1'b1 && sym_error !== 1'b1) begin
                        last_symbol_cycle = cycle;
                        idle_expected = cycle + IDLE_AFTER_LAST;
                    end
                    check_beat(source, cycle, sym_data, sym_leaf, sym_first, sym_last, sym_error);
                end
                if (wb_valid === 1'b1) begin
                    if (slot_current >= 0 && slot_outcome[slot_current] != RECEIVED && slot_outcome[slot_current] != WINDOW_EDGE) begin
                        $display("ERROR cycle %0d: writeback word %0d of leaf %0d from a slot that must write nothing back",
                                 cycle, wb_index, wb_leaf);
                        errors = errors + 1;
                    end
                    if (wb_expected_index == 0) begin
                        wb_leaf_now = wb_leaf;
                        if (cycle != last_symbol_cycle + WRITEBACK_AFTER_LAST) begin
                            $display("ERROR cycle %0d: writeback starts %0d cycles after sym_last, expected %0d (54 and %0d cycles after the last payload sample)",
                                     cycle, cycle - last_symbol_cycle, WRITEBACK_AFTER_LAST, SYMBOL_LATENCY);
                            errors = errors + 1;
                        end
                    end else if (cycle != wb_last_cycle + 1) begin
                        $display("ERROR cycle %0d: writeback word %0d not in the cycle after the one before", cycle, wb_index);
                        errors = errors + 1;
                    end
                    if (wb_index !== wb_expected_index[1:0] || wb_leaf !== wb_leaf_now[5:0]) begin
                        $display("ERROR cycle %0d: writeback word %0d of leaf %0d, expected word %0d of leaf %0d",
                                 cycle, wb_index, wb_leaf, wb_expected_index, wb_leaf_now);
                        errors = errors + 1;
                    end
                    wb_words_seen[wb_index] = wb_data;
                    wb_last_cycle = cycle;
                    wb_expected_index = (wb_expected_index + 1) % 4;
                    if (wb_expected_index == 0)
                        check_writeback_set(wb_leaf_now);
                end
            end
            if ((sym_valid === 1'b1 || wb_valid === 1'b1) && gate_latch !== 1'b1) begin
                $display("ERROR cycle %0d: lane output active while its clock is gated", cycle);
                errors = errors + 1;
            end
            if (idle_expected >= 0 && cycle >= idle_expected) begin
                if (busy !== 1'b0 && cycle == idle_expected) begin
                    $display("ERROR cycle %0d: busy still high when the lane should be idle (%0d cycles after sym_last or the failure beat)", cycle,
                             (slot_outcome[slot_current] == MISSED_PREAMBLE || slot_outcome[slot_current] == AFTER_WINDOW) ? 1
                             : IDLE_AFTER_LAST);
                    errors = errors + 1;
                end
                if (busy === 1'b0)
                    idle_expected = -1;
            end
            // busy rises exactly BUSY_RISE cycles after slot_start
            if (slot_current >= 0 && cycle == slot_at[slot_current] + 1)
                busy_before = (busy === 1'b1) ? 1 : 0;
            if (slot_current >= 0 && !busy_before && cycle == slot_at[slot_current] + BUSY_RISE && busy !== 1'b0) begin
                $display("ERROR cycle %0d: busy high %0d cycles after slot_start", cycle, BUSY_RISE - 1);
                errors = errors + 1;
            end
            if (slot_current >= 0 && cycle == slot_at[slot_current] + BUSY_RISE + 1 && busy !== 1'b1) begin
                $display("ERROR cycle %0d: busy not high %0d cycles after slot_start", cycle, BUSY_RISE);
                errors = errors + 1;
            end
            busy_seen = (busy === 1'b1) ? 1 : 0;
        end else begin
            busy_seen = 1;
        end

        // gate enable register, built as in the top
        wake = 0;
        if (slot_next < slot_count && cycle >= slot_at[slot_next] - 1)
            wake = 1;
        if (slot_current >= 0 && cycle <= slot_end_at[slot_current] + 1)
            wake = 1;
        pending_late = pending_second;
        pending_second = pending_first;
        pending_first = (cfg_pending === 1'b1) ? 1 : 0;
        gate_enable <= (gate_open || wake || busy_seen || dsp_rst_n !== 1'b1 || dsp_high_count < RESET_SETTLE
                        || pending_late) ? 1'b1 : 1'b0;

        slot_start <= 1'b0;
        slot_end <= 1'b0;
        seed_valid <= 1'b0;
        if (slot_next < slot_count && cycle == slot_at[slot_next]) begin
            burst_leaf_now = slot_leaf_of[slot_next];
            slot_start <= 1'b1;
            slot_leaf <= burst_leaf_now[5:0];
            slot_length <= burst_length(source, slot_burst[slot_next]);
            slot_current = slot_next;
            slot_next = slot_next + 1;
            quiet = 0;
            seed_step = 0;
            seed_base = cycle + slot_seed_delay[slot_current];
            seed_leaf = burst_leaf_now;
            if (slot_seed_mode[slot_current] >= 0)
                seed_from_store = slot_seed_mode[slot_current];
            else
                seed_from_store = store_valid[burst_leaf_now] ? 1 : 0;
            if (slot_noise[slot_current] >= 0)
                noise_address[source] = slot_noise[slot_current];
            wb_expected_index = 0;
        end
        if (slot_current >= 0 && cycle == slot_end_at[slot_current])
            slot_end <= 1'b1;
        if (slot_current >= 0 && seed_step < 4 && cycle == seed_base + seed_step) begin
            seed_word = slot_seed_backwards[slot_current] ? 3 - seed_step : seed_step;
            seed_valid <= 1'b1;
            seed_index <= seed_word[1:0];
            seed_data <= seed_from_store ? store[4 * seed_leaf + seed_word] : default_seed(seed_word);
            seed_step = seed_step + 1;
        end

        smp_valid <= 1'b1;
        if (slot_current >= 0 && cycle > slot_at[slot_current] && cycle <= slot_at[slot_current] + slot_invalid[slot_current])
            smp_valid <= 1'b0;
        next_sample(source, cycle, sample_word);
        smp_xi <= sample_word[23:18];
        smp_xq <= sample_word[17:12];
        smp_yi <= sample_word[11:6];
        smp_yq <= sample_word[5:0];

        if (cycle > watchdog_cycles) begin
            $display("BENCH FAIL watchdog at cycle %0d, %0d bursts still expected", cycle, outstanding(source));
            $finish;
        end
    end

    initial begin
        slot_count = 0;
        gate_open = 0;
        slot_next = 0;
        slot_current = -1;
        seed_step = 4;
        seed_base = 0;
        seed_leaf = 0;
        seed_from_store = 0;
        store_valid = 64'd0;
        wb_expected_index = 0;
        wb_leaf_now = 0;
        wb_last_cycle = 0;
        wb_bursts = 0;
        last_symbol_cycle = 0;
        fail_beat_cycle = -1;
        idle_expected = -1;
        busy_seen = 1;
        busy_before = 0;
        pending_first = 1;
        pending_second = 1;
        pending_late = 1;
    end

    // register ring of the lane alone; hop 0 is the lane
    localparam RING_TIMEOUT = 16;
    localparam COMMIT = 8'h08;
    localparam SNAPSHOT = 8'h09;
    localparam LANE_STATUS = 8'h10;

    reg [7:0] ring_reply [0:3];
    integer ring_replies;

    initial begin
        ring_replies = 0;
    end

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (ring_replies < 4)
                ring_reply[ring_replies] = ring_out_data;
            ring_replies = ring_replies + 1;
        end
    end

    // the node is cleared while its ring reset is low
    integer ring_low_count;

    initial begin
        ring_low_count = 0;
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b1)
            ring_low_count = 0;
        else
            ring_low_count = ring_low_count + 1;
        if (ring_low_count > 2 && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)) begin
            $display("ERROR ring output %b %h during a ring reset, expected the cleared node", ring_out_valid, ring_out_data);
            errors = errors + 1;
        end
    end

    // a frame right after a ring reset starts on the release edge itself
    integer ring_at_edge;

    initial begin
        ring_at_edge = 0;
    end

    task ring_frame(input integer write, input [7:0] address, input [7:0] data, output integer answered);
        integer waited;
        begin
            if (!ring_at_edge)
                @(negedge ring_clk);
            ring_at_edge = 0;
            ring_replies = 0;
            ring_in_valid = 1'b1;
            ring_in_data = write ? 8'h80 : 8'h00;
            @(negedge ring_clk);
            ring_in_data = address;
            @(negedge ring_clk);
            ring_in_data = data;
            @(negedge ring_clk);
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            waited = 0;
            while (ring_replies < 4 && waited < RING_TIMEOUT) begin
                @(negedge ring_clk);
                waited = waited + 1;
            end
            answered = (ring_replies == 4) ? 1 : 0;
            if (ring_replies != 0 && ring_replies != 4) begin
                $display("ERROR ring: frame came back with %0d bytes", ring_replies);
                errors = errors + 1;
            end
        end
    endtask

    // the status byte of a reply: bit 0 taken, bit 1 refused, bit 2 no such register
    task ring_access(input integer write, input [7:0] address, input [7:0] data, input integer refusal_allowed,
                     output [7:0] value);
        integer answered;
        begin
            ring_frame(write, address, data, answered);
            value = ring_reply[2];
            if (!answered || ring_reply[0][3:0] !== 4'hF || ring_reply[3][0] !== 1'b1 || ring_reply[3][2] !== 1'b0
                || (!refusal_allowed && ring_reply[3][1] !== 1'b0)) begin
                $display("ERROR ring: %s of %h came back as %h %h %h %h", write ? "write" : "read", address,
                         ring_reply[0], ring_reply[1], ring_reply[2], ring_reply[3]);
                errors = errors + 1;
            end
        end
    endtask

    task wait_not_pending;
        integer tries;
        reg [7:0] value;
        begin
            value = 8'h01;
            tries = 0;
            while (value[0] !== 1'b0 && tries < 20) begin
                ring_access(0, COMMIT, 8'h00, 0, value);
                tries = tries + 1;
            end
            if (value[0] !== 1'b0) begin
                $display("ERROR settings still pending after %0d reads", tries);
                errors = errors + 1;
            end
        end
    endtask

    task lane_settings(input [63:0] settings);
        integer index;
        reg [7:0] value;
        begin
            wait_not_pending;
            for (index = 0; index < 8; index = index + 1)
                ring_access(1, index, settings[8*index +: 8], 0, value);
            ring_access(1, COMMIT, 8'h01, 0, value);
            wait_not_pending;
        end
    endtask

    // status snapshot, byte 0 last
    reg [7:0] status_bytes [0:15];

    task snapshot(input integer fresh);
        integer index;
        integer tries;
        reg [7:0] value;
        begin
            ring_access(1, SNAPSHOT, 8'h01, 0, value);
            value = 8'h00;
            tries = 0;
            while (value[0] !== 1'b1 && tries < 4) begin
                ring_access(0, SNAPSHOT, 8'h00, 0, value);
                tries = tries + 1;
            end
            if (fresh && value[1:0] !== 2'b11) begin
                $display("ERROR snapshot not taken (%h)", value);
                errors = errors + 1;
            end
            for (index = 1; index < 16; index = index + 1) begin
                ring_access(0, LANE_STATUS + index, 8'h00, 0, value);
                status_bytes[index] = value;
            end
            ring_access(0, LANE_STATUS, 8'h00, 0, value);
            status_bytes[0] = value;
        end
    endtask

    task dsp_wait(input integer count);
        begin
            repeat (count) @(negedge dsp_clk);
        end
    endtask

    task start_lane;
        begin
            load_cases;
            players_clear;
            scoreboard_clear;
            repeat (10) @(negedge ring_clk);
            dsp_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            dsp_wait(20);
        end
    endtask

    task wait_outputs(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((outstanding(source) > 0 || slot_next < slot_count || busy !== 1'b0) && waited < limit) begin
                dsp_wait(1);
                waited = waited + 1;
            end
            if (outstanding(source) > 0) begin
                $display("ERROR %0d bursts missing, %0d done, %0d beats seen", outstanding(source),
                         bursts_done[source], beats_seen[source]);
                errors = errors + 1;
                scoreboard_cut(source);
            end
            if (busy !== 1'b0) begin
                $display("ERROR busy still %b after the last burst", busy);
                errors = errors + 1;
            end
        end
    endtask

    task finish_run;
        begin
            if (lane_checks::mask_cycles == 0)
                $display("acquisition mask not checked, the lane has no lane_acquisition instance");
            else
                $display("acquisition mask checked in %0d cycles, %0d errors", lane_checks::mask_cycles,
                         lane_checks::mask_errors);
            errors = errors + lane_checks::mask_errors;
            $display("FIGURE cycles %0d", cycle);
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("errors: %0d", errors);
                $display("BENCH FAIL");
            end
            $finish;
        end
    endtask

    // Slots of tests/cases/lane_exact.hex, each with the lane status after it and the writeback
    // words that the lane model gives
    localparam EXACT_SLOTS = 32;
    reg [767:0] exact_slots [0:EXACT_SLOTS-1];

    task schedule_exact(input integer start, input [767:0] entry);
        integer burst;
        integer written;
        integer late;
        begin
            burst = entry[79:72];
            written = entry[137];
            late = entry[142];
            slot_at[slot_count] = start;
            slot_burst[slot_count] = burst;
            slot_leaf_of[slot_count] = entry[87:80];
            slot_end_at[slot_count] = start + full_slot(burst) - 1;
            slot_seed_delay[slot_count] = entry[95:88];
            slot_outcome[slot_count] = written ? RECEIVED : late ? AFTER_WINDOW : MISSED_PREAMBLE;
            slot_fail_beat[slot_count] = (written || late) ? -1 : start + MISSED_BEAT + 1;
            slot_seed_mode[slot_count] = entry[96];
            slot_seed_backwards[slot_count] = entry[98];
            slot_noise[slot_count] = entry[119:112];
            slot_invalid[slot_count] = entry[127:120];
            slot_count = slot_count + 1;
            play(source, burst, start + entry[71:64] - LEAD_SAMPLES - burst_on_time(source, burst));
            expect_output(source, burst, entry[87:80], written ? 0 : 1);
        end
    endtask

    // what happens inside a slot, at a cycle counted from its slot_start
    localparam NOTHING = 0;
    localparam DSP_RESET = 1;
    localparam RING_RESET = 2;

    localparam CFG_DEFAULTS = 64'h0000_0003_0180_0496;
    localparam RESET_CYCLES = 8;

    reg [63:0] settings_now;
    integer compared;
    integer cut;

    // The burst in progress is dropped, and the lane must stay silent until the next slot_start.
    // The committed settings come back from the ring side, which must have finished before that
    // slot starts.
    task dsp_reset;
        begin
            @(negedge dsp_clk);
            dsp_rst_n = 1'b0;
            cut_cycle = cycle + 3;
            players_stop(source);
            quiet = 1;
            dsp_wait(RESET_CYCLES);
            dsp_rst_n = 1'b1;
            dsp_wait(RESET_SETTLE);
            wait_not_pending;
        end
    endtask

    // After a ring reset the holding registers read the defaults, and the node sends them to the
    // dsp side by itself.
    task ring_reset;
        integer index;
        reg [7:0] value;
        begin
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            repeat (RESET_CYCLES) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            ring_at_edge = 1;
            for (index = 0; index < 8; index = index + 1) begin
                ring_access(0, index, 8'h00, 0, value);
                if (value !== CFG_DEFAULTS[8*index +: 8]) begin
                    $display("ERROR setting byte %0d reads %h after a ring reset, expected the default %h", index, value,
                             CFG_DEFAULTS[8*index +: 8]);
                    errors = errors + 1;
                end
            end
            wait_not_pending;
            settings_now = CFG_DEFAULTS;
        end
    endtask

    // One slot of the file, with a reset at cycle AT of the slot. A slot cut by a dsp reset writes
    // nothing; every other slot must end with the model's status and writeback.
    task exact_slot(input integer slot, input integer action, input integer at);
        integer start;
        integer index;
        integer leaf;
        integer written;
        reg [767:0] entry;
        begin
            entry = exact_slots[slot];
            if (entry[63:0] === 64'd0) begin
                $display("ERROR bench: slot %0d of tests/cases/lane_exact.hex is empty", slot);
                errors = errors + 1;
            end
            if (entry[63:0] !== settings_now) begin
                lane_settings(entry[63:0]);
                settings_now = entry[63:0];
            end
            leaf = entry[87:80];
            written = wb_bursts;
            data_lane[source] = entry[111:104];
            start = cycle + 40;
            fail_beat_cycle = -1;
            schedule_exact(start, entry);
            if (action != NOTHING) begin
                while (cycle < start + at)
                    dsp_wait(1);
                if (action == DSP_RESET)
                    dsp_reset;
                else
                    ring_reset;
            end
            wait_outputs(3000);
            if (action == NOTHING && entry[142])
                check_late_beat(entry[71:64], start, entry[183:176]);
            if (action == DSP_RESET) begin
                cut = cut + 1;
                if (wb_bursts != written) begin
                    $display("ERROR slot %0d cut by a dsp reset at cycle %0d wrote back", slot, at);
                    errors = errors + 1;
                end
            end else begin
                dsp_wait(20);
                snapshot(1);
                compared = compared + 1;
                for (index = 0; index < 16; index = index + 1) begin
                    if (status_bytes[index] !== entry[128 + 8 * index +: 8] && !(entry[138] && (index == 4 || index == 5))) begin
                        $display("ERROR exact slot %0d: status byte %0d is %h, expected %h", slot, index,
                                 status_bytes[index], entry[128 + 8 * index +: 8]);
                        errors = errors + 1;
                    end
                end
                if (wb_bursts != written + entry[137]) begin
                    $display("ERROR exact slot %0d: %0d writebacks, expected %0d", slot, wb_bursts - written, entry[137]);
                    errors = errors + 1;
                end else if (entry[137]) begin
                    for (index = 0; index < 4; index = index + 1) begin
                        if (store[4 * leaf + index] !== entry[256 + 128 * index +: 128]) begin
                            $display("ERROR exact slot %0d: writeback word %0d of leaf %0d is %h, expected %h", slot, index,
                                     leaf, store[4 * leaf + index], entry[256 + 128 * index +: 128]);
                            errors = errors + 1;
                        end
                    end
                end
            end
        end
    endtask

    // A late preamble fails from cycle 135 on, and at the latest 7 cycles after the guard's last
    // position p + 62, with p = timing + 62.
    task check_late_beat(input integer d, input integer start, input integer timing);
        integer last;
        begin
            last = (timing + 131 > MISSED_BEAT + 1) ? timing + 131 : MISSED_BEAT + 1;
            if (fail_beat_cycle < 0) begin
                $display("ERROR burst at d = %0d: no failure beat", d);
                errors = errors + 1;
            end else if (fail_beat_cycle < start + MISSED_BEAT + 2 || fail_beat_cycle > start + last + 1) begin
                $display("ERROR burst at d = %0d: late preamble fails at slot cycle %0d, expected %0d to %0d (timing %0d)", d,
                         fail_beat_cycle - start - 1, MISSED_BEAT + 1, last, timing);
                errors = errors + 1;
            end
        end
    endtask

    task exact_run(input integer first, input integer last);
        integer slot;
        begin
            for (slot = first; slot <= last; slot = slot + 1)
                exact_slot(slot, NOTHING, 0);
        end
    endtask

    task exact_start;
        integer slot;
        begin
            for (slot = 0; slot < EXACT_SLOTS; slot = slot + 1)
                exact_slots[slot] = 768'd0;
            if (EQ_TAPS == 3) begin
                $readmemh("tests/cases/lane_exact.hex", exact_slots);
            end else if (EQ_TAPS == 6) begin
                $readmemh("tests/cases/lane_exact_taps6.hex", exact_slots);
            end else begin
                $display("ERROR bench: no exact slots for EQ_TAPS %0d", EQ_TAPS);
                errors = errors + 1;
            end
            start_lane;
            gate_open = 1;
            settings_now = CFG_DEFAULTS;
            compared = 0;
            cut = 0;
        end
    endtask

    // first payload sample of a slot, at p + 578 with p = d + 62
    function integer payload_cycle(input integer slot);
        reg [767:0] entry;
        begin
            entry = exact_slots[slot];
            payload_cycle = entry[71:64] + 640;
        end
    endfunction

    // Dsp resets while the acquisition is idle: in the training after its decision, between slots
    // with the lane clock running and with it gated, and in the payload. After each the slots
    // restart from the first of the file, whose results hold from a fresh reset. The bench's seeds
    // follow the file, and the leaf store keeps its words, as the SRAM does.
    localparam TRAINING_CYCLE = 400;

    task test_dsp_idle;
        begin
            watchdog_cycles = 80000;
            exact_start;
            exact_run(0, 2);
            exact_slot(3, DSP_RESET, TRAINING_CYCLE);
            exact_run(0, 3);

            dsp_wait(200);
            dsp_reset;
            exact_run(0, 1);

            gate_open = 0;
            dsp_wait(200);
            if (gate_latch !== 1'b0) begin
                $display("ERROR bench: the lane clock is not gated between slots");
                errors = errors + 1;
            end
            dsp_reset;
            dsp_wait(100);
            gate_open = 1;
            exact_run(0, 1);

            exact_slot(0, DSP_RESET, payload_cycle(0) + 60);
            exact_run(0, 2);
            $display("%0d slots compared with the model, %0d cut by a dsp reset", compared, cut);
        end
    endtask

    // Ring resets while the acquisition is idle: in the training of a slot whose settings differ
    // from the defaults, which it must keep, between slots, and between slots with the lane clock
    // gated. Each is followed by a settings write and the next slot of the file, whose results a
    // ring reset must not change.
    task test_ring_idle;
        begin
            watchdog_cycles = 60000;
            exact_start;
            exact_run(0, 1);
            exact_slot(2, RING_RESET, TRAINING_CYCLE);
            exact_run(3, 3);

            dsp_wait(200);
            ring_reset;
            exact_run(4, 4);

            gate_open = 0;
            dsp_wait(200);
            ring_reset;
            gate_open = 1;
            exact_run(5, 7);
            $display("%0d slots compared with the model", compared);
        end
    endtask

    // Every slot of the file in its order, with no reset between them. A line of zeros is a slot that
    // the file leaves out.
    task test_exact_slots;
        integer slot;
        begin
            watchdog_cycles = 90000;
            exact_start;
            for (slot = 0; slot < EXACT_SLOTS; slot = slot + 1) begin
                if (exact_slots[slot][63:0] !== 64'd0)
                    exact_slot(slot, NOTHING, 0);
            end
            if (compared == 0) begin
                $display("ERROR bench: no exact slot read");
                errors = errors + 1;
            end
            $display("%0d slots compared with the model", compared);
        end
    endtask

    // Missed preambles one slot after another, each ended a few cycles after its failure beat, until
    // the failed count has passed 256. The count must hold every one of them.
    localparam COUNT_SLOTS = 260;
    localparam MISSED_DELAY = 30;
    localparam MISSED_END = MISSED_BEAT + 8;

    task missed_slot(input integer start);
        integer leaf;
        begin
            players_clear;
            leaf = burst_leaf(source, MISSED);
            slot_count = 0;
            slot_next = 0;
            slot_current = -1;
            slot_at[0] = start;
            slot_burst[0] = MISSED;
            slot_leaf_of[0] = leaf;
            slot_end_at[0] = start + MISSED_END;
            slot_seed_delay[0] = 1;
            slot_outcome[0] = MISSED_PREAMBLE;
            slot_fail_beat[0] = start + MISSED_BEAT + 1;
            slot_seed_mode[0] = 0;
            slot_seed_backwards[0] = 0;
            slot_noise[0] = -1;
            slot_invalid[0] = 0;
            slot_count = 1;
            play(source, MISSED, start + MISSED_DELAY - LEAD_SAMPLES - burst_on_time(source, MISSED));
            expect_output(source, MISSED, leaf, 1);
        end
    endtask

    task test_fail_count;
        integer slot;
        integer start;
        integer failed;
        integer written;
        begin
            watchdog_cycles = 70000;
            start_lane;
            gate_open = 1;
            start = cycle + 40;
            for (slot = 0; slot < COUNT_SLOTS; slot = slot + 1) begin
                missed_slot(start);
                wait_outputs(400);
                while (cycle <= slot_end_at[0])
                    dsp_wait(1);
                start = cycle + GUARD_CYCLES;
            end
            dsp_wait(20);
            snapshot(1);
            failed = {status_bytes[11], status_bytes[10]};
            written = {status_bytes[9], status_bytes[8]};
            if (failed != COUNT_SLOTS || written != 0 || status_bytes[1][2:0] !== 3'b100) begin
                $display("ERROR status after %0d missed preambles: failed %0d written %0d result %b", COUNT_SLOTS,
                         failed, written, status_bytes[1]);
                errors = errors + 1;
            end
            $display("%0d missed preambles counted as %0d failed bursts", COUNT_SLOTS, failed);
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "dsp_idle";
        if (!$value$plusargs("lane=%d", source))
            source = 0;
        if (test == "dsp_idle")
            test_dsp_idle;
        else if (test == "ring_idle")
            test_ring_idle;
        else if (test == "fail_count")
            test_fail_count;
        else if (test == "exact_slots")
            test_exact_slots;
        else begin
            $display("ERROR unknown test %s", test);
            errors = errors + 1;
        end
        finish_run;
    end

endmodule
