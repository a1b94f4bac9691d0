module top_ring_return (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] in_data,
    input  wire       in_valid,
    output reg  [7:0] out_data,
    output reg        out_valid
);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_data <= 8'd0;
            out_valid <= 1'b0;
        end else begin
            out_data <= in_data;
            out_valid <= in_valid;
        end
    end

endmodule
