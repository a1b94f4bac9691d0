module lane_acq_delay_line #(
    parameter DEPTH = 63,
    parameter FREE_DEPTH = 37
) (
    input  wire                  clk,
    input  wire                  acquisition_clk,
    input  wire                  in_valid,
    input  wire [5:0]            in_xi,
    input  wire [5:0]            in_xq,
    input  wire [5:0]            in_yi,
    input  wire [5:0]            in_yq,
    output wire [13*DEPTH-1:0]   x_line,
    output wire [13*DEPTH-1:0]   y_line
);

    // every entry holds I+Q and the upper six bits of I-Q, whose low bit always equals that of I+Q
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [6:0] x_sum = in_valid ? ($signed({in_xi[5], in_xi}) + $signed({in_xq[5], in_xq})) : 7'sd0;
    wire signed [6:0] x_difference = in_valid ? ($signed({in_xi[5], in_xi}) - $signed({in_xq[5], in_xq})) : 7'sd0;
    wire signed [6:0] y_sum = in_valid ? ($signed({in_yi[5], in_yi}) + $signed({in_yq[5], in_yq})) : 7'sd0;
    wire signed [6:0] y_difference = in_valid ? ($signed({in_yi[5], in_yi}) - $signed({in_yq[5], in_yq})) : 7'sd0;
    /* verilator lint_on UNUSEDSIGNAL */

    // each stage stores the complement of the stage before, because the kit's flops have only an
    // inverted output: the chain then needs no inverters and even entries read true from that output
    reg [12:0] x_stage [0:FREE_DEPTH-1];
    reg [12:0] y_stage [0:FREE_DEPTH-1];
    reg [12:0] x_far [FREE_DEPTH:DEPTH-1];
    reg [12:0] y_far [FREE_DEPTH:DEPTH-1];
    integer k;

    // entries on the free clock, which the data path reads
    always @(posedge clk) begin
        x_stage[0] <= ~{x_difference[6:1], x_sum};
        y_stage[0] <= ~{y_difference[6:1], y_sum};
        for (k = 1; k < FREE_DEPTH; k = k + 1) begin
            x_stage[k] <= ~x_stage[k-1];
            y_stage[k] <= ~y_stage[k-1];
        end
    end

    // entries that only the correlators read, on the acquisition gate
    always @(posedge acquisition_clk) begin
        x_far[FREE_DEPTH] <= ~x_stage[FREE_DEPTH-1];
        y_far[FREE_DEPTH] <= ~y_stage[FREE_DEPTH-1];
        for (k = FREE_DEPTH + 1; k < DEPTH; k = k + 1) begin
            x_far[k] <= ~x_far[k-1];
            y_far[k] <= ~y_far[k-1];
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : outputs
            wire [12:0] x_entry;
            wire [12:0] y_entry;
            if (entry < FREE_DEPTH) begin : free
                assign x_entry = x_stage[entry];
                assign y_entry = y_stage[entry];
            end else begin : far
                assign x_entry = x_far[entry];
                assign y_entry = y_far[entry];
            end
            if (entry % 2 == 0) begin : inverted
                assign x_line[13*entry +: 13] = ~x_entry;
                assign y_line[13*entry +: 13] = ~y_entry;
            end else begin : direct
                assign x_line[13*entry +: 13] = x_entry;
                assign y_line[13*entry +: 13] = y_entry;
            end
        end
    endgenerate

endmodule
