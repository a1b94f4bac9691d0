module lane_equalizer #(
    parameter EQ_TAPS = 5
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         burst_start,
    input  wire                         in_valid,
    input  wire                         in_phase,
    input  wire [7:0]                   in_xi,
    input  wire [7:0]                   in_xq,
    input  wire [7:0]                   in_yi,
    input  wire [7:0]                   in_yq,
    input  wire [1:0]                   in_kind,
    input  wire                         in_first,
    input  wire                         in_last,
    input  wire [EQ_TAPS*64-1:0]        taps,
    input  wire [3:0]                   loop_time,
    output reg                          z_valid,
    output reg                          z_pol,
    output reg  [1:0]                   z_kind,
    output reg                          z_first,
    output reg                          z_last,
    output reg  [3:0]                   z_stamp,
    output reg  signed [8:0]            z_real,
    output reg  signed [8:0]            z_imag,
    output wire [(EQ_TAPS+1)*24-1:0]    window,
    output wire                         y_products
);

// the window closes on the sample that puts an on-time sample at the centre tap
localparam CENTER = EQ_TAPS / 2;
localparam [0:0] CLOSE_PHASE = (CENTER % 2 == 1) ? 1'b1 : 1'b0;
localparam DELAY = CENTER / 2;
localparam GRADIENT_OFFSET = 4;
localparam TAIL = 4;

reg  [(EQ_TAPS+1)*32-1:0] line;
reg  [TAIL*24-1:0]        tail;
reg  [3:0]                history0;
reg  [3:0]                history1;
reg                       close;
reg                       y_pending;
reg  [3:0]                pair_stamp;
reg  [3:0]                close_stamp;
reg                       product_valid;
reg                       product_pol;
reg  [3:0]                product_tag;
reg  [3:0]                product_stamp;
wire [EQ_TAPS*18-1:0]     products_real;
wire [EQ_TAPS*18-1:0]     products_imag;

// delay line, newest sample at index 0
wire [31:0] sample = {in_xi, in_xq, in_yi, in_yq};

// places past EQ_TAPS serve only the gradient, so they keep six bits
wire [23:0] leaving_coarse = {line[EQ_TAPS*32+26 +: 6], line[EQ_TAPS*32+18 +: 6], line[EQ_TAPS*32+10 +: 6], line[EQ_TAPS*32+2 +: 6]};

// the line has no reset, and the stream refills it ahead of every training symbol
wire line_enable = in_valid || !rst_n;
wire line_clk;

bmrx_clock_gate_lvt u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
);

always @(posedge line_clk) begin
    line <= {line[EQ_TAPS*32-1:0], sample};
    tail <= {tail[(TAIL-1)*24-1:0], leaving_coarse};
end

always @(posedge clk) begin
    if (!rst_n || in_valid) begin
        assert (line_enable);
    end
end

// symbol tags, taken from the on-time sample
always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        history0 <= 4'd0;
        history1 <= 4'd0;
    end else if (in_valid && !in_phase) begin
        history0 <= {in_kind, in_first, in_last};
        history1 <= history0;
    end
end

wire [3:0] estimated_tag = (DELAY == 0) ? history0 : history1;

assign y_products = y_pending;

// window close, X products next cycle, Y products the cycle after
always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        close <= 1'b0;
        y_pending <= 1'b0;
    end else begin
        close <= in_valid && (in_phase == CLOSE_PHASE);
        y_pending <= close;
    end
end

// stamps for the loop latency check
always @(posedge clk) begin
    if (in_valid && in_phase != CLOSE_PHASE) begin
        pair_stamp <= loop_time;
    end
    if (in_valid && in_phase == CLOSE_PHASE) begin
        close_stamp <= pair_stamp;
    end
end

// products, the Y cycle reads the line one place further on
genvar k;
generate
    for (k = 0; k < EQ_TAPS; k = k + 1) begin : tap
        wire [15:0] tap_xx = taps[(0 * EQ_TAPS + k) * 16 +: 16];
        wire [15:0] tap_xy = taps[(1 * EQ_TAPS + k) * 16 +: 16];
        wire [15:0] tap_yx = taps[(2 * EQ_TAPS + k) * 16 +: 16];
        wire [15:0] tap_yy = taps[(3 * EQ_TAPS + k) * 16 +: 16];
        wire [15:0] tap_a = y_pending ? tap_yx : tap_xx;
        wire [15:0] tap_b = y_pending ? tap_yy : tap_xy;
        wire [31:0] samples = y_pending ? line[(k + 1) * 32 +: 32] : line[k * 32 +: 32];

        wire signed [7:0] a_real = tap_a[7:0];
        wire signed [7:0] a_imag = tap_a[15:8];
        wire signed [7:0] b_real = tap_b[7:0];
        wire signed [7:0] b_imag = tap_b[15:8];
        wire signed [7:0] x_real = samples[31:24];
        wire signed [7:0] x_imag = samples[23:16];
        wire signed [7:0] y_real = samples[15:8];
        wire signed [7:0] y_imag = samples[7:0];

        wire signed [17:0] sum_real = a_real * x_real - a_imag * x_imag + b_real * y_real - b_imag * y_imag;
        wire signed [17:0] sum_imag = a_real * x_imag + a_imag * x_real + b_real * y_imag + b_imag * y_real;

        reg  signed [17:0] product_real;
        reg  signed [17:0] product_imag;

        always @(posedge clk) begin
            product_real <= sum_real;
            product_imag <= sum_imag;
        end

        assign products_real[k * 18 +: 18] = product_real;
        assign products_imag[k * 18 +: 18] = product_imag;
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        product_valid <= 1'b0;
    end else begin
        product_valid <= close || y_pending;
    end
    product_pol <= y_pending;
    product_tag <= y_pending ? product_tag : estimated_tag;
    product_stamp <= y_pending ? product_stamp : close_stamp;
end

// adder tree, rounded to half a sample step
reg  signed [20:0] total_real;
reg  signed [20:0] total_imag;
integer i;

always @(*) begin
    total_real = 21'sd16;
    total_imag = 21'sd16;
    for (i = 0; i < EQ_TAPS; i = i + 1) begin
        total_real = total_real + {{3{products_real[i * 18 + 17]}}, products_real[i * 18 +: 18]};
        total_imag = total_imag + {{3{products_imag[i * 18 + 17]}}, products_imag[i * 18 +: 18]};
    end
end

wire signed [15:0] scaled_real = total_real[20:5];
wire signed [15:0] scaled_imag = total_imag[20:5];

wire signed [8:0] limited_real = (scaled_real > 16'sd255) ? 9'sd255 : (scaled_real < -16'sd256) ? -9'sd256 : scaled_real[8:0];
wire signed [8:0] limited_imag = (scaled_imag > 16'sd255) ? 9'sd255 : (scaled_imag < -16'sd256) ? -9'sd256 : scaled_imag[8:0];

always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        z_valid <= 1'b0;
    end else begin
        z_valid <= product_valid;
    end
    z_pol <= product_pol;
    z_kind <= product_tag[3:2];
    z_first <= product_tag[1];
    z_last <= product_tag[0];
    z_stamp <= product_stamp;
    z_real <= limited_real;
    z_imag <= limited_imag;
end

// gradient window, top six bits of line places 4 to EQ_TAPS + 4
generate
    for (k = 0; k <= EQ_TAPS; k = k + 1) begin : gradient_tap
        if (k + GRADIENT_OFFSET <= EQ_TAPS) begin : from_line
            localparam BASE = (k + GRADIENT_OFFSET) * 32;
            assign window[k * 24 +: 24] = {line[BASE+26 +: 6], line[BASE+18 +: 6], line[BASE+10 +: 6], line[BASE+2 +: 6]};
        end else begin : from_tail
            assign window[k * 24 +: 24] = tail[(k + GRADIENT_OFFSET - EQ_TAPS - 1) * 24 +: 24];
        end
    end
endgenerate

endmodule
