// Ring of round units. Round r of a sector runs in unit (r-1) mod ROUND_UNITS, so a sector holds
// one ring position for 24 cycles and laps the ring 24/ROUND_UNITS times. The head takes the
// tail's state while that sector still runs, and otherwise loads a new sector and runs its
// round 1 in the same cycle. The sector data is absorbed on the way into round 13, straight
// from the SRAM output, and the tag leaves from the tail after round 24.
module mie_slice_ring #(
    parameter ROUND_UNITS = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [127:0] key,

    input  wire         new_valid,
    input  wire [3:0]   new_slot,
    input  wire [39:0]  new_address,
    input  wire [63:0]  new_version,
    output wire         head_free,

    output reg          absorb_read,
    output reg  [3:0]   absorb_slot,
    input  wire [255:0] read_data,

    output wire         prefetch_valid,
    output wire [3:0]   prefetch_slot,
    output wire         tail_done,
    output wire [3:0]   tail_slot,
    output wire [63:0]  tail_tag
);

    localparam LAPS         = 24 / ROUND_UNITS;
    localparam LAP_BITS     = (LAPS > 4) ? 3 : 2;
    localparam LAST_LAP     = LAPS - 1;
    localparam ABSORB_UNIT  = 12 % ROUND_UNITS;
    localparam REQUEST_UNIT = 9 % ROUND_UNITS;
    localparam REQUEST_LAP  = 9 / ROUND_UNITS;
    localparam TAIL         = ROUND_UNITS - 1;
    localparam BEFORE_TAIL  = ROUND_UNITS - 2;

    localparam [63:0] INITIAL_WORD = 64'h80400C0C00000001;

    reg  [ROUND_UNITS-1:0]          unit_valid;
    reg  [LAP_BITS*ROUND_UNITS-1:0] unit_lap;
    reg  [4*ROUND_UNITS-1:0]        unit_slot;
    wire [320*ROUND_UNITS-1:0]      unit_state;

    wire [ROUND_UNITS-1:0]          valid_in;
    wire [LAP_BITS*ROUND_UNITS-1:0] lap_in;
    wire [4*ROUND_UNITS-1:0]        slot_in;
    wire [320*ROUND_UNITS-1:0]      state_in;

    reg                             absorb_now;

    // tail
    wire [LAP_BITS-1:0] tail_lap     = unit_lap[LAP_BITS*TAIL +: LAP_BITS];
    wire [319:0]        tail_state   = unit_state[320*TAIL +: 320];
    wire                tail_running = unit_valid[TAIL] & (tail_lap != LAST_LAP[LAP_BITS-1:0]);

    assign head_free = ~tail_running;
    assign tail_done = unit_valid[TAIL] & (tail_lap == LAST_LAP[LAP_BITS-1:0]);
    assign tail_slot = unit_slot[4*TAIL +: 4];
    assign tail_tag  = tail_state[319:256];

    // absorption: x0..x3 take data words 0..3, x4 the final-block bit
    wire [319:0] absorb_word = {read_data[63:0], read_data[127:64], read_data[191:128], read_data[255:192], 64'd1};
    wire [319:0] absorb_mask = absorb_word & {320{absorb_now}};

    // new sector
    wire [319:0] new_state = {INITIAL_WORD, key, 24'd0, new_address, new_version};

    // position of the round within p12, for its constant
    function [3:0] round_index_of;
        input [LAP_BITS-1:0] lap;
        input [4:0]          unit;
        reg   [4:0]          position;
        begin
            position       = {{(5-LAP_BITS){1'b0}}, lap} * ROUND_UNITS[4:0] + unit;
            round_index_of = (position >= 5'd12) ? position[3:0] - 4'd12 : position[3:0];
        end
    endfunction

    // units
    genvar k;
    generate
        for (k = 0; k < ROUND_UNITS; k = k + 1) begin : unit
            wire [LAP_BITS-1:0] lap = lap_in[LAP_BITS*k +: LAP_BITS];
            wire [3:0]          round_index = round_index_of(lap, k);

            if (k == 0) begin : head
                wire [319:0] feedback = (ABSORB_UNIT == 0) ? (tail_state ^ absorb_mask) : tail_state;

                assign valid_in[0]            = tail_running | new_valid;
                assign lap_in[0 +: LAP_BITS]  = tail_running ? (tail_lap + 1'b1) : {LAP_BITS{1'b0}};
                assign slot_in[0 +: 4]        = tail_running ? tail_slot : new_slot;
                assign state_in[0 +: 320]     = tail_running ? feedback : new_state;
            end else begin : body
                wire [319:0] previous = unit_state[320*(k-1) +: 320];

                assign valid_in[k]                   = unit_valid[k-1];
                assign lap_in[LAP_BITS*k +: LAP_BITS] = unit_lap[LAP_BITS*(k-1) +: LAP_BITS];
                assign slot_in[4*k +: 4]             = unit_slot[4*(k-1) +: 4];
                assign state_in[320*k +: 320]        = (k == ABSORB_UNIT) ? (previous ^ absorb_mask) : previous;
            end

            mie_slice_round_unit u_unit (
                .clk           (clk),
                .scan_en       (scan_en),
                .load          (valid_in[k]),
                .state_in      (state_in[320*k +: 320]),
                .round_constant({~round_index, round_index}),
                .state_out     (unit_state[320*k +: 320])
            );
        end
    endgenerate

    // slot metadata
    always @(posedge clk) begin
        if (!rst_n) begin
            unit_valid <= {ROUND_UNITS{1'b0}};
        end else begin
            unit_valid <= valid_in;
        end
    end

    always @(posedge clk) begin
        unit_lap  <= lap_in;
        unit_slot <= slot_in;
    end

    // The absorption read is issued while round 12 runs, so that the data sits on the SRAM
    // output when round 13 starts. It is decided a cycle earlier, from round 10, to keep the
    // ring registers off the SRAM pins.
    always @(posedge clk) begin
        if (!rst_n) begin
            absorb_read <= 1'b0;
            absorb_now  <= 1'b0;
        end else begin
            absorb_read <= unit_valid[REQUEST_UNIT] & (unit_lap[LAP_BITS*REQUEST_UNIT +: LAP_BITS] == REQUEST_LAP[LAP_BITS-1:0]);
            absorb_now  <= absorb_read;
        end
    end

    always @(posedge clk) begin
        absorb_slot <= unit_slot[4*REQUEST_UNIT +: 4];
    end

    // the sector entering the tail finishes next cycle
    assign prefetch_valid = unit_valid[BEFORE_TAIL] & (unit_lap[LAP_BITS*BEFORE_TAIL +: LAP_BITS] == LAST_LAP[LAP_BITS-1:0]);
    assign prefetch_slot  = unit_slot[4*BEFORE_TAIL +: 4];

endmodule
