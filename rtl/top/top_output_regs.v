module top_output_regs (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       lane_valid,
    input  wire [3:0] lane_data,
    input  wire [5:0] lane_leaf,
    input  wire       lane_first,
    input  wire       lane_last,
    input  wire       lane_error,
    output reg        sym_valid,
    output reg  [3:0] sym_data,
    output reg  [5:0] sym_leaf,
    output reg        sym_first,
    output reg        sym_last,
    output reg        sym_error
);

    always @(posedge clk) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_data <= 4'd0;
            sym_leaf <= 6'd0;
            sym_first <= 1'b0;
            sym_last <= 1'b0;
            sym_error <= 1'b0;
        end else begin
            sym_valid <= lane_valid;
            sym_data <= lane_data;
            sym_leaf <= lane_leaf;
            sym_first <= lane_first;
            sym_last <= lane_last;
            sym_error <= lane_error;
        end
    end

endmodule
