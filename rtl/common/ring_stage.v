module ring_stage (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] in_data,
    input  wire       in_valid,
    output wire [7:0] out_data,
    output wire       out_valid,
    output wire [7:0] address,
    output wire       write,
    output wire [7:0] write_data,
    output wire       act_now,
    input  wire [7:0] read_data,
    input  wire       refused,
    input  wire       missing
);

    reg [7:0] out_data_q;
    reg       out_valid_q;
    reg [1:0] count;
    reg       framed;
    reg       taken;
    reg       write_q;
    reg [7:0] address_q;
    reg       read_refused;
    reg       read_missing;

    // byte position in the frame
    wire accept = rst_n && in_valid && framed;
    wire first = accept && (count == 2'd0);
    wire second = accept && (count == 2'd1);
    wire [3:0] hops = in_data[3:0];
    wire take = first && (hops == 4'h0);

    wire read_now = accept && (count == 2'd2) && taken && !write_q;
    assign act_now = accept && (count == 2'd3) && taken;

    // hop count of the outgoing byte 0
    wire [3:0] hops_out = (hops == 4'h0 || hops == 4'hF) ? 4'hF : hops - 4'd1;

    wire status_refused = write_q ? refused : read_refused;
    wire status_missing = write_q ? missing : read_missing;

    // a node adds exactly one cycle, so the ring input reaches the output
    // register through this multiplexer and not through a register of its own
    reg [7:0] next_data;

    always @(*) begin
        if (first)
            next_data = {in_data[7:4], hops_out};
        else if (read_now)
            next_data = read_data;
        else if (act_now)
            next_data = {in_data[7:3], status_missing, status_refused, 1'b1};
        else
            next_data = in_data;
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            out_data_q <= 8'h00;
            out_valid_q <= 1'b0;
        end else begin
            out_data_q <= next_data;
            out_valid_q <= accept;
        end
    end

    // framing: after reset a node waits for an idle input cycle, so a frame
    // cut by the reset is dropped whole instead of being read from its middle
    always @(posedge clk) begin
        if (!rst_n) begin
            framed <= !in_valid;
            count <= 2'd0;
        end else if (!in_valid) begin
            framed <= 1'b1;
            count <= 2'd0;
        end else if (framed) begin
            count <= count + 2'd1;
        end
    end

    // frame header
    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 1'b0;
            write_q <= 1'b0;
            address_q <= 8'h00;
        end else begin
            if (first) begin
                taken <= take;
                write_q <= in_data[7];
            end
            if (second)
                address_q <= in_data;
        end
    end

    // read outcome, reported in the status byte
    always @(posedge clk) begin
        if (!rst_n) begin
            read_refused <= 1'b0;
            read_missing <= 1'b0;
        end else if (read_now) begin
            read_refused <= refused;
            read_missing <= missing;
        end
    end

    assign out_data = out_data_q;
    assign out_valid = out_valid_q;
    assign address = address_q;
    assign write = write_q;
    // byte 2 of a write is still in the output register when byte 3 arrives
    assign write_data = out_data_q;

endmodule
