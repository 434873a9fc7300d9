// One round of the Ascon permutation (Ascon v1.2, Submission to NIST, section 2.6)
module mie_ascon_round (
    input  wire [319:0] state_in,
    input  wire [7:0]   round_constant,
    output wire [319:0] state_out
);

    wire [63:0] x0 = state_in[319:256];
    wire [63:0] x1 = state_in[255:192];
    wire [63:0] x2 = state_in[191:128];
    wire [63:0] x3 = state_in[127:64];
    wire [63:0] x4 = state_in[63:0];

    // constant addition
    wire [63:0] c2 = x2 ^ {56'd0, round_constant};

    // substitution layer, bit-sliced
    wire [63:0] a0 = x0 ^ x4;
    wire [63:0] a2 = c2 ^ x1;
    wire [63:0] a4 = x4 ^ x3;
    wire [63:0] b0 = a0 ^ (~x1 & a2);
    wire [63:0] b1 = x1 ^ (~a2 & x3);
    wire [63:0] b2 = a2 ^ (~x3 & a4);
    wire [63:0] b3 = x3 ^ (~a4 & a0);
    wire [63:0] b4 = a4 ^ (~a0 & x1);
    wire [63:0] s0 = b0 ^ b4;
    wire [63:0] s1 = b1 ^ b0;
    wire [63:0] s2 = ~b2;
    wire [63:0] s3 = b3 ^ b2;
    wire [63:0] s4 = b4;

    // linear diffusion layer
    wire [63:0] l0 = s0 ^ {s0[18:0], s0[63:19]} ^ {s0[27:0], s0[63:28]};
    wire [63:0] l1 = s1 ^ {s1[60:0], s1[63:61]} ^ {s1[38:0], s1[63:39]};
    wire [63:0] l2 = s2 ^ {s2[0], s2[63:1]} ^ {s2[5:0], s2[63:6]};
    wire [63:0] l3 = s3 ^ {s3[9:0], s3[63:10]} ^ {s3[16:0], s3[63:17]};
    wire [63:0] l4 = s4 ^ {s4[6:0], s4[63:7]} ^ {s4[40:0], s4[63:41]};

    assign state_out = {l0, l1, l2, l3, l4};

endmodule
