// Tag check and result port. A result goes straight from the ring tail into the output
// register when that register is free and no earlier result waits in the table. Otherwise it
// waits in its table row, and waiting rows are taken in turn.
module mie_slice_finish (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_integrity,

    input  wire        prefetch_valid,
    input  wire [63:0] prefetch_tag,
    input  wire [7:0]  prefetch_id,
    input  wire        prefetch_read,

    input  wire        tail_done,
    input  wire [63:0] tail_tag,
    output wire        finish_direct,
    output wire        finish_store,
    output wire        finish_fail,

    input  wire        done_any,
    output wire        done_take,
    input  wire [7:0]  done_id,
    input  wire        done_fail,
    input  wire        done_read,
    input  wire [63:0] done_tag,

    output reg         res_valid,
    output reg         res_fail,
    input  wire        res_ready,
    output reg  [7:0]  res_id,
    output reg  [63:0] res_tag,
    output reg         res_read,
    output reg         deal_credit
);

    // expected tag, loaded as the sector enters the tail
    reg  [63:0] expected_tag;
    reg  [7:0]  expected_id;
    reg         expected_read;
    wire        expected_clk;

    mie_clock_gate u_expected_gate (
        .clk        (clk),
        .enable     (prefetch_valid),
        .test_enable(scan_en),
        .gated_clk  (expected_clk)
    );

    always @(posedge expected_clk) begin
        expected_tag  <= prefetch_tag;
        expected_id   <= prefetch_id;
        expected_read <= prefetch_read;
    end

    // compare
    assign finish_fail = cfg_integrity | (expected_read & (tail_tag != expected_tag));

    // output register arbitration
    wire output_free = ~res_valid | res_ready;

    assign done_take     = output_free & done_any;
    assign finish_direct = output_free & ~done_any & tail_done;
    assign finish_store  = tail_done & ~finish_direct;

    // The next result is chosen without res_ready, which only enables the load. That keeps
    // the path from the port short.
    wire        load_output = done_take | finish_direct;
    wire        next_fail   = done_any ? (done_fail | cfg_integrity) : finish_fail;
    wire        next_read   = done_any ? done_read : expected_read;
    wire [63:0] next_tag    = done_any ? done_tag : tail_tag;
    wire [7:0]  next_id     = done_any ? done_id : expected_id;

    // result port
    wire result_clk;


    mie_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (load_output),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always @(posedge result_clk) begin
        res_id   <= next_id;
        res_fail <= next_fail;
        res_read <= next_read;
        res_tag  <= next_tag & {64{~(next_fail | next_read)}};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid   <= 1'b0;
            deal_credit <= 1'b0;
        end else begin
            if (output_free) begin
                res_valid <= load_output;
            end
            deal_credit <= res_valid & res_ready;
        end
    end

endmodule
