`timescale 1ns/1ps

module bmrx_tb;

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
    integer lane_free [0:LANES-1];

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
    integer grant_gap_percent;
    integer grant_gap;
    integer grant_tag_now;
    integer align_cycle;
    integer mac_random;
    reg [31:0] mac_random_state;

    initial begin
        mac_random_state = 32'h1F12_3BB5;
        grant_gap_percent = 0;
        grant_gap = 0;
        grant_tag_now = 0;
        align_cycle = -1;
    end

    always @(posedge mac_clk) begin
        if (gnt_valid === 1'b1 && gnt_ready === 1'b1 && grant_tag_now == 1)
            align_cycle = cycle;
        if (gnt_valid !== 1'b1 || gnt_ready === 1'b1) begin
            if (grant_gap > 0) begin
                grant_gap = grant_gap - 1;
                gnt_valid <= 1'b0;
            end else if (grant_words.size() > 0) begin
                gnt_data <= grant_words.pop_front();
                grant_tag_now = grant_tags.pop_front();
                gnt_valid <= 1'b1;
                if (grant_gap_percent > 0) begin
                    mac_random_state = random_next(mac_random_state);
                    mac_random = mac_random_state % 100;
                    if (mac_random < grant_gap_percent)
                        grant_gap = 1 + mac_random_state[10:8];
                end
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

    // every word is on the wire and the last one has had time to be decoded
    task grants_drain;
        begin
            wait (grant_words.size() == 0);
            @(posedge mac_clk);
            while (gnt_valid === 1'b1)
                @(posedge mac_clk);
            dsp_wait(24);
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
                lane_free[lane] = start + slot_cycles(length) + GUARD_CYCLES;
            end
        end
    endtask

    // a slot with noise only, which ends in the single error beat
    task grant_noise(input integer lane, input integer leaf, input integer length, input integer start, input integer outcome);
        begin
            push_word(first_word(2'd0, lane[2:0], leaf[5:0], length[11:0], start), 0);
            push_word(second_word(start), 0);
            if (outcome != DROPPED) begin
                expect_output(lane, MISSED, leaf, 1);
                lane_free[lane] = start + slot_cycles(length) + GUARD_CYCLES;
            end
        end
    endtask

    // resets, each changed on its own clock's falling edge
    task reset_dsp_assert;
        integer lane;
        begin
            @(negedge dsp_clk);
            dsp_rst_n = 1'b0;
            dsp_settled = 0;
                cut_cycle = cycle + RESET_SETTLE;
            for (lane = 0; lane < LANES; lane = lane + 1)
                players_stop(lane);
        end
    endtask

    task reset_dsp(input integer length);
        begin
            reset_dsp_assert;
            repeat (length) @(negedge dsp_clk);
            dsp_rst_n = 1'b1;
        end
    endtask

    task reset_mac(input integer length);
        begin
            @(negedge mac_clk);
            mac_rst_n = 1'b0;
            mac_settled = 0;
            repeat (length) @(negedge mac_clk);
            mac_rst_n = 1'b1;
        end
    endtask

    task reset_ring(input integer length);
        begin
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            ring_settled = 0;
            repeat (length) @(negedge ring_clk);
            ring_rst_n = 1'b1;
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

    // payload throughput over the cycles in which all eight lanes carry payload
    integer payload_open [0:LANES-1];
    integer payload_until [0:LANES-1];
    integer window_cycles;
    integer window_beats;
    integer segment_cycles;
    integer segment_beats;
    integer segment_last_beats;
    integer measure;

    initial begin
        window_cycles = 0;
        window_beats = 0;
        segment_cycles = 0;
        segment_beats = 0;
        segment_last_beats = 0;
        measure = 0;
    end

    task close_segment;
        begin
            if (segment_cycles % 2 == 1) begin
                segment_cycles = segment_cycles - 1;
                segment_beats = segment_beats - segment_last_beats;
            end
            window_cycles = window_cycles + segment_cycles;
            window_beats = window_beats + segment_beats;
            segment_cycles = 0;
            segment_beats = 0;
            segment_last_beats = 0;
        end
    endtask

    // per cycle: outputs checked, then the next samples driven
    integer lane_index;
    integer all_payload;
    integer beats_now;
    reg [23:0] sample_word;
    reg [7:0] next_valid;
    integer invalid_from [0:LANES-1];
    integer invalid_to [0:LANES-1];
    integer error_beat_at [0:LANES-1];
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

        beats_now = 0;
        all_payload = 1;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (outputs_judged && sym_valid[lane_index] === 1'b1) begin
                if (dsp_rst_n !== 1'b1 && cycle >= cut_cycle) begin
                    $display("ERROR lane %0d cycle %0d: symbol during dsp reset", lane_index, cycle);
                    errors = errors + 1;
                end else begin
                    check_beat(lane_index, cycle, sym_data[4*lane_index +: 4], sym_leaf[6*lane_index +: 6],
                               sym_first[lane_index], sym_last[lane_index], sym_error[lane_index]);
                end
                if (sym_first[lane_index] === 1'b1 && sym_error[lane_index] === 1'b0) begin
                    payload_open[lane_index] = 1;
                    payload_until[lane_index] = -1;
                end
                if (sym_last[lane_index] === 1'b1 && sym_error[lane_index] === 1'b0)
                    payload_until[lane_index] = cycle + 2;
                if (sym_error[lane_index] !== 1'b1)
                    beats_now = beats_now + 1;
                else
                    error_beat_at[lane_index] = cycle;
            end
            if (payload_open[lane_index] && payload_until[lane_index] >= 0 && cycle >= payload_until[lane_index])
                payload_open[lane_index] = 0;
            if (!payload_open[lane_index])
                all_payload = 0;
        end
        if (measure && all_payload) begin
            segment_cycles = segment_cycles + 1;
            segment_beats = segment_beats + beats_now;
            segment_last_beats = beats_now;
        end else if (segment_cycles > 0) begin
            close_segment;
        end

        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            next_valid[lane_index] = !(cycle >= invalid_from[lane_index] && cycle <= invalid_to[lane_index]);
            next_sample(lane_index, cycle, sample_word);
            next_xi[6*lane_index +: 6] = sample_word[23:18];
            next_xq[6*lane_index +: 6] = sample_word[17:12];
            next_yi[6*lane_index +: 6] = sample_word[11:6];
            next_yq[6*lane_index +: 6] = sample_word[5:0];
        end
        smp_valid <= next_valid;
        smp_xi <= next_xi;
        smp_xq <= next_xq;
        smp_yi <= next_yi;
        smp_yq <= next_yq;

        if (cycle > watchdog_cycles) begin
            $display("BENCH FAIL watchdog at cycle %0d, %0d bursts still expected", cycle, all_outstanding(0));
            $finish;
        end
    end

    initial begin
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            error_beat_at[lane_index] = -1;
            payload_open[lane_index] = 0;
            payload_until[lane_index] = -1;
            lane_free[lane_index] = 0;
            invalid_from[lane_index] = -1;
            invalid_to[lane_index] = -1;
        end
    end

    // register ring: frames of four bytes sent back to back, replies collected in order
    localparam RING_NODES = 9;
    localparam RING_FRAMES = 128;
    localparam RING_WRITE = 8'h80;
    localparam RING_TAKEN = 8'h01;
    localparam RING_REFUSED = 8'h02;
    localparam RING_MISSING = 8'h04;

    localparam COMMIT = 8'h08;
    localparam SNAPSHOT = 8'h09;
    localparam ACC_LANE = 8'h0A;
    localparam ACC_CMD = 8'h0B;
    localparam ACC_ADDR = 8'h0C;
    localparam ACC_GO = 8'h0D;
    localparam LANE_STATUS = 8'h10;
    localparam TOP_STATUS = 8'h20;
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

    // a run right after reset_ring starts on the release edge itself
    integer ring_at_edge;

    initial begin
        ring_at_edge = 0;
    end

    // answered counts the whole frames that came back
    task ring_run(output integer answered);
        integer index;
        integer waited;
        begin
            if (!ring_at_edge)
                @(negedge ring_clk);
            ring_at_edge = 0;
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

    function ring_refused(input integer frame);
        begin
            ring_refused = ((ring_reply[4 * frame + 3] & RING_REFUSED) != 8'h00) ? 1'b1 : 1'b0;
        end
    endfunction

    task ring_write(input integer node, input [7:0] address, input [7:0] data);
        begin
            ring_add(node, 1, address, data);
            ring_expect(1, 0);
        end
    endtask

    task ring_read(input integer node, input [7:0] address, output [7:0] value);
        begin
            ring_add(node, 0, address, 8'h00);
            ring_expect(1, 0);
            value = ring_value(0);
        end
    endtask

    // status snapshots, highest byte first
    reg [7:0] status_bytes [0:31];

    task snapshot(input integer node, input integer fresh);
        integer count;
        integer index;
        integer tries;
        reg [7:0] value;
        begin
            count = (node == 0) ? 32 : 16;
            ring_write(node, SNAPSHOT, 8'h01);
            value = 8'h00;
            tries = 0;
            while (value[0] !== 1'b1 && tries < 4) begin
                ring_read(node, SNAPSHOT, value);
                tries = tries + 1;
            end
            if (fresh && value[1:0] !== 2'b11) begin
                $display("ERROR ring: snapshot of node %0d not taken (%h)", node, value);
                errors = errors + 1;
            end
            for (index = count - 1; index >= 0; index = index - 1)
                ring_add(node, 0, ((node == 0) ? TOP_STATUS : LANE_STATUS) + index, 8'h00);
            ring_expect(count, 0);
            for (index = 0; index < count; index = index + 1)
                status_bytes[index] = ring_value(count - 1 - index);
        end
    endtask

    integer pending_reads;

    // Status bytes of an open request. Byte 0 is read only when done, because its read opens
    // the next request.
    reg [7:0] held_bytes [0:15];

    task status_pass(input integer node, input integer done);
        integer index;
        integer tries;
        reg [7:0] value;
        begin
            value = 8'h00;
            tries = 0;
            while (value[0] !== 1'b1 && tries < (done ? 4 : 1)) begin
                ring_read(node, SNAPSHOT, value);
                tries = tries + 1;
            end
            if (value[1:0] !== {1'b1, done[0]}) begin
                $display("ERROR ring: SNAPSHOT of node %0d reads %h, expected valid and done %0d", node, value, done);
                errors = errors + 1;
            end
            for (index = 15; index >= (done ? 0 : 1); index = index - 1)
                ring_add(node, 0, LANE_STATUS + index, 8'h00);
            ring_expect(done ? 16 : 15, 0);
            for (index = 15; index >= (done ? 0 : 1); index = index - 1)
                status_bytes[index] = ring_value(15 - index);
        end
    endtask

    task wait_not_pending(input integer node);
        integer tries;
        reg [7:0] value;
        begin
            value = 8'h01;
            tries = 0;
            while (value[0] !== 1'b0 && tries < 20) begin
                ring_read(node, COMMIT, value);
                tries = tries + 1;
            end
            pending_reads = tries;
            if (value[0] !== 1'b0) begin
                $display("ERROR node %0d: settings still pending after %0d reads", node, tries);
                errors = errors + 1;
            end
        end
    endtask

    // lane settings: eight holding bytes and a commit, then pending must clear
    task lane_settings(input integer lane, input [63:0] settings);
        integer index;
        begin
            wait_not_pending(lane + 1);
            for (index = 0; index < 8; index = index + 1)
                ring_add(lane + 1, 1, index, settings[8*index +: 8]);
            ring_add(lane + 1, 1, COMMIT, 8'h01);
            ring_expect(9, 0);
            wait_not_pending(lane + 1);
        end
    endtask

    // indirect leaf store access through the top
    reg [127:0] access_data;

    task store_access(input integer lane, input [1:0] command, input [7:0] address, input [127:0] data,
                      input integer read_bytes);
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
            access_data = 128'd0;
            if (command == ACCESS_READ || command == ACCESS_FLAGS) begin
                for (index = 0; index < read_bytes; index = index + 1)
                    ring_add(0, 0, ACC_RDATA + index, 8'h00);
                ring_expect(read_bytes, 0);
                for (index = 0; index < read_bytes; index = index + 1)
                    access_data[8*index +: 8] = ring_value(index);
            end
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

    // eight lanes, two back-to-back slots each at the minimum gap
    task test_workload;
        integer lane;
        integer first_start;
        integer start;
        real gbps;
        begin
            watchdog_cycles = 6000;
            start_all;
            align(32'h0100_0000);
            measure = 1;
            first_start = timebase_now(400);
            for (lane = 0; lane < LANES; lane = lane + 1)
                grant(lane, WORKLOAD_A, first_start + 2 * lane, RECEIVED);
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                start = first_start + 2 * lane + slot_cycles(burst_length(lane, WORKLOAD_A)) + GUARD_CYCLES;
                grant(lane, WORKLOAD_B, start, RECEIVED);
            end
            wait_outputs(5000);
            dsp_wait(100);
            close_segment;
            if (window_cycles > 0)
                gbps = window_beats * 4.0 / (window_cycles * period_ns);
            else
                gbps = 0.0;
            $display("payload window %0d cycles, %0d beats", window_cycles, window_beats);
            $display("FIGURE payload_gbps %0.3f", gbps);
        end
    endtask

    // lane settings as reset, and the same with an acquisition threshold no burst reaches
    reg [63:0] settings_default;
    reg [63:0] settings_deaf;

    task read_default_settings;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1)
                ring_add(1, 0, index, 8'h00);
            ring_expect(8, 0);
            for (index = 0; index < 8; index = index + 1)
                settings_default[8*index +: 8] = ring_value(index);
            settings_deaf = settings_default;
            settings_deaf[31:16] = 16'hFFFF;
        end
    endtask

    task check_flags(input integer lane, input [63:0] expected);
        begin
            store_access(lane, ACCESS_FLAGS, 8'h00, 128'd0, 8);
            if (access_data[63:0] !== expected) begin
                $display("ERROR lane %0d: leaf valid flags %h, expected %h", lane, access_data[63:0], expected);
                errors = errors + 1;
            end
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

    // A gated lane takes no snapshot, so the status of its last burst is read while a further
    // burst runs. A field given as -1 is not compared.
    task check_lane_status(input integer lane, input integer burst, input integer completed, input integer failed,
                           input integer result, input integer leaf);
        integer start;
        begin
            start = timebase_now(300);
            grant(lane, burst, start, RECEIVED);
            while (timebase_now(0) < start + 10)
                dsp_wait(1);
            snapshot(lane + 1, 1);
            if ((completed >= 0 && {status_bytes[9], status_bytes[8]} !== completed[15:0])
                || (failed >= 0 && {status_bytes[11], status_bytes[10]} !== failed[15:0])
                || (result >= 0 && (status_bytes[1][5:0] & 6'b110111) !== result[5:0])
                || (leaf >= 0 && status_bytes[7][5:0] !== leaf[5:0])
                || status_bytes[14] !== 8'd0) begin
                $display("ERROR lane %0d status: completed %0d failed %0d result %b leaf %0d late seeds %0d",
                         lane, {status_bytes[9], status_bytes[8]}, {status_bytes[11], status_bytes[10]},
                         status_bytes[1][5:0], status_bytes[7], status_bytes[14]);
                $display("ERROR expected completed %0d failed %0d result %b leaf %0d late seeds 0",
                         completed, failed, result[5:0], leaf);
                errors = errors + 1;
            end
        end
    endtask

    // lane result bits, swap not compared
    localparam RESULT_GOOD = 6'b000011;
    localparam RESULT_GOOD_STORED = 6'b010011;
    localparam RESULT_MISSED = 6'b000100;
    localparam RESULT_MISSED_STORED = 6'b010100;

    // drop flags, drop counters and grants accepted
    task check_top_counts(input [5:0] flags, input integer malformed, input integer unaligned, input integer late,
                          input integer overlapping, input integer queue_full, input integer incomplete,
                          input integer accepted);
        begin
            snapshot(0, 1);
            if (status_bytes[0][5:0] !== flags || status_bytes[1] !== malformed[7:0] || status_bytes[2] !== unaligned[7:0]
                || status_bytes[3] !== late[7:0] || status_bytes[4] !== overlapping[7:0] || status_bytes[5] !== queue_full[7:0]
                || status_bytes[6] !== incomplete[7:0] || status_bytes[7] !== accepted[7:0] || status_bytes[0][6] !== 1'b1) begin
                $display("ERROR top status: flags %b, malformed %0d unaligned %0d late %0d overlapping %0d queue full %0d incomplete %0d accepted %0d",
                         status_bytes[0], status_bytes[1], status_bytes[2], status_bytes[3], status_bytes[4],
                         status_bytes[5], status_bytes[6], status_bytes[7]);
                $display("ERROR expected flags 1%b, counts %0d %0d %0d %0d %0d %0d, accepted %0d", flags, malformed,
                         unaligned, late, overlapping, queue_full, incomplete, accepted);
                errors = errors + 1;
            end
        end
    endtask

    // a round of one burst on every lane, lane k starting 3k cycles after start
    task round(input integer burst, input integer start, input integer deaf_lane);
        integer lane;
        begin
            for (lane = 0; lane < LANES; lane = lane + 1)
                grant(lane, burst, start + 3 * lane, (lane == deaf_lane) ? FAILED : RECEIVED);
        end
    endtask

    // dsp reset in mid-traffic, short and long, with a partial command across each and a grant right after
    task test_reset_dsp;
        integer start;
        begin
            watchdog_cycles = 16000;
            start_all;
            read_default_settings;
            lane_settings(1, settings_deaf);
            lane_settings(2, settings_deaf);
            lane_settings(2, settings_default);
            align(32'h0000_4000);
            start = timebase_now(300);
            round(SHORT_C, start, 1);
            dsp_wait(start - timebase_now(0) + 740);

            push_word(first_word(2'd0, 3'd0, 6'd9, 12'd20, start + 5000), 0);
            grants_drain;
            reset_dsp(8);
            push_word(second_word(start + 5000), 0);
            grant(3, SHORT_D, timebase_now(600), DROPPED);
            grants_drain;
            dsp_wait(100);

            align(32'h0001_0000);
            start = timebase_now(300);
            round(SHORT_D, start, 1);
            dsp_wait(start - timebase_now(0) + 700);
            reset_dsp_assert;
            fork
                begin
                    dsp_wait(300);
                    dsp_rst_n = 1'b1;
                    grant(4, SHORT_C, 32'h0001_0000 + 2000, DROPPED);
                end
                check_flags(0, 64'd0);
            join
            grants_drain;

            align(32'hFFFF_FF00);
            start = timebase_now(400);
            round(REPEAT_FIRST, start, 1);
            wait_outputs(4000);
            dsp_wait(200);
            check_flags(0, leaf_bit(0, REPEAT_FIRST));
            check_flags(1, 64'd0);
            check_top_counts(6'b000010, 0, 1, 0, 0, 0, 0, LANES);

            commit_across_reset(5, 84, 132);
        end
    endtask

    // A dsp reset that comes after the dsp side has acknowledged a settings request must still end
    // with the committed set resent and pending clear. The steps, in dsp_clk cycles after the commit
    // frame starts, span the whole handshake of the node. A commit that lands after the reset is
    // refused while the resend is pending, which is allowed.
    task commit_across_reset(input integer lane, input integer first, input integer last);
        integer delay;
        begin
            watchdog_cycles = cycle + 1200 * (last - first + 2);
            for (delay = first; delay <= last; delay = delay + 1) begin
                ring_add(lane + 1, 1, COMMIT, 8'h01);
                fork
                    ring_expect(1, 1);
                    begin
                        @(negedge ring_clk);
                        dsp_wait(delay);
                        reset_dsp(4);
                    end
                join
                wait_not_pending(lane + 1);
            end
        end
    endtask

    // mac reset in mid-traffic, short and long; queued grants and bursts go on
    task test_reset_mac;
        integer start;
        integer next;
        begin
            watchdog_cycles = 12000;
            start_all;
            align(32'h0200_0000);
            start = timebase_now(300);
            next = start + slot_cycles(burst_length(0, SHORT_C)) + GUARD_CYCLES + 30;
            round(SHORT_C, start, -1);
            round(SHORT_D, next, -1);
            grants_drain;
            dsp_wait(start - timebase_now(0) + 500);

            push_word(first_word(2'd0, 3'd5, 6'd7, 12'd1, next + 5000), 0);
            grants_drain;
            reset_mac(8);
            grant(5, REPEAT_FIRST, next + slot_cycles(burst_length(5, SHORT_D)) + GUARD_CYCLES + 40, RECEIVED);
            grants_drain;

            dsp_wait(next - timebase_now(0) + 200);
            reset_mac(60);
            grant(6, REPEAT_FIRST, next + slot_cycles(burst_length(6, SHORT_D)) + GUARD_CYCLES + 40, RECEIVED);
            grants_drain;
            wait_outputs(6000);
            check_top_counts(6'b000000, 0, 0, 0, 0, 0, 0, 2 * LANES + 2);
        end
    endtask

    localparam COMMIT_RESET_DELAY = 7;

    // ring reset in mid-traffic, short and long; a burst keeps the settings it started with
    task test_reset_ring;
        integer start;
        integer next;
        integer answered;
        integer lane;
        reg [7:0] value;
        begin
            watchdog_cycles = 16000;
            start_all;
            read_default_settings;
            lane_settings(3, settings_deaf);
            align(32'h0300_0000);
            start = timebase_now(300);
            next = start + slot_cycles(burst_length(0, SHORT_C)) + GUARD_CYCLES + 30;
            round(SHORT_C, start, 3);
            round(SHORT_D, next, -1);
            grants_drain;
            dsp_wait(start - timebase_now(0) + 40);

            reset_ring(8);
            ring_at_edge = 1;
            ring_add(4, 0, 8'h02, 8'h00);
            ring_run(answered);
            if (answered != 0) begin
                $display("ERROR ring: a frame offered in the first cycle after ring reset came back, but the nodes were still in reset");
                errors = errors + 1;
            end
            ring_read(4, 8'h02, value);
            if (value !== settings_default[23:16]) begin
                $display("ERROR ring: lane 3 threshold byte %h after ring reset, expected the default %h", value, settings_default[23:16]);
                errors = errors + 1;
            end
            ring_read(4, 8'h03, value);
            if (value !== settings_default[31:24]) begin
                $display("ERROR ring: lane 3 threshold byte %h after ring reset, expected the default %h", value, settings_default[31:24]);
                errors = errors + 1;
            end

            dsp_wait(next - timebase_now(0) + 300);
            reset_ring(40);
            ring_at_edge = 1;
            ring_add(0, 0, COMMIT, 8'h00);
            ring_run(answered);
            if (answered != 0) begin
                $display("ERROR ring: a frame offered in the first cycle after ring reset came back, but the nodes were still in reset");
                errors = errors + 1;
            end
            ring_read(0, COMMIT, value);
            snapshot(4, 0);
            wait_outputs(6000);

            // A ring reset that reaches lane 7 while its node still requests the copy of a commit
            // leaves the defaults in force. The reset reaches the nodes 3 cycles after the port, so
            // it is raised COMMIT_RESET_DELAY cycles after the frame to land just after the commit.
            wait_not_pending(8);
            ring_add(8, 1, 8'h02, 8'hFF);
            ring_add(8, 1, 8'h03, 8'hFF);
            ring_expect(2, 0);
            ring_collect = 1;
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = RING_WRITE | 8'h08;
            @(negedge ring_clk);
            ring_in_data = COMMIT;
            @(negedge ring_clk);
            ring_in_data = 8'h01;
            @(negedge ring_clk);
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            repeat (COMMIT_RESET_DELAY) @(negedge ring_clk);
            ring_rst_n = 1'b0;
            ring_settled = 0;
            repeat (8) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            repeat (12) @(negedge ring_clk);
            ring_collect = 0;
            wait_not_pending(8);
            ring_read(8, 8'h03, value);
            if (value !== settings_default[31:24]) begin
                $display("ERROR ring: lane 7 threshold byte %h after a ring reset in its commit, expected the default %h",
                         value, settings_default[31:24]);
                errors = errors + 1;
            end
            grant(7, SHORT_C, timebase_now(300), RECEIVED);
            wait_outputs(3000);

            // a ring reset brings every lane back to the defaults, whatever it had committed
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                ring_add(lane + 1, 1, 8'h02, settings_deaf[23:16]);
                ring_add(lane + 1, 1, 8'h03, settings_deaf[31:24]);
                ring_add(lane + 1, 1, COMMIT, 8'h01);
            end
            ring_expect(3 * LANES, 0);
            for (lane = 0; lane < LANES; lane = lane + 1)
                wait_not_pending(lane + 1);
            reset_ring(8);
            repeat (12) @(negedge ring_clk);
            for (lane = 0; lane < LANES; lane = lane + 1)
                wait_not_pending(lane + 1);
            round(SHORT_D, timebase_now(300), -1);
            wait_outputs(3000);
        end
    endtask

    // every grant rule once, partial commands, and random gaps on the stream
    task test_grants;
        integer start;
        integer length;
        integer spacing;
        integer index;
        begin
            watchdog_cycles = 12000;
            start_all;
            grant_gap_percent = 40;
            grant_noise(0, 1, 1, 32'h0500_0400, DROPPED);
            grants_drain;
            align(32'h0500_0000);
            start = timebase_now(900);
            length = 1;
            spacing = slot_cycles(length) + GUARD_CYCLES;

            push_word({1'b1, 2'd2, 3'd1, 6'd2, 12'd4, start[31:24]}, 0);
            push_word(second_word(start), 0);
            push_word({1'b1, 2'd3, 3'd1, 6'd2, 12'd4, start[31:24]}, 0);
            push_word(second_word(start), 0);
            push_word(first_word(2'd0, 3'd1, 6'd2, 12'd4, start), 0);
            push_word(second_word(start) | 32'h0100_0000, 0);
            grant_noise(1, 2, 0, start, DROPPED);

            grant_noise(1, 3, length, timebase_now(40), DROPPED);
            grant_noise(1, 3, length, timebase_now(-600), DROPPED);

            grant_noise(2, 10, length, start, FAILED);
            grant_noise(2, 11, length, start + 300, DROPPED);
            grant_noise(2, 12, length, start + spacing - 1, DROPPED);
            grant_noise(2, 13, length, start + spacing, FAILED);

            for (index = 0; index < 4; index = index + 1)
                grant_noise(3, 20 + index, length, start + index * spacing, FAILED);
            grant_noise(3, 24, length, start + 4 * spacing, DROPPED);

            push_word(first_word(2'd0, 3'd4, 6'd30, 12'd1, start), 0);
            grant_noise(5, 31, length, start, FAILED);
            push_word(second_word(start + 7), 0);
            grant_noise(6, 32, 4095, start, FAILED);
            grant(7, SINGLE, start + 10, RECEIVED);
            grants_drain;

            // about 15 cycles pass from here to the timebase that the rules see
            grant_gap_percent = 0;
            grant_noise(0, 50, length, timebase_now(15 + 116), DROPPED);
            grants_drain;
            grant_noise(0, 51, length, timebase_now(15 + 142), FAILED);
            grants_drain;
            wait_outputs(5000);
            check_top_counts(6'b111111, 4, 1, 3, 2, 1, 2, 10);
        end
    endtask

    // ring traffic during bursts, a status read of a gated lane, settings for a gated lane
    task test_ring;
        integer start;
        integer next;
        integer lane;
        integer frame;
        integer answered;
        begin
            watchdog_cycles = 20000;
            start_all;
            read_default_settings;

            // every lane's holding registers come out of reset with the same defaults
            for (lane = 1; lane < LANES; lane = lane + 1)
                for (frame = 0; frame < 8; frame = frame + 1)
                    ring_add(lane + 1, 0, frame, 8'h00);
            ring_expect(8 * (LANES - 1), 0);
            for (lane = 1; lane < LANES; lane = lane + 1) begin
                for (frame = 0; frame < 8; frame = frame + 1) begin
                    if (ring_value(8 * (lane - 1) + frame) !== settings_default[8*frame +: 8]) begin
                        $display("ERROR lane %0d holding byte %0d is %h after reset, expected %h as in lane 0", lane, frame,
                                 ring_value(8 * (lane - 1) + frame), settings_default[8*frame +: 8]);
                        errors = errors + 1;
                    end
                end
            end

            align(32'h0600_0000);
            start = timebase_now(300);
            next = start + slot_cycles(burst_length(0, SHORT_C)) + GUARD_CYCLES;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                grant(lane, SHORT_C, start + lane, RECEIVED);
                grant(lane, SHORT_D, next + lane, RECEIVED);
            end
            grants_drain;

            snapshot(1, 1);
            snapshot(0, 1);

            // settings for a gated lane: the commit must not wait for a slot
            lane_settings(6, settings_deaf);
            if (pending_reads > 1) begin
                $display("ERROR lane 6: commit to a gated lane took %0d reads of COMMIT, expected the first to read 0", pending_reads);
                errors = errors + 1;
            end
            for (lane = 0; lane < 8; lane = lane + 1)
                ring_add(lane + 1, 0, 8'h02, 8'h00);
            ring_add(6, 1, COMMIT, 8'h01);
            ring_add(6, 1, 8'h02, 8'h55);
            ring_expect(10, 1);
            if (ring_value(6) !== settings_deaf[23:16]) begin
                $display("ERROR lane 6 holding byte 2 is %h after its commit, expected %h", ring_value(6), settings_deaf[23:16]);
                errors = errors + 1;
            end
            if (ring_refused(9) !== 1'b1) begin
                $display("ERROR lane 5 took a holding write while its commit was pending");
                errors = errors + 1;
            end
            ring_add(0, 0, 8'hFF, 8'h00);
            ring_add(3, 1, 8'h7F, 8'h00);
            ring_run(answered);
            for (frame = 0; frame < 2; frame = frame + 1) begin
                if (answered != 2 || ring_reply[4 * frame + 3][2:0] !== (RING_MISSING[2:0] | RING_TAKEN[2:0])) begin
                    $display("ERROR ring: access to an address that does not exist came back as %h", ring_reply[4 * frame + 3]);
                    errors = errors + 1;
                end
            end
            lane_settings(5, settings_default);

            start = timebase_now(400);
            grant(6, SHORT_C, start, FAILED);
            wait_outputs(5000);
            lane_settings(6, settings_default);
            grant(6, SHORT_D, timebase_now(300), RECEIVED);
            wait_outputs(2000);
            dsp_wait(200);

            // lane 0 is gated: its snapshot request stays open and reads return the last snapshot
            ring_write(1, SNAPSHOT, 8'h01);
            status_pass(1, 0);
            for (frame = 1; frame < 16; frame = frame + 1)
                held_bytes[frame] = status_bytes[frame];
            dsp_wait(300);
            status_pass(1, 0);
            for (frame = 1; frame < 16; frame = frame + 1) begin
                if (status_bytes[frame] !== held_bytes[frame]) begin
                    $display("ERROR lane 0 status byte %0d changed from %h to %h while the lane was gated", frame,
                             held_bytes[frame], status_bytes[frame]);
                    errors = errors + 1;
                end
            end
            start = timebase_now(300);
            grant(0, SHORT_C, start, RECEIVED);
            while (timebase_now(0) < start + 20)
                dsp_wait(1);
            status_pass(1, 1);
            if ({status_bytes[9], status_bytes[8]} !== 16'd2 || status_bytes[7] !== burst_leaf(0, SHORT_D)) begin
                $display("ERROR lane 0 status once clocked again: %0d bursts written back, last leaf %0d, expected 2 and %0d",
                         {status_bytes[9], status_bytes[8]}, status_bytes[7], burst_leaf(0, SHORT_D));
                errors = errors + 1;
            end
            wait_outputs(2000);
        end
    endtask

    // The slots of tests/cases/lane_exact.hex marked for the top, each on every lane at once from
    // one lane's catalogue. Every lane must end each marked slot with the status that the lane
    // model gives, and its leaf store must hold the model's writeback. The top keeps every gate open.
    localparam EXACT_SLOTS = 32;
    reg [767:0] exact_slots [0:EXACT_SLOTS-1];

    task grant_exact(input integer lane, input integer start, input [767:0] entry);
        integer burst;
        integer leaf;
        integer length;
        integer slot_start;
        begin
            burst = entry[79:72];
            leaf = entry[87:80];
            data_lane[lane] = entry[111:104];
            length = burst_length(lane, burst);
            push_word(first_word(2'd0, lane[2:0], leaf[5:0], length[11:0], start), 0);
            push_word(second_word(start), 0);
            slot_start = start - timebase_offset;
            noise_restart_at[lane] = slot_start;
            noise_restart[lane] = entry[119:112];
            invalid_from[lane] = slot_start + 1;
            invalid_to[lane] = slot_start + entry[127:120];
            play(lane, burst, slot_start + entry[71:64] - LEAD_SAMPLES - burst_on_time(lane, burst));
            expect_output(lane, burst, leaf, entry[137] ? 0 : 1);
            lane_free[lane] = start + slot_cycles(length) + GUARD_CYCLES;
        end
    endtask

    // A snapshot of every lane, read later with byte 0 last. A lane's status stays as it is
    // until the next read of its byte 0, so it can be read while the next slot runs.
    reg [7:0] lane_status [0:16*LANES-1];

    task lane_snapshots_take;
        integer lane;
        integer tries;
        integer open;
        begin
            for (lane = 0; lane < LANES; lane = lane + 1)
                ring_add(lane + 1, 1, SNAPSHOT, 8'h01);
            ring_expect(LANES, 0);
            open = 1;
            tries = 0;
            while (open && tries < 4) begin
                for (lane = 0; lane < LANES; lane = lane + 1)
                    ring_add(lane + 1, 0, SNAPSHOT, 8'h00);
                ring_expect(LANES, 0);
                open = 0;
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    if (ring_value(lane) !== 8'h03)
                        open = 1;
                end
                tries = tries + 1;
            end
            if (open) begin
                $display("ERROR ring: a lane snapshot was not taken with every gate open");
                errors = errors + 1;
            end
        end
    endtask

    task lane_snapshots_read;
        integer lane;
        integer index;
        begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                for (index = 15; index >= 0; index = index - 1)
                    ring_add(lane + 1, 0, LANE_STATUS + index, 8'h00);
            end
            ring_expect(16 * LANES, 0);
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                for (index = 0; index < 16; index = index + 1)
                    lane_status[16 * lane + index] = ring_value(16 * lane + 15 - index);
            end
        end
    endtask

    // a failed burst's frequency is not ready at its failure beat, so its status keeps the last one
    task check_exact_status(input integer slot);
        integer lane;
        integer index;
        reg [767:0] entry;
        begin
            entry = exact_slots[slot];
            lane_snapshots_read;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                for (index = 0; index < 16; index = index + 1) begin
                    if (lane_status[16 * lane + index] !== entry[128 + 8 * index +: 8]
                        && !(entry[138] && (index == 4 || index == 5))) begin
                        $display("ERROR exact slot %0d lane %0d: status byte %0d is %h, expected %h", slot, lane,
                                 index, lane_status[16 * lane + index], entry[128 + 8 * index +: 8]);
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    task test_exact;
        integer slot;
        integer lane;
        integer index;
        integer leaf;
        integer start;
        integer played;
        integer taken;
        integer last_written;
        reg [767:0] entry;
        reg [63:0] settings_now;
        reg [63:0] flags;
        begin
            watchdog_cycles = 150000;
            for (slot = 0; slot < EXACT_SLOTS; slot = slot + 1)
                exact_slots[slot] = 768'd0;
            $readmemh("tests/cases/lane_exact.hex", exact_slots);
            start_all;
            wait_not_pending(0);
            ring_write(0, 8'h00, 8'h02);
            ring_write(0, COMMIT, 8'h01);
            wait_not_pending(0);
            align(32'h0C00_0000);
            settings_now = 64'h0000_0003_0180_0496;
            flags = 64'd0;
            played = 0;
            taken = -1;
            last_written = 0;
            for (slot = 0; slot < EXACT_SLOTS; slot = slot + 1) begin
                entry = exact_slots[slot];
                if (entry[97]) begin
                    if (entry[63:0] !== settings_now) begin
                        for (lane = 0; lane < LANES; lane = lane + 1) begin
                            for (index = 0; index < 8; index = index + 1)
                                ring_add(lane + 1, 1, index, entry[8 * index +: 8]);
                            ring_add(lane + 1, 1, COMMIT, 8'h01);
                        end
                        ring_expect(9 * LANES, 0);
                        settings_now = entry[63:0];
                    end
                    start = timebase_now(300);
                    for (lane = 0; lane < LANES; lane = lane + 1)
                        grant_exact(lane, start + 3 * lane, entry);
                    if (taken >= 0)
                        check_exact_status(taken);
                    taken = -1;
                    wait_outputs(3000);
                    dsp_wait(40);
                    if (entry[99]) begin
                        lane_snapshots_take;
                        taken = slot;
                    end
                    if (entry[137]) begin
                        flags[entry[87:80]] = 1'b1;
                        last_written = slot;
                    end
                    played = played + 1;
                end
            end
            if (played == 0) begin
                $display("ERROR bench: no exact slot in tests/cases/lane_exact.hex");
                errors = errors + 1;
            end
            if (taken >= 0)
                check_exact_status(taken);

            // word 3 of the last writeback, which no later slot reads as its seed
            entry = exact_slots[last_written];
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                check_flags(lane, flags);
                store_access(lane, ACCESS_READ, 4 * entry[87:80] + 3, 128'd0, 16);
                if (access_data !== entry[256 + 128 * 3 +: 128]) begin
                    $display("ERROR lane %0d: leaf store word 3 of leaf %0d is %h, expected %h", lane, entry[87:80],
                             access_data, entry[256 + 128 * 3 +: 128]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // the same leaf twice: back to back on lanes 0 to 3, with a leaf store read between on lanes 4 to 7
    task test_same_leaf;
        integer start;
        integer lane;
        reg [127:0] taps_word;
        reg [127:0] state_word;
        begin
            watchdog_cycles = 16000;
            start_all;
            align(32'h0700_0000);
            start = timebase_now(300);
            for (lane = 0; lane < LANES; lane = lane + 1)
                grant(lane, REPEAT_FIRST, start + 2 * lane, RECEIVED);
            for (lane = 0; lane < 4; lane = lane + 1)
                grant(lane, REPEAT_SECOND, lane_free[lane], RECEIVED);
            wait_outputs(3000);
            dsp_wait(100);

            check_flags(5, leaf_bit(5, REPEAT_FIRST));
            store_access(5, ACCESS_READ, 4 * burst_leaf(5, REPEAT_FIRST), 128'd0, 16);
            taps_word = access_data;
            store_access(5, ACCESS_READ, 4 * burst_leaf(5, REPEAT_FIRST) + 3, 128'd0, 16);
            state_word = access_data;
            if (state_word[127] !== 1'b1 || taps_word == 128'd0 || !unused_taps_zero(taps_word, 0) || $isunknown(taps_word)) begin
                $display("ERROR lane 5: leaf store words 0 and 3 of leaf %0d after its burst: %h %h",
                         burst_leaf(5, REPEAT_FIRST), taps_word, state_word);
                errors = errors + 1;
            end
            start = timebase_now(300);
            for (lane = 4; lane < LANES; lane = lane + 1)
                grant(lane, REPEAT_SECOND, start + lane, RECEIVED);
            wait_outputs(3000);
            check_flags(0, leaf_bit(0, REPEAT_FIRST));
            check_lane_status(0, SHORT_C, 2, 0, RESULT_GOOD_STORED, burst_leaf(0, REPEAT_SECOND));
            check_lane_status(5, SHORT_C, 2, 0, RESULT_GOOD_STORED, burst_leaf(5, REPEAT_SECOND));
            wait_outputs(2000);
            dsp_wait(100);
            meet_writeback;
        end
    endtask

    // Leaf store accesses of lane 5 that meet its writeback. Each try sends a SINGLE burst of leaf W
    // at d = 64, timed so that a nominal writeback cycle falls PHASE cycles after the top's node takes
    // the ACC_GO frame. The access reaches the store a fixed number of cycles after that, which the
    // bench does not need to know.
    // Word 3 of leaf W holds a marker before each try. A read returns the marker if the store served
    // it before the writeback and the written word if it waited. A write served before the writeback
    // is overwritten by it, and one that waited stands. Byte 8 tells the marker (A5), the write data
    // (5A) and a written word 3 (00) apart, and bit 127 is set only in a written word.
    localparam MEET_LANE = 5;
    localparam MEET_WRITEBACK = 760;
    localparam MEET_PLACE = 0.3;
    localparam MEET_BAND = 0.05;
    localparam MEET_MARKER = 8'hA5;
    localparam MEET_DATA = 8'h5A;

    localparam WORD_WRITTEN = 0;
    localparam WORD_MARKER = 1;
    localparam WORD_DATA = 2;
    localparam WORD_OTHER = 3;

    localparam MET_BEFORE = 0;
    localparam MET_AFTER = 1;
    localparam MET_WRONG = 2;

    // dsp_clk cycles counted by the bench up to a time
    function integer cycle_at(input real at);
        begin
            cycle_at = $rtoi((at - 0.2) / period_ns) + 1;
        end
    endfunction

    // how far a time lies into its dsp_clk cycle, from 0 to 1
    function real cycle_part(input real at);
        begin
            cycle_part = (at - 0.2) / period_ns - $floor((at - 0.2) / period_ns);
        end
    endfunction

    // bytes 8 and 15 of word 3 of leaf W
    function integer word_kind(input [7:0] low, input [7:0] high, input [7:0] other);
        begin
            if (low === 8'h00 && high === 8'h80)
                word_kind = WORD_WRITTEN;
            else if (low === MEET_MARKER && high === 8'h00)
                word_kind = WORD_MARKER;
            else if (low === other && high === 8'h00)
                word_kind = WORD_DATA;
            else
                word_kind = WORD_OTHER;
        end
    endfunction

    task meet_bytes(output [7:0] low, output [7:0] high);
        begin
            ring_add(0, 0, ACC_RDATA + 8, 8'h00);
            ring_add(0, 0, ACC_RDATA + 15, 8'h00);
            ring_expect(2, 0);
            low = ring_value(0);
            high = ring_value(1);
        end
    endtask

    task meet_try(input [1:0] command, input integer phase, output integer outcome);
        integer leaf;
        integer start;
        integer index;
        integer kind;
        integer reference;
        real ring_edge;
        reg [7:0] low;
        reg [7:0] high;
        reg [7:0] read_low;
        reg [7:0] read_high;
        begin
            leaf = burst_leaf(MEET_LANE, SINGLE);
            ring_add(0, 1, ACC_LANE, MEET_LANE);
            ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_WRITE});
            ring_add(0, 1, ACC_ADDR, 4 * leaf + 3);
            for (index = 0; index < 16; index = index + 1)
                ring_add(0, 1, ACC_WDATA + index, (index == 8) ? MEET_MARKER : 8'h00);
            ring_add(0, 1, ACC_GO, 8'h01);
            ring_expect(20, 0);
            access_wait;
            if (command == ACCESS_WRITE)
                ring_add(0, 1, ACC_WDATA + 8, MEET_DATA);
            else
                ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_READ});
            ring_expect(1, 0);

            // a ring edge in the same place of a dsp_clk cycle every time, so that the node's
            // synchronizer hands the request on in the same cycle relative to that edge
            ring_edge = 7.3 + 10.0 * $ceil(($realtime + (MEET_WRITEBACK + 400 - phase) * period_ns - 7.3) / 10.0);
            while (cycle_part(ring_edge + 35.0) < MEET_PLACE || cycle_part(ring_edge + 35.0) >= MEET_PLACE + MEET_BAND)
                ring_edge = ring_edge + 10.0;
            reference = cycle_at(ring_edge + 35.0);
            start = reference + phase - MEET_WRITEBACK;
            grant_at(MEET_LANE, SINGLE, leaf, start + timebase_offset, LATE_WINDOW_END, 0);
            while ($realtime < ring_edge - 10.0)
                @(negedge ring_clk);
            ring_add(0, 1, ACC_GO, 8'h01);
            ring_expect(1, 0);
            access_wait;
            if (command == ACCESS_READ)
                meet_bytes(read_low, read_high);
            wait_outputs(3000);
            while (cycle < start + MEET_WRITEBACK + 40)
                dsp_wait(1);

            // word 3 as the slot left it
            if (command == ACCESS_WRITE) begin
                ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_READ});
                ring_expect(1, 0);
            end
            ring_add(0, 1, ACC_GO, 8'h01);
            ring_expect(1, 0);
            access_wait;
            meet_bytes(low, high);
            kind = word_kind(low, high, MEET_DATA);
            outcome = MET_WRONG;
            if (command == ACCESS_READ) begin
                if (kind == WORD_WRITTEN && word_kind(read_low, read_high, MEET_DATA) == WORD_MARKER)
                    outcome = MET_BEFORE;
                else if (kind == WORD_WRITTEN && read_low === low && read_high === high)
                    outcome = MET_AFTER;
            end else begin
                if (kind == WORD_WRITTEN)
                    outcome = MET_BEFORE;
                else if (kind == WORD_DATA)
                    outcome = MET_AFTER;
            end
            if (outcome == MET_WRONG) begin
                $display("ERROR lane %0d: %s of word 3 of leaf %0d at phase %0d met the writeback and left %h %h (read %h %h)",
                         MEET_LANE, (command == ACCESS_READ) ? "read" : "write", leaf, phase, low, high, read_low, read_high);
                errors = errors + 1;
            end
        end
    endtask

    // The phase at which a read first comes before the writeback is found by halving, and around it
    // a read and a write are tried at every phase. Both must see the writeback on the same side.
    task meet_writeback;
        integer low;
        integer high;
        integer middle;
        integer phase;
        integer read_outcome;
        integer write_outcome;
        integer sides;
        begin
            watchdog_cycles = cycle + 400000;
            low = -40;
            high = 100;
            meet_try(ACCESS_READ, low, read_outcome);
            meet_try(ACCESS_READ, high, write_outcome);
            if (read_outcome != MET_AFTER || write_outcome != MET_BEFORE) begin
                $display("ERROR bench: reads at phases %0d and %0d do not lie on both sides of the writeback", low, high);
                errors = errors + 1;
            end else begin
                while (high - low > 1) begin
                    middle = (low + high) / 2;
                    meet_try(ACCESS_READ, middle, read_outcome);
                    if (read_outcome == MET_BEFORE)
                        high = middle;
                    else
                        low = middle;
                end
                $display("lane %0d: a read at phase %0d comes before the writeback, at %0d after it", MEET_LANE, high, low);
                sides = 0;
                for (phase = high - 6; phase <= high + 14; phase = phase + 1) begin
                    meet_try(ACCESS_READ, phase, read_outcome);
                    meet_try(ACCESS_WRITE, phase, write_outcome);
                    if (read_outcome == MET_BEFORE && write_outcome == MET_AFTER) begin
                        $display("ERROR lane %0d: at phase %0d a read was served before the writeback, but a write stood after it",
                                 MEET_LANE, phase);
                        errors = errors + 1;
                    end else if (read_outcome == MET_AFTER && write_outcome == MET_BEFORE) begin
                        $display("ERROR lane %0d: at phase %0d a read waited for the writeback, but the writeback overwrote a write",
                                 MEET_LANE, phase);
                        errors = errors + 1;
                    end
                    if (read_outcome == MET_BEFORE)
                        sides = sides | 1;
                    if (read_outcome == MET_AFTER)
                        sides = sides | 2;
                end
                if (sides != 3) begin
                    $display("ERROR bench: the stepped accesses did not meet the writeback from both sides");
                    errors = errors + 1;
                end
            end
        end
    endtask

    // back-to-back slots at the minimum gap on every lane
    task test_min_gap;
        integer start;
        integer lane;
        begin
            watchdog_cycles = 12000;
            start_all;
            align(32'h0800_0000);
            start = timebase_now(300);
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                grant(lane, SHORT_C, start + lane, RECEIVED);
                grant(lane, SHORT_D, lane_free[lane], RECEIVED);
                grant(lane, REPEAT_FIRST, lane_free[lane], RECEIVED);
            end
            wait_outputs(5000);
            dsp_wait(100);
            check_flags(3, leaf_bit(3, SHORT_C) | leaf_bit(3, SHORT_D) | leaf_bit(3, REPEAT_FIRST));
            check_lane_status(3, SINGLE, 3, 0, RESULT_GOOD, burst_leaf(3, REPEAT_FIRST));
            wait_outputs(2000);
        end
    endtask

    // one burst on every lane, then idle with the gates closed
    task test_single_burst;
        integer start;
        begin
            watchdog_cycles = 60000;
            start_all;
            align(32'h0900_0000);
            start = timebase_now(300);
            round(SHORT_D, start, -1);
            while (timebase_now(0) < start + 400)
                dsp_wait(1);
            snapshot(0, 1);
            check_gates(8'hFF);
            wait_outputs(3000);
            dsp_wait(600);
            check_flags(7, leaf_bit(7, SHORT_D));
            snapshot(8, 0);
            snapshot(0, 1);
            check_gates(8'h00);
            store_patterns;
            check_lane_status(7, SINGLE, 1, 0, RESULT_GOOD, burst_leaf(7, SHORT_D));
            wait_outputs(2000);
        end
    endtask

    // busy and gate enable of every lane in top status bytes 16 and 17
    task check_gates(input [7:0] expected);
        begin
            if (status_bytes[16] !== expected || status_bytes[17] !== expected) begin
                $display("ERROR top status: lane busy %b and gate enables %b, expected %b", status_bytes[16],
                         status_bytes[17], expected);
                errors = errors + 1;
            end
        end
    endtask

    // Two complementary words written to every leaf store over the ring and read back, at words
    // 0 and 1 of leaf 63, which the run does not grant. The access registers keep their values,
    // so each further lane needs only ACC_LANE and ACC_GO.
    task access_wait;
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
                $display("ERROR leaf store access still busy");
                errors = errors + 1;
            end
        end
    endtask

    task store_patterns;
        integer lane;
        integer index;
        integer word;
        reg [127:0] pattern;
        begin
            for (word = 0; word < 2; word = word + 1) begin
                pattern = word ? ~{4{32'hC3A5_0F69}} : {4{32'hC3A5_0F69}};
                ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_WRITE});
                ring_add(0, 1, ACC_ADDR, 4 * 63 + word);
                for (index = 0; index < 16; index = index + 1)
                    ring_add(0, 1, ACC_WDATA + index, pattern[8*index +: 8]);
                ring_expect(18, 0);
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    ring_add(0, 1, ACC_LANE, lane);
                    ring_add(0, 1, ACC_GO, 8'h01);
                    ring_expect(2, 0);
                    access_wait;
                end
            end
            for (word = 0; word < 2; word = word + 1) begin
                pattern = word ? ~{4{32'hC3A5_0F69}} : {4{32'hC3A5_0F69}};
                ring_add(0, 1, ACC_CMD, {6'd0, ACCESS_READ});
                ring_add(0, 1, ACC_ADDR, 4 * 63 + word);
                ring_expect(2, 0);
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    ring_add(0, 1, ACC_LANE, lane);
                    ring_add(0, 1, ACC_GO, 8'h01);
                    ring_expect(2, 0);
                    access_wait;
                    for (index = 0; index < 16; index = index + 1)
                        ring_add(0, 0, ACC_RDATA + index, 8'h00);
                    ring_expect(16, 0);
                    for (index = 0; index < 16; index = index + 1)
                        access_data[8*index +: 8] = ring_value(index);
                    if (access_data !== pattern) begin
                        $display("ERROR lane %0d: leaf store word %0d reads %h after a ring write of %h", lane,
                                 4 * 63 + word, access_data, pattern);
                        errors = errors + 1;
                    end
                end
            end
        end
    endtask

    // A slot with a burst placed d cycles after its start, d counted to the on-time sample of the
    // first preamble symbol at the lane pins. The slot starts at the lane in the cycle in which the
    // timebase shows its start.
    task grant_at(input integer lane, input integer burst, input integer leaf, input integer start, input integer d,
                  input integer fail);
        integer length;
        begin
            length = burst_length(lane, burst);
            push_word(first_word(2'd0, lane[2:0], leaf[5:0], length[11:0], start), 0);
            push_word(second_word(start), 0);
            play(lane, burst, start - timebase_offset + d - LEAD_SAMPLES - burst_on_time(lane, burst));
            expect_output(lane, burst, leaf, fail);
            lane_free[lane] = start + slot_cycles(length) + GUARD_CYCLES;
        end
    endtask

    // late bursts
    localparam LATE_WINDOW_END = 64;
    localparam LATE_MISS_BEAT = 134;
    localparam LATE_LAST_BEAT = 195;
    localparam LATE_THRESHOLD = 384;

    // the slot ends in the burst's preamble
    function integer late_in_preamble(input integer lane);
        begin
            late_in_preamble = 580 + 16 * lane;
        end
    endfunction

    // the slot ends in the burst's training; its block starts after the last sample of the search
    function integer late_in_training(input integer lane);
        begin
            late_in_training = 140 + 48 * lane;
        end
    endfunction

    integer late_checked [0:1];

    initial begin
        late_checked[0] = 1;
        late_checked[1] = 4;
    end

    // The failure beat of a missed preamble leaves the lane in cycle 134 of the slot. The bench sees
    // it two cycles later, one for the top's output register and one because it reads the ports at
    // the end of the cycle.
    task check_miss_beat(input integer lane, input integer start);
        integer due;
        begin
            due = start - timebase_offset + LATE_MISS_BEAT + 2;
            if (error_beat_at[lane] != due) begin
                $display("ERROR lane %0d: failure beat of the slot at %0d came at cycle %0d, expected %0d (slot cycle %0d)",
                         lane, start, error_beat_at[lane], due, LATE_MISS_BEAT);
                errors = errors + 1;
            end
        end
    endtask

    // Status of lanes 1 and 4, taken while the slot's wake term still clocks them. Bytes 1 and 7
    // to 11 are read, byte 0 is left alone.
    task check_late_status(input integer completed, input integer failed, input integer result, input integer burst);
        integer lane;
        integer index;
        integer number;
        integer tries;
        integer open;
        reg [7:0] value [0:5];
        begin
            for (index = 0; index < 2; index = index + 1)
                ring_add(late_checked[index] + 1, 1, SNAPSHOT, 8'h01);
            ring_expect(2, 0);
            open = 1;
            tries = 0;
            while (open && tries < 4) begin
                for (index = 0; index < 2; index = index + 1)
                    ring_add(late_checked[index] + 1, 0, SNAPSHOT, 8'h00);
                ring_expect(2, 0);
                open = (ring_value(0) !== 8'h03 || ring_value(1) !== 8'h03);
                tries = tries + 1;
            end
            if (open) begin
                $display("ERROR ring: a snapshot of lanes 1 and 4 was not taken in the slot");
                errors = errors + 1;
            end
            for (index = 0; index < 2; index = index + 1) begin
                for (number = 11; number >= 7; number = number - 1)
                    ring_add(late_checked[index] + 1, 0, LANE_STATUS + number, 8'h00);
                ring_add(late_checked[index] + 1, 0, LANE_STATUS + 1, 8'h00);
            end
            ring_expect(12, 0);
            for (index = 0; index < 2; index = index + 1) begin
                lane = late_checked[index];
                for (number = 0; number < 6; number = number + 1)
                    value[number] = ring_value(6 * index + number);
                if ({value[2], value[3]} !== completed[15:0] || {value[0], value[1]} !== failed[15:0]
                    || (value[5][5:0] & 6'b110111) !== result[5:0] || value[4][5:0] !== burst_leaf(lane, burst)) begin
                    $display("ERROR lane %0d status: completed %0d failed %0d result %b leaf %0d", lane,
                             {value[2], value[3]}, {value[0], value[1]}, value[5][5:0], value[4]);
                    $display("ERROR expected completed %0d failed %0d result %b leaf %0d", completed, failed,
                             result[5:0], burst_leaf(lane, burst));
                    errors = errors + 1;
                end
            end
        end
    endtask

    // status of lanes 1 and 4 in the slot, bytes 1 to 3 and 6 to 11
    reg [7:0] late_status [0:31];

    task read_late_status;
        integer index;
        integer number;
        integer tries;
        integer open;
        begin
            for (index = 0; index < 2; index = index + 1)
                ring_add(late_checked[index] + 1, 1, SNAPSHOT, 8'h01);
            ring_expect(2, 0);
            open = 1;
            tries = 0;
            while (open && tries < 4) begin
                for (index = 0; index < 2; index = index + 1)
                    ring_add(late_checked[index] + 1, 0, SNAPSHOT, 8'h00);
                ring_expect(2, 0);
                open = (ring_value(0) !== 8'h03 || ring_value(1) !== 8'h03);
                tries = tries + 1;
            end
            if (open) begin
                $display("ERROR ring: a snapshot of lanes 1 and 4 was not taken in the slot");
                errors = errors + 1;
            end
            for (index = 0; index < 2; index = index + 1)
                for (number = 11; number >= 1; number = number - 1)
                    ring_add(late_checked[index] + 1, 0, LANE_STATUS + number, 8'h00);
            ring_expect(22, 0);
            for (index = 0; index < 2; index = index + 1)
                for (number = 11; number >= 1; number = number - 1)
                    late_status[16 * index + number] = ring_value(11 * index + 11 - number);
        end
    endtask

    function integer late_arrival(input integer lane);
        begin
            late_arrival = 68 + 4 * lane;
        end
    endfunction

    // even lanes send the late burst to leaf S, odd lanes to their leaf of SHORT_C, never written
    function integer late_leaf(input integer lane);
        begin
            late_leaf = (lane % 2 == 0) ? burst_leaf(lane, SINGLE) : burst_leaf(lane, SHORT_C);
        end
    endfunction

    // A burst after the window ends in its failure beat and leaves its leaf's entry and flag as they
    // were. The next burst of the leaf, on time, is seeded from that entry.
    task late_then_on_time;
        integer lane;
        integer index;
        integer word;
        integer start;
        integer best;
        integer timing;
        integer slot;
        integer first;
        integer last;
        reg [7:0] result;
        reg [127:0] entry_before [0:7];
        reg [63:0] flags [0:LANES-1];
        begin
            for (lane = 0; lane < LANES; lane = lane + 1)
                flags[lane] = leaf_bit(lane, SINGLE);
            for (index = 0; index < 2; index = index + 1) begin
                for (word = 0; word < 4; word = word + 1) begin
                    store_access(4 + 2 * index, ACCESS_READ, 4 * burst_leaf(4 + 2 * index, SINGLE) + word, 128'd0, 16);
                    entry_before[4 * index + word] = access_data;
                end
            end

            start = timebase_now(300);
            for (lane = 0; lane < LANES; lane = lane + 1)
                grant_at(lane, SINGLE, late_leaf(lane), start + 3 * lane, late_arrival(lane), 1);
            while (timebase_now(0) < start + 3 * LANES + LATE_LAST_BEAT + 4)
                dsp_wait(1);

            // Late when the best metric reaches the threshold, missed otherwise. A late preamble fails
            // in cycle 135, or in cycle g + 7 for a first guard position g above 128, and the guard ends
            // at position p + 62, with p = timing + 62.
            read_late_status;
            for (index = 0; index < 2; index = index + 1) begin
                lane = late_checked[index];
                best = {late_status[16 * index + 3], late_status[16 * index + 2]};
                timing = late_status[16 * index + 6];
                slot = start + 3 * lane - timebase_offset + 2;
                if (best >= LATE_THRESHOLD) begin
                    result = (lane % 2 == 0) ? 8'b0101_0100 : 8'b0100_0100;
                    first = slot + LATE_MISS_BEAT + 1;
                    last = slot + ((timing + 131 > LATE_MISS_BEAT + 1) ? timing + 131 : LATE_MISS_BEAT + 1);
                end else begin
                    result = (lane % 2 == 0) ? 8'b0001_0100 : 8'b0000_0100;
                    first = slot + LATE_MISS_BEAT;
                    last = first;
                end
                if ((late_status[16 * index + 1] & 8'b0111_0111) !== result || error_beat_at[lane] < first || error_beat_at[lane] > last
                    || {late_status[16 * index + 11], late_status[16 * index + 10]} !== 16'd3
                    || {late_status[16 * index + 9], late_status[16 * index + 8]} !== 16'd2 || late_status[16 * index + 7] !== late_leaf(lane)) begin
                    $display("ERROR lane %0d: burst at d = %0d with best metric %0d and timing %0d: result %b, failure beat at slot cycle %0d, written %0d failed %0d leaf %0d",
                             lane, late_arrival(lane), best, timing, late_status[16 * index + 1], error_beat_at[lane] - slot,
                             {late_status[16 * index + 9], late_status[16 * index + 8]},
                             {late_status[16 * index + 11], late_status[16 * index + 10]}, late_status[16 * index + 7]);
                    $display("ERROR expected result %b (bit 3 not compared), failure beat at slot cycle %0d to %0d, written 2 failed 3 leaf %0d",
                             result, first - slot, last - slot, late_leaf(lane));
                    errors = errors + 1;
                end
            end
            wait_outputs(3000);
            dsp_wait(100);
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (error_beat_at[lane] < start + 3 * lane - timebase_offset + LATE_MISS_BEAT + 2
                    || error_beat_at[lane] > start + 3 * lane - timebase_offset + LATE_LAST_BEAT + 2) begin
                    $display("ERROR lane %0d: no failure beat of the burst at d = %0d in its slot", lane, late_arrival(lane));
                    errors = errors + 1;
                end
                check_flags(lane, flags[lane]);
            end
            for (index = 0; index < 2; index = index + 1) begin
                for (word = 0; word < 4; word = word + 1) begin
                    store_access(4 + 2 * index, ACCESS_READ, 4 * burst_leaf(4 + 2 * index, SINGLE) + word, 128'd0, 16);
                    if (access_data !== entry_before[4 * index + word]) begin
                        $display("ERROR lane %0d: word %0d of leaf %0d is %h after the late burst, was %h", 4 + 2 * index, word,
                                 burst_leaf(4 + 2 * index, SINGLE), access_data, entry_before[4 * index + word]);
                        errors = errors + 1;
                    end
                end
            end

            // on time, the stored leaves from their entries and the others from the default seed
            start = timebase_now(300);
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                grant_at(lane, SINGLE, late_leaf(lane), start + 3 * lane, LATE_WINDOW_END, 0);
                flags[lane] = flags[lane] | (64'd1 << late_leaf(lane));
            end
            wait_outputs(3000);
            check_lane_status(1, SINGLE, 3, 3, RESULT_GOOD, late_leaf(1));
            check_lane_status(4, SINGLE, 3, 3, RESULT_GOOD_STORED, late_leaf(4));
            wait_outputs(2000);
            dsp_wait(100);
            for (index = 0; index < 2; index = index + 1)
                check_flags(late_checked[index], flags[late_checked[index]]);
        end
    endtask

    // Leaf S of every lane is ranged to the window's last sample (d = 64) and sends one payload
    // symbol, so its slot ends one cycle after that symbol has arrived, while the lane still trains.
    // It must be received whole. Two bursts then arrive after the window, one so late that the slot
    // ends in its preamble (to leaf S, whose stored state seeds it) and one in its training (to a
    // leaf that was never written). The search sees only noise, so each must end as a missed
    // preamble in cycle 134 and write nothing. Leaf S is then received again from its stored state.
    task test_late_burst;
        integer lane;
        integer index;
        integer first;
        integer in_preamble;
        integer in_training;
        integer again;
        integer gap;
        begin
            watchdog_cycles = 90000;
            start_all;
            align(32'h0A00_0000);
            first = timebase_now(400);
            in_preamble = first + slot_cycles(1) + GUARD_CYCLES;
            gap = late_in_preamble(LANES - 1) + block_samples(1) + 10;
            in_training = in_preamble + gap;
            gap = late_in_training(LANES - 1) + block_samples(1) + 10;
            again = in_training + gap;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                grant_at(lane, SINGLE, burst_leaf(lane, SINGLE), first + 3 * lane, LATE_WINDOW_END, 0);
                grant_at(lane, SINGLE, burst_leaf(lane, SINGLE), in_preamble + 3 * lane, late_in_preamble(lane), 1);
                grant_at(lane, SINGLE, burst_leaf(lane, MISSED), in_training + 3 * lane, late_in_training(lane), 1);
                grant_at(lane, SINGLE, burst_leaf(lane, SINGLE), again + 3 * lane, LATE_WINDOW_END, 0);
            end

            // missed in the preamble
            while (timebase_now(0) < in_preamble + 3 * LANES + LATE_MISS_BEAT + 4)
                dsp_wait(1);
            for (lane = 0; lane < LANES; lane = lane + 1)
                check_miss_beat(lane, in_preamble + 3 * lane);
            check_late_status(1, 1, RESULT_MISSED_STORED, SINGLE);

            // missed in the training
            while (timebase_now(0) < in_training + 3 * LANES + LATE_MISS_BEAT + 4)
                dsp_wait(1);
            for (lane = 0; lane < LANES; lane = lane + 1)
                check_miss_beat(lane, in_training + 3 * lane);
            check_late_status(1, 2, RESULT_MISSED, MISSED);
            for (index = 0; index < 2; index = index + 1)
                check_flags(late_checked[index], leaf_bit(late_checked[index], SINGLE));

            wait_outputs(3000);
            late_then_on_time;
            store_access(4, ACCESS_CLEAR, 8'h00, 128'd0, 0);
            check_flags(4, 64'd0);
        end
    endtask

    // The threshold of a lane goes from 0x00FF to 0x0100 in two ring writes aimed at a noise
    // slot's start, and back after it. A slot that took a torn 0x0000 would find a preamble in
    // noise and put out symbols in place of its failure beat.
    localparam RACE_SLOTS = 6;

    integer race_lane [0:LANES*RACE_SLOTS-1];
    integer race_start [0:LANES*RACE_SLOTS-1];
    integer race_count;

    task set_threshold_now(input integer lane, input [15:0] threshold);
        begin
            wait_not_pending(lane + 1);
            ring_add(lane + 1, 1, 8'h02, threshold[7:0]);
            ring_add(lane + 1, 1, 8'h03, threshold[15:8]);
            ring_add(lane + 1, 1, COMMIT, 8'h01);
            ring_expect(3, 0);
            wait_not_pending(lane + 1);
        end
    endtask

    task race_slots(input integer base, input integer spacing, input integer slot);
        integer lane;
        integer start;
        begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                start = base + 97 * lane + slot * spacing;
                if ((slot + lane) % 2 == 0) begin
                    grant_noise(lane, 40 + lane, 1, start, FAILED);
                    race_lane[race_count] = lane;
                    race_start[race_count] = start;
                    race_count = race_count + 1;
                end else begin
                    grant(lane, SINGLE, start, RECEIVED);
                end
            end
        end
    endtask

    task test_cfg_race;
        integer lane;
        integer slot;
        integer base;
        integer spacing;
        integer index;
        integer next;
        integer lead;
        integer aim;
        integer raced;
        integer frames;
        integer deferred [0:LANES-1];
        begin
            watchdog_cycles = 16000;
            start_all;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                set_threshold_now(lane, 16'h00FF);
                deferred[lane] = 0;
            end
            align(32'h0B00_0000);
            base = timebase_now(400);
            spacing = slot_cycles(1) + GUARD_CYCLES + 20;
            race_count = 0;
            for (slot = 0; slot < 4; slot = slot + 1)
                race_slots(base, spacing, slot);

            // The low byte lands 0 to 50 cycles before the slot takes its settings, one cycle after
            // its start. The way back to 0x00FF rides with the next lane's rewrite.
            raced = 0;
            index = 0;
            while (index < race_count || slot < RACE_SLOTS) begin
                if (slot < RACE_SLOTS && timebase_now(0) > base + (slot - 4) * spacing + 97 * (LANES - 1) + 100) begin
                    race_slots(base, spacing, slot);
                    slot = slot + 1;
                end
                if (index < race_count) begin
                    next = index;
                    for (frames = index + 1; frames < race_count; frames = frames + 1) begin
                        if (race_start[frames] < race_start[next])
                            next = frames;
                    end
                    lane = race_lane[next];
                    aim = race_start[next];
                    race_lane[next] = race_lane[index];
                    race_start[next] = race_start[index];
                    index = index + 1;
                    random_below(51, lead);
                    aim = aim + 1 - lead - (lane + 5) * 11;
                    if (!deferred[lane] && timebase_now(0) < aim - 12) begin
                        while (timebase_now(0) < aim - 11)
                            dsp_wait(1);
                        ring_add(lane + 1, 1, 8'h02, 8'h00);
                        ring_add(lane + 1, 1, 8'h03, 8'h01);
                        ring_add(lane + 1, 1, COMMIT, 8'h01);
                        frames = 3;
                        for (next = 0; next < LANES; next = next + 1) begin
                            if (deferred[next]) begin
                                ring_add(next + 1, 1, 8'h02, 8'hFF);
                                ring_add(next + 1, 1, 8'h03, 8'h00);
                                ring_add(next + 1, 1, COMMIT, 8'h01);
                                frames = frames + 3;
                                deferred[next] = 0;
                            end
                        end
                        ring_expect(frames, 0);
                        deferred[lane] = 1;
                        raced = raced + 1;
                    end
                end else begin
                    dsp_wait(20);
                end
            end
            $display("threshold rewrites aimed at %0d of %0d noise slot starts", raced, race_count);
            if (raced < 8) begin
                $display("ERROR bench: too few slot starts raced");
                errors = errors + 1;
            end
            wait_outputs(3000);
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h2545_F491 ^ seed;
        if (test == "workload")
            test_workload;
        else if (test == "reset_dsp")
            test_reset_dsp;
        else if (test == "reset_mac")
            test_reset_mac;
        else if (test == "reset_ring")
            test_reset_ring;
        else if (test == "grants")
            test_grants;
        else if (test == "ring")
            test_ring;
        else if (test == "same_leaf")
            test_same_leaf;
        else if (test == "min_gap")
            test_min_gap;
        else if (test == "single_burst")
            test_single_burst;
        else if (test == "late_burst")
            test_late_burst;
        else if (test == "cfg_race")
            test_cfg_race;
        else if (test == "exact")
            test_exact;
        else begin
            $display("ERROR unknown test %s", test);
            errors = errors + 1;
        end
        finish_run;
    end

endmodule
