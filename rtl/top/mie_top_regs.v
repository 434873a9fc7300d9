// AXI4-Lite slave and the configuration registers on the register clock.
// A write waits until both its address and its data are held and the
// previous response has been taken, then updates at most one register and
// raises bvalid. A read is decoded on the edge that accepts its address.
module mie_top_regs (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    input  wire          axi_awvalid,
    output wire          axi_awready,
    input  wire [11:0]   axi_awaddr,
    input  wire          axi_wvalid,
    output wire          axi_wready,
    input  wire [31:0]   axi_wdata,
    input  wire [3:0]    axi_wstrb,
    output wire          axi_bvalid,
    input  wire          axi_bready,
    output reg  [1:0]    axi_bresp,
    input  wire          axi_arvalid,
    output wire          axi_arready,
    input  wire [11:0]   axi_araddr,
    output wire          axi_rvalid,
    input  wire          axi_rready,
    output reg  [31:0]   axi_rdata,
    output reg  [1:0]    axi_rresp,

    output reg           enable,
    output wire          enable_next,
    output wire [127:0]  key,
    output reg  [34:0]   table_base,
    output reg  [3:0]    key_written,

    input  wire          armed,
    input  wire          integrity,
    input  wire          key_loaded,
    input  wire          busy,
    input  wire [255:0]  counters
);

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [11:0] OFFSET_CTRL = 12'h000;
    localparam [11:0] OFFSET_STATUS = 12'h004;
    localparam [11:0] OFFSET_TBL_BASE_LO = 12'h020;
    localparam [11:0] OFFSET_TBL_BASE_HI = 12'h024;

    reg         address_held;
    reg  [11:0] write_address;
    reg         data_held;
    reg  [31:0] write_data;
    reg         strobe_full;

    // write channels
    assign axi_awready = reset_n & ~address_held;
    assign axi_wready = reset_n & ~data_held;

    // Response valids are low from the first cycle of a reset, one edge
    // before the flip-flops behind them clear.
    reg write_response_full;
    reg read_response_full;

    assign axi_bvalid = write_response_full & reset_n;
    assign axi_rvalid = read_response_full & reset_n;

    wire perform = address_held & data_held & ~write_response_full;

    // write decode
    // Key and table base writes are refused while ENABLE is set, because the
    // core domain may be capturing them.
    wire write_ctrl = (write_address == OFFSET_CTRL);
    wire write_key_range = (write_address[11:4] == 8'h01) & (write_address[1:0] == 2'b00);
    wire write_base_lo = (write_address == OFFSET_TBL_BASE_LO);
    wire write_base_hi = (write_address == OFFSET_TBL_BASE_HI);
    wire write_config = write_key_range | write_base_lo | write_base_hi;
    wire write_allowed = strobe_full & (write_ctrl | (write_config & ~enable));
    wire write_enable = perform & write_allowed;

    wire [3:0] key_select;
    assign key_select[0] = write_enable & write_key_range & (write_address[3:2] == 2'd0);
    assign key_select[1] = write_enable & write_key_range & (write_address[3:2] == 2'd1);
    assign key_select[2] = write_enable & write_key_range & (write_address[3:2] == 2'd2);
    assign key_select[3] = write_enable & write_key_range & (write_address[3:2] == 2'd3);

    always @(posedge clk) begin
        if (!reset_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            write_response_full <= 1'b0;
            axi_bresp <= RESP_OKAY;
        end else begin
            if (axi_awvalid & axi_awready) begin
                address_held <= 1'b1;
            end else if (perform) begin
                address_held <= 1'b0;
            end
            if (axi_wvalid & axi_wready) begin
                data_held <= 1'b1;
            end else if (perform) begin
                data_held <= 1'b0;
            end
            if (perform) begin
                write_response_full <= 1'b1;
                axi_bresp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
            end else if (axi_bready) begin
                write_response_full <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (axi_awvalid & axi_awready) begin
            write_address <= axi_awaddr;
        end
        if (axi_wvalid & axi_wready) begin
            write_data <= axi_wdata;
            strobe_full <= (axi_wstrb == 4'b1111);
        end
    end

    // registers
    always @(posedge clk) begin
        if (!reset_n) begin
            enable <= 1'b0;
            table_base <= 35'd0;
            key_written <= 4'd0;
        end else begin
            if (write_enable & write_ctrl) begin
                enable <= write_data[0];
            end
            if (write_enable & write_base_lo) begin
                table_base[26:0] <= write_data[31:5];
            end
            if (write_enable & write_base_hi) begin
                table_base[34:27] <= write_data[7:0];
            end
            key_written <= key_select;
        end
    end

    // The intake closes on the value that ENABLE takes at the next register
    // edge, so that mc_req_ready is already low in the first core cycle with
    // ENABLE clear.
    assign enable_next = reset_n & ((write_enable & write_ctrl) ? write_data[0] : enable);

    // key words, on gated clocks
    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_key
            wire gated_clk;
            reg [31:0] word;

            mie_clock_gate u_gate (
                .clk        (clk),
                .enable     (key_select[w] | ~reset_n),
                .test_enable(scan_en),
                .gated_clk  (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!reset_n) begin
                    word <= 32'd0;
                end else begin
                    word <= write_data;
                end
            end

            assign key[32*w+31:32*w] = word;
        end
    endgenerate

    // read decode
    wire read_accept = axi_arvalid & axi_arready;
    wire read_key_range = (axi_araddr[11:4] == 8'h01) & (axi_araddr[1:0] == 2'b00);
    wire read_counter = (axi_araddr[11:5] == 7'h02) & (axi_araddr[1:0] == 2'b00);
    wire [2:0] counter_select = axi_araddr[4:2];
    wire [31:0] counter_value = counters[32*counter_select +: 32];

    reg [31:0] read_value;
    reg        read_mapped;

    always @(*) begin
        read_value = 32'd0;
        read_mapped = 1'b1;
        if (axi_araddr == OFFSET_CTRL) begin
            read_value = {31'd0, enable};
        end else if (axi_araddr == OFFSET_STATUS) begin
            read_value = {28'd0, busy, key_loaded, integrity, armed};
        end else if (axi_araddr == OFFSET_TBL_BASE_LO) begin
            read_value = {table_base[26:0], 5'd0};
        end else if (axi_araddr == OFFSET_TBL_BASE_HI) begin
            read_value = {24'd0, table_base[34:27]};
        end else if (read_counter) begin
            read_value = counter_value;
        end else if (!read_key_range) begin
            read_mapped = 1'b0;
        end
    end

    assign axi_arready = reset_n & ~read_response_full;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_response_full <= 1'b0;
            axi_rdata <= 32'd0;
            axi_rresp <= RESP_OKAY;
        end else if (read_accept) begin
            read_response_full <= 1'b1;
            axi_rdata <= read_value;
            axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end else if (axi_rready) begin
            read_response_full <= 1'b0;
        end
    end

endmodule
