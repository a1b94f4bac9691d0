module top_clock_control (
    input  wire       dsp_clk,
    input  wire       mac_clk,
    input  wire       ring_clk,
    input  wire       scan_clk,
    input  wire       test_mode,
    output wire       dsp_clk_root,
    output wire       mac_clk_root,
    output wire       ring_clk_root,
    input  wire [7:0] rst_n,
    input  wire [7:0] wake,
    input  wire [7:0] busy,
    input  wire [7:0] cfg_pending,
    output wire [7:0] lane_clk,
    output wire [7:0] gate_enable
);

    // cycles that a gate stays open after its lane's reset pin is released
    localparam [3:0] RESET_TAIL = 4'd8;

    // scan clock selection at each clock's entry
    bmrx_clock_mux u_dsp_mux (
        .clk(dsp_clk),
        .test_clk(scan_clk),
        .test_mode(test_mode),
        .clk_out(dsp_clk_root)
    );

    bmrx_clock_mux u_mac_mux (
        .clk(mac_clk),
        .test_clk(scan_clk),
        .test_mode(test_mode),
        .clk_out(mac_clk_root)
    );

    bmrx_clock_mux u_ring_mux (
        .clk(ring_clk),
        .test_clk(scan_clk),
        .test_mode(test_mode),
        .clk_out(ring_clk_root)
    );

    // regional gates; each enable register is placed beside its gate
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire       pending_sync;
            reg  [3:0] reset_tail;
            reg        enable;

            bmrx_sync2 u_pending_sync (
                .clk(dsp_clk_root),
                .rst_n(rst_n[lane]),
                .d(cfg_pending[lane]),
                .q(pending_sync)
            );

            always @(posedge dsp_clk_root) begin
                if (!rst_n[lane])
                    reset_tail <= RESET_TAIL;
                else if (reset_tail != 4'd0)
                    reset_tail <= reset_tail - 4'd1;
            end

            always @(posedge dsp_clk_root) begin
                if (!rst_n[lane])
                    enable <= 1'b1;
                else
                    enable <= wake[lane] || busy[lane] || pending_sync || (reset_tail != 4'd0);
            end

            bmrx_clock_gate u_gate (
                .clk(dsp_clk_root),
                .enable(enable),
                .test_enable(test_mode),
                .gated_clk(lane_clk[lane])
            );

            assign gate_enable[lane] = enable;
        end
    endgenerate

endmodule
