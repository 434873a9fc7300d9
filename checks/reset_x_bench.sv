// Control outputs of mie_top from an all-X start through reset and idle cycles
`timescale 1ns/1ps

module reset_x_bench;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int REG_RESET_CYCLES = 8;
    localparam int XBAR_RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 200;
    localparam int TIMEOUT_CYCLES = 2000;

    // clocks
    logic core_clk = 1'b0;
    logic xbar_clk = 1'b0;
    always #0.5 core_clk = ~core_clk;
    initial begin
        #0.2;
        forever begin
            #0.454 xbar_clk = 1'b1;
            #0.455 xbar_clk = 1'b0;
        end
    end

    // every input other than the clocks and resets is held at 0
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic xbar_rst_n = 1'b0;
    logic         reg_clk_out;
    logic [7:0]   scan_out;
    logic         mc_req_ready, mc_rsp_valid, mc_tbl_req_valid, mc_tbl_req_write;
    logic [7:0]   mc_rsp_id;
    logic [1:0]   mc_rsp_status;
    logic [63:0]  mc_rsp_tag;
    logic [39:5]  mc_tbl_req_addr;
    logic [255:0] mc_tbl_req_data;
    logic [287:0] xb_out_data;
    logic         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
    logic [1:0]   axi_bresp, axi_rresp;
    logic [31:0]  axi_rdata;

    mie_top dut (
        .core_clk(core_clk), .reg_clk_out(reg_clk_out), .xbar_clk(xbar_clk),
        .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n), .xbar_rst_n(xbar_rst_n),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
        .mc_req_valid(1'b0), .mc_req_ready(mc_req_ready), .mc_req_op(2'd0), .mc_req_addr(40'd0),
        .mc_req_id(8'd0), .mc_req_data(256'd0), .mc_req_tag(64'd0),
        .mc_rsp_valid(mc_rsp_valid), .mc_rsp_ready(1'b0), .mc_rsp_id(mc_rsp_id),
        .mc_rsp_status(mc_rsp_status), .mc_rsp_tag(mc_rsp_tag),
        .mc_tbl_req_valid(mc_tbl_req_valid), .mc_tbl_req_ready(1'b0), .mc_tbl_req_write(mc_tbl_req_write),
        .mc_tbl_req_addr(mc_tbl_req_addr), .mc_tbl_req_data(mc_tbl_req_data),
        .mc_tbl_rsp_valid(1'b0), .mc_tbl_rsp_data(256'd0),
        .xb_in_data(288'd0), .xb_out_data(xb_out_data),
        .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(12'd0),
        .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata(32'd0), .axi_wstrb(4'd0),
        .axi_bvalid(axi_bvalid), .axi_bready(1'b0), .axi_bresp(axi_bresp),
        .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr(12'd0),
        .axi_rvalid(axi_rvalid), .axi_rready(1'b0), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp)
    );

    // control outputs, one bit each
    localparam int OUTPUTS = 9;
    localparam string NAMES [OUTPUTS] = '{"reg_clk_out", "mc_req_ready", "mc_rsp_valid", "mc_tbl_req_valid",
                                          "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};
    wire [OUTPUTS-1:0] controls = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
                                   mc_tbl_req_valid, mc_rsp_valid, mc_req_ready, reg_clk_out};

    // resets: core and crossbar from the start, the register reset until
    // reg_clk_out has run for its count after the core reset
    bit core_done, reg_done, xbar_done;
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
        core_done = 1;
    end
    initial begin
        repeat (XBAR_RESET_CYCLES) @(posedge xbar_clk);
        #0.1 xbar_rst_n = 1'b1;
        xbar_done = 1;
    end
    initial begin
        int edges;
        logic previous;
        wait (core_done);
        edges = 0;
        previous = reg_clk_out;
        while (edges < REG_RESET_CYCLES) begin
            @(reg_clk_out);
            if (previous === 1'b0 && reg_clk_out === 1'b1) edges++;
            previous = reg_clk_out;
        end
        #0.1 reg_rst_n = 1'b1;
        reg_done = 1;
    end

    // from the release of the last reset, every edge of either clock
    int unknown_count [OUTPUTS];
    realtime first_unknown [OUTPUTS];
    bit watching;
    int idle_cycles;

    task automatic sample();
        for (int i = 0; i < OUTPUTS; i++) begin
            if ($isunknown(controls[i])) begin
                if (unknown_count[i] == 0) first_unknown[i] = $realtime;
                unknown_count[i]++;
            end
        end
    endtask

    always @(core_clk) if (watching) sample();
    always @(xbar_clk) if (watching) sample();

    initial begin
        fork
            begin
                wait (core_done && reg_done && xbar_done);
            end
            begin
                repeat (TIMEOUT_CYCLES) @(posedge core_clk);
                $display("FAIL: the resets were not all released within %0d cycles (core %0d, register %0d, crossbar %0d)",
                         TIMEOUT_CYCLES, core_done, reg_done, xbar_done);
                $error("reset sequence timed out");
                $finish;
            end
        join_any
        disable fork;
        $display("resets released at %0.3f ns", $realtime);
        watching = 1;
        sample();
        repeat (IDLE_CYCLES) @(posedge core_clk);
        #0.25;
        watching = 0;
        begin
            int failed;
            failed = 0;
            for (int i = 0; i < OUTPUTS; i++) begin
                if (unknown_count[i] == 0) begin
                    $display("PASS: %s known from the release of the resets through %0d cycles", NAMES[i], IDLE_CYCLES);
                end else begin
                    $display("FAIL: %s unknown at %0d samples, first at %0.3f ns", NAMES[i], unknown_count[i],
                             first_unknown[i]);
                    failed++;
                end
            end
            if (failed) begin
                $display("RESET X FAIL");
                $error("%0d control outputs unknown after reset", failed);
            end else begin
                $display("RESET X PASS");
            end
        end
        $finish;
    end

endmodule
