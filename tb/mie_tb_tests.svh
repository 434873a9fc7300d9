// Test sequences of mie_tb, included into the module

// Sustained hits: throughput figure and activity for power
task automatic test_workload();
    int unsigned regions [$];
    longint completed_start;
    longint cycle_start;
    int rate;
    int window = 10000;

    default_arm();
    for (int i = 0; i < 64; i++) regions.push_back(20'h00100 + 20'(i * 37));
    warm(regions);

    for (int i = 0; i < 13000; i++) begin
        int unsigned region;
        logic [39:0] address;
        region = regions[$urandom_range(regions.size() - 1)];
        address = sector_address(region, $urandom_range(127)) | 40'($urandom_range(31));
        if (i % 2 == 0) u_mc.send_write(address, random_data());
        else u_mc.send_read(address, random_data());
    end

    while (u_mc.accepted < 1500) @(posedge core_clk);
    @(posedge core_clk);
    completed_start = u_mc.completed;
    cycle_start = u_mc.cycle;
    core_cycles(window);
    rate = int'((u_mc.completed - completed_start) * 1000 / (u_mc.cycle - cycle_start));
    $display("FIGURE sectors_per_kcycle %0d", rate);
    if (rate < 990) fail($sformatf("sustained rate %0d sectors per 1000 cycles, below 990", rate));

    drain("workload");
    check_counters("after workload");
    report_case('{"R8"}, "ring_rate", 0);

    // end of the power window, the same traffic in both revisions
    $display("FIGURE workload_end_ns %0d", $time);
endtask

// Uncontended hits, one at a time
task automatic test_latency();
    int unsigned regions [$];
    default_arm();
    regions = '{20'h00040, 20'h00041, 20'h12345};
    warm(regions);
    reg_expect(REG_CNT_MISSES, 32'd3, '1);
    reg_expect(REG_CNT_FILLS, 32'd3, '1);

    for (int i = 0; i < 60; i++) begin
        logic [39:0] address;
        address = sector_address(regions[i % 3], $urandom_range(127));
        u_mc.push((i % 3 == 2) ? OP_READ : OP_WRITE, address, random_data(), 64'd0, TAG_GOOD, 1'b1);
        drain("latency");
        core_cycles($urandom_range(3));
    end

    reg_expect(REG_CNT_MISSES, 32'd3, '1);
    reg_expect(REG_CNT_FILLS, 32'd3, '1);
    reg_expect(REG_CNT_SPILLS, 32'd0, '1);
    $display("FIGURE hit_latency_cycles %0d", u_mc.max_latency);

    // advances of cached regions, one at a time, after an idle gap
    begin
        longint shortest;
        longint longest;
        shortest = 1000;
        longest = 0;
        for (int i = 0; i < 12; i++) begin
            logic [39:0] address;
            longint      cycles;
            address = sector_address(regions[i % 3], 64 + i);
            core_cycles(8);
            u_mc.send_advance(address);
            drain("advance latency");
            cycles = u_mc.done_cycle_of[address] - u_mc.accept_cycle_of[address];
            if (cycles < shortest) shortest = cycles;
            if (cycles > longest) longest = cycles;
        end
        $display("advance response after %0d to %0d cycles", shortest, longest);
    end

    // Pseudo-LRU victims in an untouched set, one request at a time
    begin
        int unsigned way_regions [$];
        for (int k = 1; k <= 6; k++) way_regions.push_back(20'(k << 9) | 20'h0AB);

        // A to D take the free ways 0 to 3 and leave the bits at zero. E then
        // replaces A in way 0, which points the bits at way 2, so F replaces C
        // and D still hits.
        foreach (way_regions[k]) begin
            u_mc.send_read(sector_address(way_regions[k], 1), random_data());
            drain("pseudo-LRU fill");
        end
        u_mc.send_read(sector_address(way_regions[3], 2), random_data());
        drain("pseudo-LRU hit");
        reg_expect(REG_CNT_MISSES, 32'd9, '1);
        u_mc.send_read(sector_address(way_regions[2], 2), random_data());
        drain("pseudo-LRU miss");
        reg_expect(REG_CNT_MISSES, 32'd10, '1);
        reg_expect(REG_CNT_FILLS, 32'd10, '1);
    end

    if (u_mc.latency_samples != 60) fail($sformatf("latency measured on %0d of 60 requests", u_mc.latency_samples));
    if (u_mc.max_latency > HIT_LATENCY_LIMIT)
        fail($sformatf("hit latency %0d cycles above the limit of %0d", u_mc.max_latency, HIT_LATENCY_LIMIT));
    check_counters("after latency");
    test_advance_answer(regions);
    test_stream_latency(regions);
endtask

// Registers, arming, and the version rules on a few regions
task automatic test_basic();
    logic [127:0] key;
    logic [39:0]  base;
    logic [39:0]  address;
    logic [255:0] data;
    logic [63:0]  tag;
    logic [31:0]  value;
    longint       accepted;
    int unsigned  hot;
    int unsigned  cold;
    int unsigned  regions [$];

    // before arming every request is refused, whatever its address or opcode
    reg_expect(REG_STATUS, 32'h0, 32'hF);
    u_mc.send_write(sector_address(20'h00010, 0), random_data());
    u_mc.send_read(sector_address(20'h00010, 1), random_data());
    u_mc.send_advance(sector_address(20'h00010, 0));
    u_mc.push(OP_RESERVED, sector_address(20'h00010, 2), random_data(), 64'd0, TAG_GIVEN, 1'b0);
    u_mc.send_write(40'h01_0000_1000, random_data());
    drain("before arming");

    // register map
    reg_expect(REG_CTRL, 32'h0, '1);
    reg_expect(REG_KEY0, 32'h0, '1);
    begin
        logic [1:0] resp;
        bit ok;
        axi_write(REG_CTRL, 32'h1, 4'b0111, resp, ok);
        if (!ok || resp !== SLVERR) fail("partial strobe write not answered with SLVERR");
        reg_expect(REG_CTRL, 32'h0, '1);
        axi_read(12'h100, value, resp, ok);
        if (!ok || resp !== SLVERR || value !== 32'h0) fail("unmapped read not answered with SLVERR and zero");
    end
    reg_write(REG_STATUS, 32'hF, SLVERR);
    reg_write(REG_CNT_WRITES, 32'h5, SLVERR);
    reg_write(12'h100, 32'h1, SLVERR);
    reg_write(REG_CTRL, 32'hFFFF_FFFE, OKAY);
    reg_expect(REG_CTRL, 32'h0, '1);
    reg_write(REG_TBL_BASE_LO, 32'hFFFF_FFFF, OKAY);
    reg_expect(REG_TBL_BASE_LO, 32'hFFFF_FFE0, '1);
    reg_write(REG_TBL_BASE_HI, 32'hFFFF_FFFF, OKAY);
    reg_expect(REG_TBL_BASE_HI, 32'h0000_00FF, 32'hFF);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    u_axi.random_timing = 1'b1;
    for (int i = 0; i < 4; i++) reg_write(REG_KEY0, 32'h1 + 32'(i), OKAY);
    reg_write(REG_KEY0 + 12'h8, 32'h5, OKAY);
    reg_write(REG_KEY0 + 12'hC, 32'h6, OKAY);
    reg_expect(REG_STATUS, 32'h0, 32'h4);
    begin
        logic [1:0] resp;
        bit ok;
        axi_write(REG_TBL_BASE_LO, 32'h0, 4'b0000, resp, ok);
        if (!ok || resp !== SLVERR) fail("zero strobe write not answered with SLVERR");
        reg_expect(REG_TBL_BASE_LO, 32'hFFFF_FFE0, '1);
    end

    key = random_key();
    base = {8'h02, 32'h8000_0000};
    arm(key, base);
    reg_expect(REG_STATUS, 32'h5, 32'h7);
    reg_expect(REG_CTRL, 32'h1, '1);
    reg_expect(REG_TBL_BASE_LO, {base[31:5], 5'd0}, '1);
    reg_expect(REG_TBL_BASE_HI, {24'd0, base[39:32]}, 32'hFF);
    reg_write(REG_KEY0, 32'h1234, SLVERR);
    reg_write(REG_TBL_BASE_LO, 32'h0, SLVERR);
    reg_write(REG_TBL_BASE_HI, 32'h0, SLVERR);
    reg_expect(REG_TBL_BASE_LO, {base[31:5], 5'd0}, '1);
    reg_expect(REG_KEY0, 32'h0, '1);

    u_axi.random_timing = 1'b0;

    // write, read back, wrong tag, wrong data, out of range, reserved opcode
    hot = 20'h0A0B0;
    address = sector_address(hot, 3) | 40'd7;
    data = random_data();
    tag = sector_mac(key, address, 64'd0, data);
    u_mc.send_write(address, data);
    u_mc.send_read_tag(address, data, tag);
    u_mc.send_read_tag(address, data, tag ^ 64'h1);
    u_mc.send_read_tag(address, data ^ 256'h1, tag);
    u_mc.send_read_tag(address ^ 40'h20, data, tag);
    u_mc.send_read_tag(address ^ 40'h1, data, tag);
    u_mc.send_write(40'h80_0000_0000 | address, data);
    u_mc.send_read(40'h01_0000_0000 | address, data);
    u_mc.send_advance(40'hFF_FFFF_FFFF);
    u_mc.push(OP_RESERVED, address, data, tag, TAG_GIVEN, 1'b0);
    drain("basic checks");
    if (u_mc.last_tag !== tag) fail("write tag differs from the model");

    // replay after an advance on a cached region must fail
    u_mc.send_advance(sector_address(hot, 100));
    u_mc.send_read_tag(address, data, tag);
    u_mc.send_write(address, data);
    u_mc.send_read(address, data);
    drain("replay after advance");
    if (version_of(hot) != 1) fail("model version of the hot region is not 1");

    // advance on a cold region, then write and read in the same region
    cold = 20'h5F00D;
    u_mc.send_advance(sector_address(cold, 0));
    u_mc.send_read_tag(sector_address(cold, 1), data, sector_mac(key, sector_address(cold, 1), 64'd0, data));
    u_mc.send_write(sector_address(cold, 1), data);
    u_mc.send_read(sector_address(cold, 1), data);
    drain("advance on a cold region");

    test_out_of_range(key);

    // random traffic on eight regions
    for (int i = 0; i < 8; i++) regions.push_back(random_region());
    for (int i = 0; i < 400; i++) begin
        int unsigned region;
        int pick;
        region = regions[$urandom_range(7)];
        address = sector_address(region, $urandom_range(127)) | 40'($urandom_range(31));
        pick = $urandom_range(99);
        if (pick < 40) u_mc.send_write(address, random_data());
        else if (pick < 75) u_mc.send_read(address, random_data());
        else if (pick < 85) u_mc.send_read_tag(address, random_data(), {$urandom, $urandom});
        else if (pick < 93) u_mc.send_advance(address);
        else if (pick < 97) u_mc.send_write(address | 40'h10_0000_0000, random_data());
        else u_mc.push(OP_RESERVED, address, random_data(), 64'd0, TAG_GIVEN, 1'b0);
    end
    u_mc.gap_percent = 20;
    u_mc.rsp_stall_percent = 20;
    drain("random traffic");
    u_mc.gap_percent = 0;
    u_mc.rsp_stall_percent = 0;
    check_counters("after random traffic");

    // duplicate IDs: each request gets its own response
    u_mc.duplicate_count = 6;
    for (int i = 0; i < 24; i++) begin
        address = sector_address(hot, i) | 40'(i);
        if (i % 3 == 2) u_mc.send_read(address, random_data());
        else u_mc.send_write(address, random_data());
    end
    drain("duplicate IDs");
    if (u_mc.duplicate_count != 0) fail("duplicate IDs were not all sent");
    check_counters("after duplicate IDs");
    test_shared_id();

    // with ENABLE cleared and the engine armed, the intake takes nothing
    reg_write(REG_CTRL, 32'd0, OKAY);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    accepted = u_mc.accepted;
    u_mc.send_write(sector_address(hot, 9), random_data());
    core_cycles(100);
    if (u_mc.accepted != accepted) fail("request accepted with CTRL.ENABLE at 0");
    if (mc_req_ready !== 1'b0) fail("mc_req_ready high with CTRL.ENABLE at 0");
    reg_write(REG_CTRL, 32'd1, OKAY);
    drain("after re-enable");
    reg_expect(REG_STATUS, 32'h5, 32'hF);

    // a scrubbed sector at version 0 fails like any wrong tag
    test_scrubbed_read(key);
    check_counters("end of basic");
endtask

// Review cases on the version cache and the miss table
task automatic test_directed();
    logic [127:0] key;
    logic [255:0] data_a, data_b, data_c;
    logic [39:0]  address_a, address_b, address_c;
    int unsigned  region;
    int unsigned  set_regions [$];
    int           misses_before, fills_before, misses_after, fills_after;

    int           start;

    key = random_key();
    arm(key, {8'h00, 32'h4000_0000});
    u_table.delay_min = 8;
    u_table.delay_max = 16;

    // R1: read A misses, advance of the same cold region, write B; B must carry version 1
    start = total_errors();
    region = 20'h01234;
    address_a = sector_address(region, 1);
    address_b = sector_address(region, 2);
    data_a = random_data();
    data_b = random_data();
    u_mc.send_read_tag(address_a, data_a, sector_mac(key, address_a, 64'd0, data_a));
    u_mc.send_advance(sector_address(region, 0));
    u_mc.send_write(address_b, data_b);
    drain("R1");
    if (u_mc.last_tag !== sector_mac(key, address_b, 64'd1, data_b)) fail("R1: write after the advance not tagged at version 1");
    u_mc.send_read_tag(address_b, data_b, sector_mac(key, address_b, 64'd1, data_b));
    u_mc.send_read_tag(address_a, data_a, sector_mac(key, address_a, 64'd0, data_a));
    drain("R1 re-read");
    expect_status_of(address_b, ST_OK, "R1 read of B");
    expect_status_of(address_a, ST_FAIL, "R1 stale read of A");
    report_case('{"R1", "cold_advance_split"}, "cold_advance_split", start);

    test_triple_advance(key);
    u_table.delay_min = 8;
    u_table.delay_max = 16;

    // three back-to-back advances of a cold region, with writes between them
    region = 20'h02468;
    address_a = sector_address(region, 5);
    address_b = sector_address(region, 6);
    address_c = sector_address(region, 7);
    data_a = random_data();
    data_b = random_data();
    data_c = random_data();
    u_mc.send_write(address_a, data_a);
    u_mc.send_advance(address_a);
    u_mc.send_advance(address_a);
    u_mc.send_write(address_b, data_b);
    u_mc.send_advance(address_a);
    u_mc.send_write(address_c, data_c);
    drain("three advances");
    if (version_of(region) != 3) fail("model version after three advances is not 3");
    u_mc.send_read_tag(address_a, data_a, sector_mac(key, address_a, 64'd0, data_a));
    u_mc.send_read_tag(address_b, data_b, sector_mac(key, address_b, 64'd2, data_b));
    u_mc.send_read_tag(address_c, data_c, sector_mac(key, address_c, 64'd3, data_c));
    drain("three advances re-read");
    expect_status_of(address_a, ST_FAIL, "read of data written before the advances");
    expect_status_of(address_b, ST_FAIL, "read of data written between the second and third advance");
    expect_status_of(address_c, ST_OK, "read of data written after the third advance");

    // R5: five misses to one set, each region advanced, then all re-read
    start = total_errors();
    for (int k = 0; k < 5; k++) set_regions.push_back(20'h00077 + 20'(k * 512));
    foreach (set_regions[k]) u_mc.send_advance(sector_address(set_regions[k], 0));
    foreach (set_regions[k]) u_mc.send_write(sector_address(set_regions[k], 1), random_data());
    drain("R5 advances");
    for (int pass = 0; pass < 2; pass++) begin
        foreach (set_regions[k]) u_mc.send_read(sector_address(set_regions[k], 2), random_data());
        drain("R5 re-read");
    end
    foreach (set_regions[k]) expect_status_of(sector_address(set_regions[k], 2), ST_OK, "R5 re-read at version 1");
    report_case('{"R5"}, "set_overflow", start);

    // a miss that finds every way of its set pending waits and is then served
    u_table.delay_min = 40;
    u_table.delay_max = 40;
    reg_expect(REG_STATUS, 32'h5, 32'hF);
    u_mc.send_read(sector_address(20'h0ABCD, 0), random_data());
    core_cycles(10);
    reg_expect(REG_STATUS, 32'hD, 32'hF);
    drain("busy");
    reg_expect(REG_STATUS, 32'h5, 32'hF);
    set_regions.delete();
    for (int k = 0; k < 6; k++) set_regions.push_back(20'h00123 + 20'(k * 512));
    foreach (set_regions[k]) u_mc.send_read(sector_address(set_regions[k], 0), random_data());
    foreach (set_regions[k]) u_mc.send_read(sector_address(set_regions[k], 1), random_data());
    drain("all ways pending");
    foreach (set_regions[k]) expect_status_of(sector_address(set_regions[k], 1), ST_OK, "miss on an all-pending set");

    // R2: lookups every cycle to a region whose fill is about to install, at several table delays
    start = total_errors();
    for (int delay = 2; delay < 10; delay++) begin
        u_table.delay_min = delay;
        u_table.delay_max = delay;
        region = 20'h30000 + 20'(delay * 4);
        for (int i = 0; i < 120; i++) begin
            if (i % 7 == 3) u_mc.send_advance(sector_address(region, 0));
            else if (i % 2 == 0) u_mc.send_write(sector_address(region, i), random_data());
            else u_mc.send_read(sector_address(region + 20'((i / 2) % 2 * 512), i), random_data());
        end
        drain("R2");
    end
    test_fill_edge(key, start);
    test_advance_at_install();
    test_park_resume();
    test_slice_burst();
    test_handles_full(key);
    test_free_entry_edge(key);
    test_word_neighbour(key);
    test_stray_response();

    // a fill while a lookup arrives every cycle must complete before the stream ends
    start = total_errors();
    u_table.delay_min = 4;
    u_table.delay_max = 8;
    set_regions = '{20'h00900, 20'h00901, 20'h00902, 20'h00903};
    warm(set_regions);
    address_a = sector_address(20'h7ABCD, 3);
    u_mc.send_read(address_a, random_data());
    for (int i = 0; i < 3000; i++) begin
        u_mc.send_write(sector_address(set_regions[i % 4], i % 128), random_data());
    end
    drain("fill under a lookup stream");
    if (!u_mc.done_cycle_of.exists(address_a)) fail("fill under a lookup stream: no response");
    else if (u_mc.done_cycle_of[address_a] - u_mc.accept_cycle_of[address_a] > 1500)
        fail($sformatf("fill under a lookup stream took %0d cycles",
                       u_mc.done_cycle_of[address_a] - u_mc.accept_cycle_of[address_a]));
    else $display("fill under a lookup stream done in %0d cycles",
                  u_mc.done_cycle_of[address_a] - u_mc.accept_cycle_of[address_a]);
    report_case('{"S5"}, "fill_under_stream", start);

    test_ready_turns();

    report_walker("directed");
    check_counters("end of directed");
endtask

// Fills and spills: dirty evictions, all-dirty sets, re-reads under a miss stream
task automatic test_evict();
    logic [127:0] key;
    int unsigned  dirty [$];
    int unsigned  stream [$];
    logic [39:0]  address_x;
    int           spills;

    int           start;

    key = random_key();
    arm(key, {8'h00, 32'h0800_0000});
    u_table.delay_min = 1;
    u_table.delay_max = 12;
    u_table.stall_percent = 30;
    u_mc.rsp_stall_percent = 20;

    // R3: four sets with every way dirty, then a miss stream into those sets
    start = total_errors();
    for (int s = 0; s < 4; s++)
        for (int w = 0; w < 4; w++) dirty.push_back(20'h00040 + 20'(s) + 20'(w * 512));
    foreach (dirty[i]) u_mc.send_advance(sector_address(dirty[i], 0));
    foreach (dirty[i]) u_mc.send_advance(sector_address(dirty[i], 0));
    foreach (dirty[i]) u_mc.send_read(sector_address(dirty[i], 1), random_data());
    drain("dirty sets");
    for (int k = 0; k < 24; k++) stream.push_back(20'h00040 + 20'(k % 4) + 20'((4 + k / 4) * 512));
    foreach (stream[i]) u_mc.send_read(sector_address(stream[i], 2), random_data());
    drain("R3 miss stream over dirty sets");
    foreach (stream[i]) expect_status_of(sector_address(stream[i], 2), ST_OK, "R3 stream");
    report_walker("after R3");

    // evicted regions read back at version 2 from the table
    foreach (dirty[i]) u_mc.send_read(sector_address(dirty[i], 3), random_data());
    drain("re-read of evicted regions");
    foreach (dirty[i]) expect_status_of(sector_address(dirty[i], 3), ST_OK, "re-read of an evicted dirty region");
    read_counter(REG_CNT_SPILLS, spills);
    $display("spills after the all-dirty stream: %0d", spills);
    if (spills < 8) fail($sformatf("only %0d spills after a miss stream over four all-dirty sets", spills));
    report_case('{"R3"}, "all_dirty_stream", start);

    // R4: an evicted dirty region read again while clean misses keep coming, at four table timings
    start = total_errors();
    u_table.log_on = 1'b1;
    for (int t = 0; t < 4; t++) begin
        int unsigned  region_x;
        logic [39:0]  last_clean;
        region_x = 20'h00555 + 20'(t * 16);
        address_x = sector_address(region_x, 4);
        u_table.delay_min = (t == 3) ? 1 : 2 + 3 * t;
        u_table.delay_max = (t == 3) ? 12 : 2 + 3 * t;
        u_mc.send_advance(address_x);
        u_mc.send_read(address_x, random_data());
        drain("R4 set-up");
        u_table.clear_log();
        for (int k = 1; k <= 6; k++) u_mc.send_read(sector_address(region_x + 20'(k * 512), 0), random_data());
        u_mc.send_read(address_x | 40'h20, random_data());
        for (int k = 0; k < 40; k++) u_mc.send_read(sector_address(20'h10000 + 20'(t * 4096 + k * 7), 0), random_data());
        last_clean = sector_address(20'h10000 + 20'(t * 4096 + 39 * 7), 0);
        drain("R4 stream");
        expect_status_of(address_x | 40'h20, ST_OK, "R4 re-read");
        if (u_mc.done_cycle_of.exists(address_x | 40'h20) && u_mc.done_cycle_of.exists(last_clean)) begin
            longint wait_cycles;
            wait_cycles = u_mc.done_cycle_of[address_x | 40'h20] - u_mc.accept_cycle_of[address_x | 40'h20];
            $display("R4 re-read of an evicted dirty region done in %0d cycles, clean stream in %0d",
                     wait_cycles, u_mc.done_cycle_of[last_clean] - u_mc.accept_cycle_of[address_x | 40'h20]);
            if (wait_cycles > 6000) fail($sformatf("R4: re-read waited %0d cycles", wait_cycles));
            if (u_mc.done_cycle_of[address_x | 40'h20] > u_mc.done_cycle_of[last_clean])
                fail("R4: re-read finished after the whole clean miss stream");
        end
        check_refill_after_spill(region_x);
    end
    u_table.log_on = 1'b0;
    report_case('{"R4", "spill_then_refill"}, "spill_then_refill", start);
    u_table.delay_min = 1;
    u_table.delay_max = 12;

    // back-pressure on the table port alone
    u_table.stall_percent = 80;
    u_mc.rsp_stall_percent = 60;
    for (int k = 0; k < 40; k++) begin
        u_mc.send_advance(sector_address(20'h00040 + 20'(k % 4) + 20'((k / 4) * 512), 0));
        u_mc.send_read(sector_address(20'h00040 + 20'(k % 4) + 20'((k / 4) * 512), 5), random_data());
    end
    drain("back-pressure");
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;

    test_retry_with_spill(key);
    test_waiting_miss(key);
    test_waiting_low_entry();
    test_retry_ticket();
    test_waiting_order();
    test_busy_after_spill();

    report_walker("evict");
    check_counters("end of evict");
endtask

// R7 on the fill path: a changed leaf, then a changed top node
task automatic test_tamper_fill();
    logic [127:0] key;
    int unsigned  warm_region;
    int unsigned  region;
    logic [39:0]  address;
    bit           seen;

    int           start;

    start = total_errors();
    for (int part = 0; part < 2; part++) begin
        key = random_key();
        arm(key, {8'h00, 32'h1000_0000});
        warm_region = 20'h00AAA;
        warm('{warm_region});
        region = 20'h0C0DE + 20'(part);
        address = sector_address(region, 1);
        if (part == 0) u_table.tamper(path_node(region, 0), int'((region + 1) % 4), 64'd5);
        else u_table.tamper(path_node(region, 9), 2, 64'h1);
        integrity_expected = 1'b1;
        u_mc.send_read(address, random_data());
        u_mc.send_read(address | 40'h40, random_data());
        u_mc.send_write(address | 40'h60, random_data());
        drain("tampered fill");
        expect_status_of(address, ST_FAIL, "read on a tampered fill path");
        expect_status_of(address | 40'h40, ST_FAIL, "second read waiting on the tampered fill");

        wait_status_bit(STATUS_INTEGRITY, 10, seen);
        if (!seen) fail("STATUS.INTEGRITY not set after a tampered fill");
        model_integrity = 1'b1;
        integrity_expected = 1'b0;
        u_mc.send_read(sector_address(warm_region, 0), random_data());
        u_mc.send_write(sector_address(warm_region, 1), random_data());
        u_mc.send_advance(sector_address(warm_region, 1));
        u_mc.send_read(address, random_data());
        u_mc.send_read(40'h01_0000_0000 | address, random_data());
        u_mc.push(OP_RESERVED, address | 40'h80, random_data(), 64'd0, TAG_GIVEN, 1'b0);
        drain("requests after an integrity error");
        expect_status_of(40'h01_0000_0000 | address, ST_REFUSED, "out-of-range read after an integrity error");
        expect_status_of(address | 40'h80, ST_REFUSED, "opcode 3 after an integrity error");
        expect_status_of(sector_address(warm_region, 0), ST_REFUSED, "read of a cached region after an integrity error");
        check_counters("after tampered fill");

        // only a core reset clears the error
        pulse_core_reset(RESET_CYCLES);
        core_cycles(4);
        reg_expect(REG_STATUS, 32'h0, 32'h3);
    end
    report_case('{"R7"}, "tampered_fill", start);
endtask

// R7 on the spill path: a changed level-1 node on the path of a dirty region being evicted
task automatic test_tamper_spill();
    logic [127:0] key;
    int unsigned  region;
    logic [39:0]  address;
    bit           seen;

    int           start;

    start = total_errors();
    key = random_key();
    arm(key, {8'h00, 32'h1800_0000});
    region = 20'h00321;
    address = sector_address(region, 2);
    u_mc.send_advance(address);
    u_mc.send_read(address, random_data());
    drain("dirty region");
    expect_status_of(address, ST_OK, "read of the dirty region");

    u_table.tamper(path_node(region, 1), 3, 64'hBAD);
    integrity_expected = 1'b1;
    for (int k = 1; k <= 8; k++) u_mc.send_read(sector_address(region + 20'(k * 512), 0), random_data());
    u_mc.send_read(address | 40'h20, random_data());
    drain("evictions with a tampered spill path");
    wait_status_bit(STATUS_INTEGRITY, 40, seen);
    if (!seen) fail("STATUS.INTEGRITY not set after a tampered spill");
    else begin
        logic [1:0] status;
        status = u_mc.status_of[address | 40'h20];
        if (status !== ST_FAIL && status !== ST_REFUSED)
            fail($sformatf("read waiting on the failed spill got status %0d", status));
    end
    model_integrity = 1'b1;
    integrity_expected = 1'b0;
    u_mc.send_read(address, random_data());
    u_mc.send_write(sector_address(region + 20'h2, 0), random_data());
    drain("requests after a spill integrity error");
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    report_walker("tamper spill");
    check_counters("after tampered spill");
    report_case('{"R7"}, "tampered_spill", start);

    test_spill_read_once();
    test_stale_path();
    test_shared_leaf();
endtask

// R6: core reset alone in mid-traffic, replay afterwards, re-arming with a new key
task automatic test_core_reset();
    logic [127:0] key1, key2;
    logic [39:0]  address;
    logic [255:0] data;
    logic [63:0]  tag0;
    longint       release_cycle;
    longint       accepted;
    int           remaining;
    logic [31:0]  value;
    int           ticket;

    int           start;

    start = total_errors();
    key1 = random_key();
    arm(key1, {8'h00, 32'h0400_0000});
    address = sector_address(20'h00ABC, 1);
    data = random_data();
    tag0 = sector_mac(key1, address, 64'd0, data);
    u_mc.send_write(address, data);
    u_mc.send_advance(address);
    u_mc.send_write(address, random_data());
    drain("before core reset");

    // mid-traffic: hits and misses in flight, requests waiting in the driver
    for (int i = 0; i < 300; i++) begin
        if (i % 3 == 0) u_mc.send_read(sector_address(20'h00ABC + 20'(i % 9 * 512), i % 128), random_data());
        else u_mc.send_write(sector_address(20'h00ABC, i % 128), random_data());
    end
    while (u_mc.queue.size() >= 200) @(posedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    #0.1 core_rst_n = 1'b1;
    release_cycle = u_mc.cycle;
    remaining = u_mc.queue.size() + (u_mc.presenting ? 1 : 0);
    accepted = u_mc.accepted;

    // the request waiting is taken in the first cycle after reset ends, and refused
    while (u_mc.accepted == accepted) @(posedge core_clk);
    $display("first request after core reset taken %0d cycles after release", u_mc.cycle - release_cycle);
    if (u_mc.cycle - release_cycle > 5) fail("first request after core reset not taken at once");
    drain("after core reset");
    if (u_mc.status_seen[ST_REFUSED] != remaining)
        fail($sformatf("%0d of %0d requests after a core reset refused", u_mc.status_seen[ST_REFUSED], remaining));
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    reg_expect(REG_CTRL, 32'h1, '1);

    // R6: replay is refused, the old key cannot be reused while enabled
    u_mc.send_read_tag(address, data, tag0);
    drain("replay after core reset");
    expect_status_of(address, ST_REFUSED, "replay after a core reset");
    reg_write(REG_KEY0, 32'h1, SLVERR);
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    reg_write(REG_CTRL, 32'h0, OKAY);
    reg_write(REG_CTRL, 32'h1, OKAY);
    core_cycles(20);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    u_mc.send_read_tag(address, data, tag0);
    drain("replay with ENABLE and no new key");
    expect_status_of(address, ST_REFUSED, "replay without a new key");

    key2 = random_key();
    arm(key2, {8'h00, 32'h0400_0000});
    u_mc.send_read_tag(address, data, tag0);
    u_mc.send_write(address, data);
    u_mc.send_read(address, data);
    drain("after re-arming");
    report_case('{"R6"}, "replay_after_core_reset", start);

    // a core reset during a register read stops reg_clk_out; the read completes afterwards
    ticket = u_axi.post(1'b0, REG_CNT_WRITES, 32'd0, 4'hF);
    core_cycles(3);
    pulse_core_reset(RESET_CYCLES);
    core_cycles(60);
    if (u_axi.finished < ticket) fail("register read across a core reset did not complete");
    while (u_axi.finished < ticket) @(posedge core_clk);
    if (!u_axi.result_ok[ticket] || u_axi.result_resp[ticket] !== OKAY)
        fail("register read across a core reset failed");

    // back-to-back core resets at the minimum length, then an access at once
    pulse_core_reset(RESET_CYCLES);
    core_cycles(2);
    pulse_core_reset(RESET_CYCLES);
    u_mc.send_write(address, data);
    release_cycle = u_mc.cycle;
    drain("access right after core reset");
    if (u_mc.accept_cycle_of[address] - release_cycle > 5)
        fail($sformatf("first request after core reset taken %0d cycles after release",
                       u_mc.accept_cycle_of[address] - release_cycle));
    expect_status_of(address, ST_REFUSED, "access in the first cycle after core reset");
    arm(random_key(), {8'h00, 32'h0400_0000});
    u_mc.send_write(address, data);
    u_mc.send_read(address, data);
    drain("after second re-arming");
    check_counters("end of core reset");

    test_reset_under_request();
    test_key_write_at_core_reset();
endtask

// Register reset alone: accepted work completes, CTRL clears, the captured key stays
task automatic test_reg_reset();
    logic [127:0] key;
    logic [39:0]  address_x;
    longint       accepted;
    longint       release_time;
    int unsigned  region;
    bit           done;
    int           ticket;

    int           start;

    start = total_errors();
    key = random_key();
    arm(key, {8'h00, 32'h0C00_0000});
    warm('{20'h00011, 20'h00012});

    // mid-traffic, asserted 50 ps before a reg_clk_out edge
    for (int i = 0; i < 400; i++) begin
        if (i % 5 == 0) u_mc.send_read(sector_address(20'h40000 + 20'(i), 0), random_data());
        else if (i % 2 == 0) u_mc.send_write(sector_address(20'h00011, i % 128), random_data());
        else u_mc.send_read(sector_address(20'h00012, i % 128), random_data());
    end
    u_mc.rsp_stall_percent = 25;
    while (u_mc.accepted <= 150) @(posedge core_clk);
    @(posedge reg_clk_out);
    #(2.0 * period_ns - 0.05);
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk_out);
    #0.1 reg_rst_n = 1'b1;

    // first access after the reset ends
    reg_expect(REG_CTRL, 32'h0, '1);
    reg_expect(REG_TBL_BASE_LO, 32'h0, '1);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    accepted = u_mc.accepted;
    for (int i = 0; i < 20000 && u_mc.outstanding.size() != 0; i++) @(posedge core_clk);
    if (u_mc.outstanding.size() != 0) fail("accepted work did not complete after a register reset");
    if (u_mc.accepted != accepted) fail("intake took requests after a register reset cleared ENABLE");
    reg_write(REG_CTRL, 32'h1, OKAY);
    drain("after register reset");
    u_mc.rsp_stall_percent = 0;
    test_reg_reset_edges();
    report_case('{"S6"}, "reg_reset_near_edge", start);
    start = total_errors();

    // register reset during a spill, with a read of the spilled region parked
    u_table.delay_min = 25;
    u_table.delay_max = 30;
    region = 20'h00777;
    address_x = sector_address(region, 8);
    u_mc.send_advance(address_x);
    u_mc.send_read(address_x, random_data());
    drain("spill set-up");
    for (int k = 1; k <= 6; k++) u_mc.send_read(sector_address(region + 20'(k * 512), 0), random_data());
    u_mc.send_read(address_x | 40'h20, random_data());
    done = 1'b0;
    for (int i = 0; i < 40000 && !done; i++) begin
        @(posedge core_clk);
        done = u_table.writes_of.exists(path_node(region, 0));
    end
    if (!done) fail("no spill of the evicted dirty region seen");
    pulse_reg_reset(RESET_CYCLES);
    drain("parked read across a register reset");
    expect_status_of(address_x | 40'h20, ST_OK, "parked read across a register reset");
    reg_expect(REG_STATUS, 32'h1, 32'h7);
    reg_expect(REG_TBL_BASE_LO, 32'h0, '1);
    reg_expect(REG_TBL_BASE_HI, 32'h0, 32'hFF);
    reg_write(REG_CTRL, 32'h1, OKAY);
    u_mc.send_write(address_x, random_data());
    u_mc.send_read(address_x, random_data());
    drain("key unchanged after register reset");
    evict_and_check('{region}, "table base unchanged after register reset");
    report_case('{"S4"}, "reg_reset_during_spill", start);

    // register reset during a register read: no response afterwards, next access works
    ticket = u_axi.post(1'b0, REG_STATUS, 32'd0, 4'hF);
    @(posedge reg_clk_out);
    #0.3;
    pulse_reg_reset(RESET_CYCLES);
    release_time = $time;
    reg_expect(REG_CTRL, 32'h0, '1);
    if ($time - release_time > 40) fail("first register access after reset took too long");
    reg_write(REG_CTRL, 32'h1, OKAY);
    u_mc.send_write(address_x, random_data());
    drain("after second register reset");
    check_counters("end of register reset");
endtask

// Crossbar reset alone, then all resets together at their minimum length
task automatic test_xbar_reset();
    logic [127:0] key;
    longint       start_cycle;

    key = random_key();
    arm(key, {8'h00, 32'h0100_0000});
    for (int i = 0; i < 1500; i++) begin
        if (i % 4 == 0) u_mc.send_read(sector_address(20'h50000 + 20'(i % 40), i % 128), random_data());
        else u_mc.send_write(sector_address(20'h50000 + 20'(i % 40), i % 128), random_data());
    end
    for (int k = 0; k < 6; k++) begin
        xbar_cycles($urandom_range(20, 60));
        #($urandom_range(0, 900) * 1ps);
        pulse_xbar_reset(RESET_CYCLES);
    end
    drain("traffic across crossbar resets");
    check_counters("after crossbar resets");
    reg_expect(REG_STATUS, 32'h5, 32'h7);

    // all three at their minimum length; the register count starts when reg_clk_out restarts
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    xbar_rst_n = 1'b0;
    start_cycle = u_mc.cycle;
    xbar_cycles(RESET_CYCLES);
    #0.1 xbar_rst_n = 1'b1;
    while (u_mc.cycle < start_cycle + RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk_out);
    #0.1 reg_rst_n = 1'b1;
    reg_expect(REG_STATUS, 32'h0, 32'hF);
    reg_expect(REG_CTRL, 32'h0, '1);
    default_arm();
    for (int i = 0; i < 200; i++) u_mc.send_write(sector_address(20'h50000 + 20'(i % 40), i % 128), random_data());
    drain("after all resets");
    check_counters("end of crossbar reset");
endtask

// A reset asserted in each cycle of a transfer between clocks
task automatic test_reset_sweep();
    logic [127:0] key_before, key_after;
    logic [39:0]  address;
    logic [31:0]  status;
    int           ticket;

    // register reset around the ENABLE write that arms the engine
    for (int k = 0; k < 10; k++) begin
        pulse_core_reset(RESET_CYCLES);
        key_before = random_key();
        reg_write(REG_CTRL, 32'h0, OKAY);
        write_key(key_before);
        u_table.scrub();
        table_base = 40'h00_0200_0000;
        reg_write(REG_TBL_BASE_LO, 32'h0200_0000, OKAY);
        reg_write(REG_TBL_BASE_HI, 32'h0, OKAY);
        ticket = u_axi.post(1'b1, REG_CTRL, 32'h1, 4'hF);
        core_cycles(k);
        pulse_reg_reset(RESET_CYCLES);
        while (u_axi.finished < ticket) @(posedge core_clk);
        reg_expect(REG_CTRL, 32'h0, '1);
        read_status(status);
        address = sector_address(20'h00100 + 20'(k), 0);
        key_after = random_key();
        if (status[STATUS_ARMED]) begin
            // armed before the reset: ENABLE alone resumes with the first key
            captured_key = key_before;
            model_armed = 1'b1;
            reg_write(REG_CTRL, 32'h0, OKAY);
            write_key(key_after);
            reg_write(REG_TBL_BASE_LO, 32'h0200_0000, OKAY);
            reg_write(REG_CTRL, 32'h1, OKAY);
        end else begin
            u_mc.send_write(address, random_data());
            drain("refused before arming");
            arm(key_after, 40'h00_0200_0000);
        end
        u_mc.send_write(address, random_data());
        u_mc.send_read(address, random_data());
        drain("after reset around arming");
        $display("reset %0d cycles into the ENABLE write: armed %0d", k, status[STATUS_ARMED]);
    end

    // register reset around an AXI write of a key word
    for (int k = 0; k < 8; k++) begin
        pulse_core_reset(RESET_CYCLES);
        reg_write(REG_CTRL, 32'h0, OKAY);
        ticket = u_axi.post(1'b1, REG_KEY0 + 12'hC, 32'hCAFE_0000 + 32'(k), 4'hF);
        core_cycles(k);
        pulse_reg_reset(RESET_CYCLES);
        while (u_axi.finished < ticket) @(posedge core_clk);
        arm(random_key(), 40'h00_0300_0000);
        u_mc.send_write(sector_address(20'h00200, k), random_data());
        u_mc.send_read(sector_address(20'h00200, k), random_data());
        drain("after reset around a key write");
    end

    // core reset in each cycle around a table-port transfer
    for (int k = 0; k < 8; k++) begin
        bit seen;
        pulse_core_reset(RESET_CYCLES);
        arm(random_key(), 40'h00_0400_0000);
        u_table.delay_min = 3;
        u_table.delay_max = 3;
        u_mc.send_read(sector_address(20'h03000 + 20'(k), 0), random_data());
        seen = 1'b0;
        for (int i = 0; i < 200 && !seen; i++) begin
            @(posedge core_clk);
            seen = (mc_tbl_req_valid === 1'b1);
        end
        if (!seen) fail("no table request for a cold read");
        core_cycles(k);
        pulse_core_reset(RESET_CYCLES);
        core_cycles(10);
        arm(random_key(), 40'h00_0400_0000);
        u_mc.send_read(sector_address(20'h03000 + 20'(k), 1), random_data());
        u_mc.send_write(sector_address(20'h03000 + 20'(k), 2), random_data());
        drain("after core reset around a table transfer");
    end

    // crossbar reset at each phase of the crossbar clock, with core and register resets between
    for (int k = 0; k < 9; k++) begin
        xbar_cycles(7);
        #(k * 100ps);
        pulse_xbar_reset(RESET_CYCLES);
        core_cycles(3);
        if (k % 3 == 0) pulse_core_reset(RESET_CYCLES);
        if (k % 3 == 1) pulse_reg_reset(RESET_CYCLES);
    end

    arm(random_key(), 40'h00_0500_0000);
    for (int i = 0; i < 100; i++) u_mc.send_read(sector_address(20'h04000 + 20'(i % 8), i), random_data());
    drain("end of reset sweep");
    check_counters("end of reset sweep");
endtask

// Random traffic with back-pressure on both ports
task automatic test_random();
    int unsigned pool [$];
    logic [127:0] key;

    key = random_key();
    arm(key, {8'h00, 32'h0080_0000});
    for (int s = 0; s < 10; s++) begin
        int unsigned set_index;
        set_index = $urandom_range(511);
        for (int w = 0; w < 5; w++) pool.push_back(set_index + 512 * (w + 5 * s));
    end
    u_table.delay_min = 1;
    u_table.delay_max = 10;
    u_table.stall_percent = 30;
    u_mc.rsp_stall_percent = 30;
    u_mc.gap_percent = 10;

    for (int i = 0; i < 1200; i++) begin
        logic [39:0] address;
        int pick;
        address = sector_address(pool[$urandom_range(pool.size() - 1)], $urandom_range(127)) | 40'($urandom_range(31));
        pick = $urandom_range(99);
        if (pick < 35) u_mc.send_write(address, random_data());
        else if (pick < 70) u_mc.send_read(address, random_data());
        else if (pick < 80) u_mc.send_read_tag(address, random_data(), {$urandom, $urandom});
        else if (pick < 90) u_mc.send_advance(address);
        else if (pick < 95) u_mc.send_read(address | 40'h01_0000_0000, random_data());
        else u_mc.push(OP_RESERVED, address, random_data(), 64'd0, TAG_GIVEN, 1'b0);
        if (i == 600) u_mc.rsp_stall_percent = 0;
    end
    drain("random traffic");
    report_walker("random");
    check_counters("end of random");
endtask

// The MAC of a zero sector is not zero, so the read fails like any wrong tag,
// on the fill of a cold region and again on a hit once the region is cached.
task automatic test_scrubbed_read(input logic [127:0] key);
    int           start;
    int unsigned  region;
    logic [39:0]  address;
    logic [1:0]   expected;
    int           misses_before, misses_after;

    start = total_errors();
    expected = ST_FAIL;
    region = 20'h05C0B;
    if (version_of(region) != 0) fail("scrubbed_read: region already advanced");
    for (int pass = 0; pass < 2; pass++) begin
        address = sector_address(region, 17 + pass);
        if (sector_mac(key, address, 64'd0, 256'd0) == 64'd0) fail("scrubbed_read: zero MAC for a zero sector");
        read_counter(REG_CNT_MISSES, misses_before);
        u_mc.send_read_tag(address, 256'd0, 64'd0);
        drain("scrubbed read");
        read_counter(REG_CNT_MISSES, misses_after);
        if (misses_after - misses_before != 1 - pass)
            fail($sformatf("scrubbed_read: %0d misses on the %s read, expected %0d", misses_after - misses_before,
                           pass == 0 ? "first" : "second", 1 - pass));
        expect_status_of(address, expected, pass == 0 ? "scrubbed read on a fill" : "scrubbed read on a hit");
    end
    report_case('{"scrubbed_read"}, "scrubbed_read", start);
endtask

// R9: the table covers 4 GiB, an address above it touches nothing
task automatic test_out_of_range(input logic [127:0] key);
    int           start;
    int unsigned  region;
    logic [39:0]  address;
    logic [255:0] data;

    start = total_errors();
    region = 20'h00042;
    address = sector_address(region, 9);
    data = random_data();
    u_mc.send_write(address, data);
    u_mc.send_advance(40'h01_0000_0000 | address);
    u_mc.send_advance(40'h10_0000_0000 | address);
    u_mc.send_write(40'h01_0000_0000 | sector_address(region, 10), data);
    u_mc.push(OP_RESERVED, sector_address(region, 11), data, 64'd0, TAG_GIVEN, 1'b0);
    u_mc.send_read_tag(address, data, sector_mac(key, address, 64'd0, data));
    drain("R9 aliases above 4 GiB");
    expect_status_of(40'h01_0000_0000 | address, ST_RANGE, "R9 advance at 4 GiB");
    expect_status_of(40'h10_0000_0000 | address, ST_RANGE, "R9 advance at 64 GiB");
    expect_status_of(sector_address(region, 11), ST_RANGE, "R9 opcode 3");
    expect_status_of(address, ST_OK, "R9 read after out-of-range advances of its alias");
    if (version_of(region) != 0) fail("R9: model version changed by an out-of-range advance");

    // the last region of the table, and the sector just above it
    region = 20'hFFFFF;
    address = sector_address(region, 127);
    u_mc.send_advance(address);
    u_mc.send_write(address | 40'h1F, data);
    u_mc.send_read_tag(address | 40'h1F, data, sector_mac(key, address | 40'h1F, 64'd1, data));
    u_mc.send_read(address + 40'h20, data);
    drain("R9 last region");
    expect_status_of(address | 40'h1F, ST_OK, "R9 read in the last region");
    expect_status_of(address + 40'h20, ST_RANGE, "R9 first sector above 4 GiB");
    evict_and_check('{region}, "R9 last region");
    report_case('{"R9"}, "out_of_range", start);
endtask

// S1 and cold_triple_advance: three advances of one cold region
task automatic test_triple_advance(input logic [127:0] key);
    int           start;
    int unsigned  region;
    logic [39:0]  address [4];
    logic [255:0] data [4];
    int           tops;

    // back to back, nothing between them
    start = total_errors();
    u_table.delay_min = 6;
    u_table.delay_max = 6;
    region = 20'h0135A;
    u_mc.send_advance(sector_address(region, 0));
    u_mc.send_advance(sector_address(region, 1));
    u_mc.send_advance(sector_address(region, 2));
    data[0] = random_data();
    u_mc.send_write(sector_address(region, 3), data[0]);
    drain("S1 advances");
    if (u_mc.last_tag !== sector_mac(key, sector_address(region, 3), 64'd3, data[0]))
        fail("S1: write after three advances not tagged at version 3");
    u_mc.send_read(sector_address(region, 4), random_data());
    drain("S1 read");
    expect_status_of(sector_address(region, 4), ST_OK, "S1 read at version 3");
    evict_and_check('{region}, "S1");
    report_case('{"S1"}, "triple_advance", start);

    // a read after each advance, on a slow table
    start = total_errors();
    u_table.delay_min = 20;
    u_table.delay_max = 20;
    region = 20'h0246B;
    for (int i = 0; i < 4; i++) begin
        address[i] = sector_address(region, 20 + i);
        data[i] = random_data();
    end
    tops = u_table.top_cycles.size();
    warm('{20'h0246C});
    for (int i = 0; i < 4; i++) begin
        u_mc.send_read_tag(address[i], data[i], sector_mac(key, address[i], 64'(i), data[i]));
        if (i < 3) u_mc.send_advance(sector_address(region, 30 + i));
    end
    for (int i = 0; i < 4; i++) u_mc.send_write(sector_address(20'h0246C, i), random_data());
    drain("cold_triple_advance");
    foreach (address[i]) expect_status_of(address[i], ST_OK, "read between advances of a cold region");

    // the head and skid registers may take two requests behind the third advance, not all five
    if (u_table.top_cycles.size() <= tops + 1) begin
        fail("cold_triple_advance: no fill seen");
    end else begin
        longint back;
        back = u_table.top_cycles[tops + 1];
        $display("cold_triple_advance: fill back at cycle %0d, third advance taken at %0d, last write at %0d", back,
                 u_mc.accept_cycle_of[sector_address(region, 32)], u_mc.accept_cycle_of[sector_address(20'h0246C, 3)]);
        if (u_mc.accept_cycle_of[sector_address(20'h0246C, 3)] <= back)
            fail("cold_triple_advance: the intake did not stall behind the third advance");
    end
    evict_and_check('{region}, "cold_triple_advance");
    report_case('{"cold_triple_advance"}, "triple_advance", start);
endtask

// R2, install_neighbour and advance_before_fill_answer: a lookup or an
// advance launched at each cycle around the install of a missing region
task automatic test_fill_edge(input logic [127:0] key, input int start);
    int unsigned regions [$];
    int          advance_start;

    u_table.delay_min = 6;
    u_table.delay_max = 6;
    for (int variant = 0; variant < 2; variant++) begin
        if (variant == 1) advance_start = total_errors();
        for (int offset = 0; offset < 40; offset += 2) begin
            int unsigned region;
            int          tops;
            region = 20'h06000 + 20'(variant * 64 + offset);
            regions.push_back(region);
            tops = u_table.top_responses;
            u_mc.send_read(sector_address(region, 0), random_data());
            if (variant == 0) u_mc.send_advance(sector_address(region, 1));
            wait_top_response(tops, 2000);
            core_cycles(offset);
            if (variant == 1) u_mc.send_advance(sector_address(region, 1));
            u_mc.send_read(sector_address(region, 2), random_data());
            u_mc.send_read(sector_address(region, 3), random_data());
            drain("lookups around an install");
            for (int s = 2; s < 4; s++)
                expect_status_of(sector_address(region, s), ST_OK, "lookup around an install");
        end
        if (variant == 0) report_case('{"R2", "install_neighbour"}, "fill_edge", start);
    end
    evict_and_check(regions, "installed versions");
    report_case('{"advance_before_fill_answer"}, "fill_edge", advance_start);
endtask

// handles_full: every entry holds reads around two advances, then one more miss
task automatic test_handles_full(input logic [127:0] key);
    int           start;
    int unsigned  regions [$];
    int           tops;
    logic [39:0]  last;

    start = total_errors();
    u_table.delay_min = 30;
    u_table.delay_max = 30;
    for (int k = 0; k < 8; k++) regions.push_back(20'h07100 + 20'(k));
    tops = u_table.top_cycles.size();
    foreach (regions[k]) begin
        for (int i = 0; i < 3; i++) begin
            logic [39:0]  address;
            logic [255:0] data;
            address = sector_address(regions[k], i);
            data = random_data();
            u_mc.send_read_tag(address, data, sector_mac(key, address, 64'(i), data));
            if (i < 2) u_mc.send_advance(sector_address(regions[k], 10 + i));
        end
    end
    last = sector_address(20'h07108, 0);
    u_mc.send_read(last, random_data());
    drain("handles_full");
    foreach (regions[k])
        for (int i = 0; i < 3; i++) expect_status_of(sector_address(regions[k], i), ST_OK, "handles_full read");
    expect_status_of(last, ST_OK, "handles_full extra miss");
    if (u_table.top_cycles.size() <= tops) fail("handles_full: no fill seen");
    else if (u_mc.accept_cycle_of[last] <= u_table.top_cycles[tops])
        fail("handles_full: the extra miss was taken before any fill came back");
    evict_and_check(regions, "handles_full");
    report_case('{"handles_full"}, "handles_full", start);
endtask

// free_entry_edge: one free entry in the miss table or the spill queue, two new misses back to back
task automatic test_free_entry_edge(input logic [127:0] key);
    int           start;
    int unsigned  dirty [$];

    start = total_errors();
    u_table.delay_min = 2;
    u_table.delay_max = 2;
    for (int s = 0; s < 7; s++)
        for (int w = 0; w < 4; w++) dirty.push_back(20'h08010 + 20'(s) + 20'(w * 512));
    foreach (dirty[i]) u_mc.send_advance(sector_address(dirty[i], 0));
    drain("dirty sets for free_entry_edge");

    // seven clean misses leave one free miss-table entry
    u_table.delay_min = 40;
    u_table.delay_max = 40;
    for (int k = 0; k < 7; k++) u_mc.send_read(sector_address(20'h08100 + 20'(k), 0), random_data());
    core_cycles(30);
    u_mc.send_read(sector_address(20'h08110, 0), random_data());
    u_mc.send_read(sector_address(20'h08111, 0), random_data());
    drain("free_entry_edge miss table");

    // five dirty victims queued leave one free spill-queue entry
    for (int k = 0; k < 5; k++) u_mc.send_read(sector_address(20'h08010 + 20'(k) + 20'(8 * 512), 0), random_data());
    core_cycles(30);
    u_mc.send_read(sector_address(20'h08015 + 20'(8 * 512), 0), random_data());
    u_mc.send_read(sector_address(20'h08016 + 20'(8 * 512), 0), random_data());
    drain("free_entry_edge spill queue");
    u_table.delay_min = 2;
    u_table.delay_max = 2;
    evict_and_check(dirty, "free_entry_edge");
    report_case('{"free_entry_edge"}, "free_entry_edge", start);
endtask

// word_neighbour: two sets of one SRAM word, lookups and advances back to back
task automatic test_word_neighbour(input logic [127:0] key);
    int           start;
    int unsigned  pair [$];

    start = total_errors();
    u_table.delay_min = 3;
    u_table.delay_max = 3;
    for (int round = 0; round < 2; round++) begin
        pair = '{20'h090A0 + 20'(round * 2), 20'h090A1 + 20'(round * 2)};
        if (round == 0) warm(pair);
        for (int i = 0; i < 48; i++) begin
            int unsigned region;
            region = pair[i % 2];
            if (i % 4 < 2) u_mc.send_advance(sector_address(region, i));
            else if (i % 3 == 0) u_mc.send_write(sector_address(region, i), random_data());
            else u_mc.send_read(sector_address(region, i), random_data());
        end
        drain("word_neighbour");
        foreach (pair[i]) u_mc.send_read(sector_address(pair[i], 100), random_data());
        drain("word_neighbour read-back");
        foreach (pair[i]) expect_status_of(sector_address(pair[i], 100), ST_OK, "word_neighbour read-back");
        evict_and_check(pair, "word_neighbour");
    end
    report_case('{"word_neighbour"}, "word_neighbour", start);
endtask

// The refill of an evicted dirty region reads its leaf only after the spill wrote it
task automatic check_refill_after_spill(input int unsigned region);
    int leaf;
    int written;
    int refill;
    leaf = path_node(region, 0);
    written = -1;
    refill = -1;
    foreach (u_table.log_number[i]) begin
        if (u_table.log_number[i] == leaf && u_table.log_write[i] && written < 0) written = i;
        if (u_table.log_number[i] == leaf && !u_table.log_write[i] && written >= 0) refill = i;
    end
    if (written < 0) fail($sformatf("spill_then_refill: no spill of region 0x%05h", region));
    else if (refill < 0) fail($sformatf("spill_then_refill: no refill of region 0x%05h after its spill", region));
endtask

// S2: a miss waiting for a way retries while other misses with dirty victims are in flight
task automatic test_retry_with_spill(input logic [127:0] key);
    int           start;
    int unsigned  everything [$];

    start = total_errors();
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;
    for (int round = 0; round < 3; round++) begin
        int unsigned dirty [$];
        int unsigned pending [$];
        int unsigned base;
        base = 20'h0A060 + 20'(round * 8);
        u_table.delay_min = 2;
        u_table.delay_max = 2;
        for (int s = 0; s < 4; s++)
            for (int w = 0; w < 4; w++) dirty.push_back(base + 20'(s) + 20'(w * 512));
        foreach (dirty[i]) u_mc.send_advance(sector_address(dirty[i], 0));
        drain("S2 dirty sets");

        // four advances make every way of one set pending, a fifth region waits without a way
        u_table.delay_min = 3 + 5 * round;
        u_table.delay_max = 3 + 5 * round;
        for (int w = 0; w < 5; w++) pending.push_back(base + 20'h4 + 20'(w * 512));
        for (int w = 0; w < 4; w++) u_mc.send_advance(sector_address(pending[w], 0));
        u_mc.send_advance(sector_address(pending[4], 0));
        u_mc.send_read(sector_address(pending[4], 1), random_data());
        u_mc.gap_percent = 70;
        for (int k = 0; k < 16; k++)
            u_mc.send_read(sector_address(base + 20'(k % 4) + 20'((4 + k / 4) * 512), 0), random_data());
        drain("S2 retry among dirty victims");
        u_mc.gap_percent = 0;
        expect_status_of(sector_address(pending[4], 1), ST_OK, "S2 read of the region that waited for a way");
        foreach (dirty[i]) everything.push_back(dirty[i]);
        foreach (pending[i]) everything.push_back(pending[i]);
    end
    u_table.delay_min = 2;
    u_table.delay_max = 2;
    evict_and_check(everything, "S2");
    report_case('{"S2"}, "retry_with_spill", start);
endtask

// C1: a miss waiting without a way must not lose every freed way to a newer miss
task automatic test_waiting_miss(input logic [127:0] key);
    int start;

    start = total_errors();
    u_table.stall_percent = 0;
    for (int offset = 16; offset <= 32; offset += 4) begin
        int unsigned base;
        logic [39:0] waiting;
        logic [39:0] elsewhere;
        logic [39:0] newer [6];
        base = 20'h0B0C0 + 20'(offset);
        u_table.delay_min = 3;
        u_table.delay_max = 3;

        // misses of other sets ahead of it place the waiting miss in entries 4 to 7
        for (int k = 0; k < (offset / 4) % 4; k++)
            u_mc.send_read(sector_address(base + 20'h80 + 20'(k), 0), random_data());
        for (int w = 0; w < 4; w++) u_mc.send_read(sector_address(base + 20'(w * 512), 0), random_data());
        core_cycles(6);
        waiting = sector_address(base + 20'(4 * 512), 0);
        u_mc.send_read(waiting, random_data());

        // a miss of an idle set is not held back by the waiting one
        elsewhere = sector_address(base + 20'h100, 0);
        u_mc.send_read(elsewhere, random_data());
        for (int k = 0; k < 6; k++) begin
            int tops;
            tops = u_table.top_responses;
            wait_top_response(tops, 4000);
            core_cycles(offset);
            newer[k] = sector_address(base + 20'((5 + k) * 512), 0);
            u_mc.send_read(newer[k], random_data());
        end
        drain("C1");
        expect_status_of(waiting, ST_OK, "C1 waiting miss");
        expect_status_of(elsewhere, ST_OK, "C1 miss of another set");
        if (u_mc.done_cycle_of.exists(elsewhere) && u_mc.done_cycle_of.exists(newer[2]) &&
            u_mc.done_cycle_of[elsewhere] > u_mc.done_cycle_of[newer[2]])
            fail("C1: a miss of another set waited behind the newer misses");
        if (u_mc.done_cycle_of.exists(waiting) && u_mc.done_cycle_of.exists(newer[2])) begin
            $display("C1 offset %0d: waiting miss done after %0d cycles", offset,
                     u_mc.done_cycle_of[waiting] - u_mc.accept_cycle_of[waiting]);
            if (u_mc.done_cycle_of[waiting] > u_mc.done_cycle_of[newer[2]])
                fail($sformatf("C1: waiting miss finished after three newer misses of its set (offset %0d)", offset));
        end
    end
    report_case('{"C1"}, "waiting_miss", start);
endtask

// S3: a spill reads every node of its path exactly once before writing it
task automatic test_spill_read_once();
    int           start;
    int unsigned  region;
    int           leaf_write;
    int           first;
    int           last;

    start = total_errors();
    pulse_core_reset(RESET_CYCLES);
    default_arm();
    u_table.delay_min = 3;
    u_table.delay_max = 3;
    region = 20'h00D21;
    u_mc.send_advance(sector_address(region, 0));
    drain("S3 dirty region");
    u_table.clear_log();
    u_table.log_on = 1'b1;
    evict_and_check('{region}, "S3 spill");
    u_table.log_on = 1'b0;

    leaf_write = -1;
    foreach (u_table.log_number[i])
        if (leaf_write < 0 && u_table.log_write[i] && u_table.log_number[i] == path_node(region, 0)) leaf_write = i;
    first = -1;
    for (int i = leaf_write - 1; i >= 0 && first < 0; i--)
        if (!u_table.log_write[i] && u_table.log_number[i] == path_node(region, 0)) first = i;
    if (leaf_write < 1 || first < 0) begin
        fail("S3: no spill of the dirty region seen");
    end else begin
        last = first + 2 * LEVELS - 1;
        if (last >= u_table.log_number.size()) fail("S3: spill cut short");
        else for (int level = 0; level < LEVELS; level++) begin
            int reads_seen;
            int writes_seen;
            reads_seen = 0;
            writes_seen = 0;
            for (int i = first; i <= last; i++) begin
                if (u_table.log_number[i] == path_node(region, level)) begin
                    if (u_table.log_write[i]) writes_seen++;
                    else reads_seen++;
                end
            end
            if (reads_seen != 1 || writes_seen != 1)
                fail($sformatf("S3: spill read level %0d %0d times and wrote it %0d times", level, reads_seen, writes_seen));
        end
    end
    report_case('{"S3"}, "spill_read_once", start);
endtask

// S3: a whole path replayed from an older spill is caught at the root
task automatic test_stale_path();
    int           start;
    int unsigned  region;
    int unsigned  neighbours [$];
    bit           seen;

    start = total_errors();
    u_table.delay_min = 2;
    u_table.delay_max = 2;
    region = 20'h00E31;
    neighbours = '{region ^ 20'h1, region ^ 20'h8, region ^ 20'h100};

    // version 1 in the table, kept as the stale copy
    u_mc.send_advance(sector_address(region, 0));
    drain("stale path: first advance");
    evict_and_check('{region}, "stale path: first spill");
    for (int level = 0; level < LEVELS; level++) u_table.snapshot(path_node(region, level));

    // version 2 in the table, then 3 in the cache
    u_mc.send_advance(sector_address(region, 0));
    drain("stale path: second advance");
    evict_and_check('{region}, "stale path: second spill");
    u_mc.send_advance(sector_address(region, 0));
    foreach (neighbours[i]) u_mc.send_advance(sector_address(neighbours[i], 0));
    drain("stale path: third advance");

    // From the spill's first read of the leaf on, the path reads return the version-1 copy.
    // The clean misses that evict the region do not read that leaf, so they are not replayed.
    u_table.replay_trigger = path_node(region, 0);
    tamper_active = 1'b1;
    integrity_expected = 1'b1;
    for (int k = 0; k < 5; k++) begin
        u_mc.send_read(sector_address((flush_tag << 9) | (region & 20'h1FF), 0), random_data());
        flush_tag++;
    end
    drain("stale path: evictions");
    wait_status_bit(STATUS_INTEGRITY, 40, seen);
    if (!seen) fail("S3: STATUS.INTEGRITY not set after a replayed path");
    if (u_table.replayed == 0) fail("S3: the replayed path was never read");
    model_integrity = 1'b1;
    integrity_expected = 1'b0;
    u_mc.send_read(sector_address(region, 5), random_data());
    foreach (neighbours[i]) u_mc.send_read(sector_address(neighbours[i], 5), random_data());
    drain("stale path: reads after the error");
    expect_status_of(sector_address(region, 5), ST_REFUSED, "S3 read of the spilled region");
    foreach (neighbours[i]) expect_status_of(sector_address(neighbours[i], 5), ST_REFUSED, "S3 read of a neighbour");
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    u_table.replay_on = 1'b0;
    u_table.replay_trigger = -1;
    report_case('{"S3"}, "stale_path", start);
endtask

// tamper_shared_node: a changed leaf shared by two regions, seen by a spill and by a fill
task automatic test_shared_leaf();
    int           start;
    bit           seen;

    start = total_errors();
    for (int part = 0; part < 2; part++) begin
        int unsigned dirty;
        int unsigned cold;
        pulse_core_reset(RESET_CYCLES);
        default_arm();
        u_table.delay_min = 2;
        u_table.delay_max = 2;
        dirty = 20'h00F40 + 20'(part * 4);
        cold = dirty + 20'h1;
        u_mc.send_advance(sector_address(dirty, 0));
        drain("shared leaf: dirty region");
        u_table.tamper(path_node(dirty, 0), 2, 64'h77);
        integrity_expected = 1'b1;
        if (part == 0) begin
            // the evicting misses are filled first, then the spill walks the changed leaf
            for (int k = 0; k < 5; k++) begin
                u_mc.send_read(sector_address((flush_tag << 9) | (dirty & 20'h1FF), 0), random_data());
                flush_tag++;
            end
            drain("shared leaf: spill");
        end else begin
            u_mc.send_read(sector_address(cold, 0), random_data());
            drain("shared leaf: fill");
            expect_status_of(sector_address(cold, 0), ST_FAIL, "read of a cold region under a changed leaf");
        end
        wait_status_bit(STATUS_INTEGRITY, 40, seen);
        if (!seen) fail($sformatf("tamper_shared_node: STATUS.INTEGRITY not set (part %0d)", part));
        model_integrity = 1'b1;
        integrity_expected = 1'b0;
        u_mc.send_read(sector_address(dirty, 2), random_data());
        u_mc.send_read(sector_address(cold, 2), random_data());
        drain("shared leaf: after the error");
        expect_status_of(sector_address(dirty, 2), ST_REFUSED, "read of the dirty region after the error");
        expect_status_of(sector_address(cold, 2), ST_REFUSED, "read of the cold region after the error");
    end
    report_case('{"tamper_shared_node"}, "shared_leaf", start);
endtask

// C2: a request and a table request held valid while core_rst_n falls
task automatic test_reset_under_request();
    int  start;
    real offsets [3] = '{0.1, 0.5, 0.99};

    start = total_errors();
    foreach (offsets[k]) begin
        bit seen;
        pulse_core_reset(RESET_CYCLES);
        default_arm();
        warm('{20'h00C20});
        u_table.enabled = 1'b0;
        u_mc.send_read(sector_address(20'h0C021 + 20'(k), 0), random_data());
        for (int i = 0; i < 300; i++) u_mc.send_write(sector_address(20'h00C20, i % 128), random_data());
        seen = 1'b0;
        for (int i = 0; i < 2000 && !seen; i++) begin
            @(posedge core_clk);
            seen = (mc_tbl_req_valid === 1'b1) && (mc_req_valid === 1'b1) && (mc_req_ready === 1'b1);
        end
        if (!seen) fail("C2: no table request held with the intake taking requests");
        #(offsets[k]);
        transfer_watch = 1'b1;
        last_transfer_edge = 0;
        core_rst_n = 1'b0;
        core_cycles(RESET_CYCLES);
        #0.1 core_rst_n = 1'b1;
        transfer_watch = 1'b0;
        $display("C2: pin fell %0.2f ns after an edge, last request taken on edge %0d", offsets[k], last_transfer_edge);
        u_table.enabled = 1'b1;
        u_mc.drop_queue();
        drain("C2 after reset");
    end
    default_arm();
    u_mc.send_write(sector_address(20'h00C20, 0), random_data());
    u_mc.send_read(sector_address(20'h00C20, 0), random_data());
    drain("C2 after re-arming");
    report_case('{"C2"}, "reset_under_request", start);
endtask

// S6: register resets that fall just before and just after a reg_clk_out edge
task automatic test_reg_reset_edges();
    real offsets [3] = '{-0.01, 0.01, -0.2};

    foreach (offsets[k]) begin
        longint accepted;
        for (int i = 0; i < 200; i++) begin
            if (i % 4 == 0) u_mc.send_read(sector_address(20'h41000 + 20'(i), 0), random_data());
            else u_mc.send_write(sector_address(20'h00011, i % 128), random_data());
        end
        accepted = u_mc.accepted;
        while (u_mc.accepted <= accepted + 60) @(posedge core_clk);
        @(posedge reg_clk_out);
        #(2.0 * period_ns + offsets[k]);
        pulse_reg_reset(RESET_CYCLES);
        for (int i = 0; i < 20000 && u_mc.outstanding.size() != 0; i++) @(posedge core_clk);
        if (u_mc.outstanding.size() != 0)
            fail($sformatf("accepted work lost after a register reset %0.2f ns from an edge", offsets[k]));
        reg_write(REG_CTRL, 32'h1, OKAY);
        drain("register reset near an edge");
    end
endtask

// Sectors parked on a fill in every slice resume together while hits keep coming
task automatic test_park_resume();
    int unsigned hot;
    hot = 20'h0F0F0;
    warm('{hot});
    for (int round = 0; round < 24; round++) begin
        int unsigned cold;
        cold = 20'h0E800 + 20'(round);
        u_table.delay_min = 2 + round % 5;
        u_table.delay_max = 2 + round % 5;
        for (int i = 0; i < 24; i++) begin
            if (i % 2 == 0) u_mc.send_write(sector_address(cold, i), random_data());
            else u_mc.send_read(sector_address(cold, i), random_data());
        end
        for (int i = 0; i < 160 + 8 * (round % 6); i++) begin
            if (i % 3 == 0) u_mc.send_read(sector_address(hot, i % 128), random_data());
            else u_mc.send_write(sector_address(hot, i % 128), random_data());
        end
        drain("parked sectors resuming under hits");
    end
endtask

// Hits that queue for the ring behind sectors resuming from a fill
task automatic test_ready_turns();
    int unsigned hot [$];
    int          round;

    for (int k = 0; k < 8; k++) hot.push_back(20'h0C0C0 + 20'(k));
    warm(hot);
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;

    // Five to eight sectors of each slice park on one slow fill while hits
    // arrive on every cycle. When the fill returns, every slice has more ready
    // rows than ring positions, and the hit stream keeps it that way. The
    // parked count and the table delay move the phase of the ring's free
    // positions against the deals.
    round = 0;
    for (int parked = 20; parked <= 32; parked += 4) begin
        for (int delay = 20; delay <= 30; delay += 10) begin
            logic [39:0] stream [$];
            longint      longest;
            longint      cycles;
            u_table.delay_min = delay;
            u_table.delay_max = delay;
            for (int i = 0; i < parked; i++) u_mc.send_write(sector_address(20'h0C800 + 20'(round), i), random_data());
            round++;
            for (int i = 0; i < 1024; i++) begin
                logic [39:0] address;
                address = sector_address(hot[i % 8], i / 8);
                stream.push_back(address);
                if (i % 2 == 0) u_mc.send_write(address, random_data());
                else u_mc.send_read(address, random_data());
            end
            drain("hits queued behind resumed sectors");

            longest = 0;
            foreach (stream[i]) begin
                if (!u_mc.done_cycle_of.exists(stream[i]) || u_mc.done_cycle_of[stream[i]] < u_mc.accept_cycle_of[stream[i]]) begin
                    fail($sformatf("hit 0x%010h queued behind resumed sectors got no response", stream[i]));
                    continue;
                end
                cycles = u_mc.done_cycle_of[stream[i]] - u_mc.accept_cycle_of[stream[i]];
                if (cycles > longest) longest = cycles;
            end
            $display("hits behind %0d resumed sectors at table delay %0d: longest %0d cycles", parked, delay, longest);
            if (longest > READY_WAIT_LIMIT)
                fail($sformatf("a hit behind %0d resumed sectors took %0d cycles, limit %0d", parked, longest, READY_WAIT_LIMIT));
        end
    end
    u_table.delay_min = 2;
    u_table.delay_max = 2;
endtask

// A miss of an idle set is not held back by a waiting miss in miss-table entries 0 to 3
task automatic test_waiting_low_entry();
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;
    for (int position = 0; position < 4; position++) begin
        int unsigned base;
        logic [39:0] first [4];
        logic [39:0] waiting;
        logic [39:0] elsewhere;
        longint      wait_cycles;
        base = 20'h1D0D0 + 20'(position * 8);

        // Misses of other sets take entries 0 to 3 and the four misses of the
        // set take entries 4 to 7. The slow table keeps the set pending after
        // the first four have been answered and their entries freed.
        u_table.delay_min = 20;
        u_table.delay_max = 20;
        for (int k = 0; k < 4; k++) begin
            first[k] = sector_address(base + 20'h80 + 20'(k), 0);
            u_mc.send_read(first[k], random_data());
        end
        for (int w = 0; w < 4; w++) u_mc.send_read(sector_address(base + 20'(w * 512), 0), random_data());
        for (int i = 0; i < 4000 && !u_mc.done_cycle_of.exists(first[3]); i++) @(posedge core_clk);
        if (!u_mc.done_cycle_of.exists(first[3]))
            fail($sformatf("entries 0 to 3 not free after 4000 cycles before placing the waiting miss in entry %0d", position));

        // fresh misses refill the entries below the waiting one
        for (int k = 0; k < position; k++) u_mc.send_read(sector_address(base + 20'h90 + 20'(k), 0), random_data());
        waiting = sector_address(base + 20'(4 * 512), 0);
        u_mc.send_read(waiting, random_data());
        elsewhere = sector_address(base + 20'h100, 0);
        u_mc.send_read(elsewhere, random_data());
        drain("waiting miss in a low entry");
        expect_status_of(waiting, ST_OK, "waiting miss in a low entry");
        expect_status_of(elsewhere, ST_OK, "miss of an idle set behind a waiting miss");
        if (u_mc.done_cycle_of.exists(elsewhere)) begin
            wait_cycles = u_mc.done_cycle_of[elsewhere] - u_mc.accept_cycle_of[elsewhere];
            $display("miss of an idle set behind a waiting miss in entry %0d done in %0d cycles", position, wait_cycles);
            if (wait_cycles > 8000)
                fail($sformatf("miss of an idle set took %0d cycles behind a waiting miss in entry %0d", wait_cycles, position));
        end
    end
endtask

// Deals back to back into one slice while its ring absorbs
task automatic test_slice_burst();
    int unsigned hot;
    int          round;

    hot = 20'h0D0D0;
    warm('{hot});
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;
    u_table.delay_min = 4;
    u_table.delay_max = 4;

    // Sectors are dealt round-robin while every slice has credit. In each
    // group of four the first sector goes to one slice and the other three
    // park on a second cold region whose fill runs last, so three slices are
    // out of credit. The first slice holds six sectors parked on the first
    // fill, which enter its ring on successive cycles, and a burst of hits
    // sent at a swept delay after that fill's top-node read is dealt to it
    // while those six read their data. The last deal of a round goes to that
    // slice, so the next round starts one slice further on.
    round = 0;
    for (int delay = 0; delay < 48; delay += 2) begin
        for (int slice = 0; slice < 4; slice++) begin
            int unsigned first;
            int unsigned second;
            int          tops;
            first = 20'h0D200 + 20'(round);
            second = 20'h0D300 + 20'(round);
            round++;
            tops = u_table.top_responses;
            for (int group = 0; group < 12; group++) begin
                if (group < 6) u_mc.send_write(sector_address(first, group), random_data());
                else u_mc.send_read(sector_address(hot, group), random_data());
                for (int k = 1; k < 4; k++) u_mc.send_write(sector_address(second, group * 4 + k), random_data());
            end
            wait_top_response(tops, 2000);
            core_cycles(delay);
            for (int i = 0; i < 8; i++) begin
                if (i % 2 == 0) u_mc.send_write(sector_address(hot, 16 + i), random_data());
                else u_mc.send_read(sector_address(hot, 16 + i), random_data());
            end
            drain("deals into one slice");
        end
    end
    u_table.delay_min = 2;
    u_table.delay_max = 2;
endtask

// An advance is answered by the version partition, never ahead of it
task automatic test_advance_answer(input int unsigned regions [$]);
    int     start;
    longint shortest;
    longint longest;

    start = total_errors();
    shortest = 1000;
    longest = 0;
    for (int i = 0; i < 8; i++) begin
        logic [39:0] address;
        longint      cycles;
        if (i % 2 == 0) address = sector_address(regions[(i / 2) % regions.size()], 96 + i);
        else address = sector_address(20'h6A000 + 20'(i * 1031), 96 + i);
        core_cycles(8 + i);
        u_mc.send_advance(address);
        drain("advance answer");
        expect_status_of(address, ST_OK, "advance after an idle gap");
        cycles = u_mc.done_cycle_of[address] - u_mc.accept_cycle_of[address];
        if (cycles < shortest) shortest = cycles;
        if (cycles > longest) longest = cycles;
        if (cycles < ADVANCE_LATENCY_MIN)
            fail($sformatf("advance of 0x%010h answered after %0d cycles, before the version partition could take it",
                           address, cycles));
    end
    $display("advance answered after %0d to %0d cycles, cached and cold", shortest, longest);
    report_case('{"advance_answer"}, "advance_answer", start);
endtask

// A stream of hits at the full rate keeps every slice at its share
task automatic test_stream_latency(input int unsigned regions [$]);
    int start;

    start = total_errors();
    u_mc.max_latency = 0;
    u_mc.latency_samples = 0;
    for (int i = 0; i < 400; i++) begin
        logic [39:0] address;
        address = sector_address(regions[i % regions.size()], i % 128) | 40'(i % 32);
        u_mc.push((i % 4 == 3) ? OP_READ : OP_WRITE, address, random_data(), 64'd0, TAG_GOOD, 1'b1);
    end
    drain("hit stream");
    $display("hit stream: %0d responses, latency at most %0d cycles", u_mc.latency_samples, u_mc.max_latency);
    if (u_mc.latency_samples != 400) fail($sformatf("stream latency measured on %0d of 400 requests", u_mc.latency_samples));
    if (u_mc.max_latency > STREAM_LATENCY_LIMIT)
        fail($sformatf("hit latency %0d cycles in a full-rate stream, above the limit of %0d",
                       u_mc.max_latency, STREAM_LATENCY_LIMIT));
    report_case('{"stream_latency"}, "stream_latency", start);
endtask

// A key write that completes as a core reset starts is in flight and does not
// count toward KEY_LOADED
task automatic test_key_write_at_core_reset();
    int  start;
    real offsets [2] = '{0.2, 1.2};

    start = total_errors();
    reg_write(REG_CTRL, 32'h0, OKAY);
    foreach (offsets[k]) begin
        int ticket;
        int response_edge;
        bit held;

        // The write is performed on the next register edge, two core edges
        // after both channels are held, so the pin falls one or two core
        // edges before it.
        ticket = u_axi.post(1'b1, REG_KEY0 + 12'hC, 32'hC0DE_0000 + 32'(k), 4'hF);
        held = 1'b0;
        for (int i = 0; i < 40 && !held; i++) begin
            @(posedge reg_clk_out);
            #0.1;
            held = (axi_awready === 1'b0) && (axi_wready === 1'b0) && (axi_bvalid === 1'b0);
        end
        if (!held) fail("key write never held on both channels");
        #(offsets[k] * period_ns - 0.1);
        core_rst_n = 1'b0;

        response_edge = 0;
        for (int edge_count = 1; edge_count <= RESET_CYCLES; edge_count++) begin
            @(posedge core_clk);
            #0.1;
            if (response_edge == 0 && axi_bvalid === 1'b1) response_edge = edge_count;
        end
        core_rst_n = 1'b1;
        $display("key write answered on core edge %0d after core_rst_n fell", response_edge);
        if (response_edge != 2 - k) fail($sformatf("key write answered on core edge %0d after the pin fell, expected %0d",
                                                   response_edge, 2 - k));
        while (u_axi.finished < ticket) @(posedge core_clk);
        if (!u_axi.result_ok[ticket] || u_axi.result_resp[ticket] !== OKAY) fail("key write across a core reset failed");

        // the other three words alone must not load the key
        for (int i = 0; i < 3; i++) reg_write(REG_KEY0 + 12'(4 * i), 32'h1 + 32'(i), OKAY);
        reg_expect(REG_STATUS, 32'h0, 32'h7);
        reg_write(REG_KEY0 + 12'hC, 32'h4, OKAY);
        reg_expect(REG_STATUS, 32'h4, 32'h7);
    end
    report_case('{"key_write_at_core_reset"}, "key_write_at_core_reset", start);
endtask

// Six requests in flight under one ID, hits and misses of reads and writes
task automatic test_shared_id();
    int unsigned hot;
    int          start;

    start = total_errors();
    hot = 20'h0B0B0;
    warm('{hot});
    u_mc.duplicate_depth = 6;
    for (int round = 0; round < 2; round++) begin
        int unsigned cold;
        logic [39:0] address [6];
        logic [1:0]  status [6];
        logic [63:0] wrong_tag;

        // write miss, write hit, read hit, read hit with a wrong tag, read miss,
        // and a second write to the first cold region, which waits on its fill
        cold = 20'h0B100 + 20'(2 * round);
        address[0] = sector_address(cold, 0);
        address[1] = sector_address(hot, 32 + round);
        address[2] = sector_address(hot, 34 + round);
        address[3] = sector_address(hot, 36 + round);
        address[4] = sector_address(cold + 1, 0);
        address[5] = sector_address(cold, 1);
        foreach (status[k]) status[k] = (k == 3) ? ST_FAIL : ST_OK;
        wrong_tag = {$urandom, $urandom};

        // the second round sends them in the opposite order
        u_mc.most_shared = 0;
        u_mc.duplicate_count = 5;
        for (int n = 0; n < 6; n++) begin
            int k;
            k = (round == 0) ? n : 5 - n;
            case (k)
                2:       u_mc.send_read(address[k], random_data());
                3:       u_mc.send_read_tag(address[k], random_data(), wrong_tag);
                4:       u_mc.send_read(address[k], random_data());
                default: u_mc.send_write(address[k], random_data());
            endcase
        end
        drain("requests sharing one ID");

        if (u_mc.duplicate_count != 0) fail("requests sharing one ID were not all sent");
        if (u_mc.most_shared != 6)
            fail($sformatf("at most %0d requests shared one ID in flight, expected 6", u_mc.most_shared));
        foreach (address[k]) expect_status_of(address[k], status[k], "request sharing one ID");
    end
    u_mc.duplicate_depth = 2;
    check_counters("after requests sharing one ID");
    report_case('{"shared_id"}, "shared_id", start);
endtask

// advance_at_install: an advance of a cached region launched in the cycle
// after a fill completes, with lookups right behind it. The install must wait
// until the advance's write has left the buffer, or the new version is lost.
// The advance launch slots come every third cycle, so the fill's read is also
// shifted by up to two cycles against them.
task automatic test_advance_at_install();
    int          start;
    int unsigned hot;
    int unsigned neighbour;
    int unsigned fill;

    start = total_errors();
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;
    u_table.delay_min = 2;
    u_table.delay_max = 2;
    hot = 20'h2A1F0;
    neighbour = 20'h2A1E0;
    fill = 20'h2B1A0;
    warm('{hot, neighbour});
    for (int offset = 14; offset < 28; offset++) begin
        for (int phase = 0; phase < 3; phase++) begin
            int tops;
            core_cycles(phase);
            tops = u_table.top_responses;
            u_mc.send_read(sector_address(fill, 0), random_data());
            wait_top_response(tops, 2000);
            core_cycles(offset);
            u_mc.send_advance(sector_address(hot, 0));
            for (int i = 0; i < 4; i++) u_mc.send_read(sector_address(neighbour, i), random_data());
            u_mc.send_write(sector_address(hot, 1), random_data());
            drain("advance at an install");
            fill++;
        end
    end
    u_mc.send_read(sector_address(hot, 2), random_data());
    drain("advance at an install, read-back");
    expect_status_of(sector_address(hot, 2), ST_OK, "read after advances at installs");
    report_case('{"advance_at_install"}, "advance_at_install", start);
endtask

// retry_ticket: a retried miss passes stage 2 with ticket 0 and must send no
// lookup answer. One set keeps four misses pending and one waiting, so every
// install lets the waiting miss retry while a stream of writes runs. Each
// round launches an odd number of lookups, so over 64 rounds the write
// launched in the retry's slot takes every ticket once.
task automatic test_retry_ticket();
    int          start;
    int unsigned hot;
    int unsigned base;

    start = total_errors();
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;
    u_table.delay_min = 1;
    u_table.delay_max = 1;
    hot = 20'h2C0F0;
    base = 20'h2C100;
    u_mc.send_advance(sector_address(hot, 0));
    warm('{hot});
    for (int w = 0; w < 5; w++) u_mc.send_read(sector_address(base + 20'(w * 512), 0), random_data());
    for (int round = 0; round < 64; round++) begin
        int tops;
        tops = u_table.top_responses;
        wait_top_response(tops, 2000);
        for (int i = 0; i < 40; i++) u_mc.send_write(sector_address(hot, i), random_data());
        u_mc.send_read(sector_address(base + 20'((5 + round) * 512), 0), random_data());
    end
    drain("retry_ticket");
    for (int w = 0; w < 69; w++)
        expect_status_of(sector_address(base + 20'(w * 512), 0), ST_OK, "retry_ticket miss");
    report_case('{"retry_ticket"}, "retry_ticket", start);
endtask

// waiting_order: while a miss waits for a way, a newer miss of its set is
// launched after each of the first three installs, before the waiting miss
// retries. The waiting miss must still be answered before all of them.
// Misses of other sets are placed first so that the waiting miss lands in
// miss-table entry 3 with exactly five entries in use, because a fuller table
// holds the newer miss back until after the retry.
task automatic test_waiting_order();
    int start;

    start = total_errors();
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;
    u_table.delay_min = 2;
    u_table.delay_max = 2;
    for (int offset = 18; offset <= 23; offset++) begin
        int unsigned base;
        int          tops;
        logic [39:0] other [4];
        logic [39:0] waiting;
        logic [39:0] newer [3];
        base = 20'h2E180 + 20'(offset);

        // three misses of other sets in entries 0 to 2 and one in entry 3
        for (int k = 0; k < 4; k++) begin
            other[k] = sector_address(20'h2F000 + 20'(offset * 4 + k), 0);
            u_mc.send_read(other[k], random_data());
        end
        wait_response(other[2], 4000);

        // four misses of the set in entries 0 to 2 and 4, then the waiting miss in entry 3
        for (int w = 0; w < 4; w++) u_mc.send_read(sector_address(base + 20'(w * 512), 0), random_data());
        wait_response(other[3], 4000);
        tops = u_table.top_responses;
        waiting = sector_address(base + 20'(4 * 512), 0);
        u_mc.send_read(waiting, random_data());

        for (int k = 0; k < 3; k++) begin
            wait_top_response(tops + k, 4000);
            core_cycles(offset);
            newer[k] = sector_address(base + 20'((5 + k) * 512), 0);
            u_mc.send_read(newer[k], random_data());
        end
        drain("waiting_order");
        expect_status_of(waiting, ST_OK, "waiting_order waiting miss");
        foreach (newer[k]) begin
            expect_status_of(newer[k], ST_OK, "waiting_order newer miss");
            if (u_mc.done_cycle_of.exists(waiting) && u_mc.done_cycle_of.exists(newer[k]) &&
                u_mc.done_cycle_of[waiting] > u_mc.done_cycle_of[newer[k]])
                fail($sformatf("waiting_order: newer miss %0d answered before the waiting miss (offset %0d)", k, offset));
        end
    end
    report_case('{"waiting_order"}, "waiting_order", start);
endtask

task automatic wait_response(input logic [39:0] address, input int limit);
    for (int i = 0; i < limit && !u_mc.done_cycle_of.exists(address); i++) @(posedge core_clk);
    if (!u_mc.done_cycle_of.exists(address)) fail($sformatf("no response for 0x%010h after %0d cycles", address, limit));
endtask

// busy_after_spill: STATUS.BUSY stays set while a dirty region evicted by an
// answered read is written back, and once it reads 0 the table port is idle
task automatic test_busy_after_spill();
    int          start;
    int unsigned dirty [$];
    logic [39:0] last;
    logic [31:0] status;
    int          spills_before;
    int          spills_after;
    int          reads;
    int          writes;
    longint      answered;
    bit          idle;

    start = total_errors();
    u_table.stall_percent = 0;
    u_mc.rsp_stall_percent = 0;
    u_table.delay_min = 2;
    u_table.delay_max = 2;
    for (int w = 0; w < 4; w++) dirty.push_back(20'h300A5 + 20'(w * 512));
    foreach (dirty[i]) u_mc.send_advance(sector_address(dirty[i], 0));
    foreach (dirty[i]) u_mc.send_read(sector_address(dirty[i], 1), random_data());
    drain("dirty set for busy_after_spill");
    read_counter(REG_CNT_SPILLS, spills_before);

    u_table.delay_min = 12;
    u_table.delay_max = 12;
    last = sector_address(20'h300A5 + 20'(4 * 512), 0);
    u_mc.send_read(last, random_data());
    drain("busy_after_spill miss");
    answered = u_mc.cycle;
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1) fail("busy_after_spill: STATUS.BUSY clear while an evicted region is written back");
    for (int i = 0; i < 100 && status[STATUS_BUSY] === 1'b1; i++) read_status(status);
    if (status[STATUS_BUSY] !== 1'b0) fail("busy_after_spill: STATUS.BUSY still set after 100 reads");
    $display("busy_after_spill: STATUS.BUSY read 0 after %0d cycles, %0d table writes",
             u_mc.cycle - answered, u_table.writes);

    reads = u_table.reads;
    writes = u_table.writes;
    idle = !u_table.busy && mc_tbl_req_valid !== 1'b1;
    core_cycles(100);
    if (!idle || reads != u_table.reads || writes != u_table.writes || mc_tbl_req_valid !== 1'b0)
        fail("busy_after_spill: table port active after STATUS.BUSY read 0");
    read_counter(REG_CNT_SPILLS, spills_after);
    if (spills_after != spills_before + 1)
        fail($sformatf("busy_after_spill: %0d spills, expected one", spills_after - spills_before));
    report_case('{"busy_after_spill"}, "busy_after_spill", start);
endtask

// Table responses with nothing outstanding are ignored: stray pulses from the
// table between the walker's requests and while a request waits for ready,
// through fills, spills and refills of dirty regions
task automatic test_stray_response();
    int           start;
    int unsigned  regions [$];

    start = total_errors();
    u_table.delay_min = 2;
    u_table.delay_max = 6;
    u_table.stall_percent = 30;
    u_table.stray_percent = 20;
    u_table.strays = 0;
    for (int k = 0; k < 4; k++) regions.push_back(20'h0C0D0 + 20'(k * 3));
    foreach (regions[i]) u_mc.send_advance(sector_address(regions[i], 0));
    foreach (regions[i]) u_mc.send_write(sector_address(regions[i], 1), random_data());
    drain("stray responses: advances");
    evict_and_check(regions, "stray responses");
    u_table.stray_percent = 0;
    u_table.stall_percent = 0;
    reg_expect(REG_STATUS, 32'h0, 32'h2);
    if (u_table.strays < 200) fail($sformatf("stray responses: only %0d sent", u_table.strays));
    $display("stray responses: %0d sent", u_table.strays);
    report_case('{"table_port"}, "stray_response", start);
endtask
