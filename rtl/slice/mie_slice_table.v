// Sector table, one row per credit and SRAM slot. A row is taken when the deal arrives and
// holds the sector's metadata until its result is loaded into the output register. Lookup
// answers are matched by ticket and fill answers by miss handle. The head is offered the
// rows that wait for a ring position in turn, or else a hit answered this cycle, so that an
// uncontended hit enters the ring in the cycle after its answer is registered.
module mie_slice_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         cfg_integrity,

    input  wire         deal_valid,
    input  wire         deal_read,
    input  wire [39:0]  deal_address,
    input  wire [7:0]   deal_id,
    input  wire [5:0]   deal_ticket,
    input  wire [63:0]  deal_tag,
    output wire [3:0]   deal_slot,

    input  wire         ver_valid,
    input  wire         ver_fill,
    input  wire [5:0]   ver_ticket,
    input  wire         ver_hit,
    input  wire [3:0]   ver_handle,
    input  wire [63:0]  ver_version,
    input  wire         ver_fail,

    input  wire         written_valid,
    input  wire [3:0]   written_slot,

    input  wire         head_free,
    output wire         new_valid,
    output wire [3:0]   new_slot,
    output reg  [39:0]  new_address,
    output wire [63:0]  new_version,

    input  wire [3:0]   prefetch_slot,
    output reg  [63:0]  prefetch_tag,
    output reg  [7:0]   prefetch_id,
    output reg          prefetch_read,

    input  wire         finish_store,
    input  wire         finish_direct,
    input  wire         finish_fail,
    input  wire [3:0]   finish_slot,
    input  wire [63:0]  finish_tag,

    output wire         done_any,
    input  wire         done_take,
    output reg  [7:0]   done_id,
    output wire         done_fail,
    output reg          done_read,
    output reg  [63:0]  done_tag
);

    localparam SLOTS = 12;

    localparam [2:0] STATE_FREE   = 3'd0;
    localparam [2:0] STATE_WAIT   = 3'd1;
    localparam [2:0] STATE_PARKED = 3'd2;
    localparam [2:0] STATE_READY  = 3'd3;
    localparam [2:0] STATE_RUN    = 3'd4;
    localparam [2:0] STATE_PASS   = 3'd5;
    localparam [2:0] STATE_FAIL   = 3'd6;

    // one-hot helpers
    function [SLOTS-1:0] lowest_of;
        input [SLOTS-1:0] request;
        begin
            lowest_of = request & (~request + 1'b1);
        end
    endfunction

    function [SLOTS-1:0] rotate_pick;
        input [SLOTS-1:0] request;
        input [SLOTS-1:0] last;
        reg   [SLOTS-1:0] above;
        reg   [SLOTS-1:0] masked;
        integer           j;
        begin
            above[0] = 1'b0;
            for (j = 1; j < SLOTS; j = j + 1) begin
                above[j] = above[j-1] | last[j-1];
            end
            masked      = request & above;
            rotate_pick = (|masked) ? lowest_of(masked) : lowest_of(request);
        end
    endfunction

    function [3:0] index_of;
        input [SLOTS-1:0] select;
        integer           j;
        begin
            index_of = 4'd0;
            for (j = 0; j < SLOTS; j = j + 1) begin
                if (select[j]) begin
                    index_of = index_of | j[3:0];
                end
            end
        end
    endfunction

    function [SLOTS-1:0] decode;
        input [3:0] index;
        integer     j;
        begin
            for (j = 0; j < SLOTS; j = j + 1) begin
                decode[j] = (index == j[3:0]);
            end
        end
    endfunction

    // row vectors
    wire [SLOTS-1:0]       free_rows;
    wire [SLOTS-1:0]       ready_rows;
    wire [SLOTS-1:0]       fresh_rows;
    wire [SLOTS-1:0]       pass_rows;
    wire [SLOTS-1:0]       fail_rows;
    wire [SLOTS-1:0]       read_rows;
    wire [40*SLOTS-1:0]    address_rows;
    wire [8*SLOTS-1:0]     id_rows;
    wire [64*SLOTS-1:0]    tag_rows;
    wire [64*SLOTS-1:0]    version_rows;

    reg  [SLOTS-1:0]       last_load;
    reg  [SLOTS-1:0]       last_take;

    // slot for the deal
    wire [SLOTS-1:0] free_pick   = lowest_of(free_rows);
    wire [SLOTS-1:0] deal_target = free_pick & {SLOTS{deal_valid}};

    assign deal_slot = index_of(free_pick);

    // head offer
    wire             ready_any  = |ready_rows;
    wire [SLOTS-1:0] ready_pick = rotate_pick(ready_rows, last_load);
    wire [SLOTS-1:0] head_pick  = ready_any ? ready_pick : fresh_rows;
    wire [SLOTS-1:0] head_load  = head_pick & {SLOTS{head_free}};

    reg  [63:0]      ready_version;

    assign new_valid   = ready_any | (|fresh_rows);
    assign new_slot    = index_of(head_pick);
    assign new_version = ready_any ? ready_version : ver_version;

    always @(*) begin : head_select
        integer r;
        new_address   = 40'd0;
        ready_version = 64'd0;
        for (r = 0; r < SLOTS; r = r + 1) begin
            new_address   = new_address | (address_rows[40*r +: 40] & {40{head_pick[r]}});
            ready_version = ready_version | (version_rows[64*r +: 64] & {64{ready_pick[r]}});
        end
    end

    // results waiting for the output register
    wire [SLOTS-1:0] done_rows = pass_rows | fail_rows;
    wire [SLOTS-1:0] done_pick = rotate_pick(done_rows, last_take);
    wire [SLOTS-1:0] take_rows = done_pick & {SLOTS{done_take}};

    assign done_any  = |done_rows;
    assign done_fail = |(done_pick & fail_rows);

    always @(*) begin : done_select
        integer r;
        done_id   = 8'd0;
        done_read = 1'b0;
        done_tag  = 64'd0;
        for (r = 0; r < SLOTS; r = r + 1) begin
            done_id   = done_id | (id_rows[8*r +: 8] & {8{done_pick[r]}});
            done_read = done_read | (read_rows[r] & done_pick[r]);
            done_tag  = done_tag | (tag_rows[64*r +: 64] & {64{done_pick[r]}});
        end
    end

    // stored tag, ID and kind of the sector about to finish
    wire [SLOTS-1:0] prefetch_select = decode(prefetch_slot);

    always @(*) begin : prefetch_mux
        integer r;
        prefetch_tag  = 64'd0;
        prefetch_id   = 8'd0;
        prefetch_read = 1'b0;
        for (r = 0; r < SLOTS; r = r + 1) begin
            prefetch_tag  = prefetch_tag | (tag_rows[64*r +: 64] & {64{prefetch_select[r]}});
            prefetch_id   = prefetch_id | (id_rows[8*r +: 8] & {8{prefetch_select[r]}});
            prefetch_read = prefetch_read | (read_rows[r] & prefetch_select[r]);
        end
    end

    // turn pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            last_load <= {SLOTS{1'b0}};
            last_take <= {SLOTS{1'b0}};
        end else begin
            if (ready_any & head_free) begin
                last_load <= ready_pick;
            end
            if (done_take) begin
                last_take <= done_pick;
            end
        end
    end

    // rows
    wire [SLOTS-1:0] written_select = decode(written_slot) & {SLOTS{written_valid}};
    wire [SLOTS-1:0] finish_select  = decode(finish_slot);

    genvar i;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : row
            reg  [2:0]  state;
            reg         written;
            reg  [3:0]  handle;
            reg  [5:0]  ticket;
            reg         read;
            reg  [7:0]  id;
            reg  [39:0] address;
            reg  [63:0] tag;
            reg  [63:0] version;

            wire deal_clk;
            wire tag_clk;
            wire version_clk;

            wire deal_here    = deal_target[i];
            wire ticket_match = (state == STATE_WAIT) & (ticket == ver_ticket) & ver_valid & ~ver_fill;
            wire hit_here     = ticket_match & ver_hit;
            wire miss_here    = ticket_match & ~ver_hit;
            wire fill_here    = (state == STATE_PARKED) & (handle == ver_handle) & ver_valid & ver_fill;
            wire resume_here  = fill_here & ~ver_fail;
            wire load_here    = head_load[i];
            wire store_here   = finish_store & finish_select[i];
            wire direct_here  = finish_direct & finish_select[i];
            wire take_here    = take_rows[i];

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= STATE_FREE;
                end else begin
                    case (state)
                        STATE_FREE: begin
                            if (deal_here) begin
                                state <= STATE_WAIT;
                            end
                        end
                        STATE_WAIT: begin
                            if (load_here) begin
                                state <= STATE_RUN;
                            end else if (hit_here) begin
                                state <= STATE_READY;
                            end else if (miss_here) begin
                                state <= STATE_PARKED;
                            end
                        end
                        STATE_PARKED: begin
                            if (cfg_integrity | (fill_here & ver_fail)) begin
                                state <= STATE_FAIL;
                            end else if (resume_here) begin
                                state <= STATE_READY;
                            end
                        end
                        STATE_READY: begin
                            if (load_here) begin
                                state <= STATE_RUN;
                            end
                        end
                        STATE_RUN: begin
                            if (direct_here) begin
                                state <= STATE_FREE;
                            end else if (store_here) begin
                                state <= finish_fail ? STATE_FAIL : STATE_PASS;
                            end
                        end
                        STATE_PASS, STATE_FAIL: begin
                            if (take_here) begin
                                state <= STATE_FREE;
                            end
                        end
                        default: begin
                            state <= STATE_FREE;
                        end
                    endcase
                end
            end

            // data in SRAM, whose write may land in the cycle that the row is taken
            always @(posedge clk) begin
                if (written_select[i]) begin
                    written <= 1'b1;
                end else if (deal_here) begin
                    written <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (miss_here) begin
                    handle <= ver_handle;
                end
            end

            // deal metadata
            mie_clock_gate u_deal_gate (
                .clk        (clk),
                .enable     (deal_here),
                .test_enable(scan_en),
                .gated_clk  (deal_clk)
            );

            always @(posedge deal_clk) begin
                ticket  <= deal_ticket;
                read    <= deal_read;
                id      <= deal_id;
                address <= deal_address;
            end

            // stored tag from the deal, replaced by the computed tag when the result waits here
            mie_clock_gate u_tag_gate (
                .clk        (clk),
                .enable     (deal_here | store_here),
                .test_enable(scan_en),
                .gated_clk  (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= deal_here ? deal_tag : finish_tag;
            end

            // version
            mie_clock_gate u_version_gate (
                .clk        (clk),
                .enable     (hit_here | resume_here),
                .test_enable(scan_en),
                .gated_clk  (version_clk)
            );

            always @(posedge version_clk) begin
                version <= ver_version;
            end

            assign free_rows[i]              = (state == STATE_FREE);
            assign ready_rows[i]             = (state == STATE_READY) & written;
            assign fresh_rows[i]             = hit_here & written;
            assign pass_rows[i]              = (state == STATE_PASS);
            assign fail_rows[i]              = (state == STATE_FAIL);
            assign read_rows[i]              = read;
            assign address_rows[40*i +: 40]  = address;
            assign id_rows[8*i +: 8]         = id;
            assign tag_rows[64*i +: 64]      = tag;
            assign version_rows[64*i +: 64]  = version;
        end
    endgenerate

endmodule
