module top_grant_paced (
    input  wire         clk,
    input  wire         mac_rst_n,
    input  wire         dsp_rst_n,
    input  wire         test_mode,
    input  wire [31:0]  gnt_data,
    input  wire         gnt_valid,
    input  wire [31:0]  timebase,
    input  wire [31:0]  cycle,
    input  wire [31:0]  base_offset,
    input  wire         aligned,
    input  wire [255:0] record_end,
    input  wire [7:0]   record_valid,
    input  wire [23:0]  queue_level,
    input  wire         counters_clear,
    output wire         push,
    output wire [2:0]   push_lane,
    output wire [5:0]   push_leaf,
    output wire [11:0]  push_length,
    output wire [31:0]  push_wake,
    output wire [31:0]  push_end,
    output wire         align,
    output wire [31:0]  align_time,
    output wire [6:0]   drop_flags,
    output wire [39:0]  drop_counts,
    output wire [7:0]   accepted_count
);

    // both sides of the FIFO on one clock, with a word written at most every second cycle: the stated mac_clk of
    // 2.56 ns brings a word at most every 2.7 dsp_clk cycles. The decoder and the FIFO's dsp_clk side take their
    // resets from two registers that load the same synchronized reset, so one input stands for both.
    reg  written;
    wire gnt_ready;
    wire paced_valid = gnt_valid && !written;

    always @(posedge clk) begin
        if (!mac_rst_n)
            written <= 1'b0;
        else
            written <= paced_valid && gnt_ready;
    end

    wire [31:0] word;
    wire        word_valid;
    wire        word_ready;
    wire        flush;

    top_grant_ingress u_grant_ingress (
        .test_mode(test_mode),
        .mac_clk(clk),
        .mac_rst_n(mac_rst_n),
        .gnt_data(gnt_data),
        .gnt_valid(paced_valid),
        .gnt_ready(gnt_ready),
        .dsp_clk(clk),
        .dsp_rst_n(dsp_rst_n),
        .word(word),
        .word_valid(word_valid),
        .word_ready(word_ready),
        .flush(flush)
    );

    // the push fields as the scheduler takes them, with push, and the alignment time with align. The incomplete
    // flag and count are left out, and so is gnt_ready, whose rise after a reset can move by a cycle or two when
    // the read pointer stood elsewhere at the reset.
    wire [2:0]  lane;
    wire [5:0]  leaf;
    wire [11:0] length;
    wire [31:0] wake;
    wire [31:0] slot_end;
    wire [31:0] time_value;
    wire [7:0]  flags;
    wire [47:0] counts;

    top_grant_decoder u_grant_decoder (
        .clk(clk),
        .rst_n(dsp_rst_n),
        .test_mode(test_mode),
        .flush(flush),
        .word(word),
        .word_valid(word_valid),
        .word_ready(word_ready),
        .timebase(timebase),
        .cycle(cycle),
        .base_offset(base_offset),
        .aligned(aligned),
        .record_end(record_end),
        .record_valid(record_valid),
        .queue_level(queue_level),
        .counters_clear(counters_clear),
        .push(push),
        .push_lane(lane),
        .push_leaf(leaf),
        .push_length(length),
        .push_wake(wake),
        .push_end(slot_end),
        .align(align),
        .align_time(time_value),
        .drop_flags(flags),
        .drop_counts(counts),
        .accepted_count(accepted_count)
    );

    assign push_lane = push ? lane : 3'd0;
    assign push_leaf = push ? leaf : 6'd0;
    assign push_length = push ? length : 12'd0;
    assign push_wake = push ? wake : 32'd0;
    assign push_end = push ? slot_end : 32'd0;
    assign align_time = align ? time_value : 32'd0;
    assign drop_flags = {flags[7:6], flags[4:0]};
    assign drop_counts = counts[39:0];

endmodule
