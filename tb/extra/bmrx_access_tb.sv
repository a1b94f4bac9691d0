`timescale 1ns/1ps

module bmrx_access_tb;

`include "bmrx_cases.svh"

    localparam ALIGN_LATENCY = 7;
    localparam RESET_SETTLE = 24;

    // clocks
    real period_ns;
    real dsp_high;
    reg dsp_clk;
    reg mac_clk;
    reg ring_clk;
    reg scan_clk;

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
        mac_clk = 1'b0;
        #(0.9);
        forever begin
            mac_clk = 1'b1;
            #(1.28);
            mac_clk = 1'b0;
            #(1.28);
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

    // design ports
    reg dsp_rst_n;
    reg mac_rst_n;
    reg ring_rst_n;
    reg test_mode;
    reg scan_en;
    reg [17:0] scan_in;
    wire [17:0] scan_out;
    reg [7:0] smp_valid;
    reg [47:0] smp_xi;
    reg [47:0] smp_xq;
    reg [47:0] smp_yi;
    reg [47:0] smp_yq;
    wire [7:0] sym_valid;
    wire [31:0] sym_data;
    wire [47:0] sym_leaf;
    wire [7:0] sym_first;
    wire [7:0] sym_last;
    wire [7:0] sym_error;
    reg [31:0] gnt_data;
    reg gnt_valid;
    wire gnt_ready;
    reg [7:0] ring_in_data;
    reg ring_in_valid;
    wire [7:0] ring_out_data;
    wire ring_out_valid;

    heron_bmrx dut (
        .dsp_clk(dsp_clk),
        .mac_clk(mac_clk),
        .ring_clk(ring_clk),
        .scan_clk(scan_clk),
        .dsp_rst_n(dsp_rst_n),
        .mac_rst_n(mac_rst_n),
        .ring_rst_n(ring_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .smp_valid(smp_valid),
        .smp_xi(smp_xi),
        .smp_xq(smp_xq),
        .smp_yi(smp_yi),
        .smp_yq(smp_yq),
        .sym_valid(sym_valid),
        .sym_data(sym_data),
        .sym_leaf(sym_leaf),
        .sym_first(sym_first),
        .sym_last(sym_last),
        .sym_error(sym_error),
        .gnt_data(gnt_data),
        .gnt_valid(gnt_valid),
        .gnt_ready(gnt_ready),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid)
    );

    // run state
    string test;
    integer seed;
    integer cycle;
    integer watchdog_cycles;
    integer dsp_settled;
    integer mac_settled;
    integer ring_settled;
    integer cut_cycle;
    integer outputs_judged;
    integer timebase_offset;

    // From a random start the lanes' registered resets hold arbitrary values until the top's reset distribution
    // reaches them, and the RTL assertions, which are guarded only by those resets, would act on that state.
    // Assertions are off from time 0 until the first reset has been held for ten ring_clk cycles (start_all);
    // the resets in mid-traffic that later runs apply keep them on.
    initial begin
        $assertoff;
    end

    initial begin
        errors = 0;
        cycle = 0;
        watchdog_cycles = 20000;
        dsp_settled = 0;
        mac_settled = 0;
        ring_settled = 0;
        cut_cycle = -1;
        outputs_judged = 0;
        timebase_offset = 0;
        dsp_rst_n = 1'b0;
        mac_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_clk = 1'b0;
        scan_in = 18'd0;
        smp_valid = 8'hFF;
        smp_xi = 48'd0;
        smp_xq = 48'd0;
        smp_yi = 48'd0;
        smp_yq = 48'd0;
        gnt_data = 32'd0;
        gnt_valid = 1'b0;
        ring_in_data = 8'd0;
        ring_in_valid = 1'b0;
    end

    // grant stream, one queue of words with a tag for the alignment's second word
    reg [31:0] grant_words [$];
    integer grant_tags [$];
    integer grant_tag_now;
    integer align_cycle;

    initial begin
        grant_tag_now = 0;
        align_cycle = -1;
    end

    always @(posedge mac_clk) begin
        if (gnt_valid === 1'b1 && gnt_ready === 1'b1 && grant_tag_now == 1)
            align_cycle = cycle;
        if (gnt_valid !== 1'b1 || gnt_ready === 1'b1) begin
            if (grant_words.size() > 0) begin
                gnt_data <= grant_words.pop_front();
                grant_tag_now = grant_tags.pop_front();
                gnt_valid <= 1'b1;
            end else begin
                gnt_valid <= 1'b0;
                grant_tag_now = 0;
            end
        end
    end

    function [31:0] first_word(input [1:0] kind, input [2:0] lane, input [5:0] leaf, input [11:0] length, input [31:0] start);
        begin
            first_word = {1'b1, kind, lane, leaf, length, start[31:24]};
        end
    endfunction

    function [31:0] second_word(input [31:0] start);
        begin
            second_word = {8'h00, start[23:0]};
        end
    endfunction

    task push_word(input [31:0] word, input integer tag);
        begin
            grant_words.push_back(word);
            grant_tags.push_back(tag);
        end
    endtask

    task dsp_wait(input integer count);
        begin
            repeat (count) @(negedge dsp_clk);
        end
    endtask

    function integer timebase_now(input integer ahead);
        begin
            timebase_now = cycle + timebase_offset + ahead;
        end
    endfunction

    // the timebase takes start when the alignment is decoded
    task align(input [31:0] start);
        begin
            align_cycle = -1;
            push_word(first_word(2'd1, 3'd0, 6'd0, 12'd0, start[31:0]), 0);
            push_word(second_word(start), 1);
            wait (align_cycle >= 0);
            @(negedge dsp_clk);
            timebase_offset = start - (align_cycle + ALIGN_LATENCY);
        end
    endtask

    // outcome of a grant as the bench expects it
    localparam DROPPED = 0;
    localparam RECEIVED = 1;
    localparam FAILED = 2;

    // the slot's first preamble symbol reaches the lane 16 to 46 cycles after slot_start
    task grant(input integer lane, input integer burst, input integer start, input integer outcome);
        integer leaf;
        integer length;
        integer jitter;
        begin
            leaf = burst_leaf(lane, burst);
            length = burst_length(lane, burst);
            push_word(first_word(2'd0, lane[2:0], leaf[5:0], length[11:0], start), 0);
            push_word(second_word(start), 0);
            if (outcome != DROPPED) begin
                random_below(2, jitter);
                play(lane, burst, start - timebase_offset + leaf_offset(lane, leaf, 16, 28) + jitter - LEAD_SAMPLES);
                expect_output(lane, burst, leaf, (outcome == FAILED || burst_is_noise(lane, burst)) ? 1 : 0);
            end
        end
    endtask

    // outputs are judged once each reset has had time to act
    integer dsp_high_count;
    integer dsp_low_cycles;
    integer mac_high_count;
    integer ring_high_count;

    initial begin
        dsp_high_count = 0;
        dsp_low_cycles = 0;
        mac_high_count = 0;
        ring_high_count = 0;
    end

    integer mac_low_count;
    integer ring_low_count;

    initial begin
        mac_low_count = 0;
        ring_low_count = 0;
    end

    // no port takes a transfer while the logic behind it is in reset
    always @(posedge mac_clk) begin
        if (mac_rst_n === 1'b1) begin
            mac_high_count = mac_high_count + 1;
            mac_low_count = 0;
        end else begin
            mac_high_count = 0;
            mac_low_count = mac_low_count + 1;
        end
        mac_settled = (mac_high_count > 8) ? 1 : 0;
        if ((mac_low_count > 6 || (dsp_rst_n !== 1'b1 && dsp_low_cycles > 20)) && gnt_ready === 1'b1) begin
            $display("ERROR gnt_ready high during a reset");
            errors = errors + 1;
        end
        if (mac_settled && $isunknown(gnt_ready)) begin
            $display("ERROR gnt_ready unknown after reset");
            errors = errors + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b1) begin
            ring_high_count = ring_high_count + 1;
            ring_low_count = 0;
        end else begin
            ring_high_count = 0;
            ring_low_count = ring_low_count + 1;
        end
        ring_settled = (ring_high_count > 8) ? 1 : 0;
        if (ring_low_count > 6 && (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)) begin
            $display("ERROR ring output %b %h during a ring reset, expected the cleared return register", ring_out_valid,
                     ring_out_data);
            errors = errors + 1;
        end
        if (ring_settled && $isunknown(ring_out_valid)) begin
            $display("ERROR ring_out_valid unknown after reset");
            errors = errors + 1;
        end
    end

    // bursts of the phase table of tests/cases/lane_slots.hex (tests/README.rst), with zero samples around them
    localparam SLOT_WORDS = 65536;
    localparam ENTRY_WORDS = 16;
    localparam KIND_PHASE = 8;
    localparam MODEL_RECEIVED = 0;
    localparam MODEL_LATE = 1;
    localparam ROUNDS = 2;

    reg [31:0] slot_words [0:SLOT_WORDS-1];
    integer phase_first;
    integer phase_count;
    integer phase_base;
    integer slot_samples;

    initial begin
        slot_samples = 0;
    end

    task load_slots;
        integer index;
        begin
            for (index = 0; index < SLOT_WORDS; index = index + 1)
                slot_words[index] = 32'd0;
            $readmemh("tests/cases/lane_slots.hex", slot_words);
            phase_first = slot_words[5];
            phase_base = slot_words[6];
            phase_count = slot_words[7] - slot_words[5];
            if (slot_words[0] == 0 || phase_base == 0 || phase_count <= 0 || slot_words[7] > slot_words[0]) begin
                $display("BENCH FAIL tests/cases/lane_slots.hex not read, run from the project root");
                $finish;
            end
        end
    endtask

    // fields 0 to 5: samples, sample count, payload nibbles, L, lead to the first preamble symbol, d
    function integer phase_word(input integer burst, input integer field);
        begin
            phase_word = slot_words[phase_base + ENTRY_WORDS * burst + field];
        end
    endfunction

    // ROUNDS slots a lane, slot r of lane k at entry ROUNDS k + r
    integer slot_burst [0:LANES*ROUNDS-1];
    integer slot_leaf [0:LANES*ROUNDS-1];
    integer slot_at [0:LANES*ROUNDS-1];
    integer block_at [0:LANES*ROUNDS-1];
    integer fail_beats [0:LANES*ROUNDS-1];
    integer fail_at [0:LANES*ROUNDS-1];
    integer payload_beats [0:LANES*ROUNDS-1];
    integer symbol_errors [0:LANES*ROUNDS-1];
    integer flag_errors [0:LANES*ROUNDS-1];
    integer leaf_errors [0:LANES*ROUNDS-1];
    integer previous_at [0:LANES*ROUNDS-1];
    integer last_at [0:LANES*ROUNDS-1];

    task slots_clear;
        integer entry;
        begin
            for (entry = 0; entry < LANES * ROUNDS; entry = entry + 1) begin
                slot_at[entry] = -1;
                block_at[entry] = -1;
                fail_beats[entry] = 0;
                fail_at[entry] = -1;
                payload_beats[entry] = 0;
                symbol_errors[entry] = 0;
                flag_errors[entry] = 0;
                leaf_errors[entry] = 0;
                previous_at[entry] = -1;
                last_at[entry] = -1;
            end
        end
    endtask

    task slot_sample(input integer lane, input integer now, output [23:0] word);
        integer entry;
        integer offset;
        reg [31:0] value;
        begin
            word = 24'd0;
            for (entry = ROUNDS * lane; entry < ROUNDS * (lane + 1); entry = entry + 1) begin
                offset = now - block_at[entry];
                if (slot_at[entry] >= 0 && offset >= 0 && offset < phase_word(slot_burst[entry], 1)) begin
                    value = slot_words[phase_word(slot_burst[entry], 0) + offset];
                    word = value[23:0];
                end
            end
        end
    endtask

    // a beat belongs to the lane's latest slot that has started
    task slot_beat(input integer lane, input integer now, input [3:0] data, input [5:0] leaf, input first,
                   input last, input error);
        integer entry;
        integer slot;
        integer index;
        integer length;
        reg [31:0] expected;
        begin
            slot = -1;
            for (entry = ROUNDS * lane; entry < ROUNDS * (lane + 1); entry = entry + 1) begin
                if (slot_at[entry] >= 0 && now > slot_at[entry])
                    slot = entry;
            end
            if (slot < 0) begin
                $display("ERROR lane %0d cycle %0d: beat with no slot (data %h leaf %0d first %b last %b error %b)",
                         lane, now, data, leaf, first, last, error);
                errors = errors + 1;
            end else begin
                if (leaf !== slot_leaf[slot][5:0])
                    leaf_errors[slot] = leaf_errors[slot] + 1;
                if (error === 1'b1) begin
                    fail_beats[slot] = fail_beats[slot] + 1;
                    fail_at[slot] = now;
                    if (first !== 1'b1 || last !== 1'b1 || data !== 4'd0)
                        flag_errors[slot] = flag_errors[slot] + 1;
                end else begin
                    index = payload_beats[slot];
                    length = phase_word(slot_burst[slot], 3);
                    payload_beats[slot] = payload_beats[slot] + 1;
                    if (index < length) begin
                        expected = slot_words[phase_word(slot_burst[slot], 2) + index];
                        if (data !== expected[3:0])
                            symbol_errors[slot] = symbol_errors[slot] + 1;
                    end
                    if (error !== 1'b0 || first !== (index == 0) || last !== (index == length - 1)
                        || (index > 0 && now - previous_at[slot] != 2))
                        flag_errors[slot] = flag_errors[slot] + 1;
                    previous_at[slot] = now;
                    if (last === 1'b1)
                        last_at[slot] = now;
                end
            end
        end
    endtask

    // per cycle: outputs checked, then the next samples driven
    integer lane_index;
    reg [23:0] sample_word;
    reg [47:0] next_xi;
    reg [47:0] next_xq;
    reg [47:0] next_yi;
    reg [47:0] next_yq;

    always @(posedge dsp_clk) begin
        cycle = cycle + 1;
        if (dsp_rst_n === 1'b1) begin
            dsp_high_count = dsp_high_count + 1;
            dsp_low_cycles = 0;
        end else begin
            dsp_high_count = 0;
            dsp_low_cycles = dsp_low_cycles + 1;
        end
        dsp_settled = (dsp_high_count > RESET_SETTLE) ? 1 : 0;
        if (dsp_settled)
            outputs_judged = 1;

        if (cycle == cut_cycle) begin
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
                scoreboard_cut(lane_index);
        end

        if (dsp_settled && ($isunknown(sym_valid) || $isunknown(sym_first) || $isunknown(sym_last) || $isunknown(sym_error))) begin
            $display("ERROR cycle %0d: symbol flags unknown after reset (valid %b)", cycle, sym_valid);
            errors = errors + 1;
        end

        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (outputs_judged && sym_valid[lane_index] === 1'b1) begin
                if (dsp_rst_n !== 1'b1 && cycle >= cut_cycle) begin
                    $display("ERROR lane %0d cycle %0d: symbol during dsp reset", lane_index, cycle);
                    errors = errors + 1;
                end else if (slot_samples) begin
                    slot_beat(lane_index, cycle, sym_data[4*lane_index +: 4], sym_leaf[6*lane_index +: 6],
                              sym_first[lane_index], sym_last[lane_index], sym_error[lane_index]);
                end else begin
                    check_beat(lane_index, cycle, sym_data[4*lane_index +: 4], sym_leaf[6*lane_index +: 6],
                               sym_first[lane_index], sym_last[lane_index], sym_error[lane_index]);
                end
            end
        end

        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (slot_samples)
                slot_sample(lane_index, cycle, sample_word);
            else
                next_sample(lane_index, cycle, sample_word);
            next_xi[6*lane_index +: 6] = sample_word[23:18];
            next_xq[6*lane_index +: 6] = sample_word[17:12];
            next_yi[6*lane_index +: 6] = sample_word[11:6];
            next_yq[6*lane_index +: 6] = sample_word[5:0];
        end
        smp_valid <= 8'hFF;
        smp_xi <= next_xi;
        smp_xq <= next_xq;
        smp_yi <= next_yi;
        smp_yq <= next_yq;

        if (cycle > watchdog_cycles) begin
            $display("BENCH FAIL watchdog at cycle %0d, %0d bursts still expected", cycle, all_outstanding(0));
            $finish;
        end
    end

    // register ring: frames of four bytes sent back to back, replies collected in order
    localparam RING_NODES = 9;
    localparam RING_FRAMES = 128;
    localparam RING_WRITE = 8'h80;
    localparam RING_TAKEN = 8'h01;
    localparam RING_REFUSED = 8'h02;
    localparam RING_MISSING = 8'h04;

    localparam ACC_LANE = 8'h0A;
    localparam ACC_CMD = 8'h0B;
    localparam ACC_ADDR = 8'h0C;
    localparam ACC_GO = 8'h0D;
    localparam ACC_WDATA = 8'h40;
    localparam ACC_RDATA = 8'h50;

    localparam ACCESS_READ = 2'd0;
    localparam ACCESS_WRITE = 2'd1;
    localparam ACCESS_CLEAR = 2'd2;
    localparam ACCESS_FLAGS = 2'd3;

    reg [7:0] ring_send [0:4*RING_FRAMES-1];
    reg [7:0] ring_reply [0:4*RING_FRAMES-1];
    integer ring_frames;
    integer ring_replies;
    integer ring_collect;

    initial begin
        ring_frames = 0;
        ring_replies = 0;
        ring_collect = 0;
    end

    // ring output is judged once a ring reset has acted
    integer ring_judged;

    initial begin
        ring_judged = 0;
    end

    always @(posedge ring_clk) begin
        if (ring_low_count > 6)
            ring_judged = 1;
        if (ring_judged && ring_out_valid === 1'b1) begin
            if (!ring_collect || ring_replies >= 4 * RING_FRAMES) begin
                $display("ERROR ring: byte %h came out with no frame on the ring", ring_out_data);
                errors = errors + 1;
            end else begin
                ring_reply[ring_replies] = ring_out_data;
                ring_replies = ring_replies + 1;
            end
        end
    end

    // node 0 is the top, node k + 1 is lane k
    task ring_add(input integer node, input integer write, input [7:0] address, input [7:0] data);
        begin
            ring_send[4 * ring_frames] = (write ? RING_WRITE : 8'h00) | node[3:0];
            ring_send[4 * ring_frames + 1] = address;
            ring_send[4 * ring_frames + 2] = data;
            ring_send[4 * ring_frames + 3] = 8'h00;
            ring_frames = ring_frames + 1;
        end
    endtask

    // answered counts the whole frames that came back
    task ring_run(output integer answered);
        integer index;
        integer waited;
        begin
            @(negedge ring_clk);
            ring_replies = 0;
            ring_collect = 1;
            for (index = 0; index < 4 * ring_frames; index = index + 1) begin
                ring_in_valid = 1'b1;
                ring_in_data = ring_send[index];
                @(negedge ring_clk);
            end
            ring_in_valid = 1'b0;
            ring_in_data = 8'h00;
            waited = 0;
            while (ring_replies < 4 * ring_frames && waited < 4 * RING_NODES) begin
                @(negedge ring_clk);
                waited = waited + 1;
            end
            repeat (4) @(negedge ring_clk);
            ring_collect = 0;
            answered = ring_replies / 4;
            if (ring_replies % 4 != 0) begin
                $display("ERROR ring: %0d bytes came back, not whole frames", ring_replies);
                errors = errors + 1;
            end
            ring_frames = 0;
        end
    endtask

    // replies taken, never missing, refused only where allowed
    task ring_expect(input integer answered_needed, input integer refusal_allowed);
        integer answered;
        integer frame;
        begin
            ring_run(answered);
            if (answered != answered_needed) begin
                $display("ERROR ring: %0d of %0d frames came back", answered, answered_needed);
                errors = errors + 1;
            end
            for (frame = 0; frame < answered; frame = frame + 1) begin
                if (ring_reply[4 * frame][3:0] !== 4'hF || (ring_reply[4 * frame + 3] & RING_TAKEN) == 8'h00
                    || (ring_reply[4 * frame + 3] & RING_MISSING) != 8'h00
                    || (!refusal_allowed && (ring_reply[4 * frame + 3] & RING_REFUSED) != 8'h00)) begin
                    $display("ERROR ring: frame %0d to node %0d address %h came back as %h %h %h %h", frame,
                             ring_send[4 * frame][3:0], ring_send[4 * frame + 1], ring_reply[4 * frame],
                             ring_reply[4 * frame + 1], ring_reply[4 * frame + 2], ring_reply[4 * frame + 3]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    function [7:0] ring_value(input integer frame);
        begin
            ring_value = ring_reply[4 * frame + 2];
        end
    endfunction

    task ring_read(input integer node, input [7:0] address, output [7:0] value);
        begin
            ring_add(node, 0, address, 8'h00);
            ring_expect(1, 0);
            value = ring_value(0);
        end
    endtask

    // Indirect leaf store access through the top. Every byte of ACC_RDATA is read back and must
    // equal the expected word, which is 0 after a write or a clear and has bytes 8 to 15 at 0 after
    // a flags read.
    reg [127:0] access_data;
    integer accesses;
    integer previous_lane;
    integer previous_command;
    reg [127:0] previous_word;

    initial begin
        accesses = 0;
        previous_lane = -1;
        previous_command = -1;
        previous_word = 128'd0;
    end

    // the access's own bytes of ACC_WDATA stay in the node, so a write that follows sends only the bytes that change
    reg [127:0] wdata_sent;
    integer wdata_known;

    initial begin
        wdata_sent = 128'd0;
        wdata_known = 0;
    end

    task access_wait(input integer lane);
        integer tries;
        reg [7:0] value;
        begin
            value = 8'h01;
            tries = 0;
            while (value[0] !== 1'b0 && tries < 40) begin
                ring_read(0, ACC_GO, value);
                tries = tries + 1;
            end
            if (value[0] !== 1'b0) begin
                $display("ERROR leaf store access to lane %0d still busy", lane);
                errors = errors + 1;
            end
        end
    endtask

    // an access and all 16 bytes of its result, left in access_data
    task store_run(input integer lane, input [1:0] command, input [7:0] address, input [127:0] data);
        integer index;
        begin
            ring_add(0, 1, ACC_LANE, lane);
            ring_add(0, 1, ACC_CMD, {6'd0, command});
            ring_add(0, 1, ACC_ADDR, address);
            if (command == ACCESS_WRITE) begin
                for (index = 0; index < 16; index = index + 1)
                    ring_add(0, 1, ACC_WDATA + index, data[8*index +: 8]);
                wdata_sent = data;
                wdata_known = 1;
            end
            ring_add(0, 1, ACC_GO, 8'h01);
            ring_expect((command == ACCESS_WRITE) ? 20 : 4, 0);
            access_wait(lane);
            for (index = 0; index < 16; index = index + 1)
                ring_add(0, 0, ACC_RDATA + index, 8'h00);
            ring_expect(16, 0);
            for (index = 0; index < 16; index = index + 1)
                access_data[8*index +: 8] = ring_value(index);
        end
    endtask

    task store_access(input integer lane, input [1:0] command, input [7:0] address, input [127:0] data,
                      input [127:0] expected);
        begin
            store_run(lane, command, address, data);
            if (access_data !== expected) begin
                $display("ERROR lane %0d: command %0d at word %0d returned %h, expected %h", lane, command, address,
                         access_data, expected);
                $display("ERROR the access before it, command %0d of lane %0d, returned %h", previous_command,
                         previous_lane, previous_word);
                errors = errors + 1;
            end
            accesses = accesses + 1;
            previous_lane = lane;
            previous_command = command;
            previous_word = access_data;
        end
    endtask

    // start of every run
    task start_all;
        begin
            load_cases;
            players_clear;
            scoreboard_clear;
            repeat (10) @(negedge ring_clk);
            $asserton;
            dsp_rst_n = 1'b1;
            mac_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            dsp_wait(40);
        end
    endtask

    task wait_outputs(input integer limit);
        integer waited;
        integer lane;
        begin
            waited = 0;
            while (all_outstanding(0) > 0 && waited < limit) begin
                dsp_wait(1);
                waited = waited + 1;
            end
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (outstanding(lane) > 0) begin
                    $display("ERROR lane %0d: %0d bursts missing, %0d done, %0d beats seen", lane,
                             outstanding(lane), bursts_done[lane], beats_seen[lane]);
                    errors = errors + 1;
                    scoreboard_cut(lane);
                end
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

    function [63:0] leaf_bit(input integer lane, input integer burst);
        reg [63:0] bits;
        begin
            bits = 64'd0;
            bits[burst_leaf(lane, burst)] = 1'b1;
            leaf_bit = bits;
        end
    endfunction

    // a round of one burst on every lane, lane k starting 3k cycles after start
    task round(input integer burst, input integer start, input integer deaf_lane);
        integer lane;
        begin
            for (lane = 0; lane < LANES; lane = lane + 1)
                grant(lane, burst, start + 3 * lane, (lane == deaf_lane) ? FAILED : RECEIVED);
        end
    endtask

    // Words of leaf 63, which no burst of the run writes back. Each lane and word gets its own,
    // with the flag bits of the run's leaves cleared, so that a flags result kept into a word read
    // shows as well.
    localparam TEST_LEAF = 63;

    function [127:0] word_of(input integer lane, input integer word);
        reg [31:0] state;
        integer part;
        integer other;
        reg [127:0] value;
        begin
            state = 32'h9E37_79B9 + 977 * (4 * lane + word);
            for (part = 0; part < 4; part = part + 1) begin
                state = random_next(state);
                value[32*part +: 32] = state;
            end
            for (other = 0; other < LANES; other = other + 1)
                value[63:0] = value[63:0] & ~leaf_bit(other, REPEAT_FIRST);
            word_of = value;
        end
    endfunction

    function [7:0] word_address(input integer word);
        begin
            word_address = 4 * TEST_LEAF + word;
        end
    endfunction

    // An access whose result must not show the result before it. A result word that kept the
    // last one would return it ORed into this one, which differs only where the last has a 1 that
    // this one lacks.
    task ordered(input integer lane, input [1:0] command, input [7:0] address, input [127:0] data, input [127:0] expected);
        begin
            if (previous_word !== 128'd0 && (previous_word & ~expected) === 128'd0) begin
                $display("ERROR bench: the result %h does not tell a kept %h apart", expected, previous_word);
                errors = errors + 1;
            end
            store_access(lane, command, address, data, expected);
        end
    endtask

    // back-to-back rounds of one leaf on every lane, each pushed when the one before starts
    localparam TRAFFIC_SPACING = 936;

    integer traffic_on;
    integer traffic_rounds;

    task traffic;
        integer start;
        begin
            start = timebase_now(300);
            traffic_rounds = 0;
            while (traffic_on) begin
                round((traffic_rounds % 2) ? REPEAT_SECOND : REPEAT_FIRST, start, -1);
                traffic_rounds = traffic_rounds + 1;
                while (traffic_on && timebase_now(0) < start)
                    dsp_wait(1);
                start = start + TRAFFIC_SPACING;
            end
        end
    endtask

    // Ring accesses that alternate between the west and east ends of the access stages, so that
    // each result passes a stage that the result before it also passed or came from. Lane k's
    // flags hold the bit of its one leaf, which every burst of the run writes back.
    integer west_east [0:LANES-1];
    integer east_west [0:LANES-1];

    initial begin
        west_east[0] = 7; west_east[1] = 0; west_east[2] = 6; west_east[3] = 1;
        west_east[4] = 5; west_east[5] = 2; west_east[6] = 4; west_east[7] = 3;
        east_west[0] = 0; east_west[1] = 7; east_west[2] = 1; east_west[3] = 6;
        east_west[4] = 2; east_west[5] = 5; east_west[6] = 3; east_west[7] = 4;
    end

    task test_access_order;
        integer index;
        integer word;
        integer lane;
        integer during;
        reg [63:0] flags [0:LANES-1];
        begin
            watchdog_cycles = 200000;
            start_all;
            align(32'h0D00_0000);
            round(REPEAT_FIRST, timebase_now(300), -1);
            wait_outputs(3000);
            dsp_wait(100);
            for (lane = 0; lane < LANES; lane = lane + 1)
                flags[lane] = leaf_bit(lane, REPEAT_FIRST);

            traffic_on = 1;
            fork
                traffic;
                begin
                    // words 0 and 1 of the test leaf in every lane
                    for (word = 0; word < 2; word = word + 1)
                        for (index = 0; index < LANES; index = index + 1)
                            store_access(west_east[index], ACCESS_WRITE, word_address(word), word_of(west_east[index], word), 128'd0);

                    // word reads, west to east and back
                    for (index = 0; index < LANES; index = index + 1)
                        ordered(west_east[index], ACCESS_READ, word_address(0), 128'd0, word_of(west_east[index], 0));
                    for (index = 0; index < LANES; index = index + 1)
                        ordered(east_west[index], ACCESS_READ, word_address(1), 128'd0, word_of(east_west[index], 1));

                    // flags reads between word reads
                    ordered(7, ACCESS_READ, word_address(0), 128'd0, word_of(7, 0));
                    ordered(0, ACCESS_FLAGS, 8'h00, 128'd0, {64'd0, flags[0]});
                    ordered(7, ACCESS_FLAGS, 8'h00, 128'd0, {64'd0, flags[7]});
                    ordered(0, ACCESS_READ, word_address(1), 128'd0, word_of(0, 1));
                    ordered(6, ACCESS_READ, word_address(0), 128'd0, word_of(6, 0));
                    ordered(1, ACCESS_FLAGS, 8'h00, 128'd0, {64'd0, flags[1]});

                    // a write after a read returns 0
                    ordered(7, ACCESS_READ, word_address(1), 128'd0, word_of(7, 1));
                    ordered(0, ACCESS_WRITE, word_address(2), word_of(0, 2), 128'd0);
                    ordered(0, ACCESS_READ, word_address(2), 128'd0, word_of(0, 2));
                    traffic_on = 0;
                end
            join
            during = accesses;
            wait_outputs(4000);
            dsp_wait(200);

            // a clear after a read returns 0, and so does the flags read after it
            ordered(7, ACCESS_READ, word_address(0), 128'd0, word_of(7, 0));
            ordered(0, ACCESS_CLEAR, 8'h00, 128'd0, 128'd0);
            ordered(7, ACCESS_READ, word_address(1), 128'd0, word_of(7, 1));
            ordered(0, ACCESS_FLAGS, 8'h00, 128'd0, 128'd0);
            ordered(7, ACCESS_FLAGS, 8'h00, 128'd0, {64'd0, flags[7]});
            $display("%0d leaf store accesses checked, %0d of them during %0d rounds of bursts", accesses, during,
                     traffic_rounds);
            if (traffic_rounds < 2) begin
                $display("ERROR bench: the accesses did not run during bursts");
                errors = errors + 1;
            end
        end
    endtask

    // Every setting byte of every lane is written in turn, first with a pattern and then with its
    // complement, and all eight bytes of every lane are read back after each write. The written
    // byte must hold its value and every other byte the value it had before.
    localparam COMMIT = 8'h08;
    localparam [63:0] CFG_DEFAULTS = 64'h0000_0003_0180_0496;

    function [7:0] setting_pattern(input integer lane, input integer index, input integer pass);
        reg [7:0] value;
        begin
            value = {index[3:0], 1'b0, lane[2:0]} ^ 8'h96;
            setting_pattern = pass ? ~value : value;
        end
    endfunction

    task test_setting_bytes;
        integer pass;
        integer index;
        integer lane;
        integer written;
        integer tries;
        reg [7:0] value;
        reg [63:0] expected [0:LANES-1];
        begin
            watchdog_cycles = 200000;
            start_all;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                value = 8'h01;
                tries = 0;
                while (value[0] !== 1'b0 && tries < 20) begin
                    ring_read(lane + 1, COMMIT, value);
                    tries = tries + 1;
                end
                if (value[0] !== 1'b0) begin
                    $display("ERROR lane %0d: settings still pending after reset", lane);
                    errors = errors + 1;
                end
                expected[lane] = CFG_DEFAULTS;
            end

            for (pass = 0; pass < 2; pass = pass + 1) begin
                for (written = 0; written < 8; written = written + 1) begin
                    for (lane = 0; lane < LANES; lane = lane + 1) begin
                        value = setting_pattern(lane, written, pass);
                        ring_add(lane + 1, 1, written, value);
                        expected[lane][8*written +: 8] = value;
                    end
                    ring_expect(LANES, 0);
                    for (lane = 0; lane < LANES; lane = lane + 1)
                        for (index = 0; index < 8; index = index + 1)
                            ring_add(lane + 1, 0, index, 8'h00);
                    ring_expect(8 * LANES, 0);
                    for (lane = 0; lane < LANES; lane = lane + 1) begin
                        for (index = 0; index < 8; index = index + 1) begin
                            if (ring_value(8 * lane + index) !== expected[lane][8*index +: 8]) begin
                                $display("ERROR lane %0d: setting byte %0d reads %h after a write of byte %0d, expected %h",
                                         lane, index, ring_value(8 * lane + index), written, expected[lane][8*index +: 8]);
                                errors = errors + 1;
                            end
                        end
                    end
                end
            end
            $display("16 setting writes checked in every lane");
        end
    endtask

    // Bursts of the phase table on every lane, each in a full slot of a leaf whose flag is clear, so that it
    // takes the default seed words that the file's outcomes assume. The burst at d = 0 keeps its first
    // preamble half below the threshold while position 126 reaches it, and must fail as a late preamble by
    // the repeat check. The burst at d = 63 that follows must be received at its own timing.
    localparam HELD_LEAF = 5;
    localparam WRITTEN_LEAF = 6;
    localparam SEARCH_FIRST = 62;
    localparam WINDOW_LAST = 126;
    localparam REPEAT_BEAT = 71;
    localparam LAST_PAYLOAD = 577;
    localparam SYMBOL_LATENCY = (EQ_TAPS == 3) ? 48 : (EQ_TAPS == 6) ? 50 : 49;
    localparam EDGE_D = 63;

    // a beat in slot cycle c at the lane pins is read in cycle c + 2, after the top's output register
    localparam PORT_DELAY = 2;

    integer late_bursts [0:LANES-1];
    integer edge_bursts [0:LANES-1];
    integer late_count;
    integer edge_count;

    task pick_bursts;
        integer burst;
        reg [31:0] tags;
        begin
            late_count = 0;
            edge_count = 0;
            for (burst = 0; burst < phase_count; burst = burst + 1) begin
                tags = phase_word(burst, 7);
                if (tags[7:0] == KIND_PHASE && phase_word(burst, 5) == 0 && late_count < LANES) begin
                    late_bursts[late_count] = burst;
                    late_count = late_count + 1;
                    if (phase_word(burst, 8) != MODEL_LATE || phase_word(burst, 10) != WINDOW_LAST + REPEAT_BEAT) begin
                        $display("ERROR bench: burst %0d of the file at d = 0 has the lane model's outcome %0d in slot cycle %0d",
                                 phase_first + burst, phase_word(burst, 8), phase_word(burst, 10));
                        errors = errors + 1;
                    end
                end
                if (tags[7:0] == KIND_PHASE && phase_word(burst, 5) == EDGE_D && edge_count < LANES) begin
                    edge_bursts[edge_count] = burst;
                    edge_count = edge_count + 1;
                    if (phase_word(burst, 8) != MODEL_RECEIVED || phase_word(burst, 9) != EDGE_D) begin
                        $display("ERROR bench: burst %0d of the file at d = %0d has the lane model's outcome %0d at timing %0d",
                                 phase_first + burst, EDGE_D, phase_word(burst, 8), phase_word(burst, 9));
                        errors = errors + 1;
                    end
                end
            end
            if (late_count == 0 || edge_count == 0) begin
                $display("BENCH FAIL %0d bursts at d = 0 and %0d at d = %0d in the phase table of tests/cases/lane_slots.hex",
                         late_count, edge_count, EDGE_D);
                $finish;
            end
        end
    endtask

    task slot_grant(input integer lane, input integer round, input integer burst, input integer leaf,
                    input integer start);
        integer entry;
        integer length;
        begin
            entry = ROUNDS * lane + round;
            length = phase_word(burst, 3);
            push_word(first_word(2'd0, lane[2:0], leaf[5:0], length[11:0], start), 0);
            push_word(second_word(start), 0);
            slot_burst[entry] = burst;
            slot_leaf[entry] = leaf;
            block_at[entry] = start - timebase_offset + phase_word(burst, 5) - phase_word(burst, 4);
            slot_at[entry] = start - timebase_offset;
        end
    endtask

    // each lane's own words for the entry of the held leaf, which differ only in byte 0
    function [127:0] held_word(input integer lane, input integer word);
        reg [31:0] state;
        integer part;
        reg [127:0] value;
        begin
            state = 32'h6A09_E667 + 977 * lane;
            for (part = 0; part < 4; part = part + 1) begin
                state = random_next(state);
                value[32*part +: 32] = state;
            end
            value[7:0] = value[7:0] ^ word[7:0];
            held_word = value;
        end
    endfunction

    // a ring write sets no flag, so the leaf still takes the default seed
    task held_write(input integer lane, input integer word);
        reg [127:0] value;
        integer index;
        integer frames;
        begin
            value = held_word(lane, word);
            ring_add(0, 1, ACC_LANE, lane);
            ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_WRITE});
            ring_add(0, 1, ACC_ADDR, 4 * HELD_LEAF + word);
            frames = 4;
            for (index = 0; index < 16; index = index + 1) begin
                if (!wdata_known || value[8*index +: 8] !== wdata_sent[8*index +: 8]) begin
                    ring_add(0, 1, ACC_WDATA + index, value[8*index +: 8]);
                    frames = frames + 1;
                end
            end
            ring_add(0, 1, ACC_GO, 8'h01);
            ring_expect(frames, 0);
            wdata_sent = value;
            wdata_known = 1;
            access_wait(lane);
        end
    endtask

    // the slot cycle at the lane pins of a beat read in cycle now, -1 for none
    function integer slot_cycle(input integer entry, input integer now);
        begin
            slot_cycle = (now < 0) ? -1 : now - PORT_DELAY - slot_at[entry];
        end
    endfunction

    task judge_late(input integer lane);
        integer entry;
        integer due;
        begin
            entry = ROUNDS * lane;
            due = slot_at[entry] + WINDOW_LAST + REPEAT_BEAT + PORT_DELAY;
            if (fail_beats[entry] != 1 || payload_beats[entry] != 0 || fail_at[entry] != due || flag_errors[entry] != 0
                || leaf_errors[entry] != 0) begin
                $display("ERROR lane %0d: burst %0d at d = 0 gave %0d failure beats, the last in slot cycle %0d, and %0d payload beats, %0d with wrong flags and %0d with a wrong leaf; expected a late preamble failing in slot cycle %0d",
                         lane, phase_first + slot_burst[entry], fail_beats[entry], slot_cycle(entry, fail_at[entry]),
                         payload_beats[entry], flag_errors[entry], leaf_errors[entry], WINDOW_LAST + REPEAT_BEAT);
                errors = errors + 1;
            end
        end
    endtask

    task judge_edge(input integer lane);
        integer entry;
        integer length;
        integer last_sample;
        begin
            entry = ROUNDS * lane + 1;
            length = phase_word(slot_burst[entry], 3);
            last_sample = slot_at[entry] + EDGE_D + SEARCH_FIRST + LAST_PAYLOAD + 2 * length;
            if (fail_beats[entry] != 0 || payload_beats[entry] != length || symbol_errors[entry] != 0
                || flag_errors[entry] != 0 || leaf_errors[entry] != 0) begin
                $display("ERROR lane %0d: burst %0d at d = %0d gave %0d failure beats and %0d of %0d payload symbols, %0d wrong, %0d with wrong flags or spacing and %0d with a wrong leaf",
                         lane, phase_first + slot_burst[entry], EDGE_D, fail_beats[entry], payload_beats[entry], length,
                         symbol_errors[entry], flag_errors[entry], leaf_errors[entry]);
                errors = errors + 1;
            end else if (last_at[entry] != last_sample + SYMBOL_LATENCY + PORT_DELAY) begin
                $display("ERROR lane %0d: burst %0d at d = %0d has sym_last %0d cycles after its last payload sample at timing %0d, expected %0d",
                         lane, phase_first + slot_burst[entry], EDGE_D, last_at[entry] - PORT_DELAY - last_sample, EDGE_D,
                         SYMBOL_LATENCY);
                errors = errors + 1;
            end
        end
    endtask

    // word 3 of the written leaf: timing d, D + X the model's best metric, order set where X exceeds D
    task check_state(input integer lane);
        integer burst;
        integer direct_metric;
        integer cross_metric;
        reg [127:0] state;
        begin
            burst = slot_burst[ROUNDS * lane + 1];
            store_run(lane, ACCESS_READ, 4 * WRITTEN_LEAF + 3, 128'd0);
            state = access_data;
            direct_metric = state[47:32];
            cross_metric = state[63:48];
            if (state[127] !== 1'b1 || state[126:64] !== 63'd0 || state[31:25] !== 7'd0 || state[23] !== 1'b0
                || state[22:16] !== EDGE_D || direct_metric + cross_metric != phase_word(burst, 11)
                || state[24] !== (cross_metric > direct_metric)) begin
                $display("ERROR lane %0d: word 3 of leaf %0d is %h after burst %0d, expected timing %0d and D + X %0d",
                         lane, WRITTEN_LEAF, state, phase_first + burst, EDGE_D, phase_word(burst, 11));
                errors = errors + 1;
            end
        end
    endtask

    task test_second_half;
        integer lane;
        integer word;
        integer start;
        integer next;
        integer done;
        begin
            watchdog_cycles = 150000;
            load_slots;
            pick_bursts;
            slots_clear;
            slot_samples = 1;
            start_all;
            align(32'h0E00_0000);
            for (lane = 0; lane < LANES; lane = lane + 1)
                for (word = 0; word < 4; word = word + 1)
                    held_write(lane, word);

            start = timebase_now(300);
            done = start;
            for (lane = 0; lane < LANES; lane = lane + 1)
                slot_grant(lane, 0, late_bursts[lane % late_count], HELD_LEAF, start + 3 * lane);
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                next = start + 3 * lane + slot_cycles(phase_word(late_bursts[lane % late_count], 3)) + GUARD_CYCLES;
                slot_grant(lane, 1, edge_bursts[lane % edge_count], WRITTEN_LEAF, next);
                next = next + slot_cycles(phase_word(edge_bursts[lane % edge_count], 3)) + GUARD_CYCLES;
                if (next > done)
                    done = next;
            end
            while (timebase_now(0) < done)
                dsp_wait(1);

            for (lane = 0; lane < LANES; lane = lane + 1) begin
                judge_late(lane);
                judge_edge(lane);
            end
            for (lane = 0; lane < LANES; lane = lane + 1)
                store_access(lane, ACCESS_FLAGS, 8'h00, 128'd0, {64'd0, 64'd1 << WRITTEN_LEAF});
            for (lane = 0; lane < LANES; lane = lane + 1)
                for (word = 0; word < 4; word = word + 1)
                    store_access(lane, ACCESS_READ, 4 * HELD_LEAF + word, 128'd0, held_word(lane, word));
            for (lane = 0; lane < LANES; lane = lane + 1)
                check_state(lane);
            for (lane = 0; lane < LANES; lane = lane + 1)
                $display("lane %0d: burst %0d at d = 0 gave %0d failure beats (slot cycle %0d) and %0d payload beats, burst %0d at d = %0d gave %0d failure beats and %0d payload beats",
                         lane, phase_first + slot_burst[ROUNDS * lane], fail_beats[ROUNDS * lane],
                         slot_cycle(ROUNDS * lane, fail_at[ROUNDS * lane]), payload_beats[ROUNDS * lane],
                         phase_first + slot_burst[ROUNDS * lane + 1], EDGE_D, fail_beats[ROUNDS * lane + 1],
                         payload_beats[ROUNDS * lane + 1]);
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "access_order";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h2545_F491 ^ seed;
        if (test == "access_order")
            test_access_order;
        else if (test == "setting_bytes")
            test_setting_bytes;
        else if (test == "second_half")
            test_second_half;
        else begin
            $display("ERROR unknown test %s", test);
            errors = errors + 1;
        end
        finish_run;
    end

endmodule
