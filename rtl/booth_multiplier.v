module booth_multiplier #(
    parameter X_WIDTH  = 16,
    parameter DIGITS   = 9,
    parameter WIDTH    = 33,
    parameter OUT_ROWS = 2
) (
    input  wire [X_WIDTH-1:0]        multiplicand,
    input  wire [3*DIGITS-1:0]       digits,
    output wire [OUT_ROWS*WIDTH-1:0] rows
);

    // Every row is kept unsigned by inverting its sign bit. The rows then sum to
    // the product plus 2^X_WIDTH * (4^DIGITS - 1) / 3, which the user removes.
    localparam ROWS = DIGITS + 1;

    wire [X_WIDTH+1:0]    extended;
    wire [ROWS*WIDTH-1:0] partial;

    assign extended = {multiplicand[X_WIDTH-1], multiplicand, 1'b0};

    genvar digit;
    genvar position;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire             negative;
            wire             one;
            wire             two;
            wire [X_WIDTH:0] selected;
            wire [X_WIDTH:0] row;

            assign negative = digits[3*digit];
            assign one      = digits[3*digit+1];
            assign two      = digits[3*digit+2];

            for (position = 0; position <= X_WIDTH; position = position + 1) begin : g_position
                assign selected[position] = ((one & extended[position+1]) | (two & extended[position])) ^ negative;
            end

            assign row = {~selected[X_WIDTH], selected[X_WIDTH-1:0]};

            // the previous digit's +1 sits in the two free bits below this row
            if (digit == 0) begin : g_first
                assign partial[0 +: WIDTH] = {{(WIDTH-X_WIDTH-1){1'b0}}, row};
            end else begin : g_next
                assign partial[digit*WIDTH +: WIDTH] = ({{(WIDTH-X_WIDTH-1){1'b0}}, row} << (2*digit)) | ({{(WIDTH-1){1'b0}}, digits[3*digit-3]} << (2*digit-2));
            end
        end

        assign partial[DIGITS*WIDTH +: WIDTH] = {{(WIDTH-1){1'b0}}, digits[3*DIGITS-3]} << (2*DIGITS-2);
    endgenerate

    csa_tree #(
        .ROWS     (ROWS),
        .WIDTH    (WIDTH),
        .OUT_ROWS (OUT_ROWS)
    ) u_tree (
        .rows    (partial),
        .reduced (rows)
    );

endmodule
