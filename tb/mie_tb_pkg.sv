// Testbench package: keyed Ascon MAC, table numbering and the shared version model
`timescale 1ns/1ps

package mie_tb_pkg;

    localparam logic [63:0] SECTOR_IV = 64'h80400C0C00000001;
    localparam logic [63:0] NODE_IV   = 64'h80400C0C00000002;

    localparam int LEVELS     = 10;
    localparam int NODE_COUNT = 349525;

    localparam logic [1:0] OP_WRITE    = 2'd0;
    localparam logic [1:0] OP_READ     = 2'd1;
    localparam logic [1:0] OP_ADVANCE  = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    localparam logic [1:0] ST_OK      = 2'd0;
    localparam logic [1:0] ST_FAIL    = 2'd1;
    localparam logic [1:0] ST_RANGE   = 2'd2;
    localparam logic [1:0] ST_REFUSED = 2'd3;

    localparam int TAG_GIVEN = 0;
    localparam int TAG_GOOD  = 1;

    typedef logic [4:0][63:0] state_t;

    // Ascon permutation

    function automatic logic [63:0] rotate_right(logic [63:0] x, int n);
        return (x >> n) | (x << (64 - n));
    endfunction

    function automatic state_t ascon_round(state_t s, logic [7:0] constant);
        /* verilator no_inline_task */
        logic [63:0] x0, x1, x2, x3, x4;
        logic [63:0] t0, t1, t2, t3, t4;
        x0 = s[0];
        x1 = s[1];
        x2 = s[2] ^ {56'd0, constant};
        x3 = s[3];
        x4 = s[4];

        x0 ^= x4;
        x4 ^= x3;
        x2 ^= x1;
        t0 = ~x0 & x1;
        t1 = ~x1 & x2;
        t2 = ~x2 & x3;
        t3 = ~x3 & x4;
        t4 = ~x4 & x0;
        x0 ^= t1;
        x1 ^= t2;
        x2 ^= t3;
        x3 ^= t4;
        x4 ^= t0;
        x1 ^= x0;
        x0 ^= x4;
        x3 ^= x2;
        x2 = ~x2;

        s[0] = x0 ^ rotate_right(x0, 19) ^ rotate_right(x0, 28);
        s[1] = x1 ^ rotate_right(x1, 61) ^ rotate_right(x1, 39);
        s[2] = x2 ^ rotate_right(x2, 1) ^ rotate_right(x2, 6);
        s[3] = x3 ^ rotate_right(x3, 10) ^ rotate_right(x3, 17);
        s[4] = x4 ^ rotate_right(x4, 7) ^ rotate_right(x4, 41);
        return s;
    endfunction

    function automatic state_t permutation12(state_t s);
        /* verilator no_inline_task */
        for (int r = 0; r < 12; r++) begin
            s = ascon_round(s, 8'hF0 - 8'(r * 15));
        end
        return s;
    endfunction

    // Keyed MAC

    function automatic logic [63:0] keyed_mac(logic [63:0] iv, logic [127:0] key, logic [63:0] word3,
                                              logic [63:0] word4, logic [255:0] data);
        /* verilator no_inline_task */
        state_t s;
        s[0] = iv;
        s[1] = key[127:64];
        s[2] = key[63:0];
        s[3] = word3;
        s[4] = word4;
        s = permutation12(s);
        for (int i = 0; i < 4; i++) begin
            s[i] ^= data[64*i +: 64];
        end
        s[4] ^= 64'd1;
        s = permutation12(s);
        return s[0];
    endfunction

    function automatic logic [63:0] sector_mac(logic [127:0] key, logic [39:0] address, logic [63:0] version,
                                               logic [255:0] data);
        /* verilator no_inline_task */
        return keyed_mac(SECTOR_IV, key, {24'd0, address}, version, data);
    endfunction

    function automatic logic [63:0] node_mac(logic [127:0] key, logic [63:0] number, logic [255:0] words);
        /* verilator no_inline_task */
        logic [63:0] mac;
        mac = keyed_mac(NODE_IV, key, number, 64'd0, words);
        return (mac == 64'd0) ? 64'd1 : mac;
    endfunction

    // Table numbering

    function automatic int level_offset(int level);
        int offset;
        offset = 0;
        for (int l = 0; l < level; l++) begin
            offset += 1 << (18 - 2 * l);
        end
        return offset;
    endfunction

    function automatic int node_number(int level, int index);
        return level_offset(level) + index;
    endfunction

    function automatic int level_of(int number);
        for (int l = LEVELS - 1; l >= 0; l--) begin
            if (number >= level_offset(l)) return l;
        end
        return 0;
    endfunction

    function automatic int path_node(int region, int level);
        return node_number(level, region >> (2 * level + 2));
    endfunction

    // Shared model state, written by the controller agent and read by the table memory

    logic [127:0] captured_key = '0;
    logic [39:0]  table_base = '0;
    logic [63:0]  region_version [int unsigned];
    bit           model_armed = 1'b0;
    bit           model_integrity = 1'b0;
    bit           integrity_expected = 1'b0;
    bit           tamper_active = 1'b0;
    bit           core_reset_window = 1'b1;

    function automatic logic [63:0] version_of(int unsigned region);
        if (region_version.exists(region)) return region_version[region];
        return 64'd0;
    endfunction

    function automatic void clear_versions();
        region_version.delete();
    endfunction

endpackage
