module lane_acq_correlator #(
    parameter [63:0] SEQUENCE = 64'd0
) (
    input  wire               clk,
    input  wire [13*63-1:0]   line,
    output reg signed [12:0]  corr_real,
    output reg signed [12:0]  corr_imag
);

    // symbol m of the half preamble meets the on-time sample 2*(31-m) entries back
    wire signed [7:0] real_term [0:31];
    wire signed [7:0] imag_term [0:31];

    genvar m;
    generate
        for (m = 0; m < 32; m = m + 1) begin : taps
            localparam integer ENTRY = 2 * (31 - m);
            wire signed [7:0] sum = {line[13*ENTRY+6], line[13*ENTRY+6:13*ENTRY]};
            wire signed [7:0] difference = {line[13*ENTRY+12], line[13*ENTRY+12:13*ENTRY+7], line[13*ENTRY]};
            if (SEQUENCE[2*m] == SEQUENCE[2*m+1]) begin : same
                if (SEQUENCE[2*m]) begin : negative
                    assign real_term[m] = -sum;
                    assign imag_term[m] = difference;
                end else begin : positive
                    assign real_term[m] = sum;
                    assign imag_term[m] = -difference;
                end
            end else begin : opposite
                if (SEQUENCE[2*m]) begin : negative
                    assign real_term[m] = -difference;
                    assign imag_term[m] = -sum;
                end else begin : positive
                    assign real_term[m] = difference;
                    assign imag_term[m] = sum;
                end
            end
        end
    endgenerate

    // two halves of 16 terms, added in the next cycle
    reg signed [11:0] real_early;
    reg signed [11:0] real_late;
    reg signed [11:0] imag_early;
    reg signed [11:0] imag_late;
    reg signed [11:0] real_sum_early;
    reg signed [11:0] real_sum_late;
    reg signed [11:0] imag_sum_early;
    reg signed [11:0] imag_sum_late;
    integer k;

    always @(*) begin
        real_sum_early = 12'sd0;
        real_sum_late = 12'sd0;
        imag_sum_early = 12'sd0;
        imag_sum_late = 12'sd0;
        for (k = 0; k < 16; k = k + 1) begin
            real_sum_early = real_sum_early + {{4{real_term[k][7]}}, real_term[k]};
            real_sum_late = real_sum_late + {{4{real_term[k+16][7]}}, real_term[k+16]};
            imag_sum_early = imag_sum_early + {{4{imag_term[k][7]}}, imag_term[k]};
            imag_sum_late = imag_sum_late + {{4{imag_term[k+16][7]}}, imag_term[k+16]};
        end
    end

    always @(posedge clk) begin
        real_early <= real_sum_early;
        real_late <= real_sum_late;
        imag_early <= imag_sum_early;
        imag_late <= imag_sum_late;
        corr_real <= {real_early[11], real_early} + {real_late[11], real_late};
        corr_imag <= {imag_early[11], imag_early} + {imag_late[11], imag_late};
    end

endmodule
