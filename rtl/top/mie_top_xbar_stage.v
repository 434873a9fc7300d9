// One 288-bit register stage of the crossbar return bus
module mie_top_xbar_stage (
    input  wire         clk,
    input  wire         reset_n,
    input  wire [287:0] data_in,
    output reg  [287:0] data_out
);

    always @(posedge clk) begin
        if (!reset_n) begin
            data_out <= 288'd0;
        end else begin
            data_out <= data_in;
        end
    end

endmodule
