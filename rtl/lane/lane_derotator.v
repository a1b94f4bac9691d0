module lane_derotator (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [12:0]   x_tap,
    input  wire [12:0]   y_tap,
    input  wire          swap,
    input  wire [15:0]   frequency,
    input  wire          tap_valid,
    input  wire          phase_start,
    input  wire          tap_phase,
    input  wire [1:0]    tap_kind,
    input  wire          tap_first,
    input  wire          tap_last,
    output wire          out_valid,
    output wire          out_phase,
    output wire [1:0]    out_kind,
    output wire          out_first,
    output wire          out_last,
    output wire [7:0]    out_xi,
    output wire [7:0]    out_xq,
    output wire [7:0]    out_yi,
    output wire [7:0]    out_yq,
    output wire          pipe_busy
);

    localparam [19:0] PHASE_START = 20'h00800;

    // I = (S + D) / 2 and Q = (S - D) / 2 for S = I+Q and D = I-Q, whose low bits are equal
    wire [5:0] x_real = x_tap[6:1] + x_tap[12:7] + {5'd0, x_tap[0]};
    wire [5:0] x_imag = x_tap[6:1] - x_tap[12:7];
    wire [5:0] y_real = y_tap[6:1] + y_tap[12:7] + {5'd0, y_tap[0]};
    wire [5:0] y_imag = y_tap[6:1] - y_tap[12:7];

    // oscillator phase of the sample at the tap; the start value is half a table step, so the
    // truncated index is rounded
    reg [19:0] phase;

    always @(posedge clk) begin
        if (phase_start) begin
            phase <= PHASE_START;
        end else begin
            phase <= phase + {{4{frequency[15]}}, frequency};
        end
    end

    function signed [7:0] cosine;
        input [6:0] index;
        begin
            case (index)
                7'd0: cosine = 8'sd127;
                7'd1: cosine = 8'sd127;
                7'd2: cosine = 8'sd127;
                7'd3: cosine = 8'sd127;
                7'd4: cosine = 8'sd126;
                7'd5: cosine = 8'sd126;
                7'd6: cosine = 8'sd126;
                7'd7: cosine = 8'sd125;
                7'd8: cosine = 8'sd125;
                7'd9: cosine = 8'sd124;
                7'd10: cosine = 8'sd123;
                7'd11: cosine = 8'sd122;
                7'd12: cosine = 8'sd122;
                7'd13: cosine = 8'sd121;
                7'd14: cosine = 8'sd120;
                7'd15: cosine = 8'sd118;
                7'd16: cosine = 8'sd117;
                7'd17: cosine = 8'sd116;
                7'd18: cosine = 8'sd115;
                7'd19: cosine = 8'sd113;
                7'd20: cosine = 8'sd112;
                7'd21: cosine = 8'sd111;
                7'd22: cosine = 8'sd109;
                7'd23: cosine = 8'sd107;
                7'd24: cosine = 8'sd106;
                7'd25: cosine = 8'sd104;
                7'd26: cosine = 8'sd102;
                7'd27: cosine = 8'sd100;
                7'd28: cosine = 8'sd98;
                7'd29: cosine = 8'sd96;
                7'd30: cosine = 8'sd94;
                7'd31: cosine = 8'sd92;
                7'd32: cosine = 8'sd90;
                7'd33: cosine = 8'sd88;
                7'd34: cosine = 8'sd85;
                7'd35: cosine = 8'sd83;
                7'd36: cosine = 8'sd81;
                7'd37: cosine = 8'sd78;
                7'd38: cosine = 8'sd76;
                7'd39: cosine = 8'sd73;
                7'd40: cosine = 8'sd71;
                7'd41: cosine = 8'sd68;
                7'd42: cosine = 8'sd65;
                7'd43: cosine = 8'sd63;
                7'd44: cosine = 8'sd60;
                7'd45: cosine = 8'sd57;
                7'd46: cosine = 8'sd54;
                7'd47: cosine = 8'sd51;
                7'd48: cosine = 8'sd49;
                7'd49: cosine = 8'sd46;
                7'd50: cosine = 8'sd43;
                7'd51: cosine = 8'sd40;
                7'd52: cosine = 8'sd37;
                7'd53: cosine = 8'sd34;
                7'd54: cosine = 8'sd31;
                7'd55: cosine = 8'sd28;
                7'd56: cosine = 8'sd25;
                7'd57: cosine = 8'sd22;
                7'd58: cosine = 8'sd19;
                7'd59: cosine = 8'sd16;
                7'd60: cosine = 8'sd12;
                7'd61: cosine = 8'sd9;
                7'd62: cosine = 8'sd6;
                7'd63: cosine = 8'sd3;
                7'd64: cosine = 8'sd0;
                default: cosine = 8'sd0;
            endcase
        end
    endfunction

    wire [5:0] rest = phase[17:12];

    // stage 1: polarization order and quarter-wave table
    reg [5:0]        first_xi;
    reg [5:0]        first_xq;
    reg [5:0]        first_yi;
    reg [5:0]        first_yq;
    reg [1:0]        quadrant;
    reg signed [7:0] near;
    reg signed [7:0] far;

    always @(posedge clk) begin
        first_xi <= swap ? y_real : x_real;
        first_xq <= swap ? y_imag : x_imag;
        first_yi <= swap ? x_real : y_real;
        first_yq <= swap ? x_imag : y_imag;
        quadrant <= phase[19:18];
        near <= cosine({1'b0, rest});
        far <= cosine(7'd64 - {1'b0, rest});
    end

    // stage 2: sign and order of the table values by quadrant
    reg signed [7:0] table_cosine;
    reg signed [7:0] table_sine;
    reg [5:0]        second_xi;
    reg [5:0]        second_xq;
    reg [5:0]        second_yi;
    reg [5:0]        second_yq;

    always @(posedge clk) begin
        case (quadrant)
            2'd0: begin
                table_cosine <= near;
                table_sine <= far;
            end
            2'd1: begin
                table_cosine <= -far;
                table_sine <= near;
            end
            2'd2: begin
                table_cosine <= -near;
                table_sine <= -far;
            end
            default: begin
                table_cosine <= far;
                table_sine <= -near;
            end
        endcase
        second_xi <= first_xi;
        second_xq <= first_xq;
        second_yi <= first_yi;
        second_yq <= first_yq;
    end

    // stages 3 and 4: one complex multiplier per polarization
    lane_fe_rotator u_rotate_x (
        .clk(clk),
        .in_real(second_xi),
        .in_imag(second_xq),
        .cosine(table_cosine),
        .sine(table_sine),
        .out_real(out_xi),
        .out_imag(out_xq)
    );

    lane_fe_rotator u_rotate_y (
        .clk(clk),
        .in_real(second_yi),
        .in_imag(second_yq),
        .cosine(table_cosine),
        .sine(table_sine),
        .out_real(out_yi),
        .out_imag(out_yq)
    );

    // tags follow the samples through the four stages
    reg [3:0] valid_pipe;
    reg [3:0] phase_pipe;
    reg [7:0] kind_pipe;
    reg [3:0] first_pipe;
    reg [3:0] last_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= 4'd0;
            phase_pipe <= 4'd0;
            kind_pipe <= 8'd0;
            first_pipe <= 4'd0;
            last_pipe <= 4'd0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], tap_valid};
            phase_pipe <= {phase_pipe[2:0], tap_valid & tap_phase};
            kind_pipe <= {kind_pipe[5:0], tap_valid ? tap_kind : 2'd0};
            first_pipe <= {first_pipe[2:0], tap_valid & tap_first};
            last_pipe <= {last_pipe[2:0], tap_valid & tap_last};
        end
    end

    assign out_valid = valid_pipe[3];
    assign out_phase = phase_pipe[3];
    assign out_kind = kind_pipe[7:6];
    assign out_first = first_pipe[3];
    assign out_last = last_pipe[3];
    assign pipe_busy = |valid_pipe[2:0];

endmodule
