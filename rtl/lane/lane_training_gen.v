module lane_training_gen (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire restart,
    input  wire step,
    output wire x_i,
    output wire x_q,
    output wire y_i,
    output wire y_q
);

localparam [8:0] SEED_X = 9'h1FF;
localparam [8:0] SEED_Y = 9'h0F0;

reg  [8:0] state_x;
reg  [8:0] state_y;

wire [8:0] current_x = restart ? SEED_X : state_x;
wire [8:0] current_y = restart ? SEED_Y : state_y;

// two steps of x^9 + x^5 + 1 per symbol, I bit first
wire [8:0] next_x = {current_x[6:0], current_x[8] ^ current_x[4], current_x[7] ^ current_x[3]};
wire [8:0] next_y = {current_y[6:0], current_y[8] ^ current_y[4], current_y[7] ^ current_y[3]};

assign x_i = current_x[8];
assign x_q = current_x[7];
assign y_i = current_y[8];
assign y_q = current_y[7];

wire step_enable = step || !rst_n;
wire step_clk;

bmrx_clock_gate_lvt u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
);

always @(posedge step_clk) begin
    if (!rst_n) begin
        state_x <= SEED_X;
        state_y <= SEED_Y;
    end else begin
        state_x <= next_x;
        state_y <= next_y;
    end
end

// every load finds the gate open
always @(posedge clk) begin
    if (!rst_n || step) begin
        assert (step_enable);
    end
end

endmodule
