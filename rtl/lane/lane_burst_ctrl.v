module lane_burst_ctrl #(
    parameter        TAP_DEPTH = 36,
    parameter [63:0] CFG_DEFAULTS = 64'd0
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          slot_start,
    input  wire [5:0]    slot_leaf,
    input  wire [11:0]   slot_length,
    input  wire          slot_end,
    input  wire          seed_valid,
    input  wire [1:0]    seed_index,
    input  wire [24:0]   seed_state,
    // reserved setting bits are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]   cfg,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          acq_done,
    input  wire          acq_found,
    input  wire          acq_late,
    input  wire [6:0]    acq_timing,
    input  wire          acq_swap,
    input  wire          acq_stored_used,
    input  wire [14:0]   acq_metric,
    input  wire [13:0]   acq_direct,
    input  wire [13:0]   acq_cross,
    input  wire [15:0]   acq_frequency,
    input  wire          acq_frequency_ready,
    input  wire          pipe_busy,
    input  wire          be_out_valid,
    input  wire          be_out_last,
    input  wire [15:0]   be_error_power,
    output reg  [3:0]    mu_train,
    output reg  [3:0]    mu_track,
    output reg  [3:0]    cr_gain,
    output reg  [15:0]   threshold,
    output reg           refine,
    output reg           use_stored,
    output reg           stored_valid,
    output reg  [15:0]   stored_frequency,
    output reg  [6:0]    stored_timing,
    output reg           stored_swap,
    output wire          tap_valid,
    output wire          phase_start,
    output wire          tap_phase,
    output wire [1:0]    tap_kind,
    output wire          tap_first,
    output wire          tap_last,
    output reg  [5:0]    leaf,
    output wire          fail_beat,
    output wire          wb_issue,
    output wire [1:0]    wb_word,
    output wire [127:0]  state_word,
    output wire          active_next,
    output wire [127:0]  status
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ACQUIRE = 3'd1;
    localparam [2:0] TRAIN = 3'd2;
    localparam [2:0] TRACK = 3'd3;
    localparam [2:0] DRAIN = 3'd4;

    // offsets from the on-time sample of the 32nd preamble symbol
    localparam [13:0] STREAM_BEGIN = 14'd58;
    localparam [13:0] TRAINING_BEGIN = 14'd66;
    localparam [13:0] PAYLOAD_BEGIN = 14'd578;
    localparam [13:0] TAP_BASE = TAP_DEPTH + 63;
    localparam [3:0]  STREAM_TAIL = 4'd8;
    localparam [13:0] DECISION_OFFSET = 14'd133 - TAP_BASE;
    localparam [13:0] PAYLOAD_ARRIVAL = PAYLOAD_BEGIN + 14'd62 - TAP_BASE;
    localparam [4:0]  WRITEBACK_DELAY = 5'd12;
    localparam [4:0]  WRITEBACK_FIRST = WRITEBACK_DELAY + 5'd3;
    localparam [4:0]  WRITEBACK_LAST = WRITEBACK_FIRST + 5'd3;

    reg [2:0]  state;
    reg [3:0]  age;
    reg [13:0] stream_end;
    reg [12:0] final_symbol;
    reg [13:0] offset;
    reg        decided;
    reg        streaming;
    reg [3:0]  tail_count;
    reg [4:0]  drain_count;
    reg        symbols_done;

    // settings and slot fields, taken at the slot start
    wire settings_enable = slot_start || !rst_n;
    wire settings_clk;

    bmrx_clock_gate_lvt u_settings_gate (
        .clk(clk),
        .enable(settings_enable),
        .test_enable(scan_en),
        .gated_clk(settings_clk)
    );

    always @(posedge settings_clk) begin
        if (!rst_n) begin
            mu_train <= CFG_DEFAULTS[3:0];
            mu_track <= CFG_DEFAULTS[7:4];
            cr_gain <= CFG_DEFAULTS[11:8];
            threshold <= CFG_DEFAULTS[31:16];
            refine <= CFG_DEFAULTS[32];
            use_stored <= CFG_DEFAULTS[33];
        end else begin
            mu_train <= cfg[3:0];
            mu_track <= cfg[7:4];
            cr_gain <= cfg[11:8];
            threshold <= cfg[31:16];
            refine <= cfg[32];
            use_stored <= cfg[33];
        end
    end

    // the slot fields have no reset, and a load during reset is never read before the next slot start
    always @(posedge settings_clk) begin
        leaf <= slot_leaf;
        stream_end <= PAYLOAD_BEGIN + {1'b0, slot_length, 1'b0};
        final_symbol <= PAYLOAD_BEGIN[13:1] - 13'd1 + {1'b0, slot_length};
    end

    // stored state, from seed word 3 or cleared at the slot start
    wire state_seed = seed_valid && (seed_index == 2'd3);
    wire stored_enable = state_seed || slot_start || !rst_n;
    wire stored_clk;

    bmrx_clock_gate_lvt u_stored_gate (
        .clk(clk),
        .enable(stored_enable),
        .test_enable(scan_en),
        .gated_clk(stored_clk)
    );

    always @(posedge stored_clk) begin
        if (rst_n && state_seed) begin
            stored_valid <= seed_state[24];
            stored_frequency <= seed_state[15:0];
            stored_timing <= seed_state[22:16];
            stored_swap <= seed_state[23];
        end else begin
            stored_valid <= 1'b0;
            stored_frequency <= 16'd0;
            stored_timing <= 7'd0;
            stored_swap <= 1'b0;
        end
    end

    // slot age, 1 in the cycle after slot_start, counted to the seed check at 12 and then idle (0)
    localparam [3:0] SEED_CHECK_AGE = 4'd12;

    always @(posedge clk) begin
        if (!rst_n) begin
            age <= 4'd0;
        end else if (slot_start) begin
            age <= 4'd1;
        end else if (age == SEED_CHECK_AGE) begin
            age <= 4'd0;
        end else if (age != 4'd0) begin
            age <= age + 4'd1;
        end
    end

    // the lane asks for its clock up to the seed check, however early the slot ends
    wire seed_hold = (age != 4'd0) && (age != SEED_CHECK_AGE);

    // offset of the sample at the delay-line tap, counted from the decision on
    always @(posedge clk) begin
        if (acq_done) begin
            offset <= DECISION_OFFSET - {7'd0, acq_timing};
        end else begin
            offset <= offset + 14'd1;
        end
    end

    // sample stream at the delay-line tap; the back end needs 8 more samples after the last
    // training or payload sample, so every stream ends with a tail of kind 0
    wire        in_range = (offset >= STREAM_BEGIN) && (offset < stream_end);
    wire        main = streaming && in_range;
    wire        tail = (tail_count != 4'd0);

    assign tap_valid = main || tail;
    assign phase_start = streaming && (offset == STREAM_BEGIN - 14'd1);
    assign tap_phase = offset[0];
    assign tap_kind = (tail || (offset < TRAINING_BEGIN)) ? 2'd0 : ((offset < PAYLOAD_BEGIN) ? 2'd1 : 2'd2);
    assign tap_first = main && ((offset[13:1] == TRAINING_BEGIN[13:1]) || (offset[13:1] == PAYLOAD_BEGIN[13:1]));
    assign tap_last = main && (offset[13:1] == final_symbol);

    wire stream_final = tap_last && tap_phase;

    // a slot that ends before its first payload sample arrived fails the burst
    wire        abort = slot_end && ((state == ACQUIRE) || (state == TRAIN)) && (!decided || ($signed(offset) < $signed(PAYLOAD_ARRIVAL)));
    // a found preamble that came after the window fails like a missed one
    wire        reject = decided && acq_found && acq_late && (state == ACQUIRE);
    wire        miss = (acq_done && !acq_found && (state == ACQUIRE)) || reject;

    wire wb_active = (state == DRAIN) && (drain_count >= WRITEBACK_FIRST) && (drain_count <= WRITEBACK_LAST);
    wire wb_final = (state == DRAIN) && (drain_count == WRITEBACK_LAST);
    wire last_symbol = be_out_valid && be_out_last;
    wire finished = wb_final && (symbols_done || last_symbol);

    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        if (slot_start) begin
            state_next = ACQUIRE;
        end else begin
            case (state)
                ACQUIRE: begin
                    if (miss || abort) begin
                        state_next = IDLE;
                    end else if (tap_valid && (offset == TRAINING_BEGIN)) begin
                        state_next = TRAIN;
                    end
                end
                TRAIN: begin
                    if (abort) begin
                        state_next = IDLE;
                    end else if (tap_valid && (offset == PAYLOAD_BEGIN)) begin
                        state_next = TRACK;
                    end
                end
                TRACK: begin
                    if (stream_final) begin
                        state_next = DRAIN;
                    end
                end
                DRAIN: begin
                    if (finished || (drain_count > WRITEBACK_LAST && (symbols_done || last_symbol))) begin
                        state_next = IDLE;
                    end
                end
                default: begin
                    state_next = IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            decided <= 1'b0;
            streaming <= 1'b0;
            tail_count <= 4'd0;
            drain_count <= 5'd0;
            symbols_done <= 1'b0;
        end else begin
            state <= state_next;
            if (slot_start) begin
                decided <= 1'b0;
            end else if (acq_done) begin
                decided <= 1'b1;
            end
            if (slot_start || abort || stream_final || reject) begin
                streaming <= 1'b0;
            end else if (acq_done && acq_found && (state == ACQUIRE)) begin
                streaming <= 1'b1;
            end
            if (slot_start) begin
                tail_count <= 4'd0;
            end else if (stream_final || (abort && main)) begin
                tail_count <= STREAM_TAIL;
            end else if (tail) begin
                tail_count <= tail_count - 4'd1;
            end
            if (stream_final) begin
                drain_count <= 5'd1;
            end else if ((state == DRAIN) && (drain_count != 5'h1f)) begin
                drain_count <= drain_count + 5'd1;
            end
            if (slot_start) begin
                symbols_done <= 1'b0;
            end else if (last_symbol && ((state == TRACK) || (state == DRAIN))) begin
                symbols_done <= 1'b1;
            end
        end
    end

    assign fail_beat = !slot_start && (miss || abort);
    assign wb_issue = wb_active && !slot_start;
    assign wb_word = drain_count[1:0] - WRITEBACK_FIRST[1:0];
    assign active_next = (state_next != IDLE) || tap_valid || pipe_busy || seed_hold;

    assign state_word = {1'b1, 63'd0, 2'b00, acq_cross, 2'b00, acq_direct, 7'd0, acq_swap, 1'b0, acq_timing, acq_frequency};

    // seed words must all be in by the twelfth cycle after slot_start at the pins
    reg [2:0] seed_count;
    wire [2:0] seeds_seen = seed_count + {2'd0, seed_valid};
    wire       seed_check = (age == SEED_CHECK_AGE);

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_count <= 3'd0;
        end else if (slot_start) begin
            seed_count <= {2'd0, seed_valid};
        end else if (seed_valid && (seed_count != 3'd7)) begin
            seed_count <= seed_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && seed_check) begin
            assert (seeds_seen >= 3'd4);
        end
        if (rst_n && slot_start) begin
            assert (state == IDLE);
        end
        if (rst_n && streaming && (offset == STREAM_BEGIN)) begin
            assert (acq_frequency_ready);
        end
    end

    // status
    reg [7:0]  result;
    reg [14:0] last_metric;
    reg [15:0] last_frequency;
    reg [6:0]  last_timing;
    reg [5:0]  last_leaf;
    reg [15:0] completed;
    reg [15:0] failed;
    reg [7:0]  late_seeds;

    wire conclude_fail = fail_beat;
    wire conclude_good = wb_final && !slot_start;

    // status of the last burst and the burst counters, loaded when a burst concludes
    wire status_enable = conclude_fail || conclude_good || !rst_n;
    wire status_clk;

    bmrx_clock_gate_lvt u_status_gate (
        .clk(clk),
        .enable(status_enable),
        .test_enable(scan_en),
        .gated_clk(status_clk)
    );

    always @(posedge status_clk) begin
        if (!rst_n) begin
            result <= 8'd0;
            last_metric <= 15'd0;
            last_frequency <= 16'd0;
            last_timing <= 7'd0;
            last_leaf <= 6'd0;
            completed <= 16'd0;
            failed <= 16'd0;
        end else begin
            result <= {1'b0, reject, abort, acq_stored_used, acq_swap, conclude_fail, conclude_good, decided && acq_found && !reject};
            last_metric <= acq_metric;
            last_frequency <= acq_frequency;
            last_timing <= acq_timing;
            last_leaf <= leaf;
            completed <= completed + {15'd0, conclude_good};
            failed <= failed + {15'd0, conclude_fail};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            late_seeds <= 8'd0;
        end else begin
            if (seed_check && (seeds_seen < 3'd4) && (late_seeds != 8'hff)) begin
                late_seeds <= late_seeds + 8'd1;
            end
        end
    end

    // every load of a gated bank finds its gate open
    always @(posedge clk) begin
        if (!rst_n || slot_start) begin
            assert (settings_enable);
        end
        if (!rst_n || state_seed || slot_start) begin
            assert (stored_enable);
        end
        if (!rst_n || conclude_fail || conclude_good) begin
            assert (status_enable);
        end
    end

    assign status = {8'd0, late_seeds, be_error_power, failed, completed, 2'b00, last_leaf, 1'b0, last_timing, last_frequency, 1'b0, last_metric, result, 5'd0, state};

endmodule
