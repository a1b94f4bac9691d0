module lane_acq_frequency (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               clear,
    input  wire [103:0]       held,
    input  wire               take_first,
    input  wire               take_second,
    input  wire [14:8]        scale,
    input  wire [15:0]        seed,
    input  wire               refine,
    output reg  [15:0]        frequency,
    output reg                ready,
    output wire               loading
);

    // sequence count after start
    localparam [4:0] LOAD_COUNT = 5'd10;
    localparam [4:0] ROTATE_FIRST = 5'd11;
    localparam [4:0] ROTATE_LAST = 5'd22;
    localparam [4:0] RESULT_COUNT = 5'd23;
    localparam [4:0] IDLE_COUNT = 5'd31;

    reg       start;
    reg [4:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= take_second && !clear;
        end
    end

    // a slot start or a slot end returns the sequence to idle, so an estimate cut off by either completes nothing
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            count <= IDLE_COUNT;
        end else if (start) begin
            count <= 5'd1;
        end else if (count != IDLE_COUNT) begin
            count <= count + 5'd1;
        end
    end

    // operand scale from the upper bits of the metric taken with the first half, so the largest
    // component fits 9 bits
    reg [2:0] scale_shift;
    reg [2:0] shift;

    always @(*) begin
        if (scale[14]) begin
            scale_shift = 3'd7;
        end else if (scale[13]) begin
            scale_shift = 3'd6;
        end else if (scale[12]) begin
            scale_shift = 3'd5;
        end else if (scale[11]) begin
            scale_shift = 3'd4;
        end else if (scale[10]) begin
            scale_shift = 3'd3;
        end else if (scale[9]) begin
            scale_shift = 3'd2;
        end else if (scale[8]) begin
            scale_shift = 3'd1;
        end else begin
            scale_shift = 3'd0;
        end
    end

    always @(posedge clk) begin
        if (take_first) begin
            shift <= scale_shift;
        end
    end

    function signed [8:0] normalize;
        input [12:0] value;
        input [2:0]  amount;
        reg signed [12:0] scaled;
        begin
            scaled = $signed(value) >>> amount;
            if (scaled > 13'sd255) begin
                normalize = 9'sd255;
            end else if (scaled < -13'sd256) begin
                normalize = -9'sd256;
            end else begin
                normalize = scaled[8:0];
            end
        end
    endfunction

    // products of the second half with the conjugate first half, two per cycle; the correlations
    // shift down one correlator every second step, so the operands always come from the lowest
    reg [103:0] first;
    reg [103:0] second;

    wire       operand_load = start || ((count >= 5'd1) && (count <= 5'd7));
    wire       odd_step = start ? 1'b0 : count[0];

    always @(posedge clk) begin
        if (take_first) begin
            first <= held;
        end else if (operand_load && odd_step) begin
            first <= {26'd0, first[103:26]};
        end
        if (take_second) begin
            second <= held;
        end else if (operand_load && odd_step) begin
            second <= {26'd0, second[103:26]};
        end
    end

    reg signed [8:0] operand_left;
    reg signed [8:0] operand_right;
    reg signed [8:0] operand_common;
    reg               operand_first;
    reg               operand_subtract;
    reg               operand_valid;

    always @(posedge clk) begin
        operand_left <= normalize(odd_step ? second[25:13] : second[12:0], shift);
        operand_right <= normalize(odd_step ? second[12:0] : second[25:13], shift);
        operand_common <= normalize(odd_step ? first[25:13] : first[12:0], shift);
        operand_first <= start;
        operand_subtract <= odd_step;
    end

    reg signed [17:0] product_real;
    reg signed [17:0] product_imag;
    reg               product_first;
    reg               product_subtract;
    reg               product_valid;

    always @(posedge clk) begin
        product_real <= operand_left * operand_common;
        product_imag <= operand_right * operand_common;
        product_first <= operand_first;
        product_subtract <= operand_subtract;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            operand_valid <= operand_load && !clear;
            product_valid <= operand_valid && !clear;
        end
    end

    reg signed [20:0] sum_real;
    reg signed [20:0] sum_imag;
    wire signed [20:0] wide_real = {{3{product_real[17]}}, product_real};
    wire signed [20:0] wide_imag = {{3{product_imag[17]}}, product_imag};
    wire signed [20:0] add_imag = product_subtract ? -wide_imag : wide_imag;

    always @(posedge clk) begin
        if (product_valid) begin
            sum_real <= (product_first ? 21'sd0 : sum_real) + wide_real;
            sum_imag <= (product_first ? 21'sd0 : sum_imag) + add_imag;
        end
    end

    // vectoring rotations, one a cycle, after a half-turn fold into the right half plane
    function [13:0] arctangent;
        input [3:0] index;
        begin
            case (index)
                4'd0: arctangent = 14'd2048;
                4'd1: arctangent = 14'd1209;
                4'd2: arctangent = 14'd639;
                4'd3: arctangent = 14'd324;
                4'd4: arctangent = 14'd163;
                4'd5: arctangent = 14'd81;
                4'd6: arctangent = 14'd41;
                4'd7: arctangent = 14'd20;
                4'd8: arctangent = 14'd10;
                4'd9: arctangent = 14'd5;
                4'd10: arctangent = 14'd3;
                4'd11: arctangent = 14'd1;
                default: arctangent = 14'd0;
            endcase
        end
    endfunction

    reg signed [22:0] vector_x;
    reg signed [22:0] vector_y;
    reg        [13:0] angle;

    wire [3:0] step_index = count[3:0] - 4'd11;

    wire signed [22:0] next_x = vector_y[22] ? vector_x - (vector_y >>> step_index) : vector_x + (vector_y >>> step_index);
    wire signed [22:0] next_y = vector_y[22] ? vector_y + (vector_x >>> step_index) : vector_y - (vector_x >>> step_index);
    wire        [13:0] next_angle = vector_y[22] ? angle - arctangent(step_index) : angle + arctangent(step_index);

    always @(posedge clk) begin
        if (count == LOAD_COUNT) begin
            vector_x <= sum_real[20] ? -{{2{sum_real[20]}}, sum_real} : {{2{sum_real[20]}}, sum_real};
            vector_y <= sum_real[20] ? -{{2{sum_imag[20]}}, sum_imag} : {{2{sum_imag[20]}}, sum_imag};
            angle <= sum_real[20] ? 14'h2000 : 14'h0000;
        end else if ((count >= ROTATE_FIRST) && (count <= ROTATE_LAST)) begin
            vector_x <= next_x;
            vector_y <= next_y;
            angle <= next_angle;
        end
    end

    assign loading = clear || take_first || take_second || start || (count != IDLE_COUNT) || operand_valid || product_valid;

    // measured turn over 64 samples, wrapped around the seed
    wire [13:0] residual = angle - seed[13:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (clear) begin
            ready <= 1'b0;
        end else if (count == RESULT_COUNT) begin
            ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (count == RESULT_COUNT) begin
            frequency <= refine ? seed + {{2{residual[13]}}, residual} : seed;
        end
    end

endmodule
