// In-flight sector SRAM and its deal write buffer. Word s holds the data of table row s. An
// absorption read owns the port in its cycle, and deal writes take the other cycles, oldest
// first. Each ring position reads at most once in 24 cycles, which bounds the buffer at
// ROUND_UNITS deals under the credit limit.
module mie_slice_store #(
    parameter ROUND_UNITS = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         deal_valid,
    input  wire [3:0]   deal_slot,
    input  wire [255:0] deal_data,

    input  wire         absorb_read,
    input  wire [3:0]   absorb_slot,
    output wire [255:0] read_data,

    output wire         written_valid,
    output wire [3:0]   written_slot
);

    localparam DEPTH = ROUND_UNITS;
    localparam LAST_ENTRY = DEPTH - 1;

    reg  [2:0]           write_pointer;
    reg  [2:0]           read_pointer;
    reg  [3:0]           count;
    wire [4*DEPTH-1:0]   buffer_slot;
    wire [256*DEPTH-1:0] buffer_data;

    // port arbitration
    wire buffer_empty   = (count == 4'd0);
    wire port_free      = ~absorb_read;
    wire write_direct   = deal_valid & port_free & buffer_empty;
    wire write_buffered = port_free & ~buffer_empty;
    wire push           = deal_valid & ~write_direct;
    wire pop            = write_buffered;

    reg  [3:0]   head_slot;
    reg  [255:0] head_data;
    integer      j;

    always @(*) begin
        head_slot = 4'd0;
        head_data = 256'd0;
        for (j = 0; j < DEPTH; j = j + 1) begin
            if (read_pointer == j[2:0]) begin
                head_slot = head_slot | buffer_slot[4*j +: 4];
                head_data = head_data | buffer_data[256*j +: 256];
            end
        end
    end

    assign written_valid = write_direct | write_buffered;
    assign written_slot  = buffer_empty ? deal_slot : head_slot;

    // buffer entries
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            wire        entry_clk;
            reg [255:0] data;
            reg [3:0]   slot;

            mie_clock_gate u_gate (
                .clk        (clk),
                .enable     (push & (write_pointer == i)),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= deal_data;
                slot <= deal_slot;
            end

            assign buffer_data[256*i +: 256] = data;
            assign buffer_slot[4*i +: 4]     = slot;
        end
    endgenerate

    // pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST_ENTRY[2:0]) ? 3'd0 : write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY[2:0]) ? 3'd0 : read_pointer + 3'd1;
            end
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    // SRAM
    mie_sram_64x256 u_sram (
        .clk       (clk),
        .enable    (absorb_read | written_valid),
        .write     (port_free),
        .address   ({2'b00, absorb_read ? absorb_slot : written_slot}),
        .write_data(buffer_empty ? deal_data : head_data),
        .read_data (read_data)
    );

endmodule
