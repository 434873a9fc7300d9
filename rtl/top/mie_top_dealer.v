// Slice choice, credits and the two deal buses.
// Each slice has a credit counter that starts at 12, loses one per deal and
// gains one per deal_credit pulse. The next sector goes to the first slice
// with a credit at or after the round-robin pointer, so under sustained hits
// each slice takes every fourth sector. Slices 0 and 1 share the south bus
// and slices 2 and 3 the north bus, each with its own valid.
module mie_top_dealer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    output wire         available,
    input  wire         launch,
    input  wire         sector_read,
    input  wire [39:0]  sector_addr,
    input  wire [7:0]   sector_id,
    input  wire [5:0]   sector_ticket,
    input  wire [63:0]  sector_tag,
    input  wire [255:0] sector_data,

    output reg  [3:0]   deal_valid,
    input  wire [3:0]   deal_credit,

    output reg          south_read,
    output reg  [39:0]  south_addr,
    output reg  [7:0]   south_id,
    output reg  [5:0]   south_ticket,
    output reg  [63:0]  south_tag,
    output reg  [255:0] south_data,

    output reg          north_read,
    output reg  [39:0]  north_addr,
    output reg  [7:0]   north_id,
    output reg  [5:0]   north_ticket,
    output reg  [63:0]  north_tag,
    output reg  [255:0] north_data,

    output wire         busy
);

    localparam [3:0] CREDITS = 4'd12;

    reg  [15:0] credit;
    reg  [3:0]  credit_return;
    reg  [1:0]  pointer;

    // round-robin choice
    wire [3:0] has_credit;
    wire [3:0] credit_full;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_status
            assign has_credit[s] = (credit[4*s+3:4*s] != 4'd0);
            assign credit_full[s] = (credit[4*s+3:4*s] == CREDITS);
        end
    endgenerate

    wire [1:0] pointer_1 = pointer + 2'd1;
    wire [1:0] pointer_2 = pointer + 2'd2;
    wire [1:0] offset = has_credit[pointer] ? 2'd0 : (has_credit[pointer_1] ? 2'd1 : (has_credit[pointer_2] ? 2'd2 : 2'd3));
    wire [1:0] chosen = pointer + offset;

    assign available = |has_credit;

    wire [3:0] dealt;
    assign dealt[0] = launch & (chosen == 2'd0);
    assign dealt[1] = launch & (chosen == 2'd1);
    assign dealt[2] = launch & (chosen == 2'd2);
    assign dealt[3] = launch & (chosen == 2'd3);

    // credits
    always @(posedge clk) begin
        if (!reset_n) begin
            credit_return <= 4'd0;
            pointer <= 2'd0;
            deal_valid <= 4'd0;
        end else begin
            credit_return <= deal_credit;
            if (launch) begin
                pointer <= chosen + 2'd1;
            end
            deal_valid <= dealt;
        end
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_credit
            always @(posedge clk) begin
                if (!reset_n) begin
                    credit[4*s+3:4*s] <= CREDITS;
                end else if (credit_return[s] & ~dealt[s]) begin
                    credit[4*s+3:4*s] <= credit[4*s+3:4*s] + 4'd1;
                end else if (dealt[s] & ~credit_return[s]) begin
                    credit[4*s+3:4*s] <= credit[4*s+3:4*s] - 4'd1;
                end
            end
        end
    endgenerate

    // deal buses, on gated clocks
    wire south_clk;
    wire north_clk;

    mie_clock_gate u_south_gate (
        .clk        (clk),
        .enable     (launch & ~chosen[1]),
        .test_enable(scan_en),
        .gated_clk  (south_clk)
    );

    mie_clock_gate u_north_gate (
        .clk        (clk),
        .enable     (launch & chosen[1]),
        .test_enable(scan_en),
        .gated_clk  (north_clk)
    );

    always @(posedge south_clk) begin
        south_read <= sector_read;
        south_addr <= sector_addr;
        south_id <= sector_id;
        south_ticket <= sector_ticket;
        south_tag <= sector_tag;
        south_data <= sector_data;
    end

    always @(posedge north_clk) begin
        north_read <= sector_read;
        north_addr <= sector_addr;
        north_id <= sector_id;
        north_ticket <= sector_ticket;
        north_tag <= sector_tag;
        north_data <= sector_data;
    end

    assign busy = ~(&credit_full);

endmodule
