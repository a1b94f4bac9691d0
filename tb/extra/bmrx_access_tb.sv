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
                end else begin
                    check_beat(lane_index, cycle, sym_data[4*lane_index +: 4], sym_leaf[6*lane_index +: 6],
                               sym_first[lane_index], sym_last[lane_index], sym_error[lane_index]);
                end
            end
        end

        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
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

    task store_access(input integer lane, input [1:0] command, input [7:0] address, input [127:0] data,
                      input [127:0] expected);
        integer index;
        integer tries;
        reg [7:0] value;
        begin
            ring_add(0, 1, ACC_LANE, lane);
            ring_add(0, 1, ACC_CMD, {6'd0, command});
            ring_add(0, 1, ACC_ADDR, address);
            if (command == ACCESS_WRITE) begin
                for (index = 0; index < 16; index = index + 1)
                    ring_add(0, 1, ACC_WDATA + index, data[8*index +: 8]);
            end
            ring_add(0, 1, ACC_GO, 8'h01);
            ring_expect((command == ACCESS_WRITE) ? 20 : 4, 0);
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
            for (index = 0; index < 16; index = index + 1)
                ring_add(0, 0, ACC_RDATA + index, 8'h00);
            ring_expect(16, 0);
            for (index = 0; index < 16; index = index + 1)
                access_data[8*index +: 8] = ring_value(index);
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
        else begin
            $display("ERROR unknown test %s", test);
            errors = errors + 1;
        end
        finish_run;
    end

endmodule
