module top_grant_decoder_taken (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         flush,
    input  wire [31:0]  word,
    input  wire         word_valid,
    output wire         word_ready,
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
    output wire [7:0]   drop_flags,
    output wire [47:0]  drop_counts,
    output wire [7:0]   accepted_count
);

    // the push fields as the scheduler takes them, with push, and the alignment time with align
    wire [2:0]  lane;
    wire [5:0]  leaf;
    wire [11:0] length;
    wire [31:0] wake;
    wire [31:0] slot_end;
    wire [31:0] time_value;

    top_grant_decoder u_grant_decoder (
        .clk(clk),
        .rst_n(rst_n),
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
        .drop_flags(drop_flags),
        .drop_counts(drop_counts),
        .accepted_count(accepted_count)
    );

    assign push_lane = push ? lane : 3'd0;
    assign push_leaf = push ? leaf : 6'd0;
    assign push_length = push ? length : 12'd0;
    assign push_wake = push ? wake : 32'd0;
    assign push_end = push ? slot_end : 32'd0;
    assign align_time = align ? time_value : 32'd0;

endmodule
