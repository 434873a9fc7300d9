// Table walker: fills and spills versions through the hash tree, and keeps its root.
// An operation reads the ten nodes on its region's path once each, from leaf to top. The
// first 12 rounds of a node's MAC run while its read is in flight, and the node is absorbed
// in round 13. A spill then puts the new version (or the child's new MAC) into the node,
// writes it back and hashes it a second time.
module mie_version_walker (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [127:0] key,
    input  wire [34:0]  cfg_table_base,
    input  wire         op_valid,
    input  wire         op_spill,
    input  wire [19:0]  op_region,
    input  wire [63:0]  op_version,
    output wire         op_ready,
    output reg          done_valid,
    output wire         done_spill,
    output wire [19:0]  done_region,
    output wire [63:0]  done_version,
    output reg          done_fail,
    output reg          tbl_req_valid,
    input  wire         tbl_req_ready,
    output reg          tbl_req_write,
    output wire [39:5]  tbl_req_addr,
    output wire [255:0] tbl_req_data,
    input  wire         tbl_rsp_valid,
    input  wire [255:0] tbl_rsp_data
);

    localparam [1:0]  PHASE_IDLE   = 2'd0;
    localparam [1:0]  PHASE_HASH   = 2'd1;
    localparam [1:0]  PHASE_FINISH = 2'd2;
    localparam [3:0]  TOP_LEVEL    = 4'd9;
    localparam [63:0] NODE_IV      = 64'h80400C0C00000002;

    reg [1:0]   phase;
    reg         stopped;
    reg         spill;
    reg [19:0]  region;
    reg [63:0]  version;
    reg [3:0]   level;
    reg         second_pass;
    reg [3:0]   round;
    reg         second_half;
    reg [319:0] state;
    reg [255:0] node;
    reg         node_present;
    reg         node_zero;
    reg         outstanding;
    reg         address_low_step;
    reg         address_high_step;
    reg         address_carry;
    reg [34:0]  node_address;
    reg [63:0]  mac_old;
    reg [63:0]  mac_new;
    reg [63:0]  root;

    reg [18:0]  node_number;
    reg [1:0]   slot;
    reg [18:0]  next_node_number;
    reg [1:0]   next_slot;
    reg [7:0]   round_constant;

    wire         accept;
    wire         level_start;
    wire         level_clear;
    wire [19:0]  address_low;
    wire         memory_busy;
    wire         read_response;
    wire         absorb_round;
    wire         hash_step;
    wire         check_step;
    wire [63:0]  slot_word;
    wire         slot_valid;
    wire         check_fail;
    wire [63:0]  replacement;
    wire [255:0] node_updated;
    wire [319:0] key_state;
    wire [319:0] absorb_state;
    wire [319:0] round_input;
    wire [319:0] round_output;
    wire [63:0]  mac_value;
    wire [63:0]  top_mac;
    wire         root_valid;
    wire         begin_second_pass;
    wire         level_done;
    wire         write_step;

    assign op_ready = phase == PHASE_IDLE && !stopped;
    assign accept = op_valid && op_ready;
    assign memory_busy = tbl_req_valid || outstanding;
    assign read_response = tbl_rsp_valid && outstanding && !tbl_req_write;

    assign done_spill = spill;
    assign done_region = region;
    assign done_version = version;
    assign tbl_req_addr = node_address;
    assign tbl_req_data = node;

    // Node number and path word of the next level
    // Each level's offset has its bits above the widest node index of that level, so an OR
    // takes the place of the add. Both are registered when the level starts, to keep the
    // decode out of the first round.
    always @(*) begin
        case (level)
            4'd0:    next_node_number = {3'b100, region[19:4]};
            4'd1:    next_node_number = {5'b10100, region[19:6]};
            4'd2:    next_node_number = {7'b1010100, region[19:8]};
            4'd3:    next_node_number = {9'b101010100, region[19:10]};
            4'd4:    next_node_number = {11'b10101010100, region[19:12]};
            4'd5:    next_node_number = {13'b1010101010100, region[19:14]};
            4'd6:    next_node_number = {15'b101010101010100, region[19:16]};
            4'd7:    next_node_number = {17'b10101010101010100, region[19:18]};
            default: next_node_number = 19'b1010101010101010100;
        endcase
    end

    always @(*) begin
        case (level)
            4'd0:    next_slot = region[3:2];
            4'd1:    next_slot = region[5:4];
            4'd2:    next_slot = region[7:6];
            4'd3:    next_slot = region[9:8];
            4'd4:    next_slot = region[11:10];
            4'd5:    next_slot = region[13:12];
            4'd6:    next_slot = region[15:14];
            4'd7:    next_slot = region[17:16];
            default: next_slot = region[19:18];
        endcase
    end

    always @(posedge core_clk) begin
        if (accept) begin
            node_number <= {1'b0, op_region[19:2]};
            slot <= op_region[1:0];
        end else if (level_done) begin
            node_number <= next_node_number;
            slot <= next_slot;
        end
    end

    assign slot_word = node[{slot, 6'd0} +: 64];

    // Check of the level below
    // It runs in the absorb cycle of the parent, while the child's old MAC and zero flag
    // are still held.
    assign slot_valid = slot_word == mac_old || (slot_word == 64'd0 && node_zero);
    assign check_fail = level != 4'd0 && !slot_valid;

    // New node for a spill
    assign replacement = (level == 4'd0) ? version : mac_new;
    assign node_updated[63:0] = (slot == 2'd0) ? replacement : node[63:0];
    assign node_updated[127:64] = (slot == 2'd1) ? replacement : node[127:64];
    assign node_updated[191:128] = (slot == 2'd2) ? replacement : node[191:128];
    assign node_updated[255:192] = (slot == 2'd3) ? replacement : node[255:192];

    // Round unit
    always @(*) begin
        case (round)
            4'd0:    round_constant = 8'hF0;
            4'd1:    round_constant = 8'hE1;
            4'd2:    round_constant = 8'hD2;
            4'd3:    round_constant = 8'hC3;
            4'd4:    round_constant = 8'hB4;
            4'd5:    round_constant = 8'hA5;
            4'd6:    round_constant = 8'h96;
            4'd7:    round_constant = 8'h87;
            4'd8:    round_constant = 8'h78;
            4'd9:    round_constant = 8'h69;
            4'd10:   round_constant = 8'h5A;
            default: round_constant = 8'h4B;
        endcase
    end

    assign key_state = {NODE_IV, key, 45'd0, node_number, 64'd0};
    assign absorb_state = {node[63:0], node[127:64], node[191:128], node[255:192], 64'd1};
    assign absorb_round = round == 4'd0 && second_half;

    assign round_input = (round == 4'd0 && !second_half) ? key_state :
                         absorb_round ? state ^ absorb_state :
                         state;

    mie_ascon_round u_round (
        .state_in      (round_input),
        .round_constant(round_constant),
        .state_out     (round_output)
    );

    // The absorb round waits for the node to arrive.
    assign hash_step = phase == PHASE_HASH && (!absorb_round || node_present);
    assign check_step = hash_step && absorb_round && !second_pass;

    always @(posedge core_clk) begin
        if (hash_step) begin
            state <= round_output;
        end
    end

    // MAC of the hashed node and the root check
    assign mac_value = (state[319:256] == 64'd0) ? 64'd1 : state[319:256];
    assign top_mac = second_pass ? mac_old : mac_value;
    assign root_valid = root == top_mac || (root == 64'd0 && node_zero);

    // Operation control
    assign begin_second_pass = phase == PHASE_FINISH && spill && !second_pass;
    assign level_done = phase == PHASE_FINISH && (!spill || (second_pass && !memory_busy));
    assign level_start = accept || (level_done && level != TOP_LEVEL);
    assign level_clear = phase == PHASE_IDLE || level_done;
    assign write_step = check_step && spill && !check_fail;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            phase <= PHASE_IDLE;
            stopped <= 1'b0;
            root <= 64'd0;
            done_valid <= 1'b0;
            done_fail <= 1'b0;
        end else begin
            done_valid <= 1'b0;
            done_fail <= 1'b0;

            if (level_start) begin
                phase <= PHASE_HASH;
            end

            if (check_step && check_fail) begin
                phase <= PHASE_IDLE;
                stopped <= 1'b1;
                done_valid <= 1'b1;
                done_fail <= 1'b1;
            end else if (hash_step && round == 4'd11 && second_half) begin
                phase <= PHASE_FINISH;
            end

            if (begin_second_pass) begin
                phase <= PHASE_HASH;
            end

            if (level_done && level == TOP_LEVEL) begin
                phase <= PHASE_IDLE;
                stopped <= !root_valid;
                done_valid <= 1'b1;
                done_fail <= !root_valid;
                if (spill && root_valid) begin
                    root <= mac_value;
                end
            end
        end
    end

    // Operation, level and round registers
    always @(posedge core_clk) begin
        if (accept) begin
            spill <= op_spill;
            region <= op_region;
            version <= op_version;
            level <= 4'd0;
        end

        // A MAC leaves both counters at zero, so only a stop in the middle needs them cleared.
        if (phase == PHASE_IDLE) begin
            round <= 4'd0;
            second_half <= 1'b0;
        end

        if (level_clear) begin
            second_pass <= 1'b0;
        end

        if (hash_step) begin
            if (round == 4'd11) begin
                round <= 4'd0;
                second_half <= !second_half;
            end else begin
                round <= round + 4'd1;
            end
        end

        if (check_step) begin
            node_zero <= node == 256'd0;
        end

        if (check_step && level == 4'd0 && !spill) begin
            version <= slot_word;
        end

        if (phase == PHASE_FINISH && !second_pass) begin
            mac_old <= mac_value;
        end

        if (phase == PHASE_FINISH && second_pass) begin
            mac_new <= mac_value;
        end

        if (begin_second_pass) begin
            second_pass <= 1'b1;
        end

        if (level_done) begin
            level <= level + 4'd1;
        end
    end

    // Node address
    // The base is added in two steps to keep the carry chain short. The key rounds of the
    // MAC start at once, so the extra cycle before the read is hidden.
    assign address_low = {1'b0, cfg_table_base[18:0]} + {1'b0, node_number};

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            address_low_step <= 1'b0;
            address_high_step <= 1'b0;
        end else begin
            address_low_step <= level_start;
            address_high_step <= address_low_step;
        end
    end

    always @(posedge core_clk) begin
        if (address_low_step) begin
            node_address <= {cfg_table_base[34:19], address_low[18:0]};
            address_carry <= address_low[19];
        end

        if (address_high_step && address_carry) begin
            node_address[34:19] <= node_address[34:19] + 16'd1;
        end
    end

    // Table port
    // The node is replaced in place once it has been absorbed. The buffer then holds the
    // write data until the write is answered, and the next read goes out only after that.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            tbl_req_valid <= 1'b0;
            outstanding <= 1'b0;
        end else begin
            if (address_high_step || write_step) begin
                tbl_req_valid <= 1'b1;
            end else if (tbl_req_ready) begin
                tbl_req_valid <= 1'b0;
            end

            if (tbl_req_valid && tbl_req_ready) begin
                outstanding <= 1'b1;
            end else if (tbl_rsp_valid) begin
                outstanding <= 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (level_clear) begin
            tbl_req_write <= 1'b0;
        end else if (write_step) begin
            tbl_req_write <= 1'b1;
        end

        if (level_clear) begin
            node_present <= 1'b0;
        end else if (read_response) begin
            node_present <= 1'b1;
        end

        if (read_response) begin
            node <= tbl_rsp_data;
        end else if (write_step) begin
            node <= node_updated;
        end
    end

endmodule
