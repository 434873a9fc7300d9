// Version partition: a 4-way cache of region versions in front of the table walker.
// Every lookup is registered, reads its set from the six SRAMs, is compared and
// decided in the next cycle, and is answered on ver_ two edges after capture. All
// cache and miss state changes in that compare cycle, one operation at a time, so
// the next operation sees it at once. Fill answers, installs and retried misses
// take pipeline slots that are freed by lowering lkp_ready for a cycle.
module mie_version (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,
    input  wire         lkp_valid,
    input  wire         lkp_advance,
    input  wire [19:0]  lkp_region,
    input  wire [5:0]   lkp_ticket,
    output reg          lkp_ready,
    output reg          lkp_advance_ready,
    output reg          ver_valid,
    output reg          ver_fill,
    output reg  [5:0]   ver_ticket,
    output reg          ver_hit,
    output reg  [3:0]   ver_handle,
    output reg  [63:0]  ver_version,
    output reg          ver_fail,
    output wire         tbl_req_valid,
    input  wire         tbl_req_ready,
    output wire         tbl_req_write,
    output wire [39:5]  tbl_req_addr,
    output wire [255:0] tbl_req_data,
    input  wire         tbl_rsp_valid,
    input  wire [255:0] tbl_rsp_data,
    input  wire [127:0] key,
    input  wire [34:0]  cfg_table_base,
    output wire         stat_integrity,
    output reg          stat_miss,
    output reg          stat_fill,
    output reg          stat_spill,
    output reg          stat_busy
);

    localparam ENTRIES = 8;
    localparam HANDLES = 16;

    localparam [1:0] KIND_LOOKUP = 2'd0;
    localparam [1:0] KIND_ADVANCE = 2'd1;
    localparam [1:0] KIND_STEP = 2'd2;
    localparam [1:0] KIND_RETRY = 2'd3;

    integer i;
    genvar w;
    genvar row;
    genvar column;

    // Issue control
    reg        ready_delayed;
    reg        advance_ready_delayed;
    reg        integrity;

    // Stage 1: input register
    reg        s1_valid;
    reg [1:0]  s1_kind;
    reg [19:0] s1_region;
    reg [5:0]  s1_ticket;
    reg [2:0]  s1_entry;

    // Stage 2: compare and decide
    reg        s2_valid;
    reg [1:0]  s2_kind;
    reg [19:0] s2_region;
    reg [5:0]  s2_ticket;
    reg [2:0]  s2_entry;
    reg        s2_forward;

    // Miss table
    reg [ENTRIES-1:0] entry_valid;
    reg [19:0]        entry_region [0:ENTRIES-1];
    reg [ENTRIES-1:0] entry_has_way;
    reg [1:0]         entry_way [0:ENTRIES-1];
    reg [3:0]         entry_handle0 [0:ENTRIES-1];
    reg [3:0]         entry_handle1 [0:ENTRIES-1];
    reg [3:0]         entry_handle2 [0:ENTRIES-1];
    reg [1:0]         entry_advances [0:ENTRIES-1];
    reg [ENTRIES-1:0] entry_advanced;
    reg [ENTRIES-1:0] entry_blocked;
    reg [ENTRIES-1:0] entry_retry;
    reg [ENTRIES-1:0] entry_started;
    reg [HANDLES-1:0] handle_busy;

    // Fill result and walker operation
    reg        fill_pending;
    reg [2:0]  fill_entry;
    reg [63:0] fill_version;
    reg        walker_busy;
    reg        op_valid;
    reg        op_spill;
    reg [19:0] op_region;
    reg [63:0] op_version;
    reg        running_spill_valid;
    reg [19:0] running_spill_region;

    // Search results
    reg [2:0]  free_entry;
    reg [3:0]  entries_used;
    reg [3:0]  handle_low;
    reg [3:0]  handle_high;
    reg [4:0]  handles_used;
    reg        any_entry;
    reg [2:0]  first_entry;
    reg        retry_any;
    reg [2:0]  retry_index;
    reg        fill_any;
    reg [2:0]  fill_choice;
    reg        spill_wait;
    reg        two_advances;
    reg        table_hit;
    reg [2:0]  table_index;
    reg [3:0]  way_pending;
    reg        set_waiting;

    wire [ENTRIES*ENTRIES-1:0] older_than;
    wire [ENTRIES-1:0]         fill_ready;
    wire [ENTRIES-1:0]         fill_oldest;
    wire [ENTRIES-1:0]         retry_ready;
    wire [ENTRIES-1:0]         retry_oldest;

    wire         buffer_valid;
    wire [7:0]   buffer_address;
    wire [127:0] tag_word0;
    wire [127:0] tag_word1;
    wire [127:0] version_word [0:3];
    wire [2:0]   s2_lru;
    wire         s2_touched;

    wire        spill_match;
    wire [19:0] spill_head_region;
    wire [63:0] spill_head_version;
    wire [2:0]  spill_count;
    wire        spill_empty;
    wire        spill_full;

    wire        walker_op_ready;
    wire        done_valid;
    wire        done_spill;
    wire [19:0] done_region;
    wire [63:0] done_version;
    wire        done_fail;
    wire        can_issue;
    wire        choose_spill;
    wire        issue;
    wire        issue_spill;
    wire        issue_fill;
    wire        fill_done;
    wire        spill_done;
    wire        fill_version_load;
    wire        fill_version_clk;
    wire        op_clk;

    assign scan_out = 1'b0;
    assign stat_integrity = integrity;

    // Miss table scans
    always @(*) begin
        free_entry = 3'd0;
        entries_used = 4'd0;
        any_entry = 1'b0;
        first_entry = 3'd0;
        retry_any = 1'b0;
        retry_index = 3'd0;
        fill_any = 1'b0;
        fill_choice = 3'd0;
        spill_wait = 1'b0;
        two_advances = 1'b0;
        for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
            if (!entry_valid[i]) begin
                free_entry = i[2:0];
            end
            if (entry_valid[i]) begin
                first_entry = i[2:0];
            end
            if (retry_oldest[i]) begin
                retry_index = i[2:0];
            end
            if (fill_oldest[i]) begin
                fill_choice = i[2:0];
            end
        end
        for (i = 0; i < ENTRIES; i = i + 1) begin
            entries_used = entries_used + {3'd0, entry_valid[i]};
            any_entry = any_entry | entry_valid[i];
            retry_any = retry_any | retry_ready[i];
            fill_any = fill_any | fill_ready[i];
            spill_wait = spill_wait | (entry_valid[i] & entry_has_way[i] & entry_blocked[i]);
            two_advances = two_advances | (entry_valid[i] && entry_advances[i] == 2'd2);
        end
    end

    always @(*) begin
        handle_low = 4'd0;
        handle_high = 4'd0;
        handles_used = 5'd0;
        for (i = HANDLES - 1; i >= 0; i = i - 1) begin
            if (!handle_busy[i]) begin
                handle_low = i[3:0];
            end
        end
        for (i = 0; i < HANDLES; i = i + 1) begin
            if (!handle_busy[i]) begin
                handle_high = i[3:0];
            end
            handles_used = handles_used + {4'd0, handle_busy[i]};
        end
    end

    // Free-entry rule
    // A lookup is counted from the cycle in which the top may launch it until its
    // compare cycle ends, because only then is it known whether it took an entry.
    wire       s1_consumer;
    wire       s2_consumer;
    wire [2:0] committed;
    wire [2:0] in_flight;
    wire [3:0] free_entries;
    wire [4:0] free_handles;
    wire [2:0] free_spill;
    wire       room;
    wire       retry_room;

    assign s1_consumer = s1_valid && s1_kind != KIND_STEP;
    assign s2_consumer = s2_valid && s2_kind != KIND_STEP;
    assign committed = {2'd0, s1_consumer} + {2'd0, s2_consumer} + {2'd0, lkp_ready};
    assign free_entries = 4'd8 - entries_used;
    assign free_handles = 5'd16 - handles_used;
    assign free_spill = 3'd6 - spill_count;
    assign retry_room = free_spill > committed;

    // Slots
    wire slot;
    wire advance_in_s1;
    wire advance_in_s2;
    wire step_in_flight;
    wire step_ok;
    wire step_inject;
    wire retry_inject;
    wire [2:0] step_index;
    wire [2:0] inject_entry;
    wire work;
    wire ready_next;
    wire advance_ready_next;

    assign slot = ~ready_delayed;
    assign advance_in_s1 = s1_valid && s1_kind == KIND_ADVANCE;
    assign advance_in_s2 = s2_valid && s2_kind == KIND_ADVANCE;
    assign step_in_flight = (s1_valid && s1_kind == KIND_STEP) || (s2_valid && s2_kind == KIND_STEP);

    // An install writes through the buffer, so it waits until no advance can
    // reach the compare stage before the buffer has drained.
    assign step_ok = integrity ? (any_entry & ~step_in_flight) :
                     (fill_pending & ~step_in_flight & ~buffer_valid & ~lkp_advance_ready &
                      ~advance_ready_delayed & ~advance_in_s1 & ~advance_in_s2);
    assign step_inject = slot & step_ok;
    assign step_index = integrity ? first_entry : fill_entry;
    assign retry_inject = slot & ~step_inject & ~integrity & retry_any & ~buffer_valid & retry_room;
    assign inject_entry = step_inject ? step_index : retry_index;

    assign in_flight = committed + {2'd0, ready_delayed | retry_inject};
    assign room = (free_entries > {1'b0, in_flight}) &&
                  (free_spill > in_flight) &&
                  (free_handles > {2'b0, in_flight} + 5'd1);
    assign work = buffer_valid | (fill_pending & ~step_in_flight) | retry_any;
    assign ready_next = ~integrity & room & ~(work & lkp_ready);
    assign advance_ready_next = ready_next & ~lkp_advance_ready & ~advance_ready_delayed &
                                ~advance_in_s1 & ~advance_in_s2 & ~two_advances &
                                ~buffer_valid & ~step_in_flight & ~step_inject & ~fill_pending;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            lkp_ready <= 1'b0;
            lkp_advance_ready <= 1'b0;
            ready_delayed <= 1'b0;
            advance_ready_delayed <= 1'b0;
        end else begin
            lkp_ready <= ready_next;
            lkp_advance_ready <= advance_ready_next;
            ready_delayed <= lkp_ready;
            advance_ready_delayed <= lkp_advance_ready;
        end
    end

    // Stage 1
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            s1_valid <= 1'b0;
        end else if (slot) begin
            s1_valid <= step_inject | retry_inject;
        end else begin
            s1_valid <= lkp_valid;
        end
    end

    always @(posedge core_clk) begin
        if (slot) begin
            s1_kind <= step_inject ? KIND_STEP : KIND_RETRY;
            s1_entry <= inject_entry;
            s1_region <= (step_inject | retry_inject) ? entry_region[inject_entry] : lkp_region;
            s1_ticket <= 6'd0;
        end else begin
            s1_kind <= lkp_advance ? KIND_ADVANCE : KIND_LOOKUP;
            s1_entry <= 3'd0;
            s1_region <= lkp_region;
            s1_ticket <= lkp_ticket;
        end
    end

    // Stage 2
    wire s2_writer;

    assign s2_writer = s2_valid && (s2_kind == KIND_ADVANCE || s2_kind == KIND_STEP);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge core_clk) begin
        s2_kind <= s1_kind;
        s2_region <= s1_region;
        s2_ticket <= s1_ticket;
        s2_entry <= s1_entry;
        s2_forward <= (s2_writer && s2_region[8:1] == s1_region[8:1]) ||
                      (buffer_valid && buffer_address == s1_region[8:1]);
    end

    // Ways of the set
    wire [31:0] way_entry [0:3];
    wire [63:0] way_version [0:3];
    wire [3:0]  way_valid;
    wire [3:0]  way_dirty;
    wire [3:0]  way_hit;

    // Both sets of the word are compared, and the set bit selects afterwards
    wire [31:0] even_entry [0:3];
    wire [31:0] odd_entry [0:3];
    wire [3:0]  even_match;
    wire [3:0]  odd_match;

    assign even_entry[0] = tag_word0[31:0];
    assign even_entry[1] = tag_word0[63:32];
    assign even_entry[2] = tag_word1[31:0];
    assign even_entry[3] = tag_word1[63:32];
    assign odd_entry[0] = tag_word0[95:64];
    assign odd_entry[1] = tag_word0[127:96];
    assign odd_entry[2] = tag_word1[95:64];
    assign odd_entry[3] = tag_word1[127:96];

    generate
        for (w = 0; w < 4; w = w + 1) begin : g_way
            assign even_match[w] = even_entry[w][11] && even_entry[w][10:0] == s2_region[19:9];
            assign odd_match[w] = odd_entry[w][11] && odd_entry[w][10:0] == s2_region[19:9];
            assign way_entry[w] = s2_region[0] ? odd_entry[w] : even_entry[w];
            assign way_valid[w] = s2_touched & way_entry[w][11];
            assign way_dirty[w] = way_entry[w][12];
            assign way_hit[w] = s2_touched && !way_pending[w] && (s2_region[0] ? odd_match[w] : even_match[w]);
            assign way_version[w] = s2_region[0] ? version_word[w][127:64] : version_word[w][63:0];
        end
    endgenerate

    // Miss table match
    always @(*) begin
        table_hit = 1'b0;
        table_index = 3'd0;
        way_pending = 4'd0;
        set_waiting = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (entry_valid[i] && entry_region[i] == s2_region) begin
                table_hit = 1'b1;
                table_index = table_index | i[2:0];
            end
            if (entry_valid[i] && entry_has_way[i] && entry_region[i][8:0] == s2_region[8:0]) begin
                way_pending[entry_way[i]] = 1'b1;
            end
            if (entry_valid[i] && !entry_has_way[i] && entry_region[i][8:0] == s2_region[8:0]) begin
                set_waiting = 1'b1;
            end
        end
    end

    // Decision
    wire       s2_lookup;
    wire       s2_advance;
    wire       s2_step;
    wire       s2_retry;
    wire       request;
    wire       any_hit;
    wire       hit;
    wire [1:0] hit_way;
    wire       new_miss;
    wire       advance_hit;
    wire       advance_join;
    wire [3:0] current_handle;

    assign s2_lookup = s2_valid && s2_kind == KIND_LOOKUP;
    assign s2_advance = s2_valid && s2_kind == KIND_ADVANCE;
    assign s2_step = s2_valid && s2_kind == KIND_STEP;
    assign s2_retry = s2_valid && s2_kind == KIND_RETRY;
    assign request = s2_lookup | s2_advance;

    assign any_hit = |way_hit;
    assign hit = any_hit & ~table_hit;
    assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
    assign new_miss = request & ~table_hit & ~any_hit;
    assign advance_hit = s2_advance & hit;
    assign advance_join = s2_advance & table_hit;
    assign current_handle = (entry_advances[table_index] == 2'd0) ? entry_handle0[table_index] :
                            (entry_advances[table_index] == 2'd1) ? entry_handle1[table_index] :
                            entry_handle2[table_index];

    // Victim: a free way first, else pseudo-LRU among the ways that are not pending
    wire [3:0] candidate;
    wire [3:0] free_way;
    wire       victim_found;
    wire       go_right;
    wire       pick_one;
    wire       pick_three;
    wire [1:0] lru_victim;
    wire [1:0] free_victim;
    wire [1:0] victim;
    wire       take_way;
    wire       victim_spill;

    assign candidate = ~way_pending;
    assign free_way = candidate & ~way_valid;
    assign victim_found = |candidate;
    assign go_right = (candidate[2] | candidate[3]) & (s2_lru[0] | ~(candidate[0] | candidate[1]));
    assign pick_one = candidate[1] & (s2_lru[1] | ~candidate[0]);
    assign pick_three = candidate[3] & (s2_lru[2] | ~candidate[2]);
    assign lru_victim = go_right ? {1'b1, pick_three} : {1'b0, pick_one};
    assign free_victim = free_way[0] ? 2'd0 :
                         free_way[1] ? 2'd1 :
                         free_way[2] ? 2'd2 :
                         2'd3;
    assign victim = (|free_way) ? free_victim : lru_victim;
    // A new miss never overtakes a miss of its set that already waits for a
    // way, or a stream of misses could keep the waiting one out forever.
    assign take_way = ((new_miss & ~set_waiting) | (s2_retry & ~entry_has_way[s2_entry])) & victim_found;
    assign victim_spill = take_way & way_valid[victim] & way_dirty[victim] & ~integrity;

    // Pseudo-LRU update: point away from the way just used
    wire       lru_update;
    wire [1:0] used_way;
    wire [2:0] lru_next;

    assign lru_update = (request & hit) | take_way;
    assign used_way = hit ? hit_way : victim;
    assign lru_next[0] = ~used_way[1];
    assign lru_next[1] = used_way[1] ? s2_lru[1] : ~used_way[0];
    assign lru_next[2] = used_way[1] ? ~used_way[0] : s2_lru[2];

    // Fill steps
    wire [1:0] step_advances;
    wire [3:0] step_handle;
    wire       step_pop;
    wire       step_free;
    wire       install;

    assign step_advances = entry_advances[s2_entry];
    assign step_handle = entry_handle0[s2_entry];
    assign step_pop = s2_step && step_advances != 2'd0;
    assign step_free = s2_step && step_advances == 2'd0;
    assign install = step_free & ~integrity;

    // Read-modify-write of the set's words
    wire         buffer_load;
    wire [1:0]   write_way;
    wire [31:0]  write_entry;
    wire [127:0] write_base;
    wire [127:0] write_tag_word [0:1];
    wire [127:0] write_version_word;
    wire [3:0]   write_version_way;

    assign buffer_load = advance_hit | install;
    assign write_way = advance_hit ? hit_way : entry_way[s2_entry];
    assign write_entry = {19'd0, advance_hit | entry_advanced[s2_entry], 1'b1, s2_region[19:9]};
    assign write_base = version_word[write_way];
    assign write_version_word = advance_hit ? write_base :
                                s2_region[0] ? {fill_version, write_base[63:0]} :
                                {write_base[127:64], fill_version};
    assign write_version_way = 4'b0001 << write_way;

    // The set's own half is cleared on its first install because the SRAM
    // contents are unknown after reset.
    generate
        for (w = 0; w < 2; w = w + 1) begin : g_merge
            wire [127:0] word;
            genvar p;

            assign word = (w == 0) ? tag_word0 : tag_word1;
            for (p = 0; p < 4; p = p + 1) begin : g_position
                wire own;

                assign own = (p >= 2) ? s2_region[0] : ~s2_region[0];
                assign write_tag_word[w][32 * p +: 32] =
                    (own && write_way == 2 * w + (p % 2)) ? write_entry :
                    (own && !s2_touched) ? 32'd0 :
                    word[32 * p +: 32];
            end
        end
    endgenerate

    // Miss table update
    wire alloc_blocked;

    assign spill_done = done_valid & done_spill;
    assign alloc_blocked = spill_match |
                           (running_spill_valid & ~spill_done && running_spill_region == s2_region);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            entry_valid <= {ENTRIES{1'b0}};
            entry_retry <= {ENTRIES{1'b0}};
            entry_started <= {ENTRIES{1'b0}};
            entry_blocked <= {ENTRIES{1'b0}};
            entry_has_way <= {ENTRIES{1'b0}};
            entry_advanced <= {ENTRIES{1'b0}};
            for (i = 0; i < ENTRIES; i = i + 1) begin
                entry_advances[i] <= 2'd0;
            end
        end else begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                // New miss
                if (new_miss && free_entry == i[2:0]) begin
                    entry_valid[i] <= 1'b1;
                    entry_region[i] <= s2_region;
                    entry_has_way[i] <= take_way;
                    entry_way[i] <= victim;
                    entry_handle0[i] <= handle_low;
                    entry_handle1[i] <= handle_high;
                    entry_advances[i] <= {1'b0, s2_advance};
                    entry_advanced[i] <= s2_advance;
                    entry_blocked[i] <= alloc_blocked;
                    entry_started[i] <= 1'b0;
                end

                // Advance of a missing region closes its handle
                if (advance_join && table_index == i[2:0]) begin
                    entry_advances[i] <= entry_advances[i] + 2'd1;
                    entry_advanced[i] <= 1'b1;
                    if (entry_advances[i] == 2'd0) begin
                        entry_handle1[i] <= handle_low;
                    end else begin
                        entry_handle2[i] <= handle_low;
                    end
                end

                // Retried miss
                if (s2_retry && s2_entry == i[2:0] && take_way) begin
                    entry_has_way[i] <= 1'b1;
                    entry_way[i] <= victim;
                end

                // Fill answers, oldest handle first
                if (s2_step && s2_entry == i[2:0]) begin
                    if (step_pop) begin
                        entry_handle0[i] <= entry_handle1[i];
                        entry_handle1[i] <= entry_handle2[i];
                        entry_advances[i] <= entry_advances[i] - 2'd1;
                    end else begin
                        entry_valid[i] <= 1'b0;
                    end
                end

                // Waiting misses of the set retry after an install
                if (new_miss && free_entry == i[2:0]) begin
                    entry_retry[i] <= 1'b0;
                end else if (install && entry_valid[i] && !entry_has_way[i] &&
                             entry_region[i][8:0] == s2_region[8:0]) begin
                    entry_retry[i] <= 1'b1;
                end else if (retry_inject && retry_index == i[2:0]) begin
                    entry_retry[i] <= 1'b0;
                end

                if (issue_fill && fill_choice == i[2:0]) begin
                    entry_started[i] <= 1'b1;
                end

                if (spill_done && entry_valid[i] && entry_region[i] == done_region) begin
                    entry_blocked[i] <= 1'b0;
                end
            end
        end
    end

    // Miss table age
    // Each pair of entries keeps one bit, set when the lower-numbered entry was
    // taken first, and older_than[8i+j] says that entry j is older than entry i.
    // Fills and retries go to the oldest entry that is ready, because new misses
    // reuse the lowest free entries and would otherwise starve the rest.
    generate
        for (row = 0; row < ENTRIES; row = row + 1) begin : g_age
            for (column = 0; column < ENTRIES; column = column + 1) begin : g_pair
                if (row < column) begin : g_bit
                    reg taken_first;

                    always @(posedge core_clk) begin
                        if (new_miss && free_entry == column) begin
                            taken_first <= 1'b1;
                        end else if (new_miss && free_entry == row) begin
                            taken_first <= 1'b0;
                        end
                    end

                    assign older_than[ENTRIES * column + row] = taken_first;
                    assign older_than[ENTRIES * row + column] = ~taken_first;
                end else if (row == column) begin : g_self
                    assign older_than[ENTRIES * row + column] = 1'b0;
                end
            end

            assign fill_ready[row] = entry_valid[row] & entry_has_way[row] & ~entry_blocked[row] & ~entry_started[row];
            assign retry_ready[row] = entry_valid[row] & entry_retry[row] & ~entry_has_way[row];
            assign fill_oldest[row] = fill_ready[row] & ~|(fill_ready & older_than[ENTRIES * row +: ENTRIES]);
            assign retry_oldest[row] = retry_ready[row] & ~|(retry_ready & older_than[ENTRIES * row +: ENTRIES]);
        end
    endgenerate

    // Handles
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            handle_busy <= {HANDLES{1'b0}};
        end else begin
            if (new_miss | advance_join) begin
                handle_busy[handle_low] <= 1'b1;
            end
            if (new_miss & s2_advance) begin
                handle_busy[handle_high] <= 1'b1;
            end
            if (s2_step) begin
                handle_busy[step_handle] <= 1'b0;
            end
        end
    end

    // Answers
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            ver_valid <= 1'b0;
        end else begin
            ver_valid <= request | s2_step;
        end
    end

    always @(posedge core_clk) begin
        ver_fill <= s2_step;
        ver_ticket <= s2_ticket;
        ver_hit <= request & hit;
        ver_fail <= s2_step & integrity;
        if (s2_step) begin
            ver_handle <= step_handle;
        end else if (table_hit) begin
            ver_handle <= current_handle;
        end else begin
            ver_handle <= handle_low;
        end
        if (s2_step) begin
            ver_version <= integrity ? 64'd0 : fill_version;
        end else if (hit) begin
            ver_version <= way_version[hit_way];
        end else begin
            ver_version <= 64'd0;
        end
    end

    // Walker scheduling
    // Fills go first, except that the oldest spill runs when the queue is full
    // or when a fill waits for a queued spill of its own region.
    assign can_issue = ~walker_busy & walker_op_ready & ~fill_pending & ~integrity;
    assign choose_spill = ~spill_empty & (spill_full | spill_wait | ~fill_any);
    assign issue = can_issue & (~spill_empty | fill_any);
    assign issue_spill = issue & choose_spill;
    assign issue_fill = issue & ~choose_spill;
    assign fill_done = done_valid & ~done_spill & ~done_fail;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            walker_busy <= 1'b0;
            op_valid <= 1'b0;
            running_spill_valid <= 1'b0;
            fill_pending <= 1'b0;
            integrity <= 1'b0;
        end else begin
            if (issue) begin
                walker_busy <= 1'b1;
            end else if (done_valid) begin
                walker_busy <= 1'b0;
            end

            if (issue) begin
                op_valid <= 1'b1;
            end else if (walker_op_ready) begin
                op_valid <= 1'b0;
            end

            if (issue_spill) begin
                running_spill_valid <= 1'b1;
            end else if (spill_done) begin
                running_spill_valid <= 1'b0;
            end

            if (fill_done) begin
                fill_pending <= 1'b1;
            end else if (install) begin
                fill_pending <= 1'b0;
            end

            if (done_valid && done_fail) begin
                integrity <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (issue_fill) begin
            fill_entry <= fill_choice;
        end
        if (issue_spill) begin
            running_spill_region <= spill_head_region;
        end
    end

    mie_clock_gate u_op_gate (
        .clk        (core_clk),
        .enable     (issue),
        .test_enable(scan_en),
        .gated_clk  (op_clk)
    );

    always @(posedge op_clk) begin
        op_spill <= choose_spill;
        op_region <= choose_spill ? spill_head_region : entry_region[fill_choice];
        op_version <= spill_head_version;
    end

    assign fill_version_load = fill_done | (step_pop & ~integrity);

    mie_clock_gate u_fill_gate (
        .clk        (core_clk),
        .enable     (fill_version_load),
        .test_enable(scan_en),
        .gated_clk  (fill_version_clk)
    );

    always @(posedge fill_version_clk) begin
        if (fill_done) begin
            fill_version <= done_version;
        end else begin
            fill_version <= fill_version + 64'd1;
        end
    end

    // Status
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            stat_miss <= 1'b0;
            stat_fill <= 1'b0;
            stat_spill <= 1'b0;
            stat_busy <= 1'b0;
        end else begin
            stat_miss <= new_miss;
            stat_fill <= fill_done;
            stat_spill <= spill_done & ~done_fail;
            stat_busy <= any_entry | ~spill_empty | walker_busy;
        end
    end

    // Units
    mie_version_store u_store (
        .clk              (core_clk),
        .reset_n          (core_rst_n),
        .scan_en          (scan_en),
        .read_valid       (s1_valid),
        .read_address     (s1_region[8:1]),
        .forward          (s2_forward),
        .buffer_load      (buffer_load),
        .load_address     (s2_region[8:1]),
        .load_tag_word0   (write_tag_word[0]),
        .load_tag_word1   (write_tag_word[1]),
        .load_version_way (write_version_way),
        .load_version_word(write_version_word),
        .load_odd         (s2_region[0]),
        .load_increment   (advance_hit),
        .buffer_valid     (buffer_valid),
        .buffer_address   (buffer_address),
        .tag_word0        (tag_word0),
        .tag_word1        (tag_word1),
        .version_word0    (version_word[0]),
        .version_word1    (version_word[1]),
        .version_word2    (version_word[2]),
        .version_word3    (version_word[3])
    );

    mie_version_replacement u_replacement (
        .clk         (core_clk),
        .reset_n     (core_rst_n),
        .read_set    (s1_region[8:0]),
        .update_valid(lru_update),
        .update_set  (s2_region[8:0]),
        .update_bits (lru_next),
        .touch_valid (install),
        .touch_set   (s2_region[8:0]),
        .lru_bits    (s2_lru),
        .touched     (s2_touched)
    );

    mie_version_spill_queue u_spill_queue (
        .clk          (core_clk),
        .reset_n      (core_rst_n),
        .scan_en      (scan_en),
        .clear        (integrity),
        .push         (victim_spill),
        .push_region  ({way_entry[victim][10:0], s2_region[8:0]}),
        .push_version (way_version[victim]),
        .pop          (issue_spill),
        .query_region (s2_region),
        .query_match  (spill_match),
        .head_region  (spill_head_region),
        .head_version (spill_head_version),
        .count        (spill_count),
        .empty        (spill_empty),
        .full         (spill_full)
    );

    mie_version_walker u_walker (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .key           (key),
        .cfg_table_base(cfg_table_base),
        .op_valid      (op_valid),
        .op_spill      (op_spill),
        .op_region     (op_region),
        .op_version    (op_version),
        .op_ready      (walker_op_ready),
        .done_valid    (done_valid),
        .done_spill    (done_spill),
        .done_region   (done_region),
        .done_version  (done_version),
        .done_fail     (done_fail),
        .tbl_req_valid (tbl_req_valid),
        .tbl_req_ready (tbl_req_ready),
        .tbl_req_write (tbl_req_write),
        .tbl_req_addr  (tbl_req_addr),
        .tbl_req_data  (tbl_req_data),
        .tbl_rsp_valid (tbl_rsp_valid),
        .tbl_rsp_data  (tbl_rsp_data)
    );

endmodule
