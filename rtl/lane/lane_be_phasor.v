module lane_be_phasor (
    input  wire [7:0]        index,
    output reg  signed [7:0] cosine,
    output reg  signed [7:0] sine
);

wire [1:0] quadrant = index[7:6];
wire [5:0] step = index[5:0];

reg  [6:0] near;
reg  [6:0] far;

wire signed [7:0] near_value = {1'b0, near};
wire signed [7:0] far_value = {1'b0, far};

// 64 sin(2 pi k / 256) rounded, k from 0 to 64
always @(*) begin
    case (step)
        6'd0: begin
            near = 7'd0;
            far = 7'd64;
        end
        6'd1: begin
            near = 7'd2;
            far = 7'd64;
        end
        6'd2: begin
            near = 7'd3;
            far = 7'd64;
        end
        6'd3: begin
            near = 7'd5;
            far = 7'd64;
        end
        6'd4: begin
            near = 7'd6;
            far = 7'd64;
        end
        6'd5: begin
            near = 7'd8;
            far = 7'd64;
        end
        6'd6: begin
            near = 7'd9;
            far = 7'd63;
        end
        6'd7: begin
            near = 7'd11;
            far = 7'd63;
        end
        6'd8: begin
            near = 7'd12;
            far = 7'd63;
        end
        6'd9: begin
            near = 7'd14;
            far = 7'd62;
        end
        6'd10: begin
            near = 7'd16;
            far = 7'd62;
        end
        6'd11: begin
            near = 7'd17;
            far = 7'd62;
        end
        6'd12: begin
            near = 7'd19;
            far = 7'd61;
        end
        6'd13: begin
            near = 7'd20;
            far = 7'd61;
        end
        6'd14: begin
            near = 7'd22;
            far = 7'd60;
        end
        6'd15: begin
            near = 7'd23;
            far = 7'd60;
        end
        6'd16: begin
            near = 7'd24;
            far = 7'd59;
        end
        6'd17: begin
            near = 7'd26;
            far = 7'd59;
        end
        6'd18: begin
            near = 7'd27;
            far = 7'd58;
        end
        6'd19: begin
            near = 7'd29;
            far = 7'd57;
        end
        6'd20: begin
            near = 7'd30;
            far = 7'd56;
        end
        6'd21: begin
            near = 7'd32;
            far = 7'd56;
        end
        6'd22: begin
            near = 7'd33;
            far = 7'd55;
        end
        6'd23: begin
            near = 7'd34;
            far = 7'd54;
        end
        6'd24: begin
            near = 7'd36;
            far = 7'd53;
        end
        6'd25: begin
            near = 7'd37;
            far = 7'd52;
        end
        6'd26: begin
            near = 7'd38;
            far = 7'd51;
        end
        6'd27: begin
            near = 7'd39;
            far = 7'd50;
        end
        6'd28: begin
            near = 7'd41;
            far = 7'd49;
        end
        6'd29: begin
            near = 7'd42;
            far = 7'd48;
        end
        6'd30: begin
            near = 7'd43;
            far = 7'd47;
        end
        6'd31: begin
            near = 7'd44;
            far = 7'd46;
        end
        6'd32: begin
            near = 7'd45;
            far = 7'd45;
        end
        6'd33: begin
            near = 7'd46;
            far = 7'd44;
        end
        6'd34: begin
            near = 7'd47;
            far = 7'd43;
        end
        6'd35: begin
            near = 7'd48;
            far = 7'd42;
        end
        6'd36: begin
            near = 7'd49;
            far = 7'd41;
        end
        6'd37: begin
            near = 7'd50;
            far = 7'd39;
        end
        6'd38: begin
            near = 7'd51;
            far = 7'd38;
        end
        6'd39: begin
            near = 7'd52;
            far = 7'd37;
        end
        6'd40: begin
            near = 7'd53;
            far = 7'd36;
        end
        6'd41: begin
            near = 7'd54;
            far = 7'd34;
        end
        6'd42: begin
            near = 7'd55;
            far = 7'd33;
        end
        6'd43: begin
            near = 7'd56;
            far = 7'd32;
        end
        6'd44: begin
            near = 7'd56;
            far = 7'd30;
        end
        6'd45: begin
            near = 7'd57;
            far = 7'd29;
        end
        6'd46: begin
            near = 7'd58;
            far = 7'd27;
        end
        6'd47: begin
            near = 7'd59;
            far = 7'd26;
        end
        6'd48: begin
            near = 7'd59;
            far = 7'd24;
        end
        6'd49: begin
            near = 7'd60;
            far = 7'd23;
        end
        6'd50: begin
            near = 7'd60;
            far = 7'd22;
        end
        6'd51: begin
            near = 7'd61;
            far = 7'd20;
        end
        6'd52: begin
            near = 7'd61;
            far = 7'd19;
        end
        6'd53: begin
            near = 7'd62;
            far = 7'd17;
        end
        6'd54: begin
            near = 7'd62;
            far = 7'd16;
        end
        6'd55: begin
            near = 7'd62;
            far = 7'd14;
        end
        6'd56: begin
            near = 7'd63;
            far = 7'd12;
        end
        6'd57: begin
            near = 7'd63;
            far = 7'd11;
        end
        6'd58: begin
            near = 7'd63;
            far = 7'd9;
        end
        6'd59: begin
            near = 7'd64;
            far = 7'd8;
        end
        6'd60: begin
            near = 7'd64;
            far = 7'd6;
        end
        6'd61: begin
            near = 7'd64;
            far = 7'd5;
        end
        6'd62: begin
            near = 7'd64;
            far = 7'd3;
        end
        6'd63: begin
            near = 7'd64;
            far = 7'd2;
        end
    endcase
end

always @(*) begin
    case (quadrant)
        2'd0: begin
            cosine = far_value;
            sine = near_value;
        end
        2'd1: begin
            cosine = -near_value;
            sine = far_value;
        end
        2'd2: begin
            cosine = -far_value;
            sine = -near_value;
        end
        default: begin
            cosine = near_value;
            sine = -far_value;
        end
    endcase
end

endmodule
