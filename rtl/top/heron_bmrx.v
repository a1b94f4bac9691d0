module heron_bmrx (
    input  wire         dsp_clk,
    input  wire         mac_clk,
    input  wire         ring_clk,
    input  wire         scan_clk,
    input  wire         dsp_rst_n,
    input  wire         mac_rst_n,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // chains 16 and 17 of the top are stitched after placement
    input  wire [17:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [17:0]  scan_out,
    input  wire [7:0]   smp_valid,
    input  wire [47:0]  smp_xi,
    input  wire [47:0]  smp_xq,
    input  wire [47:0]  smp_yi,
    input  wire [47:0]  smp_yq,
    output wire [7:0]   sym_valid,
    output wire [31:0]  sym_data,
    output wire [47:0]  sym_leaf,
    output wire [7:0]   sym_first,
    output wire [7:0]   sym_last,
    output wire [7:0]   sym_error,
    input  wire [31:0]  gnt_data,
    input  wire         gnt_valid,
    output wire         gnt_ready,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid
);

    // must equal the default EQ_TAPS of bmrx_lane, which the top does not override
    localparam LANE_EQ_TAPS = 3;

    // clocks and resets
    wire         dsp_clk_root;
    wire         mac_clk_root;
    wire         ring_clk_root;
    wire [7:0]   lane_clk;
    wire [7:0]   gate_enable;
    wire [7:0]   lane_dsp_rst_n;
    wire [7:0]   column_rst_n;
    wire [7:0]   lane_ring_rst_n;
    wire         scheduler_rst_n;
    wire         ingress_dsp_rst_n;
    wire         ring_node_dsp_rst_n;
    wire         ingress_mac_rst_n;
    wire         ring_node_ring_rst_n;
    wire         ring_return_rst_n;

    // grant path
    wire [31:0]  grant_word;
    wire         grant_word_valid;
    wire         grant_word_ready;
    wire         grant_flush;
    wire         push;
    wire [2:0]   push_lane;
    wire [5:0]   push_leaf;
    wire [11:0]  push_length;
    wire [31:0]  push_wake;
    wire [31:0]  push_end;
    wire         align;
    wire [31:0]  align_time;
    wire [31:0]  timebase;
    wire [31:0]  cycle;
    wire [31:0]  base_offset;
    wire         aligned;
    wire [255:0] record_end;
    wire [7:0]   record_valid;
    wire [23:0]  queue_level;
    wire [7:0]   drop_flags;
    wire [47:0]  drop_counts;
    wire [7:0]   accepted_count;

    // slot events, at the scheduler and at the lane columns
    wire [7:0]   event_start;
    wire [7:0]   event_end;
    wire [7:0]   event_wake;
    wire [47:0]  event_leaf;
    wire [95:0]  event_length;
    wire [7:0]   slot_start;
    wire [7:0]   slot_end;
    wire [7:0]   slot_wake;
    wire [47:0]  slot_leaf;
    wire [95:0]  slot_length;

    // lane pins
    wire [7:0]   seed_valid;
    wire [15:0]  seed_index;
    wire [1023:0] seed_data;
    wire [7:0]   wb_valid;
    wire [15:0]  wb_index;
    wire [47:0]  wb_leaf;
    wire [1023:0] wb_data;
    wire [7:0]   busy;
    wire [7:0]   cfg_pending;
    wire [7:0]   lane_sym_valid;
    wire [31:0]  lane_sym_data;
    wire [47:0]  lane_sym_leaf;
    wire [7:0]   lane_sym_first;
    wire [7:0]   lane_sym_last;
    wire [7:0]   lane_sym_error;
    wire [71:0]  ring_data;
    wire [8:0]   ring_valid;

    // ring node and leaf store access, settings bits 63 to 2 unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  cfg;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [255:0] status;
    wire         acc_req;
    wire [2:0]   acc_lane;
    wire [1:0]   acc_cmd;
    wire [7:0]   acc_addr;
    wire [127:0] acc_wdata;
    wire         acc_done;
    wire [127:0] acc_rdata;
    wire [4:0]   stage_req;
    wire [4:0]   stage_done;
    wire [639:0] stage_rdata;
    wire [79:0]  stage_lanes;
    wire [7:0]   store_done;
    wire [7:0]   store_valid;
    wire [1023:0] store_rdata;
    wire [15:0]  lane_status;

    top_clock_control u_clock_control (
        .dsp_clk(dsp_clk),
        .mac_clk(mac_clk),
        .ring_clk(ring_clk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .dsp_clk_root(dsp_clk_root),
        .mac_clk_root(mac_clk_root),
        .ring_clk_root(ring_clk_root),
        .rst_n(column_rst_n),
        .wake(slot_wake),
        .busy(busy),
        .cfg_pending(cfg_pending),
        .lane_clk(lane_clk),
        .gate_enable(gate_enable)
    );

    top_reset_ctrl u_reset_control (
        .dsp_clk(dsp_clk_root),
        .mac_clk(mac_clk_root),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(dsp_rst_n),
        .mac_rst_n(mac_rst_n),
        .ring_rst_n(ring_rst_n),
        .lane_dsp_rst_n(lane_dsp_rst_n),
        .column_rst_n(column_rst_n),
        .scheduler_rst_n(scheduler_rst_n),
        .ingress_dsp_rst_n(ingress_dsp_rst_n),
        .ring_node_dsp_rst_n(ring_node_dsp_rst_n),
        .ingress_mac_rst_n(ingress_mac_rst_n),
        .lane_ring_rst_n(lane_ring_rst_n),
        .ring_node_ring_rst_n(ring_node_ring_rst_n),
        .ring_return_rst_n(ring_return_rst_n)
    );

    top_grant_ingress u_grant_ingress (
        .test_mode(test_mode),
        .mac_clk(mac_clk_root),
        .mac_rst_n(ingress_mac_rst_n),
        .gnt_data(gnt_data),
        .gnt_valid(gnt_valid),
        .gnt_ready(gnt_ready),
        .dsp_clk(dsp_clk_root),
        .dsp_rst_n(ingress_dsp_rst_n),
        .word(grant_word),
        .word_valid(grant_word_valid),
        .word_ready(grant_word_ready),
        .flush(grant_flush)
    );

    top_grant_decoder u_grant_decoder (
        .clk(dsp_clk_root),
        .rst_n(scheduler_rst_n),
        .test_mode(test_mode),
        .flush(grant_flush),
        .word(grant_word),
        .word_valid(grant_word_valid),
        .word_ready(grant_word_ready),
        .timebase(timebase),
        .cycle(cycle),
        .base_offset(base_offset),
        .aligned(aligned),
        .record_end(record_end),
        .record_valid(record_valid),
        .queue_level(queue_level),
        .counters_clear(cfg[0]),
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
        .clk(dsp_clk_root),
        .rst_n(scheduler_rst_n),
        .test_mode(test_mode),
        .push(push),
        .push_lane(push_lane),
        .push_leaf(push_leaf),
        .push_length(push_length),
        .push_wake(push_wake),
        .push_end(push_end),
        .align(align),
        .align_time(align_time),
        .keep_open(cfg[1]),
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

    // ring: top node, lanes 0 to 7, output register
    top_ring_node u_ring_node (
        .test_mode(test_mode),
        .ring_clk(ring_clk_root),
        .ring_rst_n(ring_node_ring_rst_n),
        .dsp_clk(dsp_clk_root),
        .dsp_rst_n(ring_node_dsp_rst_n),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_data[7:0]),
        .ring_out_valid(ring_valid[0]),
        .cfg(cfg),
        .status(status),
        .acc_req(acc_req),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(acc_done),
        .acc_rdata(acc_rdata)
    );

    top_ring_return u_ring_return (
        .clk(ring_clk_root),
        .rst_n(ring_return_rst_n),
        .in_data(ring_data[71:64]),
        .in_valid(ring_valid[8]),
        .out_data(ring_out_data),
        .out_valid(ring_out_valid)
    );

    // status bytes
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_level
            assign status[96 + 4 * lane +: 4] = {1'b0, queue_level[3 * lane +: 3]};
        end
    endgenerate

    assign status[7:0] = drop_flags;
    assign status[55:8] = drop_counts;
    assign status[63:56] = accepted_count;
    assign status[95:64] = timebase;
    assign status[143:128] = lane_status;
    assign status[255:144] = 112'd0;

    // leaf store access along the spine, one stage for each pair of columns
    assign stage_req[0] = acc_req;
    assign stage_done[4] = 1'b0;
    assign stage_rdata[639:512] = 128'd0;
    assign stage_lanes[79:64] = 16'd0;
    assign acc_done = stage_done[0];
    assign acc_rdata = stage_rdata[127:0];
    assign lane_status = stage_lanes[15:0];

    assign scan_out[17:16] = 2'b00;

    top_access_stage u_access_stage0 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[0]),
        .req_in(stage_req[0]),
        .req_out(stage_req[1]),
        .done_in(stage_done[1]),
        .rdata_in(stage_rdata[255:128]),
        .lanes_in(stage_lanes[31:16]),
        .done_out(stage_done[0]),
        .rdata_out(stage_rdata[127:0]),
        .lanes_out(stage_lanes[15:0]),
        .local_done(store_done[1:0]),
        .local_valid(store_valid[1:0]),
        .local_rdata(store_rdata[255:0]),
        .local_lanes({gate_enable & 8'h03, busy & 8'h03})
    );

    top_access_stage u_access_stage1 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[2]),
        .req_in(stage_req[1]),
        .req_out(stage_req[2]),
        .done_in(stage_done[2]),
        .rdata_in(stage_rdata[383:256]),
        .lanes_in(stage_lanes[47:32]),
        .done_out(stage_done[1]),
        .rdata_out(stage_rdata[255:128]),
        .lanes_out(stage_lanes[31:16]),
        .local_done(store_done[3:2]),
        .local_valid(store_valid[3:2]),
        .local_rdata(store_rdata[511:256]),
        .local_lanes({gate_enable & 8'h0C, busy & 8'h0C})
    );

    top_access_stage u_access_stage2 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[4]),
        .req_in(stage_req[2]),
        .req_out(stage_req[3]),
        .done_in(stage_done[3]),
        .rdata_in(stage_rdata[511:384]),
        .lanes_in(stage_lanes[63:48]),
        .done_out(stage_done[2]),
        .rdata_out(stage_rdata[383:256]),
        .lanes_out(stage_lanes[47:32]),
        .local_done(store_done[5:4]),
        .local_valid(store_valid[5:4]),
        .local_rdata(store_rdata[767:512]),
        .local_lanes({gate_enable & 8'h30, busy & 8'h30})
    );

    top_access_stage u_access_stage3 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[6]),
        .req_in(stage_req[3]),
        .req_out(stage_req[4]),
        .done_in(stage_done[4]),
        .rdata_in(stage_rdata[639:512]),
        .lanes_in(stage_lanes[79:64]),
        .done_out(stage_done[3]),
        .rdata_out(stage_rdata[511:384]),
        .lanes_out(stage_lanes[63:48]),
        .local_done(store_done[7:6]),
        .local_valid(store_valid[7:6]),
        .local_rdata(store_rdata[1023:768]),
        .local_lanes({gate_enable & 8'hC0, busy & 8'hC0})
    );

    // lane 0
    top_event_pipe u_event_pipe0 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[0]),
        .test_mode(test_mode),
        .start_in(event_start[0]),
        .end_in(event_end[0]),
        .wake_in(event_wake[0]),
        .leaf_in(event_leaf[5:0]),
        .length_in(event_length[11:0]),
        .start_out(slot_start[0]),
        .end_out(slot_end[0]),
        .wake_out(slot_wake[0]),
        .leaf_out(slot_leaf[5:0]),
        .length_out(slot_length[11:0])
    );

    top_leaf_store #(
        .LANE(3'd0),
        .EQ_TAPS(LANE_EQ_TAPS)
    ) u_leaf_store0 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[0]),
        .test_mode(test_mode),
        .slot_start(slot_start[0]),
        .slot_leaf(slot_leaf[5:0]),
        .seed_valid(seed_valid[0]),
        .seed_index(seed_index[1:0]),
        .seed_data(seed_data[127:0]),
        .wb_valid(wb_valid[0]),
        .wb_index(wb_index[1:0]),
        .wb_leaf(wb_leaf[5:0]),
        .wb_data(wb_data[127:0]),
        .acc_req(stage_req[1]),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(store_done[0]),
        .acc_rdata_valid(store_valid[0]),
        .acc_rdata(store_rdata[127:0])
    );

    top_output_regs u_output_regs0 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[0]),
        .lane_valid(lane_sym_valid[0]),
        .lane_data(lane_sym_data[3:0]),
        .lane_leaf(lane_sym_leaf[5:0]),
        .lane_first(lane_sym_first[0]),
        .lane_last(lane_sym_last[0]),
        .lane_error(lane_sym_error[0]),
        .sym_valid(sym_valid[0]),
        .sym_data(sym_data[3:0]),
        .sym_leaf(sym_leaf[5:0]),
        .sym_first(sym_first[0]),
        .sym_last(sym_last[0]),
        .sym_error(sym_error[0])
    );

    bmrx_lane u_lane0 (
        .dsp_clk(lane_clk[0]),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(lane_dsp_rst_n[0]),
        .ring_rst_n(lane_ring_rst_n[0]),
        .smp_valid(smp_valid[0]),
        .smp_xi(smp_xi[5:0]),
        .smp_xq(smp_xq[5:0]),
        .smp_yi(smp_yi[5:0]),
        .smp_yq(smp_yq[5:0]),
        .slot_start(slot_start[0]),
        .slot_leaf(slot_leaf[5:0]),
        .slot_length(slot_length[11:0]),
        .slot_end(slot_end[0]),
        .seed_valid(seed_valid[0]),
        .seed_index(seed_index[1:0]),
        .seed_data(seed_data[127:0]),
        .wb_valid(wb_valid[0]),
        .wb_index(wb_index[1:0]),
        .wb_leaf(wb_leaf[5:0]),
        .wb_data(wb_data[127:0]),
        .busy(busy[0]),
        .cfg_pending(cfg_pending[0]),
        .sym_valid(lane_sym_valid[0]),
        .sym_data(lane_sym_data[3:0]),
        .sym_leaf(lane_sym_leaf[5:0]),
        .sym_first(lane_sym_first[0]),
        .sym_last(lane_sym_last[0]),
        .sym_error(lane_sym_error[0]),
        .ring_in_data(ring_data[7:0]),
        .ring_in_valid(ring_valid[0]),
        .ring_out_data(ring_data[15:8]),
        .ring_out_valid(ring_valid[1]),
        .scan_en(scan_en),
        .scan_in(scan_in[1:0]),
        .scan_out(scan_out[1:0])
    );

    // lane 1
    top_event_pipe u_event_pipe1 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[1]),
        .test_mode(test_mode),
        .start_in(event_start[1]),
        .end_in(event_end[1]),
        .wake_in(event_wake[1]),
        .leaf_in(event_leaf[11:6]),
        .length_in(event_length[23:12]),
        .start_out(slot_start[1]),
        .end_out(slot_end[1]),
        .wake_out(slot_wake[1]),
        .leaf_out(slot_leaf[11:6]),
        .length_out(slot_length[23:12])
    );

    top_leaf_store #(
        .LANE(3'd1),
        .EQ_TAPS(LANE_EQ_TAPS)
    ) u_leaf_store1 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[1]),
        .test_mode(test_mode),
        .slot_start(slot_start[1]),
        .slot_leaf(slot_leaf[11:6]),
        .seed_valid(seed_valid[1]),
        .seed_index(seed_index[3:2]),
        .seed_data(seed_data[255:128]),
        .wb_valid(wb_valid[1]),
        .wb_index(wb_index[3:2]),
        .wb_leaf(wb_leaf[11:6]),
        .wb_data(wb_data[255:128]),
        .acc_req(stage_req[1]),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(store_done[1]),
        .acc_rdata_valid(store_valid[1]),
        .acc_rdata(store_rdata[255:128])
    );

    top_output_regs u_output_regs1 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[1]),
        .lane_valid(lane_sym_valid[1]),
        .lane_data(lane_sym_data[7:4]),
        .lane_leaf(lane_sym_leaf[11:6]),
        .lane_first(lane_sym_first[1]),
        .lane_last(lane_sym_last[1]),
        .lane_error(lane_sym_error[1]),
        .sym_valid(sym_valid[1]),
        .sym_data(sym_data[7:4]),
        .sym_leaf(sym_leaf[11:6]),
        .sym_first(sym_first[1]),
        .sym_last(sym_last[1]),
        .sym_error(sym_error[1])
    );

    bmrx_lane u_lane1 (
        .dsp_clk(lane_clk[1]),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(lane_dsp_rst_n[1]),
        .ring_rst_n(lane_ring_rst_n[1]),
        .smp_valid(smp_valid[1]),
        .smp_xi(smp_xi[11:6]),
        .smp_xq(smp_xq[11:6]),
        .smp_yi(smp_yi[11:6]),
        .smp_yq(smp_yq[11:6]),
        .slot_start(slot_start[1]),
        .slot_leaf(slot_leaf[11:6]),
        .slot_length(slot_length[23:12]),
        .slot_end(slot_end[1]),
        .seed_valid(seed_valid[1]),
        .seed_index(seed_index[3:2]),
        .seed_data(seed_data[255:128]),
        .wb_valid(wb_valid[1]),
        .wb_index(wb_index[3:2]),
        .wb_leaf(wb_leaf[11:6]),
        .wb_data(wb_data[255:128]),
        .busy(busy[1]),
        .cfg_pending(cfg_pending[1]),
        .sym_valid(lane_sym_valid[1]),
        .sym_data(lane_sym_data[7:4]),
        .sym_leaf(lane_sym_leaf[11:6]),
        .sym_first(lane_sym_first[1]),
        .sym_last(lane_sym_last[1]),
        .sym_error(lane_sym_error[1]),
        .ring_in_data(ring_data[15:8]),
        .ring_in_valid(ring_valid[1]),
        .ring_out_data(ring_data[23:16]),
        .ring_out_valid(ring_valid[2]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:2]),
        .scan_out(scan_out[3:2])
    );

    // lane 2
    top_event_pipe u_event_pipe2 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[2]),
        .test_mode(test_mode),
        .start_in(event_start[2]),
        .end_in(event_end[2]),
        .wake_in(event_wake[2]),
        .leaf_in(event_leaf[17:12]),
        .length_in(event_length[35:24]),
        .start_out(slot_start[2]),
        .end_out(slot_end[2]),
        .wake_out(slot_wake[2]),
        .leaf_out(slot_leaf[17:12]),
        .length_out(slot_length[35:24])
    );

    top_leaf_store #(
        .LANE(3'd2),
        .EQ_TAPS(LANE_EQ_TAPS)
    ) u_leaf_store2 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[2]),
        .test_mode(test_mode),
        .slot_start(slot_start[2]),
        .slot_leaf(slot_leaf[17:12]),
        .seed_valid(seed_valid[2]),
        .seed_index(seed_index[5:4]),
        .seed_data(seed_data[383:256]),
        .wb_valid(wb_valid[2]),
        .wb_index(wb_index[5:4]),
        .wb_leaf(wb_leaf[17:12]),
        .wb_data(wb_data[383:256]),
        .acc_req(stage_req[2]),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(store_done[2]),
        .acc_rdata_valid(store_valid[2]),
        .acc_rdata(store_rdata[383:256])
    );

    top_output_regs u_output_regs2 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[2]),
        .lane_valid(lane_sym_valid[2]),
        .lane_data(lane_sym_data[11:8]),
        .lane_leaf(lane_sym_leaf[17:12]),
        .lane_first(lane_sym_first[2]),
        .lane_last(lane_sym_last[2]),
        .lane_error(lane_sym_error[2]),
        .sym_valid(sym_valid[2]),
        .sym_data(sym_data[11:8]),
        .sym_leaf(sym_leaf[17:12]),
        .sym_first(sym_first[2]),
        .sym_last(sym_last[2]),
        .sym_error(sym_error[2])
    );

    bmrx_lane u_lane2 (
        .dsp_clk(lane_clk[2]),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(lane_dsp_rst_n[2]),
        .ring_rst_n(lane_ring_rst_n[2]),
        .smp_valid(smp_valid[2]),
        .smp_xi(smp_xi[17:12]),
        .smp_xq(smp_xq[17:12]),
        .smp_yi(smp_yi[17:12]),
        .smp_yq(smp_yq[17:12]),
        .slot_start(slot_start[2]),
        .slot_leaf(slot_leaf[17:12]),
        .slot_length(slot_length[35:24]),
        .slot_end(slot_end[2]),
        .seed_valid(seed_valid[2]),
        .seed_index(seed_index[5:4]),
        .seed_data(seed_data[383:256]),
        .wb_valid(wb_valid[2]),
        .wb_index(wb_index[5:4]),
        .wb_leaf(wb_leaf[17:12]),
        .wb_data(wb_data[383:256]),
        .busy(busy[2]),
        .cfg_pending(cfg_pending[2]),
        .sym_valid(lane_sym_valid[2]),
        .sym_data(lane_sym_data[11:8]),
        .sym_leaf(lane_sym_leaf[17:12]),
        .sym_first(lane_sym_first[2]),
        .sym_last(lane_sym_last[2]),
        .sym_error(lane_sym_error[2]),
        .ring_in_data(ring_data[23:16]),
        .ring_in_valid(ring_valid[2]),
        .ring_out_data(ring_data[31:24]),
        .ring_out_valid(ring_valid[3]),
        .scan_en(scan_en),
        .scan_in(scan_in[5:4]),
        .scan_out(scan_out[5:4])
    );

    // lane 3
    top_event_pipe u_event_pipe3 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[3]),
        .test_mode(test_mode),
        .start_in(event_start[3]),
        .end_in(event_end[3]),
        .wake_in(event_wake[3]),
        .leaf_in(event_leaf[23:18]),
        .length_in(event_length[47:36]),
        .start_out(slot_start[3]),
        .end_out(slot_end[3]),
        .wake_out(slot_wake[3]),
        .leaf_out(slot_leaf[23:18]),
        .length_out(slot_length[47:36])
    );

    top_leaf_store #(
        .LANE(3'd3),
        .EQ_TAPS(LANE_EQ_TAPS)
    ) u_leaf_store3 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[3]),
        .test_mode(test_mode),
        .slot_start(slot_start[3]),
        .slot_leaf(slot_leaf[23:18]),
        .seed_valid(seed_valid[3]),
        .seed_index(seed_index[7:6]),
        .seed_data(seed_data[511:384]),
        .wb_valid(wb_valid[3]),
        .wb_index(wb_index[7:6]),
        .wb_leaf(wb_leaf[23:18]),
        .wb_data(wb_data[511:384]),
        .acc_req(stage_req[2]),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(store_done[3]),
        .acc_rdata_valid(store_valid[3]),
        .acc_rdata(store_rdata[511:384])
    );

    top_output_regs u_output_regs3 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[3]),
        .lane_valid(lane_sym_valid[3]),
        .lane_data(lane_sym_data[15:12]),
        .lane_leaf(lane_sym_leaf[23:18]),
        .lane_first(lane_sym_first[3]),
        .lane_last(lane_sym_last[3]),
        .lane_error(lane_sym_error[3]),
        .sym_valid(sym_valid[3]),
        .sym_data(sym_data[15:12]),
        .sym_leaf(sym_leaf[23:18]),
        .sym_first(sym_first[3]),
        .sym_last(sym_last[3]),
        .sym_error(sym_error[3])
    );

    bmrx_lane u_lane3 (
        .dsp_clk(lane_clk[3]),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(lane_dsp_rst_n[3]),
        .ring_rst_n(lane_ring_rst_n[3]),
        .smp_valid(smp_valid[3]),
        .smp_xi(smp_xi[23:18]),
        .smp_xq(smp_xq[23:18]),
        .smp_yi(smp_yi[23:18]),
        .smp_yq(smp_yq[23:18]),
        .slot_start(slot_start[3]),
        .slot_leaf(slot_leaf[23:18]),
        .slot_length(slot_length[47:36]),
        .slot_end(slot_end[3]),
        .seed_valid(seed_valid[3]),
        .seed_index(seed_index[7:6]),
        .seed_data(seed_data[511:384]),
        .wb_valid(wb_valid[3]),
        .wb_index(wb_index[7:6]),
        .wb_leaf(wb_leaf[23:18]),
        .wb_data(wb_data[511:384]),
        .busy(busy[3]),
        .cfg_pending(cfg_pending[3]),
        .sym_valid(lane_sym_valid[3]),
        .sym_data(lane_sym_data[15:12]),
        .sym_leaf(lane_sym_leaf[23:18]),
        .sym_first(lane_sym_first[3]),
        .sym_last(lane_sym_last[3]),
        .sym_error(lane_sym_error[3]),
        .ring_in_data(ring_data[31:24]),
        .ring_in_valid(ring_valid[3]),
        .ring_out_data(ring_data[39:32]),
        .ring_out_valid(ring_valid[4]),
        .scan_en(scan_en),
        .scan_in(scan_in[7:6]),
        .scan_out(scan_out[7:6])
    );

    // lane 4
    top_event_pipe u_event_pipe4 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[4]),
        .test_mode(test_mode),
        .start_in(event_start[4]),
        .end_in(event_end[4]),
        .wake_in(event_wake[4]),
        .leaf_in(event_leaf[29:24]),
        .length_in(event_length[59:48]),
        .start_out(slot_start[4]),
        .end_out(slot_end[4]),
        .wake_out(slot_wake[4]),
        .leaf_out(slot_leaf[29:24]),
        .length_out(slot_length[59:48])
    );

    top_leaf_store #(
        .LANE(3'd4),
        .EQ_TAPS(LANE_EQ_TAPS)
    ) u_leaf_store4 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[4]),
        .test_mode(test_mode),
        .slot_start(slot_start[4]),
        .slot_leaf(slot_leaf[29:24]),
        .seed_valid(seed_valid[4]),
        .seed_index(seed_index[9:8]),
        .seed_data(seed_data[639:512]),
        .wb_valid(wb_valid[4]),
        .wb_index(wb_index[9:8]),
        .wb_leaf(wb_leaf[29:24]),
        .wb_data(wb_data[639:512]),
        .acc_req(stage_req[3]),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(store_done[4]),
        .acc_rdata_valid(store_valid[4]),
        .acc_rdata(store_rdata[639:512])
    );

    top_output_regs u_output_regs4 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[4]),
        .lane_valid(lane_sym_valid[4]),
        .lane_data(lane_sym_data[19:16]),
        .lane_leaf(lane_sym_leaf[29:24]),
        .lane_first(lane_sym_first[4]),
        .lane_last(lane_sym_last[4]),
        .lane_error(lane_sym_error[4]),
        .sym_valid(sym_valid[4]),
        .sym_data(sym_data[19:16]),
        .sym_leaf(sym_leaf[29:24]),
        .sym_first(sym_first[4]),
        .sym_last(sym_last[4]),
        .sym_error(sym_error[4])
    );

    bmrx_lane u_lane4 (
        .dsp_clk(lane_clk[4]),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(lane_dsp_rst_n[4]),
        .ring_rst_n(lane_ring_rst_n[4]),
        .smp_valid(smp_valid[4]),
        .smp_xi(smp_xi[29:24]),
        .smp_xq(smp_xq[29:24]),
        .smp_yi(smp_yi[29:24]),
        .smp_yq(smp_yq[29:24]),
        .slot_start(slot_start[4]),
        .slot_leaf(slot_leaf[29:24]),
        .slot_length(slot_length[59:48]),
        .slot_end(slot_end[4]),
        .seed_valid(seed_valid[4]),
        .seed_index(seed_index[9:8]),
        .seed_data(seed_data[639:512]),
        .wb_valid(wb_valid[4]),
        .wb_index(wb_index[9:8]),
        .wb_leaf(wb_leaf[29:24]),
        .wb_data(wb_data[639:512]),
        .busy(busy[4]),
        .cfg_pending(cfg_pending[4]),
        .sym_valid(lane_sym_valid[4]),
        .sym_data(lane_sym_data[19:16]),
        .sym_leaf(lane_sym_leaf[29:24]),
        .sym_first(lane_sym_first[4]),
        .sym_last(lane_sym_last[4]),
        .sym_error(lane_sym_error[4]),
        .ring_in_data(ring_data[39:32]),
        .ring_in_valid(ring_valid[4]),
        .ring_out_data(ring_data[47:40]),
        .ring_out_valid(ring_valid[5]),
        .scan_en(scan_en),
        .scan_in(scan_in[9:8]),
        .scan_out(scan_out[9:8])
    );

    // lane 5
    top_event_pipe u_event_pipe5 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[5]),
        .test_mode(test_mode),
        .start_in(event_start[5]),
        .end_in(event_end[5]),
        .wake_in(event_wake[5]),
        .leaf_in(event_leaf[35:30]),
        .length_in(event_length[71:60]),
        .start_out(slot_start[5]),
        .end_out(slot_end[5]),
        .wake_out(slot_wake[5]),
        .leaf_out(slot_leaf[35:30]),
        .length_out(slot_length[71:60])
    );

    top_leaf_store #(
        .LANE(3'd5),
        .EQ_TAPS(LANE_EQ_TAPS)
    ) u_leaf_store5 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[5]),
        .test_mode(test_mode),
        .slot_start(slot_start[5]),
        .slot_leaf(slot_leaf[35:30]),
        .seed_valid(seed_valid[5]),
        .seed_index(seed_index[11:10]),
        .seed_data(seed_data[767:640]),
        .wb_valid(wb_valid[5]),
        .wb_index(wb_index[11:10]),
        .wb_leaf(wb_leaf[35:30]),
        .wb_data(wb_data[767:640]),
        .acc_req(stage_req[3]),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(store_done[5]),
        .acc_rdata_valid(store_valid[5]),
        .acc_rdata(store_rdata[767:640])
    );

    top_output_regs u_output_regs5 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[5]),
        .lane_valid(lane_sym_valid[5]),
        .lane_data(lane_sym_data[23:20]),
        .lane_leaf(lane_sym_leaf[35:30]),
        .lane_first(lane_sym_first[5]),
        .lane_last(lane_sym_last[5]),
        .lane_error(lane_sym_error[5]),
        .sym_valid(sym_valid[5]),
        .sym_data(sym_data[23:20]),
        .sym_leaf(sym_leaf[35:30]),
        .sym_first(sym_first[5]),
        .sym_last(sym_last[5]),
        .sym_error(sym_error[5])
    );

    bmrx_lane u_lane5 (
        .dsp_clk(lane_clk[5]),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(lane_dsp_rst_n[5]),
        .ring_rst_n(lane_ring_rst_n[5]),
        .smp_valid(smp_valid[5]),
        .smp_xi(smp_xi[35:30]),
        .smp_xq(smp_xq[35:30]),
        .smp_yi(smp_yi[35:30]),
        .smp_yq(smp_yq[35:30]),
        .slot_start(slot_start[5]),
        .slot_leaf(slot_leaf[35:30]),
        .slot_length(slot_length[71:60]),
        .slot_end(slot_end[5]),
        .seed_valid(seed_valid[5]),
        .seed_index(seed_index[11:10]),
        .seed_data(seed_data[767:640]),
        .wb_valid(wb_valid[5]),
        .wb_index(wb_index[11:10]),
        .wb_leaf(wb_leaf[35:30]),
        .wb_data(wb_data[767:640]),
        .busy(busy[5]),
        .cfg_pending(cfg_pending[5]),
        .sym_valid(lane_sym_valid[5]),
        .sym_data(lane_sym_data[23:20]),
        .sym_leaf(lane_sym_leaf[35:30]),
        .sym_first(lane_sym_first[5]),
        .sym_last(lane_sym_last[5]),
        .sym_error(lane_sym_error[5]),
        .ring_in_data(ring_data[47:40]),
        .ring_in_valid(ring_valid[5]),
        .ring_out_data(ring_data[55:48]),
        .ring_out_valid(ring_valid[6]),
        .scan_en(scan_en),
        .scan_in(scan_in[11:10]),
        .scan_out(scan_out[11:10])
    );

    // lane 6
    top_event_pipe u_event_pipe6 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[6]),
        .test_mode(test_mode),
        .start_in(event_start[6]),
        .end_in(event_end[6]),
        .wake_in(event_wake[6]),
        .leaf_in(event_leaf[41:36]),
        .length_in(event_length[83:72]),
        .start_out(slot_start[6]),
        .end_out(slot_end[6]),
        .wake_out(slot_wake[6]),
        .leaf_out(slot_leaf[41:36]),
        .length_out(slot_length[83:72])
    );

    top_leaf_store #(
        .LANE(3'd6),
        .EQ_TAPS(LANE_EQ_TAPS)
    ) u_leaf_store6 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[6]),
        .test_mode(test_mode),
        .slot_start(slot_start[6]),
        .slot_leaf(slot_leaf[41:36]),
        .seed_valid(seed_valid[6]),
        .seed_index(seed_index[13:12]),
        .seed_data(seed_data[895:768]),
        .wb_valid(wb_valid[6]),
        .wb_index(wb_index[13:12]),
        .wb_leaf(wb_leaf[41:36]),
        .wb_data(wb_data[895:768]),
        .acc_req(stage_req[4]),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(store_done[6]),
        .acc_rdata_valid(store_valid[6]),
        .acc_rdata(store_rdata[895:768])
    );

    top_output_regs u_output_regs6 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[6]),
        .lane_valid(lane_sym_valid[6]),
        .lane_data(lane_sym_data[27:24]),
        .lane_leaf(lane_sym_leaf[41:36]),
        .lane_first(lane_sym_first[6]),
        .lane_last(lane_sym_last[6]),
        .lane_error(lane_sym_error[6]),
        .sym_valid(sym_valid[6]),
        .sym_data(sym_data[27:24]),
        .sym_leaf(sym_leaf[41:36]),
        .sym_first(sym_first[6]),
        .sym_last(sym_last[6]),
        .sym_error(sym_error[6])
    );

    bmrx_lane u_lane6 (
        .dsp_clk(lane_clk[6]),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(lane_dsp_rst_n[6]),
        .ring_rst_n(lane_ring_rst_n[6]),
        .smp_valid(smp_valid[6]),
        .smp_xi(smp_xi[41:36]),
        .smp_xq(smp_xq[41:36]),
        .smp_yi(smp_yi[41:36]),
        .smp_yq(smp_yq[41:36]),
        .slot_start(slot_start[6]),
        .slot_leaf(slot_leaf[41:36]),
        .slot_length(slot_length[83:72]),
        .slot_end(slot_end[6]),
        .seed_valid(seed_valid[6]),
        .seed_index(seed_index[13:12]),
        .seed_data(seed_data[895:768]),
        .wb_valid(wb_valid[6]),
        .wb_index(wb_index[13:12]),
        .wb_leaf(wb_leaf[41:36]),
        .wb_data(wb_data[895:768]),
        .busy(busy[6]),
        .cfg_pending(cfg_pending[6]),
        .sym_valid(lane_sym_valid[6]),
        .sym_data(lane_sym_data[27:24]),
        .sym_leaf(lane_sym_leaf[41:36]),
        .sym_first(lane_sym_first[6]),
        .sym_last(lane_sym_last[6]),
        .sym_error(lane_sym_error[6]),
        .ring_in_data(ring_data[55:48]),
        .ring_in_valid(ring_valid[6]),
        .ring_out_data(ring_data[63:56]),
        .ring_out_valid(ring_valid[7]),
        .scan_en(scan_en),
        .scan_in(scan_in[13:12]),
        .scan_out(scan_out[13:12])
    );

    // lane 7
    top_event_pipe u_event_pipe7 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[7]),
        .test_mode(test_mode),
        .start_in(event_start[7]),
        .end_in(event_end[7]),
        .wake_in(event_wake[7]),
        .leaf_in(event_leaf[47:42]),
        .length_in(event_length[95:84]),
        .start_out(slot_start[7]),
        .end_out(slot_end[7]),
        .wake_out(slot_wake[7]),
        .leaf_out(slot_leaf[47:42]),
        .length_out(slot_length[95:84])
    );

    top_leaf_store #(
        .LANE(3'd7),
        .EQ_TAPS(LANE_EQ_TAPS)
    ) u_leaf_store7 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[7]),
        .test_mode(test_mode),
        .slot_start(slot_start[7]),
        .slot_leaf(slot_leaf[47:42]),
        .seed_valid(seed_valid[7]),
        .seed_index(seed_index[15:14]),
        .seed_data(seed_data[1023:896]),
        .wb_valid(wb_valid[7]),
        .wb_index(wb_index[15:14]),
        .wb_leaf(wb_leaf[47:42]),
        .wb_data(wb_data[1023:896]),
        .acc_req(stage_req[4]),
        .acc_lane(acc_lane),
        .acc_cmd(acc_cmd),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(store_done[7]),
        .acc_rdata_valid(store_valid[7]),
        .acc_rdata(store_rdata[1023:896])
    );

    top_output_regs u_output_regs7 (
        .clk(dsp_clk_root),
        .rst_n(column_rst_n[7]),
        .lane_valid(lane_sym_valid[7]),
        .lane_data(lane_sym_data[31:28]),
        .lane_leaf(lane_sym_leaf[47:42]),
        .lane_first(lane_sym_first[7]),
        .lane_last(lane_sym_last[7]),
        .lane_error(lane_sym_error[7]),
        .sym_valid(sym_valid[7]),
        .sym_data(sym_data[31:28]),
        .sym_leaf(sym_leaf[47:42]),
        .sym_first(sym_first[7]),
        .sym_last(sym_last[7]),
        .sym_error(sym_error[7])
    );

    bmrx_lane u_lane7 (
        .dsp_clk(lane_clk[7]),
        .ring_clk(ring_clk_root),
        .dsp_rst_n(lane_dsp_rst_n[7]),
        .ring_rst_n(lane_ring_rst_n[7]),
        .smp_valid(smp_valid[7]),
        .smp_xi(smp_xi[47:42]),
        .smp_xq(smp_xq[47:42]),
        .smp_yi(smp_yi[47:42]),
        .smp_yq(smp_yq[47:42]),
        .slot_start(slot_start[7]),
        .slot_leaf(slot_leaf[47:42]),
        .slot_length(slot_length[95:84]),
        .slot_end(slot_end[7]),
        .seed_valid(seed_valid[7]),
        .seed_index(seed_index[15:14]),
        .seed_data(seed_data[1023:896]),
        .wb_valid(wb_valid[7]),
        .wb_index(wb_index[15:14]),
        .wb_leaf(wb_leaf[47:42]),
        .wb_data(wb_data[1023:896]),
        .busy(busy[7]),
        .cfg_pending(cfg_pending[7]),
        .sym_valid(lane_sym_valid[7]),
        .sym_data(lane_sym_data[31:28]),
        .sym_leaf(lane_sym_leaf[47:42]),
        .sym_first(lane_sym_first[7]),
        .sym_last(lane_sym_last[7]),
        .sym_error(lane_sym_error[7]),
        .ring_in_data(ring_data[63:56]),
        .ring_in_valid(ring_valid[7]),
        .ring_out_data(ring_data[71:64]),
        .ring_out_valid(ring_valid[8]),
        .scan_en(scan_en),
        .scan_in(scan_in[15:14]),
        .scan_out(scan_out[15:14])
    );

endmodule
