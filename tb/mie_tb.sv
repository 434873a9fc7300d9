// Top-level testbench of mie_top
`timescale 1ns/1ps

module mie_tb;
    import mie_tb_pkg::*;

    // Register map
    localparam logic [11:0] REG_CTRL         = 12'h000;
    localparam logic [11:0] REG_STATUS       = 12'h004;
    localparam logic [11:0] REG_KEY0         = 12'h010;
    localparam logic [11:0] REG_TBL_BASE_LO  = 12'h020;
    localparam logic [11:0] REG_TBL_BASE_HI  = 12'h024;
    localparam logic [11:0] REG_CNT_WRITES   = 12'h040;
    localparam logic [11:0] REG_CNT_PASSES   = 12'h044;
    localparam logic [11:0] REG_CNT_FAILS    = 12'h048;
    localparam logic [11:0] REG_CNT_ERRORS   = 12'h04C;
    localparam logic [11:0] REG_CNT_ADVANCES = 12'h050;
    localparam logic [11:0] REG_CNT_MISSES   = 12'h054;
    localparam logic [11:0] REG_CNT_FILLS    = 12'h058;
    localparam logic [11:0] REG_CNT_SPILLS   = 12'h05C;

    localparam int STATUS_ARMED      = 0;
    localparam int STATUS_INTEGRITY  = 1;
    localparam int STATUS_KEY_LOADED = 2;
    localparam int STATUS_BUSY       = 3;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int HIT_LATENCY_LIMIT = 36;
    localparam int ADVANCE_LATENCY_MIN = 8;
    localparam int STREAM_LATENCY_LIMIT = 40;
    localparam int RESET_CYCLES = 8;
    localparam real XBAR_PERIOD_NS = 0.909;

    // A ready row is loaded after at most the eleven other rows, 44 cycles
    // at six round units, so a hit that queues for the ring stays well inside
    // this. A row that is passed over waits for the whole stream instead.
    localparam int READY_WAIT_LIMIT = 150;

    // Clocks and resets

    real  period_ns = 1.0;
    logic core_clk = 1'b0;
    logic xbar_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic xbar_rst_n = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    // 0.454 ns and 0.455 ns halves give the 0.909 ns period at 1 ps precision
    initial begin
        #0.2;
        forever begin
            #0.454 xbar_clk = 1'b1;
            #0.455 xbar_clk = 1'b0;
        end
    end

    // Design under test

    logic         reg_clk_out;
    logic [7:0]   scan_out;
    logic         mc_req_valid;
    logic         mc_req_ready;
    logic [1:0]   mc_req_op;
    logic [39:0]  mc_req_addr;
    logic [7:0]   mc_req_id;
    logic [255:0] mc_req_data;
    logic [63:0]  mc_req_tag;
    logic         mc_rsp_valid;
    logic         mc_rsp_ready;
    logic [7:0]   mc_rsp_id;
    logic [1:0]   mc_rsp_status;
    logic [63:0]  mc_rsp_tag;
    logic         mc_tbl_req_valid;
    logic         mc_tbl_req_ready;
    logic         mc_tbl_req_write;
    logic [39:5]  mc_tbl_req_addr;
    logic [255:0] mc_tbl_req_data;
    logic         mc_tbl_rsp_valid;
    logic [255:0] mc_tbl_rsp_data;
    logic [287:0] xb_in_data;
    logic [287:0] xb_out_data;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;

    mie_top dut (
        .core_clk         (core_clk),
        .reg_clk_out      (reg_clk_out),
        .xbar_clk         (xbar_clk),
        .core_rst_n       (core_rst_n),
        .reg_rst_n        (reg_rst_n),
        .xbar_rst_n       (xbar_rst_n),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out),
        .mc_req_valid     (mc_req_valid),
        .mc_req_ready     (mc_req_ready),
        .mc_req_op        (mc_req_op),
        .mc_req_addr      (mc_req_addr),
        .mc_req_id        (mc_req_id),
        .mc_req_data      (mc_req_data),
        .mc_req_tag       (mc_req_tag),
        .mc_rsp_valid     (mc_rsp_valid),
        .mc_rsp_ready     (mc_rsp_ready),
        .mc_rsp_id        (mc_rsp_id),
        .mc_rsp_status    (mc_rsp_status),
        .mc_rsp_tag       (mc_rsp_tag),
        .mc_tbl_req_valid (mc_tbl_req_valid),
        .mc_tbl_req_ready (mc_tbl_req_ready),
        .mc_tbl_req_write (mc_tbl_req_write),
        .mc_tbl_req_addr  (mc_tbl_req_addr),
        .mc_tbl_req_data  (mc_tbl_req_data),
        .mc_tbl_rsp_valid (mc_tbl_rsp_valid),
        .mc_tbl_rsp_data  (mc_tbl_rsp_data),
        .xb_in_data       (xb_in_data),
        .xb_out_data      (xb_out_data),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp)
    );

    // Agents

    mie_mc_agent u_mc (
        .clk       (core_clk),
        .req_valid (mc_req_valid),
        .req_ready (mc_req_ready),
        .req_op    (mc_req_op),
        .req_addr  (mc_req_addr),
        .req_id    (mc_req_id),
        .req_data  (mc_req_data),
        .req_tag   (mc_req_tag),
        .rsp_valid (mc_rsp_valid),
        .rsp_ready (mc_rsp_ready),
        .rsp_id    (mc_rsp_id),
        .rsp_status(mc_rsp_status),
        .rsp_tag   (mc_rsp_tag)
    );

    mie_table_memory u_table (
        .clk       (core_clk),
        .req_valid (mc_tbl_req_valid),
        .req_ready (mc_tbl_req_ready),
        .req_write (mc_tbl_req_write),
        .req_addr  ({mc_tbl_req_addr, 5'd0}),
        .req_data  (mc_tbl_req_data),
        .rsp_valid (mc_tbl_rsp_valid),
        .rsp_data  (mc_tbl_rsp_data)
    );

    mie_xbar_checker u_xbar (
        .clk      (xbar_clk),
        .rst_n    (xbar_rst_n),
        .in_data  (xb_in_data),
        .out_data (xb_out_data)
    );

    mie_axi_master u_axi (
        .clk     (reg_clk_out),
        .abort   (!reg_rst_n),
        .awvalid (axi_awvalid),
        .awready (axi_awready),
        .awaddr  (axi_awaddr),
        .wvalid  (axi_wvalid),
        .wready  (axi_wready),
        .wdata   (axi_wdata),
        .wstrb   (axi_wstrb),
        .bvalid  (axi_bvalid),
        .bready  (axi_bready),
        .bresp   (axi_bresp),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .araddr  (axi_araddr),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rdata   (axi_rdata),
        .rresp   (axi_rresp)
    );

    // Core reset bookkeeping

    initial core_reset_window = 1'b1;

    always @(negedge core_rst_n) begin
        core_reset_window = 1'b1;
        u_mc.core_reset_begin();
        model_armed = 1'b0;
        model_integrity = 1'b0;
        integrity_expected = 1'b0;
        tamper_active = 1'b0;
        clear_versions();
    end

    always @(posedge core_rst_n) begin
        u_mc.core_reset_end();
        core_reset_window = 1'b0;
    end

    // Ports of a domain in reset accept nothing and show no valid

    int core_reset_edges = 0;
    int reg_reset_edges = 0;
    int reset_port_errors = 0;

    // A reset takes effect on the second edge after the pin falls, so the
    // outputs sampled on the third edge belong to the first cycle in reset.
    // The divider clears on that edge and reg_clk_out is judged one edge later.
    // In the power-up reset the outputs mean nothing until the registers have
    // cleared, so they are judged from the fourth edge there.
    int  first_judged = 4;
    bit  transfer_watch = 1'b0;
    int  transfer_errors = 0;
    int  last_transfer_edge = 0;

    always @(posedge core_clk) begin
        core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
        if (core_reset_edges >= first_judged && (mc_req_ready !== 1'b0 || mc_rsp_valid !== 1'b0 || mc_tbl_req_valid !== 1'b0)) begin
            $display("ERROR: [%0t] in core reset: mc_req_ready %b mc_rsp_valid %b mc_tbl_req_valid %b", $realtime,
                     mc_req_ready, mc_rsp_valid, mc_tbl_req_valid);
            reset_port_errors++;
        end
        if (core_reset_edges > first_judged && reg_clk_out !== 1'b0) begin
            $display("ERROR: [%0t] reg_clk_out not low in core reset", $realtime);
            reset_port_errors++;
        end

        // Nothing may be taken in the cycles after the edge on which the reset takes effect.
        // A transfer on that edge itself is still in flight and may be lost.
        if (transfer_watch && core_reset_edges > 0) begin
            if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) last_transfer_edge = core_reset_edges;
            if (core_reset_edges > 2 && mc_req_valid === 1'b1 && mc_req_ready !== 1'b0) begin
                $display("ERROR: [%0t] request taken on edge %0d after core_rst_n fell", $realtime, core_reset_edges);
                transfer_errors++;
            end
            if (core_reset_edges > 2 && mc_tbl_req_valid !== 1'b0) begin
                $display("ERROR: [%0t] mc_tbl_req_valid %b on edge %0d after core_rst_n fell", $realtime,
                         mc_tbl_req_valid, core_reset_edges);
                transfer_errors++;
            end
        end
    end

    always @(posedge reg_clk_out) begin
        reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
        if (reg_reset_edges >= first_judged && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
                                                axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
            $display("ERROR: [%0t] register port active on edge %0d of a register reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     $realtime, reg_reset_edges, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
            reset_port_errors++;
        end
    end

    // Checks and figures

    int    errors = 0;
    string test_name;
    int    seed = 1;
    int    watchdog_ns = 400000;

    function automatic void fail(string message);
        $display("ERROR: [%0t] %s", $time, message);
        errors++;
    endfunction

    function automatic int total_errors();
        return errors + reset_port_errors + transfer_errors + u_mc.errors + u_table.errors + u_xbar.errors + u_axi.errors + u_axi.stray_responses;
    endfunction

    initial begin
        #1;
        #(real'(watchdog_ns) - 1.0);
        $display("ERROR: watchdog expired after %0d ns in test %s", watchdog_ns, test_name);
        $display("BENCH FAIL");
        $finish;
    end

    // Addresses

    function automatic logic [39:0] sector_address(int unsigned region, int sector);
        return {8'd0, region[19:0], sector[6:0], 5'd0};
    endfunction

    function automatic logic [255:0] random_data();
        logic [255:0] value;
        for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
        return value;
    endfunction

    function automatic logic [127:0] random_key();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic int unsigned random_region();
        return $urandom_range(20'hFFFFF);
    endfunction

    // Cycle waits

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic xbar_cycles(input int count);
        repeat (count) @(posedge xbar_clk);
    endtask

    // Register access

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] resp, output bit ok);
        int ticket;
        ticket = u_axi.post(1'b1, address, data, strobe);
        while (u_axi.finished < ticket) @(posedge core_clk);
        resp = u_axi.result_resp[ticket];
        ok = u_axi.result_ok[ticket];
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                            output bit ok);
        int ticket;
        ticket = u_axi.post(1'b0, address, 32'd0, 4'hF);
        while (u_axi.finished < ticket) @(posedge core_clk);
        data = u_axi.result_data[ticket];
        resp = u_axi.result_resp[ticket];
        ok = u_axi.result_ok[ticket];
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
        logic [1:0] resp;
        bit ok;
        axi_write(address, data, 4'hF, resp, ok);
        if (!ok) fail($sformatf("register write 0x%03h did not complete", address));
        else if (resp !== expected) fail($sformatf("register write 0x%03h: bresp %0d, expected %0d", address, resp, expected));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] resp;
        bit ok;
        axi_read(address, data, resp, ok);
        if (!ok) fail($sformatf("register read 0x%03h did not complete", address));
        else if (resp !== OKAY) fail($sformatf("register read 0x%03h: rresp %0d", address, resp));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    endtask

    task automatic read_status(output logic [31:0] status);
        reg_read(REG_STATUS, status);
    endtask

    task automatic wait_status_bit(input int bit_index, input int max_reads, output bit seen);
        logic [31:0] status;
        seen = 1'b0;
        for (int i = 0; i < max_reads && !seen; i++) begin
            read_status(status);
            seen = status[bit_index] === 1'b1;
            if (!seen) core_cycles(20);
        end
    endtask

    // Arming: key, scrubbed table, table base, enable

    task automatic write_key(input logic [127:0] key);
        for (int i = 0; i < 4; i++) reg_write(REG_KEY0 + 12'(4 * i), key[32*i +: 32], OKAY);
    endtask

    task automatic arm(input logic [127:0] key, input logic [39:0] base);
        bit seen;
        logic [31:0] status;
        read_status(status);
        if (status[STATUS_ARMED] !== 1'b0) fail("arming an engine that is already armed");
        reg_write(REG_CTRL, 32'd0, OKAY);
        write_key(key);
        reg_expect(REG_STATUS, 32'h4, 32'h4);
        u_table.scrub();
        table_base = {base[39:5], 5'd0};
        reg_write(REG_TBL_BASE_LO, {base[31:5], 5'd0}, OKAY);
        reg_write(REG_TBL_BASE_HI, {24'd0, base[39:32]}, OKAY);
        captured_key = key;
        reg_write(REG_CTRL, 32'd1, OKAY);
        wait_status_bit(STATUS_ARMED, 20, seen);
        if (!seen) fail("engine did not arm");
        model_armed = 1'b1;
    endtask

    task automatic default_arm();
        arm(random_key(), {8'h01, 32'h2000_0000});
    endtask

    // Counters against the responses seen since the last core reset

    task automatic check_counters(input string where);
        reg_expect(REG_CNT_WRITES, u_mc.count_writes, '1);
        reg_expect(REG_CNT_PASSES, u_mc.count_passes, '1);
        reg_expect(REG_CNT_FAILS, u_mc.count_fails, '1);
        reg_expect(REG_CNT_ERRORS, u_mc.count_errors, '1);
        reg_expect(REG_CNT_ADVANCES, u_mc.count_advances, '1);
        $display("counters checked %s: writes %0d passes %0d fails %0d errors %0d advances %0d",
                 where, u_mc.count_writes, u_mc.count_passes, u_mc.count_fails, u_mc.count_errors,
                 u_mc.count_advances);
    endtask

    task automatic report_walker(input string where);
        logic [31:0] misses, fills, spills;
        reg_read(REG_CNT_MISSES, misses);
        reg_read(REG_CNT_FILLS, fills);
        reg_read(REG_CNT_SPILLS, spills);
        $display("%s: misses %0d fills %0d spills %0d, table reads %0d writes %0d",
                 where, misses, fills, spills, u_table.reads, u_table.writes);
    endtask

    task automatic read_counter(input logic [11:0] address, output int value);
        logic [31:0] data;
        reg_read(address, data);
        value = int'(data);
    endtask

    // Resets

    task automatic pulse_core_reset(input int cycles);
        core_rst_n = 1'b0;
        core_cycles(cycles);
        #0.1 core_rst_n = 1'b1;
    endtask

    // The register reset length counts reg_clk_out cycles, so wait on that clock.
    task automatic pulse_reg_reset(input int cycles);
        reg_rst_n = 1'b0;
        repeat (cycles) @(posedge reg_clk_out);
        #0.1 reg_rst_n = 1'b1;
    endtask

    task automatic pulse_xbar_reset(input int cycles);
        xbar_rst_n = 1'b0;
        xbar_cycles(cycles);
        #0.1 xbar_rst_n = 1'b1;
    endtask

    task automatic first_reset();
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        xbar_rst_n = 1'b0;
        xbar_cycles(RESET_CYCLES);
        #0.1 xbar_rst_n = 1'b1;
        core_cycles(RESET_CYCLES);
        #0.1 core_rst_n = 1'b1;
        repeat (RESET_CYCLES) @(posedge reg_clk_out);
        #0.1 reg_rst_n = 1'b1;
        core_cycles(4);
        first_judged = 3;
        u_xbar.enabled = 1'b1;
        u_mc.check_x = 1'b1;
        u_table.started = 1'b1;
    endtask

    task automatic drain(input string what);
        int ticket;
        ticket = u_mc.post_drain(what);
        while (u_mc.drain_done < ticket) @(posedge core_clk);
        if (u_mc.drain_failed) begin
            $display("  table port: request valid %b ready %b, memory busy %0d, %0d reads %0d writes, last node %0d (%s)",
                     mc_tbl_req_valid, mc_tbl_req_ready, u_table.busy, u_table.reads, u_table.writes,
                     u_table.last_number, u_table.last_write ? "write" : "read");
            $display("  intake: mc_req_valid %b mc_req_ready %b", mc_req_valid, mc_req_ready);
            u_mc.drain_failed = 1'b0;
        end
    endtask

    task automatic expect_status_of(input logic [39:0] address, input logic [1:0] status, input string what);
        if (!u_mc.status_of.exists(address)) fail($sformatf("%s: no response for 0x%010h", what, address));
        else if (u_mc.status_of[address] !== status)
            fail($sformatf("%s: status %0d for 0x%010h, expected %0d", what, u_mc.status_of[address], address, status));
    endtask

    // Named cases: one line per review id, PASS only without new errors
    task automatic report_case(input string ids [$], input string name, input int errors_at_start);
        foreach (ids[i]) $display("CASE %s %s %s", ids[i], name, (total_errors() == errors_at_start) ? "PASS" : "FAIL");
    endtask

    // Wait for the walker to read the top node, or give up after a limit
    task automatic wait_top_response(input int count_before, input int limit);
        for (int i = 0; i < limit && u_table.top_responses <= count_before; i++) @(posedge core_clk);
        if (u_table.top_responses <= count_before) fail("no read of the top node seen");
    endtask

    // Push a region out of the cache with five clean misses to its set, then
    // read it back, so the version must come from the table.
    int unsigned flush_tag = 11'h600;

    task automatic evict_and_check(input int unsigned regions [$], input string what);
        int unsigned sets [$];
        foreach (regions[i]) sets.push_back(regions[i] & 20'h1FF);
        for (int k = 0; k < 5; k++) begin
            foreach (sets[i]) u_mc.send_read(sector_address((flush_tag << 9) | sets[i], 0), random_data());
            flush_tag++;
        end
        drain({what, ": evictions"});
        foreach (regions[i]) u_mc.send_read(sector_address(regions[i], 121), random_data());
        drain({what, ": refill"});
        foreach (regions[i]) expect_status_of(sector_address(regions[i], 121), ST_OK, {what, ": refill from the table"});
    endtask

    // Warm regions into the version cache with one read each
    task automatic warm(input int unsigned regions [$]);
        foreach (regions[i]) u_mc.send_read(sector_address(regions[i], 0), random_data());
        drain("warm-up");
    endtask

    // The MAC functions against the vectors written by the reference model

    localparam int MAC_VECTORS = 64;
    localparam int NODE_VECTORS = 32;

    logic [575:0] mac_vectors [MAC_VECTORS];
    logic [511:0] node_vectors [NODE_VECTORS];

    task automatic check_mac_functions();
        state_t state;
        int     checked;
        checked = 0;

        // Ascon-Hash initial state, as published, after p12 of its IV
        state = permutation12({64'h0, 64'h0, 64'h0, 64'h0, 64'h00400C0000000100});
        if (state !== {64'h348FA5C9D525E140, 64'h43189921B8F8E3E8, 64'hB48A92DB98D5DA62,
                       64'h8BB21831C60F1002, 64'hEE9398AADB67F03D})
            fail("Ascon permutation differs from the published Ascon-Hash initial state");

        for (int i = 0; i < MAC_VECTORS; i++) mac_vectors[i] = 'x;
        for (int i = 0; i < NODE_VECTORS; i++) node_vectors[i] = 'x;
        $readmemh("tests/cases/mac_vectors.hex", mac_vectors);
        $readmemh("tests/cases/node_vectors.hex", node_vectors);
        foreach (mac_vectors[i]) begin
            logic [575:0] v;
            v = mac_vectors[i];
            if ($isunknown(v)) begin
                fail($sformatf("sector MAC vector %0d missing from tests/cases/mac_vectors.hex", i));
            end else if (sector_mac(v[575:448], v[423:384], v[383:320], v[319:64]) !== v[63:0]) begin
                fail($sformatf("sector MAC vector %0d differs from the reference model", i));
            end else begin
                checked++;
            end
        end
        foreach (node_vectors[i]) begin
            logic [511:0] v;
            v = node_vectors[i];
            if ($isunknown(v)) begin
                fail($sformatf("node MAC vector %0d missing from tests/cases/node_vectors.hex", i));
            end else if (node_mac(v[511:384], v[383:320], v[319:64]) !== v[63:0]) begin
                fail($sformatf("node MAC vector %0d differs from the reference model", i));
            end else begin
                checked++;
            end
        end
        $display("MAC vectors checked: %0d", checked);
    endtask

    `include "mie_tb_tests.svh"

    // Test selection

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
        $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

        check_mac_functions();
        first_reset();
        case (test_name)
            "workload":     test_workload();
            "latency":      test_latency();
            "basic":        test_basic();
            "directed":     test_directed();
            "evict":        test_evict();
            "tamper_fill":  test_tamper_fill();
            "tamper_spill": test_tamper_spill();
            "core_reset":   test_core_reset();
            "reg_reset":    test_reg_reset();
            "xbar_reset":   test_xbar_reset();
            "reset_sweep":  test_reset_sweep();
            "random":       test_random();
            default:        fail({"unknown test ", test_name});
        endcase

        drain("end of test");
        core_cycles(20);
        if (u_xbar.checked == 0) fail("crossbar checker compared nothing");
        $display("crossbar words checked %0d, zero during reset %0d", u_xbar.checked, u_xbar.zero_checked);
        $display("responses %0d in %0d core cycles", u_mc.completed, u_mc.cycle);
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", total_errors());
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
