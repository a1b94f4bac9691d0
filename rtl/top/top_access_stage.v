module top_access_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         req_in,
    output reg          req_out,
    input  wire         done_in,
    input  wire [127:0] rdata_in,
    input  wire [15:0]  lanes_in,
    output reg          done_out,
    output reg  [127:0] rdata_out,
    output reg  [15:0]  lanes_out,
    input  wire [1:0]   local_done,
    input  wire [1:0]   local_valid,
    input  wire [255:0] local_rdata,
    input  wire [15:0]  local_lanes
);

    // request eastwards
    // The access fields are not staged. The ring node holds them in ring_clk
    // registers from before the request until after done, and they are timed
    // as a crossing.
    always @(posedge clk) begin
        if (!rst_n)
            req_out <= 1'b0;
        else
            req_out <= req_in;
    end

    // result westwards; only a store that has just served a read drives its word
    wire [127:0] near_rdata = local_valid[0] ? local_rdata[127:0] : 128'd0;
    wire [127:0] far_rdata = local_valid[1] ? local_rdata[255:128] : 128'd0;

    always @(posedge clk) begin
        if (!rst_n)
            done_out <= 1'b0;
        else
            done_out <= done_in || local_done[0] || local_done[1];
    end

    always @(posedge clk) begin
        rdata_out <= rdata_in | near_rdata | far_rdata;
        lanes_out <= lanes_in | local_lanes;
    end

endmodule
