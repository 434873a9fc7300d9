// Tag and version SRAMs of the version cache, with the write buffer.
// Every access reads or writes one word of all six macros at set[8:1]. A write
// waits in the buffer until a cycle without a read, and the buffer is forwarded
// to a lookup that read the same word before the write reached the macros.
module mie_version_store (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         read_valid,
    input  wire [7:0]   read_address,
    input  wire         forward,
    input  wire         buffer_load,
    input  wire [7:0]   load_address,
    input  wire [127:0] load_tag_word0,
    input  wire [127:0] load_tag_word1,
    input  wire [3:0]   load_version_way,
    input  wire [127:0] load_version_word,
    input  wire         load_odd,
    input  wire         load_increment,
    output reg          buffer_valid,
    output reg  [7:0]   buffer_address,
    output wire [127:0] tag_word0,
    output wire [127:0] tag_word1,
    output wire [127:0] version_word0,
    output wire [127:0] version_word1,
    output wire [127:0] version_word2,
    output wire [127:0] version_word3
);

    reg [3:0]   buffer_version_way;
    reg         buffer_odd;
    reg         buffer_increment;
    reg [127:0] buffer_tag_word0;
    reg [127:0] buffer_tag_word1;
    reg [127:0] buffer_version_word;

    wire         drain;
    wire [7:0]   address;
    wire         tag_enable;
    wire         tag_write;
    wire [3:0]   version_enable;
    wire [3:0]   version_write;
    wire         buffer_clk;
    wire [127:0] tag_read0;
    wire [127:0] tag_read1;
    wire [127:0] version_read0;
    wire [127:0] version_read1;
    wire [127:0] version_read2;
    wire [127:0] version_read3;
    wire         forward_tags;
    wire [63:0]  buffer_half;
    wire [63:0]  buffer_next;
    wire [127:0] buffer_version;
    wire [3:0]   forward_version;

    // Buffer drains when no read needs the macros
    assign drain = buffer_valid & ~read_valid;
    assign address = read_valid ? read_address : buffer_address;
    assign tag_write = drain;
    assign tag_enable = read_valid | tag_write;
    assign version_write = {4{drain}} & buffer_version_way;
    assign version_enable = {4{read_valid}} | version_write;

    always @(posedge clk) begin
        if (!reset_n) begin
            buffer_valid <= 1'b0;
        end else if (buffer_load) begin
            buffer_valid <= 1'b1;
        end else if (drain) begin
            buffer_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (buffer_load) begin
            buffer_address <= load_address;
            buffer_version_way <= load_version_way;
            buffer_odd <= load_odd;
            buffer_increment <= load_increment;
        end
    end

    // Buffer words
    mie_clock_gate u_buffer_gate (
        .clk        (clk),
        .enable     (buffer_load),
        .test_enable(scan_en),
        .gated_clk  (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_tag_word0 <= load_tag_word0;
        buffer_tag_word1 <= load_tag_word1;
        buffer_version_word <= load_version_word;
    end

    // An advance leaves its +1 to the buffer's output, which keeps the adder out
    // of the compare cycle. Only the half of the advanced set changes.
    assign buffer_half = buffer_odd ? buffer_version_word[127:64] : buffer_version_word[63:0];
    assign buffer_next = buffer_half + 64'd1;
    assign buffer_version = !buffer_increment ? buffer_version_word :
                            buffer_odd ? {buffer_next, buffer_version_word[63:0]} :
                            {buffer_version_word[127:64], buffer_next};

    // Macros
    mie_sram_256x128 u_tag0 (
        .clk       (clk),
        .enable    (tag_enable),
        .write     (tag_write),
        .address   (address),
        .write_data(buffer_tag_word0),
        .read_data (tag_read0)
    );

    mie_sram_256x128 u_tag1 (
        .clk       (clk),
        .enable    (tag_enable),
        .write     (tag_write),
        .address   (address),
        .write_data(buffer_tag_word1),
        .read_data (tag_read1)
    );

    mie_sram_256x128 u_version0 (
        .clk       (clk),
        .enable    (version_enable[0]),
        .write     (version_write[0]),
        .address   (address),
        .write_data(buffer_version),
        .read_data (version_read0)
    );

    mie_sram_256x128 u_version1 (
        .clk       (clk),
        .enable    (version_enable[1]),
        .write     (version_write[1]),
        .address   (address),
        .write_data(buffer_version),
        .read_data (version_read1)
    );

    mie_sram_256x128 u_version2 (
        .clk       (clk),
        .enable    (version_enable[2]),
        .write     (version_write[2]),
        .address   (address),
        .write_data(buffer_version),
        .read_data (version_read2)
    );

    mie_sram_256x128 u_version3 (
        .clk       (clk),
        .enable    (version_enable[3]),
        .write     (version_write[3]),
        .address   (address),
        .write_data(buffer_version),
        .read_data (version_read3)
    );

    // Bypass
    assign forward_tags = forward & buffer_valid;
    assign forward_version = {4{forward & buffer_valid}} & buffer_version_way;

    assign tag_word0 = forward_tags ? buffer_tag_word0 : tag_read0;
    assign tag_word1 = forward_tags ? buffer_tag_word1 : tag_read1;
    assign version_word0 = forward_version[0] ? buffer_version : version_read0;
    assign version_word1 = forward_version[1] ? buffer_version : version_read1;
    assign version_word2 = forward_version[2] ? buffer_version : version_read2;
    assign version_word3 = forward_version[3] ? buffer_version : version_read3;

endmodule
