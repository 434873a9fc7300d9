// Sassafras-MIE memory integrity engine, top level
module mie_top (
    input  wire         core_clk,
    output wire         reg_clk_out,
    input  wire         xbar_clk,
    input  wire         core_rst_n,
    input  wire         reg_rst_n,
    input  wire         xbar_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         mc_req_valid,
    output wire         mc_req_ready,
    input  wire [1:0]   mc_req_op,
    input  wire [39:0]  mc_req_addr,
    input  wire [7:0]   mc_req_id,
    input  wire [255:0] mc_req_data,
    input  wire [63:0]  mc_req_tag,

    output wire         mc_rsp_valid,
    input  wire         mc_rsp_ready,
    output wire [7:0]   mc_rsp_id,
    output wire [1:0]   mc_rsp_status,
    output wire [63:0]  mc_rsp_tag,

    output wire         mc_tbl_req_valid,
    input  wire         mc_tbl_req_ready,
    output wire         mc_tbl_req_write,
    output wire [39:5]  mc_tbl_req_addr,
    output wire [255:0] mc_tbl_req_data,
    input  wire         mc_tbl_rsp_valid,
    input  wire [255:0] mc_tbl_rsp_data,

    input  wire [287:0] xb_in_data,
    output wire [287:0] xb_out_data,

    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [11:0]  axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [11:0]  axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp
);

    // clocks and resets
    wire reg_clk;
    wire core_reset_n;
    wire [4:0] partition_reset_n;
    wire register_reset_n;
    wire xbar_reset_n;

    mie_top_clocks u_clocks (
        .core_clk        (core_clk),
        .xbar_clk        (xbar_clk),
        .core_rst_n      (core_rst_n),
        .reg_rst_n       (reg_rst_n),
        .xbar_rst_n      (xbar_rst_n),
        .test_mode       (test_mode),
        .reg_clk         (reg_clk),
        .core_reset_n    (core_reset_n),
        .partition_reset_n(partition_reset_n),
        .register_reset_n(register_reset_n),
        .xbar_reset_n    (xbar_reset_n)
    );

    assign reg_clk_out = reg_clk;

    // scan chains of the top are stitched in the layout flow
    assign scan_out[7:5] = 3'b000;

    // lookup and answer buses
    wire         lkp_valid;
    wire         lkp_advance;
    wire [19:0]  lkp_region;
    wire [5:0]   lkp_ticket;
    wire         lkp_ready;
    wire         lkp_advance_ready;

    wire         ver_valid;
    wire         ver_fill;
    wire [5:0]   ver_ticket;
    wire         ver_hit;
    wire [3:0]   ver_handle;
    wire [63:0]  ver_version;
    wire         ver_fail;

    // configuration and status
    wire         enable;
    wire         enable_next;
    wire [127:0] register_key;
    wire [34:0]  register_table_base;
    wire [3:0]   key_written;
    wire         armed;
    wire         integrity;
    wire         key_loaded;
    wire [127:0] key;
    wire [34:0]  table_base;
    wire         busy;
    wire [255:0] counters;

    wire         stat_integrity;
    wire         stat_miss;
    wire         stat_fill;
    wire         stat_spill;
    wire         stat_busy;

    // intake to dealer and merge
    wire         deal_available;
    wire         deal_launch;
    wire         sector_read;
    wire [39:0]  sector_addr;
    wire [7:0]   sector_id;
    wire [5:0]   sector_ticket;
    wire [63:0]  sector_tag;
    wire [255:0] sector_data;

    wire         own_valid;
    wire         own_ready;
    wire [7:0]   own_id;
    wire [1:0]   own_status;
    wire         own_advance;
    wire         response_advance;

    wire         intake_busy;
    wire         dealer_busy;
    wire         merge_busy;

    // deal buses
    wire [3:0]   deal_valid;
    wire [3:0]   deal_credit;

    wire         south_read;
    wire [39:0]  south_addr;
    wire [7:0]   south_id;
    wire [5:0]   south_ticket;
    wire [63:0]  south_tag;
    wire [255:0] south_data;

    wire         north_read;
    wire [39:0]  north_addr;
    wire [7:0]   north_id;
    wire [5:0]   north_ticket;
    wire [63:0]  north_tag;
    wire [255:0] north_data;

    // results
    wire [3:0]   res_valid;
    wire [3:0]   res_ready;
    wire [31:0]  res_id;
    wire [3:0]   res_fail;
    wire [255:0] res_tag;
    wire [3:0]   res_read;
    wire         response_read;

    // table port
    wire         tbl_req_valid;
    wire         tbl_req_ready;
    wire         tbl_req_write;
    wire [39:5]  tbl_req_addr;
    wire [255:0] tbl_req_data;
    wire         tbl_rsp_valid;
    wire [255:0] tbl_rsp_data;

    mie_top_intake u_intake (
        .clk              (core_clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .mc_req_valid     (mc_req_valid),
        .mc_req_ready     (mc_req_ready),
        .mc_req_op        (mc_req_op),
        .mc_req_addr      (mc_req_addr),
        .mc_req_id        (mc_req_id),
        .mc_req_data      (mc_req_data),
        .mc_req_tag       (mc_req_tag),
        .enable           (enable),
        .enable_next      (enable_next),
        .armed            (armed),
        .integrity        (integrity),
        .lkp_valid        (lkp_valid),
        .lkp_advance      (lkp_advance),
        .lkp_region       (lkp_region),
        .lkp_ticket       (lkp_ticket),
        .lkp_ready        (lkp_ready),
        .lkp_advance_ready(lkp_advance_ready),
        .ver_valid        (ver_valid),
        .ver_fill         (ver_fill),
        .ver_ticket       (ver_ticket),
        .deal_available   (deal_available),
        .deal_launch      (deal_launch),
        .deal_read        (sector_read),
        .deal_addr        (sector_addr),
        .deal_id          (sector_id),
        .deal_ticket      (sector_ticket),
        .deal_tag         (sector_tag),
        .deal_data        (sector_data),
        .response_valid   (own_valid),
        .response_ready   (own_ready),
        .response_id      (own_id),
        .response_status  (own_status),
        .response_advance (own_advance),
        .busy             (intake_busy)
    );

    mie_top_dealer u_dealer (
        .clk          (core_clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .available    (deal_available),
        .launch       (deal_launch),
        .sector_read  (sector_read),
        .sector_addr  (sector_addr),
        .sector_id    (sector_id),
        .sector_ticket(sector_ticket),
        .sector_tag   (sector_tag),
        .sector_data  (sector_data),
        .deal_valid   (deal_valid),
        .deal_credit  (deal_credit),
        .south_read   (south_read),
        .south_addr   (south_addr),
        .south_id     (south_id),
        .south_ticket (south_ticket),
        .south_tag    (south_tag),
        .south_data   (south_data),
        .north_read   (north_read),
        .north_addr   (north_addr),
        .north_id     (north_id),
        .north_ticket (north_ticket),
        .north_tag    (north_tag),
        .north_data   (north_data),
        .busy         (dealer_busy)
    );

    mie_top_merge u_merge (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_id          (res_id),
        .res_fail        (res_fail),
        .res_tag         (res_tag),
        .res_read        (res_read),
        .own_valid       (own_valid),
        .own_ready       (own_ready),
        .own_id          (own_id),
        .own_status      (own_status),
        .own_advance     (own_advance),
        .mc_rsp_valid    (mc_rsp_valid),
        .mc_rsp_ready    (mc_rsp_ready),
        .mc_rsp_id       (mc_rsp_id),
        .mc_rsp_status   (mc_rsp_status),
        .mc_rsp_tag      (mc_rsp_tag),
        .response_advance(response_advance),
        .response_read   (response_read),
        .busy            (merge_busy)
    );

    mie_top_control u_control (
        .clk                (core_clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .register_reset_n   (register_reset_n),
        .enable             (enable),
        .key_written        (key_written),
        .register_key       (register_key),
        .register_table_base(register_table_base),
        .armed              (armed),
        .integrity          (integrity),
        .key_loaded         (key_loaded),
        .key                (key),
        .table_base         (table_base),
        .stat_integrity     (stat_integrity),
        .stat_miss          (stat_miss),
        .stat_fill          (stat_fill),
        .stat_spill         (stat_spill),
        .stat_busy          (stat_busy),
        .response_valid     (mc_rsp_valid),
        .response_ready     (mc_rsp_ready),
        .response_status    (mc_rsp_status),
        .response_advance   (response_advance),
        .response_read      (response_read),
        .intake_busy        (intake_busy),
        .dealer_busy        (dealer_busy),
        .merge_busy         (merge_busy),
        .busy               (busy),
        .counters           (counters)
    );

    mie_top_regs u_regs (
        .clk        (reg_clk),
        .reset_n    (register_reset_n),
        .scan_en    (scan_en),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr (axi_awaddr),
        .axi_wvalid (axi_wvalid),
        .axi_wready (axi_wready),
        .axi_wdata  (axi_wdata),
        .axi_wstrb  (axi_wstrb),
        .axi_bvalid (axi_bvalid),
        .axi_bready (axi_bready),
        .axi_bresp  (axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr (axi_araddr),
        .axi_rvalid (axi_rvalid),
        .axi_rready (axi_rready),
        .axi_rdata  (axi_rdata),
        .axi_rresp  (axi_rresp),
        .enable     (enable),
        .enable_next(enable_next),
        .key        (register_key),
        .table_base (register_table_base),
        .key_written(key_written),
        .armed      (armed),
        .integrity  (integrity),
        .key_loaded (key_loaded),
        .busy       (busy),
        .counters   (counters)
    );

    mie_top_table_port u_table_port (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .walker_req_valid(tbl_req_valid),
        .walker_req_ready(tbl_req_ready),
        .walker_req_write(tbl_req_write),
        .walker_req_addr (tbl_req_addr),
        .walker_req_data (tbl_req_data),
        .walker_rsp_valid(tbl_rsp_valid),
        .walker_rsp_data (tbl_rsp_data),
        .mc_tbl_req_valid(mc_tbl_req_valid),
        .mc_tbl_req_ready(mc_tbl_req_ready),
        .mc_tbl_req_write(mc_tbl_req_write),
        .mc_tbl_req_addr (mc_tbl_req_addr),
        .mc_tbl_req_data (mc_tbl_req_data),
        .mc_tbl_rsp_valid(mc_tbl_rsp_valid),
        .mc_tbl_rsp_data (mc_tbl_rsp_data)
    );

    // version partition
    mie_version u_version (
        .core_clk         (core_clk),
        .core_rst_n       (partition_reset_n[4]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[4]),
        .scan_out         (scan_out[4]),
        .lkp_valid        (lkp_valid),
        .lkp_advance      (lkp_advance),
        .lkp_region       (lkp_region),
        .lkp_ticket       (lkp_ticket),
        .lkp_ready        (lkp_ready),
        .lkp_advance_ready(lkp_advance_ready),
        .ver_valid        (ver_valid),
        .ver_fill         (ver_fill),
        .ver_ticket       (ver_ticket),
        .ver_hit          (ver_hit),
        .ver_handle       (ver_handle),
        .ver_version      (ver_version),
        .ver_fail         (ver_fail),
        .key              (key),
        .cfg_table_base   (table_base),
        .tbl_req_valid    (tbl_req_valid),
        .tbl_req_ready    (tbl_req_ready),
        .tbl_req_write    (tbl_req_write),
        .tbl_req_addr     (tbl_req_addr),
        .tbl_req_data     (tbl_req_data),
        .tbl_rsp_valid    (tbl_rsp_valid),
        .tbl_rsp_data     (tbl_rsp_data),
        .stat_integrity   (stat_integrity),
        .stat_miss        (stat_miss),
        .stat_fill        (stat_fill),
        .stat_spill       (stat_spill),
        .stat_busy        (stat_busy)
    );

    // slices, 0 and 1 on the south bus, 2 and 3 on the north
    mie_slice u_slice0 (
        .core_clk     (core_clk),
        .core_rst_n   (partition_reset_n[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[0]),
        .scan_out     (scan_out[0]),
        .deal_valid   (deal_valid[0]),
        .deal_read    (south_read),
        .deal_addr    (south_addr),
        .deal_id      (south_id),
        .deal_ticket  (south_ticket),
        .deal_tag     (south_tag),
        .deal_data    (south_data),
        .deal_credit  (deal_credit[0]),
        .ver_valid    (ver_valid),
        .ver_fill     (ver_fill),
        .ver_ticket   (ver_ticket),
        .ver_hit      (ver_hit),
        .ver_handle   (ver_handle),
        .ver_version  (ver_version),
        .ver_fail     (ver_fail),
        .res_valid    (res_valid[0]),
        .res_ready    (res_ready[0]),
        .res_id       (res_id[7:0]),
        .res_fail     (res_fail[0]),
        .res_tag      (res_tag[63:0]),
        .res_read     (res_read[0]),
        .key          (key),
        .cfg_integrity(integrity)
    );

    mie_slice u_slice1 (
        .core_clk     (core_clk),
        .core_rst_n   (partition_reset_n[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1]),
        .scan_out     (scan_out[1]),
        .deal_valid   (deal_valid[1]),
        .deal_read    (south_read),
        .deal_addr    (south_addr),
        .deal_id      (south_id),
        .deal_ticket  (south_ticket),
        .deal_tag     (south_tag),
        .deal_data    (south_data),
        .deal_credit  (deal_credit[1]),
        .ver_valid    (ver_valid),
        .ver_fill     (ver_fill),
        .ver_ticket   (ver_ticket),
        .ver_hit      (ver_hit),
        .ver_handle   (ver_handle),
        .ver_version  (ver_version),
        .ver_fail     (ver_fail),
        .res_valid    (res_valid[1]),
        .res_ready    (res_ready[1]),
        .res_id       (res_id[15:8]),
        .res_fail     (res_fail[1]),
        .res_tag      (res_tag[127:64]),
        .res_read     (res_read[1]),
        .key          (key),
        .cfg_integrity(integrity)
    );

    mie_slice u_slice2 (
        .core_clk     (core_clk),
        .core_rst_n   (partition_reset_n[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[2]),
        .scan_out     (scan_out[2]),
        .deal_valid   (deal_valid[2]),
        .deal_read    (north_read),
        .deal_addr    (north_addr),
        .deal_id      (north_id),
        .deal_ticket  (north_ticket),
        .deal_tag     (north_tag),
        .deal_data    (north_data),
        .deal_credit  (deal_credit[2]),
        .ver_valid    (ver_valid),
        .ver_fill     (ver_fill),
        .ver_ticket   (ver_ticket),
        .ver_hit      (ver_hit),
        .ver_handle   (ver_handle),
        .ver_version  (ver_version),
        .ver_fail     (ver_fail),
        .res_valid    (res_valid[2]),
        .res_ready    (res_ready[2]),
        .res_id       (res_id[23:16]),
        .res_fail     (res_fail[2]),
        .res_tag      (res_tag[191:128]),
        .res_read     (res_read[2]),
        .key          (key),
        .cfg_integrity(integrity)
    );

    mie_slice u_slice3 (
        .core_clk     (core_clk),
        .core_rst_n   (partition_reset_n[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3]),
        .scan_out     (scan_out[3]),
        .deal_valid   (deal_valid[3]),
        .deal_read    (north_read),
        .deal_addr    (north_addr),
        .deal_id      (north_id),
        .deal_ticket  (north_ticket),
        .deal_tag     (north_tag),
        .deal_data    (north_data),
        .deal_credit  (deal_credit[3]),
        .ver_valid    (ver_valid),
        .ver_fill     (ver_fill),
        .ver_ticket   (ver_ticket),
        .ver_hit      (ver_hit),
        .ver_handle   (ver_handle),
        .ver_version  (ver_version),
        .ver_fail     (ver_fail),
        .res_valid    (res_valid[3]),
        .res_ready    (res_ready[3]),
        .res_id       (res_id[31:24]),
        .res_fail     (res_fail[3]),
        .res_tag      (res_tag[255:192]),
        .res_read     (res_read[3]),
        .key          (key),
        .cfg_integrity(integrity)
    );

    // crossbar stages
    wire [287:0] xbar_middle;

    mie_top_xbar_stage u_xbar_stage1 (
        .clk     (xbar_clk),
        .reset_n (xbar_reset_n),
        .data_in (xb_in_data),
        .data_out(xbar_middle)
    );

    mie_top_xbar_stage u_xbar_stage2 (
        .clk     (xbar_clk),
        .reset_n (xbar_reset_n),
        .data_in (xbar_middle),
        .data_out(xb_out_data)
    );

endmodule
