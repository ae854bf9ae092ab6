module tb_booth;

    // full size: the three lane multipliers, each to 2 rows and to the lane's partial rows
    reg  [16:0] pair;
    reg  [15:0] side;
    reg  [15:0] y16;
    reg  [16:0] y17;
    wire [23:0] digits16;
    wire [26:0] digits17;
    wire [26:0] negated17;

    booth_encoder #(.WIDTH(16), .NEGATE(0)) u_enc16 (.value(y16), .digits(digits16));
    booth_encoder #(.WIDTH(17), .NEGATE(0)) u_enc17 (.value(y17), .digits(digits17));
    booth_encoder #(.WIDTH(17), .NEGATE(1)) u_neg17 (.value(y17), .digits(negated17));

    wire [2*33-1:0] k1_pair;
    wire [3*33-1:0] k1_rows;
    wire [2*33-1:0] k2_pair;
    wire [4*33-1:0] k2_rows;
    wire [2*33-1:0] k3_pair;

    booth_multiplier #(.X_WIDTH(17), .DIGITS(8), .WIDTH(33), .OUT_ROWS(2)) u_k1 (.multiplicand(pair), .digits(digits16), .rows(k1_pair));
    booth_multiplier #(.X_WIDTH(17), .DIGITS(8), .WIDTH(33), .OUT_ROWS(3)) u_k1r (.multiplicand(pair), .digits(digits16), .rows(k1_rows));
    booth_multiplier #(.X_WIDTH(16), .DIGITS(9), .WIDTH(33), .OUT_ROWS(2)) u_k2 (.multiplicand(side), .digits(digits17), .rows(k2_pair));
    booth_multiplier #(.X_WIDTH(16), .DIGITS(9), .WIDTH(33), .OUT_ROWS(4)) u_k2r (.multiplicand(side), .digits(digits17), .rows(k2_rows));
    booth_multiplier #(.X_WIDTH(16), .DIGITS(9), .WIDTH(33), .OUT_ROWS(2)) u_k3 (.multiplicand(side), .digits(negated17), .rows(k3_pair));

    // reduced size for exhaustive runs: 5-bit multiplicand, 7-bit multiplier
    reg  [4:0]  small_x;
    reg  [6:0]  small_y;
    wire [11:0] small_digits;
    wire [11:0] small_negated;
    wire [2*12-1:0] small_rows;
    wire [2*12-1:0] small_negated_rows;

    booth_encoder #(.WIDTH(7), .NEGATE(0)) u_small_enc (.value(small_y), .digits(small_digits));
    booth_encoder #(.WIDTH(7), .NEGATE(1)) u_small_neg (.value(small_y), .digits(small_negated));
    booth_multiplier #(.X_WIDTH(5), .DIGITS(4), .WIDTH(12), .OUT_ROWS(2)) u_small (.multiplicand(small_x), .digits(small_digits), .rows(small_rows));
    booth_multiplier #(.X_WIDTH(5), .DIGITS(4), .WIDTH(12), .OUT_ROWS(2)) u_small_n (.multiplicand(small_x), .digits(small_negated), .rows(small_negated_rows));

    localparam [63:0] BIAS_K1    = 64'd2863267840;
    localparam [63:0] BIAS_SIDE  = 64'd5726601216;
    localparam [63:0] BIAS_SMALL = 64'd2720;

    integer errors;
    integer count;
    integer i;
    integer j;

    function [63:0] row_total;
        input [4*33-1:0] rows;
        input integer    number;
        input integer    width;
        integer r;
        begin
            row_total = 64'd0;
            for (r = 0; r < number; r = r + 1) begin
                row_total = row_total + ((rows >> (r * width)) & ((64'd1 << width) - 1));
            end
        end
    endfunction

    task check;
        input [63:0]  got;
        input [63:0]  expected;
        input [127:0] name;
        begin
            if (got !== expected) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("FAIL %0s x=%0d/%0d y=%0d/%0d got %0d expected %0d", name, $signed(pair), $signed(side), $signed(y16), $signed(y17), got, expected);
                end
            end
        end
    endtask

    reg signed [63:0] product;

    task check_full;
        begin
            #1;
            product = $signed(pair) * $signed(y16);
            check(row_total(k1_pair, 2, 33), product + BIAS_K1, "k1 pair");
            check(row_total(k1_rows, 3, 33), product + BIAS_K1, "k1 rows");
            product = $signed(side) * $signed(y17);
            check(row_total(k2_pair, 2, 33), product + BIAS_SIDE, "k2 pair");
            check(row_total(k2_rows, 4, 33), product + BIAS_SIDE, "k2 rows");
            product = -($signed(side) * $signed(y17));
            check(row_total(k3_pair, 2, 33), product + BIAS_SIDE, "k3 pair");
            count = count + 1;
        end
    endtask

    reg [63:0] extremes [0:7];

    initial begin
        errors = 0;
        count  = 0;

        // exhaustive at reduced width
        for (i = 0; i < 32; i = i + 1) begin
            for (j = 0; j < 128; j = j + 1) begin
                small_x = i;
                small_y = j;
                #1;
                product = $signed(small_x) * $signed(small_y);
                check(row_total(small_rows, 2, 12), product + BIAS_SMALL, "small");
                check(row_total(small_negated_rows, 2, 12), BIAS_SMALL - product, "small negated");
            end
        end
        $display("exhaustive 5x7: %0d cases", 32 * 128);

        // corners of the full-size ranges
        extremes[0] = 64'h0;
        extremes[1] = 64'h1;
        extremes[2] = 64'hffffffffffffffff;
        extremes[3] = 64'h7fff;
        extremes[4] = 64'hffffffffffff8000;
        extremes[5] = 64'hffff;
        extremes[6] = 64'hffffffffffff0000;
        extremes[7] = 64'h5555;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                pair = extremes[i][16:0];
                side = extremes[i][15:0];
                y16  = extremes[j][15:0];
                y17  = extremes[j][16:0];
                check_full;
            end
        end

        // random
        for (i = 0; i < 1000000; i = i + 1) begin
            pair = $random;
            side = $random;
            y16  = $random;
            y17  = $random;
            check_full;
        end

        $display("full size: %0d cases of k1, k2 and -k3", count);
        if (errors == 0) begin
            $display("PASS tb_booth");
        end else begin
            $display("FAIL tb_booth %0d errors", errors);
        end
        $finish;
    end

endmodule
