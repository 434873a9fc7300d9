// DRAM model of the version table behind the table port
`timescale 1ns/1ps

module mie_table_memory
    import mie_tb_pkg::*;
(
    input  logic         clk,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_write,
    input  logic [39:0]  req_addr,
    input  logic [255:0] req_data,
    output logic         rsp_valid,
    output logic [255:0] rsp_data
);

    logic [255:0] nodes [int unsigned];

    // Settings, changed by the tests
    int  delay_min = 2;
    int  delay_max = 6;
    int  stall_percent = 0;
    bit  check_writes = 1'b1;
    bit  enabled = 1'b1;
    bit  started = 1'b0;
    bit  trace = 1'b0;
    int  stray_percent = 0;

    // Activity, read by the tests
    int  reads;
    int  writes;
    int  errors;
    int  strays;
    int  last_number;
    bit  last_write;
    int  reads_of [int unsigned];
    int  writes_of [int unsigned];
    longint cycle;
    longint top_response_cycle;
    int  top_responses;
    longint top_cycles [$];
    int  log_number [$];
    bit  log_write [$];
    bit  log_on = 1'b0;

    // Stale copies returned instead of the stored nodes while replay_on is set
    logic [255:0] replay [int unsigned];
    bit  replay_on = 1'b0;
    int  replay_trigger = -1;
    int  replayed;

    bit           busy;
    int           countdown;
    logic [255:0] pending_data;
    bit           pending_valid;
    logic         held_valid;
    logic         held_write;
    logic [39:0]  held_addr;
    logic [255:0] held_data;
    bit           answered;
    logic [255:0] stray_data;

    initial begin
        trace = $test$plusargs("trace_table");
        req_ready = 1'b0;
        rsp_valid = 1'b0;
        rsp_data  = '0;
        busy = 1'b0;
        countdown = 0;
        pending_valid = 1'b0;
        pending_data = '0;
        last_number = 0;
        last_write = 1'b0;
        reads = 0;
        writes = 0;
        errors = 0;
        strays = 0;
        held_valid = 1'b0;
        cycle = 0;
        top_response_cycle = 0;
        top_responses = 0;
        replayed = 0;
    end

    function automatic logic [255:0] peek(int unsigned number);
        // Test for the key first. A compiled simulator may evaluate both arms of ?:,
        // and reading a missing key then adds it, with a random value from a random start.
        if (nodes.exists(number)) return nodes[number];
        return 256'd0;
    endfunction

    function automatic void scrub();
        nodes.delete();
        reads_of.delete();
        writes_of.delete();
        replay.delete();
        replay_on = 1'b0;
        replay_trigger = -1;
    endfunction

    function automatic void snapshot(int unsigned number);
        replay[number] = peek(number);
    endfunction

    function automatic void clear_log();
        log_number.delete();
        log_write.delete();
    endfunction

    function automatic void tamper(int unsigned number, int word, logic [63:0] value);
        logic [255:0] words;
        words = peek(number);
        words[64*word +: 64] = value;
        nodes[number] = words;
        tamper_active = 1'b1;
    endfunction

    // A node written by a spill must hold versions the region has had, and
    // an upper node must be valid against all four children as now stored.
    function automatic void check_node(int unsigned number, logic [255:0] words);
        int level;
        int index;
        level = level_of(number);
        index = number - level_offset(level);
        if (level == 0) begin
            for (int j = 0; j < 4; j++) begin
                int unsigned region;
                region = 4 * index + j;
                if (words[64*j +: 64] > version_of(region)) begin
                    $display("ERROR: table leaf %0d word %0d holds version %0d above the current %0d of region 0x%05h",
                           index, j, words[64*j +: 64], version_of(region), region);
                    errors++;
                end
            end
        end else begin
            for (int j = 0; j < 4; j++) begin
                int unsigned child;
                logic [255:0] child_words;
                logic [63:0]  slot;
                child = node_number(level - 1, 4 * index + j);
                child_words = peek(child);
                slot = words[64*j +: 64];
                if (!(slot == node_mac(captured_key, 64'(child), child_words) || (slot == 0 && child_words == 0))) begin
                    $display("ERROR: table level %0d node %0d slot %0d does not match child node %0d", level, index, j, child);
                    errors++;
                end
            end
        end
    endfunction

    always @(posedge clk) begin
        cycle++;

        // request payload held while stalled
        if (core_reset_window) begin
            held_valid = 1'b0;
        end
        if (held_valid && req_valid !== 1'b1) begin
            $display("ERROR: table request valid fell before it was accepted");
            errors++;
        end else if (held_valid && (req_write !== held_write || req_addr !== held_addr ||
                                    (req_write && req_data !== held_data))) begin
            $display("ERROR: table request payload changed while stalled");
            errors++;
        end

        rsp_valid <= 1'b0;
        answered = 1'b0;
        if (busy) begin
            if (countdown > 0) begin
                countdown--;
            end else begin
                rsp_valid <= 1'b1;
                rsp_data  <= pending_valid ? pending_data : {8{32'hDEAD_BEEF}};
                busy = 1'b0;
                answered = 1'b1;
                if (pending_valid && last_number == NODE_COUNT - 1) begin
                    top_responses++;
                    top_response_cycle = cycle;
                    top_cycles.push_back(cycle);
                end
            end
        end

        held_valid = 1'b0;
        if (!started) begin
            // before the first reset has acted, the port means nothing
        end else if (req_valid === 1'b1 && req_ready) begin
            int unsigned number;
            if (busy) begin
                $display("ERROR: table request accepted while one is outstanding");
                errors++;
            end
            if (req_addr[4:0] != 0 || req_addr < table_base || req_addr >= table_base + 40'(32 * NODE_COUNT)) begin
                $display("ERROR: table request address 0x%010h outside the table at 0x%010h", req_addr, table_base);
                errors++;
            end
            number = 32'((req_addr - table_base) >> 5);
            if (trace) $display("[%0t] table %s level %0d node %0d: %064h", $realtime, req_write ? "write" : "read",
                                level_of(number), number - level_offset(level_of(number)),
                                req_write ? req_data : peek(number));
            last_number = number;
            last_write = req_write;
            if (log_on) begin
                log_number.push_back(number);
                log_write.push_back(req_write);
            end
            if (req_write) begin
                writes++;
                if (!writes_of.exists(number)) writes_of[number] = 0;
                writes_of[number] += 1;
                nodes[number] = req_data;
                if (check_writes && !tamper_active && !model_integrity) check_node(number, req_data);
                pending_valid = 1'b0;
            end else begin
                reads++;
                if (!reads_of.exists(number)) reads_of[number] = 0;
                reads_of[number] += 1;
                pending_data = peek(number);
                if (replay_trigger >= 0 && number == replay_trigger) replay_on = 1'b1;
                if (replay_on && replay.exists(number)) begin
                    pending_data = replay[number];
                    replayed++;
                end
                pending_valid = 1'b1;
            end
            busy = 1'b1;
            countdown = (delay_max > delay_min) ? delay_min + $urandom_range(delay_max - delay_min) : delay_min;
            if (countdown > 0) countdown--;
        end else if (req_valid === 1'b1) begin
            held_valid = 1'b1;
            held_write = req_write;
            held_addr  = req_addr;
            held_data  = req_data;
        end

        req_ready <= enabled && ($urandom_range(99) >= stall_percent);

        // A stray response goes out only with nothing outstanding, and ready is
        // held low in its cycle, so no request transfers on the edge that samples it.
        if (stray_percent > 0 && started && !busy && !answered && $urandom_range(99) < stray_percent) begin
            for (int w = 0; w < 8; w++) stray_data[32*w +: 32] = $urandom;
            rsp_valid <= 1'b1;
            rsp_data  <= stray_data;
            req_ready <= 1'b0;
            strays++;
        end
    end

endmodule
