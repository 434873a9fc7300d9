// Slice partition. Sectors dealt by the top wait in the sector table for their version, run
// the keyed-Ascon MAC in a ring of ROUND_UNITS round units, and leave on the result port with
// their tag or check status. Sector data waits in the in-flight SRAM until it is absorbed.
module mie_slice #(
    parameter ROUND_UNITS = 6
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,

    input  wire         deal_valid,
    input  wire         deal_read,
    input  wire [39:0]  deal_addr,
    input  wire [7:0]   deal_id,
    input  wire [5:0]   deal_ticket,
    input  wire [63:0]  deal_tag,
    input  wire [255:0] deal_data,
    output wire         deal_credit,

    input  wire         ver_valid,
    input  wire         ver_fill,
    input  wire [5:0]   ver_ticket,
    input  wire         ver_hit,
    input  wire [3:0]   ver_handle,
    input  wire [63:0]  ver_version,
    input  wire         ver_fail,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [7:0]   res_id,
    output wire         res_fail,
    output wire [63:0]  res_tag,
    output wire         res_read,

    input  wire [127:0] key,
    input  wire         cfg_integrity
);

    // scan chains are stitched in the layout flow
    assign scan_out = 1'b0;

    // deal port register
    reg         deal_valid_q;
    reg         deal_read_q;
    reg [39:0]  deal_address_q;
    reg [7:0]   deal_id_q;
    reg [5:0]   deal_ticket_q;
    reg [63:0]  deal_tag_q;
    reg [255:0] deal_data_q;
    wire        deal_clk;

    mie_clock_gate u_deal_gate (
        .clk        (core_clk),
        .enable     (deal_valid),
        .test_enable(scan_en),
        .gated_clk  (deal_clk)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            deal_valid_q <= 1'b0;
        end else begin
            deal_valid_q <= deal_valid;
        end
    end

    always @(posedge deal_clk) begin
        deal_read_q    <= deal_read;
        deal_address_q <= deal_addr;
        deal_id_q      <= deal_id;
        deal_ticket_q  <= deal_ticket;
        deal_tag_q     <= deal_tag;
        deal_data_q    <= deal_data;
    end

    // answer port register
    reg         ver_valid_q;
    reg         ver_fill_q;
    reg [5:0]   ver_ticket_q;
    reg         ver_hit_q;
    reg [3:0]   ver_handle_q;
    reg [63:0]  ver_version_q;
    reg         ver_fail_q;
    wire        ver_clk;

    mie_clock_gate u_ver_gate (
        .clk        (core_clk),
        .enable     (ver_valid),
        .test_enable(scan_en),
        .gated_clk  (ver_clk)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            ver_valid_q <= 1'b0;
        end else begin
            ver_valid_q <= ver_valid;
        end
    end

    always @(posedge ver_clk) begin
        ver_fill_q    <= ver_fill;
        ver_ticket_q  <= ver_ticket;
        ver_hit_q     <= ver_hit;
        ver_handle_q  <= ver_handle;
        ver_version_q <= ver_version;
        ver_fail_q    <= ver_fail;
    end

    // Register the integrity error so that its fan-out to every row starts at a flip-flop.
    // It rises at most once per core reset, and the cycle of delay only shifts which results
    // leave before it.
    reg cfg_integrity_q;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            cfg_integrity_q <= 1'b0;
        end else begin
            cfg_integrity_q <= cfg_integrity;
        end
    end

    // sector table
    wire [3:0]   deal_slot;
    wire         written_valid;
    wire [3:0]   written_slot;
    wire         head_free;
    wire         new_valid;
    wire [3:0]   new_slot;
    wire [39:0]  new_address;
    wire [63:0]  new_version;
    wire         prefetch_valid;
    wire [3:0]   prefetch_slot;
    wire [63:0]  prefetch_tag;
    wire [7:0]   prefetch_id;
    wire         prefetch_read;
    wire         tail_done;
    wire [3:0]   tail_slot;
    wire [63:0]  tail_tag;
    wire         finish_direct;
    wire         finish_store;
    wire         finish_fail;
    wire         done_any;
    wire         done_take;
    wire [7:0]   done_id;
    wire         done_fail;
    wire         done_read;
    wire [63:0]  done_tag;
    wire         absorb_read;
    wire [3:0]   absorb_slot;
    wire [255:0] read_data;

    mie_slice_table u_table (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .cfg_integrity(cfg_integrity_q),
        .deal_valid   (deal_valid_q),
        .deal_read    (deal_read_q),
        .deal_address (deal_address_q),
        .deal_id      (deal_id_q),
        .deal_ticket  (deal_ticket_q),
        .deal_tag     (deal_tag_q),
        .deal_slot    (deal_slot),
        .ver_valid    (ver_valid_q),
        .ver_fill     (ver_fill_q),
        .ver_ticket   (ver_ticket_q),
        .ver_hit      (ver_hit_q),
        .ver_handle   (ver_handle_q),
        .ver_version  (ver_version_q),
        .ver_fail     (ver_fail_q),
        .written_valid(written_valid),
        .written_slot (written_slot),
        .head_free    (head_free),
        .new_valid    (new_valid),
        .new_slot     (new_slot),
        .new_address  (new_address),
        .new_version  (new_version),
        .prefetch_slot(prefetch_slot),
        .prefetch_tag (prefetch_tag),
        .prefetch_id  (prefetch_id),
        .prefetch_read(prefetch_read),
        .finish_store (finish_store),
        .finish_direct(finish_direct),
        .finish_fail  (finish_fail),
        .finish_slot  (tail_slot),
        .finish_tag   (tail_tag),
        .done_any     (done_any),
        .done_take    (done_take),
        .done_id      (done_id),
        .done_fail    (done_fail),
        .done_read    (done_read),
        .done_tag     (done_tag)
    );

    // in-flight SRAM
    mie_slice_store #(
        .ROUND_UNITS(ROUND_UNITS)
    ) u_store (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .deal_valid   (deal_valid_q),
        .deal_slot    (deal_slot),
        .deal_data    (deal_data_q),
        .absorb_read  (absorb_read),
        .absorb_slot  (absorb_slot),
        .read_data    (read_data),
        .written_valid(written_valid),
        .written_slot (written_slot)
    );

    // round units
    mie_slice_ring #(
        .ROUND_UNITS(ROUND_UNITS)
    ) u_ring (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .key           (key),
        .new_valid     (new_valid),
        .new_slot      (new_slot),
        .new_address   (new_address),
        .new_version   (new_version),
        .head_free     (head_free),
        .absorb_read   (absorb_read),
        .absorb_slot   (absorb_slot),
        .read_data     (read_data),
        .prefetch_valid(prefetch_valid),
        .prefetch_slot (prefetch_slot),
        .tail_done     (tail_done),
        .tail_slot     (tail_slot),
        .tail_tag      (tail_tag)
    );

    // tag check and results
    mie_slice_finish u_finish (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .cfg_integrity (cfg_integrity_q),
        .prefetch_valid(prefetch_valid),
        .prefetch_tag  (prefetch_tag),
        .prefetch_id   (prefetch_id),
        .prefetch_read (prefetch_read),
        .tail_done     (tail_done),
        .tail_tag      (tail_tag),
        .finish_direct (finish_direct),
        .finish_store  (finish_store),
        .finish_fail   (finish_fail),
        .done_any      (done_any),
        .done_take     (done_take),
        .done_id       (done_id),
        .done_fail     (done_fail),
        .done_read     (done_read),
        .done_tag      (done_tag),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_id        (res_id),
        .res_fail      (res_fail),
        .res_tag       (res_tag),
        .res_read      (res_read),
        .deal_credit   (deal_credit)
    );

endmodule
