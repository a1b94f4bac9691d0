module status_crossing #(
    parameter WIDTH = 128
) (
    input  wire             ring_clk,
    input  wire             ring_rst_n,
    input  wire             dsp_clk,
    input  wire             dsp_rst_n,
    input  wire             request,
    output wire             done,
    output wire             valid,
    output wire [WIDTH-1:0] snapshot,
    input  wire [WIDTH-1:0] status
);

    reg             wanted;
    reg             req;
    reg             valid_q;
    reg [WIDTH-1:0] copy;
    wire            ack_sync;

    reg [WIDTH-1:0] held;
    reg             ack;
    wire            req_sync;

    // ring side; a ring reset asks for a fresh snapshot by itself
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            wanted <= 1'b1;
            req <= 1'b0;
        end else if (!req && !ack_sync && wanted) begin
            wanted <= 1'b0;
            req <= 1'b1;
        end else begin
            if (request)
                wanted <= 1'b1;
            if (req && ack_sync)
                req <= 1'b0;
        end
    end

    // the ring copy is not reset; reads see zero until the first snapshot
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            valid_q <= 1'b0;
        else if (req && ack_sync)
            valid_q <= 1'b1;
    end

    always @(posedge ring_clk) begin
        if (req && ack_sync)
            copy <= held;
    end

    bmrx_sync2 #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(ack),
        .q(ack_sync)
    );

    // dsp side; the held copy changes only between the request and the
    // acknowledge, while the ring side reads its own copy
    bmrx_sync2 #(.RESET_VALUE(1'b0)) u_req_sync (
        .clk(dsp_clk),
        .rst_n(1'b1),
        .d(req),
        .q(req_sync)
    );

    always @(posedge dsp_clk) begin
        if (!req_sync) begin
            ack <= 1'b0;
        end else if (dsp_rst_n && !ack) begin
            held <= status;
            ack <= 1'b1;
        end
    end

    assign done = !wanted && !req;
    assign valid = valid_q;
    assign snapshot = copy;

endmodule
