module top_event_pipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        start_in,
    input  wire        end_in,
    input  wire        wake_in,
    input  wire [5:0]  leaf_in,
    input  wire [11:0] length_in,
    output wire        start_out,
    output wire        end_out,
    output wire        wake_out,
    output wire [5:0]  leaf_out,
    output wire [11:0] length_out
);

    // Four stages for every lane, about one every 200 um for the far lanes.
    // Leaf and length carry no reset because the reset itself flushes them
    // from the scheduler's registers.
    localparam STAGES = 4;

    reg [STAGES-1:0] start_q;
    reg [STAGES-1:0] end_q;
    reg [STAGES-1:0] wake_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_q <= {STAGES{1'b0}};
            end_q <= {STAGES{1'b0}};
            wake_q <= {STAGES{1'b0}};
        end else begin
            start_q <= {start_q[STAGES-2:0], start_in};
            end_q <= {end_q[STAGES-2:0], end_in};
            wake_q <= {wake_q[STAGES-2:0], wake_in};
        end
    end

    // Leaf and length are read only with slot_start. Each stage loads them
    // with the start event that it passes on and holds them otherwise.
    wire [STAGES-1:0] stage_load = {start_q[STAGES-2:0], start_in};
    wire [6*STAGES+5:0]   leaf_chain;
    wire [12*STAGES+11:0] length_chain;

    assign leaf_chain[5:0] = leaf_in;
    assign length_chain[11:0] = length_in;

    genvar stage;

    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            reg  [5:0]  leaf_q;
            reg  [11:0] length_q;
            wire        stage_gate_enable = !rst_n || stage_load[stage];
            wire        stage_clk;

            bmrx_clock_gate u_stage_gate (
                .clk(clk),
                .enable(stage_gate_enable),
                .test_enable(test_mode),
                .gated_clk(stage_clk)
            );

            always @(posedge stage_clk) begin
                leaf_q <= leaf_chain[6 * stage +: 6];
                length_q <= length_chain[12 * stage +: 12];
            end

            always @(posedge clk) begin
                if (stage_load[stage])
                    assert (stage_gate_enable);
            end

            assign leaf_chain[6 * stage + 6 +: 6] = leaf_q;
            assign length_chain[12 * stage + 12 +: 12] = length_q;
        end
    endgenerate

    assign start_out = start_q[STAGES-1];
    assign end_out = end_q[STAGES-1];
    assign wake_out = wake_q[STAGES-1];
    assign leaf_out = leaf_chain[6*STAGES+5 -: 6];
    assign length_out = length_chain[12*STAGES+11 -: 12];

endmodule
