// Project cases beside the testbench's own, included into a copy of mie_tb by
// tb/own/mie_tb.patch (make bench-own); the testbench files stay as they are.

// busy_after_error: after an integrity error the walker stops and every miss
// waiting for a fill is answered FAIL (interface, Table layout), so once all
// requests are answered no table work is left and STATUS.BUSY reads 0
// (interface, Registers: BUSY is set for requests in flight or table work
// left). Misses of four sets wait behind a fill whose path was changed, so
// several miss-table entries, not only the lowest, hold a miss when the error
// is set.
task automatic test_busy_after_error();
    logic [127:0] key;
    int unsigned  region;
    int unsigned  waiting [$];
    logic [31:0]  status;
    int           reads;
    int           table_reads;
    int           table_writes;
    bit           seen;
    int           start;

    start = total_errors();
    key = random_key();
    arm(key, {8'h00, 32'h1000_0000});
    warm('{20'h00AAA});

    u_table.delay_min = 20;
    u_table.delay_max = 20;
    region = 20'h0C0DE;
    for (int k = 1; k <= 4; k++) waiting.push_back(20'h1A000 + 20'(k * 7));
    u_table.tamper(path_node(region, 0), int'((region + 1) % 4), 64'd5);
    integrity_expected = 1'b1;
    u_mc.send_read(sector_address(region, 1), random_data());
    foreach (waiting[i]) u_mc.send_read(sector_address(waiting[i], 2), random_data());
    drain("busy_after_error: misses behind a changed fill path");
    expect_status_of(sector_address(region, 1), ST_FAIL, "busy_after_error: read on the changed fill path");
    foreach (waiting[i])
        expect_status_of(sector_address(waiting[i], 2), ST_FAIL, "busy_after_error: miss waiting at the error");

    wait_status_bit(STATUS_INTEGRITY, 10, seen);
    if (!seen) fail("busy_after_error: STATUS.INTEGRITY not set");
    model_integrity = 1'b1;
    integrity_expected = 1'b0;

    // every request is answered: BUSY must fall within 50 reads, 20 cycles apart
    read_status(status);
    for (reads = 1; reads < 50 && status[STATUS_BUSY] !== 1'b0; reads++) begin
        core_cycles(20);
        read_status(status);
    end
    if (status[STATUS_BUSY] !== 1'b0)
        fail($sformatf("busy_after_error: STATUS reads 0x%08h after %0d reads, BUSY still set with nothing in flight",
                       status, reads));
    else if (status[STATUS_INTEGRITY] !== 1'b1)
        fail($sformatf("busy_after_error: STATUS reads 0x%08h, INTEGRITY clear", status));
    else
        $display("busy_after_error: STATUS.BUSY read 0 at read %0d", reads);

    table_reads = u_table.reads;
    table_writes = u_table.writes;
    core_cycles(100);
    if (table_reads != u_table.reads || table_writes != u_table.writes || mc_tbl_req_valid !== 1'b0)
        fail("busy_after_error: table port active after the integrity error");
    check_counters("busy_after_error");

    pulse_core_reset(RESET_CYCLES);
    core_cycles(4);
    reg_expect(REG_STATUS, 32'h0, 32'hF);
    u_table.delay_min = 2;
    u_table.delay_max = 6;
    report_case('{"R7"}, "busy_after_error", start);
endtask
