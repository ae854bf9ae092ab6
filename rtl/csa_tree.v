module csa_tree #(
    parameter ROWS     = 4,
    parameter WIDTH    = 8,
    parameter OUT_ROWS = 2
) (
    input  wire [ROWS*WIDTH-1:0]     rows,
    output wire [OUT_ROWS*WIDTH-1:0] reduced
);

    function integer rows_after;
        input integer count;
        begin
            rows_after = 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
        end
    endfunction

    function integer rows_at;
        input integer count;
        input integer level;
        integer step;
        begin
            for (step = 0; step < level; step = step + 1) begin
                count = rows_after(count);
            end
            rows_at = count;
        end
    endfunction

    function integer levels_for;
        input integer count;
        input integer target;
        integer step;
        begin
            levels_for = 0;
            for (step = 0; step < 16; step = step + 1) begin
                if (count > target) begin
                    count = rows_after(count);
                    levels_for = levels_for + 1;
                end
            end
        end
    endfunction

    localparam LEVELS = levels_for(ROWS, OUT_ROWS);
    localparam FINAL  = rows_at(ROWS, LEVELS);

    // level l, row i at [(l*ROWS+i)*WIDTH +: WIDTH]
    wire [(LEVELS+1)*ROWS*WIDTH-1:0] stage;

    assign stage[ROWS*WIDTH-1:0] = rows;

    genvar level;
    genvar group;
    genvar column;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam COUNT  = rows_at(ROWS, level);
            localparam GROUPS = COUNT / 4;
            localparam REST   = COUNT % 4;
            localparam NEXT   = rows_after(COUNT);
            localparam BASE   = level * ROWS * WIDTH;
            localparam TOP    = (level + 1) * ROWS * WIDTH;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] sum;
                wire [WIDTH-1:0] carry;
                wire [WIDTH:0]   chain;

                assign chain[0] = 1'b0;

                for (column = 0; column < WIDTH; column = column + 1) begin : g_column
                    compressor_4_2 u_compressor (
                        .x1        (stage[BASE + (4*group+0)*WIDTH + column]),
                        .x2        (stage[BASE + (4*group+1)*WIDTH + column]),
                        .x3        (stage[BASE + (4*group+2)*WIDTH + column]),
                        .x4        (stage[BASE + (4*group+3)*WIDTH + column]),
                        .carry_in  (chain[column]),
                        .sum       (sum[column]),
                        .carry     (carry[column]),
                        .carry_out (chain[column+1])
                    );
                end

                assign stage[TOP + (2*group+0)*WIDTH +: WIDTH] = sum;
                assign stage[TOP + (2*group+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
            end

            if (REST == 3) begin : g_counter
                wire [WIDTH-1:0] sum;
                wire [WIDTH-1:0] carry;

                for (column = 0; column < WIDTH; column = column + 1) begin : g_column
                    full_adder u_adder (
                        .a     (stage[BASE + (4*GROUPS+0)*WIDTH + column]),
                        .b     (stage[BASE + (4*GROUPS+1)*WIDTH + column]),
                        .c     (stage[BASE + (4*GROUPS+2)*WIDTH + column]),
                        .sum   (sum[column]),
                        .carry (carry[column])
                    );
                end

                assign stage[TOP + (2*GROUPS+0)*WIDTH +: WIDTH] = sum;
                assign stage[TOP + (2*GROUPS+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
            end else if (REST > 0) begin : g_pass
                assign stage[TOP + 2*GROUPS*WIDTH +: REST*WIDTH] = stage[BASE + 4*GROUPS*WIDTH +: REST*WIDTH];
            end

            if (NEXT < ROWS) begin : g_unused
                assign stage[TOP + NEXT*WIDTH +: (ROWS-NEXT)*WIDTH] = {(ROWS-NEXT)*WIDTH{1'b0}};
            end
        end

        if (FINAL < OUT_ROWS) begin : g_pad
            assign reduced = {{(OUT_ROWS-FINAL)*WIDTH{1'b0}}, stage[LEVELS*ROWS*WIDTH +: FINAL*WIDTH]};
        end else begin : g_out
            assign reduced = stage[LEVELS*ROWS*WIDTH +: OUT_ROWS*WIDTH];
        end
    endgenerate

endmodule
