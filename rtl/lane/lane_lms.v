module lane_lms #(
    parameter EQ_TAPS = 5
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         burst_start,
    input  wire [3:0]                   cfg_mu_train,
    input  wire [3:0]                   cfg_mu_track,
    input  wire                         z_valid,
    input  wire                         z_pol,
    input  wire [1:0]                   z_kind,
    input  wire                         z_first,
    input  wire [3:0]                   z_stamp,
    input  wire signed [11:0]           rotated_real,
    input  wire signed [11:0]           rotated_imag,
    input  wire                         decision_real,
    input  wire                         decision_imag,
    input  wire signed [7:0]            stage_cos,
    input  wire signed [7:0]            stage_sin,
    input  wire [(EQ_TAPS+1)*24-1:0]    window,
    input  wire                         seed_valid,
    input  wire [1:0]                   seed_index,
    input  wire [127:0]                 seed_data,
    input  wire [3:0]                   loop_time,
    input  wire                         y_products,
    output wire [EQ_TAPS*64-1:0]        taps,
    output wire [127:0]                 taps_word0,
    output wire [127:0]                 taps_word1,
    output wire [127:0]                 taps_word2,
    output reg                          error_valid,
    output reg                          error_pol,
    output reg  signed [7:0]            error_real,
    output reg  signed [7:0]            error_imag,
    output reg                          reference_real,
    output reg                          reference_imag,
    output wire [15:0]                  stat_error_power
);

localparam [1:0] KIND_TRAINING = 2'd1;
localparam [1:0] KIND_PAYLOAD = 2'd2;
localparam FRACTION = 8;
localparam ACCUMULATOR = 8 + FRACTION;
localparam signed [12:0] REFERENCE = 13'sd48;
localparam signed [ACCUMULATOR:0] HALF = 1 << (FRACTION - 1);

reg  [1:0]         train_y;
reg  [4:0]         error_shift;
reg  signed [7:0]  error_cos;
reg  signed [7:0]  error_sin;
reg  [3:0]         error_stamp;
reg                step_valid;
reg                step_pol;
reg  signed [5:0]  step_real;
reg  signed [5:0]  step_imag;
reg  [3:0]         step_stamp;
reg                power_valid;
reg  [15:0]        power_sample;
reg  [20:0]        power;
wire [4*EQ_TAPS*ACCUMULATOR-1:0] accumulators_real;
wire [4*EQ_TAPS*ACCUMULATOR-1:0] accumulators_imag;

// training symbols, X taken at the X error and Y kept for the next cycle
wire training_step = z_valid && !z_pol && z_kind == KIND_TRAINING;
wire training_x_i;
wire training_x_q;
wire training_y_i;
wire training_y_q;

lane_training_gen u_training (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .restart (z_first),
    .step    (training_step),
    .x_i     (training_x_i),
    .x_q     (training_x_q),
    .y_i     (training_y_i),
    .y_q     (training_y_q)
);

always @(posedge clk) begin
    if (training_step) begin
        train_y <= {training_y_i, training_y_q};
    end
end

// error against the training symbol or the decision
wire [1:0] training = z_pol ? train_y : {training_x_i, training_x_q};
wire is_training = z_kind == KIND_TRAINING;
wire target_real_negative = is_training ? training[1] : decision_real;
wire target_imag_negative = is_training ? training[0] : decision_imag;

wire signed [12:0] target_real = target_real_negative ? -REFERENCE : REFERENCE;
wire signed [12:0] target_imag = target_imag_negative ? -REFERENCE : REFERENCE;
wire signed [12:0] difference_real = target_real - rotated_real;
wire signed [12:0] difference_imag = target_imag - rotated_imag;

wire signed [7:0] limited_real = (difference_real > 13'sd127) ? 8'sd127 : (difference_real < -13'sd128) ? -8'sd128 : difference_real[7:0];
wire signed [7:0] limited_imag = (difference_imag > 13'sd127) ? 8'sd127 : (difference_imag < -13'sd128) ? -8'sd128 : difference_imag[7:0];

always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        error_valid <= 1'b0;
    end else begin
        error_valid <= z_valid && (z_kind == KIND_TRAINING || z_kind == KIND_PAYLOAD);
    end
    error_pol <= z_pol;
    error_shift <= {1'b0, is_training ? cfg_mu_train : cfg_mu_track} + 5'd1;
    error_real <= limited_real;
    error_imag <= limited_imag;
    reference_real <= target_real_negative;
    reference_imag <= target_imag_negative;
    error_cos <= stage_cos;
    error_sin <= stage_sin;
    error_stamp <= z_stamp;
end

// error rotated back by the carrier phase, step size as a rounded right shift
wire signed [16:0] back_real = error_real * error_cos - error_imag * error_sin;
wire signed [16:0] back_imag = error_imag * error_cos + error_real * error_sin;
wire [17:0]        rounding = {17'd0, 1'b1} << error_shift >> 1;
wire signed [17:0] stepped_real = ($signed({back_real[16], back_real}) + $signed(rounding)) >>> error_shift;
wire signed [17:0] stepped_imag = ($signed({back_imag[16], back_imag}) + $signed(rounding)) >>> error_shift;

wire signed [5:0] step_next_real = (stepped_real > 18'sd31) ? 6'sd31 : (stepped_real < -18'sd32) ? -6'sd32 : stepped_real[5:0];
wire signed [5:0] step_next_imag = (stepped_imag > 18'sd31) ? 6'sd31 : (stepped_imag < -18'sd32) ? -6'sd32 : stepped_imag[5:0];

always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        step_valid <= 1'b0;
    end else begin
        step_valid <= error_valid;
    end
    step_pol <= error_pol;
    step_real <= step_next_real;
    step_imag <= step_next_imag;
    step_stamp <= error_stamp;
end

// error power
always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        power_valid <= 1'b0;
    end else begin
        power_valid <= error_valid;
    end
    power_sample <= error_real * error_real + error_imag * error_imag;
end

wire power_enable = power_valid || burst_start || !rst_n;
wire power_clk;

bmrx_clock_gate_lvt u_power_gate (
    .clk         (clk),
    .enable      (power_enable),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
);

always @(posedge power_clk) begin
    if (!rst_n || burst_start) begin
        power <= 21'd0;
    end else begin
        power <= power + {5'd0, power_sample} - {5'd0, power[20:5]};
    end
end

assign stat_error_power = power[20:5];

// tap banks, one for the taps into each output that a seed word loads; X taps sit in words 0 and 1 and Y taps
// in words 1 and 2 for every EQ_TAPS from 3 to 6
wire x_step = step_valid && !step_pol;
wire y_step = step_valid && step_pol;
wire [1:0] x_bank_enable = {seed_valid && seed_index == 2'd1, seed_valid && seed_index == 2'd0} | {2{x_step || !rst_n}};
wire [1:0] y_bank_enable = {seed_valid && seed_index == 2'd2, seed_valid && seed_index == 2'd1} | {2{y_step || !rst_n}};
wire [1:0] x_bank_clk;
wire [1:0] y_bank_clk;

bmrx_clock_gate_lvt u_x_word0_gate (
    .clk         (clk),
    .enable      (x_bank_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (x_bank_clk[0])
);

bmrx_clock_gate_lvt u_x_word1_gate (
    .clk         (clk),
    .enable      (x_bank_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (x_bank_clk[1])
);

bmrx_clock_gate_lvt u_y_word1_gate (
    .clk         (clk),
    .enable      (y_bank_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (y_bank_clk[0])
);

bmrx_clock_gate_lvt u_y_word2_gate (
    .clk         (clk),
    .enable      (y_bank_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (y_bank_clk[1])
);

// gradient products and tap accumulate in one cycle
genvar k;
genvar p;
generate
    for (k = 0; k < EQ_TAPS; k = k + 1) begin : tap
        wire [23:0] samples = step_pol ? window[(k + 1) * 24 +: 24] : window[k * 24 +: 24];

        for (p = 0; p < 2; p = p + 1) begin : input_pol
            localparam X_SLOT = 6 * p + k;
            localparam Y_SLOT = 6 * (p + 2) + k;
            localparam X_WORD = X_SLOT / 8;
            localparam Y_WORD = Y_SLOT / 8;
            localparam X_FIELD = X_SLOT % 8;
            localparam Y_FIELD = Y_SLOT % 8;

            // six sample bits with a half step below them
            wire [11:0]       pair = samples[(1 - p) * 12 +: 12];
            wire signed [6:0] sample_real = {pair[11:6], 1'b1};
            wire signed [6:0] sample_imag = {pair[5:0], 1'b1};

            // taps into output X (hxx, hxy) and into output Y (hyx, hyy)
            reg  signed [ACCUMULATOR-1:0] x_tap_real;
            reg  signed [ACCUMULATOR-1:0] x_tap_imag;
            reg  signed [ACCUMULATOR-1:0] y_tap_real;
            reg  signed [ACCUMULATOR-1:0] y_tap_imag;

            wire signed [ACCUMULATOR-1:0] current_real = step_pol ? y_tap_real : x_tap_real;
            wire signed [ACCUMULATOR-1:0] current_imag = step_pol ? y_tap_imag : x_tap_imag;
            wire signed [ACCUMULATOR:0]   sum_real = current_real + step_real * sample_real + step_imag * sample_imag;
            wire signed [ACCUMULATOR:0]   sum_imag = current_imag + step_imag * sample_real - step_real * sample_imag;
            wire signed [ACCUMULATOR-1:0] limited_sum_real = (sum_real[ACCUMULATOR] != sum_real[ACCUMULATOR-1]) ? {sum_real[ACCUMULATOR], {(ACCUMULATOR-1){~sum_real[ACCUMULATOR]}}} : sum_real[ACCUMULATOR-1:0];
            wire signed [ACCUMULATOR-1:0] limited_sum_imag = (sum_imag[ACCUMULATOR] != sum_imag[ACCUMULATOR-1]) ? {sum_imag[ACCUMULATOR], {(ACCUMULATOR-1){~sum_imag[ACCUMULATOR]}}} : sum_imag[ACCUMULATOR-1:0];

            wire [15:0] x_seed = seed_data[X_FIELD * 16 +: 16];
            wire [15:0] y_seed = seed_data[Y_FIELD * 16 +: 16];

            // a seed word loads the 8-bit tap into the top of its accumulator; the taps have no reset, and
            // what they take while the gate is held open in reset is replaced by the next seed
            always @(posedge x_bank_clk[X_WORD]) begin
                if (seed_valid && seed_index == X_WORD[1:0]) begin
                    x_tap_real <= {x_seed[7:0], {FRACTION{1'b0}}};
                    x_tap_imag <= {x_seed[15:8], {FRACTION{1'b0}}};
                end else begin
                    x_tap_real <= limited_sum_real;
                    x_tap_imag <= limited_sum_imag;
                end
            end

            always @(posedge y_bank_clk[Y_WORD - 1]) begin
                if (seed_valid && seed_index == Y_WORD[1:0]) begin
                    y_tap_real <= {y_seed[7:0], {FRACTION{1'b0}}};
                    y_tap_imag <= {y_seed[15:8], {FRACTION{1'b0}}};
                end else begin
                    y_tap_real <= limited_sum_real;
                    y_tap_imag <= limited_sum_imag;
                end
            end

            assign accumulators_real[(p * EQ_TAPS + k) * ACCUMULATOR +: ACCUMULATOR] = x_tap_real;
            assign accumulators_imag[(p * EQ_TAPS + k) * ACCUMULATOR +: ACCUMULATOR] = x_tap_imag;
            assign accumulators_real[((p + 2) * EQ_TAPS + k) * ACCUMULATOR +: ACCUMULATOR] = y_tap_real;
            assign accumulators_imag[((p + 2) * EQ_TAPS + k) * ACCUMULATOR +: ACCUMULATOR] = y_tap_imag;
        end
    end
endgenerate

// taps to the equalizer, truncated
genvar u;
generate
    for (u = 0; u < 4 * EQ_TAPS; u = u + 1) begin : tap_out
        assign taps[u * 16 +: 16] = {accumulators_imag[u * ACCUMULATOR + FRACTION +: 8], accumulators_real[u * ACCUMULATOR + FRACTION +: 8]};
    end
endgenerate

// writeback words, taps rounded to 8 bits
genvar t;
wire [3*128-1:0] words;

generate
    for (t = 0; t < 24; t = t + 1) begin : slot
        if (t % 6 < EQ_TAPS) begin : used
            localparam INDEX = (t / 6) * EQ_TAPS + t % 6;
            wire signed [ACCUMULATOR-1:0] value_real = accumulators_real[INDEX * ACCUMULATOR +: ACCUMULATOR];
            wire signed [ACCUMULATOR-1:0] value_imag = accumulators_imag[INDEX * ACCUMULATOR +: ACCUMULATOR];
            // the bits below the rounded tap are dropped on purpose
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [ACCUMULATOR:0] rounded_real = value_real + HALF;
            wire signed [ACCUMULATOR:0] rounded_imag = value_imag + HALF;
            /* verilator lint_on UNUSEDSIGNAL */
            wire signed [8:0] top_real = rounded_real[ACCUMULATOR:FRACTION];
            wire signed [8:0] top_imag = rounded_imag[ACCUMULATOR:FRACTION];
            wire [7:0] byte_real = (top_real > 9'sd127) ? 8'd127 : top_real[7:0];
            wire [7:0] byte_imag = (top_imag > 9'sd127) ? 8'd127 : top_imag[7:0];
            assign words[t * 16 +: 16] = {byte_imag, byte_real};
        end else begin : unused
            assign words[t * 16 +: 16] = 16'd0;
        end
    end
endgenerate

assign taps_word0 = words[127:0];
assign taps_word1 = words[255:128];
assign taps_word2 = words[383:256];

// LMS loop, from the older sample of a symbol to the first Y products that use its update
reg        loop_pending;
reg  [3:0] loop_stamp;

always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        loop_pending <= 1'b0;
    end else if (step_valid && step_pol) begin
        loop_pending <= 1'b1;
    end else if (y_products) begin
        loop_pending <= 1'b0;
    end
    if (step_valid && step_pol) begin
        loop_stamp <= step_stamp;
    end
end

wire [3:0] loop_latency = loop_time - loop_stamp;

always @(posedge clk) begin
    if (rst_n && loop_pending && y_products) begin
        assert (loop_latency <= 4'd10);
    end
end

// every load of a gated bank finds its gate open
always @(posedge clk) begin
    if (!rst_n || (seed_valid && seed_index == 2'd0) || x_step) begin
        assert (x_bank_enable[0]);
    end
    if (!rst_n || (seed_valid && seed_index == 2'd1) || x_step) begin
        assert (x_bank_enable[1]);
    end
    if (!rst_n || (seed_valid && seed_index == 2'd1) || y_step) begin
        assert (y_bank_enable[0]);
    end
    if (!rst_n || (seed_valid && seed_index == 2'd2) || y_step) begin
        assert (y_bank_enable[1]);
    end
    if (!rst_n || burst_start || power_valid) begin
        assert (power_enable);
    end
end

endmodule
