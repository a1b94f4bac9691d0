module lane_carrier (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               burst_start,
    input  wire [3:0]         cfg_cr_gain,
    input  wire               z_pol,
    input  wire signed [8:0]  z_real,
    input  wire signed [8:0]  z_imag,
    input  wire               error_valid,
    input  wire               error_pol,
    input  wire signed [7:0]  error_real,
    input  wire signed [7:0]  error_imag,
    input  wire               reference_real,
    input  wire               reference_imag,
    output wire signed [7:0]  stage_cos,
    output wire signed [7:0]  stage_sin,
    output wire signed [11:0] rotated_real,
    output wire signed [11:0] rotated_imag
);

reg  signed [7:0]  cos_x;
reg  signed [7:0]  sin_x;
reg  signed [7:0]  cos_y;
reg  signed [7:0]  sin_y;
reg  [23:0]        theta_x;
reg  [23:0]        theta_y;
reg  [23:0]        frequency_x;
reg  [23:0]        frequency_y;
reg                detector_valid;
reg                detector_pol;
reg  signed [9:0]  detector;
reg                lookup_valid;
reg                lookup_pol;

// derotation of the equalizer output
assign stage_cos = z_pol ? cos_y : cos_x;
assign stage_sin = z_pol ? sin_y : sin_x;

// bits below the rounding point are dropped on purpose
/* verilator lint_off UNUSEDSIGNAL */
wire signed [17:0] turned_real = z_real * stage_cos + z_imag * stage_sin + 18'sd32;
wire signed [17:0] turned_imag = z_imag * stage_cos - z_real * stage_sin + 18'sd32;
/* verilator lint_on UNUSEDSIGNAL */

assign rotated_real = turned_real[17:6];
assign rotated_imag = turned_imag[17:6];

// phase detector, Im(z conj(d)) taken from the error
wire signed [9:0] wide_real = {{2{error_real[7]}}, error_real};
wire signed [9:0] wide_imag = {{2{error_imag[7]}}, error_imag};
wire signed [9:0] detector_next = (reference_imag ? -wide_real : wide_real) - (reference_real ? -wide_imag : wide_imag);

always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        detector_valid <= 1'b0;
    end else begin
        detector_valid <= error_valid;
    end
    detector_pol <= error_pol;
    detector <= detector_next;
end

// second-order loop, phase and frequency in 2^-24 turn
wire signed [24:0] scaled = {detector, 15'd0};
wire [4:0] integral_shift = {cfg_cr_gain, 1'b1};

// the phase and frequency wrap modulo 2^24, so bit 24 of both terms is not used
/* verilator lint_off UNUSEDSIGNAL */
wire signed [24:0] proportional = scaled >>> cfg_cr_gain;
wire signed [24:0] integral = scaled >>> integral_shift;
/* verilator lint_on UNUSEDSIGNAL */

wire [23:0] theta_now = detector_pol ? theta_y : theta_x;
wire [23:0] frequency_now = detector_pol ? frequency_y : frequency_x;

wire [23:0] theta_next = theta_now + proportional[23:0] + frequency_now;
wire [23:0] frequency_next = frequency_now + integral[23:0];

// each polarization's loop and phasor registers load on its own update, every second cycle of a symbol stream
wire x_loop_enable = (detector_valid && !detector_pol) || burst_start || !rst_n;
wire y_loop_enable = (detector_valid && detector_pol) || burst_start || !rst_n;
wire x_phasor_enable = (lookup_valid && !lookup_pol) || burst_start || !rst_n;
wire y_phasor_enable = (lookup_valid && lookup_pol) || burst_start || !rst_n;
wire x_loop_clk;
wire y_loop_clk;
wire x_phasor_clk;
wire y_phasor_clk;

bmrx_clock_gate_lvt u_x_loop_gate (
    .clk         (clk),
    .enable      (x_loop_enable),
    .test_enable (scan_en),
    .gated_clk   (x_loop_clk)
);

bmrx_clock_gate_lvt u_y_loop_gate (
    .clk         (clk),
    .enable      (y_loop_enable),
    .test_enable (scan_en),
    .gated_clk   (y_loop_clk)
);

bmrx_clock_gate_lvt u_x_phasor_gate (
    .clk         (clk),
    .enable      (x_phasor_enable),
    .test_enable (scan_en),
    .gated_clk   (x_phasor_clk)
);

bmrx_clock_gate_lvt u_y_phasor_gate (
    .clk         (clk),
    .enable      (y_phasor_enable),
    .test_enable (scan_en),
    .gated_clk   (y_phasor_clk)
);

always @(posedge x_loop_clk) begin
    if (!rst_n || burst_start) begin
        theta_x <= 24'd0;
        frequency_x <= 24'd0;
    end else begin
        theta_x <= theta_next;
        frequency_x <= frequency_next;
    end
end

always @(posedge y_loop_clk) begin
    if (!rst_n || burst_start) begin
        theta_y <= 24'd0;
        frequency_y <= 24'd0;
    end else begin
        theta_y <= theta_next;
        frequency_y <= frequency_next;
    end
end

// phasor table, one cycle after each phase update
always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        lookup_valid <= 1'b0;
    end else begin
        lookup_valid <= detector_valid;
    end
    lookup_pol <= detector_pol;
end

wire [7:0]        lookup_index = lookup_pol ? theta_y[23:16] : theta_x[23:16];
wire signed [7:0] lookup_cos;
wire signed [7:0] lookup_sin;

lane_be_phasor u_phasor (
    .index  (lookup_index),
    .cosine (lookup_cos),
    .sine   (lookup_sin)
);

always @(posedge x_phasor_clk) begin
    if (!rst_n || burst_start) begin
        cos_x <= 8'sd64;
        sin_x <= 8'sd0;
    end else begin
        cos_x <= lookup_cos;
        sin_x <= lookup_sin;
    end
end

always @(posedge y_phasor_clk) begin
    if (!rst_n || burst_start) begin
        cos_y <= 8'sd64;
        sin_y <= 8'sd0;
    end else begin
        cos_y <= lookup_cos;
        sin_y <= lookup_sin;
    end
end

// every load of a gated bank finds its gate open
always @(posedge clk) begin
    if (!rst_n || burst_start || (detector_valid && !detector_pol)) begin
        assert (x_loop_enable);
    end
    if (!rst_n || burst_start || (detector_valid && detector_pol)) begin
        assert (y_loop_enable);
    end
    if (!rst_n || burst_start || (lookup_valid && !lookup_pol)) begin
        assert (x_phasor_enable);
    end
    if (!rst_n || burst_start || (lookup_valid && lookup_pol)) begin
        assert (y_phasor_enable);
    end
end

endmodule
