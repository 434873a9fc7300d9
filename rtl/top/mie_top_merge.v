// Result capture, arbitration and the east response register.
// Every slice result is first caught in a one-entry slot next to the slice's
// pins, with res_ready driven from a flop. A round-robin arbiter then picks
// one of the four slots or the intake's own response each time the east
// response register is empty or being taken.
module mie_top_merge (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire [3:0]   res_valid,
    output reg  [3:0]   res_ready,
    input  wire [31:0]  res_id,
    input  wire [3:0]   res_fail,
    input  wire [255:0] res_tag,
    input  wire [3:0]   res_read,

    input  wire         own_valid,
    output wire         own_ready,
    input  wire [7:0]   own_id,
    input  wire [1:0]   own_status,
    input  wire         own_advance,

    output wire         mc_rsp_valid,
    input  wire         mc_rsp_ready,
    output reg  [7:0]   mc_rsp_id,
    output reg  [1:0]   mc_rsp_status,
    output reg  [63:0]  mc_rsp_tag,
    output reg          response_advance,
    output reg          response_read,

    output wire         busy
);

    reg  [3:0]   slot_valid;
    wire [31:0]  slot_id;
    wire [7:0]   slot_status;
    wire [255:0] slot_tag;
    wire [3:0]   slot_read;
    reg  [4:0]   priority_mask;

    // arbitration
    // Requests 0 to 3 are the slots and 4 the intake. The mask keeps the
    // requesters after the last grant, so each gets a turn.
    wire [4:0] request = {own_valid, slot_valid};
    reg response_full;

    // The port offers nothing from the first cycle of a reset.
    assign mc_rsp_valid = response_full & reset_n;

    wire response_load = ~response_full | mc_rsp_ready;
    wire [4:0] masked = request & priority_mask;
    wire [4:0] candidates = (masked != 5'd0) ? masked : request;
    wire [4:0] grant = candidates & (~candidates + 5'd1);
    wire [4:0] taken = grant & {5{response_load}};

    assign own_ready = taken[4];

    // result slots
    wire [3:0] capture = res_valid & res_ready;
    wire [3:0] slot_valid_next = capture | (slot_valid & ~taken[3:0]);

    always @(posedge clk) begin
        if (!reset_n) begin
            slot_valid <= 4'd0;
            res_ready <= 4'd0;
        end else begin
            slot_valid <= slot_valid_next;
            res_ready <= ~slot_valid_next;
        end
    end

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            wire slot_clk;
            reg [7:0] id;
            reg fail;
            reg [63:0] tag;
            reg read;

            mie_clock_gate u_slot_gate (
                .clk        (clk),
                .enable     (capture[s]),
                .test_enable(scan_en),
                .gated_clk  (slot_clk)
            );

            always @(posedge slot_clk) begin
                id <= res_id[8*s+7:8*s];
                fail <= res_fail[s];
                tag <= res_tag[64*s+63:64*s];
                read <= res_read[s];
            end

            assign slot_id[8*s+7:8*s] = id;
            assign slot_status[2*s+1:2*s] = {1'b0, fail};
            assign slot_tag[64*s+63:64*s] = tag;
            assign slot_read[s] = read;
        end
    endgenerate

    // selected response
    reg [7:0]  select_id;
    reg [1:0]  select_status;
    reg [63:0] select_tag;
    reg        select_read;
    integer k;

    always @(*) begin
        select_id = own_id & {8{grant[4]}};
        select_status = own_status & {2{grant[4]}};
        select_tag = 64'd0;
        select_read = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            select_id = select_id | (slot_id[8*k +: 8] & {8{grant[k]}});
            select_status = select_status | (slot_status[2*k +: 2] & {2{grant[k]}});
            select_tag = select_tag | (slot_tag[64*k +: 64] & {64{grant[k]}});
            select_read = select_read | (slot_read[k] & grant[k]);
        end
    end

    // east response register
    always @(posedge clk) begin
        if (!reset_n) begin
            response_full <= 1'b0;
            mc_rsp_id <= 8'd0;
            mc_rsp_status <= 2'd0;
            response_advance <= 1'b0;
            response_read <= 1'b0;
            priority_mask <= 5'd0;
        end else if (response_load) begin
            response_full <= |request;
            mc_rsp_id <= select_id;
            mc_rsp_status <= select_status;
            response_advance <= grant[4] & own_advance;
            response_read <= select_read;
            if (request != 5'd0) begin
                priority_mask <= ~((grant << 1) - 5'd1);
            end
        end
    end

    always @(posedge clk) begin
        if (response_load) begin
            mc_rsp_tag <= select_tag;
        end
    end

    assign busy = (slot_valid != 4'd0) | response_full;

endmodule
