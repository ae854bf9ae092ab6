module cov_update #(
    parameter [33:0] BIAS = 34'h1ffff0000
) (
    input  wire        clk,
    input  wire [33:0] sum,
    input  wire [33:0] carry,
    input  wire [15:0] mantissa,
    input  wire [1:0]  shift_a,
    input  wire [4:0]  shift_b,
    input  wire [4:0]  shift_p,
    output reg  [15:0] result
);

    // The result is rne(M * (2^a - 2^b) + p * 2^(16 - s), 16) saturated to [-32767, 32767],
    // that is rne(M * (2^k - 1) * 2^e + p, s) with a = b + k = 16 - d and b = 16 + e - s.
    // shift_a holds a - 15.

    // The shifts are static during a pass. Each adder keeps its own copy, so that the
    // shifter controls stay short, and the copy is ready long before the first product.
    reg [1:0] step_a;
    reg [4:0] step_b;
    reg [4:0] step_p;

    always @(posedge clk) begin
        step_a <= shift_a;
        step_b <= shift_b;
        step_p <= shift_p;
    end

    // product
    reg [33:0] product;
    reg [15:0] delayed;

    always @(posedge clk) begin
        product <= sum + carry - BIAS;
        delayed <= mantissa;
    end

    // align both terms to 16 fraction bits
    wire signed [49:0] widened;
    wire signed [49:0] aligned;
    wire [33:0]        magnitude;
    wire [33:0]        upper;
    wire [14:0]        dropped;
    wire [33:0]        extended;
    wire [33:0]        high_term;

    assign widened   = {product, 16'd0};
    assign aligned   = widened >>> step_p;
    assign magnitude = product ^ {34{product[33]}};
    assign extended  = {{18{delayed[15]}}, delayed};
    assign high_term = (step_a == 2'd0) ? {extended[18:0], 15'd0} : (step_a == 2'd1) ? {extended[17:0], 16'd0} : {extended[16:0], 17'd0};

    genvar position;

    // p * 2^(16 - s) needs more than 34 bits when p has a bit at or above 17 + s
    generate
        for (position = 0; position < 34; position = position + 1) begin : g_upper
            assign upper[position] = magnitude[position] & (position >= 17 + step_p);
        end

        for (position = 0; position < 15; position = position + 1) begin : g_sticky
            assign dropped[position] = product[position] & (step_p > 16 + position);
        end
    endgenerate

    reg [33:0] product_term;
    reg [33:0] high;
    reg [33:0] low;
    reg        sticky;
    reg        outside;
    reg        negative;

    always @(posedge clk) begin
        product_term <= aligned[33:0];
        high         <= high_term;
        low          <= ~(extended << step_b);
        sticky       <= |dropped;
        outside      <= |upper;
        negative     <= product[33];
    end

    // sum: product_term + high - (M << b)
    wire [34:0] term_sum;
    wire [35:0] term_carry;

    generate
        for (position = 0; position < 35; position = position + 1) begin : g_counter
            full_adder u_adder (
                .a     (product_term[(position < 34) ? position : 33]),
                .b     (high[(position < 34) ? position : 33]),
                .c     (low[(position < 34) ? position : 33]),
                .sum   (term_sum[position]),
                .carry (term_carry[position+1])
            );
        end
    endgenerate

    assign term_carry[0] = 1'b1;

    wire [34:0] term_total;

    prefix_adder #(
        .WIDTH (35)
    ) u_adder (
        .a   (term_sum),
        .b   (term_carry[34:0]),
        .sum (term_total)
    );

    reg [34:0] total;
    reg        total_sticky;
    reg        total_outside;
    reg        total_negative;

    always @(posedge clk) begin
        total          <= term_total;
        total_sticky   <= sticky;
        total_outside  <= outside;
        total_negative <= negative;
    end

    // round half to even, then saturate
    wire [18:0] truncated;
    wire        round_up;
    wire        above;
    wire        below;
    wire [15:0] rounded;
    wire        lowest;

    assign truncated = total[34:16];
    assign round_up  = total[15] & (total[16] | (|total[14:0]) | total_sticky);
    assign above     = (~truncated[18] & (|truncated[17:15])) | ((truncated == 19'h07fff) & round_up);
    assign below     = truncated[18] & ~(&truncated[17:15]) & ~((truncated == 19'h77fff) & round_up);

    prefix_adder #(
        .WIDTH (16)
    ) u_round (
        .a   (truncated[15:0]),
        .b   ({15'd0, round_up}),
        .sum (rounded)
    );

    // the clamp is symmetric, so a rounded -32768 becomes -32767 as well
    assign lowest = rounded == 16'h8000;

    always @(posedge clk) begin
        if (total_outside) begin
            result <= total_negative ? 16'h8001 : 16'h7fff;
        end else if (above) begin
            result <= 16'h7fff;
        end else if (below | lowest) begin
            result <= 16'h8001;
        end else begin
            result <= rounded;
        end
    end

endmodule
