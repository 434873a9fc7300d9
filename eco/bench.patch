--- a/tb/check_trace.py
+++ b/tb/check_trace.py
@@ -0,0 +1,73 @@
+"""Replay a response trace of the testbench through the reference model of the ECO revision.
+
+Run from the repository root: python3 tb/check_trace.py TRACE
+"""
+
+import argparse
+import os
+import sys
+
+sys.path.insert(0, "model")
+import mie_model as model  # noqa: E402
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("trace")
+    args = parser.parse_args()
+
+    engine = model.Engine(eco=True)
+    expected = {}
+    requests = 0
+    responses = 0
+    scrubbed = 0
+    errors = []
+
+    with open(args.trace) as handle:
+        for number, line in enumerate(handle, 1):
+            fields = line.split()
+            if not fields:
+                continue
+            if fields[0] == "key":
+                engine.write_key(int(fields[1], 16))
+                engine.arm()
+            elif fields[0] == "request":
+                sequence, op = int(fields[1]), int(fields[2])
+                address, data, tag = (int(field, 16) for field in fields[3:6])
+
+                # reads that only the ECO rule passes
+                if (op == model.OP_READ and data == 0 and tag == 0 and address >> 32 == 0
+                        and engine.version(model.region_of(address)) == 0):
+                    scrubbed += 1
+                expected[sequence] = engine.request(op, address, data, tag)
+                requests += 1
+            elif fields[0] == "response":
+                sequence, status, tag = int(fields[1]), int(fields[2]), int(fields[3], 16)
+                if sequence not in expected:
+                    errors.append("line %d: response to request %d, which is not outstanding" % (number, sequence))
+                    continue
+                want = expected.pop(sequence)
+                if (status, tag) != want:
+                    errors.append("line %d: request %d answered with status %d tag %016x, the model gives "
+                                  "status %d tag %016x" % (number, sequence, status, tag, want[0], want[1]))
+                responses += 1
+            else:
+                errors.append("line %d: unknown record %s" % (number, fields[0]))
+
+    if engine.captured_key is None:
+        errors.append("no key in the trace")
+    if requests == 0:
+        errors.append("no requests in the trace")
+    for sequence in sorted(expected):
+        errors.append("request %d has no response" % sequence)
+
+    for error in errors[:20]:
+        print("ERROR: %s" % error)
+    print("%s: %d requests, %d responses, %d scrubbed reads at version 0, %d errors against the model"
+          " of the ECO revision" % (os.path.basename(args.trace), requests, responses, scrubbed, len(errors)))
+    print("FIGURE model_checked_responses %d" % responses)
+    return 1 if errors else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/tb/mie_mc_agent.sv
+++ b/tb/mie_mc_agent.sv
@@ -38,6 +38,7 @@
         bit           may_lose;
         bit           seen;
         bit           measure;
+        longint       serial;
     } entry_t;
 
     request_t queue [$];
@@ -71,6 +72,11 @@
     longint done_cycle_of [logic [39:0]];
     logic [1:0] status_of [logic [39:0]];
 
+    // Response trace for the reference model: the key, every accepted request
+    // in order of acceptance, and every response
+    bit     tracing = 1'b0;
+    longint trace_count = 0;
+
     bit           presenting;
     request_t     current;
     int           next_id;
@@ -212,6 +218,17 @@
         queue.delete();
     endfunction
 
+    // The trace goes to the log, one TRACE line each, since the bench writes
+    // no files of its own.
+    function automatic void trace_start();
+        tracing = 1'b1;
+        $display("TRACE key %032h", captured_key);
+    endfunction
+
+    function automatic void trace_stop();
+        tracing = 1'b0;
+    endfunction
+
     // Expected result at acceptance
 
     function automatic entry_t predict(request_t r);
@@ -240,7 +257,7 @@
                 e.status = ST_OK;
                 e.tag = mac;
             end else begin
-                e.status = (mac == r.tag) ? ST_OK : ST_FAIL;
+                e.status = (mac == r.tag || scrubbed(version_of(region), r.data, r.tag)) ? ST_OK : ST_FAIL;
             end
         end
         return e;
@@ -368,6 +385,8 @@
                     end else if (verbose) begin
                         $display("[%0d] ID %0d %s 0x%010h status %0d", cycle, id, op_name(e.op), e.addr, rsp_status);
                     end
+                    if (tracing)
+                        $display("TRACE response %0d %0d %016h", e.serial, rsp_status, rsp_tag);
                     completed++;
                     done_cycle_of[e.addr] = cycle;
                     status_of[e.addr] = rsp_status;
@@ -394,6 +413,10 @@
         if (presenting && req_ready === 1'b1) begin
             entry_t e;
             e = predict(current);
+            e.serial = trace_count++;
+            if (tracing)
+                $display("TRACE request %0d %0d %010h %064h %016h", e.serial, current.op, current.addr,
+                          current.data, current.tag);
             if (outstanding.exists(int'(req_id))) begin
                 duplicate[int'(req_id)].push_back(e);
                 if (duplicate[int'(req_id)].size() + 1 > most_shared) most_shared = duplicate[int'(req_id)].size() + 1;
--- a/tb/mie_tb_pkg.sv
+++ b/tb/mie_tb_pkg.sv
@@ -144,6 +144,11 @@
     bit           tamper_active = 1'b0;
     bit           core_reset_window = 1'b1;
 
+    // ECO revision: a read of scrubbed memory passes at version 0 with data and stored tag all zero
+    function automatic bit scrubbed(logic [63:0] version, logic [255:0] data, logic [63:0] tag);
+        return version == 64'd0 && data == 256'd0 && tag == 64'd0;
+    endfunction
+
     function automatic logic [63:0] version_of(int unsigned region);
         if (region_version.exists(region)) return region_version[region];
         return 64'd0;
--- a/tb/mie_tb_tests.svh
+++ b/tb/mie_tb_tests.svh
@@ -36,6 +36,7 @@
 
     // end of the power window, the same traffic in both revisions
     $display("FIGURE workload_end_ns %0d", $time);
+    test_scrubbed_mix(regions);
 endtask
 
 // Uncontended hits, one at a time
@@ -130,6 +131,7 @@
     u_mc.push(OP_RESERVED, sector_address(20'h00010, 2), random_data(), 64'd0, TAG_GIVEN, 1'b0);
     u_mc.send_write(40'h01_0000_1000, random_data());
     drain("before arming");
+    test_scrubbed_unarmed();
 
     // register map
     reg_expect(REG_CTRL, 32'h0, '1);
@@ -263,8 +265,11 @@
     drain("after re-enable");
     reg_expect(REG_STATUS, 32'h5, 32'hF);
 
-    // a scrubbed sector at version 0 fails like any wrong tag
+    // scrubbed sectors at version 0
     test_scrubbed_read(key);
+    test_scrubbed_hit();
+    test_scrubbed_bits();
+    test_scrubbed_write(key);
     check_counters("end of basic");
 endtask
 
@@ -402,6 +407,9 @@
     report_case('{"S5"}, "fill_under_stream", start);
 
     test_ready_turns();
+    test_scrubbed_fill(key);
+    test_scrubbed_advanced(key);
+    test_scrubbed_rows();
 
     report_walker("directed");
     check_counters("end of directed");
@@ -555,6 +563,7 @@
         reg_expect(REG_STATUS, 32'h0, 32'h3);
     end
     report_case('{"R7"}, "tampered_fill", start);
+    test_scrubbed_integrity();
 endtask
 
 // R7 on the spill path: a changed level-1 node on the path of a dirty region being evicted
@@ -966,7 +975,7 @@
     check_counters("end of random");
 endtask
 
-// The MAC of a zero sector is not zero, so the read fails like any wrong tag,
+// The MAC of a zero sector is not zero, but the ECO revision passes the read,
 // on the fill of a cold region and again on a hit once the region is cached.
 task automatic test_scrubbed_read(input logic [127:0] key);
     int           start;
@@ -976,7 +985,7 @@
     int           misses_before, misses_after;
 
     start = total_errors();
-    expected = ST_FAIL;
+    expected = ST_OK;
     region = 20'h05C0B;
     if (version_of(region) != 0) fail("scrubbed_read: region already advanced");
     for (int pass = 0; pass < 2; pass++) begin
@@ -994,6 +1003,412 @@
     report_case('{"scrubbed_read"}, "scrubbed_read", start);
 endtask
 
+// Scrubbed reads on cached regions, several in flight, at any byte offset
+task automatic test_scrubbed_hit();
+    int           start;
+    int unsigned  regions [$];
+    logic [39:0]  addresses [$];
+    int           misses_before, misses_after;
+
+    start = total_errors();
+    regions = '{20'h05D10, 20'h05D11, 20'h05F12};
+    warm(regions);
+    read_counter(REG_CNT_MISSES, misses_before);
+    foreach (regions[k]) begin
+        for (int i = 1; i <= 12; i++) addresses.push_back(sector_address(regions[k], i * 10) | 40'((i * 7) % 32));
+    end
+    foreach (addresses[i]) begin
+        u_mc.send_read_tag(addresses[i], 256'd0, 64'd0);
+        u_mc.send_read(addresses[i] ^ 40'h20, random_data());
+    end
+    drain("scrubbed reads on hits");
+    read_counter(REG_CNT_MISSES, misses_after);
+    if (misses_after != misses_before)
+        fail($sformatf("scrubbed_hit: %0d misses on cached regions", misses_after - misses_before));
+    foreach (addresses[i]) expect_status_of(addresses[i], ST_OK, "scrubbed read on a hit");
+    report_case('{"scrubbed_hit"}, "scrubbed_hit", start);
+endtask
+
+// Scrubbed reads parked on fills: a cold region, one whose leaf a neighbour's
+// spill has written, and reads on both sides of an advance of a cold region
+task automatic test_scrubbed_fill(input logic [127:0] key);
+    int           start;
+    int unsigned  cold;
+    int unsigned  spilled;
+    int unsigned  neighbour;
+    int unsigned  split;
+    int           misses_before, misses_after;
+    int           fills_before, fills_after;
+
+    start = total_errors();
+    cold = 20'h06A20;
+    read_counter(REG_CNT_MISSES, misses_before);
+    read_counter(REG_CNT_FILLS, fills_before);
+    for (int i = 0; i < 8; i++) u_mc.send_read_tag(sector_address(cold, i), 256'd0, 64'd0);
+    drain("scrubbed reads on one fill");
+    read_counter(REG_CNT_MISSES, misses_after);
+    read_counter(REG_CNT_FILLS, fills_after);
+    if (misses_after == misses_before || fills_after - fills_before != 1)
+        fail($sformatf("scrubbed_fill: %0d misses and %0d fills for one cold region", misses_after - misses_before,
+                       fills_after - fills_before));
+    for (int i = 0; i < 8; i++) expect_status_of(sector_address(cold, i), ST_OK, "scrubbed read on a fill");
+
+    // the leaf holds the neighbour's version 1 and this region's zero
+    spilled = 20'h06B44;
+    neighbour = spilled ^ 20'h1;
+    u_mc.send_advance(sector_address(spilled, 0));
+    drain("scrubbed_fill: neighbour advance");
+    evict_and_check('{spilled}, "scrubbed_fill: neighbour spill");
+    if (u_table.peek(path_node(spilled, 0)) == 256'd0) fail("scrubbed_fill: neighbour's leaf not written");
+    u_mc.send_read_tag(sector_address(neighbour, 3), 256'd0, 64'd0);
+    drain("scrubbed read under a written leaf");
+    expect_status_of(sector_address(neighbour, 3), ST_OK, "scrubbed read filled through a written leaf");
+
+    // reads accepted before the advance use version 0, those after it version 1
+    split = 20'h06C55;
+    u_table.delay_min = 30;
+    u_table.delay_max = 30;
+    u_mc.send_read_tag(sector_address(split, 1), 256'd0, 64'd0);
+    u_mc.send_read_tag(sector_address(split, 2), 256'd0, 64'd0);
+    u_mc.send_advance(sector_address(split, 0));
+    u_mc.send_read_tag(sector_address(split, 3), 256'd0, 64'd0);
+    u_mc.send_read_tag(sector_address(split, 4), 256'd0, sector_mac(key, sector_address(split, 4), 64'd1, 256'd0));
+    drain("scrubbed reads around an advance of a cold region");
+    u_table.delay_min = 2;
+    u_table.delay_max = 6;
+    expect_status_of(sector_address(split, 1), ST_OK, "scrubbed read before an advance of a cold region");
+    expect_status_of(sector_address(split, 2), ST_OK, "scrubbed read before an advance of a cold region");
+    expect_status_of(sector_address(split, 3), ST_FAIL, "scrubbed read after an advance of a cold region");
+    expect_status_of(sector_address(split, 4), ST_OK, "zero sector with its version-1 MAC");
+    report_case('{"scrubbed_fill"}, "scrubbed_fill", start);
+endtask
+
+// One bit of data or stored tag set fails, on a hit and on a fill
+task automatic test_scrubbed_bits();
+    int           start;
+    int unsigned  hot;
+    int           data_bits [3] = '{0, 128, 255};
+    int           tag_bits [3] = '{0, 32, 63};
+
+    hot = 20'h05E20;
+    warm('{hot});
+
+    start = total_errors();
+    foreach (data_bits[k]) begin
+        logic [39:0] on_hit;
+        logic [39:0] on_fill;
+        on_hit = sector_address(hot, 20 + k);
+        on_fill = sector_address(20'h07100 + 20'(k), 1);
+        u_mc.send_read_tag(on_hit, 256'd1 << data_bits[k], 64'd0);
+        u_mc.send_read_tag(on_fill, 256'd1 << data_bits[k], 64'd0);
+        drain("scrubbed read with one data bit");
+        expect_status_of(on_hit, ST_FAIL, $sformatf("data bit %0d on a hit", data_bits[k]));
+        expect_status_of(on_fill, ST_FAIL, $sformatf("data bit %0d on a fill", data_bits[k]));
+    end
+    report_case('{"scrubbed_data_bit"}, "scrubbed_bits", start);
+
+    start = total_errors();
+    foreach (tag_bits[k]) begin
+        logic [39:0] on_hit;
+        logic [39:0] on_fill;
+        on_hit = sector_address(hot, 40 + k);
+        on_fill = sector_address(20'h07200 + 20'(k), 1);
+        u_mc.send_read_tag(on_hit, 256'd0, 64'd1 << tag_bits[k]);
+        u_mc.send_read_tag(on_fill, 256'd0, 64'd1 << tag_bits[k]);
+        drain("scrubbed read with one tag bit");
+        expect_status_of(on_hit, ST_FAIL, $sformatf("tag bit %0d on a hit", tag_bits[k]));
+        expect_status_of(on_fill, ST_FAIL, $sformatf("tag bit %0d on a fill", tag_bits[k]));
+    end
+    report_case('{"scrubbed_tag_bit"}, "scrubbed_bits", start);
+endtask
+
+// At version 1 a zero sector passes only with its MAC: cached, and on the
+// fill that brings the version back from the table after a spill
+task automatic test_scrubbed_advanced(input logic [127:0] key);
+    int           start;
+    int unsigned  region;
+    logic [39:0]  address;
+    logic [39:0]  mac_address;
+    int           fills_before, fills_after;
+
+    start = total_errors();
+    region = 20'h05F30;
+    warm('{region});
+    u_mc.send_advance(sector_address(region, 0));
+    u_mc.send_read_tag(sector_address(region, 5), 256'd0, 64'd0);
+    u_mc.send_read_tag(sector_address(region, 6), 256'd0, sector_mac(key, sector_address(region, 6), 64'd1, 256'd0));
+    drain("scrubbed read after an advance");
+    expect_status_of(sector_address(region, 5), ST_FAIL, "scrubbed read at version 1");
+    expect_status_of(sector_address(region, 6), ST_OK, "zero sector with its version-1 MAC");
+
+    // five clean misses to the set push the dirty region out
+    for (int k = 0; k < 5; k++) begin
+        u_mc.send_read(sector_address((flush_tag << 9) | (region & 20'h1FF), 0), random_data());
+        flush_tag++;
+    end
+    drain("scrubbed_advanced: evictions");
+    address = sector_address(region, 7);
+    mac_address = sector_address(region, 8);
+    read_counter(REG_CNT_FILLS, fills_before);
+    u_mc.send_read_tag(address, 256'd0, 64'd0);
+    u_mc.send_read_tag(mac_address, 256'd0, sector_mac(key, mac_address, 64'd1, 256'd0));
+    drain("scrubbed read refilled at version 1");
+    read_counter(REG_CNT_FILLS, fills_after);
+    if (fills_after - fills_before != 1)
+        fail($sformatf("scrubbed_advanced: %0d fills for the refill, expected 1", fills_after - fills_before));
+    expect_status_of(address, ST_FAIL, "scrubbed read refilled at version 1");
+    expect_status_of(mac_address, ST_OK, "zero sector with its version-1 MAC, refilled");
+    report_case('{"scrubbed_advanced"}, "scrubbed_advanced", start);
+endtask
+
+// A write of a zero sector returns its MAC, also at version 0
+task automatic test_scrubbed_write(input logic [127:0] key);
+    int           start;
+    int unsigned  regions [2];
+    logic [39:0]  address;
+    logic [63:0]  mac;
+
+    start = total_errors();
+    regions = '{20'h05D10, 20'h07300};
+    foreach (regions[k]) begin
+        for (int version = 0; version < 2; version++) begin
+            address = sector_address(regions[k], 90 + version);
+            mac = sector_mac(key, address, 64'(version), 256'd0);
+            if (mac == 64'd0) fail("scrubbed_write: zero MAC for a zero sector");
+            if (version_of(regions[k]) != 64'(version)) fail("scrubbed_write: region at an unexpected version");
+            u_mc.send_write(address, 256'd0);
+            drain("zero write");
+            if (u_mc.last_tag !== mac)
+                fail($sformatf("scrubbed_write: tag %016h for a zero sector at version %0d, MAC %016h",
+                               u_mc.last_tag, version, mac));
+            u_mc.send_read_tag(address | 40'h1, 256'd0, mac);
+            drain("zero write read back with its tag");
+            expect_status_of(address | 40'h1, ST_FAIL, "zero sector with the MAC of another address");
+            u_mc.send_read_tag(address, 256'd0, mac);
+            u_mc.send_advance(address);
+            drain("zero write read back");
+            expect_status_of(address, ST_OK, "zero sector read back with its MAC");
+        end
+    end
+    report_case('{"scrubbed_write"}, "scrubbed_write", start);
+endtask
+
+// A scrubbed read that passes on a cached region is refused once a tampered
+// fill has set the integrity error, and after the core reset that clears the
+// error until the engine is armed again
+task automatic test_scrubbed_integrity();
+    int           start;
+    int unsigned  region;
+    int unsigned  cached;
+    bit           seen;
+
+    start = total_errors();
+    arm(random_key(), {8'h00, 32'h1000_0000});
+    region = 20'h07400;
+    cached = 20'h05D11;
+    warm('{cached});
+    u_mc.send_read_tag(sector_address(cached, 99), 256'd0, 64'd0);
+    drain("scrubbed read before the integrity error");
+    expect_status_of(sector_address(cached, 99), ST_OK, "scrubbed read of a cached region");
+
+    // tampered fill
+    u_table.tamper(path_node(region, 0), int'((region + 1) % 4), 64'd3);
+    integrity_expected = 1'b1;
+    u_mc.send_read_tag(sector_address(region, 1), 256'd0, 64'd0);
+    u_mc.send_read_tag(sector_address(region, 2), 256'd0, 64'd0);
+    drain("scrubbed reads on a tampered fill");
+    expect_status_of(sector_address(region, 1), ST_FAIL, "scrubbed read on a tampered fill");
+    expect_status_of(sector_address(region, 2), ST_FAIL, "second scrubbed read on a tampered fill");
+    wait_status_bit(STATUS_INTEGRITY, 10, seen);
+    if (!seen) fail("scrubbed_integrity: STATUS.INTEGRITY not set after a tampered fill");
+    model_integrity = 1'b1;
+    integrity_expected = 1'b0;
+    u_mc.send_read_tag(sector_address(cached, 100), 256'd0, 64'd0);
+    drain("scrubbed read after an integrity error");
+    expect_status_of(sector_address(cached, 100), ST_REFUSED, "scrubbed read after an integrity error");
+    check_counters("after scrubbed integrity");
+
+    // core reset, then arming again
+    pulse_core_reset(RESET_CYCLES);
+    core_cycles(4);
+    u_mc.send_read_tag(sector_address(cached, 101), 256'd0, 64'd0);
+    drain("scrubbed read after a core reset");
+    expect_status_of(sector_address(cached, 101), ST_REFUSED, "scrubbed read after a core reset, not armed");
+    arm(random_key(), {8'h00, 32'h1000_0000});
+    u_mc.send_read_tag(sector_address(cached, 102), 256'd0, 64'd0);
+    drain("scrubbed read after arming again");
+    expect_status_of(sector_address(cached, 102), ST_OK, "scrubbed read after arming again");
+    report_case('{"scrubbed_integrity"}, "scrubbed_integrity", start);
+endtask
+
+// A scrubbed read before arming is refused
+task automatic test_scrubbed_unarmed();
+    int start;
+
+    start = total_errors();
+    u_mc.send_read_tag(sector_address(20'h05C00, 0), 256'd0, 64'd0);
+    drain("scrubbed read before arming");
+    expect_status_of(sector_address(20'h05C00, 0), ST_REFUSED, "scrubbed read before arming");
+    report_case('{"scrubbed_unarmed"}, "scrubbed_unarmed", start);
+endtask
+
+// Scrubbed reads mixed into the sustained workload at full rate, with half of
+// the regions advanced to version 1. Its rate is printed apart from the
+// workload figure. With +response_trace, every request from the advances on
+// and its response go to the trace for the reference model.
+task automatic test_scrubbed_mix(input int unsigned regions [$]);
+    longint  accepted_start;
+    longint  completed_start;
+    longint  cycle_start;
+    int      rate;
+    int      window = 10000;
+    int      scrubbed_zero;
+    int      scrubbed_one;
+    int      start;
+
+    start = total_errors();
+    if ($test$plusargs("response_trace")) u_mc.trace_start();
+    else $display("no +response_trace: the reference model replay of the scrubbed mix is left to tb/run.sh");
+    for (int i = 0; i < regions.size(); i += 2) u_mc.send_advance(sector_address(regions[i], 0));
+    drain("scrubbed mix: advances");
+
+    accepted_start = u_mc.accepted;
+    scrubbed_zero = 0;
+    scrubbed_one = 0;
+    for (int i = 0; i < 13000; i++) begin
+        int unsigned region;
+        logic [39:0] address;
+        int pick;
+        region = regions[$urandom_range(regions.size() - 1)];
+        address = sector_address(region, $urandom_range(127)) | 40'($urandom_range(31));
+        pick = $urandom_range(99);
+        if (pick < 30) begin
+            u_mc.send_write(address, random_data());
+        end else if (pick < 40) begin
+            u_mc.send_write(address, 256'd0);
+        end else if (pick < 60) begin
+            u_mc.send_read(address, random_data());
+        end else if (pick < 85) begin
+            u_mc.send_read_tag(address, 256'd0, 64'd0);
+            if (version_of(region) == 0) scrubbed_zero++;
+            else scrubbed_one++;
+        end else if (pick < 90) begin
+            u_mc.send_read(address, 256'd0);
+        end else if (pick < 95) begin
+            u_mc.send_read_tag(address, 256'd0, 64'd1 << $urandom_range(63));
+        end else begin
+            u_mc.send_read_tag(address, 256'd1 << $urandom_range(255), 64'd0);
+        end
+    end
+    $display("scrubbed reads in the mix: %0d at version 0, %0d at version 1", scrubbed_zero, scrubbed_one);
+    if (scrubbed_zero == 0 || scrubbed_one == 0) fail("scrubbed mix lacks scrubbed reads at one version");
+
+    while (u_mc.accepted < accepted_start + 1500) @(posedge core_clk);
+    @(posedge core_clk);
+    completed_start = u_mc.completed;
+    cycle_start = u_mc.cycle;
+    core_cycles(window);
+    rate = int'((u_mc.completed - completed_start) * 1000 / (u_mc.cycle - cycle_start));
+    $display("scrubbed mix rate %0d sectors per 1000 cycles", rate);
+    if (rate < 990) fail($sformatf("scrubbed mix rate %0d sectors per 1000 cycles, below 990", rate));
+
+    drain("scrubbed mix");
+    u_mc.trace_stop();
+    check_counters("after scrubbed mix");
+    report_case('{"scrubbed_workload"}, "scrubbed_mix", start);
+endtask
+
+// Scrubbed reads on every table row of every slice. From a drained engine,
+// 48 reads of one cold region are dealt while its fill is held back by a
+// slow table. No row frees before the fill, so the 48 sectors take the 48
+// rows (12 credits in each of 4 slices). Reads of a cached region at the
+// other version (zero or one) follow, so that their answers change the
+// version on the shared answer bus while the burst's rows finish.
+task automatic test_scrubbed_rows();
+    int unsigned  hot_zero;
+    int unsigned  hot_one;
+    int           delay_min;
+    int           delay_max;
+
+    hot_zero = 20'h07E70;
+    hot_one = 20'h07E71;
+    warm('{hot_zero, hot_one});
+    u_mc.send_advance(sector_address(hot_one, 0));
+    drain("scrubbed_rows: advance");
+
+    delay_min = u_table.delay_min;
+    delay_max = u_table.delay_max;
+    u_table.delay_min = 40;
+    u_table.delay_max = 40;
+
+    scrubbed_burst("scrubbed_rows_pass", 20'h07E60, 20'h07E50, 1'b0, 0, hot_one, ST_OK);
+    scrubbed_burst("scrubbed_rows_version", 20'h07E61, 20'h07E54, 1'b1, 0, hot_zero, ST_FAIL);
+    scrubbed_burst("scrubbed_rows_data_bit", 20'h07E62, 20'h07E58, 1'b0, 1, hot_one, ST_FAIL);
+    scrubbed_burst("scrubbed_rows_tag_bit", 20'h07E63, 20'h07E5C, 1'b0, 2, hot_one, ST_FAIL);
+
+    u_table.delay_min = delay_min;
+    u_table.delay_max = delay_max;
+endtask
+
+// One burst of 48 reads on a cold region. A read of a cold region in each
+// slice first parks in row 0 and resumes alone, so every slice offers its
+// resumed rows to the ring from row 1 on and row 11 joins the second group
+// of six, after the first credits return. Kind 0 reads zeros, kind 1 sets
+// one data bit and kind 2 one tag bit.
+task automatic scrubbed_burst(input string name, input int unsigned region, input int unsigned primer,
+                              input bit advance, input int kind, input int unsigned follow,
+                              input logic [1:0] expected);
+    localparam int ROWS = 48;
+    int           start;
+    longint       last_accept;
+    longint       first_done;
+    int           matched;
+    logic [39:0]  address;
+
+    start = total_errors();
+
+    // primer, so that row 0 is the last row loaded in every slice
+    for (int k = 0; k < 4; k++) u_mc.send_read(sector_address(primer, k), random_data());
+    drain({name, ": primer"});
+
+    if (advance) u_mc.send_advance(sector_address(region, 127));
+    for (int i = 0; i < ROWS; i++) begin
+        logic [255:0] data;
+        logic [63:0]  tag;
+        data = (kind == 1) ? 256'd1 << ((i * 37) % 256) : 256'd0;
+        tag = (kind == 2) ? 64'd1 << ((i * 11) % 64) : 64'd0;
+        u_mc.send_read_tag(sector_address(region, i), data, tag);
+    end
+    for (int i = 0; i < 24; i++) u_mc.send_read(sector_address(follow, 64 + i), random_data());
+    drain({name, ": burst"});
+
+    // every row held a burst sector when the fill came back
+    last_accept = 0;
+    first_done = -1;
+    matched = 0;
+    for (int i = 0; i < ROWS; i++) begin
+        address = sector_address(region, i);
+        if (!u_mc.done_cycle_of.exists(address) || u_mc.done_cycle_of[address] < u_mc.accept_cycle_of[address]) begin
+            fail($sformatf("%s: no response for 0x%010h", name, address));
+            continue;
+        end
+        if (u_mc.accept_cycle_of[address] > last_accept) last_accept = u_mc.accept_cycle_of[address];
+        if (first_done < 0 || u_mc.done_cycle_of[address] < first_done) first_done = u_mc.done_cycle_of[address];
+        if (u_mc.status_of[address] === expected) matched++;
+    end
+    $display("%s: %0d of %0d reads with status %0d, first response %0d cycles after the last acceptance",
+             name, matched, ROWS, expected, first_done - last_accept);
+    if (matched != ROWS) fail($sformatf("%s: %0d of %0d reads with status %0d", name, matched, ROWS, expected));
+
+    // A deal follows its acceptance by 3 cycles at most and a result leaves
+    // the ring 25 cycles after the fill answer, so a later first response
+    // means that the fill came after the last deal.
+    if (first_done - last_accept <= 28)
+        fail($sformatf("%s: first response %0d cycles after the last acceptance, rows may have been reused",
+                       name, first_done - last_accept));
+    report_case('{"scrubbed_rows"}, name, start);
+endtask
+
 // R9: the table covers 4 GiB, an address above it touches nothing
 task automatic test_out_of_range(input logic [127:0] key);
     int           start;
