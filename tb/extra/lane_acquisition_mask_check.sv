`timescale 1ns/1ps

package lane_checks;
    int mask_cycles = 0;
    int mask_errors = 0;
endpackage

// Bound into every lane_acquisition, so it runs only where the lane keeps its hierarchy. The mutant
// check simulates a flat copy of the lane, which has no lane_acquisition, and the check is absent there.
module lane_acquisition_mask_check (
    input wire clk,
    input wire rst_n,
    input wire acquiring
);

    localparam MASKED_LAST = 36;
    localparam REPORTED = 10;

    // checked from the edge after the first reset, before which the flags hold their power-up values
    reg armed = 1'b0;

    always @(posedge clk) begin
        if (armed)
            lane_checks::mask_cycles = lane_checks::mask_cycles + 1;
        if (rst_n === 1'b0)
            armed <= 1'b1;
    end

    task automatic report(input integer entry, input reg flag, input reg [12:0] x_tap, input reg [12:0] y_tap);
        begin
            if (lane_checks::mask_errors < REPORTED)
                $display("ERROR acquisition mask in checked cycle %0d: entry %0d flag %b acquiring %b taps x %h y %h",
                         lane_checks::mask_cycles, entry, flag, acquiring, x_tap, y_tap);
            lane_checks::mask_errors = lane_checks::mask_errors + 1;
        end
    endtask

    genvar entry;
    generate
        for (entry = 0; entry <= MASKED_LAST; entry = entry + 2) begin : copy
            wire flag = lane_acquisition.correlated[entry].masked.tap_enable;
            wire [12:0] x_tap = lane_acquisition.correlated[entry].masked.x_masked;
            wire [12:0] y_tap = lane_acquisition.correlated[entry].masked.y_masked;

            always @(posedge clk) begin
                if (armed && (flag !== acquiring || (flag !== 1'b1 && (x_tap !== 13'd0 || y_tap !== 13'd0))))
                    report(entry, flag, x_tap, y_tap);
            end
        end
    endgenerate

endmodule

bind lane_acquisition lane_acquisition_mask_check mask_check (
    .clk(clk),
    .rst_n(rst_n),
    .acquiring(acquiring)
);
