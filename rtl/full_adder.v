module full_adder (
    input  wire a,
    input  wire b,
    input  wire c,
    output wire sum,
    output wire carry
);

    wire half;

    assign half  = a ^ b;
    assign sum   = half ^ c;
    assign carry = (a & b) | (half & c);

endmodule
