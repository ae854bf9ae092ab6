module tb_csa;

    integer errors;
    integer i;

    // single cells, exhaustive
    reg  [4:0] bits;
    wire       fa_sum;
    wire       fa_carry;
    wire       c_sum;
    wire       c_carry;
    wire       c_out;

    full_adder u_fa (.a(bits[0]), .b(bits[1]), .c(bits[2]), .sum(fa_sum), .carry(fa_carry));
    compressor_4_2 u_c42 (.x1(bits[0]), .x2(bits[1]), .x3(bits[2]), .x4(bits[3]), .carry_in(bits[4]), .sum(c_sum), .carry(c_carry), .carry_out(c_out));

    // trees of every row count used in the design and a few more, 20-bit rows
    localparam WIDTH = 20;

    reg [17*WIDTH-1:0] rows;

    wire [2*WIDTH-1:0] out3;
    wire [2*WIDTH-1:0] out5;
    wire [2*WIDTH-1:0] out7;
    wire [3*WIDTH-1:0] out9;
    wire [4*WIDTH-1:0] out10;
    wire [2*WIDTH-1:0] out11;
    wire [4*WIDTH-1:0] out16;
    wire [2*WIDTH-1:0] out17;
    wire [4*WIDTH-1:0] out8;

    csa_tree #(.ROWS(3),  .WIDTH(WIDTH), .OUT_ROWS(2)) u_t3  (.rows(rows[3*WIDTH-1:0]),  .reduced(out3));
    csa_tree #(.ROWS(5),  .WIDTH(WIDTH), .OUT_ROWS(2)) u_t5  (.rows(rows[5*WIDTH-1:0]),  .reduced(out5));
    csa_tree #(.ROWS(7),  .WIDTH(WIDTH), .OUT_ROWS(2)) u_t7  (.rows(rows[7*WIDTH-1:0]),  .reduced(out7));
    csa_tree #(.ROWS(9),  .WIDTH(WIDTH), .OUT_ROWS(3)) u_t9  (.rows(rows[9*WIDTH-1:0]),  .reduced(out9));
    csa_tree #(.ROWS(10), .WIDTH(WIDTH), .OUT_ROWS(4)) u_t10 (.rows(rows[10*WIDTH-1:0]), .reduced(out10));
    csa_tree #(.ROWS(11), .WIDTH(WIDTH), .OUT_ROWS(2)) u_t11 (.rows(rows[11*WIDTH-1:0]), .reduced(out11));
    csa_tree #(.ROWS(16), .WIDTH(WIDTH), .OUT_ROWS(4)) u_t16 (.rows(rows[16*WIDTH-1:0]), .reduced(out16));
    csa_tree #(.ROWS(17), .WIDTH(WIDTH), .OUT_ROWS(2)) u_t17 (.rows(rows[17*WIDTH-1:0]), .reduced(out17));
    csa_tree #(.ROWS(8),  .WIDTH(WIDTH), .OUT_ROWS(4)) u_t8  (.rows(rows[8*WIDTH-1:0]),  .reduced(out8));

    function [63:0] total;
        input [17*WIDTH-1:0] vector;
        input integer        number;
        integer r;
        begin
            total = 64'd0;
            for (r = 0; r < number; r = r + 1) begin
                total = total + ((vector >> (r * WIDTH)) & ((64'd1 << WIDTH) - 1));
            end
        end
    endfunction

    task expect_equal;
        input [63:0] got;
        input [63:0] expected;
        input integer number;
        begin
            if (got !== expected) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("FAIL tree of %0d rows: got %0d expected %0d", number, got, expected);
                end
            end
        end
    endtask

    // exact: every row below 2^15, so no sum reaches 2^WIDTH and no carry may be lost
    task check_exact;
        begin
            #1;
            expect_equal(total(out3, 2),  total(rows, 3),  3);
            expect_equal(total(out5, 2),  total(rows, 5),  5);
            expect_equal(total(out7, 2),  total(rows, 7),  7);
            expect_equal(total(out9, 3),  total(rows, 9),  9);
            expect_equal(total(out10, 4), total(rows, 10), 10);
            expect_equal(total(out11, 2), total(rows, 11), 11);
            expect_equal(total(out16, 4), total(rows, 16), 16);
            expect_equal(total(out17, 2), total(rows, 17), 17);
            expect_equal(total(out8, 4),  total(rows, 8),  8);
        end
    endtask

    // full-range rows: the trees are exact modulo 2^WIDTH
    task check_modular;
        reg [63:0] mask;
        begin
            #1;
            mask = (64'd1 << WIDTH) - 1;
            expect_equal(total(out7, 2) & mask,  total(rows, 7) & mask,  7);
            expect_equal(total(out10, 4) & mask, total(rows, 10) & mask, 10);
            expect_equal(total(out16, 4) & mask, total(rows, 16) & mask, 16);
            expect_equal(total(out17, 2) & mask, total(rows, 17) & mask, 17);
        end
    endtask

    integer r;

    initial begin
        errors = 0;

        for (i = 0; i < 32; i = i + 1) begin
            bits = i;
            #1;
            if ({1'b0, fa_carry, fa_sum} != bits[0] + bits[1] + bits[2]) begin
                errors = errors + 1;
                $display("FAIL full adder %b", bits[2:0]);
            end
            if (c_sum + 2 * (c_carry + c_out) != bits[0] + bits[1] + bits[2] + bits[3] + bits[4]) begin
                errors = errors + 1;
                $display("FAIL compressor %b", bits);
            end
        end

        for (i = 0; i < 200000; i = i + 1) begin
            for (r = 0; r < 17; r = r + 1) begin
                rows[r*WIDTH +: WIDTH] = (i % 4 == 0) ? 20'h07fff : ($random & 20'h07fff);
            end
            check_exact;
            for (r = 0; r < 17; r = r + 1) begin
                rows[r*WIDTH +: WIDTH] = (i % 4 == 1) ? 20'hfffff : $random;
            end
            check_modular;
        end

        if (errors == 0) begin
            $display("PASS tb_csa");
        end else begin
            $display("FAIL tb_csa %0d errors", errors);
        end
        $finish;
    end

endmodule
