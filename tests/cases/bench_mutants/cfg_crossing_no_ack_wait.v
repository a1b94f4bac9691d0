module cfg_crossing #(
    parameter WIDTH = 64,
    parameter [WIDTH-1:0] DEFAULTS = {WIDTH{1'b0}}
) (
    input  wire             ring_clk,
    input  wire             ring_rst_n,
    input  wire             dsp_clk,
    input  wire             dsp_rst_n,
    input  wire [WIDTH-1:0] holding,
    input  wire             commit,
    output wire             pending,
    output wire [WIDTH-1:0] cfg
);

    reg [WIDTH-1:0] committed;
    reg             start;
    reg             req;
    wire            ack_sync;
    wire            resend_sync;

    reg [WIDTH-1:0] cfg_q;
    reg             ack;
    reg             resend;
    wire            req_sync;

    // ring side
    assign pending = start || req || ack_sync || resend_sync;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            start <= 1'b1;
            req <= 1'b0;
        end else if (commit && !pending) begin
            start <= 1'b1;
        end else if (start || resend_sync) begin
            start <= 1'b0;
            req <= 1'b1;
        end else if (req && ack_sync) begin
            req <= 1'b0;
        end
    end

    // the dsp side can still copy on a request that fell in the first reset
    // cycle, so the committed set returns to the defaults one cycle later
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            if (!req)
                committed <= DEFAULTS;
        end else if (commit && !pending) begin
            committed <= holding;
        end
    end

    // ack resets to high, so after a ring reset no request starts until the
    // dsp side has let go of the one before
    bmrx_sync2 #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(ack),
        .q(ack_sync)
    );

    bmrx_sync2 #(.RESET_VALUE(1'b0)) u_resend_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(resend),
        .q(resend_sync)
    );

    // dsp side; the request synchronizer is not reset, so the dsp side
    // sees the true request level during its own reset
    bmrx_sync2 #(.RESET_VALUE(1'b0)) u_req_sync (
        .clk(dsp_clk),
        .rst_n(1'b1),
        .d(req),
        .q(req_sync)
    );

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n) begin
            cfg_q <= DEFAULTS;
            resend <= 1'b1;
        end else if (req_sync && !ack) begin
            cfg_q <= committed;
            resend <= 1'b0;
        end
    end

    always @(posedge dsp_clk) begin
        if (!req_sync)
            ack <= 1'b0;
        else if (dsp_rst_n)
            ack <= 1'b1;
    end

    assign cfg = cfg_q;

endmodule
