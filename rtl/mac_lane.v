module mac_lane #(
    parameter ELEMENTS     = 2,
    parameter FIRST_COLUMN = 0
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire                   enable,
    input  wire                   op_load,
    input  wire [32*ELEMENTS-1:0] op_elements,
    input  wire                   encode,
    output reg  [32*ELEMENTS-1:0] operand,
    input  wire                   load_bank0,
    input  wire                   load_bank1,
    input  wire [32*ELEMENTS-1:0] rdata_bank0,
    input  wire [32*ELEMENTS-1:0] rdata_bank1,
    input  wire [31:0]            broadcast,
    input  wire [3:0]             row,
    input  wire [2*ELEMENTS-1:0]  select,
    input  wire                   update,
    input  wire                   empty,
    input  wire [1:0]             shift_a,
    input  wire [4:0]             shift_b,
    input  wire [4:0]             shift_p,
    output reg  [33:0]            p_sum,
    output reg  [33:0]            p_carry,
    output reg  [33:0]            n_sum,
    output reg  [33:0]            n_carry,
    output reg                    diag,
    output wire [32*ELEMENTS-1:0] wdata,
    output wire                   big,
    output wire                   not_small
);

    // digits per element: c (8), d - c (9), -(c + d) (9)
    localparam DIGIT_BITS = 78;
    localparam [33:0] BIAS = 34'h1ffff0000;

    // clocks
    wire lane_clk;
    wire bank0_clk;
    wire bank1_clk;
    wire operand_clk;
    wire digit_clk;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (enable | rst),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    clock_gate u_bank0_gate (
        .clk         (clk),
        .enable      (load_bank0 | rst),
        .test_enable (scan_en),
        .gated_clk   (bank0_clk)
    );

    clock_gate u_bank1_gate (
        .clk         (clk),
        .enable      (load_bank1 | rst),
        .test_enable (scan_en),
        .gated_clk   (bank1_clk)
    );

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (op_load | rst),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    clock_gate u_digit_gate (
        .clk         (clk),
        .enable      (encode | rst),
        .test_enable (scan_en),
        .gated_clk   (digit_clk)
    );

    // operand registers
    always @(posedge operand_clk) begin
        operand <= op_elements;
    end

    wire [DIGIT_BITS*ELEMENTS-1:0] encoded;
    reg  [DIGIT_BITS*ELEMENTS-1:0] digits;

    genvar element;

    generate
        for (element = 0; element < ELEMENTS; element = element + 1) begin : g_operand
            wire [15:0] real_part;
            wire [15:0] imag_part;
            wire [16:0] difference;
            wire [16:0] total;

            assign real_part  = operand[32*element +: 16];
            assign imag_part  = operand[32*element+16 +: 16];
            assign difference = {imag_part[15], imag_part} - {real_part[15], real_part};
            assign total      = {imag_part[15], imag_part} + {real_part[15], real_part};

            booth_encoder #(
                .WIDTH  (16),
                .NEGATE (0)
            ) u_real (
                .value  (real_part),
                .digits (encoded[DIGIT_BITS*element +: 24])
            );

            booth_encoder #(
                .WIDTH  (17),
                .NEGATE (0)
            ) u_difference (
                .value  (difference),
                .digits (encoded[DIGIT_BITS*element+24 +: 27])
            );

            booth_encoder #(
                .WIDTH  (17),
                .NEGATE (1)
            ) u_total (
                .value  (total),
                .digits (encoded[DIGIT_BITS*element+51 +: 27])
            );
        end
    endgenerate

    always @(posedge digit_clk) begin
        digits <= encoded;
    end

    // memory data, registered straight from the macros
    reg [32*ELEMENTS-1:0] data_bank0;
    reg [32*ELEMENTS-1:0] data_bank1;

    always @(posedge bank0_clk) begin
        data_bank0 <= rdata_bank0;
    end

    always @(posedge bank1_clk) begin
        data_bank1 <= rdata_bank1;
    end

    // row, bank and column of the next cycle, kept beside the data they select
    reg [3:0]            row2;
    reg [2*ELEMENTS-1:0] select2;
    reg                  update2;

    always @(posedge lane_clk) begin
        row2    <= row;
        select2 <= select;
        update2 <= update;
    end

    // column select and pre-add
    wire [32*ELEMENTS-1:0]         element_terms;
    wire [DIGIT_BITS*ELEMENTS-1:0] digit_terms;
    wire [ELEMENTS-1:0]            diag_terms;
    reg  [31:0]                    selected;
    reg  [DIGIT_BITS-1:0]          selected_digits;
    wire [31:0]                    multiplicand;

    generate
        for (element = 0; element < ELEMENTS; element = element + 1) begin : g_select
            localparam [3:0] COLUMN = FIRST_COLUMN + element;

            wire column;

            assign column                                        = select2[element] | select2[ELEMENTS+element];
            assign element_terms[32*element +: 32]               = (data_bank0[32*element +: 32] & {32{select2[element]}}) | (data_bank1[32*element +: 32] & {32{select2[ELEMENTS+element]}});
            assign digit_terms[DIGIT_BITS*element +: DIGIT_BITS] = digits[DIGIT_BITS*element +: DIGIT_BITS] & {DIGIT_BITS{column}};
            assign diag_terms[element]                           = column & (row2 == COLUMN);
        end
    endgenerate

    integer index;

    always @(*) begin
        selected        = 32'd0;
        selected_digits = {DIGIT_BITS{1'b0}};
        for (index = 0; index < ELEMENTS; index = index + 1) begin
            selected        = selected | element_terms[32*index +: 32];
            selected_digits = selected_digits | digit_terms[DIGIT_BITS*index +: DIGIT_BITS];
        end
    end

    // an update multiplies h_r from the broadcast by the lane's own h_c
    assign multiplicand = update2 ? broadcast : selected;

    reg [16:0]           pair;
    reg [15:0]           side_a;
    reg [15:0]           side_b;
    reg [DIGIT_BITS-1:0] digits3;
    reg [31:0]           mantissa3;
    reg                  diag3;

    always @(posedge lane_clk) begin
        pair      <= {multiplicand[15], multiplicand[15:0]} + {multiplicand[31], multiplicand[31:16]};
        side_a    <= update2 ? multiplicand[31:16] : multiplicand[15:0];
        side_b    <= update2 ? multiplicand[15:0] : multiplicand[31:16];
        digits3   <= selected_digits;
        mantissa3 <= empty ? 32'd0 : selected;
        diag3     <= (|diag_terms) & (|selected) & ~update2;
    end

    // partial products and first levels
    wire [3*33-1:0] rows_pair;
    wire [4*33-1:0] rows_a;
    wire [4*33-1:0] rows_b;

    booth_multiplier #(
        .X_WIDTH  (17),
        .DIGITS   (8),
        .WIDTH    (33),
        .OUT_ROWS (3)
    ) u_pair (
        .multiplicand (pair),
        .digits       (digits3[23:0]),
        .rows         (rows_pair)
    );

    booth_multiplier #(
        .X_WIDTH  (16),
        .DIGITS   (9),
        .WIDTH    (33),
        .OUT_ROWS (4)
    ) u_side_a (
        .multiplicand (side_a),
        .digits       (digits3[50:24]),
        .rows         (rows_a)
    );

    booth_multiplier #(
        .X_WIDTH  (16),
        .DIGITS   (9),
        .WIDTH    (33),
        .OUT_ROWS (4)
    ) u_side_b (
        .multiplicand (side_b),
        .digits       (digits3[77:51]),
        .rows         (rows_b)
    );

    reg [3*33-1:0] rows_pair4;
    reg [4*33-1:0] rows_a4;
    reg [4*33-1:0] rows_b4;
    reg [31:0]     mantissa4;
    reg            diag4;

    always @(posedge lane_clk) begin
        rows_pair4 <= rows_pair;
        rows_a4    <= rows_a;
        rows_b4    <= rows_b;
        mantissa4  <= mantissa3;
        diag4      <= diag3;
    end

    // k1 + k2 and k1 - k3 as carry-save pairs
    wire [7*34-1:0] plus_rows;
    wire [7*34-1:0] minus_rows;
    wire [2*34-1:0] plus_pair;
    wire [2*34-1:0] minus_pair;

    generate
        for (element = 0; element < 3; element = element + 1) begin : g_common
            assign plus_rows[34*element +: 34]  = {1'b0, rows_pair4[33*element +: 33]};
            assign minus_rows[34*element +: 34] = {1'b0, rows_pair4[33*element +: 33]};
        end

        for (element = 0; element < 4; element = element + 1) begin : g_side
            assign plus_rows[34*(element+3) +: 34]  = {1'b0, rows_a4[33*element +: 33]};
            assign minus_rows[34*(element+3) +: 34] = {1'b0, rows_b4[33*element +: 33]};
        end
    endgenerate

    csa_tree #(
        .ROWS     (7),
        .WIDTH    (34),
        .OUT_ROWS (2)
    ) u_plus (
        .rows    (plus_rows),
        .reduced (plus_pair)
    );

    csa_tree #(
        .ROWS     (7),
        .WIDTH    (34),
        .OUT_ROWS (2)
    ) u_minus (
        .rows    (minus_rows),
        .reduced (minus_pair)
    );

    reg [31:0] mantissa5;

    always @(posedge lane_clk) begin
        p_sum     <= plus_pair[0 +: 34];
        p_carry   <= plus_pair[34 +: 34];
        n_sum     <= minus_pair[0 +: 34];
        n_carry   <= minus_pair[34 +: 34];
        mantissa5 <= mantissa4;
        diag      <= diag4;
    end

    // update adders: h_r conj(h_c) has Re on the sum pair and Im on the difference pair
    wire [15:0] result_i;
    wire [15:0] result_q;

    cov_update #(
        .BIAS (BIAS)
    ) u_update_i (
        .clk      (lane_clk),
        .sum      (p_sum),
        .carry    (p_carry),
        .mantissa (mantissa5[15:0]),
        .shift_a  (shift_a),
        .shift_b  (shift_b),
        .shift_p  (shift_p),
        .result   (result_i)
    );

    cov_update #(
        .BIAS (BIAS)
    ) u_update_q (
        .clk      (lane_clk),
        .sum      (n_sum),
        .carry    (n_carry),
        .mantissa (mantissa5[31:16]),
        .shift_a  (shift_a),
        .shift_b  (shift_b),
        .shift_p  (shift_p),
        .result   (result_q)
    );

    // write word: earlier columns of the row wait in a shift register
    generate
        if (ELEMENTS == 2) begin : g_pair
            reg [31:0] waiting;

            always @(posedge lane_clk) begin
                waiting <= {result_q, result_i};
            end

            assign wdata = {result_q, result_i, waiting};
        end else begin : g_wide
            reg [32*(ELEMENTS-1)-1:0] waiting;

            always @(posedge lane_clk) begin
                waiting <= {result_q, result_i, waiting[32*(ELEMENTS-1)-1:32]};
            end

            assign wdata = {result_q, result_i, waiting};
        end
    endgenerate

    // exponent flags
    wire big_i;
    wire big_q;
    wire outside_i;
    wire outside_q;

    assign big_i     = (result_i[15] != result_i[14]) | (result_i == 16'hc000);
    assign big_q     = (result_q[15] != result_q[14]) | (result_q == 16'hc000);
    assign outside_i = ((result_i[15:13] != 3'b000) & (result_i[15:13] != 3'b111)) | (result_i == 16'he000);
    assign outside_q = ((result_q[15:13] != 3'b000) & (result_q[15:13] != 3'b111)) | (result_q == 16'he000);
    assign big       = big_i | big_q;
    assign not_small = outside_i | outside_q;

endmodule
