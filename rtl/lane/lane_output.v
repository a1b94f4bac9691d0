module lane_output (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          be_out_valid,
    input  wire [3:0]    be_out_data,
    input  wire          be_out_first,
    input  wire          be_out_last,
    input  wire          fail_beat,
    input  wire [5:0]    leaf,
    input  wire          wb_issue,
    input  wire [1:0]    wb_word,
    input  wire [127:0]  taps_word0,
    input  wire [127:0]  taps_word1,
    input  wire [127:0]  taps_word2,
    input  wire [127:0]  state_word,
    input  wire          active_next,
    output reg           sym_valid,
    output reg  [3:0]    sym_data,
    output reg  [5:0]    sym_leaf,
    output reg           sym_first,
    output reg           sym_last,
    output reg           sym_error,
    output reg           wb_valid,
    output reg  [1:0]    wb_index,
    output reg  [5:0]    wb_leaf,
    output reg  [127:0]  wb_data,
    output reg           busy
);

    wire symbol = be_out_valid || fail_beat;

    reg [127:0] word;

    always @(*) begin
        case (wb_word)
            2'd0: word = taps_word0;
            2'd1: word = taps_word1;
            2'd2: word = taps_word2;
            default: word = state_word;
        endcase
    end

    // every output returns to zero between beats, so nothing is left high when the clock stops
    always @(posedge clk) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_data <= 4'd0;
            sym_leaf <= 6'd0;
            sym_first <= 1'b0;
            sym_last <= 1'b0;
            sym_error <= 1'b0;
            wb_valid <= 1'b0;
            wb_index <= 2'd0;
            wb_leaf <= 6'd0;
            wb_data <= 128'd0;
            busy <= 1'b0;
        end else begin
            sym_valid <= symbol;
            sym_data <= (be_out_valid && !fail_beat) ? be_out_data : 4'd0;
            sym_leaf <= symbol ? leaf : 6'd0;
            sym_first <= fail_beat || (be_out_valid && be_out_first);
            sym_last <= fail_beat || (be_out_valid && be_out_last);
            sym_error <= fail_beat;
            wb_valid <= wb_issue;
            wb_index <= wb_issue ? wb_word : 2'd0;
            wb_leaf <= wb_issue ? leaf : 6'd0;
            wb_data <= wb_issue ? word : 128'd0;
            busy <= active_next || symbol || wb_issue;
        end
    end

endmodule
