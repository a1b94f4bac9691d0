module lane_slicer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       burst_start,
    input  wire       z_valid,
    input  wire       z_pol,
    input  wire [1:0] z_kind,
    input  wire       z_first,
    input  wire       z_last,
    input  wire       rotated_real_sign,
    input  wire       rotated_imag_sign,
    output wire       decision_real,
    output wire       decision_imag,
    output reg        out_valid,
    output reg  [3:0] out_data,
    output reg        out_first,
    output reg        out_last
);

localparam [1:0] KIND_PAYLOAD = 2'd2;

reg  [1:0] decision_x;

// QPSK decision, 1 for a negative component
assign decision_real = rotated_real_sign;
assign decision_imag = rotated_imag_sign;

always @(posedge clk) begin
    if (z_valid && !z_pol) begin
        decision_x <= {decision_real, decision_imag};
    end
end

// one beat per payload symbol, after its Y decision
always @(posedge clk) begin
    if (!rst_n || burst_start) begin
        out_valid <= 1'b0;
        out_first <= 1'b0;
        out_last <= 1'b0;
    end else begin
        out_valid <= z_valid && z_pol && z_kind == KIND_PAYLOAD;
        out_first <= z_valid && z_pol && z_kind == KIND_PAYLOAD && z_first;
        out_last <= z_valid && z_pol && z_kind == KIND_PAYLOAD && z_last;
    end
    out_data <= {decision_x, decision_real, decision_imag};
end

endmodule
