module bmrx_clock_mux (
    input  wire clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    // test_mode must be static. The and-or select glitches if it changes
    // while either clock runs.
    wire functional_select;

    INVxp67_ASAP7_75t_SL u_select (
        .A(test_mode),
        .Y(functional_select)
    );

    AO22x2_ASAP7_75t_SL u_mux (
        .A1(clk),
        .A2(functional_select),
        .B1(test_clk),
        .B2(test_mode),
        .Y(clk_out)
    );

endmodule
