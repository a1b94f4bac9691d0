module bmrx_lane_top_slots (
    input  wire dsp_clk,
    input  wire ring_clk,
    input  wire dsp_rst_n,
    input  wire ring_rst_n,
    input  wire smp_valid,
    input  wire [5:0] smp_xi,
    input  wire [5:0] smp_xq,
    input  wire [5:0] smp_yi,
    input  wire [5:0] smp_yq,
    input  wire slot_start,
    input  wire [5:0] slot_leaf,
    input  wire [11:0] slot_length,
    input  wire slot_end,
    input  wire seed_valid,
    input  wire [1:0] seed_index,
    input  wire [127:0] seed_data,
    output wire wb_valid,
    output wire [1:0] wb_index,
    output wire [5:0] wb_leaf,
    output wire [127:0] wb_data,
    output wire busy,
    output wire cfg_pending,
    output wire sym_valid,
    output wire [3:0] sym_data,
    output wire [5:0] sym_leaf,
    output wire sym_first,
    output wire sym_last,
    output wire sym_error,
    input  wire [7:0] ring_in_data,
    input  wire ring_in_valid,
    output wire [7:0] ring_out_data,
    output wire ring_out_valid,
    input  wire scan_en,
    input  wire [1:0] scan_in,
    output wire [1:0] scan_out
);

    // slots as the top's scheduler places them: slot_end no earlier than 705 cycles after slot_start (L of 1 or
    // more), and the next slot_start only with the lane idle and the 64-cycle guard after the earliest slot_end
    reg  [9:0] since;
    wire       start = slot_start && !busy && (since >= 10'd769);
    wire       stop = slot_end && (since >= 10'd705);

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            since <= 10'h3ff;
        else if (start)
            since <= 10'd1;
        else if (since != 10'h3ff)
            since <= since + 10'd1;
    end

    bmrx_lane dut (
        .dsp_clk(dsp_clk),
        .ring_clk(ring_clk),
        .dsp_rst_n(dsp_rst_n),
        .ring_rst_n(ring_rst_n),
        .smp_valid(smp_valid),
        .smp_xi(smp_xi),
        .smp_xq(smp_xq),
        .smp_yi(smp_yi),
        .smp_yq(smp_yq),
        .slot_start(start),
        .slot_leaf(slot_leaf),
        .slot_length(slot_length),
        .slot_end(stop),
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

endmodule
