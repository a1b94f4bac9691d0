module lane_acq_polarization (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          drop,
    input  wire [7:0]    age,
    input  wire [14:0]   best,
    input  wire [6:0]    position,
    input  wire [13:0]   best_direct,
    input  wire [13:0]   best_cross,
    input  wire [15:0]   threshold,
    input  wire          use_stored,
    input  wire          stored_valid,
    input  wire [6:0]    stored_timing,
    input  wire          stored_swap,
    output reg           done,
    output reg           found,
    output reg  [6:0]    timing,
    output reg           swap,
    output reg           stored_used,
    output wire          loading
);

    localparam [7:0] DECISION_AGE = 8'd131;

    wire       apply_stored = use_stored && stored_valid;
    wire [7:0] stored_reach = {1'b0, stored_timing} + 8'd1;
    wire [7:0] position_reach = {1'b0, position} + 8'd1;
    wire       near = (stored_timing <= 7'd64) && (stored_reach >= {1'b0, position}) && (position_reach >= {1'b0, stored_timing});

    // a slot start or a slot end in the decision's cycle leaves the decision of the last slot in place
    wire       decide = (age == DECISION_AGE) && !drop;

    assign loading = decide || done;

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            found <= 1'b0;
            timing <= 7'd0;
            swap <= 1'b0;
            stored_used <= 1'b0;
        end else begin
            done <= decide;
            if (decide) begin
                found <= ({1'b0, best} >= threshold);
                timing <= (apply_stored && near) ? stored_timing : position;
                swap <= apply_stored ? stored_swap : (best_cross > best_direct);
                stored_used <= apply_stored;
            end
        end
    end

endmodule
