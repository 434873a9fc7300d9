// Register stage each way between the table walker and the east table port
module mie_top_table_port (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         walker_req_valid,
    output reg          walker_req_ready,
    input  wire         walker_req_write,
    input  wire [39:5]  walker_req_addr,
    input  wire [255:0] walker_req_data,
    output reg          walker_rsp_valid,
    output reg  [255:0] walker_rsp_data,

    output wire         mc_tbl_req_valid,
    input  wire         mc_tbl_req_ready,
    output reg          mc_tbl_req_write,
    output reg  [39:5]  mc_tbl_req_addr,
    output reg  [255:0] mc_tbl_req_data,
    input  wire         mc_tbl_rsp_valid,
    input  wire [255:0] mc_tbl_rsp_data
);

    reg request_full;

    // The port offers nothing from the first cycle of a reset.
    assign mc_tbl_req_valid = request_full & reset_n;

    wire capture = walker_req_valid & walker_req_ready;
    wire forward = mc_tbl_req_valid & mc_tbl_req_ready;
    wire full_next = capture | (request_full & ~forward);

    // request stage
    // Both ready and valid come from flops, so the stage takes a request
    // only while it is empty. The walker has one request outstanding, so the
    // lost half rate costs nothing.
    always @(posedge clk) begin
        if (!reset_n) begin
            request_full <= 1'b0;
            walker_req_ready <= 1'b0;
            mc_tbl_req_write <= 1'b0;
        end else begin
            if (capture) begin
                mc_tbl_req_write <= walker_req_write;
            end
            request_full <= full_next;
            walker_req_ready <= ~full_next;
        end
    end

    wire request_clk;

    mie_clock_gate u_request_gate (
        .clk        (clk),
        .enable     (capture),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always @(posedge request_clk) begin
        mc_tbl_req_addr <= walker_req_addr;
        mc_tbl_req_data <= walker_req_data;
    end

    // response stage
    // A request is outstanding from the edge on which it transfers at the
    // port until its response. A response comes at the earliest on the edge
    // after that transfer, and one that arrives with nothing outstanding is
    // dropped here: it neither reaches the walker nor loads the data register.
    reg  outstanding;
    wire response = mc_tbl_rsp_valid & outstanding;

    always @(posedge clk) begin
        if (!reset_n) begin
            outstanding <= 1'b0;
            walker_rsp_valid <= 1'b0;
        end else begin
            outstanding <= forward | (outstanding & ~mc_tbl_rsp_valid);
            walker_rsp_valid <= response;
        end
    end

    wire response_clk;

    mie_clock_gate u_response_gate (
        .clk        (clk),
        .enable     (response),
        .test_enable(scan_en),
        .gated_clk  (response_clk)
    );

    always @(posedge response_clk) begin
        walker_rsp_data <= mc_tbl_rsp_data;
    end

endmodule
