`timescale 1ns/1ps

module bmrx_lane_tb;

`include "bmrx_cases.svh"

    localparam RESET_SETTLE = 8;

    // lane timing: cycles from slot_start, from slot_end, or from the last payload sample at the pins
    localparam MISSED_BEAT = 134;
    localparam EARLY_BEAT = 2;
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
    integer seed;
    integer source;
    integer cycle;
    integer watchdog_cycles;
    integer dsp_high_count;
    integer outputs_judged;
    integer cut_cycle;

    initial begin
        errors = 0;
        cycle = 0;
        watchdog_cycles = 20000;
        dsp_high_count = 0;
        outputs_judged = 0;
        cut_cycle = -1;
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

    // acquisition window and default threshold
    localparam WINDOW_LAST = 64;
    localparam THRESHOLD = 384;

    // The first preamble symbol is on time at sample d, slot_end comes after the given number of
    // cycles, and the seed words reach the pins from seed_delay to seed_delay + 3.
    task schedule_slot(input integer start, input integer burst, input integer d, input integer cycles,
                       input integer seed_delay, input integer outcome);
        begin
            slot_at[slot_count] = start;
            slot_burst[slot_count] = burst;
            slot_leaf_of[slot_count] = burst_leaf(source, burst);
            slot_end_at[slot_count] = start + cycles - 1;
            slot_seed_delay[slot_count] = seed_delay;
            slot_outcome[slot_count] = outcome;
            slot_seed_mode[slot_count] = -1;
            slot_seed_backwards[slot_count] = 0;
            slot_noise[slot_count] = -1;
            slot_invalid[slot_count] = 0;
            if (outcome == MISSED_PREAMBLE)
                slot_fail_beat[slot_count] = start + MISSED_BEAT + 1;
            else if (outcome == ENDED_EARLY)
                slot_fail_beat[slot_count] = start + cycles - 1 + EARLY_BEAT + 1;
            else
                slot_fail_beat[slot_count] = -1;
            slot_count = slot_count + 1;
            play(source, burst, start + d - LEAD_SAMPLES - burst_on_time(source, burst));
            expect_output(source, burst, burst_leaf(source, burst),
                          (outcome == WINDOW_EDGE) ? 2 : (outcome != RECEIVED || burst_is_noise(source, burst)) ? 1 : 0);
        end
    endtask

    // a leaf arrives at the same place in each of its slots, give or take one sample
    function integer arrival(input integer burst);
        integer jitter;
        begin
            random_state = random_next(random_state);
            jitter = random_state % 2;
            arrival = leaf_offset(source, burst_leaf(source, burst), 12, 50) + jitter;
        end
    endfunction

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

    task check_writebacks(input integer expected);
        begin
            if (wb_bursts != expected) begin
                $display("ERROR %0d writebacks, expected %0d", wb_bursts, expected);
                errors = errors + 1;
            end
        end
    endtask

    task finish_run;
        begin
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

    // default seed, then stored seeds of the same leaf, with the seed words early and late
    task test_bursts;
        integer start;
        begin
            watchdog_cycles = 9000;
            start_lane;
            start = cycle + 20;
            schedule_slot(start, REPEAT_FIRST, arrival(REPEAT_FIRST), full_slot(REPEAT_FIRST), 8, RECEIVED);
            start = start + full_slot(REPEAT_FIRST) + GUARD_CYCLES;
            schedule_slot(start, REPEAT_SECOND, arrival(REPEAT_SECOND), full_slot(REPEAT_SECOND), 1, RECEIVED);
            start = start + full_slot(REPEAT_SECOND) + GUARD_CYCLES + 200;
            schedule_slot(start, SHORT_C, arrival(SHORT_C), full_slot(SHORT_C), 5, RECEIVED);
            start = start + full_slot(SHORT_C) + GUARD_CYCLES + 300;
            schedule_slot(start, REPEAT_FIRST, arrival(REPEAT_FIRST), full_slot(REPEAT_FIRST), 8, RECEIVED);
            start = start + full_slot(REPEAT_FIRST) + GUARD_CYCLES;
            schedule_slot(start, SINGLE, arrival(SINGLE), full_slot(SINGLE), 3, RECEIVED);
            wait_outputs(8000);
            check_writebacks(5);
        end
    endtask

    // first preamble symbol on time at the first and the last sample of the window
    task test_window_edges;
        integer start;
        begin
            watchdog_cycles = 6000;
            start_lane;
            start = cycle + 20;
            schedule_slot(start, SHORT_C, 0, full_slot(SHORT_C), 8, RECEIVED);
            start = start + full_slot(SHORT_C) + GUARD_CYCLES;
            schedule_slot(start, SHORT_D, 64, full_slot(SHORT_D), 8, RECEIVED);
            start = start + full_slot(SHORT_D) + GUARD_CYCLES;
            schedule_slot(start, SINGLE, 64, full_slot(SINGLE), 8, RECEIVED);
            wait_outputs(4000);
            check_writebacks(3);
        end
    endtask

    // noise only: the failure beat at cycle 134, idle at 135, nothing written
    task test_missed_preamble;
        integer start;
        begin
            watchdog_cycles = 5000;
            start_lane;
            start = cycle + 20;
            schedule_slot(start, MISSED, 30, full_slot(MISSED), 8, MISSED_PREAMBLE);
            start = start + full_slot(MISSED) + GUARD_CYCLES;
            schedule_slot(start, SHORT_C, arrival(SHORT_C), full_slot(SHORT_C), 8, RECEIVED);
            while (cycle < start + 20)
                dsp_wait(1);
            snapshot(1);
            if (status_bytes[1][2:0] !== 3'b100 || {status_bytes[11], status_bytes[10]} !== 16'd1
                || {status_bytes[9], status_bytes[8]} !== 16'd0 || status_bytes[7] !== burst_leaf(source, MISSED)) begin
                $display("ERROR status after a missed preamble: result %b failed %0d written %0d leaf %0d", status_bytes[1],
                         {status_bytes[11], status_bytes[10]}, {status_bytes[9], status_bytes[8]}, status_bytes[7]);
                errors = errors + 1;
            end
            wait_outputs(3000);
            check_writebacks(1);
        end
    endtask

    // slot_end in acquisition, in training and two samples before the first payload sample
    task test_early_end;
        integer start;
        integer d;
        begin
            watchdog_cycles = 6000;
            start_lane;
            start = cycle + 20;
            schedule_slot(start, SHORT_C, 20, 100, 8, ENDED_EARLY);
            start = start + 100 + GUARD_CYCLES + 100;
            schedule_slot(start, SHORT_D, 30, 400, 8, ENDED_EARLY);
            start = start + 400 + GUARD_CYCLES + 100;
            d = arrival(SHORT_C);
            schedule_slot(start, SHORT_C, d, d + 638, 8, ENDED_EARLY);
            start = start + d + 638 + GUARD_CYCLES + 100;
            schedule_slot(start, SINGLE, arrival(SINGLE), full_slot(SINGLE), 8, RECEIVED);
            while (cycle < start + 20)
                dsp_wait(1);
            snapshot(1);
            if (status_bytes[1][5] !== 1'b1 || status_bytes[1][2] !== 1'b1 || {status_bytes[11], status_bytes[10]} !== 16'd3) begin
                $display("ERROR status after slots that ended early: result %b failed %0d", status_bytes[1],
                         {status_bytes[11], status_bytes[10]});
                errors = errors + 1;
            end
            wait_outputs(3000);
            check_writebacks(1);
        end
    endtask

    // back to back at the minimum gap, then one burst and idle under a closed gate
    task test_min_gap;
        integer start;
        begin
            watchdog_cycles = 7000;
            start_lane;
            start = cycle + 20;
            schedule_slot(start, SHORT_C, 64, full_slot(SHORT_C), 8, RECEIVED);
            start = start + full_slot(SHORT_C) + GUARD_CYCLES;
            schedule_slot(start, SHORT_C, 64, full_slot(SHORT_C), 8, RECEIVED);
            start = start + full_slot(SHORT_C) + GUARD_CYCLES;
            schedule_slot(start, MISSED, 10, full_slot(MISSED), 8, MISSED_PREAMBLE);
            start = start + full_slot(MISSED) + GUARD_CYCLES;
            schedule_slot(start, SINGLE, 64, full_slot(SINGLE), 8, RECEIVED);
            wait_outputs(5000);
            dsp_wait(400);
            check_writebacks(3);
            if (beats_seen[source] != 2 * burst_length(source, SHORT_C) + 2) begin
                $display("ERROR %0d beats, expected %0d", beats_seen[source], 2 * burst_length(source, SHORT_C) + 2);
                errors = errors + 1;
            end
        end
    endtask

    // settings apply from the next slot start: a threshold no burst reaches, stored state off
    task test_settings;
        integer start;
        reg [63:0] settings;
        begin
            watchdog_cycles = 12000;
            start_lane;
            settings = 64'h0000_0003_0180_0496;
            start = cycle + 20;
            schedule_slot(start, REPEAT_FIRST, arrival(REPEAT_FIRST), full_slot(REPEAT_FIRST), 8, RECEIVED);
            while (cycle < start + 60)
                dsp_wait(1);
            settings[31:16] = 16'hFFFF;
            lane_settings(settings);
            wait_outputs(3000);
            start = cycle + 20;
            schedule_slot(start, REPEAT_SECOND, arrival(REPEAT_SECOND), full_slot(REPEAT_SECOND), 8, MISSED_PREAMBLE);
            wait_outputs(3000);
            settings[31:16] = 16'h0180;
            settings[33] = 1'b0;
            lane_settings(settings);
            start = cycle + 20;
            schedule_slot(start, REPEAT_SECOND, arrival(REPEAT_SECOND), full_slot(REPEAT_SECOND), 8, RECEIVED);
            start = start + full_slot(REPEAT_SECOND) + GUARD_CYCLES;
            schedule_slot(start, SINGLE, arrival(SINGLE), full_slot(SINGLE), 8, RECEIVED);
            while (cycle < start + 20)
                dsp_wait(1);
            snapshot(1);
            if (status_bytes[1][4:0] !== 5'b00011 && status_bytes[1][4:0] !== 5'b01011) begin
                $display("ERROR status: result %b with stored state off, expected written back without stored state", status_bytes[1]);
                errors = errors + 1;
            end
            wait_outputs(3000);
            check_writebacks(3);
        end
    endtask

    // dsp reset in a burst: outputs stop, nothing is written, and a slot start in the first cycle
    // after it is taken. The committed settings come back after a long reset.
    task test_reset_dsp;
        integer start;
        reg [63:0] settings;
        begin
            watchdog_cycles = 8000;
            start_lane;
            start = cycle + 20;
            schedule_slot(start, SHORT_C, arrival(SHORT_C), full_slot(SHORT_C), 8, RECEIVED);
            while (cycle < start + 740)
                dsp_wait(1);
            dsp_rst_n = 1'b0;
            cut_cycle = cycle + 3;
            players_stop(source);
            dsp_wait(8);
            start = cycle + 1;
            schedule_slot(start, SHORT_D, arrival(SHORT_D), full_slot(SHORT_D), 8, RECEIVED);
            @(posedge dsp_clk);
            #(0.1);
            dsp_rst_n = 1'b1;
            wait_outputs(3000);
            check_writebacks(1);

            // a reset long enough for the ring side to resend the committed threshold during it
            settings = 64'h0000_0003_0180_0496;
            settings[31:16] = 16'hFFFF;
            lane_settings(settings);
            dsp_wait(1);
            dsp_rst_n = 1'b0;
            dsp_wait(80);
            dsp_rst_n = 1'b1;
            wait_not_pending;
            start = cycle + 20;
            schedule_slot(start, SHORT_C, arrival(SHORT_C), full_slot(SHORT_C), 8, MISSED_PREAMBLE);
            wait_outputs(3000);
            check_writebacks(1);
        end
    endtask

    // ring reset in a burst: a frame in the first cycle after it is taken, the burst keeps its
    // settings, and the next slot takes the defaults. Then ring resets across a commit and across
    // a frame.
    task test_reset_ring;
        integer start;
        reg [63:0] settings;
        reg [7:0] value;
        begin
            watchdog_cycles = 8000;
            start_lane;
            settings = 64'h0000_0003_0180_0496;
            settings[31:16] = 16'hFFFF;
            lane_settings(settings);
            start = cycle + 20;
            schedule_slot(start, SHORT_C, arrival(SHORT_C), full_slot(SHORT_C), 8, MISSED_PREAMBLE);
            while (cycle < start + 40)
                dsp_wait(1);
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            repeat (8) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            ring_at_edge = 1;
            ring_access(0, 8'h03, 8'h00, 0, value);
            if (value !== 8'h01) begin
                $display("ERROR threshold high byte %h in the first frame after ring reset, expected the default 01", value);
                errors = errors + 1;
            end
            wait_outputs(3000);
            start = cycle + 20;
            schedule_slot(start, SHORT_D, arrival(SHORT_D), full_slot(SHORT_D), 8, RECEIVED);
            wait_outputs(3000);
            check_writebacks(1);

            // a commit cut by a ring reset in its handshake leaves the defaults in force
            wait_not_pending;
            ring_access(1, 8'h02, 8'hFF, 0, value);
            ring_access(1, 8'h03, 8'hFF, 0, value);
            ring_access(1, COMMIT, 8'h01, 0, value);
            ring_rst_n = 1'b0;
            repeat (8) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            wait_not_pending;
            start = cycle + 20;
            schedule_slot(start, SHORT_C, arrival(SHORT_C), full_slot(SHORT_C), 8, RECEIVED);
            wait_outputs(3000);
            check_writebacks(2);

            // a frame cut by the end of a ring reset is dropped whole, and the next one is taken
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            repeat (8) @(negedge ring_clk);
            ring_replies = 0;
            ring_in_valid = 1'b1;
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            ring_in_data = 8'h08;
            ring_rst_n = 1'b1;
            @(negedge ring_clk);
            ring_in_data = 8'h00;
            repeat (2) @(negedge ring_clk);
            ring_in_valid = 1'b0;
            repeat (12) @(negedge ring_clk);
            if (ring_replies != 0) begin
                $display("ERROR ring: %0d bytes came back from a frame cut by the end of a ring reset", ring_replies);
                errors = errors + 1;
            end
            ring_at_edge = 1;
            ring_access(0, 8'h03, 8'h00, 0, value);
            if (value !== 8'h01) begin
                $display("ERROR threshold high byte %h after the cut frame, expected the default 01", value);
                errors = errors + 1;
            end
        end
    endtask

    // Slots of tests/cases/lane_exact.hex, each with the lane status after it and the writeback
    // words that the lane model gives. The gate stays open, so every snapshot is taken at once.
    localparam EXACT_SLOTS = 32;
    reg [767:0] exact_slots [0:EXACT_SLOTS-1];

    // a late preamble's failure beat is checked against its range after the slot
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

    task test_exact;
        integer slot;
        integer start;
        integer index;
        integer leaf;
        integer written;
        integer played;
        reg [767:0] entry;
        reg [63:0] settings_now;
        begin
            watchdog_cycles = 60000;
            for (slot = 0; slot < EXACT_SLOTS; slot = slot + 1)
                exact_slots[slot] = 768'd0;
            $readmemh("tests/cases/lane_exact.hex", exact_slots);
            start_lane;
            gate_open = 1;
            settings_now = 64'h0000_0003_0180_0496;
            played = 0;
            for (slot = 0; slot < EXACT_SLOTS; slot = slot + 1) begin
                entry = exact_slots[slot];
                if (entry[63:0] !== 64'd0) begin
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
                    wait_outputs(3000);
                    if (entry[142])
                        check_late_beat(entry[71:64], start, entry[183:176]);
                    dsp_wait(20);
                    snapshot(1);
                    // a failed burst's frequency is not ready at its failure beat, so its status keeps the last one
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
                    played = played + 1;
                end
            end
            if (played == 0) begin
                $display("ERROR bench: no exact slot in tests/cases/lane_exact.hex");
                errors = errors + 1;
            end
        end
    endtask

    // Result, best metric, timing, leaf and counters of the last burst from a fresh snapshot, byte 0
    // left alone
    task read_result;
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
            if (value[1:0] !== 2'b11) begin
                $display("ERROR snapshot not taken (%h)", value);
                errors = errors + 1;
            end
            for (index = 11; index >= 1; index = index - 1) begin
                if (index < 4 || index > 5) begin
                    ring_access(0, LANE_STATUS + index, 8'h00, 0, value);
                    status_bytes[index] = value;
                end
            end
        end
    endtask

    // Bit 3 of the result is not compared. The counts follow the status after a mismatch, so that one
    // wrong burst is reported once.
    task check_result(input integer d, input [7:0] result, input integer leaf, inout integer written, inout integer failed);
        begin
            if ((status_bytes[1] & 8'b0111_0111) !== result || status_bytes[7] !== leaf[7:0]
                || {status_bytes[9], status_bytes[8]} !== written[15:0] || {status_bytes[11], status_bytes[10]} !== failed[15:0]) begin
                $display("ERROR status after the burst at d = %0d: result %b leaf %0d written %0d failed %0d", d,
                         status_bytes[1], status_bytes[7], {status_bytes[9], status_bytes[8]}, {status_bytes[11], status_bytes[10]});
                $display("ERROR expected result %b (bit 3 not compared), leaf %0d, written %0d, failed %0d", result, leaf,
                         written, failed);
                errors = errors + 1;
                written = {status_bytes[9], status_bytes[8]};
                failed = {status_bytes[11], status_bytes[10]};
            end
        end
    endtask

    // A late preamble fails in cycle 135, or in cycle g + 7 for the first guard position g above 128
    // whose metric exceeds twice the best. The guard ends at position p + 62, with p = timing + 62.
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

    // Every arrival from d = 56 to 130 in slots of one leaf. Past the window a burst whose best metric
    // reaches the threshold must fail as a late preamble, and one below it as a missed preamble. At
    // d = 65 it may also be received at timing 64. Neither failure may write back or touch the entry.
    // Each burst after the window is followed by an on-time burst of the leaf, seeded from the entry
    // that the last received burst wrote.
    task test_late_arrival;
        integer start;
        integer free;
        integer d;
        integer leaf;
        integer written;
        integer failed;
        integer late;
        integer missed;
        integer wrong;
        integer index;
        integer wb_before;
        integer errors_before;
        integer best;
        reg [127:0] entry [0:3];
        begin
            watchdog_cycles = 400000;
            start_lane;
            gate_open = 1;
            leaf = burst_leaf(source, SINGLE);
            written = 0;
            failed = 0;
            late = 0;
            missed = 0;
            wrong = 0;
            start = cycle + 20;
            schedule_slot(start, SINGLE, arrival(SINGLE), full_slot(SINGLE), 8, RECEIVED);
            free = start + full_slot(SINGLE) + GUARD_CYCLES;
            wait_outputs(2000);
            written = written + 1;
            read_result;
            check_result(-1, 8'b0000_0011, leaf, written, failed);

            for (d = 56; d <= 130; d = d + 1) begin
                for (index = 0; index < 4; index = index + 1)
                    entry[index] = store[4 * leaf + index];
                start = (cycle + 20 > free) ? cycle + 20 : free;
                free = start + full_slot(SINGLE) + GUARD_CYCLES;
                if (d <= WINDOW_LAST) begin
                    schedule_slot(start, SINGLE, d, full_slot(SINGLE), 8, RECEIVED);
                    wait_outputs(2000);
                    written = written + 1;
                    read_result;
                    check_result(d, 8'b0001_0011, leaf, written, failed);
                end else begin
                    fail_beat_cycle = -1;
                    wb_before = wb_bursts;
                    errors_before = errors;
                    schedule_slot(start, SINGLE, d, full_slot(SINGLE), 8, (d == WINDOW_LAST + 1) ? WINDOW_EDGE : AFTER_WINDOW);
                    wait_outputs(2000);
                    read_result;
                    best = {status_bytes[3], status_bytes[2]};
                    if (d == WINDOW_LAST + 1 && status_bytes[1][6] !== 1'b1 && best >= THRESHOLD) begin
                        written = written + 1;
                        check_result(d, 8'b0001_0011, leaf, written, failed);
                        if (status_bytes[6] !== WINDOW_LAST || fail_beat_cycle >= 0 || wb_bursts != wb_before + 1) begin
                            $display("ERROR burst at d = %0d received at timing %0d with %0d writebacks and %s failure beat", d,
                                     status_bytes[6], wb_bursts - wb_before, (fail_beat_cycle >= 0) ? "a" : "no");
                            errors = errors + 1;
                        end
                    end else begin
                        failed = failed + 1;
                        if (best >= THRESHOLD) begin
                            check_result(d, 8'b0101_0100, leaf, written, failed);
                            check_late_beat(d, start, status_bytes[6]);
                        end else begin
                            check_result(d, 8'b0001_0100, leaf, written, failed);
                            if (fail_beat_cycle != start + MISSED_BEAT + 1) begin
                                $display("ERROR burst at d = %0d: missed preamble fails at slot cycle %0d, expected %0d", d,
                                         fail_beat_cycle - start - 1, MISSED_BEAT);
                                errors = errors + 1;
                            end
                        end
                        if (wb_bursts != wb_before || store_valid[leaf] !== 1'b1) begin
                            $display("ERROR burst at d = %0d: written back", d);
                            errors = errors + 1;
                        end
                        for (index = 0; index < 4; index = index + 1) begin
                            if (store[4 * leaf + index] !== entry[index]) begin
                                $display("ERROR burst at d = %0d changed word %0d of leaf %0d", d, index, leaf);
                                errors = errors + 1;
                            end
                        end
                    end
                    if (errors != errors_before)
                        wrong = wrong + 1;
                    else if (status_bytes[1][6] === 1'b1)
                        late = late + 1;
                    else if (status_bytes[1][2] === 1'b1)
                        missed = missed + 1;

                    // on time again
                    start = (cycle + 20 > free) ? cycle + 20 : free;
                    free = start + full_slot(SINGLE) + GUARD_CYCLES;
                    schedule_slot(start, SINGLE, arrival(SINGLE), full_slot(SINGLE), 8, RECEIVED);
                    wait_outputs(2000);
                    written = written + 1;
                    read_result;
                    check_result(d, 8'b0001_0011, leaf, written, failed);
                end
            end
            $display("bursts after the window: %0d late preamble, %0d missed, %0d received at d = 65, %0d wrong", late, missed,
                     130 - WINDOW_LAST - late - missed - wrong, wrong);
            if (late == 0) begin
                $display("ERROR bench: no burst after the window was found, so the late-preamble rule was not exercised");
                errors = errors + 1;
            end
        end
    endtask

    // one slot of the late_end run, with the noise block restarted at the same sample in every slot so
    // that a burst at the same d gives the same metrics
    localparam LATE_END_NOISE = 200;

    task late_end_slot(input integer d, input integer cycles, inout integer free, output integer beat);
        integer start;
        integer index;
        integer wb_before;
        reg [127:0] entry [0:3];
        begin
            for (index = 0; index < 4; index = index + 1)
                entry[index] = store[4 * burst_leaf(source, SINGLE) + index];
            start = (cycle + 20 > free) ? cycle + 20 : free;
            free = start + cycles + GUARD_CYCLES;
            fail_beat_cycle = -1;
            wb_before = wb_bursts;
            schedule_slot(start, SINGLE, d, cycles, 8, AFTER_WINDOW);
            slot_noise[slot_count - 1] = LATE_END_NOISE;
            wait_outputs(2000);
            read_result;
            beat = (fail_beat_cycle < 0) ? -1 : fail_beat_cycle - start - 1;
            if (wb_bursts != wb_before) begin
                $display("ERROR burst at d = %0d in a slot of %0d cycles: written back", d, cycles);
                errors = errors + 1;
            end
            for (index = 0; index < 4; index = index + 1) begin
                if (store[4 * burst_leaf(source, SINGLE) + index] !== entry[index]) begin
                    $display("ERROR burst at d = %0d in a slot of %0d cycles changed word %0d of its leaf", d, cycles, index);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // A burst past the window is first played in a full slot, which gives the cycle F of its late
    // failure beat. It is then played again with slot_end in cycle 132, 133, F - 3, F - 2 and F - 1.
    // A slot_end in cycle s fails it in cycle s + 2 while that is before F, as found once the
    // decision is taken, as late with bit 5 when both fall in cycle F, and not at all after F.
    task test_late_end;
        integer free;
        integer d;
        integer leaf;
        integer written;
        integer failed;
        integer late_beat;
        integer beat;
        integer best;
        integer timing;
        integer step;
        integer ending;
        integer expected_beat;
        integer marked;
        integer found_ended;
        reg [7:0] expected;
        begin
            watchdog_cycles = 200000;
            start_lane;
            gate_open = 1;
            leaf = burst_leaf(source, SINGLE);
            written = 0;
            failed = 0;
            marked = 0;
            found_ended = 0;
            free = cycle + 20;
            schedule_slot(free, SINGLE, arrival(SINGLE), full_slot(SINGLE), 8, RECEIVED);
            free = free + full_slot(SINGLE) + GUARD_CYCLES;
            wait_outputs(2000);
            written = written + 1;
            read_result;
            check_result(-1, 8'b0000_0011, leaf, written, failed);

            for (d = 66; d <= 106; d = d + 8) begin
                late_end_slot(d, full_slot(SINGLE), free, late_beat);
                failed = failed + 1;
                if (status_bytes[1][6] !== 1'b1) begin
                    check_result(d, 8'b0001_0100, leaf, written, failed);
                end else begin
                    marked = marked + 1;
                    best = {status_bytes[3], status_bytes[2]};
                    timing = status_bytes[6];
                    check_result(d, 8'b0101_0100, leaf, written, failed);
                    for (step = 0; step < 5; step = step + 1) begin
                        ending = (step == 0) ? MISSED_BEAT - 2 : (step == 1) ? MISSED_BEAT - 1 : late_beat + step - 5;
                        if (step < 2 || ending > MISSED_BEAT - 1) begin
                            if (ending + EARLY_BEAT < late_beat) begin
                                expected_beat = ending + EARLY_BEAT;
                                expected = (ending < MISSED_BEAT - 1) ? 8'b0011_0100 : 8'b0011_0101;
                                if (ending >= MISSED_BEAT - 1)
                                    found_ended = found_ended + 1;
                            end else if (ending + EARLY_BEAT == late_beat) begin
                                expected_beat = late_beat;
                                expected = 8'b0111_0100;
                            end else begin
                                expected_beat = late_beat;
                                expected = 8'b0101_0100;
                            end
                            late_end_slot(d, ending + 1, free, beat);
                            failed = failed + 1;
                            if (beat != expected_beat || (status_bytes[1] & 8'b0111_0111) !== expected
                                || {status_bytes[9], status_bytes[8]} !== written[15:0] || {status_bytes[11], status_bytes[10]} !== failed[15:0]
                                || (ending >= MISSED_BEAT - 1 && ({status_bytes[3], status_bytes[2]} !== best || status_bytes[6] !== timing))) begin
                                $display("ERROR burst at d = %0d, slot_end in cycle %0d: failure beat in cycle %0d, result %b, metric %0d, timing %0d, written %0d, failed %0d",
                                         d, ending, beat, status_bytes[1], {status_bytes[3], status_bytes[2]}, status_bytes[6],
                                         {status_bytes[9], status_bytes[8]}, {status_bytes[11], status_bytes[10]});
                                $display("ERROR expected cycle %0d, result %b (bit 3 not compared), metric %0d, timing %0d, written %0d, failed %0d",
                                         expected_beat, expected, best, timing, written, failed);
                                errors = errors + 1;
                                written = {status_bytes[9], status_bytes[8]};
                                failed = {status_bytes[11], status_bytes[10]};
                            end
                        end
                    end
                end
            end
            $display("late_end: %0d of 6 arrivals marked late, %0d slots ended between the decision and the late mark", marked,
                     found_ended);
            if (found_ended == 0) begin
                $display("ERROR bench: no slot ended between the decision and a late mark");
                errors = errors + 1;
            end
        end
    endtask

    // status and settings while the gate is closed
    task test_ring;
        integer start;
        integer answered;
        reg [7:0] value;
        reg [63:0] settings;
        begin
            watchdog_cycles = 8000;
            start_lane;
            start = cycle + 20;
            schedule_slot(start, SHORT_C, arrival(SHORT_C), full_slot(SHORT_C), 8, RECEIVED);
            while (cycle < start + 300)
                dsp_wait(1);
            snapshot(1);
            if (status_bytes[0][2:0] !== 3'd2) begin
                $display("ERROR phase %0d during training", status_bytes[0][2:0]);
                errors = errors + 1;
            end
            wait_outputs(3000);
            dsp_wait(200);
            snapshot(0);
            settings = 64'h0000_0003_0180_0496;
            settings[3:0] = 4'd5;
            lane_settings(settings);
            ring_access(1, COMMIT, 8'h01, 0, value);
            ring_access(1, 8'h00, 8'h77, 1, value);
            if (ring_reply[3][1] !== 1'b1) begin
                $display("ERROR holding write taken while a commit was pending");
                errors = errors + 1;
            end
            wait_not_pending;
            ring_access(0, 8'h00, 8'h00, 0, value);
            if (value !== settings[7:0]) begin
                $display("ERROR setting byte 0 reads %h, expected %h", value, settings[7:0]);
                errors = errors + 1;
            end
            ring_frame(1, 8'h20, 8'h00, answered);
            if (!answered || ring_reply[3][2:0] !== 3'b101) begin
                $display("ERROR ring: write to a register that does not exist came back with status %h", ring_reply[3]);
                errors = errors + 1;
            end

            // with the gate closed a snapshot request stays open: a write to status byte 0 is refused and
            // asks for none, while a read of status byte 0 asks for the next one
            gate_open = 1;
            snapshot(1);
            repeat (8) @(negedge ring_clk);
            gate_open = 0;
            dsp_wait(8);
            ring_frame(1, LANE_STATUS, 8'h00, answered);
            if (!answered || ring_reply[3][2:0] !== 3'b101) begin
                $display("ERROR ring: write to status byte 0 came back with status %h", ring_reply[3]);
                errors = errors + 1;
            end
            ring_access(0, SNAPSHOT, 8'h00, 0, value);
            if (value[1:0] !== 2'b11) begin
                $display("ERROR snapshot register %h after a write to status byte 0, expected no request", value);
                errors = errors + 1;
            end
            ring_access(0, LANE_STATUS, 8'h00, 0, value);
            ring_access(0, SNAPSHOT, 8'h00, 0, value);
            if (value[1:0] !== 2'b10) begin
                $display("ERROR snapshot register %h after a read of status byte 0 with the gate closed, expected a request open", value);
                errors = errors + 1;
            end

            start = cycle + 20;
            schedule_slot(start, SHORT_D, arrival(SHORT_D), full_slot(SHORT_D), 8, RECEIVED);
            wait_outputs(3000);
            check_writebacks(2);
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "bursts";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("lane=%d", source))
            source = 0;
        random_state = 32'h2545_F491 ^ seed;
        if (test == "bursts")
            test_bursts;
        else if (test == "window_edges")
            test_window_edges;
        else if (test == "missed_preamble")
            test_missed_preamble;
        else if (test == "early_end")
            test_early_end;
        else if (test == "min_gap")
            test_min_gap;
        else if (test == "settings")
            test_settings;
        else if (test == "reset_dsp")
            test_reset_dsp;
        else if (test == "reset_ring")
            test_reset_ring;
        else if (test == "ring")
            test_ring;
        else if (test == "exact")
            test_exact;
        else if (test == "late_arrival")
            test_late_arrival;
        else if (test == "late_end")
            test_late_end;
        else begin
            $display("ERROR unknown test %s", test);
            errors = errors + 1;
        end
        finish_run;
    end

endmodule
