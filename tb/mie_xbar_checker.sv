// Crossbar stage driver and checker
`timescale 1ns/1ps

module mie_xbar_checker (
    input  logic         clk,
    input  logic         rst_n,
    output logic [287:0] in_data,
    input  logic [287:0] out_data
);

    // Edges around a reset pin change where the output may be either the
    // delayed input or zero, because the synchronizer decides the exact edge.
    localparam int SETTLE_EDGES = 5;

    int  errors;
    int  checked;
    int  zero_checked;
    bit  enabled;
    logic [287:0] history [3];
    int  since_fall;
    int  since_rise;
    logic last_rst_n;

    function automatic logic [287:0] random_bus();
        logic [287:0] value;
        for (int i = 0; i < 9; i++) value[32*i +: 32] = $urandom;
        return value;
    endfunction

    initial begin
        in_data = '0;
        errors = 0;
        checked = 0;
        zero_checked = 0;
        enabled = 1'b0;
        since_fall = 1000;
        since_rise = 0;
        last_rst_n = 1'b0;
        for (int i = 0; i < 3; i++) history[i] = '0;
    end

    always @(posedge clk) begin
        logic [287:0] expected;
        bit in_reset;
        bit settling;

        if (rst_n !== last_rst_n) begin
            if (rst_n === 1'b0) since_fall = 0;
            else since_rise = 0;
        end
        last_rst_n = rst_n;
        if (since_fall < 1000) since_fall++;
        if (since_rise < 1000) since_rise++;

        expected = history[1];
        in_reset = (rst_n === 1'b0) && since_fall > SETTLE_EDGES;
        settling = (since_fall <= SETTLE_EDGES) || (rst_n === 1'b1 && since_rise <= SETTLE_EDGES);
        if (enabled) begin
            if (in_reset) begin
                if (out_data !== '0) begin
                    $display("ERROR: xb_out_data not zero during crossbar reset");
                    errors++;
                end
                zero_checked++;
            end else if (settling) begin
                if (out_data !== expected && out_data !== '0) begin
                    $display("ERROR: xb_out_data neither the delayed input nor zero around a crossbar reset");
                    errors++;
                end
            end else if (rst_n === 1'b1) begin
                if (out_data !== expected) begin
                    $display("ERROR: xb_out_data differs from xb_in_data two edges earlier");
                    errors++;
                end
                checked++;
            end
        end

        history[1] = history[0];
        history[0] = in_data;
        in_data <= random_bus();
    end

endmodule
