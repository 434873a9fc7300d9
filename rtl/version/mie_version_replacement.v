// Pseudo-LRU bits and tags-valid bits of the 512 sets, read into the compare stage.
// The tag SRAMs keep their contents through reset, so a set whose bit is clear
// reads as empty, and its pseudo-LRU bits read as zero.
module mie_version_replacement (
    input  wire       clk,
    input  wire       reset_n,
    input  wire [8:0] read_set,
    input  wire       update_valid,
    input  wire [8:0] update_set,
    input  wire [2:0] update_bits,
    input  wire       touch_valid,
    input  wire [8:0] touch_set,
    output reg  [2:0] lru_bits,
    output reg        touched
);

    reg [2:0]   lru_array [0:511];
    reg [511:0] touched_sets;

    wire       read_touched;
    wire [2:0] read_bits;

    always @(posedge clk) begin
        if (update_valid) begin
            lru_array[update_set] <= update_bits;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            touched_sets <= 512'd0;
        end else if (touch_valid) begin
            touched_sets[touch_set] <= 1'b1;
        end
    end

    // Read with bypass of this cycle's updates
    assign read_touched = touched_sets[read_set];
    assign read_bits = read_touched ? lru_array[read_set] : 3'b000;

    always @(posedge clk) begin
        if (update_valid && update_set == read_set) begin
            lru_bits <= update_bits;
        end else begin
            lru_bits <= read_bits;
        end
        touched <= read_touched | (touch_valid && touch_set == read_set);
    end

endmodule
