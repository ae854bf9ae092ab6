module booth_encoder #(
    parameter WIDTH  = 16,
    parameter NEGATE = 0,
    parameter DIGITS = (WIDTH + 1) / 2
) (
    input  wire [WIDTH-1:0]    value,
    output wire [3*DIGITS-1:0] digits
);

    // digit i at [3i+2:3i] = {two, one, neg}
    wire [2*DIGITS:0] bits;

    genvar digit;
    genvar position;

    generate
        assign bits[0] = 1'b0;

        for (position = 0; position < 2*DIGITS; position = position + 1) begin : g_extend
            assign bits[position+1] = value[(position < WIDTH) ? position : WIDTH-1];
        end

        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire low;
            wire middle;
            wire high;

            assign low    = bits[2*digit];
            assign middle = bits[2*digit+1];
            assign high   = bits[2*digit+2];

            assign digits[3*digit]   = (NEGATE != 0) ? ~high : high;
            assign digits[3*digit+1] = middle ^ low;
            assign digits[3*digit+2] = (high & ~middle & ~low) | (~high & middle & low);
        end
    endgenerate

endmodule
