module prefix_adder #(
    parameter WIDTH = 41
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    function integer levels_for;
        input integer width;
        integer span;
        begin
            levels_for = 0;
            for (span = 1; span < width; span = span * 2) begin
                levels_for = levels_for + 1;
            end
        end
    endfunction

    localparam LEVELS = levels_for(WIDTH);

    // Kogge-Stone: level l holds group generate and propagate over 2^l bits
    wire [(LEVELS+1)*WIDTH-1:0] generate_bits;
    wire [(LEVELS+1)*WIDTH-1:0] propagate_bits;
    wire [WIDTH-1:0]            half;
    wire [WIDTH-1:0]            carry;

    assign half                      = a ^ b;
    assign generate_bits[WIDTH-1:0]  = a & b;
    assign propagate_bits[WIDTH-1:0] = half;

    genvar level;
    genvar position;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam SPAN = 1 << level;
            localparam BASE = level * WIDTH;
            localparam TOP  = (level + 1) * WIDTH;

            for (position = 0; position < WIDTH; position = position + 1) begin : g_position
                if (position < SPAN) begin : g_keep
                    assign generate_bits[TOP + position]  = generate_bits[BASE + position];
                    assign propagate_bits[TOP + position] = propagate_bits[BASE + position];
                end else begin : g_merge
                    assign generate_bits[TOP + position]  = generate_bits[BASE + position] | (propagate_bits[BASE + position] & generate_bits[BASE + position - SPAN]);
                    assign propagate_bits[TOP + position] = propagate_bits[BASE + position] & propagate_bits[BASE + position - SPAN];
                end
            end
        end
    endgenerate

    assign carry = {generate_bits[LEVELS*WIDTH +: WIDTH-1], 1'b0};
    assign sum   = half ^ carry;

endmodule
