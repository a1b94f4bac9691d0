module lane_input (
    input  wire         clk,
    input  wire         port_rst_n,
    input  wire         smp_valid,
    input  wire [5:0]   smp_xi,
    input  wire [5:0]   smp_xq,
    input  wire [5:0]   smp_yi,
    input  wire [5:0]   smp_yq,
    input  wire         slot_start,
    input  wire [5:0]   slot_leaf,
    input  wire [11:0]  slot_length,
    input  wire         slot_end,
    input  wire         seed_valid,
    input  wire [1:0]   seed_index,
    input  wire [127:0] seed_data,
    output reg          rst_n,
    output reg          in_valid,
    output reg  [5:0]   in_xi,
    output reg  [5:0]   in_xq,
    output reg  [5:0]   in_yi,
    output reg  [5:0]   in_yq,
    output reg          in_slot_start,
    output reg  [5:0]   in_slot_leaf,
    output reg  [11:0]  in_slot_length,
    output reg          in_slot_end,
    output reg          in_seed_valid,
    output reg  [1:0]   in_seed_index,
    output reg  [127:0] in_seed_data
);

    // the strobes take the reset pin directly, so an event in the first cycle after reset is kept
    always @(posedge clk) begin
        rst_n <= port_rst_n;
    end

    always @(posedge clk) begin
        if (!port_rst_n) begin
            in_valid <= 1'b0;
            in_slot_start <= 1'b0;
            in_slot_end <= 1'b0;
            in_seed_valid <= 1'b0;
        end else begin
            in_valid <= smp_valid;
            in_slot_start <= slot_start;
            in_slot_end <= slot_end;
            in_seed_valid <= seed_valid;
        end
    end

    always @(posedge clk) begin
        in_xi <= smp_xi;
        in_xq <= smp_xq;
        in_yi <= smp_yi;
        in_yq <= smp_yq;
        in_slot_leaf <= slot_leaf;
        in_slot_length <= slot_length;
        in_seed_index <= seed_index;
        in_seed_data <= seed_data;
    end

endmodule
