// One ring stage: an Ascon round and the slot register behind it
module mie_slice_round_unit (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire [319:0] state_in,
    input  wire [7:0]   round_constant,
    output reg  [319:0] state_out
);

    wire         gated_clk;
    wire [319:0] round_out;

    mie_clock_gate u_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    mie_ascon_round u_round (
        .state_in      (state_in),
        .round_constant(round_constant),
        .state_out     (round_out)
    );

    always @(posedge gated_clk) begin
        state_out <= round_out;
    end

endmodule
