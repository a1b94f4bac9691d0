module top_event_pipe (
    input  wire        clk,
    input  wire        rst_n,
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
    reg [5:0]        leaf_q [0:STAGES-1];
    reg [11:0]       length_q [0:STAGES-1];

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

    integer stage;

    always @(posedge clk) begin
        leaf_q[0] <= leaf_in;
        length_q[0] <= length_in;
        for (stage = 1; stage < STAGES; stage = stage + 1) begin
            leaf_q[stage] <= leaf_q[stage - 1];
            length_q[stage] <= length_q[stage - 1];
        end
    end

    assign start_out = start_q[STAGES-1];
    assign end_out = end_q[STAGES-1];
    assign wake_out = wake_q[STAGES-1];
    assign leaf_out = leaf_q[STAGES-1];
    assign length_out = length_q[STAGES-1];

endmodule
