module bmrx_lane (
    input  wire       dsp_clk,
    input  wire       ring_clk,
    input  wire       dsp_rst_n,
    input  wire       ring_rst_n,
    input  wire       slot_start,
    input  wire [5:0] slot_leaf,
    output reg        busy,
    output reg        cfg_pending,
    output reg        sym_valid,
    output reg        wb_valid,
    output reg  [5:0] wb_leaf
);

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
            sym_valid <= 1'b0;
            wb_valid <= 1'b0;
        end else begin
            busy <= busy | slot_start;
            sym_valid <= busy;
            wb_valid <= sym_valid;
        end
    end

    always @(posedge dsp_clk) begin
        wb_leaf <= slot_leaf;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            cfg_pending <= 1'b0;
        else
            cfg_pending <= 1'b0;
    end

endmodule
