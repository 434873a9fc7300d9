// Register clock divider, test clock mux and reset synchronizers
module mie_top_clocks (
    input  wire core_clk,
    input  wire xbar_clk,
    input  wire core_rst_n,
    input  wire reg_rst_n,
    input  wire xbar_rst_n,
    input  wire test_mode,
    output wire reg_clk,
    output wire core_reset_n,
    output reg  [4:0] partition_reset_n,
    output wire register_reset_n,
    output wire xbar_reset_n
);

    reg divider;

    // core reset
    mie_sync u_core_reset_sync (
        .clk     (core_clk),
        .async_in(core_rst_n),
        .sync_out(core_reset_n)
    );

    // The partitions take the synchronized core reset one cycle later, each
    // from a register of its own that the placer puts beside its pin. From
    // the one synchronizer output the net to the farthest slice took 415 ps
    // at global route and missed setup by 46 ps. The partitions enter and
    // leave reset a cycle after the top's own logic, while the engine is
    // disarmed: arming needs a register write and a settle count after the
    // core reset, so nothing reaches a partition in that cycle.
    always @(posedge core_clk) begin
        partition_reset_n <= {5{core_reset_n}};
    end

    // divide by two, held low through a core reset
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            divider <= 1'b0;
        end else begin
            divider <= ~divider;
        end
    end

    mie_clock_mux u_clock_mux (
        .clk_func   (divider),
        .clk_test   (core_clk),
        .select_test(test_mode),
        .clk_out    (reg_clk)
    );

    // register and crossbar resets
    mie_sync u_register_reset_sync (
        .clk     (reg_clk),
        .async_in(reg_rst_n),
        .sync_out(register_reset_n)
    );

    mie_sync u_xbar_reset_sync (
        .clk     (xbar_clk),
        .async_in(xbar_rst_n),
        .sync_out(xbar_reset_n)
    );

endmodule
