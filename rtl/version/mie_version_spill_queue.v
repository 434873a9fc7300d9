// Spill queue: evicted dirty versions waiting for the table walker, oldest first
module mie_version_spill_queue (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        push,
    input  wire [19:0] push_region,
    input  wire [63:0] push_version,
    input  wire        pop,
    input  wire [19:0] query_region,
    output wire        query_match,
    output reg  [19:0] head_region,
    output reg  [63:0] head_version,
    output wire [2:0]  count,
    output wire        empty,
    output wire        full
);

    localparam DEPTH = 6;

    reg [DEPTH-1:0] entry_valid;
    wire [19:0]     entry_region [0:DEPTH-1];
    wire [63:0]     entry_version [0:DEPTH-1];
    reg [2:0]       head;
    reg [2:0]       tail;

    wire [DEPTH-1:0] entry_load;
    wire [DEPTH-1:0] entry_clk;
    wire [DEPTH-1:0] entry_match;
    reg [DEPTH-1:0]  head_entry;
    reg [DEPTH-1:0]  tail_entry;
    integer          k;
    wire [2:0]       head_next;
    wire [2:0]       tail_next;

    assign head_next = (head == DEPTH - 1) ? 3'd0 : head + 3'd1;
    assign tail_next = (tail == DEPTH - 1) ? 3'd0 : tail + 3'd1;

    // Pointers and valid bits
    always @(posedge clk) begin
        if (!reset_n || clear) begin
            head <= 3'd0;
            tail <= 3'd0;
        end else begin
            if (push) begin
                tail <= tail_next;
            end
            if (pop) begin
                head <= head_next;
            end
        end
    end

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            reg [19:0] region;
            reg [63:0] version;

            assign entry_region[i] = region;
            assign entry_version[i] = version;
            assign entry_load[i] = push & tail_entry[i];
            assign entry_match[i] = entry_valid[i] && entry_region[i] == query_region;

            always @(posedge clk) begin
                if (!reset_n || clear) begin
                    entry_valid[i] <= 1'b0;
                end else if (entry_load[i]) begin
                    entry_valid[i] <= 1'b1;
                end else if (pop && head_entry[i]) begin
                    entry_valid[i] <= 1'b0;
                end
            end

            mie_clock_gate u_gate (
                .clk        (clk),
                .enable     (entry_load[i]),
                .test_enable(scan_en),
                .gated_clk  (entry_clk[i])
            );

            always @(posedge entry_clk[i]) begin
                region <= push_region;
                version <= push_version;
            end
        end
    endgenerate

    // Pointers run from 0 to 5, so the other codes select entry 0
    always @(*) begin
        case (head)
            3'd1:    head_entry = 6'b000010;
            3'd2:    head_entry = 6'b000100;
            3'd3:    head_entry = 6'b001000;
            3'd4:    head_entry = 6'b010000;
            3'd5:    head_entry = 6'b100000;
            default: head_entry = 6'b000001;
        endcase
        case (tail)
            3'd1:    tail_entry = 6'b000010;
            3'd2:    tail_entry = 6'b000100;
            3'd3:    tail_entry = 6'b001000;
            3'd4:    tail_entry = 6'b010000;
            3'd5:    tail_entry = 6'b100000;
            default: tail_entry = 6'b000001;
        endcase
        head_region = 20'd0;
        head_version = 64'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            head_region = head_region | ({20{head_entry[k]}} & entry_region[k]);
            head_version = head_version | ({64{head_entry[k]}} & entry_version[k]);
        end
    end

    assign query_match = |entry_match;
    assign empty = ~|(entry_valid & head_entry);
    assign full = |(entry_valid & tail_entry);
    assign count = {2'd0, entry_valid[0]} + {2'd0, entry_valid[1]} + {2'd0, entry_valid[2]} +
                   {2'd0, entry_valid[3]} + {2'd0, entry_valid[4]} + {2'd0, entry_valid[5]};

endmodule
