// AXI4-Lite master on the forwarded register clock
`timescale 1ns/1ps

module mie_axi_master (
    input  logic        clk,
    input  logic        abort,
    output logic        awvalid,
    input  logic        awready,
    output logic [11:0] awaddr,
    output logic        wvalid,
    input  logic        wready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    input  logic        bvalid,
    output logic        bready,
    input  logic [1:0]  bresp,
    output logic        arvalid,
    input  logic        arready,
    output logic [11:0] araddr,
    input  logic        rvalid,
    output logic        rready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp
);

    int errors;
    int stray_responses;
    int timeout_cycles = 200;
    bit random_timing = 1'b0;
    bit write_busy;
    bit read_busy;

    // Inputs as sampled at the last edge; outputs change one skew later
    localparam realtime SKEW = 0.1ns;
    logic       awready_s;
    logic       wready_s;
    logic       bvalid_s;
    logic [1:0] bresp_s;
    logic       arready_s;
    logic       rvalid_s;
    logic [31:0] rdata_s;
    logic [1:0] rresp_s;

    initial begin
        awvalid = 1'b0;
        awaddr  = '0;
        wvalid  = 1'b0;
        wdata   = '0;
        wstrb   = 4'hF;
        bready  = 1'b0;
        arvalid = 1'b0;
        araddr  = '0;
        rready  = 1'b0;
        errors  = 0;
        stray_responses = 0;
        write_busy = 1'b0;
        read_busy = 1'b0;
    end

    // Commands are served one at a time by one process, so that each caller
    // only waits for its ticket; this keeps the compiled testbench small.
    typedef struct {
        bit          is_write;
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
    } command_t;

    command_t    commands [$];
    int          posted = 0;
    int          finished = 0;
    logic [31:0] result_data [int];
    logic [1:0]  result_resp [int];
    bit          result_ok [int];

    function automatic int post(bit is_write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        command_t c;
        c.is_write = is_write;
        c.address = address;
        c.data = data;
        c.strobe = strobe;
        commands.push_back(c);
        posted++;
        return posted;
    endfunction

    initial begin
        command_t    c;
        logic [31:0] data;
        logic [1:0]  resp;
        bit          ok;
        forever begin
            while (commands.size() == 0) @(posedge clk);
            c = commands.pop_front();
            if (c.is_write) begin
                write_strobe(c.address, c.data, c.strobe, resp, ok);
                data = '0;
            end else begin
                read(c.address, data, resp, ok);
            end
            result_data[finished + 1] = data;
            result_resp[finished + 1] = resp;
            result_ok[finished + 1] = ok;
            finished++;
        end
    end

    // Drop every valid while a reset pin is low, as a master in the same reset would.
    always @(posedge abort) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b0;
        rready  = 1'b0;
    end

    // Responses with no request of ours
    always @(posedge clk) begin
        if (!abort && bvalid === 1'b1 && bready && !write_busy) stray_responses++;
        if (!abort && rvalid === 1'b1 && rready && !read_busy) stray_responses++;
    end

    // Wait for the next register clock edge, or give up when a reset pin falls.
    task automatic next_edge(output bit aborted);
        if (abort) begin
            aborted = 1'b1;
            return;
        end
        @(posedge clk or posedge abort);
        aborted = abort;
        awready_s = awready;
        wready_s  = wready;
        bvalid_s  = bvalid;
        bresp_s   = bresp;
        arready_s = arready;
        rvalid_s  = rvalid;
        rdata_s   = rdata;
        rresp_s   = rresp;
        #SKEW;
        aborted = aborted || abort;
    endtask

    task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] resp, output bit ok);
        bit aw_done;
        bit w_done;
        bit aborted;
        int waited;
        int aw_wait;
        int w_wait;
        ok = 1'b0;
        resp = 2'bxx;
        write_busy = 1'b1;
        next_edge(aborted);
        if (aborted) begin
            write_busy = 1'b0;
            return;
        end

        // address and data may start in either order
        aw_wait = random_timing ? $urandom_range(3) : 0;
        w_wait  = random_timing ? $urandom_range(3) : 0;
        awaddr  = address;
        wdata   = data;
        wstrb   = strobe;
        awvalid = (aw_wait == 0);
        wvalid  = (w_wait == 0);
        aw_done = 1'b0;
        w_done  = 1'b0;
        waited  = 0;
        while (!(aw_done && w_done)) begin
            next_edge(aborted);
            if (aborted) begin
                write_busy = 1'b0;
                return;
            end
            if (awvalid && awready_s === 1'b1) begin
                aw_done = 1'b1;
                awvalid = 1'b0;
            end else if (!aw_done && !awvalid) begin
                aw_wait--;
                awvalid = (aw_wait <= 0);
            end
            if (wvalid && wready_s === 1'b1) begin
                w_done = 1'b1;
                wvalid = 1'b0;
            end else if (!w_done && !wvalid) begin
                w_wait--;
                wvalid = (w_wait <= 0);
            end
            if (++waited > timeout_cycles) begin
                $display("ERROR: AXI write to 0x%03h not accepted in %0d cycles", address, timeout_cycles);
                errors++;
                awvalid = 1'b0;
                wvalid  = 1'b0;
                write_busy = 1'b0;
                return;
            end
        end

        if (random_timing) begin
            repeat ($urandom_range(3)) begin
                next_edge(aborted);
                if (aborted) begin
                    write_busy = 1'b0;
                    return;
                end
            end
        end
        bready = 1'b1;
        waited = 0;
        do begin
            next_edge(aborted);
            if (aborted) begin
                write_busy = 1'b0;
                return;
            end
            if (++waited > timeout_cycles) begin
                $display("ERROR: AXI write to 0x%03h got no response", address);
                errors++;
                bready = 1'b0;
                write_busy = 1'b0;
                return;
            end
        end while (bvalid_s !== 1'b1);
        resp = bresp_s;
        bready = 1'b0;
        ok = 1'b1;
        write_busy = 1'b0;
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                        output bit ok);
        bit aborted;
        int waited;
        ok = 1'b0;
        data = 'x;
        resp = 2'bxx;
        read_busy = 1'b1;
        next_edge(aborted);
        if (aborted) begin
            read_busy = 1'b0;
            return;
        end

        arvalid = 1'b1;
        araddr  = address;
        waited  = 0;
        do begin
            next_edge(aborted);
            if (aborted) begin
                read_busy = 1'b0;
                return;
            end
            if (++waited > timeout_cycles) begin
                $display("ERROR: AXI read of 0x%03h not accepted", address);
                errors++;
                arvalid = 1'b0;
                read_busy = 1'b0;
                return;
            end
        end while (arready_s !== 1'b1);
        arvalid = 1'b0;

        if (random_timing) begin
            repeat ($urandom_range(3)) begin
                next_edge(aborted);
                if (aborted) begin
                    read_busy = 1'b0;
                    return;
                end
            end
        end
        rready = 1'b1;
        waited = 0;
        do begin
            next_edge(aborted);
            if (aborted) begin
                read_busy = 1'b0;
                return;
            end
            if (++waited > timeout_cycles) begin
                $display("ERROR: AXI read of 0x%03h got no data", address);
                errors++;
                rready = 1'b0;
                read_busy = 1'b0;
                return;
            end
        end while (rvalid_s !== 1'b1);
        data = rdata_s;
        resp = rresp_s;
        rready = 1'b0;
        ok = 1'b1;
        read_busy = 1'b0;
    endtask

endmodule
