// Controller port driver, response monitor and scoreboard
`timescale 1ns/1ps

module mie_mc_agent
    import mie_tb_pkg::*;
(
    input  logic         clk,
    output logic         req_valid,
    input  logic         req_ready,
    output logic [1:0]   req_op,
    output logic [39:0]  req_addr,
    output logic [7:0]   req_id,
    output logic [255:0] req_data,
    output logic [63:0]  req_tag,
    input  logic         rsp_valid,
    output logic         rsp_ready,
    input  logic [7:0]   rsp_id,
    input  logic [1:0]   rsp_status,
    input  logic [63:0]  rsp_tag
);

    typedef struct {
        logic [1:0]   op;
        logic [39:0]  addr;
        logic [255:0] data;
        logic [63:0]  tag;
        int           tag_mode;
        bit           measure;
    } request_t;

    typedef struct {
        logic [1:0]   op;
        logic [39:0]  addr;
        logic [1:0]   status;
        logic [63:0]  tag;
        longint       accept_cycle;
        bit           loose;
        bit           may_lose;
        bit           seen;
        bit           measure;
    } entry_t;

    request_t queue [$];
    entry_t   outstanding [int];
    entry_t   duplicate [int][$];

    // Settings, changed by the tests
    int  duplicate_count = 0;
    int  duplicate_depth = 2;
    int  gap_percent = 0;
    int  rsp_stall_percent = 0;
    bit  check_x = 1'b0;
    bit  verbose = 1'b0;

    // Results, read by the tests
    longint cycle;
    longint accepted;
    longint completed;
    int     errors;
    int     max_latency;
    int     latency_samples;
    int     count_writes;
    int     count_passes;
    int     count_fails;
    int     count_errors;
    int     count_advances;
    int     status_seen [4];
    logic [63:0] last_tag;
    int     most_shared;
    longint accept_cycle_of [logic [39:0]];
    longint done_cycle_of [logic [39:0]];
    logic [1:0] status_of [logic [39:0]];

    bit           presenting;
    request_t     current;
    int           next_id;
    bit           rsp_held;
    logic [7:0]   held_id;
    logic [1:0]   held_status;
    logic [63:0]  held_tag;

    initial begin
        req_valid = 1'b0;
        req_op    = '0;
        req_addr  = '0;
        req_id    = '0;
        req_data  = '0;
        req_tag   = '0;
        rsp_ready = 1'b0;
        cycle = 0;
        accepted = 0;
        completed = 0;
        errors = 0;
        max_latency = 0;
        latency_samples = 0;
        presenting = 1'b0;
        next_id = 0;
        rsp_held = 1'b0;
        held_id = '0;
        held_status = '0;
        held_tag = '0;
        last_tag = '0;
        most_shared = 0;
        current = '{default: '0};
        clear_counts();
    end

    function automatic void clear_counts();
        count_writes = 0;
        count_passes = 0;
        count_fails = 0;
        count_errors = 0;
        count_advances = 0;
        for (int i = 0; i < 4; i++) status_seen[i] = 0;
    endfunction

    // Test interface

    function automatic void push(logic [1:0] op, logic [39:0] addr, logic [255:0] data, logic [63:0] tag,
                                 int tag_mode, bit measure);
        request_t r;
        r.op = op;
        r.addr = addr;
        r.data = data;
        r.tag = tag;
        r.tag_mode = tag_mode;
        r.measure = measure;
        queue.push_back(r);
    endfunction

    function automatic void send_write(logic [39:0] addr, logic [255:0] data);
        push(OP_WRITE, addr, data, 64'd0, TAG_GIVEN, 1'b0);
    endfunction

    function automatic void send_read(logic [39:0] addr, logic [255:0] data);
        push(OP_READ, addr, data, 64'd0, TAG_GOOD, 1'b0);
    endfunction

    function automatic void send_read_tag(logic [39:0] addr, logic [255:0] data, logic [63:0] tag);
        push(OP_READ, addr, data, tag, TAG_GIVEN, 1'b0);
    endfunction

    function automatic void send_advance(logic [39:0] addr);
        push(OP_ADVANCE, addr, 256'd0, 64'd0, TAG_GIVEN, 1'b0);
    endfunction

    function automatic int pending();
        return queue.size() + outstanding.size() + duplicates() + (presenting ? 1 : 0);
    endfunction

    function automatic int duplicates();
        int count;
        count = 0;
        foreach (duplicate[id]) count += duplicate[id].size();
        return count;
    endfunction

    // Drain requests are served by the monitor process: the caller posts one
    // and waits until drain_done reaches it.
    int     drain_posted = 0;
    int     drain_done = 0;
    int     drain_limit = 20000;
    longint drain_completed = 0;
    int     drain_waited = 0;
    string  drain_what;
    bit     drain_failed = 1'b0;

    function automatic int post_drain(string what);
        drain_what = what;
        drain_waited = 0;
        drain_posted++;
        return drain_posted;
    endfunction

    function automatic void serve_drain();
        if (drain_done == drain_posted) return;
        // a drain fails only after drain_limit cycles without any response
        if (completed != drain_completed) begin
            drain_completed = completed;
            drain_waited = 0;
        end
        if (pending() == 0) begin
            drain_done = drain_posted;
        end else if (++drain_waited > drain_limit) begin
            $display("ERROR: %s: %0d requests unsent and %0d without response, none for %0d cycles",
                     drain_what, queue.size() + (presenting ? 1 : 0), outstanding.size(), drain_limit);
            errors++;
            foreach (outstanding[id]) begin
                $display("  outstanding ID %0d op %0d address 0x%010h accepted at cycle %0d",
                         id, outstanding[id].op, outstanding[id].addr, outstanding[id].accept_cycle);
            end
            drain_done = drain_posted;
            drain_failed = 1'b1;
        end
    endfunction

    // Every entry in flight when the core reset pin falls may be lost.
    function automatic void core_reset_begin();
        foreach (outstanding[id]) outstanding[id].may_lose = 1'b1;
        foreach (duplicate[id, k]) duplicate[id][k].may_lose = 1'b1;
    endfunction

    function automatic void core_reset_end();
        int ids [$];
        foreach (outstanding[id]) if (outstanding[id].may_lose) ids.push_back(id);
        foreach (ids[i]) outstanding.delete(ids[i]);
        duplicate.delete();
        clear_counts();
    endfunction

    function automatic void drop_queue();
        queue.delete();
    endfunction

    // Expected result at acceptance

    function automatic entry_t predict(request_t r);
        entry_t e;
        int unsigned region;
        logic [63:0] mac;
        e.op = r.op;
        e.addr = r.addr;
        e.tag = 64'd0;
        e.accept_cycle = cycle;
        e.loose = integrity_expected;
        e.may_lose = core_reset_window;
        e.seen = 1'b0;
        e.measure = r.measure;
        region = 32'(r.addr[31:12]);
        if (!model_armed || model_integrity) begin
            e.status = ST_REFUSED;
        end else if (r.op == OP_RESERVED || r.addr[39:32] != 0) begin
            e.status = ST_RANGE;
        end else if (r.op == OP_ADVANCE) begin
            region_version[region] = version_of(region) + 64'd1;
            e.status = ST_OK;
        end else begin
            mac = sector_mac(captured_key, r.addr, version_of(region), r.data);
            if (r.op == OP_WRITE) begin
                e.status = ST_OK;
                e.tag = mac;
            end else begin
                e.status = (mac == r.tag) ? ST_OK : ST_FAIL;
            end
        end
        return e;
    endfunction

    function automatic bit acceptable(entry_t e, logic [1:0] status, logic [63:0] tag);
        if (e.may_lose) return 1'b1;
        if (status === e.status && tag === e.tag) return 1'b1;
        if (e.loose && (status === ST_FAIL || status === ST_REFUSED) && tag === 64'd0) return 1'b1;
        return 1'b0;
    endfunction

    function automatic string op_name(logic [1:0] op);
        case (op)
            OP_WRITE:   return "write";
            OP_READ:    return "read";
            OP_ADVANCE: return "advance";
            default:    return "reserved";
        endcase
    endfunction

    // Duplicate IDs are allowed at the port: each request still gets its own
    // response. At most duplicate_depth requests share an ID here.
    function automatic int reused_id();
        foreach (outstanding[id]) begin
            if (!duplicate.exists(id) || duplicate[id].size() < duplicate_depth - 1) return id;
        end
        return -1;
    endfunction

    // Entry of a shared ID that a response answers: 0 is the outstanding entry,
    // k the duplicate k-1. An exact match is preferred over a loose one, so a
    // response that fits only one entry is never taken by another.
    function automatic int answered_entry(int id, logic [1:0] status, logic [63:0] tag);
        entry_t candidates [$];
        if (duplicate.exists(id)) candidates = duplicate[id];
        candidates.push_front(outstanding[id]);
        foreach (candidates[k]) begin
            if (!candidates[k].may_lose && status === candidates[k].status && tag === candidates[k].tag) return k;
        end
        foreach (candidates[k]) begin
            if (acceptable(candidates[k], status, tag)) return k;
        end
        return 0;
    endfunction

    function automatic int free_id();
        if (duplicate_count > 0) begin
            int id;
            id = reused_id();
            if (id >= 0) begin
                duplicate_count--;
                return id;
            end
        end
        next_id = $urandom_range(255);
        for (int i = 0; i < 256; i++) begin
            int id;
            id = (next_id + i) % 256;
            if (!outstanding.exists(id)) begin
                next_id = (id + 1) % 256;
                return id;
            end
        end
        return -1;
    endfunction

    // Driver and monitor

    always @(posedge clk) begin
        cycle++;

        // response channel
        if (check_x && !core_reset_window && ($isunknown(rsp_valid) || $isunknown(req_ready))) begin
            $display("ERROR: mc_rsp_valid or mc_req_ready unknown at cycle %0d", cycle);
            errors++;
        end
        if (rsp_held && !core_reset_window) begin
            if (rsp_valid !== 1'b1 || rsp_id !== held_id || rsp_status !== held_status || rsp_tag !== held_tag) begin
                $display("ERROR: response ID %0d changed while mc_rsp_ready was low", held_id);
                errors++;
            end
        end
        rsp_held = 1'b0;
        if (rsp_valid === 1'b1) begin
            int id;
            id = int'(rsp_id);
            if (outstanding.exists(id)) begin
                if (!outstanding[id].seen) begin
                    int latency;
                    latency = int'(cycle - outstanding[id].accept_cycle);
                    outstanding[id].seen = 1'b1;
                    if (outstanding[id].measure) begin
                        latency_samples++;
                        if (latency > max_latency) max_latency = latency;
                    end
                end
            end
            if (rsp_ready) begin
                if (!outstanding.exists(id) && !check_x) begin
                    // before the first reset has acted, the outputs mean nothing
                end else if (!outstanding.exists(id)) begin
                    $display("ERROR: response for ID %0d with no request outstanding (status %0d)", id, rsp_status);
                    errors++;
                end else begin
                    entry_t e;
                    int     k;

                    // any request of a shared ID may answer first
                    k = duplicate.exists(id) ? answered_entry(id, rsp_status, rsp_tag) : 0;
                    if (k == 0) begin
                        e = outstanding[id];
                        if (duplicate.exists(id)) outstanding[id] = duplicate[id].pop_front();
                        else outstanding.delete(id);
                    end else begin
                        e = duplicate[id][k-1];
                        duplicate[id].delete(k-1);
                    end
                    if (duplicate.exists(id) && duplicate[id].size() == 0) duplicate.delete(id);

                    if (!acceptable(e, rsp_status, rsp_tag)) begin
                        $display("ERROR: ID %0d %s 0x%010h: status %0d tag %016h, expected status %0d tag %016h",
                               id, op_name(e.op), e.addr, rsp_status, rsp_tag, e.status, e.tag);
                        errors++;
                    end else if (verbose) begin
                        $display("[%0d] ID %0d %s 0x%010h status %0d", cycle, id, op_name(e.op), e.addr, rsp_status);
                    end
                    completed++;
                    done_cycle_of[e.addr] = cycle;
                    status_of[e.addr] = rsp_status;
                    status_seen[rsp_status]++;
                    if (e.op == OP_WRITE && rsp_status == ST_OK) begin
                        count_writes++;
                        last_tag = rsp_tag;
                    end
                    if (e.op == OP_READ && rsp_status == ST_OK) count_passes++;
                    if (e.op == OP_ADVANCE && rsp_status == ST_OK) count_advances++;
                    if (rsp_status == ST_FAIL) count_fails++;
                    if (rsp_status == ST_RANGE || rsp_status == ST_REFUSED) count_errors++;
                end
            end else begin
                rsp_held = 1'b1;
                held_id = rsp_id;
                held_status = rsp_status;
                held_tag = rsp_tag;
            end
        end
        rsp_ready <= ($urandom_range(99) >= rsp_stall_percent);

        // request channel
        if (presenting && req_ready === 1'b1) begin
            entry_t e;
            e = predict(current);
            if (outstanding.exists(int'(req_id))) begin
                duplicate[int'(req_id)].push_back(e);
                if (duplicate[int'(req_id)].size() + 1 > most_shared) most_shared = duplicate[int'(req_id)].size() + 1;
            end else begin
                outstanding[int'(req_id)] = e;
            end
            accept_cycle_of[current.addr] = cycle;
            accepted++;
            presenting = 1'b0;
        end
        if (!presenting && queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
            int id;
            id = free_id();
            if (id >= 0) begin
                current = queue.pop_front();
                if (current.tag_mode == TAG_GOOD) begin
                    current.tag = sector_mac(captured_key, current.addr, version_of(32'(current.addr[31:12])),
                                             current.data);
                end
                presenting = 1'b1;
                req_op   <= current.op;
                req_addr <= current.addr;
                req_id   <= 8'(id);
                req_data <= current.data;
                req_tag  <= current.tag;
            end
        end
        req_valid <= presenting;
        serve_drain();
    end

endmodule
