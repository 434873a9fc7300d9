// Clock multiplexer for test mode
module mie_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select_test,
    output wire clk_out
);

    wire select_func;

    // kit cells, so that the constraints can name the mux output
    INVx1_ASAP7_75t_R u_inv (
        .A(select_test),
        .Y(select_func)
    );

    AO22x1_ASAP7_75t_R u_cell (
        .A1(clk_func),
        .A2(select_func),
        .B1(clk_test),
        .B2(select_test),
        .Y (clk_out)
    );

endmodule
