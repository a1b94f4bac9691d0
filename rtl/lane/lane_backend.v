module lane_backend #(
    parameter EQ_TAPS = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire         in_phase,
    input  wire [7:0]   in_xi,
    input  wire [7:0]   in_xq,
    input  wire [7:0]   in_yi,
    input  wire [7:0]   in_yq,
    input  wire [1:0]   in_kind,
    input  wire         in_first,
    input  wire         in_last,
    input  wire         seed_valid,
    input  wire [1:0]   seed_index,
    input  wire [127:0] seed_data,
    input  wire [3:0]   cfg_mu_train,
    input  wire [3:0]   cfg_mu_track,
    input  wire [3:0]   cfg_cr_gain,
    input  wire         burst_start,
    output wire         out_valid,
    output wire [3:0]   out_data,
    output wire         out_first,
    output wire         out_last,
    output wire [127:0] taps_word0,
    output wire [127:0] taps_word1,
    output wire [127:0] taps_word2,
    output wire [15:0]  stat_error_power
);

wire [EQ_TAPS*64-1:0]     taps;
wire [(EQ_TAPS+1)*24-1:0] window;
wire                      z_valid;
wire                      z_pol;
wire [1:0]                z_kind;
wire                      z_first;
wire                      z_last;
wire [3:0]                z_stamp;
wire                      y_products;
wire signed [8:0]         z_real;
wire signed [8:0]         z_imag;
wire signed [7:0]         stage_cos;
wire signed [7:0]         stage_sin;
wire signed [11:0]        rotated_real;
wire signed [11:0]        rotated_imag;
wire                      decision_real;
wire                      decision_imag;
wire                      error_valid;
wire                      error_pol;
wire signed [7:0]         error_real;
wire signed [7:0]         error_imag;
wire                      reference_real;
wire                      reference_imag;

// cycle count for the loop latency check
reg  [3:0] loop_time;

always @(posedge clk) begin
    if (!rst_n) begin
        loop_time <= 4'd0;
    end else begin
        loop_time <= loop_time + 4'd1;
    end
end

lane_equalizer #(
    .EQ_TAPS (EQ_TAPS)
) u_equalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .burst_start (burst_start),
    .in_valid    (in_valid),
    .in_phase    (in_phase),
    .in_xi       (in_xi),
    .in_xq       (in_xq),
    .in_yi       (in_yi),
    .in_yq       (in_yq),
    .in_kind     (in_kind),
    .in_first    (in_first),
    .in_last     (in_last),
    .taps        (taps),
    .loop_time   (loop_time),
    .z_valid     (z_valid),
    .z_pol       (z_pol),
    .z_kind      (z_kind),
    .z_first     (z_first),
    .z_last      (z_last),
    .z_stamp     (z_stamp),
    .z_real      (z_real),
    .z_imag      (z_imag),
    .window      (window),
    .y_products  (y_products)
);

lane_carrier u_carrier (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .burst_start    (burst_start),
    .cfg_cr_gain    (cfg_cr_gain),
    .z_pol          (z_pol),
    .z_real         (z_real),
    .z_imag         (z_imag),
    .error_valid    (error_valid),
    .error_pol      (error_pol),
    .error_real     (error_real),
    .error_imag     (error_imag),
    .reference_real (reference_real),
    .reference_imag (reference_imag),
    .stage_cos      (stage_cos),
    .stage_sin      (stage_sin),
    .rotated_real   (rotated_real),
    .rotated_imag   (rotated_imag)
);

lane_slicer u_slicer (
    .clk               (clk),
    .rst_n             (rst_n),
    .burst_start       (burst_start),
    .z_valid           (z_valid),
    .z_pol             (z_pol),
    .z_kind            (z_kind),
    .z_first           (z_first),
    .z_last            (z_last),
    .rotated_real_sign (rotated_real[11]),
    .rotated_imag_sign (rotated_imag[11]),
    .decision_real     (decision_real),
    .decision_imag     (decision_imag),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_first         (out_first),
    .out_last          (out_last)
);

lane_lms #(
    .EQ_TAPS (EQ_TAPS)
) u_lms (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .burst_start      (burst_start),
    .cfg_mu_train     (cfg_mu_train),
    .cfg_mu_track     (cfg_mu_track),
    .z_valid          (z_valid),
    .z_pol            (z_pol),
    .z_kind           (z_kind),
    .z_first          (z_first),
    .z_stamp          (z_stamp),
    .rotated_real     (rotated_real),
    .rotated_imag     (rotated_imag),
    .decision_real    (decision_real),
    .decision_imag    (decision_imag),
    .stage_cos        (stage_cos),
    .stage_sin        (stage_sin),
    .window           (window),
    .seed_valid       (seed_valid),
    .seed_index       (seed_index),
    .seed_data        (seed_data),
    .loop_time        (loop_time),
    .y_products       (y_products),
    .taps             (taps),
    .taps_word0       (taps_word0),
    .taps_word1       (taps_word1),
    .taps_word2       (taps_word2),
    .error_valid      (error_valid),
    .error_pol        (error_pol),
    .error_real       (error_real),
    .error_imag       (error_imag),
    .reference_real   (reference_real),
    .reference_imag   (reference_imag),
    .stat_error_power (stat_error_power)
);

// training and payload samples must come in consecutive cycles, and 8 more
// after the last one, because the Y products and the gradient window expect
// the delay line to move in every cycle
reg  [3:0] stream_hold;

always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        stream_hold <= 4'd0;
    end else if (in_valid && in_kind != 2'd0) begin
        stream_hold <= 4'd8;
    end else if (stream_hold != 4'd0) begin
        stream_hold <= stream_hold - 4'd1;
    end
end

always @(posedge clk) begin
    if (rst_n && stream_hold != 4'd0) begin
        assert (in_valid);
    end
end

endmodule
