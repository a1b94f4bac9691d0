module top_grant_schedule (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         flush,
    input  wire [31:0]  word,
    input  wire         word_valid,
    output wire         word_ready,
    input  wire         counters_clear,
    input  wire         keep_open,
    output wire         push,
    output wire         align,
    output wire [7:0]   drop_flags,
    output wire [47:0]  drop_counts,
    output wire [7:0]   accepted_count,
    output wire [31:0]  timebase,
    output wire [23:0]  queue_level,
    output wire [7:0]   event_start,
    output wire [7:0]   event_end,
    output wire [7:0]   event_wake,
    output wire [47:0]  event_leaf,
    output wire [95:0]  event_length
);

    // the grant decoder and the scheduler as the top joins them, with what only they read kept inside
    wire [2:0]  push_lane;
    wire [5:0]  push_leaf;
    wire [11:0] push_length;
    wire [31:0] push_wake;
    wire [31:0] push_end;
    wire [31:0] align_time;
    wire [31:0] cycle;
    wire [31:0] base_offset;
    wire        aligned;
    wire [255:0] record_end;
    wire [7:0]  record_valid;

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
        .push_lane(push_lane),
        .push_leaf(push_leaf),
        .push_length(push_length),
        .push_wake(push_wake),
        .push_end(push_end),
        .align(align),
        .align_time(align_time),
        .drop_flags(drop_flags),
        .drop_counts(drop_counts),
        .accepted_count(accepted_count)
    );

    top_scheduler u_scheduler (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .push(push),
        .push_lane(push_lane),
        .push_leaf(push_leaf),
        .push_length(push_length),
        .push_wake(push_wake),
        .push_end(push_end),
        .align(align),
        .align_time(align_time),
        .keep_open(keep_open),
        .timebase(timebase),
        .cycle(cycle),
        .base_offset(base_offset),
        .aligned(aligned),
        .record_end(record_end),
        .record_valid(record_valid),
        .queue_level(queue_level),
        .event_start(event_start),
        .event_end(event_end),
        .event_wake(event_wake),
        .event_leaf(event_leaf),
        .event_length(event_length)
    );

endmodule
