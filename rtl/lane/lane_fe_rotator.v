module lane_fe_rotator (
    input  wire              clk,
    input  wire signed [5:0] in_real,
    input  wire signed [5:0] in_imag,
    input  wire signed [7:0] cosine,
    input  wire signed [7:0] sine,
    output reg  signed [7:0] out_real,
    output reg  signed [7:0] out_imag
);

    reg signed [13:0] real_cosine;
    reg signed [13:0] imag_sine;
    reg signed [13:0] imag_cosine;
    reg signed [13:0] real_sine;

    always @(posedge clk) begin
        real_cosine <= in_real * cosine;
        imag_sine <= in_imag * sine;
        imag_cosine <= in_imag * cosine;
        real_sine <= in_real * sine;
    end

    // table peak is 127 and inputs stay within 6 bits, so the sums cannot leave 8 bits after the shift
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [13:0] real_sum = real_cosine + imag_sine + 14'sd32;
    wire signed [13:0] imag_sum = imag_cosine - real_sine + 14'sd32;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        out_real <= real_sum[13:6];
        out_imag <= imag_sum[13:6];
    end

endmodule
