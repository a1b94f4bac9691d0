module access_crossing #(
    parameter WIDTH = 128
) (
    input  wire             ring_clk,
    input  wire             ring_rst_n,
    input  wire             dsp_clk,
    input  wire             dsp_rst_n,
    input  wire             start,
    output wire             busy,
    output wire             valid,
    output wire             clear,
    output wire [WIDTH-1:0] read_data,
    output wire             acc_req,
    input  wire             acc_done,
    input  wire [WIDTH-1:0] acc_rdata
);

    reg             wanted;
    reg             req;
    reg             valid_q;
    reg [1:0]       settle;
    wire            ack_sync;
    wire            busy_sync;

    reg             acc_req_q;
    reg             ack;
    reg             dsp_busy;
    reg [WIDTH-1:0] held;
    wire            req_sync;

    // ring side
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            wanted <= 1'b0;
            req <= 1'b0;
        end else if (start) begin
            wanted <= 1'b1;
        end else if (wanted && !req && !ack_sync) begin
            wanted <= 1'b0;
            req <= 1'b1;
        end else if (req && ack_sync) begin
            req <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            valid_q <= 1'b0;
        else if (req && ack_sync)
            valid_q <= 1'b1;
    end

    // an access that was open at a ring reset still runs in the dsp domain
    // and reads the request fields; the fields are cleared only once the
    // request has been low long enough for the dsp side busy to show
    always @(posedge ring_clk) begin
        if (ring_rst_n)
            settle <= 2'd0;
        else if (!req && settle != 2'd3)
            settle <= settle + 2'd1;
    end

    assign clear = !ring_rst_n && (settle == 2'd3) && !busy_sync;
    assign busy = wanted || req || ack_sync || busy_sync;
    assign valid = valid_q;

    bmrx_sync2 #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(ack),
        .q(ack_sync)
    );

    bmrx_sync2 #(.RESET_VALUE(1'b0)) u_busy_sync (
        .clk(ring_clk),
        .rst_n(1'b1),
        .d(dsp_busy),
        .q(busy_sync)
    );

    // dsp side; an access cut by a dsp reset is issued again after it,
    // because the request is still high until the ring side sees ack
    bmrx_sync2 #(.RESET_VALUE(1'b0)) u_req_sync (
        .clk(dsp_clk),
        .rst_n(1'b1),
        .d(req),
        .q(req_sync)
    );

    wire finish = dsp_rst_n && acc_req_q && acc_done;

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            acc_req_q <= 1'b0;
        else if (finish)
            acc_req_q <= 1'b0;
        else if (req_sync && !ack)
            acc_req_q <= 1'b1;
    end

    always @(posedge dsp_clk) begin
        if (finish)
            ack <= 1'b1;
        else if (!req_sync && !acc_req_q)
            ack <= 1'b0;
    end

    always @(posedge dsp_clk) begin
        dsp_busy <= acc_req_q || ack;
    end

    always @(posedge dsp_clk) begin
        if (finish)
            held <= acc_rdata;
    end

    assign acc_req = acc_req_q;
    assign read_data = held;

endmodule
