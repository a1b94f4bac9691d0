module bmrx_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    // both edges of the port pass the two flops, because every load resets
    // synchronously and must see the reset change on a clock edge
    bmrx_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(rst_in_n),
        .q(rst_out_n)
    );

endmodule
