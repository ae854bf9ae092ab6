module qform (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_last,
    input  wire [15:0] in_a,
    input  wire [36:0] in_b,
    output wire        out_valid,
    output wire [57:0] out_q
);

    // operand registers
    reg        valid_1;
    reg        first_1;
    reg        last_1;
    reg [15:0] a_1;
    reg [36:0] b_1;

    always @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= in_valid;
        end
    end

    always @(posedge clk) begin
        first_1 <= in_first;
        last_1 <= in_last;
        a_1 <= in_a;
        b_1 <= in_b;
    end

    // radix-4 booth rows, modulo 2^58
    wire [16:0] window = {a_1, 1'b0};
    wire [57:0] b_wide = {{21{b_1[36]}}, b_1};
    wire [57:0] row [0:8];
    wire [57:0] correction;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : booth
            wire [2:0]  bits = window[2 * k +: 3];
            wire        one = bits[0] ^ bits[1];
            wire        two = (bits == 3'b011) | (bits == 3'b100);
            wire        negative = bits[2];
            wire [57:0] magnitude = one ? b_wide : (two ? {b_wide[56:0], 1'b0} : 58'd0);
            wire [57:0] term = negative ? ~magnitude : magnitude;

            assign row[k] = term << (2 * k);
            assign correction[2 * k] = negative;
            assign correction[2 * k + 1] = 1'b0;
        end
    endgenerate

    assign correction[57:16] = 42'd0;
    assign row[8] = correction;

    // counter tree, nine rows to two
    wire [57:0] sum_a = row[0] ^ row[1] ^ row[2];
    wire [57:0] carry_a = {(row[0][56:0] & row[1][56:0]) | (row[0][56:0] & row[2][56:0]) | (row[1][56:0] & row[2][56:0]), 1'b0};
    wire [57:0] sum_b = row[3] ^ row[4] ^ row[5];
    wire [57:0] carry_b = {(row[3][56:0] & row[4][56:0]) | (row[3][56:0] & row[5][56:0]) | (row[4][56:0] & row[5][56:0]), 1'b0};
    wire [57:0] sum_c = row[6] ^ row[7] ^ row[8];
    wire [57:0] carry_c = {(row[6][56:0] & row[7][56:0]) | (row[6][56:0] & row[8][56:0]) | (row[7][56:0] & row[8][56:0]), 1'b0};

    wire [57:0] sum_d = sum_a ^ carry_a ^ sum_b;
    wire [57:0] carry_d = {(sum_a[56:0] & carry_a[56:0]) | (sum_a[56:0] & sum_b[56:0]) | (carry_a[56:0] & sum_b[56:0]), 1'b0};
    wire [57:0] sum_e = carry_b ^ sum_c ^ carry_c;
    wire [57:0] carry_e = {(carry_b[56:0] & sum_c[56:0]) | (carry_b[56:0] & carry_c[56:0]) | (sum_c[56:0] & carry_c[56:0]), 1'b0};

    wire [57:0] sum_f = sum_d ^ carry_d ^ sum_e;
    wire [57:0] carry_f = {(sum_d[56:0] & carry_d[56:0]) | (sum_d[56:0] & sum_e[56:0]) | (carry_d[56:0] & sum_e[56:0]), 1'b0};

    wire [57:0] sum_g = sum_f ^ carry_f ^ carry_e;
    wire [57:0] carry_g = {(sum_f[56:0] & carry_f[56:0]) | (sum_f[56:0] & carry_e[56:0]) | (carry_f[56:0] & carry_e[56:0]), 1'b0};

    reg        valid_2;
    reg        first_2;
    reg        last_2;
    reg [57:0] sum_2;
    reg [57:0] carry_2;

    always @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always @(posedge clk) begin
        first_2 <= first_1;
        last_2 <= last_1;
        sum_2 <= sum_g;
        carry_2 <= carry_g;
    end

    // accumulator
    reg [57:0] total;
    reg        done_3;
    wire [57:0] base = first_2 ? 58'd0 : total;

    always @(posedge clk) begin
        if (valid_2) begin
            total <= base + sum_2 + carry_2;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done_3 <= 1'b0;
        end else begin
            done_3 <= valid_2 & last_2;
        end
    end

    assign out_valid = done_3;
    assign out_q = total;

endmodule
