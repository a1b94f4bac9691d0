module top_event_pipe_lane (
    input  wire         dsp_clk,
    input  wire         ring_clk,
    input  wire         column_rst_n,
    input  wire         dsp_rst_n,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         lane_clock_enable,
    input  wire         start_in,
    input  wire         end_in,
    input  wire         wake_in,
    input  wire [5:0]   leaf_in,
    input  wire [11:0]  length_in,
    input  wire         smp_valid,
    input  wire [5:0]   smp_xi,
    input  wire [5:0]   smp_xq,
    input  wire [5:0]   smp_yi,
    input  wire [5:0]   smp_yq,
    input  wire         seed_valid,
    input  wire [1:0]   seed_index,
    input  wire [127:0] seed_data,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire         start_out,
    output wire         end_out,
    output wire         wake_out,
    output wire [5:0]   leaf_out,
    output wire [11:0]  length_out,
    output wire         wb_valid,
    output wire [1:0]   wb_index,
    output wire [5:0]   wb_leaf,
    output wire [127:0] wb_data,
    output wire         busy,
    output wire         cfg_pending,
    output wire         sym_valid,
    output wire [3:0]   sym_data,
    output wire [5:0]   sym_leaf,
    output wire         sym_first,
    output wire         sym_last,
    output wire         sym_error,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid
);

    // one lane behind its event pipe, as at the top: the pipe on the root clock and the lane on a gated copy
    // whose enable is free here, each with its own reset
    wire [5:0]  leaf;
    wire [11:0] length;

    top_event_pipe u_pipe (
        .clk(dsp_clk),
        .rst_n(column_rst_n),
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

    // the leaf store takes leaf and length with the slot start alone
    assign leaf_out = start_out ? leaf : 6'd0;
    assign length_out = start_out ? length : 12'd0;

    wire lane_clk;

    bmrx_clock_gate u_lane_gate (
        .clk(dsp_clk),
        .enable(lane_clock_enable),
        .test_enable(test_mode),
        .gated_clk(lane_clk)
    );

    wire [1:0] scan_out;

    bmrx_lane u_lane (
        .dsp_clk(lane_clk),
        .ring_clk(ring_clk),
        .dsp_rst_n(dsp_rst_n),
        .ring_rst_n(ring_rst_n),
        .smp_valid(smp_valid),
        .smp_xi(smp_xi),
        .smp_xq(smp_xq),
        .smp_yi(smp_yi),
        .smp_yq(smp_yq),
        .slot_start(start_out),
        .slot_leaf(leaf),
        .slot_length(length),
        .slot_end(end_out),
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
        .scan_in(2'b00),
        .scan_out(scan_out)
    );

endmodule
