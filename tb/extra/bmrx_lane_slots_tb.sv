`timescale 1ns/1ps

module bmrx_lane_slots_tb;

`include "bmrx_cases.svh"

    localparam RESET_SETTLE = 8;

    // lane timing: cycles from slot_start, from slot_end, or from the last payload sample at the pins
    localparam EARLY_BEAT = 2;
    localparam LATE_BEAT_LAST = 197;
    localparam BUSY_RISE = 2;
    localparam EARLY_IDLE = 3;
    localparam SEED_IDLE = 14;
    localparam UNDECIDED_LAST = 132;
    localparam SYMBOL_LATENCY = (EQ_TAPS == 3) ? 48 : (EQ_TAPS == 6) ? 50 : 49;
    localparam WRITEBACK_AFTER_LAST = 54;
    localparam IDLE_AFTER_LAST = 58;
    localparam FIRST_PAYLOAD = 640;

    // clocks; the gated lane runs on dsp_clk through a gate built as the top's, its twin on dsp_clk itself
    real period_ns;
    real dsp_high;
    reg dsp_clk;
    reg ring_clk;
    reg gate_enable;
    integer gate_open;
    reg gate_latch;
    wire lane_clk;
    wire free_clk;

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
    assign free_clk = dsp_clk;

    // inputs, shared by both lanes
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
    reg [7:0] ring_in_data;
    reg ring_in_valid;
    reg scan_en;
    reg [1:0] scan_in;

    // outputs of the gated lane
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
    wire [7:0] ring_out_data;
    wire ring_out_valid;
    wire [1:0] scan_out;

    // outputs of the free-running twin
    wire twin_wb_valid;
    wire [1:0] twin_wb_index;
    wire [5:0] twin_wb_leaf;
    wire [127:0] twin_wb_data;
    wire twin_busy;
    wire twin_cfg_pending;
    wire twin_sym_valid;
    wire [3:0] twin_sym_data;
    wire [5:0] twin_sym_leaf;
    wire twin_sym_first;
    wire twin_sym_last;
    wire twin_sym_error;
    wire [7:0] twin_ring_out_data;
    wire twin_ring_out_valid;
    wire [1:0] twin_scan_out;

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

    bmrx_lane twin (
        .dsp_clk(free_clk),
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
        .wb_valid(twin_wb_valid),
        .wb_index(twin_wb_index),
        .wb_leaf(twin_wb_leaf),
        .wb_data(twin_wb_data),
        .busy(twin_busy),
        .cfg_pending(twin_cfg_pending),
        .sym_valid(twin_sym_valid),
        .sym_data(twin_sym_data),
        .sym_leaf(twin_sym_leaf),
        .sym_first(twin_sym_first),
        .sym_last(twin_sym_last),
        .sym_error(twin_sym_error),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(twin_ring_out_data),
        .ring_out_valid(twin_ring_out_valid),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(twin_scan_out)
    );

    wire [151:0] gated_outputs = {sym_valid, sym_data, sym_leaf, sym_first, sym_last, sym_error,
                                  wb_valid, wb_index, wb_leaf, wb_data, busy};
    wire [151:0] twin_outputs = {twin_sym_valid, twin_sym_data, twin_sym_leaf, twin_sym_first, twin_sym_last,
                                 twin_sym_error, twin_wb_valid, twin_wb_index, twin_wb_leaf, twin_wb_data, twin_busy};

    // bursts of tests/cases/lane_slots.hex, written by tests/gen_slots.py
    localparam SLOT_WORDS = 65536;
    localparam ENTRY_BASE = 16;
    localparam ENTRY_WORDS = 16;
    localparam KIND_PAIR = 1;
    localparam KIND_REPEAT = 2;
    localparam KIND_EDGE = 3;
    localparam KIND_RISING = 4;
    localparam KIND_HOLD = 5;
    localparam KIND_SECOND_HALF = 6;
    localparam KIND_NEAR = 7;
    localparam KIND_PHASE = 8;
    localparam KIND_BOUND = 9;

    localparam MODEL_RECEIVED = 0;
    localparam MODEL_LATE = 1;
    localparam MODEL_MISSED = 2;

    localparam EARLY_A = 0;
    localparam EARLY_B = 1;
    localparam CUT_A = 2;
    localparam FULL_B = 3;
    localparam CLOCK_C = 29;

    reg [31:0] slot_words [0:SLOT_WORDS-1];
    integer bursts_in_file;
    integer noise_base;
    integer noise_count;
    integer first_table;
    integer later_base;
    integer phase_first;
    integer phase_base;
    integer bound_first;
    integer bound_base;

    // the entries after the first table's are in tables of their own
    function integer entry_word(input integer burst, input integer field);
        begin
            if (burst < first_table)
                entry_word = slot_words[ENTRY_BASE + ENTRY_WORDS * burst + field];
            else if (burst < phase_first)
                entry_word = slot_words[later_base + ENTRY_WORDS * (burst - first_table) + field];
            else if (burst < bound_first)
                entry_word = slot_words[phase_base + ENTRY_WORDS * (burst - phase_first) + field];
            else
                entry_word = slot_words[bound_base + ENTRY_WORDS * (burst - bound_first) + field];
        end
    endfunction

    function integer burst_samples(input integer burst);
        begin
            burst_samples = entry_word(burst, 0);
        end
    endfunction

    function integer burst_count(input integer burst);
        begin
            burst_count = entry_word(burst, 1);
        end
    endfunction

    function integer burst_symbols(input integer burst);
        begin
            burst_symbols = entry_word(burst, 2);
        end
    endfunction

    function integer burst_payload(input integer burst);
        begin
            burst_payload = entry_word(burst, 3);
        end
    endfunction

    function integer burst_lead(input integer burst);
        begin
            burst_lead = entry_word(burst, 4);
        end
    endfunction

    function integer burst_d(input integer burst);
        begin
            burst_d = entry_word(burst, 5);
        end
    endfunction

    function integer burst_leaf_of(input integer burst);
        begin
            burst_leaf_of = entry_word(burst, 6);
        end
    endfunction

    function integer burst_kind(input integer burst);
        reg [31:0] tags;
        begin
            tags = entry_word(burst, 7);
            burst_kind = tags[7:0];
        end
    endfunction

    function integer burst_rise(input integer burst);
        reg [31:0] tags;
        begin
            tags = entry_word(burst, 7);
            burst_rise = tags[19:8];
        end
    endfunction

    // set in the bound table where 8 x R(p + 64) < 5 x R(p), so that the repeat check marks the burst late
    function integer burst_marked(input integer burst);
        reg [31:0] tags;
        begin
            tags = entry_word(burst, 7);
            burst_marked = tags[28];
        end
    endfunction

    // level of the first preamble half in hundredths of a step, in the later, phase and bound tables
    function integer burst_level(input integer burst);
        begin
            burst_level = entry_word(burst, 13);
        end
    endfunction

    // frequency in 10^-6 turn per sample and carrier phase in mrad, in the phase and bound tables
    function integer burst_frequency(input integer burst);
        begin
            burst_frequency = entry_word(burst, 14);
        end
    endfunction

    function integer burst_phase(input integer burst);
        begin
            burst_phase = entry_word(burst, 15);
        end
    endfunction

    // the lane model's outcome of the burst in a full slot
    function integer model_outcome(input integer burst);
        begin
            model_outcome = entry_word(burst, 8);
        end
    endfunction

    function integer model_timing(input integer burst);
        begin
            model_timing = entry_word(burst, 9);
        end
    endfunction

    function integer model_fail_cycle(input integer burst);
        begin
            model_fail_cycle = entry_word(burst, 10);
        end
    endfunction

    function integer model_metric(input integer burst);
        begin
            model_metric = entry_word(burst, 11);
        end
    endfunction

    function integer model_result(input integer burst);
        begin
            model_result = entry_word(burst, 12);
        end
    endfunction

    task load_slots;
        integer index;
        begin
            for (index = 0; index < SLOT_WORDS; index = index + 1)
                slot_words[index] = 32'd0;
            $readmemh("tests/cases/lane_slots.hex", slot_words);
            bursts_in_file = slot_words[0];
            noise_base = slot_words[1];
            noise_count = slot_words[2];
            first_table = slot_words[3];
            later_base = slot_words[4];
            phase_first = slot_words[5];
            phase_base = slot_words[6];
            bound_first = slot_words[7];
            bound_base = slot_words[8];
            if (bursts_in_file <= CLOCK_C || first_table != CLOCK_C || phase_first <= CLOCK_C || bound_first <= phase_first
                || bound_first > bursts_in_file || noise_count == 0
                || burst_payload(EARLY_A) != 5 || burst_payload(CLOCK_C) != 8) begin
                $display("BENCH FAIL tests/cases/lane_slots.hex not read, run from the project root");
                verdict_given = 1;
                $finish;
            end
        end
    endtask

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

    // what a slot must end in
    localparam EXPECT_RECEIVED = 0;
    localparam EXPECT_ENDED = 1;
    localparam EXPECT_EITHER = 2;

    // run state
    string test;
    integer cycle;
    integer watchdog_cycles;
    integer dsp_high_count;
    integer outputs_judged;
    integer verdict_given;
    integer mismatches;
    integer gated_cycles;

    // the slot scheduled next and the slot running
    integer next_at;
    integer next_burst;
    integer next_d;
    integer next_end;
    integer next_expect;
    integer slot_at;
    integer slot_burst;
    integer slot_d;
    integer slot_end_at;
    integer slot_expect;
    integer slots_played;

    // samples: the burst's block where it plays, the noise block elsewhere
    integer block_at;
    integer block_base;
    integer block_length;
    integer noise_index;
    integer noise_on;
    integer next_seed_at [0:3];
    integer seed_at [0:3];
    integer seed_word;

    // what the gated lane put out in the running slot
    integer payload_beats;
    integer fail_beats;
    integer fail_cycle;
    integer other_beats;
    integer wrong_beats;
    integer flag_errors;
    integer previous_beat;
    integer last_cycle;
    integer wb_count;
    integer wb_first;
    integer wb_order_errors;
    integer busy_was_high;
    integer busy_rise;
    integer busy_fall;
    reg [127:0] wb_words [0:3];

    initial begin
        errors = 0;
        cycle = 0;
        watchdog_cycles = 20000;
        dsp_high_count = 0;
        outputs_judged = 0;
        verdict_given = 0;
        mismatches = 0;
        gated_cycles = 0;
        gate_open = 1;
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
        next_at = -1;
        slot_at = -1;
        slot_burst = 0;
        slot_d = 0;
        slot_end_at = -1;
        slot_expect = EXPECT_RECEIVED;
        slots_played = 0;
        block_at = -1;
        block_base = 0;
        block_length = 0;
        noise_index = 0;
        noise_on = 1;
        next_seed_at = '{3, 4, 5, 6};
        seed_at = '{-1, -1, -1, -1};
    end

    // An RTL assertion ends a run before its verdict: Verilator stops at it, and the four-state
    // simulator must be told to stop at the first error. The verdict is then given here.
    final begin
        if (!verdict_given) begin
            $display("ERROR the run stopped at cycle %0d before its verdict", cycle);
            $display("BENCH FAIL");
        end
    end

    task clear_slot_record;
        begin
            payload_beats = 0;
            fail_beats = 0;
            fail_cycle = -1;
            other_beats = 0;
            wrong_beats = 0;
            flag_errors = 0;
            previous_beat = -1;
            last_cycle = -1;
            wb_count = 0;
            wb_first = -1;
            wb_order_errors = 0;
            busy_was_high = 0;
            busy_rise = -1;
            busy_fall = -1;
        end
    endtask

    // per cycle: both lanes compared, the gated lane's outputs recorded, gate enable, slot events,
    // seeds and samples driven
    integer busy_seen;
    integer pending_first;
    integer pending_second;
    integer pending_late;
    integer wake;
    integer pending_cycles;
    integer beat_index;
    integer expected_symbol;
    reg [31:0] sample_word;

    initial begin
        busy_seen = 1;
        pending_first = 1;
        pending_second = 1;
        pending_late = 1;
        pending_cycles = 0;
        clear_slot_record;
    end

    always @(posedge dsp_clk) begin
        cycle = cycle + 1;
        if (dsp_rst_n === 1'b1)
            dsp_high_count = dsp_high_count + 1;
        else
            dsp_high_count = 0;
        if (dsp_high_count > RESET_SETTLE)
            outputs_judged = 1;
        if (gate_latch !== 1'b1)
            gated_cycles = gated_cycles + 1;

        if (outputs_judged) begin
            if ($isunknown(gated_outputs) || $isunknown(twin_outputs)) begin
                $display("ERROR cycle %0d: unknown output after reset, gated lane %h, free-running lane %h", cycle,
                         gated_outputs, twin_outputs);
                errors = errors + 1;
            end else if (gated_outputs !== twin_outputs) begin
                mismatches = mismatches + 1;
                errors = errors + 1;
                if (mismatches <= 10)
                    $display("ERROR cycle %0d (slot cycle %0d): gated lane sym %b %h %0d %b%b%b wb %b %0d %0d %h busy %b, free-running lane sym %b %h %0d %b%b%b wb %b %0d %0d %h busy %b",
                             cycle, cycle - 1 - slot_at, sym_valid, sym_data, sym_leaf, sym_first, sym_last, sym_error,
                             wb_valid, wb_index, wb_leaf, wb_data, busy, twin_sym_valid, twin_sym_data,
                             twin_sym_leaf, twin_sym_first, twin_sym_last, twin_sym_error, twin_wb_valid,
                             twin_wb_index, twin_wb_leaf, twin_wb_data, twin_busy);
            end

            if (sym_valid === 1'b1) begin
                if (sym_leaf !== burst_leaf_of(slot_burst)) begin
                    $display("ERROR cycle %0d: beat of leaf %0d in a slot of leaf %0d", cycle, sym_leaf,
                             burst_leaf_of(slot_burst));
                    errors = errors + 1;
                end
                if (sym_error === 1'b1) begin
                    fail_beats = fail_beats + 1;
                    fail_cycle = cycle;
                    if (sym_first !== 1'b1 || sym_last !== 1'b1 || sym_data !== 4'd0) begin
                        $display("ERROR cycle %0d: failure beat with first %b last %b data %h", cycle, sym_first,
                                 sym_last, sym_data);
                        errors = errors + 1;
                    end
                end else begin
                    beat_index = payload_beats;
                    payload_beats = payload_beats + 1;
                    if (beat_index < burst_payload(slot_burst)) begin
                        expected_symbol = slot_words[burst_symbols(slot_burst) + beat_index];
                        if (sym_data !== expected_symbol[3:0])
                            wrong_beats = wrong_beats + 1;
                    end
                    if (sym_first !== (beat_index == 0) || sym_last !== (beat_index == burst_payload(slot_burst) - 1)
                        || (beat_index > 0 && cycle - previous_beat != 2))
                        flag_errors = flag_errors + 1;
                    previous_beat = cycle;
                    if (sym_last === 1'b1)
                        last_cycle = cycle;
                end
            end
            if (wb_valid === 1'b1) begin
                if (wb_count == 0)
                    wb_first = cycle;
                if (wb_index !== wb_count[1:0] || cycle != wb_first + wb_count || wb_leaf !== burst_leaf_of(slot_burst))
                    wb_order_errors = wb_order_errors + 1;
                wb_words[wb_count % 4] = wb_data;
                wb_count = wb_count + 1;
            end
            if (busy === 1'b1) begin
                busy_was_high = 1;
                if (busy_rise < 0)
                    busy_rise = cycle;
            end else if (busy_was_high && busy_fall < 0) begin
                busy_fall = cycle;
            end
            busy_seen = (busy === 1'b1) ? 1 : 0;
        end else begin
            busy_seen = 1;
        end

        // gate enable register, as the top builds it
        wake = 0;
        if (next_at >= 0 && cycle >= next_at - 1)
            wake = 1;
        if (slot_at >= 0 && cycle <= slot_end_at + 1)
            wake = 1;
        pending_late = pending_second;
        pending_second = pending_first;
        pending_first = (cfg_pending === 1'b1) ? 1 : 0;
        gate_enable <= (gate_open || wake || busy_seen || dsp_rst_n !== 1'b1 || dsp_high_count < RESET_SETTLE
                        || pending_late) ? 1'b1 : 1'b0;
        if (pending_late && !(gate_open || wake || busy_seen))
            pending_cycles = pending_cycles + 1;

        slot_start <= 1'b0;
        slot_end <= 1'b0;
        seed_valid <= 1'b0;
        if (next_at >= 0 && cycle == next_at) begin
            slot_at = next_at;
            slot_burst = next_burst;
            slot_d = next_d;
            slot_end_at = next_end;
            slot_expect = next_expect;
            next_at = -1;
            slots_played = slots_played + 1;
            clear_slot_record;
            slot_start <= 1'b1;
            slot_leaf <= burst_leaf_of(slot_burst);
            slot_length <= burst_payload(slot_burst);
            for (seed_word = 0; seed_word < 4; seed_word = seed_word + 1)
                seed_at[seed_word] = next_seed_at[seed_word];
        end
        if (slot_at >= 0 && cycle == slot_end_at)
            slot_end <= 1'b1;
        for (seed_word = 0; seed_word < 4; seed_word = seed_word + 1) begin
            if (slot_at >= 0 && cycle == slot_at + seed_at[seed_word]) begin
                seed_valid <= 1'b1;
                seed_index <= seed_word;
                seed_data <= default_seed(seed_word);
            end
        end

        if (block_at >= 0 && cycle >= block_at && cycle < block_at + block_length) begin
            sample_word = slot_words[block_base + cycle - block_at];
        end else if (noise_on) begin
            sample_word = slot_words[noise_base + noise_index];
            noise_index = (noise_index + 1) % noise_count;
        end else begin
            sample_word = 32'd0;
        end
        smp_valid <= 1'b1;
        smp_xi <= sample_word[23:18];
        smp_xq <= sample_word[17:12];
        smp_yi <= sample_word[11:6];
        smp_yq <= sample_word[5:0];

        if (cycle > watchdog_cycles) begin
            $display("ERROR watchdog at cycle %0d", cycle);
            errors = errors + 1;
            finish_run;
        end
    end

    task dsp_wait(input integer count);
        begin
            repeat (count) @(negedge dsp_clk);
        end
    endtask

    // seed words 0 to 3 of the slot scheduled next, in these slot cycles
    task set_seeds(input integer word0, input integer word1, input integer word2, input integer word3);
        begin
            next_seed_at[0] = word0;
            next_seed_at[1] = word1;
            next_seed_at[2] = word2;
            next_seed_at[3] = word3;
        end
    endtask

    // The burst plays from d - lead of the slot. A slot ended early gives slot_end at that slot cycle.
    task schedule_slot(input integer start, input integer burst, input integer d, input integer ended_at,
                       input integer expect_kind);
        begin
            if (cycle >= start - 12 || cycle >= start + d - burst_lead(burst) - 1) begin
                $display("ERROR bench: slot at cycle %0d scheduled in cycle %0d", start, cycle);
                errors = errors + 1;
            end
            next_at = start;
            next_burst = burst;
            next_d = d;
            next_expect = expect_kind;
            set_seeds(3, 4, 5, 6);
            next_end = start + ((ended_at >= 0) ? ended_at : slot_cycles(burst_payload(burst)) - 1);
            block_at = start + d - burst_lead(burst);
            block_base = burst_samples(burst);
            block_length = burst_count(burst);
        end
    endtask

    // the slot's outputs are over once both lanes are idle and the slot has ended
    task wait_slot_done;
        integer waited;
        begin
            waited = 0;
            while ((next_at >= 0 || cycle <= slot_end_at + 3 || busy !== 1'b0 || twin_busy !== 1'b0) && waited < 4000) begin
                dsp_wait(1);
                waited = waited + 1;
            end
            dsp_wait(4);
            if (busy !== 1'b0 || twin_busy !== 1'b0) begin
                $display("ERROR slot at cycle %0d: busy %b %b long after slot_end", slot_at, busy, twin_busy);
                errors = errors + 1;
            end
        end
    endtask

    // register ring of each lane alone, both driven with the same frames; hop 0 is the lane
    localparam RING_TIMEOUT = 16;
    localparam SNAPSHOT = 8'h09;
    localparam LANE_STATUS = 8'h10;

    reg [7:0] gated_reply [0:3];
    reg [7:0] twin_reply [0:3];
    integer gated_replies;
    integer twin_replies;

    initial begin
        gated_replies = 0;
        twin_replies = 0;
    end

    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (gated_replies < 4)
                gated_reply[gated_replies] = ring_out_data;
            gated_replies = gated_replies + 1;
        end
        if (twin_ring_out_valid === 1'b1) begin
            if (twin_replies < 4)
                twin_reply[twin_replies] = twin_ring_out_data;
            twin_replies = twin_replies + 1;
        end
    end

    task ring_access(input integer write, input [7:0] address, input [7:0] data, output [7:0] gated_value,
                     output [7:0] twin_value);
        integer waited;
        begin
            @(negedge ring_clk);
            gated_replies = 0;
            twin_replies = 0;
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
            while ((gated_replies < 4 || twin_replies < 4) && waited < RING_TIMEOUT) begin
                @(negedge ring_clk);
                waited = waited + 1;
            end
            gated_value = gated_reply[2];
            twin_value = twin_reply[2];
            if (gated_replies != 4 || twin_replies != 4 || gated_reply[3][2:0] !== 3'b001
                || twin_reply[3][2:0] !== 3'b001) begin
                $display("ERROR ring: %s of %h came back with %0d and %0d bytes, status %h and %h",
                         write ? "write" : "read", address, gated_replies, twin_replies, gated_reply[3], twin_reply[3]);
                errors = errors + 1;
            end
        end
    endtask

    // status snapshot of both lanes, byte 0 last; the gated lane's clock is opened for it
    reg [7:0] status_bytes [0:15];
    reg [7:0] twin_status [0:15];

    task snapshot;
        integer index;
        integer tries;
        integer gate_before;
        reg [7:0] value;
        reg [7:0] twin_value;
        begin
            gate_before = gate_open;
            gate_open = 1;
            dsp_wait(6);
            ring_access(1, SNAPSHOT, 8'h01, value, twin_value);
            value = 8'h00;
            twin_value = 8'h00;
            tries = 0;
            while ((value[0] !== 1'b1 || twin_value[0] !== 1'b1) && tries < 4) begin
                ring_access(0, SNAPSHOT, 8'h00, value, twin_value);
                tries = tries + 1;
            end
            if (value[1:0] !== 2'b11 || twin_value[1:0] !== 2'b11) begin
                $display("ERROR snapshot not taken (%h and %h)", value, twin_value);
                errors = errors + 1;
            end
            for (index = 15; index >= 0; index = index - 1) begin
                ring_access(0, LANE_STATUS + index, 8'h00, value, twin_value);
                status_bytes[index] = value;
                twin_status[index] = twin_value;
            end
            gate_open = gate_before;
            dsp_wait(4);
        end
    endtask

    task start_lanes;
        begin
            load_slots;
            repeat (10) @(negedge ring_clk);
            dsp_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            dsp_wait(40);
        end
    endtask

    task finish_run;
        begin
            $display("%0d slots, %0d cycles of the gated lane's clock stopped, %0d cycles in which the lanes differ",
                     slots_played, gated_cycles, mismatches);
            $display("FIGURE cycles %0d", cycle);
            verdict_given = 1;
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("errors: %0d", errors);
                $display("BENCH FAIL");
            end
            $finish;
        end
    endtask

    // A slot that ended before its first payload sample puts out its failure beat 2 cycles after
    // slot_end and nothing else. Before the decision no stream has begun, so busy rises in cycle 2
    // and is low 3 cycles after slot_end, but not before cycle 14, which the seed check needs.
    task judge_ended(input string name);
        integer ended;
        integer idle;
        begin
            ended = slot_end_at - slot_at;
            if (fail_beats != 1 || fail_cycle != slot_end_at + 1 + EARLY_BEAT || payload_beats != 0) begin
                $display("ERROR %s: %0d failure beats, the last in slot cycle %0d, and %0d payload beats, expected one failure beat in slot cycle %0d",
                         name, fail_beats, (fail_beats > 0) ? fail_cycle - 1 - slot_at : -1, payload_beats,
                         ended + EARLY_BEAT);
                errors = errors + 1;
            end
            if (wb_count != 0) begin
                $display("ERROR %s: %0d writeback words from a slot ended early", name, wb_count);
                errors = errors + 1;
            end
            idle = (ended + EARLY_IDLE < SEED_IDLE) ? SEED_IDLE : ended + EARLY_IDLE;
            if (ended <= UNDECIDED_LAST && (busy_rise != slot_at + BUSY_RISE + 1 || busy_fall != slot_at + idle + 1)) begin
                $display("ERROR %s: busy high in slot cycle %0d and low in %0d, expected %0d and %0d", name,
                         busy_rise - 1 - slot_at, busy_fall - 1 - slot_at, BUSY_RISE, idle);
                errors = errors + 1;
            end
        end
    endtask

    // every tap beyond EQ_TAPS zero, and word 3 as laid out
    task check_words(input string name, input integer d, input integer tolerance);
        integer word;
        integer timing;
        reg [127:0] state;
        begin
            for (word = 0; word < 3; word = word + 1) begin
                if (!unused_taps_zero(wb_words[word], word)) begin
                    $display("ERROR %s: writeback word %0d %h has a tap beyond EQ_TAPS", name, word, wb_words[word]);
                    errors = errors + 1;
                end
            end
            state = wb_words[3];
            timing = state[22:16];
            if (state[127] !== 1'b1 || state[126:64] !== 63'd0 || state[31:25] !== 7'd0 || state[23] !== 1'b0
                || timing > 64 || timing < d - tolerance || timing > d + tolerance) begin
                $display("ERROR %s: writeback word 3 %h, timing %0d where the burst is at d = %0d", name, state, timing, d);
                errors = errors + 1;
            end
        end
    endtask

    // A received slot: its payload as sent, sym_last, the writeback and busy at their cycles from the
    // last payload sample. The timing is that of word 3, within tolerance of the burst's d.
    integer received_timing;

    task judge_received(input string name, input integer timing);
        integer last_sample;
        reg [127:0] state;
        begin
            state = wb_words[3];
            received_timing = (wb_count == 4) ? state[22:16] : slot_d;
            last_sample = slot_at + received_timing + 62 + 577 + 2 * burst_payload(slot_burst);
            if (fail_beats != 0 || payload_beats != burst_payload(slot_burst) || wrong_beats != 0 || flag_errors != 0) begin
                $display("ERROR %s: %0d failure beats, %0d of %0d payload symbols with %0d wrong and %0d with wrong flags or spacing",
                         name, fail_beats, payload_beats, burst_payload(slot_burst), wrong_beats, flag_errors);
                errors = errors + 1;
            end else if (last_cycle != last_sample + SYMBOL_LATENCY + 1) begin
                $display("ERROR %s: sym_last %0d cycles after the last payload sample, expected %0d", name,
                         last_cycle - 1 - last_sample, SYMBOL_LATENCY);
                errors = errors + 1;
            end
            if (wb_count != 4 || wb_order_errors != 0 || wb_first != last_sample + WRITEBACK_AFTER_LAST + 1) begin
                $display("ERROR %s: %0d writeback words, %0d out of order, the first %0d cycles after the last payload sample, expected 4 from %0d",
                         name, wb_count, wb_order_errors, wb_first - 1 - last_sample, WRITEBACK_AFTER_LAST);
                errors = errors + 1;
            end else begin
                check_words(name, timing, 0);
            end
            if (busy_fall != last_sample + IDLE_AFTER_LAST + 1) begin
                $display("ERROR %s: busy low %0d cycles after the last payload sample, expected %0d", name,
                         busy_fall - 1 - last_sample, IDLE_AFTER_LAST);
                errors = errors + 1;
            end
        end
    endtask

    // status after a received slot: documented fields, and every byte the same in both lanes
    integer written_total;
    integer failed_total;

    // Bytes 4 and 5 hold the last frequency estimate, whose register has no reset, so they are
    // compared once a slot has been received and its estimate completed.
    localparam SLOT_FAILED = 0;
    localparam SLOT_RECEIVED = 1;
    localparam SLOT_UNDECIDED = 2;

    // status byte 14 counts slots with a late seed word and holds at 255
    localparam LATE_SEEDS_HELD = 255;
    integer late_seeds_total;

    task judge_status(input string name, input integer outcome);
        integer index;
        integer written;
        integer failed;
        integer late_count;
        begin
            snapshot;
            for (index = 0; index < 16; index = index + 1) begin
                if ((index == 4 || index == 5) && written_total == 0)
                    continue;
                if (status_bytes[index] !== twin_status[index]) begin
                    $display("ERROR %s: status byte %0d reads %h in the gated lane and %h in the free-running one", name,
                             index, status_bytes[index], twin_status[index]);
                    errors = errors + 1;
                end
            end
            written = {status_bytes[9], status_bytes[8]};
            failed = {status_bytes[11], status_bytes[10]};
            if (written != written_total || failed != failed_total || status_bytes[0] !== 8'h00
                || status_bytes[7] !== burst_leaf_of(slot_burst)) begin
                $display("ERROR %s: status shows phase %0d, leaf %0d, %0d written and %0d failed, expected idle, leaf %0d, %0d and %0d",
                         name, status_bytes[0], status_bytes[7], written, failed, burst_leaf_of(slot_burst),
                         written_total, failed_total);
                errors = errors + 1;
            end
            late_count = (late_seeds_total < LATE_SEEDS_HELD) ? late_seeds_total : LATE_SEEDS_HELD;
            if (status_bytes[14] !== late_count || twin_status[14] !== late_count) begin
                $display("ERROR %s: status byte 14 reads %0d and %0d, expected %0d after %0d slots with a late seed word",
                         name, status_bytes[14], twin_status[14], late_count, late_seeds_total);
                errors = errors + 1;
            end
            if (outcome == SLOT_RECEIVED && ((status_bytes[1] & 8'h67) !== 8'h03 || status_bytes[6] !== received_timing)) begin
                $display("ERROR %s: status byte 1 %h and timing %0d after a burst written back with timing %0d", name,
                         status_bytes[1], status_bytes[6], received_timing);
                errors = errors + 1;
            end
            if (outcome == SLOT_UNDECIDED && ((status_bytes[1] & 8'h67) !== 8'h24 || (twin_status[1] & 8'h67) !== 8'h24)) begin
                $display("ERROR %s: status byte 1 %h and %h after a slot ended before its decision, expected bits 2 and 5 alone of 0, 1, 2, 5, 6",
                         name, status_bytes[1], twin_status[1]);
                errors = errors + 1;
            end
        end
    endtask

    // Slot A ended early in slot cycle ended_at, then slot B a whole slot and guard after A's start,
    // B ended in slot cycle b_ended_at or at the slot's end.
    localparam PAIR_GAP = 778;

    task slot_pair(input integer a_burst, input integer a_d, input integer ended_at, input integer b_burst,
                   input integer b_d, input integer b_ended_at);
        string name;
        integer start;
        integer gated_before;
        begin
            name = $sformatf("slot A at d = %0d ended in cycle %0d, slot B at d = %0d with L = %0d", a_d, ended_at, b_d,
                             burst_payload(b_burst));
            if (b_ended_at >= 0)
                name = $sformatf("%s ended in cycle %0d", name, b_ended_at);
            start = cycle + 40;
            schedule_slot(start, a_burst, a_d, ended_at, EXPECT_ENDED);
            wait_slot_done;
            judge_ended(name);
            failed_total = failed_total + 1;
            gated_before = gated_cycles;
            schedule_slot(start + PAIR_GAP, b_burst, b_d, b_ended_at, (b_ended_at >= 0) ? EXPECT_ENDED : EXPECT_RECEIVED);
            wait_slot_done;
            if (gate_open == 0 && gated_cycles == gated_before) begin
                $display("ERROR bench: %s: the lane clock was never stopped between the slots", name);
                errors = errors + 1;
            end
            if (b_ended_at >= 0) begin
                judge_ended(name);
                failed_total = failed_total + 1;
                judge_status(name, (b_ended_at <= UNDECIDED_LAST) ? SLOT_UNDECIDED : SLOT_FAILED);
            end else begin
                judge_received(name, b_d);
                written_total = written_total + 1;
                judge_status(name, SLOT_RECEIVED);
            end
        end
    endtask

    // Slot A ended early with the lane clock gated as the top gates it, over the acquisition
    // (decision in cycle 133, late guard to 193, frequency estimate to about p + 100 with p = 96)
    // and over training, each followed by slot B. The reported case comes first, again with a
    // longer slot B that has a frequency offset.
    localparam ENDS = 33;
    integer end_cycles [0:ENDS-1];

    task test_gated_end;
        integer index;
        begin
            watchdog_cycles = 120000;
            end_cycles = '{126, 40, 100, 120, 121, 122, 123, 124, 125, 127, 128, 129, 130, 131, 132, 133, 134,
                           150, 165, 170, 180, 193, 196, 205, 215, 226, 232, 250, 320, 450, 600, 640, 673};
            start_lanes;
            gate_open = 0;
            slot_pair(EARLY_A, 34, 126, EARLY_B, 10, 127);
            slot_pair(EARLY_A, 34, 126, FULL_B, 10, -1);
            for (index = 0; index < ENDS; index = index + 1)
                slot_pair(EARLY_A, 34, end_cycles[index], EARLY_B, 10, -1);
        end
    endtask

    // Slot A at d = 20 cut in training at offsets from p = 82, the last training sample first, then
    // odd offsets over the training and every offset of the last 32 training samples, so that the
    // cut meets every phase of the symbol pair and of the back end's 16-cycle loop count. Each is
    // followed by slot B after the guard, with the lane clock running.
    localparam LISTED_CUTS = 14;
    localparam LAST_CUTS = 32;
    integer listed_cuts [0:LISTED_CUTS-1];

    task test_training_cut;
        integer index;
        begin
            watchdog_cycles = 200000;
            listed_cuts = '{577, 105, 177, 195, 213, 321, 339, 357, 465, 483, 501, 561, 563, 565};
            start_lanes;
            gate_open = 1;
            for (index = 0; index < LISTED_CUTS; index = index + 1)
                slot_pair(CUT_A, 20, 82 + listed_cuts[index], EARLY_B, 10, -1);
            for (index = 577 - LAST_CUTS; index < 577; index = index + 1)
                slot_pair(CUT_A, 20, 82 + index, EARLY_B, 10, -1);
        end
    endtask

    // Bursts at d = 0 and 1 whose level rises from the second preamble half on, a constant-level
    // burst at d = 0 with its symbols half a sample early, bursts at d = 63 and 64, the rising case
    // at d = 0 and 1, and bursts at d = 0 whose repeat at position 125 is above every metric before
    // it. Each must end as the lane model's entry says, received at the model's timing or failed
    // in the model's cycle, with the model's status bytes 1, 2, 3 and 6. A burst at d = 0 or 1 that
    // is written back must carry a timing of 0 to 2.
    task window_burst(input integer burst);
        integer failed;
        integer metric;
        integer timing;
        reg [127:0] state;
        string name;
        string outcome;
        begin
            name = $sformatf("burst %0d at d = %0d, rise %0d%%", burst, burst_d(burst), burst_rise(burst));
            if (burst_kind(burst) >= KIND_SECOND_HALF)
                name = $sformatf("%s, first half at %0d.%02d steps", name, burst_level(burst) / 100,
                                 burst_level(burst) % 100);
            failed = (model_outcome(burst) != MODEL_RECEIVED) ? 1 : 0;
            schedule_slot(cycle + 40, burst, burst_d(burst), -1, failed ? EXPECT_ENDED : EXPECT_RECEIVED);
            wait_slot_done;
            if (!failed) begin
                judge_received(name, model_timing(burst));
            end else begin
                outcome = (model_outcome(burst) == MODEL_LATE) ? "late" : "missed";
                if (fail_beats != 1 || payload_beats != 0 || fail_cycle - 1 - slot_at != model_fail_cycle(burst)
                    || (model_outcome(burst) == MODEL_LATE && fail_cycle - 1 - slot_at > LATE_BEAT_LAST)) begin
                    $display("ERROR %s: %0d failure beats, the last in slot cycle %0d, and %0d payload beats, expected a %s preamble failing in slot cycle %0d",
                             name, fail_beats, (fail_beats > 0) ? fail_cycle - 1 - slot_at : -1, payload_beats, outcome,
                             model_fail_cycle(burst));
                    errors = errors + 1;
                end
                if (wb_count != 0) begin
                    $display("ERROR %s: failed and wrote back %0d words", name, wb_count);
                    errors = errors + 1;
                end
                received_timing = model_timing(burst);
            end
            state = wb_words[3];
            timing = state[22:16];
            if (burst_d(burst) <= 1 && wb_count >= 4 && timing > 2) begin
                $display("ERROR %s: written back with timing %0d", name, timing);
                errors = errors + 1;
            end

            // the counts follow what the lane put out, so that one wrong outcome fails its own burst alone
            if (fail_beats > 0)
                failed_total = failed_total + 1;
            else if (wb_count > 0)
                written_total = written_total + 1;
            judge_status(name, failed ? SLOT_FAILED : SLOT_RECEIVED);
            metric = {status_bytes[3], status_bytes[2]};
            if (status_bytes[1] !== model_result(burst) || metric != model_metric(burst)
                || status_bytes[6] !== model_timing(burst)) begin
                $display("ERROR %s: status byte 1 %h, metric %0d, timing %0d, the lane model gives %h, %0d, %0d", name,
                         status_bytes[1], metric, status_bytes[6], model_result(burst), model_metric(burst),
                         model_timing(burst));
                errors = errors + 1;
            end
            outcome = (fail_beats > 0) ? "failed" : "received";
            $display("%s: %s, timing %0d, best metric %0d", name, outcome, status_bytes[6], metric);
        end
    endtask

    // A full slot decided at timing 34, then a slot at d = 10 ended in cycle 100, before its decision,
    // with the lane clock running. That slot's status keeps the earlier decision in byte 6 and bits 3
    // and 4 of byte 1, and shows the best metric so far, which the burst's peak at position 72 sets.
    localparam UNDECIDED_END = 100;

    task undecided_status;
        string name;
        reg [7:0] decided_result;
        integer metric;
        begin
            gate_open = 1;
            name = "slot at d = 34 received";
            schedule_slot(cycle + 40, EARLY_A, 34, -1, EXPECT_RECEIVED);
            wait_slot_done;
            judge_received(name, 34);
            written_total = written_total + 1;
            judge_status(name, SLOT_RECEIVED);
            decided_result = status_bytes[1];

            name = $sformatf("slot at d = 10 ended in cycle %0d after one decided at 34", UNDECIDED_END);
            schedule_slot(cycle + 40, EARLY_B, 10, UNDECIDED_END, EXPECT_ENDED);
            wait_slot_done;
            judge_ended(name);
            failed_total = failed_total + 1;
            judge_status(name, SLOT_UNDECIDED);
            metric = {status_bytes[3], status_bytes[2]};
            if (status_bytes[6] !== 8'd34 || twin_status[6] !== 8'd34 || status_bytes[1][4:3] !== decided_result[4:3]
                || twin_status[1][4:3] !== decided_result[4:3] || metric != model_metric(EARLY_B)) begin
                $display("ERROR %s: status byte 1 %h, timing %0d and %0d, metric %0d, expected bits 4:3 %b of the decided slot, timing 34 and metric %0d",
                         name, status_bytes[1], status_bytes[6], twin_status[6], metric, decided_result[4:3],
                         model_metric(EARLY_B));
                errors = errors + 1;
            end
        end
    endtask

    // COMMIT written with the settings unchanged, then COMMIT read in back-to-back frames after
    // 0 to 3 idle cycles, so that over the four commits a read meets the cycle in which COMMIT
    // falls. cfg_pending must rise at the edge that takes the write's last byte, as COMMIT does,
    // and in the cycle after every read show the value that the read returned.
    localparam COMMIT = 8'h08;
    localparam COMMIT_READS = 4;
    localparam COMMIT_CYCLES = 4 + 3 + 4 * COMMIT_READS + 2;

    reg [8:0] commit_frames [0:COMMIT_CYCLES-1];
    reg [1:0] pending_trace [0:COMMIT_CYCLES-1];
    reg [7:0] gated_out [0:COMMIT_CYCLES-1];
    reg [7:0] twin_out [0:COMMIT_CYCLES-1];
    integer falls_placed;
    // the most ring_clk cycles, after the one that takes the write's last byte, in which COMMIT reads 1; cfg_pending
    // rises at the edge that takes that byte and falls one cycle after COMMIT, so the first low cfg_pending at
    // pending_trace[f] puts COMMIT's last 1 in cycle f - 2 and gives f - 5 such cycles
    localparam COMMIT_BOUND = 10;
    integer commit_longest;

    task commit_pending(input integer idle);
        integer index;
        integer read;
        integer at;
        integer lane;
        integer fall;
        reg [8:0] frame;
        begin
            for (index = 0; index < COMMIT_CYCLES; index = index + 1)
                commit_frames[index] = 9'h000;
            commit_frames[0] = 9'h180;
            commit_frames[1] = {1'b1, COMMIT};
            commit_frames[2] = 9'h101;
            commit_frames[3] = 9'h100;
            for (read = 0; read < COMMIT_READS; read = read + 1) begin
                at = 4 + idle + 4 * read;
                commit_frames[at] = 9'h100;
                commit_frames[at + 1] = {1'b1, COMMIT};
                commit_frames[at + 2] = 9'h100;
                commit_frames[at + 3] = 9'h100;
            end

            // byte k enters in ring cycle k and leaves the lane in cycle k + 1
            for (index = 0; index < COMMIT_CYCLES; index = index + 1) begin
                @(negedge ring_clk);
                pending_trace[index] = {cfg_pending, twin_cfg_pending};
                if (index > 0) begin
                    gated_out[index - 1] = ring_out_valid ? ring_out_data : 8'hxx;
                    twin_out[index - 1] = twin_ring_out_valid ? twin_ring_out_data : 8'hxx;
                end
                frame = commit_frames[index];
                ring_in_valid = frame[8];
                ring_in_data = frame[7:0];
            end

            if (gated_out[3] !== 8'h01 || twin_out[3] !== 8'h01) begin
                $display("ERROR commit after %0d idle cycles: write status %h and %h", idle, gated_out[3], twin_out[3]);
                errors = errors + 1;
            end
            if (pending_trace[3] !== 2'b00 || pending_trace[4] !== 2'b11) begin
                $display("ERROR commit after %0d idle cycles: cfg_pending %b in the cycle of the write's last byte and %b after it, expected 00 and 11",
                         idle, pending_trace[3], pending_trace[4]);
                errors = errors + 1;
            end
            for (read = 0; read < COMMIT_READS; read = read + 1) begin
                at = 4 + idle + 4 * read;
                if (gated_out[at + 3] !== 8'h01 || twin_out[at + 3] !== 8'h01 || gated_out[at + 2][7:1] !== 7'd0
                    || twin_out[at + 2] !== gated_out[at + 2]) begin
                    $display("ERROR commit after %0d idle cycles: read %0d of COMMIT gives %h %h and %h %h", idle, read,
                             gated_out[at + 2], gated_out[at + 3], twin_out[at + 2], twin_out[at + 3]);
                    errors = errors + 1;
                end else if (pending_trace[at + 3] !== {2{gated_out[at + 2][0]}}) begin
                    $display("ERROR commit after %0d idle cycles: COMMIT read %0d in ring cycle %0d, cfg_pending %b in the cycle after",
                             idle, gated_out[at + 2][0], at + 2, pending_trace[at + 3]);
                    errors = errors + 1;
                end else if (gated_out[at + 2][0] === 1'b0 && pending_trace[at + 2] === 2'b11) begin
                    falls_placed = falls_placed + 1;
                end
            end
            for (lane = 0; lane < 2; lane = lane + 1) begin
                fall = 0;
                for (index = COMMIT_CYCLES - 1; index >= 5; index = index - 1)
                    if (pending_trace[index][lane] === 1'b0)
                        fall = index;
                if (fall == 0) begin
                    $display("ERROR commit after %0d idle cycles: cfg_pending of the %s lane never falls", idle,
                             lane ? "gated" : "free-running");
                    errors = errors + 1;
                end else begin
                    if (fall - 5 > commit_longest)
                        commit_longest = fall - 5;
                    if (fall - 5 > COMMIT_BOUND) begin
                        $display("ERROR commit after %0d idle cycles: COMMIT of the %s lane reads 1 for %0d ring_clk cycles after the write's last byte, more than %0d",
                                 idle, lane ? "gated" : "free-running", fall - 5, COMMIT_BOUND);
                        errors = errors + 1;
                    end
                end
            end
            if (gated_out[4 + idle + 4 * (COMMIT_READS - 1) + 2] !== 8'h00) begin
                $display("ERROR commit after %0d idle cycles: COMMIT still pending %0d ring cycles after the write", idle,
                         4 * COMMIT_READS + idle);
                errors = errors + 1;
            end
        end
    endtask

    task commit_checks;
        integer idle;
        begin
            gate_open = 1;
            falls_placed = 0;
            commit_longest = 0;
            dsp_wait(20);
            for (idle = 0; idle < 4; idle = idle + 1)
                commit_pending(idle);
            if (falls_placed == 0) begin
                $display("ERROR no COMMIT read met the cycle in which COMMIT fell");
                errors = errors + 1;
            end
            $display("cfg_pending checked over 4 commits, %0d reads of COMMIT in the cycle it fell", falls_placed);
            $display("COMMIT reads 1 for at most %0d ring_clk cycles after the write's last byte (bound %0d)", commit_longest,
                     COMMIT_BOUND);
        end
    endtask

    task test_window_repeat;
        integer burst;
        begin
            watchdog_cycles = 60000;
            start_lanes;
            gate_open = 0;
            for (burst = 0; burst < bursts_in_file; burst = burst + 1) begin
                if (burst_kind(burst) >= KIND_REPEAT && burst_kind(burst) <= KIND_HOLD)
                    window_burst(burst);
            end
            undecided_status;
            commit_checks;
        end
    endtask

    // A settings commit while the lane is idle with its clock gated. The threshold's low byte is
    // written with its default, so the next slot's outcome stays as the entry says. COMMIT is polled
    // until it reads 0 in both lanes, and the gated lane's clock must have run on cfg_pending alone.
    localparam SETTING_THRESHOLD_LOW = 8'h02;
    localparam COMMIT_POLLS = 8;

    task commit_settings(input string name);
        integer polls;
        integer pending_before;
        reg [7:0] value;
        reg [7:0] twin_value;
        begin
            pending_before = pending_cycles;
            ring_access(1, SETTING_THRESHOLD_LOW, 8'h80, value, twin_value);
            ring_access(1, COMMIT, 8'h01, value, twin_value);
            value = 8'h01;
            twin_value = 8'h01;
            polls = 0;
            while ((value[0] !== 1'b0 || twin_value[0] !== 1'b0) && polls < COMMIT_POLLS) begin
                ring_access(0, COMMIT, 8'h00, value, twin_value);
                polls = polls + 1;
            end
            if (value[0] !== 1'b0 || twin_value[0] !== 1'b0) begin
                $display("ERROR %s: COMMIT reads %h and %h after %0d polls", name, value, twin_value, polls);
                errors = errors + 1;
            end
            if (gate_open == 0 && pending_cycles == pending_before) begin
                $display("ERROR bench: %s: the commit never opened the lane clock", name);
                errors = errors + 1;
            end
        end
    endtask

    // the ended slot's record runs on to the next slot start, so nothing may have come from it since
    task judge_quiet(input string name);
        begin
            if (fail_beats != 1 || payload_beats != 0 || wb_count != 0 || busy !== 1'b0 || twin_busy !== 1'b0) begin
                $display("ERROR %s: %0d failure beats, %0d payload beats, %0d writeback words and busy %b %b since slot_start",
                         name, fail_beats, payload_beats, wb_count, busy, twin_busy);
                errors = errors + 1;
            end
        end
    endtask

    // Slot A (d = 30) received, slot B (d = 20) ended early with its seed words in the given cycles,
    // a commit COMMIT_AFTER cycles after B's start, and slot C (d = 12, L = 8) received. The gated
    // lane's clock stops after B and runs again only for the commit.
    localparam CLOCK_B_AFTER = 1100;
    localparam COMMIT_AFTER = 300;

    task clock_sequence(input integer b_end, input integer seed_first);
        string name;
        integer start;
        begin
            name = $sformatf("slot B ended in cycle %0d with seed words from cycle %0d", b_end, seed_first);
            start = cycle + 40;
            schedule_slot(start, EARLY_A, 30, -1, EXPECT_RECEIVED);
            wait_slot_done;
            judge_received({name, ", slot A"}, 30);
            written_total = written_total + 1;

            schedule_slot(start + CLOCK_B_AFTER, CUT_A, 20, b_end, EXPECT_ENDED);
            set_seeds(seed_first, seed_first + 1, seed_first + 2, seed_first + 3);
            wait_slot_done;
            judge_ended(name);
            failed_total = failed_total + 1;
            while (cycle < slot_at + COMMIT_AFTER)
                dsp_wait(1);
            commit_settings(name);
            dsp_wait(40);
            judge_quiet({name, ", after the commit"});

            schedule_slot(cycle + 40, CLOCK_C, 12, -1, EXPECT_RECEIVED);
            wait_slot_done;
            judge_received({name, ", slot C"}, 12);
            written_total = written_total + 1;
            judge_status({name, ", slot C"}, SLOT_RECEIVED);
        end
    endtask

    // Slot R (d = 7, with a frequency offset) received and read, slot X (d = 40) ended before its
    // decision, a commit, and slot Y (d = 20) ended in cycle 100. X and Y have no offset, and no
    // decision or estimate is made for either, so Y shows R's timing, bits 3 and 4 of byte 1 and
    // frequency, and its own best metric so far.
    task decision_sequence(input integer x_end);
        string name;
        reg [7:0] decided [0:15];
        integer index;
        integer metric;
        begin
            name = $sformatf("slot X ended in cycle %0d", x_end);
            schedule_slot(cycle + 40, FULL_B, 7, -1, EXPECT_RECEIVED);
            wait_slot_done;
            judge_received({name, ", slot R"}, 7);
            written_total = written_total + 1;
            judge_status({name, ", slot R"}, SLOT_RECEIVED);
            for (index = 0; index < 16; index = index + 1)
                decided[index] = status_bytes[index];

            schedule_slot(cycle + 40, EARLY_A, 40, x_end, EXPECT_ENDED);
            wait_slot_done;
            judge_ended(name);
            failed_total = failed_total + 1;
            while (cycle < slot_at + COMMIT_AFTER)
                dsp_wait(1);
            commit_settings(name);
            dsp_wait(40);
            judge_quiet({name, ", after the commit"});

            name = {name, ", slot Y ended in cycle 100"};
            schedule_slot(cycle + 40, CUT_A, 20, UNDECIDED_END, EXPECT_ENDED);
            wait_slot_done;
            judge_ended(name);
            failed_total = failed_total + 1;
            judge_status(name, SLOT_UNDECIDED);
            metric = {status_bytes[3], status_bytes[2]};
            if (status_bytes[6] !== decided[6] || status_bytes[1][4:3] !== decided[1][4:3]
                || status_bytes[4] !== decided[4] || status_bytes[5] !== decided[5]
                || twin_status[6] !== decided[6] || twin_status[1][4:3] !== decided[1][4:3]
                || twin_status[4] !== decided[4] || twin_status[5] !== decided[5] || metric != model_metric(CUT_A)) begin
                $display("ERROR %s: status byte 1 %h, frequency %h%h, timing %0d and %0d, metric %0d, expected bits 4:3 %b, frequency %h%h and timing %0d of slot R and metric %0d",
                         name, status_bytes[1], status_bytes[5], status_bytes[4], status_bytes[6], twin_status[6],
                         metric, decided[1][4:3], decided[5], decided[4], decided[6], model_metric(CUT_A));
                errors = errors + 1;
            end
        end
    endtask

    // Slot ended early whose seed word 3 comes in cycle 13, after the seed check. The lane must count
    // it in byte 14 with its clock gated as with it running.
    localparam LATE_SEED = 13;
    localparam SEED_CHECK = 13;
    integer seed_checks_off;

    // The seed-load assertion fires at the check of such a slot and would end the run, so the
    // assertions of both burst controllers are switched off for the one clock edge that ends slot
    // cycle 13. The sign-off's simulator ignores the scope and switches every assertion off for
    // that edge.
    task seed_check_off(input integer start);
        begin
            while (cycle < start + SEED_CHECK)
                dsp_wait(1);
            $assertoff(0, dut.u_burst_ctrl, twin.u_burst_ctrl);
            dsp_wait(1);
            $asserton(0, dut.u_burst_ctrl, twin.u_burst_ctrl);
            seed_checks_off = seed_checks_off + 1;
            $display("slot at cycle %0d: seed-load check of both burst controllers off for the clock edge ending slot cycle %0d",
                     start, SEED_CHECK);
        end
    endtask

    task late_seed_slot(input integer ended_at, input integer seed_first, input integer judged);
        string name;
        integer start;
        begin
            name = $sformatf("late-seed slot %0d ended in cycle %0d with seed words in cycles %0d, %0d, %0d and %0d",
                             late_seeds_total + 1, ended_at, seed_first, seed_first + 1, seed_first + 2, LATE_SEED);
            start = cycle + 40;
            schedule_slot(start, CUT_A, 20, ended_at, EXPECT_ENDED);
            set_seeds(seed_first, seed_first + 1, seed_first + 2, LATE_SEED);
            seed_check_off(start);
            wait_slot_done;
            judge_ended(name);
            failed_total = failed_total + 1;
            late_seeds_total = late_seeds_total + 1;
            if (judged)
                judge_status(name, SLOT_UNDECIDED);
        end
    endtask

    localparam ALIGNED_FIRST = 9;
    localparam ALIGNED_ENDS = 8;
    localparam DECISION_ENDS = 3;
    integer decision_ends [0:DECISION_ENDS-1];

    task test_slot_clock;
        integer ended;
        begin
            watchdog_cycles = 150000;
            decision_ends = '{60, 80, 100};
            start_lanes;
            gate_open = 0;
            clock_sequence(2, 3);
            for (ended = 1; ended <= ALIGNED_ENDS; ended = ended + 1)
                clock_sequence(ended, ALIGNED_FIRST);
            for (ended = 0; ended < DECISION_ENDS; ended = ended + 1)
                decision_sequence(decision_ends[ended]);
        end
    endtask

    // Two late-seed slots read one by one, then enough to fill byte 14, read at 255 and once more
    // after one slot beyond it, and last a slot C with its seed words on time.
    task test_late_seed;
        begin
            watchdog_cycles = 60000;
            seed_checks_off = 0;
            start_lanes;
            gate_open = 0;
            clock_sequence(2, 3);
            late_seed_slot(2, 3, 1);
            late_seed_slot(1, 10, 1);
            while (late_seeds_total < LATE_SEEDS_HELD - 1)
                late_seed_slot((late_seeds_total % 2) ? 1 : 2, (late_seeds_total % 2) ? 10 : 3, 0);
            late_seed_slot(2, 3, 1);
            late_seed_slot(1, 10, 1);

            schedule_slot(cycle + 40, CLOCK_C, 12, -1, EXPECT_RECEIVED);
            wait_slot_done;
            judge_received("slot C after the late-seed slots", 12);
            written_total = written_total + 1;
            judge_status("slot C after the late-seed slots", SLOT_RECEIVED);
            $display("%0d late-seed slots, the seed-load check of both lanes off for %0d clock edges, one at each slot's seed check",
                     late_seeds_total, seed_checks_off);
        end
    endtask

    // the bursts at d = 0 and 1 whose first preamble half is near or below the threshold, and those
    // at d = 63 and 64 at the same levels
    task test_second_half;
        integer burst;
        begin
            watchdog_cycles = 150000;
            start_lanes;
            gate_open = 0;
            for (burst = 0; burst < bursts_in_file; burst = burst + 1) begin
                if (burst_kind(burst) == KIND_SECOND_HALF || burst_kind(burst) == KIND_NEAR)
                    window_burst(burst);
            end
        end
    endtask

    // A burst of the phase or bound table alone in a full slot, with zero samples around it. A burst of
    // the phase table from d = 2 on must be received within one sample of d, with its payload as sent
    // and written back. At d = 0 it is taken at its second preamble half, so it must fail as a late
    // preamble with one beat in slot cycle p + 71, busy low in the cycle after it and nothing written
    // back. A burst of the bound table at d = 63 or 64 sits at the repeat check's bound, and its entry
    // tells which side: kept, it must be received at timing d, and marked, it must fail as a late
    // preamble in slot cycle d + 62 + 71. Status bytes 1, 2, 3 and 6 must also equal the lane model's.
    localparam SEARCH_FIRST = 62;
    localparam WINDOW_LAST = 126;
    localparam REPEAT_BEAT = 71;

    task phase_burst(input integer burst);
        integer d;
        integer bound;
        integer late;
        integer tolerance;
        integer beat;
        integer metric;
        integer frequency;
        string name;
        begin
            d = burst_d(burst);
            bound = (burst_kind(burst) == KIND_BOUND) ? 1 : 0;
            late = bound ? burst_marked(burst) : ((d <= 1) ? 1 : 0);
            tolerance = bound ? 0 : 1;
            frequency = burst_frequency(burst);
            name = $sformatf("burst %0d at d = %0d, %0d.%02d steps, %s%0d.%0d x 10^-3 turn per sample, carrier phase %0d.%03d rad",
                             burst, d, burst_level(burst) / 100, burst_level(burst) % 100, (frequency < 0) ? "-" : "+",
                             ((frequency < 0) ? -frequency : frequency) / 1000,
                             (((frequency < 0) ? -frequency : frequency) % 1000) / 100, burst_phase(burst) / 1000,
                             burst_phase(burst) % 1000);
            if (bound)
                name = $sformatf("%s, falling to %0d%% at the second preamble half, %s by the repeat check", name,
                                 burst_rise(burst), late ? "marked late" : "kept");
            if (model_outcome(burst) != (late ? MODEL_LATE : MODEL_RECEIVED)) begin
                $display("ERROR bench: %s: the lane model's outcome in the file is %0d", name, model_outcome(burst));
                errors = errors + 1;
            end
            schedule_slot(cycle + 40, burst, d, -1, late ? EXPECT_ENDED : EXPECT_RECEIVED);
            wait_slot_done;
            beat = (fail_beats > 0) ? fail_cycle - 1 - slot_at : -1;

            if (!late) begin
                if (fail_beats != 0) begin
                    $display("ERROR %s: %0d failure beats, the last in slot cycle %0d, %0d payload beats and %0d writeback words, expected its payload received at timing %0d",
                             name, fail_beats, beat, payload_beats, wb_count, d);
                    errors = errors + 1;
                    received_timing = model_timing(burst);
                end else begin
                    judge_received(name, model_timing(burst));
                    if (received_timing < d - tolerance || received_timing > d + tolerance) begin
                        $display("ERROR %s: received at timing %0d", name, received_timing);
                        errors = errors + 1;
                    end
                end
            end else begin
                if (fail_beats != 1 || payload_beats != 0 || beat < WINDOW_LAST - 1 + REPEAT_BEAT
                    || beat > WINDOW_LAST + REPEAT_BEAT || beat != model_fail_cycle(burst)
                    || (bound && beat != d + SEARCH_FIRST + REPEAT_BEAT)) begin
                    $display("ERROR %s: %0d failure beats, the last in slot cycle %0d, and %0d payload beats, expected a late preamble failing in slot cycle %0d",
                             name, fail_beats, beat, payload_beats, model_fail_cycle(burst));
                    errors = errors + 1;
                end else if (busy_fall != fail_cycle + 1) begin
                    $display("ERROR %s: busy low in slot cycle %0d after the failure beat in %0d", name,
                             busy_fall - 1 - slot_at, beat);
                    errors = errors + 1;
                end
                if (wb_count != 0) begin
                    $display("ERROR %s: failed and wrote back %0d words", name, wb_count);
                    errors = errors + 1;
                end
                received_timing = model_timing(burst);
            end

            if (fail_beats > 0)
                failed_total = failed_total + 1;
            else if (wb_count > 0)
                written_total = written_total + 1;
            judge_status(name, late ? SLOT_FAILED : SLOT_RECEIVED);
            metric = {status_bytes[3], status_bytes[2]};
            if (late && ((status_bytes[1] & 8'h67) !== 8'h44 || beat != status_bytes[6] + SEARCH_FIRST + REPEAT_BEAT)) begin
                $display("ERROR %s: status byte 1 %h and timing %0d after a late preamble failing in slot cycle %0d",
                         name, status_bytes[1], status_bytes[6], beat);
                errors = errors + 1;
            end
            if (status_bytes[1] !== model_result(burst) || metric != model_metric(burst)
                || status_bytes[6] !== model_timing(burst)) begin
                $display("ERROR %s: status byte 1 %h, metric %0d, timing %0d, the lane model gives %h, %0d, %0d", name,
                         status_bytes[1], metric, status_bytes[6], model_result(burst), model_metric(burst),
                         model_timing(burst));
                errors = errors + 1;
            end
            if (fail_beats > 0)
                $display("%s: failed in slot cycle %0d, timing %0d, best metric %0d, status byte 1 %h", name, beat,
                         status_bytes[6], metric, status_bytes[1]);
            else
                $display("%s: received, timing %0d, best metric %0d, status byte 1 %h", name, status_bytes[6], metric,
                         status_bytes[1]);
        end
    endtask

    // the phase and bound tables' bursts in the file's order, with zero samples between them
    task test_repeat_phase;
        integer burst;
        integer played;
        integer bound_played;
        begin
            watchdog_cycles = 60000;
            noise_on = 0;
            start_lanes;
            gate_open = 0;
            played = 0;
            bound_played = 0;
            for (burst = 0; burst < bursts_in_file; burst = burst + 1) begin
                if (burst_kind(burst) == KIND_PHASE) begin
                    phase_burst(burst);
                    played = played + 1;
                end else if (burst_kind(burst) == KIND_BOUND) begin
                    phase_burst(burst);
                    bound_played = bound_played + 1;
                end
            end
            if (played == 0 || bound_played == 0) begin
                $display("ERROR bench: %0d bursts of the phase table and %0d of the bound table in tests/cases/lane_slots.hex",
                         played, bound_played);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        written_total = 0;
        failed_total = 0;
        late_seeds_total = 0;
        if (!$value$plusargs("test=%s", test))
            test = "gated_end";
        if (test == "gated_end")
            test_gated_end;
        else if (test == "training_cut")
            test_training_cut;
        else if (test == "window_repeat")
            test_window_repeat;
        else if (test == "slot_clock")
            test_slot_clock;
        else if (test == "second_half")
            test_second_half;
        else if (test == "late_seed")
            test_late_seed;
        else if (test == "repeat_phase")
            test_repeat_phase;
        else begin
            $display("ERROR unknown test %s", test);
            errors = errors + 1;
        end
        finish_run;
    end

endmodule
