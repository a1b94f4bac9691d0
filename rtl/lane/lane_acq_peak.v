module lane_acq_peak (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [7:0]    age,
    input  wire [103:0]  corr,
    input  wire [15:0]   threshold,
    output reg  [14:0]   best,
    output reg  [6:0]    position,
    output reg  [13:0]   best_direct,
    output reg  [13:0]   best_cross,
    output reg  [103:0]  held,
    output wire [14:0]   metric,
    output wire          take_first,
    output wire          take_second,
    output reg           late,
    output wire          loading
);

    // correlation at position n is compared when age is n + 4
    localparam [7:0] SEARCH_FIRST_AGE = 8'd66;
    localparam [7:0] SEARCH_LAST_AGE = 8'd130;

    function [12:0] magnitude;
        input [12:0] value;
        begin
            magnitude = value[12] ? (~value + 13'd1) : value;
        end
    endfunction

    function [12:0] larger;
        input [12:0] real_part;
        input [12:0] imag_part;
        begin
            larger = (magnitude(real_part) > magnitude(imag_part)) ? magnitude(real_part) : magnitude(imag_part);
        end
    endfunction

    // metric stage: |re| + |im| of the four correlations by path, and the sum of their max(|re|, |im|)
    reg [13:0] direct_metric;
    reg [13:0] cross_metric;
    reg [13:0] larger_metric;
    reg [13:0] best_larger;

    always @(posedge clk) begin
        direct_metric <= magnitude(corr[12:0]) + magnitude(corr[25:13]) + magnitude(corr[90:78]) + magnitude(corr[103:91]);
        cross_metric <= magnitude(corr[38:26]) + magnitude(corr[51:39]) + magnitude(corr[64:52]) + magnitude(corr[77:65]);
        larger_metric <= larger(corr[12:0], corr[25:13]) + larger(corr[38:26], corr[51:39])
                         + larger(corr[64:52], corr[77:65]) + larger(corr[90:78], corr[103:91]);
        held <= corr;
    end

    // search over positions 62 to 126
    assign metric = direct_metric + cross_metric;
    wire        searching = (age >= SEARCH_FIRST_AGE) && (age <= SEARCH_LAST_AGE);
    wire [6:0]  candidate = age[6:0] - SEARCH_FIRST_AGE[6:0];

    // a burst at d = 0 or 1 shows its peak again with the second half at positions 125 and 126, so a found best
    // at 62 or 63 keeps them out; a burst at d = 63 or 64 has only noise there, below the threshold
    wire        window_end = (age == SEARCH_LAST_AGE - 8'd1) || (age == SEARCH_LAST_AGE);
    wire        window_end_hold = window_end && (position <= 7'd1) && ({1'b0, best} >= threshold);
    wire        replace = (age == SEARCH_FIRST_AGE) || (searching && (metric > best) && !window_end_hold);
    wire [6:0]  position_next = replace ? candidate : position;

    assign take_first = replace;
    assign take_second = ({1'b0, age} == {2'b00, position_next} + 9'd130);

    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 7'd0;
        end else if (replace) begin
            position <= candidate;
        end
    end

    // a burst that starts after the window keeps rising past the window's last position, so a metric of more than
    // 1.5 times the best from there up to two positions before the best's repeat in the second half marks it late
    wire        guard = (age > SEARCH_LAST_AGE) && ({1'b0, age} <= {2'b00, position} + 9'd128);
    wire [16:0] metric_twice = {1'b0, metric, 1'b0};
    wire [16:0] best_thrice = {2'b00, best} + {1'b0, best, 1'b0};
    wire        rising = (metric_twice > best_thrice);

    // a rising level can carry the best of a burst found at 62 or 63 through the positions between to its repeat
    // at 125 or 126, so such a burst is marked late at the window's end
    wire        metric_found = ({1'b0, metric} >= threshold);
    reg         early_found;

    always @(posedge clk) begin
        if (!rst_n) begin
            early_found <= 1'b0;
        end else if (age == SEARCH_FIRST_AGE) begin
            early_found <= metric_found;
        end else if ((age == SEARCH_FIRST_AGE + 8'd1) && metric_found) begin
            early_found <= 1'b1;
        end
    end

    wire        repeat_found = (age == SEARCH_LAST_AGE + 8'd1) && early_found && (position >= 7'd63);

    // a burst found at 125 or 126 repeats its peak 64 positions later with its second preamble half; a repeat metric
    // there of less than 5/8 of the best's shows that the best was itself the second half of a burst at d = 0 or 1.
    // The repeat metric adds max(|re|, |im|) of each correlation to the metric, so that it lies within 2 to 2.24
    // times the sum of their moduli at any phase; |re| + |im| alone moves by up to 1.41 times when a frequency
    // offset turns the correlations between the halves
    wire [15:0] repeat_metric = {1'b0, metric} + {2'b00, larger_metric};
    wire [15:0] best_repeat_metric = {1'b0, best} + {2'b00, best_larger};
    wire [18:0] repeat_eightfold = {repeat_metric, 3'b000};
    wire [18:0] best_fivefold = {1'b0, best_repeat_metric, 2'b00} + {3'b000, best_repeat_metric};
    wire        repeat_missing = take_second && (position >= 7'd63) && (repeat_eightfold < best_fivefold);

    always @(posedge clk) begin
        if (!rst_n) begin
            late <= 1'b0;
        end else if (age == SEARCH_FIRST_AGE) begin
            late <= 1'b0;
        end else if ((guard && rising) || repeat_found || repeat_missing) begin
            late <= 1'b1;
        end
    end

    assign loading = replace || (guard && rising) || repeat_found || repeat_missing || (age == SEARCH_FIRST_AGE + 8'd1);

    always @(posedge clk) begin
        if (replace) begin
            best <= metric;
            best_direct <= direct_metric;
            best_cross <= cross_metric;
            best_larger <= larger_metric;
        end
    end

endmodule
