module arith_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        cmd_start,
    input  wire        gain_phase,
    input  wire        pm_done,
    input  wire        bal_done,
    input  wire        scale_finish,
    input  wire        seq_request,
    input  wire [1:0]  seq_function,
    input  wire [57:0] seq_a,
    input  wire [16:0] seq_b,
    input  wire [5:0]  seq_shift,
    input  wire [6:0]  seq_tag,
    output wire        seq_product_valid,
    output wire        seq_newton_valid,
    input  wire        scalar_request,
    input  wire [1:0]  scalar_function,
    input  wire [57:0] scalar_a,
    input  wire [16:0] scalar_b,
    input  wire [5:0]  scalar_shift,
    input  wire [6:0]  scalar_tag,
    output wire        scalar_product_valid,
    output wire        scalar_newton_valid,
    input  wire        out_request,
    input  wire [1:0]  out_function,
    input  wire [57:0] out_a,
    input  wire [16:0] out_b,
    input  wire [5:0]  out_shift,
    input  wire [6:0]  out_tag,
    output wire        out_product_valid,
    output wire        out_newton_valid,
    output wire [57:0] product,
    output wire        product_over,
    output wire [6:0]  product_tag,
    output wire [16:0] newton_mantissa,
    output wire [5:0]  newton_exponent
);

    localparam CLIENT_NONE = 2'd0;
    localparam CLIENT_SEQUENCER = 2'd1;
    localparam CLIENT_SCALAR = 2'd2;
    localparam CLIENT_OUTPUT = 2'd3;

    localparam FUNCTION_PRODUCT = 2'd0;
    localparam FUNCTION_RECIP = 2'd1;
    localparam FUNCTION_RSQRT = 2'd2;

    // rows of the booth multiplier sum to the product plus this constant
    localparam [74:0] CORRECTION = 75'h15555 << 58;

    reg [1:0] client;
    reg       gain_phase_q;
    reg       n2_valid;
    reg       n3_valid;
    reg       w0_valid;
    reg       w1_valid;
    reg       w2_valid;
    reg       w3_valid;
    reg       newton_valid;

    // unit clock
    wire unit_clk;
    wire in_flight = n2_valid | n3_valid | w0_valid | w1_valid | w2_valid | w3_valid | newton_valid;
    wire unit_enable = rst | gain_phase | pm_done | bal_done | (client != CLIENT_NONE) | in_flight;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // client select
    wire gain_start = gain_phase & ~gain_phase_q;
    wire flush = rst | cmd_start | gain_start | pm_done | bal_done | scale_finish;

    always @(posedge unit_clk) begin
        if (rst) begin
            gain_phase_q <= 1'b0;
        end else begin
            gain_phase_q <= gain_phase;
        end
    end

    always @(posedge unit_clk) begin
        if (rst || cmd_start) begin
            client <= CLIENT_NONE;
        end else if (gain_start) begin
            client <= CLIENT_SEQUENCER;
        end else if (pm_done) begin
            client <= CLIENT_SCALAR;
        end else if (bal_done) begin
            client <= CLIENT_OUTPUT;
        end else if (scale_finish) begin
            client <= CLIENT_NONE;
        end
    end

    // request of the selected client
    wire from_sequencer = client == CLIENT_SEQUENCER;
    wire from_scalar = client == CLIENT_SCALAR;
    wire from_output = client == CLIENT_OUTPUT;

    wire        request = (from_sequencer & seq_request) | (from_scalar & scalar_request) | (from_output & out_request);
    wire [1:0]  request_function = ({2{from_sequencer}} & seq_function) | ({2{from_scalar}} & scalar_function) | ({2{from_output}} & out_function);
    wire [57:0] request_a = ({58{from_sequencer}} & seq_a) | ({58{from_scalar}} & scalar_a) | ({58{from_output}} & out_a);
    wire [16:0] request_b = ({17{from_sequencer}} & seq_b) | ({17{from_scalar}} & scalar_b) | ({17{from_output}} & out_b);
    wire [5:0]  request_shift = ({6{from_sequencer}} & seq_shift) | ({6{from_scalar}} & scalar_shift) | ({6{from_output}} & out_shift);
    wire [6:0]  request_tag = ({7{from_sequencer}} & seq_tag) | ({7{from_scalar}} & scalar_tag) | ({7{from_output}} & out_tag);

    wire take_product = request & (request_function == FUNCTION_PRODUCT);
    wire take_newton = request & (request_function != FUNCTION_PRODUCT);

    // leading zeros
    reg [5:0] zeros;
    integer   k;

    always @(*) begin
        zeros = 6'd0;
        for (k = 0; k < 56; k = k + 1) begin
            if (request_a[k]) begin
                zeros = 6'd55 - k[5:0];
            end
        end
    end

    reg [55:0] n2_x;
    reg [5:0]  n2_zeros;
    reg        n2_zero;
    reg        n2_rsqrt;

    always @(posedge unit_clk) begin
        if (flush) begin
            n2_valid <= 1'b0;
        end else begin
            n2_valid <= take_newton;
        end
        n2_x <= request_a[55:0];
        n2_zeros <= zeros;
        n2_zero <= ~|request_a[55:0];
        n2_rsqrt <= request_function == FUNCTION_RSQRT;
    end

    // normalize: to [2^15, 2^16) for the reciprocal, by an even shift to
    // [2^14, 2^16) for the reciprocal square root
    wire [5:0]  normal_shift = n2_rsqrt ? {n2_zeros[5:1], 1'b0} : n2_zeros;
    wire [55:0] normal = n2_x << normal_shift;

    reg [15:0] n3_mantissa;
    reg [5:0]  n3_exponent;
    reg        n3_zero;
    reg        n3_rsqrt;

    always @(posedge unit_clk) begin
        if (flush) begin
            n3_valid <= 1'b0;
        end else begin
            n3_valid <= n2_valid;
        end
        n3_mantissa <= normal[55:40];
        n3_exponent <= n2_rsqrt ? 6'd27 - {1'b0, n2_zeros[5:1]} : 6'd55 - n2_zeros;
        n3_zero <= n2_zero;
        n3_rsqrt <= n2_rsqrt;
    end

    // newton state beside each pass: value, exponent, zero, function, pass
    reg [57:0] w3_result;
    reg        w3_newton;
    reg [25:0] w3_field;

    wire [15:0] w3_value = w3_field[15:0];
    wire        w3_rsqrt = w3_field[23];
    wire [1:0]  w3_pass = w3_field[25:24];
    wire        w3_last = w3_rsqrt ? (w3_pass == 2'd2) : (w3_pass == 2'd1);
    wire        reentry = w3_valid & w3_newton & ~w3_last;

    // seeds, from the new mantissa or, for the second reciprocal square
    // root pass, from the mantissa that the first pass carried
    wire [15:0] seed_index = reentry ? w3_value : n3_mantissa;
    wire        seed_rsqrt = reentry ? w3_rsqrt : n3_rsqrt;
    wire [15:0] recip_seed;
    wire [15:0] rsqrt_seed;

    recip_table u_recip_table (
        .index (seed_index[14:8]),
        .value (recip_seed)
    );

    rsqrt_table u_rsqrt_table (
        .index (seed_index[15:9] - 7'd32),
        .value (rsqrt_seed)
    );

    wire [15:0] seed = seed_rsqrt ? rsqrt_seed : recip_seed;

    // later passes: e = 2^31 - m r0 for the reciprocal, m x s and then
    // 196608 - z for the reciprocal square root
    wire [33:0] error = 34'h080000000 - {1'b0, w3_result[32:0]};
    wire [18:0] third = 19'd196608 - {1'b0, w3_result[17:0]};

    reg [57:0] next_a;
    reg [16:0] next_b;
    reg [5:0]  next_shift;
    reg [25:0] next_field;

    always @(*) begin
        if (reentry && !w3_rsqrt) begin
            next_a = {{24{error[33]}}, error};
            next_b = {1'b0, w3_value};
            next_shift = 6'd31;
            next_field = {2'd1, w3_field[23:0]};
        end else if (reentry && w3_pass == 2'd0) begin
            next_a = {42'd0, w3_value};
            next_b = {1'b0, w3_result[15:0]};
            next_shift = 6'd14;
            next_field = {2'd1, w3_field[23:16], seed};
        end else if (reentry) begin
            next_a = {{39{third[18]}}, third};
            next_b = {1'b0, w3_value};
            next_shift = 6'd17;
            next_field = {2'd2, w3_field[23:0]};
        end else if (n3_valid && !n3_rsqrt) begin
            next_a = {42'd0, n3_mantissa};
            next_b = {1'b0, seed};
            next_shift = 6'd0;
            next_field = {2'd0, 1'b0, n3_zero, n3_exponent, seed};
        end else if (n3_valid) begin
            next_a = {42'd0, seed};
            next_b = {1'b0, seed};
            next_shift = 6'd16;
            next_field = {2'd0, 1'b1, n3_zero, n3_exponent, n3_mantissa};
        end else begin
            next_a = request_a;
            next_b = request_b;
            next_shift = request_shift;
            next_field = {19'd0, request_tag};
        end
    end

    wire [26:0] next_digits;

    booth_encoder #(
        .WIDTH  (18),
        .NEGATE (0)
    ) u_encoder (
        .value  ({1'b0, next_b}),
        .digits (next_digits)
    );

    // multiplier operands
    reg [57:0] w0_a;
    reg [26:0] w0_digits;
    reg [5:0]  w0_shift;
    reg        w0_newton;
    reg [25:0] w0_field;

    always @(posedge unit_clk) begin
        if (flush) begin
            w0_valid <= 1'b0;
        end else begin
            w0_valid <= reentry | n3_valid | take_product;
        end
        w0_a <= next_a;
        w0_digits <= next_digits;
        w0_shift <= next_shift;
        w0_newton <= reentry | n3_valid;
        w0_field <= next_field;
    end

    // partial products and counter tree
    wire [149:0] rows;

    booth_multiplier #(
        .X_WIDTH  (58),
        .DIGITS   (9),
        .WIDTH    (75),
        .OUT_ROWS (2)
    ) u_multiplier (
        .multiplicand (w0_a),
        .digits       (w0_digits),
        .rows         (rows)
    );

    reg [74:0] w1_sum;
    reg [74:0] w1_carry;
    reg [5:0]  w1_shift;
    reg        w1_newton;
    reg [25:0] w1_field;

    always @(posedge unit_clk) begin
        if (flush) begin
            w1_valid <= 1'b0;
        end else begin
            w1_valid <= w0_valid;
        end
        w1_sum <= rows[74:0];
        w1_carry <= rows[149:75];
        w1_shift <= w0_shift;
        w1_newton <= w0_newton;
        w1_field <= w0_field;
    end

    // carry-propagate add
    reg [74:0] w2_product;
    reg [5:0]  w2_shift;
    reg        w2_newton;
    reg [25:0] w2_field;

    always @(posedge unit_clk) begin
        if (flush) begin
            w2_valid <= 1'b0;
        end else begin
            w2_valid <= w1_valid;
        end
        w2_product <= w1_sum + w1_carry - CORRECTION;
        w2_shift <= w1_shift;
        w2_newton <= w1_newton;
        w2_field <= w1_field;
    end

    // floor shift
    wire signed [74:0] shifted = $signed(w2_product) >>> w2_shift;

    reg w3_over;
    reg w3_sign;

    always @(posedge unit_clk) begin
        if (flush) begin
            w3_valid <= 1'b0;
        end else begin
            w3_valid <= w2_valid;
        end
        w3_result <= shifted[57:0];
        w3_over <= |shifted[74:58];
        w3_sign <= shifted[74];
        w3_newton <= w2_newton;
        w3_field <= w2_field;
    end

    // last pass: r = r0 + (r0 e >> 31), or y, each clamped to [2^15, 2^16]
    wire        w3_zero = w3_field[22];
    wire [17:0] step = w3_result[17:0];
    wire [17:0] corrected = {2'b00, w3_value} + step;
    wire        recip_high = ~corrected[17] & (corrected[16:0] > 17'd65536);
    wire        recip_low = corrected[17] | ~corrected[16] & ~corrected[15];
    wire        rsqrt_high = ~w3_sign & (w3_over | (|w3_result[57:17]) | (w3_result[16] & (|w3_result[15:0])));
    wire        rsqrt_low = w3_sign | ~(|w3_result[57:15]);
    wire        high = w3_zero | (w3_rsqrt ? rsqrt_high : recip_high);
    wire        low = w3_rsqrt ? rsqrt_low : recip_low;
    wire [16:0] mantissa = w3_rsqrt ? w3_result[16:0] : corrected[16:0];

    reg [16:0] result_mantissa;
    reg [5:0]  result_exponent;

    always @(posedge unit_clk) begin
        if (flush) begin
            newton_valid <= 1'b0;
        end else begin
            newton_valid <= w3_valid & w3_newton & w3_last;
        end
        if (high) begin
            result_mantissa <= 17'd65536;
        end else if (low) begin
            result_mantissa <= 17'd32768;
        end else begin
            result_mantissa <= mantissa;
        end
        result_exponent <= w3_zero ? 6'd0 : w3_field[21:16];
    end

    // results, to the selected client only
    wire product_valid = w3_valid & ~w3_newton;

    assign seq_product_valid = product_valid & from_sequencer;
    assign seq_newton_valid = newton_valid & from_sequencer;
    assign scalar_product_valid = product_valid & from_scalar;
    assign scalar_newton_valid = newton_valid & from_scalar;
    assign out_product_valid = product_valid & from_output;
    assign out_newton_valid = newton_valid & from_output;
    assign product = w3_result;
    assign product_over = w3_over;
    assign product_tag = w3_field[6:0];
    assign newton_mantissa = result_mantissa;
    assign newton_exponent = result_exponent;

endmodule
