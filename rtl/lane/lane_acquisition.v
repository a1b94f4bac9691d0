module lane_acquisition #(
    parameter TAP_DEPTH = 36
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          slot_start,
    input  wire          slot_end,
    input  wire          in_valid,
    input  wire [5:0]    in_xi,
    input  wire [5:0]    in_xq,
    input  wire [5:0]    in_yi,
    input  wire [5:0]    in_yq,
    input  wire [15:0]   threshold,
    input  wire          refine,
    input  wire          use_stored,
    input  wire          stored_valid,
    input  wire [15:0]   stored_frequency,
    input  wire [6:0]    stored_timing,
    input  wire          stored_swap,
    output wire [12:0]   x_tap,
    output wire [12:0]   y_tap,
    output wire          done,
    output wire          found,
    output wire          late,
    output wire [6:0]    timing,
    output wire          swap,
    output wire          stored_used,
    output wire [14:0]   metric,
    output wire [13:0]   metric_direct,
    output wire [13:0]   metric_cross,
    output wire [15:0]   frequency,
    output wire          frequency_ready
);

    // cycles since the registered slot start; a slot end stops the acquisition, so none of its work for the slot
    // runs after the slot, whose clock the top keeps only to the cycle after slot_end
    reg [7:0] age;
    reg       acquiring;
    wire      stop = slot_end && acquiring && !slot_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            age <= 8'hff;
        end else if (slot_start) begin
            age <= 8'd1;
        end else if (stop) begin
            age <= 8'hff;
        end else if (age != 8'hff) begin
            age <= age + 8'd1;
        end
    end

    // the correlators, the later delay-line entries, the peak search and the estimators run only from the slot
    // start to the last frequency step, which comes 31 cycles after the second half is taken at age 194 at the latest,
    // or to the slot's end if that comes first
    localparam [7:0] CLOSE_AGE = 8'd225;

    always @(posedge clk) begin
        if (!rst_n) begin
            acquiring <= 1'b0;
        end else if (slot_start) begin
            acquiring <= 1'b1;
        end else if ((age == CLOSE_AGE) || stop) begin
            acquiring <= 1'b0;
        end
    end

    wire acquisition_enable = slot_start || acquiring || !rst_n;
    wire acquisition_clk;

    bmrx_clock_gate_lvt u_acquisition_gate (
        .clk(clk),
        .enable(acquisition_enable),
        .test_enable(scan_en),
        .gated_clk(acquisition_clk)
    );

    wire [13*63-1:0] x_line;
    wire [13*63-1:0] y_line;

    lane_acq_delay_line #(
        .DEPTH(63),
        .FREE_DEPTH(TAP_DEPTH + 1)
    ) u_delay_line (
        .clk(clk),
        .acquisition_clk(acquisition_clk),
        .in_valid(in_valid),
        .in_xi(in_xi),
        .in_xq(in_xq),
        .in_yi(in_yi),
        .in_yq(in_yq),
        .x_line(x_line),
        .y_line(y_line)
    );

    assign x_tap = x_line[13*TAP_DEPTH +: 13];
    assign y_tap = y_line[13*TAP_DEPTH +: 13];

    // the even entries on the free clock reach the correlators only while acquiring, so their sums stay
    // still; the kept wires stop synthesis from moving the mask behind the adders, and each entry has its
    // own copy of the flag, because one register for all 494 mask gates arrives late at the adders
    wire [13*63-1:0] x_correlated;
    wire [13*63-1:0] y_correlated;

    genvar entry;
    generate
        for (entry = 0; entry < 63; entry = entry + 1) begin : correlated
            if ((entry <= TAP_DEPTH) && (entry % 2 == 0)) begin : masked
                reg tap_enable;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        tap_enable <= 1'b0;
                    end else if (slot_start) begin
                        tap_enable <= 1'b1;
                    end else if ((age == CLOSE_AGE) || stop) begin
                        tap_enable <= 1'b0;
                    end
                end

                (* keep *) wire [12:0] x_masked = x_line[13*entry +: 13] & {13{tap_enable}};
                (* keep *) wire [12:0] y_masked = y_line[13*entry +: 13] & {13{tap_enable}};
                assign x_correlated[13*entry +: 13] = x_masked;
                assign y_correlated[13*entry +: 13] = y_masked;
            end else begin : direct
                assign x_correlated[13*entry +: 13] = x_line[13*entry +: 13];
                assign y_correlated[13*entry +: 13] = y_line[13*entry +: 13];
            end
        end
    endgenerate

    // correlators in the order xx, xy, yx, yy (received polarization, sequence)
    localparam [63:0] SEQUENCE_X = 64'h1C2F95CD13C50C10;
    localparam [63:0] SEQUENCE_Y = 64'h9DD2C6F6B648E17C;

    wire [103:0] corr;

    lane_acq_correlator #(
        .SEQUENCE(SEQUENCE_X)
    ) u_corr_xx (
        .clk(acquisition_clk),
        .line(x_correlated),
        .corr_real(corr[12:0]),
        .corr_imag(corr[25:13])
    );

    lane_acq_correlator #(
        .SEQUENCE(SEQUENCE_Y)
    ) u_corr_xy (
        .clk(acquisition_clk),
        .line(x_correlated),
        .corr_real(corr[38:26]),
        .corr_imag(corr[51:39])
    );

    lane_acq_correlator #(
        .SEQUENCE(SEQUENCE_X)
    ) u_corr_yx (
        .clk(acquisition_clk),
        .line(y_correlated),
        .corr_real(corr[64:52]),
        .corr_imag(corr[77:65])
    );

    lane_acq_correlator #(
        .SEQUENCE(SEQUENCE_Y)
    ) u_corr_yy (
        .clk(acquisition_clk),
        .line(y_correlated),
        .corr_real(corr[90:78]),
        .corr_imag(corr[103:91])
    );

    wire [6:0]   position;
    // only the upper bits of the running metric set the frequency operands' scale
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0]  metric_now;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [103:0] held;
    wire         take_first;
    wire         take_second;
    wire         peak_loading;
    wire         decision_loading;
    wire         frequency_loading;

    lane_acq_peak u_peak (
        .clk(acquisition_clk),
        .rst_n(rst_n),
        .age(age),
        .corr(corr),
        .threshold(threshold),
        .best(metric),
        .position(position),
        .best_direct(metric_direct),
        .best_cross(metric_cross),
        .held(held),
        .metric(metric_now),
        .take_first(take_first),
        .take_second(take_second),
        .late(late),
        .loading(peak_loading)
    );

    lane_acq_polarization u_polarization (
        .clk(acquisition_clk),
        .rst_n(rst_n),
        .drop(slot_start || stop),
        .age(age),
        .best(metric),
        .position(position),
        .best_direct(metric_direct),
        .best_cross(metric_cross),
        .threshold(threshold),
        .use_stored(use_stored),
        .stored_valid(stored_valid),
        .stored_timing(stored_timing),
        .stored_swap(stored_swap),
        .done(done),
        .found(found),
        .timing(timing),
        .swap(swap),
        .stored_used(stored_used),
        .loading(decision_loading)
    );

    lane_acq_frequency u_frequency (
        .clk(acquisition_clk),
        .rst_n(rst_n),
        .clear(slot_start || stop),
        .held(held),
        .take_first(take_first),
        .take_second(take_second),
        .scale(metric_now[14:8]),
        .seed(stored_frequency),
        .refine(refine),
        .frequency(frequency),
        .ready(frequency_ready),
        .loading(frequency_loading)
    );

    // no register on the acquisition clock may miss a load
    always @(posedge clk) begin
        if (!rst_n || peak_loading || decision_loading || frequency_loading) begin
            assert (acquisition_enable);
        end
    end

endmodule
