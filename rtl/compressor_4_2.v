module compressor_4_2 (
    input  wire x1,
    input  wire x2,
    input  wire x3,
    input  wire x4,
    input  wire carry_in,
    output wire sum,
    output wire carry,
    output wire carry_out
);

    wire partial;

    // carry_out must not depend on carry_in, so the late input goes to the second adder
    full_adder u_first (
        .a     (x1),
        .b     (x2),
        .c     (x3),
        .sum   (partial),
        .carry (carry_out)
    );

    full_adder u_second (
        .a     (partial),
        .b     (x4),
        .c     (carry_in),
        .sum   (sum),
        .carry (carry)
    );

endmodule
