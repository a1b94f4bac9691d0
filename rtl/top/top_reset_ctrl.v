module top_reset_ctrl (
    input  wire       dsp_clk,
    input  wire       mac_clk,
    input  wire       ring_clk,
    input  wire       dsp_rst_n,
    input  wire       mac_rst_n,
    input  wire       ring_rst_n,
    output wire [7:0] lane_dsp_rst_n,
    output wire [7:0] column_rst_n,
    output wire       scheduler_rst_n,
    output wire       ingress_dsp_rst_n,
    output wire       ring_node_dsp_rst_n,
    output wire       ingress_mac_rst_n,
    output wire [7:0] lane_ring_rst_n,
    output wire       ring_node_ring_rst_n,
    output wire       ring_return_rst_n
);

    wire dsp_sync_n;
    wire mac_sync_n;
    wire ring_sync_n;

    bmrx_reset_sync u_dsp_sync (
        .clk(dsp_clk),
        .rst_in_n(dsp_rst_n),
        .rst_out_n(dsp_sync_n)
    );

    bmrx_reset_sync u_mac_sync (
        .clk(mac_clk),
        .rst_in_n(mac_rst_n),
        .rst_out_n(mac_sync_n)
    );

    bmrx_reset_sync u_ring_sync (
        .clk(ring_clk),
        .rst_in_n(ring_rst_n),
        .rst_out_n(ring_sync_n)
    );

    // Three stages carry the dsp reset to each lane column, then one register
    // drives the lane pin and one the column's top logic. Every load leaves
    // reset in the same cycle.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            reg [2:0] spine;
            reg       lane_pin;
            reg       column;

            always @(posedge dsp_clk) begin
                spine <= {spine[1:0], dsp_sync_n};
                lane_pin <= spine[2];
                column <= spine[2];
            end

            assign lane_dsp_rst_n[lane] = lane_pin;
            assign column_rst_n[lane] = column;

            reg lane_ring;

            always @(posedge ring_clk) begin
                lane_ring <= ring_sync_n;
            end

            assign lane_ring_rst_n[lane] = lane_ring;
        end
    endgenerate

    // north-west units, same depth as the columns
    reg [2:0] west;
    reg       scheduler;
    reg       ingress_dsp;
    reg       ring_node_dsp;

    always @(posedge dsp_clk) begin
        west <= {west[1:0], dsp_sync_n};
        scheduler <= west[2];
        ingress_dsp <= west[2];
        ring_node_dsp <= west[2];
    end

    assign scheduler_rst_n = scheduler;
    assign ingress_dsp_rst_n = ingress_dsp;
    assign ring_node_dsp_rst_n = ring_node_dsp;

    reg ingress_mac;

    always @(posedge mac_clk) begin
        ingress_mac <= mac_sync_n;
    end

    assign ingress_mac_rst_n = ingress_mac;

    reg ring_node_ring;
    reg ring_return;

    always @(posedge ring_clk) begin
        ring_node_ring <= ring_sync_n;
        ring_return <= ring_sync_n;
    end

    assign ring_node_ring_rst_n = ring_node_ring;
    assign ring_return_rst_n = ring_return;

endmodule
