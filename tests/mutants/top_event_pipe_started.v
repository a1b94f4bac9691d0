module top_event_pipe_started (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        start_in,
    input  wire        end_in,
    input  wire        wake_in,
    input  wire [5:0]  leaf_in,
    input  wire [11:0] length_in,
    output wire        start_out,
    output wire        end_out,
    output wire        wake_out,
    output wire [5:0]  leaf_out,
    output wire [11:0] length_out
);

    // leaf and length as the leaf store and the lane take them, with the slot start
    wire [5:0]  leaf;
    wire [11:0] length;

    top_event_pipe u_pipe (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .start_in(start_in),
        .end_in(end_in),
        .wake_in(wake_in),
        .leaf_in(leaf_in),
        .length_in(length_in),
        .start_out(start_out),
        .end_out(end_out),
        .wake_out(wake_out),
        .leaf_out(leaf),
        .length_out(length)
    );

    assign leaf_out = start_out ? leaf : 6'd0;
    assign length_out = start_out ? length : 12'd0;

endmodule
