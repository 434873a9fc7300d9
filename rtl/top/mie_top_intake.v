// East request port, request checks, tickets and lookup issue.
// Requests land in a two-entry skid (head and skid) so that mc_req_ready can
// come straight from a flop and still stay high at one request a cycle. The
// head is decided on the edge after it arrives: out-of-range and refused
// requests go to a small queue of our own responses, an advance launches a
// lookup and waits for its answer in one register, and a read or write
// launches its lookup and its deal together.
module mie_top_intake (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         mc_req_valid,
    output wire         mc_req_ready,
    input  wire [1:0]   mc_req_op,
    input  wire [39:0]  mc_req_addr,
    input  wire [7:0]   mc_req_id,
    input  wire [255:0] mc_req_data,
    input  wire [63:0]  mc_req_tag,

    input  wire         enable,
    input  wire         enable_next,
    input  wire         armed,
    input  wire         integrity,

    output reg          lkp_valid,
    output reg          lkp_advance,
    output reg  [19:0]  lkp_region,
    output reg  [5:0]   lkp_ticket,
    input  wire         lkp_ready,
    input  wire         lkp_advance_ready,

    input  wire         ver_valid,
    input  wire         ver_fill,
    input  wire [5:0]   ver_ticket,

    input  wire         deal_available,
    output wire         deal_launch,
    output wire         deal_read,
    output wire [39:0]  deal_addr,
    output wire [7:0]   deal_id,
    output wire [5:0]   deal_ticket,
    output wire [63:0]  deal_tag,
    output wire [255:0] deal_data,

    output wire         response_valid,
    input  wire         response_ready,
    output wire [7:0]   response_id,
    output wire [1:0]   response_status,
    output wire         response_advance,

    output wire         busy
);

    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_RANGE = 2'd2;
    localparam [1:0] STATUS_REFUSED = 2'd3;

    // The port refuses from the first cycle of a reset, one edge before the
    // flip-flop behind it clears.
    reg         request_ready;

    assign mc_req_ready = request_ready & reset_n;

    reg         head_valid;
    reg         head_range;
    reg  [1:0]  head_op;
    reg  [39:0] head_addr;
    reg  [7:0]  head_id;
    reg  [255:0] head_data;
    reg  [63:0] head_tag;

    reg         skid_valid;
    reg         skid_range;
    reg  [1:0]  skid_op;
    reg  [39:0] skid_addr;
    reg  [7:0]  skid_id;
    reg  [255:0] skid_data;
    reg  [63:0] skid_tag;

    reg  [5:0]  ticket;

    reg         answer_valid;
    reg         answer_fill;
    reg  [5:0]  answer_ticket;

    reg         advance_pending;
    reg         advance_done;
    reg  [7:0]  advance_id;
    reg  [5:0]  advance_ticket;

    reg  [1:0]  queue_count;
    reg         queue_write_pointer;
    reg         queue_read_pointer;
    reg  [7:0]  queue_id_0;
    reg  [7:0]  queue_id_1;
    reg         queue_refused_0;
    reg         queue_refused_1;

    // request checks
    wire input_range = (mc_req_op == 2'd3) | (mc_req_addr[39:32] != 8'd0);
    wire accept = mc_req_valid & mc_req_ready;

    // head decision
    // An engine that is not armed refuses every request, out of range or not.
    wire engine_open = armed & ~integrity;
    wire head_refuse = head_range | ~engine_open;
    wire head_sector = ~head_range & engine_open & ~head_op[1];
    wire head_advance = ~head_range & engine_open & head_op[1];
    wire queue_room = (queue_count != 2'd2);
    wire advance_busy = advance_pending | advance_done;

    wire push_refusal = head_valid & head_refuse & queue_room;
    wire launch_sector = head_valid & head_sector & lkp_ready & deal_available;
    wire launch_advance = head_valid & head_advance & lkp_advance_ready & ~advance_busy;
    wire pop = push_refusal | launch_sector | launch_advance;

    // skid control
    // mc_req_ready is the registered complement of the skid's next state, so
    // a request is only accepted while the skid is empty.
    wire head_take = ~head_valid | pop;
    wire head_from_skid = head_take & skid_valid;
    wire head_from_input = head_take & ~skid_valid & accept;
    wire skid_from_input = ~head_take & accept;
    wire skid_valid_next = (skid_valid & ~head_take) | skid_from_input;
    wire intake_blocked = engine_open & ~(enable & enable_next);

    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            request_ready <= 1'b0;
        end else begin
            if (head_take) begin
                head_valid <= skid_valid | accept;
            end
            skid_valid <= skid_valid_next;
            request_ready <= ~skid_valid_next & ~intake_blocked;
        end
    end

    // head and skid payloads, on gated clocks
    wire head_clk;
    wire skid_clk;

    mie_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_from_skid | head_from_input),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    mie_clock_gate u_skid_gate (
        .clk        (clk),
        .enable     (skid_from_input),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    always @(posedge head_clk) begin
        if (skid_valid) begin
            head_range <= skid_range;
            head_op <= skid_op;
            head_addr <= skid_addr;
            head_id <= skid_id;
            head_data <= skid_data;
            head_tag <= skid_tag;
        end else begin
            head_range <= input_range;
            head_op <= mc_req_op;
            head_addr <= mc_req_addr;
            head_id <= mc_req_id;
            head_data <= mc_req_data;
            head_tag <= mc_req_tag;
        end
    end

    always @(posedge skid_clk) begin
        skid_range <= input_range;
        skid_op <= mc_req_op;
        skid_addr <= mc_req_addr;
        skid_id <= mc_req_id;
        skid_data <= mc_req_data;
        skid_tag <= mc_req_tag;
    end

    // lookup issue
    // The payload follows the head every cycle, so only lkp_valid waits on
    // the late lkp_ready.
    always @(posedge clk) begin
        if (!reset_n) begin
            lkp_valid <= 1'b0;
            ticket <= 6'd0;
        end else begin
            lkp_valid <= launch_sector | launch_advance;
            if (launch_sector | launch_advance) begin
                ticket <= ticket + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        lkp_advance <= head_op[1];
        lkp_region <= head_addr[31:12];
        lkp_ticket <= ticket;
    end

    // sector to the dealer
    assign deal_launch = launch_sector;
    assign deal_read = head_op[0];
    assign deal_addr = head_addr;
    assign deal_id = head_id;
    assign deal_ticket = ticket;
    assign deal_tag = head_tag;
    assign deal_data = head_data;

    // advance answer
    wire answer_match = answer_valid & ~answer_fill & (answer_ticket == advance_ticket);
    wire advance_taken = response_ready & advance_done;

    always @(posedge clk) begin
        if (!reset_n) begin
            answer_valid <= 1'b0;
            advance_pending <= 1'b0;
            advance_done <= 1'b0;
        end else begin
            answer_valid <= ver_valid;
            if (launch_advance) begin
                advance_pending <= 1'b1;
            end else if (advance_pending & answer_match) begin
                advance_pending <= 1'b0;
            end
            if (advance_pending & answer_match) begin
                advance_done <= 1'b1;
            end else if (advance_taken) begin
                advance_done <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        answer_fill <= ver_fill;
        answer_ticket <= ver_ticket;
    end

    always @(posedge clk) begin
        if (launch_advance) begin
            advance_id <= head_id;
            advance_ticket <= ticket;
        end
    end

    // refusal queue
    wire queue_pop = response_ready & ~advance_done & (queue_count != 2'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_count <= 2'd0;
            queue_write_pointer <= 1'b0;
            queue_read_pointer <= 1'b0;
        end else begin
            if (push_refusal & ~queue_pop) begin
                queue_count <= queue_count + 2'd1;
            end else if (queue_pop & ~push_refusal) begin
                queue_count <= queue_count - 2'd1;
            end
            if (push_refusal) begin
                queue_write_pointer <= ~queue_write_pointer;
            end
            if (queue_pop) begin
                queue_read_pointer <= ~queue_read_pointer;
            end
        end
    end

    always @(posedge clk) begin
        if (push_refusal & ~queue_write_pointer) begin
            queue_id_0 <= head_id;
            queue_refused_0 <= ~engine_open;
        end
        if (push_refusal & queue_write_pointer) begin
            queue_id_1 <= head_id;
            queue_refused_1 <= ~engine_open;
        end
    end

    // own responses, the advance first
    wire [7:0] queue_id = queue_read_pointer ? queue_id_1 : queue_id_0;
    wire queue_refused = queue_read_pointer ? queue_refused_1 : queue_refused_0;

    assign response_valid = advance_done | (queue_count != 2'd0);
    assign response_id = advance_done ? advance_id : queue_id;
    assign response_status = advance_done ? STATUS_OK : (queue_refused ? STATUS_REFUSED : STATUS_RANGE);
    assign response_advance = advance_done;

    assign busy = head_valid | skid_valid | lkp_valid | advance_busy | (queue_count != 2'd0);

endmodule
