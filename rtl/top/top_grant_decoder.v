module top_grant_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         flush,
    input  wire [31:0]  word,
    input  wire         word_valid,
    output wire         word_ready,
    input  wire [31:0]  timebase,
    input  wire [31:0]  cycle,
    input  wire [31:0]  base_offset,
    input  wire         aligned,
    input  wire [255:0] record_end,
    input  wire [7:0]   record_valid,
    input  wire [23:0]  queue_level,
    input  wire         counters_clear,
    output reg          push,
    output reg  [2:0]   push_lane,
    output reg  [5:0]   push_leaf,
    output reg  [11:0]  push_length,
    output reg  [31:0]  push_wake,
    output reg  [31:0]  push_end,
    output reg          align,
    output reg  [31:0]  align_time,
    output wire [7:0]   drop_flags,
    output wire [47:0]  drop_counts,
    output wire [7:0]   accepted_count
);

    localparam KIND_GRANT = 2'd0;
    localparam KIND_ALIGN = 2'd1;

    // slot start minus the wake lead of the scheduler
    localparam [31:0] WAKE_AHEAD = 32'd7;

    // slot cycles of a payload L are 2L + 704, and the guard adds 64
    localparam [13:0] SLOT_BASE = 14'd704;
    localparam [13:0] GUARD = 14'd64;

    localparam [31:0] LEAD_MIN = 32'd128;

    localparam OUT_NONE = 3'd0;
    localparam OUT_MALFORMED = 3'd1;
    localparam OUT_ALIGN = 3'd2;
    localparam OUT_UNALIGNED = 3'd3;
    localparam OUT_LATE = 3'd4;
    localparam OUT_OVERLAP = 3'd5;
    localparam OUT_FULL = 3'd6;
    localparam OUT_ACCEPT = 3'd7;

    // word assembly
    reg         have_first;
    reg  [30:0] first;
    reg         command_valid;
    reg  [1:0]  command_kind;
    reg  [2:0]  command_lane;
    reg  [5:0]  command_leaf;
    reg  [11:0] command_length;
    reg  [31:0] command_time;
    reg  [31:0] command_end;
    reg         command_malformed;

    // arithmetic stage
    reg         check_valid;
    reg  [1:0]  check_kind;
    reg  [2:0]  check_lane;
    reg  [5:0]  check_leaf;
    reg  [11:0] check_length;
    reg  [31:0] check_time;
    reg         check_malformed;
    reg  [31:0] check_lead;
    reg  [31:0] check_start;
    reg  [31:0] check_distance;
    reg         check_record;
    reg         check_full;

    // a second word waits until the command ahead of it has updated the lane
    // state that its own checks read
    reg  [2:0]  result;
    wire stall = command_valid || check_valid || (result != OUT_NONE);
    wire take = word_valid && word_ready;
    wire is_first = word[31];

    assign word_ready = is_first || !stall;

    wire stray = take && !is_first && !have_first;
    wire replaced = take && is_first && have_first;
    wire complete = take && !is_first && have_first;

    always @(posedge clk) begin
        if (!rst_n || flush)
            have_first <= 1'b0;
        else if (take)
            have_first <= is_first;
    end

    // a first word is taken whatever the ready
    wire first_load = take && is_first;
    wire first_gate_enable = !rst_n || (word_valid && is_first);
    wire first_clk;

    bmrx_clock_gate u_first_gate (
        .clk(clk),
        .enable(first_gate_enable),
        .test_enable(test_mode),
        .gated_clk(first_clk)
    );

    always @(posedge first_clk) begin
        first <= word[30:0];
    end

    always @(posedge clk) begin
        if (first_load)
            assert (first_gate_enable);
    end

    always @(posedge clk) begin
        if (!rst_n)
            command_valid <= 1'b0;
        else
            command_valid <= complete && !flush;
    end

    wire command_gate_enable = !rst_n || complete;
    wire command_clk;

    bmrx_clock_gate u_command_gate (
        .clk(clk),
        .enable(command_gate_enable),
        .test_enable(test_mode),
        .gated_clk(command_clk)
    );

    always @(posedge clk) begin
        if (complete)
            assert (command_gate_enable);
    end

    always @(posedge command_clk) begin
        command_kind <= first[30:29];
        command_lane <= first[28:26];
        command_leaf <= first[25:20];
        command_length <= first[19:8];
        command_time <= {first[7:0], word[23:0]};
        command_end <= record_end[32 * first[28:26] +: 32];
        command_malformed <= first[30] || (word[30:24] != 7'd0) || (first[30:29] == KIND_GRANT && first[19:8] == 12'd0);
    end

    // lead, start and distance to the lane's free time
    // A level of four is the only one with bit 2 set.
    wire        lane_full = queue_level[3 * command_lane + 2];

    always @(posedge clk) begin
        if (!rst_n)
            check_valid <= 1'b0;
        else
            check_valid <= command_valid;
    end

    wire check_gate_enable = !rst_n || command_valid;
    wire check_clk;

    bmrx_clock_gate u_check_gate (
        .clk(clk),
        .enable(check_gate_enable),
        .test_enable(test_mode),
        .gated_clk(check_clk)
    );

    always @(posedge clk) begin
        if (command_valid)
            assert (check_gate_enable);
    end

    always @(posedge check_clk) begin
        check_kind <= command_kind;
        check_lane <= command_lane;
        check_leaf <= command_leaf;
        check_length <= command_length;
        check_time <= command_time;
        check_malformed <= command_malformed;
        check_lead <= command_time - timebase;
        check_start <= command_time - base_offset;
        check_distance <= command_end - cycle;
        check_record <= record_valid[command_lane];
        check_full <= lane_full;
    end

    // rules in order
    wire late = (check_lead < LEAD_MIN) || check_lead[31];
    wire overlap = check_record && (check_lead < check_distance);
    wire [13:0] span = {1'b0, check_length, 1'b0} + SLOT_BASE + GUARD;
    reg  [2:0]  outcome;

    always @(*) begin
        if (!check_valid)
            outcome = OUT_NONE;
        else if (check_malformed)
            outcome = OUT_MALFORMED;
        else if (check_kind == KIND_ALIGN)
            outcome = OUT_ALIGN;
        else if (!aligned)
            outcome = OUT_UNALIGNED;
        else if (late)
            outcome = OUT_LATE;
        else if (overlap)
            outcome = OUT_OVERLAP;
        else if (check_full)
            outcome = OUT_FULL;
        else
            outcome = OUT_ACCEPT;
    end

    // outcome registers
    always @(posedge clk) begin
        if (!rst_n) begin
            result <= OUT_NONE;
            push <= 1'b0;
            align <= 1'b0;
        end else begin
            result <= outcome;
            push <= outcome == OUT_ACCEPT;
            align <= outcome == OUT_ALIGN;
        end
    end

    wire push_gate_enable = !rst_n || check_valid;
    wire push_clk;

    bmrx_clock_gate u_push_gate (
        .clk(clk),
        .enable(push_gate_enable),
        .test_enable(test_mode),
        .gated_clk(push_clk)
    );

    always @(posedge clk) begin
        if (check_valid)
            assert (push_gate_enable);
    end

    always @(posedge push_clk) begin
        push_lane <= check_lane;
        push_leaf <= check_leaf;
        push_length <= check_length;
        push_wake <= check_start - WAKE_AHEAD;
        push_end <= check_start + {18'd0, span};
        align_time <= check_time;
    end

    // drop flags and counters
    wire [5:0] drop;

    assign drop[0] = result == OUT_MALFORMED;
    assign drop[1] = result == OUT_UNALIGNED;
    assign drop[2] = result == OUT_LATE;
    assign drop[3] = result == OUT_OVERLAP;
    assign drop[4] = result == OUT_FULL;
    assign drop[5] = stray || replaced;

    reg [5:0] flags;
    reg [7:0] accepted;

    genvar reason;
    generate
        for (reason = 0; reason < 6; reason = reason + 1) begin : g_reason
            reg [7:0] count;

            always @(posedge clk) begin
                if (!rst_n || counters_clear)
                    count <= 8'd0;
                else if (drop[reason] && count != 8'hFF)
                    count <= count + 8'd1;
            end

            always @(posedge clk) begin
                if (!rst_n || counters_clear)
                    flags[reason] <= 1'b0;
                else if (drop[reason])
                    flags[reason] <= 1'b1;
            end

            assign drop_counts[8 * reason +: 8] = count;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || counters_clear)
            accepted <= 8'd0;
        else if (push)
            accepted <= accepted + 8'd1;
    end

    assign drop_flags = {1'b0, aligned, flags};
    assign accepted_count = accepted;

endmodule
