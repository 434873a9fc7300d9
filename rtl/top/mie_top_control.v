// Core-domain arming, key and table base capture, integrity and counters.
// A KEY_LOADED flag per key word is set by the register block's write of that
// word. On the first cycle with ENABLE set and all four flags set, the key and
// table base are copied and ARMED is set, and both stay until a core reset.
module mie_top_control (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          register_reset_n,
    input  wire          enable,
    input  wire [3:0]    key_written,
    input  wire [127:0]  register_key,
    input  wire [34:0]   register_table_base,

    output reg           armed,
    output reg           integrity,
    output wire          key_loaded,
    output reg  [127:0]  key,
    output reg  [34:0]   table_base,

    input  wire          stat_integrity,
    input  wire          stat_miss,
    input  wire          stat_fill,
    input  wire          stat_spill,
    input  wire          stat_busy,

    input  wire          response_valid,
    input  wire          response_ready,
    input  wire [1:0]    response_status,
    input  wire          response_advance,
    input  wire          response_read,

    input  wire          intake_busy,
    input  wire          dealer_busy,
    input  wire          merge_busy,
    output reg           busy,

    output wire [255:0]  counters
);

    reg  [3:0]  key_flags;
    reg  [2:0]  settle;
    wire        settled;
    reg         stat_busy_seen;
    reg  [7:0]  event_seen;
    reg  [31:0] count_writes;
    reg  [31:0] count_passes;
    reg  [31:0] count_fails;
    reg  [31:0] count_errors;
    reg  [31:0] count_advances;
    reg  [31:0] count_misses;
    reg  [31:0] count_fills;
    reg  [31:0] count_spills;

    // key words loaded
    // The register domain may still hold its power-up state for a few core
    // cycles after a core reset, and a key write in the last register cycle
    // before a core reset leaves its strobe high until the first edge after
    // it. So the strobes are ignored on that first edge, the flags clear
    // while the register domain is in reset, and arming waits for the settle
    // count.
    always @(posedge clk) begin
        if (!reset_n) begin
            settle <= 3'd0;
        end else if (!settled) begin
            settle <= settle + 3'd1;
        end
    end

    assign settled = (settle == 3'd7);

    always @(posedge clk) begin
        if (!reset_n | !register_reset_n) begin
            key_flags <= 4'd0;
        end else if (settle != 3'd0) begin
            key_flags <= key_flags | key_written;
        end
    end

    assign key_loaded = &key_flags;

    // arming
    wire capture = enable & key_loaded & ~armed & settled;

    always @(posedge clk) begin
        if (!reset_n) begin
            armed <= 1'b0;
        end else if (capture) begin
            armed <= 1'b1;
        end
    end

    wire capture_clk;

    mie_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (capture | ~reset_n),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (!reset_n) begin
            key <= 128'd0;
            table_base <= 35'd0;
        end else begin
            key <= register_key;
            table_base <= register_table_base;
        end
    end

    // version partition status
    always @(posedge clk) begin
        if (!reset_n) begin
            integrity <= 1'b0;
            stat_busy_seen <= 1'b0;
            busy <= 1'b0;
        end else begin
            integrity <= stat_integrity;
            stat_busy_seen <= stat_busy;
            busy <= intake_busy | dealer_busy | merge_busy | stat_busy_seen;
        end
    end

    // response events
    wire response_taken = response_valid & response_ready;
    wire status_ok = (response_status == 2'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            event_seen <= 8'd0;
        end else begin
            event_seen[0] <= response_taken & status_ok & ~response_advance & ~response_read;
            event_seen[1] <= response_taken & status_ok & ~response_advance & response_read;
            event_seen[2] <= response_taken & (response_status == 2'd1);
            event_seen[3] <= response_taken & response_status[1];
            event_seen[4] <= response_taken & status_ok & response_advance;
            event_seen[5] <= stat_miss;
            event_seen[6] <= stat_fill;
            event_seen[7] <= stat_spill;
        end
    end

    // counters
    always @(posedge clk) begin
        if (!reset_n) begin
            count_writes <= 32'd0;
            count_passes <= 32'd0;
            count_fails <= 32'd0;
            count_errors <= 32'd0;
            count_advances <= 32'd0;
            count_misses <= 32'd0;
            count_fills <= 32'd0;
            count_spills <= 32'd0;
        end else begin
            if (event_seen[0]) begin
                count_writes <= count_writes + 32'd1;
            end
            if (event_seen[1]) begin
                count_passes <= count_passes + 32'd1;
            end
            if (event_seen[2]) begin
                count_fails <= count_fails + 32'd1;
            end
            if (event_seen[3]) begin
                count_errors <= count_errors + 32'd1;
            end
            if (event_seen[4]) begin
                count_advances <= count_advances + 32'd1;
            end
            if (event_seen[5]) begin
                count_misses <= count_misses + 32'd1;
            end
            if (event_seen[6]) begin
                count_fills <= count_fills + 32'd1;
            end
            if (event_seen[7]) begin
                count_spills <= count_spills + 32'd1;
            end
        end
    end

    assign counters = {count_spills, count_fills, count_misses, count_advances,
                       count_errors, count_fails, count_passes, count_writes};

endmodule
