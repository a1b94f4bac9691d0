module top_grant_ingress (
    input  wire        test_mode,
    input  wire        mac_clk,
    input  wire        mac_rst_n,
    input  wire [31:0] gnt_data,
    input  wire        gnt_valid,
    output wire        gnt_ready,
    input  wire        dsp_clk,
    input  wire        dsp_rst_n,
    output wire [31:0] word,
    output wire        word_valid,
    input  wire        word_ready,
    output wire        flush
);

    // A side in reset holds its pointer and raises its request once the
    // previous handshake has closed. It clears the pointer only when the
    // acknowledgement shows that the other side has stopped reading it, and
    // drops the request a settle time later, so that the other clock sees the
    // cleared pointer no later than the falling request.
    localparam MAC_SETTLE = 2;
    localparam DSP_SETTLE = 5;

    reg  [31:0] memory [0:7];

    // mac side
    reg  [3:0] write_pointer;
    reg  [3:0] write_gray;
    reg        mac_wanted;
    reg        mac_request;
    reg        mac_acknowledge;
    reg  [MAC_SETTLE-1:0] mac_settle;
    wire [3:0] read_gray_sync;
    wire       dsp_request_sync;
    wire       dsp_acknowledge_sync;

    // dsp side
    reg  [3:0] read_pointer;
    reg  [3:0] read_gray;
    reg        dsp_wanted;
    reg        dsp_request;
    reg        dsp_acknowledge;
    reg  [DSP_SETTLE-1:0] dsp_settle;
    reg  [31:0] word_q;
    reg        word_q_valid;
    wire [3:0] write_gray_sync;
    wire       mac_request_sync;
    wire       mac_acknowledge_sync;

    // crossings; these flops are not reset with their own side, so a side
    // in reset still sees the other side's handshake as it is
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_pointer
            bmrx_sync2 u_read_sync (
                .clk(mac_clk),
                .rst_n(1'b1),
                .d(read_gray[bit_index]),
                .q(read_gray_sync[bit_index])
            );

            bmrx_sync2 u_write_sync (
                .clk(dsp_clk),
                .rst_n(1'b1),
                .d(write_gray[bit_index]),
                .q(write_gray_sync[bit_index])
            );
        end
    endgenerate

    bmrx_sync2 u_dsp_request_sync (
        .clk(mac_clk),
        .rst_n(1'b1),
        .d(dsp_request),
        .q(dsp_request_sync)
    );

    bmrx_sync2 u_dsp_acknowledge_sync (
        .clk(mac_clk),
        .rst_n(1'b1),
        .d(dsp_acknowledge),
        .q(dsp_acknowledge_sync)
    );

    bmrx_sync2 u_mac_request_sync (
        .clk(dsp_clk),
        .rst_n(1'b1),
        .d(mac_request),
        .q(mac_request_sync)
    );

    bmrx_sync2 u_mac_acknowledge_sync (
        .clk(dsp_clk),
        .rst_n(1'b1),
        .d(mac_acknowledge),
        .q(mac_acknowledge_sync)
    );

    // mac side flush handshake
    wire mac_flushing = !mac_rst_n || mac_wanted || mac_request || mac_acknowledge;
    wire mac_clear = (mac_request && dsp_acknowledge_sync) || (mac_acknowledge && dsp_request_sync);
    wire mac_done = mac_request && dsp_acknowledge_sync && (read_gray_sync == 4'd0) && mac_settle[0];

    always @(posedge mac_clk) begin
        if (!mac_rst_n)
            mac_wanted <= 1'b1;
        else if (mac_request)
            mac_wanted <= 1'b0;
    end

    always @(posedge mac_clk) begin
        if (!mac_rst_n)
            mac_request <= mac_request || !dsp_acknowledge_sync;
        else if (mac_wanted && !dsp_acknowledge_sync)
            mac_request <= 1'b1;
        else if (mac_done)
            mac_request <= 1'b0;
    end

    always @(posedge mac_clk) begin
        if (!mac_rst_n)
            mac_acknowledge <= 1'b0;
        else
            mac_acknowledge <= dsp_request_sync;
    end

    always @(posedge mac_clk) begin
        if (!mac_clear)
            mac_settle <= {MAC_SETTLE{1'b0}};
        else
            mac_settle <= {1'b1, mac_settle[MAC_SETTLE-1:1]};
    end

    // write side
    wire full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
    wire push = gnt_valid && gnt_ready;
    wire [3:0] write_next = write_pointer + 4'd1;

    assign gnt_ready = !mac_flushing && !full;

    always @(posedge mac_clk) begin
        if (mac_clear) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else if (push) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    // Each word is on its own gate, open only for a write to it. The gate
    // stays closed during a mac_clk reset, because the words have no reset
    // and the dsp_clk side can still read them until it sees the flush.
    genvar word_index;
    generate
        for (word_index = 0; word_index < 8; word_index = word_index + 1) begin : g_word
            wire word_load = push && (write_pointer[2:0] == word_index);
            wire word_clk;

            bmrx_clock_gate u_word_gate (
                .clk(mac_clk),
                .enable(word_load),
                .test_enable(test_mode),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                memory[word_index] <= gnt_data;
            end

            always @(posedge mac_clk) begin
                if (push && write_pointer[2:0] == word_index)
                    assert (word_load);
            end
        end
    endgenerate

    // dsp side flush handshake
    wire dsp_flushing = !dsp_rst_n || dsp_wanted || dsp_request || dsp_acknowledge;
    wire dsp_clear = (dsp_request && mac_acknowledge_sync) || (dsp_acknowledge && mac_request_sync);
    wire dsp_done = dsp_request && mac_acknowledge_sync && (write_gray_sync == 4'd0) && dsp_settle[0];

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            dsp_wanted <= 1'b1;
        else if (dsp_request)
            dsp_wanted <= 1'b0;
    end

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            dsp_request <= dsp_request || !mac_acknowledge_sync;
        else if (dsp_wanted && !mac_acknowledge_sync)
            dsp_request <= 1'b1;
        else if (dsp_done)
            dsp_request <= 1'b0;
    end

    always @(posedge dsp_clk) begin
        if (!dsp_rst_n)
            dsp_acknowledge <= 1'b0;
        else
            dsp_acknowledge <= mac_request_sync;
    end

    always @(posedge dsp_clk) begin
        if (!dsp_clear)
            dsp_settle <= {DSP_SETTLE{1'b0}};
        else
            dsp_settle <= {1'b1, dsp_settle[DSP_SETTLE-1:1]};
    end

    // read side
    wire empty = read_gray == write_gray_sync;
    wire take = !dsp_flushing && !empty && (!word_q_valid || word_ready);
    wire [3:0] read_next = read_pointer + 4'd1;

    always @(posedge dsp_clk) begin
        if (dsp_clear) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else if (take) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ {1'b0, read_next[3:1]};
        end
    end

    always @(posedge dsp_clk) begin
        if (dsp_flushing)
            word_q_valid <= 1'b0;
        else if (take)
            word_q_valid <= 1'b1;
        else if (word_ready)
            word_q_valid <= 1'b0;
    end

    wire read_gate_enable = !dsp_rst_n || take;
    wire read_clk;

    bmrx_clock_gate u_read_gate (
        .clk(dsp_clk),
        .enable(read_gate_enable),
        .test_enable(test_mode),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        word_q <= memory[read_pointer[2:0]];
    end

    always @(posedge dsp_clk) begin
        if (take)
            assert (read_gate_enable);
    end

    assign word = word_q;
    assign word_valid = word_q_valid;
    assign flush = dsp_flushing;

endmodule
