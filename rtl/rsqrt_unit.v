module rsqrt_unit (
    input  wire        clk,
    input  wire        in_valid,
    input  wire [51:0] in_x,
    output wire        out_valid,
    output wire [16:0] out_y,
    output wire [4:0]  out_u
);

    // out_valid follows in_valid after exactly LATENCY cycles. The valid
    // pipe has no reset of its own, so the user keeps in_valid low while
    // rst is high, which flushes it.
    localparam LATENCY = 11;

    reg [LATENCY-1:0] valid;

    always @(posedge clk) begin
        valid <= {valid[LATENCY-2:0], in_valid};
    end

    // input register
    reg [51:0] x_1;

    always @(posedge clk) begin
        x_1 <= in_x;
    end

    // leading zeros
    reg [5:0] zeros;
    integer   k;

    always @(*) begin
        zeros = 6'd0;
        for (k = 0; k < 52; k = k + 1) begin
            if (x_1[k]) begin
                zeros = 6'd51 - k[5:0];
            end
        end
    end

    reg [51:0] x_2;
    reg [4:0]  pairs_2;
    reg        zero_2;

    always @(posedge clk) begin
        x_2 <= x_1;
        pairs_2 <= zeros[5:1];
        zero_2 <= ~|x_1;
    end

    // normalize by an even shift to [2^14, 2^16)
    wire [51:0] shifted = x_2 << {pairs_2, 1'b0};

    reg [15:0] mant_3;
    reg [4:0]  half_3;
    reg        zero_3;

    always @(posedge clk) begin
        mant_3 <= shifted[51:36];
        half_3 <= 5'd25 - pairs_2;
        zero_3 <= zero_2;
    end

    // seed
    wire [15:0] seed;

    rsqrt_table u_table (
        .index (mant_3[15:9] - 7'd32),
        .value (seed)
    );

    reg [15:0] mant_4;
    reg [15:0] seed_4;
    reg [4:0]  half_4;
    reg        zero_4;

    always @(posedge clk) begin
        mant_4 <= mant_3;
        seed_4 <= seed;
        half_4 <= half_3;
        zero_4 <= zero_3;
    end

    // y0 x y0 in two halves
    reg [23:0] square_low_5;
    reg [23:0] square_high_5;
    reg [15:0] mant_5;
    reg [15:0] seed_5;
    reg [4:0]  half_5;
    reg        zero_5;

    always @(posedge clk) begin
        square_low_5 <= seed_4 * seed_4[7:0];
        square_high_5 <= seed_4 * seed_4[15:8];
        mant_5 <= mant_4;
        seed_5 <= seed_4;
        half_5 <= half_4;
        zero_5 <= zero_4;
    end

    // s = y0^2 >> 16
    wire [31:0] square = {8'd0, square_low_5} + {square_high_5, 8'd0};

    reg [15:0] s_6;
    reg [15:0] mant_6;
    reg [15:0] seed_6;
    reg [4:0]  half_6;
    reg        zero_6;

    always @(posedge clk) begin
        s_6 <= square[31:16];
        mant_6 <= mant_5;
        seed_6 <= seed_5;
        half_6 <= half_5;
        zero_6 <= zero_5;
    end

    // m x s in two halves
    reg [23:0] ms_low_7;
    reg [23:0] ms_high_7;
    reg [15:0] seed_7;
    reg [4:0]  half_7;
    reg        zero_7;

    always @(posedge clk) begin
        ms_low_7 <= mant_6 * s_6[7:0];
        ms_high_7 <= mant_6 * s_6[15:8];
        seed_7 <= seed_6;
        half_7 <= half_6;
        zero_7 <= zero_6;
    end

    // z = m x s >> 14, within [2^15, 2^17)
    wire [31:0] ms = {8'd0, ms_low_7} + {ms_high_7, 8'd0};

    reg [16:0] z_8;
    reg [15:0] seed_8;
    reg [4:0]  half_8;
    reg        zero_8;

    always @(posedge clk) begin
        z_8 <= ms[30:14];
        seed_8 <= seed_7;
        half_8 <= half_7;
        zero_8 <= zero_7;
    end

    // y0 x z in two halves
    reg [24:0] yz_low_9;
    reg [23:0] yz_high_9;
    reg [15:0] seed_9;
    reg [4:0]  half_9;
    reg        zero_9;

    always @(posedge clk) begin
        yz_low_9 <= seed_8 * z_8[8:0];
        yz_high_9 <= seed_8 * z_8[16:9];
        seed_9 <= seed_8;
        half_9 <= half_8;
        zero_9 <= zero_8;
    end

    // y = y0 x (196608 - z) >> 17, as 3 y0 2^16 - y0 z
    wire [34:0] triple = {2'b00, seed_9, 17'd0} + {3'b000, seed_9, 16'd0};
    wire [34:0] yz = {10'd0, yz_low_9} + {2'b00, yz_high_9, 9'd0};
    wire [34:0] newton = triple - yz;

    reg [17:0] y_10;
    reg [4:0]  half_10;
    reg        zero_10;

    always @(posedge clk) begin
        y_10 <= newton[34:17];
        half_10 <= half_9;
        zero_10 <= zero_9;
    end

    // clamp to [2^15, 2^16]
    reg [16:0] y_11;
    reg [4:0]  u_11;

    always @(posedge clk) begin
        if (zero_10 || y_10 > 18'd65536) begin
            y_11 <= 17'd65536;
        end else if (y_10 < 18'd32768) begin
            y_11 <= 17'd32768;
        end else begin
            y_11 <= y_10[16:0];
        end
        u_11 <= zero_10 ? 5'd0 : half_10;
    end

    assign out_valid = valid[LATENCY-1];
    assign out_y = y_11;
    assign out_u = u_11;

endmodule
