module bmrx_lane #(
    parameter EQ_TAPS = 3
) (
    input  wire          dsp_clk,
    input  wire          ring_clk,
    input  wire          dsp_rst_n,
    input  wire          ring_rst_n,
    input  wire          smp_valid,
    input  wire [5:0]    smp_xi,
    input  wire [5:0]    smp_xq,
    input  wire [5:0]    smp_yi,
    input  wire [5:0]    smp_yq,
    input  wire          slot_start,
    input  wire [5:0]    slot_leaf,
    input  wire [11:0]   slot_length,
    input  wire          slot_end,
    input  wire          seed_valid,
    input  wire [1:0]    seed_index,
    input  wire [127:0]  seed_data,
    output wire          wb_valid,
    output wire [1:0]    wb_index,
    output wire [5:0]    wb_leaf,
    output wire [127:0]  wb_data,
    output wire          busy,
    output wire          cfg_pending,
    output wire          sym_valid,
    output wire [3:0]    sym_data,
    output wire [5:0]    sym_leaf,
    output wire          sym_first,
    output wire          sym_last,
    output wire          sym_error,
    input  wire [7:0]    ring_in_data,
    input  wire          ring_in_valid,
    output wire [7:0]    ring_out_data,
    output wire          ring_out_valid,
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]    scan_out
);

    localparam TAP_DEPTH = 36;

    // mu_train 6, mu_track 9, cr_gain 4, threshold 0x0180, frequency refinement and stored state on
    localparam [63:0] CFG_DEFAULTS = 64'h0000_0003_0180_0496;

    // chains are stitched after placement
    assign scan_out = 2'b00;

    wire          rst_n;
    wire          in_valid;
    wire [5:0]    in_xi;
    wire [5:0]    in_xq;
    wire [5:0]    in_yi;
    wire [5:0]    in_yq;
    wire          in_slot_start;
    wire [5:0]    in_slot_leaf;
    wire [11:0]   in_slot_length;
    wire          in_slot_end;
    wire          in_seed_valid;
    wire [1:0]    in_seed_index;
    wire [127:0]  in_seed_data;

    lane_input u_input (
        .clk(dsp_clk),
        .port_rst_n(dsp_rst_n),
        .smp_valid(smp_valid),
        .smp_xi(smp_xi),
        .smp_xq(smp_xq),
        .smp_yi(smp_yi),
        .smp_yq(smp_yq),
        .slot_start(slot_start),
        .slot_leaf(slot_leaf),
        .slot_length(slot_length),
        .slot_end(slot_end),
        .seed_valid(seed_valid),
        .seed_index(seed_index),
        .seed_data(seed_data),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_xi(in_xi),
        .in_xq(in_xq),
        .in_yi(in_yi),
        .in_yq(in_yq),
        .in_slot_start(in_slot_start),
        .in_slot_leaf(in_slot_leaf),
        .in_slot_length(in_slot_length),
        .in_slot_end(in_slot_end),
        .in_seed_valid(in_seed_valid),
        .in_seed_index(in_seed_index),
        .in_seed_data(in_seed_data)
    );

    wire [63:0]  cfg;
    wire [127:0] status;

    lane_ring_node #(
        .CFG_DEFAULTS(CFG_DEFAULTS)
    ) u_ring_node (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .dsp_clk(dsp_clk),
        .dsp_rst_n(rst_n),
        .scan_en(scan_en),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .cfg(cfg),
        .cfg_pending(cfg_pending),
        .status(status)
    );

    wire [3:0]   mu_train;
    wire [3:0]   mu_track;
    wire [3:0]   cr_gain;
    wire [15:0]  threshold;
    wire         refine;
    wire         use_stored;
    wire         stored_valid;
    wire [15:0]  stored_frequency;
    wire [6:0]   stored_timing;
    wire         stored_swap;
    wire [12:0]  x_tap;
    wire [12:0]  y_tap;
    wire         acq_done;
    wire         acq_found;
    wire         acq_late;
    wire [6:0]   acq_timing;
    wire         acq_swap;
    wire         acq_stored_used;
    wire [14:0]  acq_metric;
    wire [13:0]  acq_direct;
    wire [13:0]  acq_cross;
    wire [15:0]  acq_frequency;
    wire         acq_frequency_ready;

    lane_acquisition #(
        .TAP_DEPTH(TAP_DEPTH)
    ) u_acquisition (
        .clk(dsp_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .slot_start(in_slot_start),
        .slot_end(in_slot_end),
        .in_valid(in_valid),
        .in_xi(in_xi),
        .in_xq(in_xq),
        .in_yi(in_yi),
        .in_yq(in_yq),
        .threshold(threshold),
        .refine(refine),
        .use_stored(use_stored),
        .stored_valid(stored_valid),
        .stored_frequency(stored_frequency),
        .stored_timing(stored_timing),
        .stored_swap(stored_swap),
        .x_tap(x_tap),
        .y_tap(y_tap),
        .done(acq_done),
        .found(acq_found),
        .late(acq_late),
        .timing(acq_timing),
        .swap(acq_swap),
        .stored_used(acq_stored_used),
        .metric(acq_metric),
        .metric_direct(acq_direct),
        .metric_cross(acq_cross),
        .frequency(acq_frequency),
        .frequency_ready(acq_frequency_ready)
    );

    wire        tap_valid;
    wire        phase_start;
    wire        tap_phase;
    wire [1:0]  tap_kind;
    wire        tap_first;
    wire        tap_last;
    wire        be_in_valid;
    wire        be_in_phase;
    wire [1:0]  be_in_kind;
    wire        be_in_first;
    wire        be_in_last;
    wire [7:0]  be_in_xi;
    wire [7:0]  be_in_xq;
    wire [7:0]  be_in_yi;
    wire [7:0]  be_in_yq;
    wire        pipe_busy;

    lane_derotator u_derotator (
        .clk(dsp_clk),
        .rst_n(rst_n),
        .x_tap(x_tap),
        .y_tap(y_tap),
        .swap(acq_swap),
        .frequency(acq_frequency),
        .tap_valid(tap_valid),
        .phase_start(phase_start),
        .tap_phase(tap_phase),
        .tap_kind(tap_kind),
        .tap_first(tap_first),
        .tap_last(tap_last),
        .out_valid(be_in_valid),
        .out_phase(be_in_phase),
        .out_kind(be_in_kind),
        .out_first(be_in_first),
        .out_last(be_in_last),
        .out_xi(be_in_xi),
        .out_xq(be_in_xq),
        .out_yi(be_in_yi),
        .out_yq(be_in_yq),
        .pipe_busy(pipe_busy)
    );

    wire         be_out_valid;
    wire [3:0]   be_out_data;
    wire         be_out_first;
    wire         be_out_last;
    wire [127:0] taps_word0;
    wire [127:0] taps_word1;
    wire [127:0] taps_word2;
    wire [15:0]  error_power;

    // word 3 stays in the lane, the back end takes the three tap words
    wire be_seed_valid = in_seed_valid && (in_seed_index != 2'd3);

    lane_backend #(
        .EQ_TAPS(EQ_TAPS)
    ) u_backend (
        .clk(dsp_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(be_in_valid),
        .in_phase(be_in_phase),
        .in_xi(be_in_xi),
        .in_xq(be_in_xq),
        .in_yi(be_in_yi),
        .in_yq(be_in_yq),
        .in_kind(be_in_kind),
        .in_first(be_in_first),
        .in_last(be_in_last),
        .seed_valid(be_seed_valid),
        .seed_index(in_seed_index),
        .seed_data(in_seed_data),
        .cfg_mu_train(mu_train),
        .cfg_mu_track(mu_track),
        .cfg_cr_gain(cr_gain),
        .burst_start(in_slot_start),
        .out_valid(be_out_valid),
        .out_data(be_out_data),
        .out_first(be_out_first),
        .out_last(be_out_last),
        .taps_word0(taps_word0),
        .taps_word1(taps_word1),
        .taps_word2(taps_word2),
        .stat_error_power(error_power)
    );

    wire [5:0]   leaf;
    wire         fail_beat;
    wire         wb_issue;
    wire [1:0]   wb_word;
    wire [127:0] state_word;
    wire         active_next;

    lane_burst_ctrl #(
        .TAP_DEPTH(TAP_DEPTH),
        .CFG_DEFAULTS(CFG_DEFAULTS)
    ) u_burst_ctrl (
        .clk(dsp_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .slot_start(in_slot_start),
        .slot_leaf(in_slot_leaf),
        .slot_length(in_slot_length),
        .slot_end(in_slot_end),
        .seed_valid(in_seed_valid),
        .seed_index(in_seed_index),
        .seed_state({in_seed_data[127], in_seed_data[24], in_seed_data[22:0]}),
        .cfg(cfg),
        .acq_done(acq_done),
        .acq_found(acq_found),
        .acq_late(acq_late),
        .acq_timing(acq_timing),
        .acq_swap(acq_swap),
        .acq_stored_used(acq_stored_used),
        .acq_metric(acq_metric),
        .acq_direct(acq_direct),
        .acq_cross(acq_cross),
        .acq_frequency(acq_frequency),
        .acq_frequency_ready(acq_frequency_ready),
        .pipe_busy(pipe_busy),
        .be_out_valid(be_out_valid),
        .be_out_last(be_out_last),
        .be_error_power(error_power),
        .mu_train(mu_train),
        .mu_track(mu_track),
        .cr_gain(cr_gain),
        .threshold(threshold),
        .refine(refine),
        .use_stored(use_stored),
        .stored_valid(stored_valid),
        .stored_frequency(stored_frequency),
        .stored_timing(stored_timing),
        .stored_swap(stored_swap),
        .tap_valid(tap_valid),
        .phase_start(phase_start),
        .tap_phase(tap_phase),
        .tap_kind(tap_kind),
        .tap_first(tap_first),
        .tap_last(tap_last),
        .leaf(leaf),
        .fail_beat(fail_beat),
        .wb_issue(wb_issue),
        .wb_word(wb_word),
        .state_word(state_word),
        .active_next(active_next),
        .status(status)
    );

    lane_output u_output (
        .clk(dsp_clk),
        .rst_n(rst_n),
        .be_out_valid(be_out_valid),
        .be_out_data(be_out_data),
        .be_out_first(be_out_first),
        .be_out_last(be_out_last),
        .fail_beat(fail_beat),
        .leaf(leaf),
        .wb_issue(wb_issue),
        .wb_word(wb_word),
        .taps_word0(taps_word0),
        .taps_word1(taps_word1),
        .taps_word2(taps_word2),
        .state_word(state_word),
        .active_next(active_next),
        .sym_valid(sym_valid),
        .sym_data(sym_data),
        .sym_leaf(sym_leaf),
        .sym_first(sym_first),
        .sym_last(sym_last),
        .sym_error(sym_error),
        .wb_valid(wb_valid),
        .wb_index(wb_index),
        .wb_leaf(wb_leaf),
        .wb_data(wb_data),
        .busy(busy)
    );

endmodule
