module top_scheduler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         push,
    input  wire [2:0]   push_lane,
    input  wire [5:0]   push_leaf,
    input  wire [11:0]  push_length,
    input  wire [31:0]  push_wake,
    input  wire [31:0]  push_end,
    input  wire         align,
    input  wire [31:0]  align_time,
    input  wire         keep_open,
    output wire [31:0]  timebase,
    output wire [31:0]  cycle,
    output wire [31:0]  base_offset,
    output wire         aligned,
    output wire [255:0] record_end,
    output wire [7:0]   record_valid,
    output wire [23:0]  queue_level,
    output wire [7:0]   event_start,
    output wire [7:0]   event_end,
    output wire [7:0]   event_wake,
    output wire [47:0]  event_leaf,
    output wire [95:0]  event_length
);

    // slot cycles minus one, counted from the start event to the end event
    localparam [13:0] SLOT_LAST = 14'd703;

    // Queued grants wait on the cycle counter, so an alignment moves the
    // timebase without moving them. The offset is the timebase minus the
    // cycle counter, and T + ~cycle equals T - (cycle + 1).
    reg [31:0] timebase_q;
    reg [31:0] cycle_q;
    reg [31:0] offset_q;
    reg        aligned_q;

    always @(posedge clk) begin
        if (!rst_n)
            cycle_q <= 32'd0;
        else
            cycle_q <= cycle_q + 32'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            timebase_q <= 32'd0;
        else if (align)
            timebase_q <= align_time;
        else
            timebase_q <= timebase_q + 32'd1;
    end

    wire offset_gate_enable = !rst_n || align;
    wire offset_clk;

    bmrx_clock_gate u_offset_gate (
        .clk(clk),
        .enable(offset_gate_enable),
        .test_enable(test_mode),
        .gated_clk(offset_clk)
    );

    always @(posedge offset_clk) begin
        if (!rst_n)
            offset_q <= 32'd0;
        else
            offset_q <= align_time + ~cycle_q;
    end

    always @(posedge clk) begin
        if (!rst_n || align)
            assert (offset_gate_enable);
    end

    always @(posedge clk) begin
        if (!rst_n)
            aligned_q <= 1'b0;
        else if (align)
            aligned_q <= 1'b1;
    end

    assign timebase = timebase_q;
    assign cycle = cycle_q;
    assign base_offset = offset_q;
    assign aligned = aligned_q;

    // one queue of four grants for each lane
    genvar lane;
    genvar entry;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [127:0] wake_time;
            wire [23:0]  leaf;
            wire [47:0]  length;
            reg  [1:0]   write_index;
            reg  [1:0]   read_index;
            reg  [2:0]   level;
            reg  [31:0]  end_time;

            wire lane_push = push && (push_lane == lane);
            wire due = (level != 3'd0) && (wake_time[32 * read_index +: 32] == cycle_q);

            // queue entries, each on its own gate
            for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
                reg  [31:0] entry_wake;
                reg  [5:0]  entry_leaf;
                reg  [11:0] entry_length;
                wire        entry_load = lane_push && (write_index == entry);
                wire        entry_gate_enable = !rst_n || entry_load;
                wire        entry_clk;

                bmrx_clock_gate u_entry_gate (
                    .clk(clk),
                    .enable(entry_gate_enable),
                    .test_enable(test_mode),
                    .gated_clk(entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry_wake <= push_wake;
                    entry_leaf <= push_leaf;
                    entry_length <= push_length;
                end

                always @(posedge clk) begin
                    if (entry_load)
                        assert (entry_gate_enable);
                end

                assign wake_time[32 * entry +: 32] = entry_wake;
                assign leaf[6 * entry +: 6] = entry_leaf;
                assign length[12 * entry +: 12] = entry_length;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_index <= 2'd0;
                    read_index <= 2'd0;
                    level <= 3'd0;
                end else begin
                    if (lane_push)
                        write_index <= write_index + 2'd1;
                    if (due)
                        read_index <= read_index + 2'd1;
                    if (lane_push && !due)
                        level <= level + 3'd1;
                    else if (due && !lane_push)
                        level <= level - 3'd1;
                end
            end

            wire end_gate_enable = !rst_n || lane_push;
            wire end_clk;

            bmrx_clock_gate u_end_gate (
                .clk(clk),
                .enable(end_gate_enable),
                .test_enable(test_mode),
                .gated_clk(end_clk)
            );

            always @(posedge end_clk) begin
                end_time <= push_end;
            end

            always @(posedge clk) begin
                if (lane_push)
                    assert (end_gate_enable);
            end

            // the decoder drops a grant for a full queue before it gets here
            always @(posedge clk) begin
                if (rst_n && lane_push)
                    assert (level != 3'd4 || due);
            end

            // launch: the start event leaves three cycles after the wake
            reg [1:0]  launch;
            reg        start_q;
            reg        end_q;
            reg        wake_q;
            reg [5:0]  slot_leaf;
            reg [11:0] slot_length;
            reg [13:0] remaining;

            always @(posedge clk) begin
                if (!rst_n)
                    launch <= 2'd0;
                else
                    launch <= {launch[0], due};
            end

            always @(posedge clk) begin
                if (due) begin
                    slot_leaf <= leaf[6 * read_index +: 6];
                    slot_length <= length[12 * read_index +: 12];
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    start_q <= 1'b0;
                else
                    start_q <= launch[1];
            end

            always @(posedge clk) begin
                if (!rst_n)
                    remaining <= 14'd0;
                else if (launch[1])
                    remaining <= {1'b0, slot_length, 1'b0} + SLOT_LAST;
                else if (remaining != 14'd0)
                    remaining <= remaining - 14'd1;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    end_q <= 1'b0;
                else
                    end_q <= remaining == 14'd1;
            end

            // the wake term runs from the wake to the end event, and also marks
            // the lane's last slot as live for the overlap rule
            always @(posedge clk) begin
                if (!rst_n)
                    wake_q <= 1'b0;
                else if (due)
                    wake_q <= 1'b1;
                else if (end_q)
                    wake_q <= 1'b0;
            end

            assign record_end[32 * lane +: 32] = end_time;
            assign record_valid[lane] = (level != 3'd0) || wake_q;
            assign queue_level[3 * lane +: 3] = level;
            assign event_start[lane] = start_q;
            assign event_end[lane] = end_q;
            assign event_wake[lane] = wake_q || keep_open;
            assign event_leaf[6 * lane +: 6] = slot_leaf;
            assign event_length[12 * lane +: 12] = slot_length;
        end
    endgenerate

endmodule
