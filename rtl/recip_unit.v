module recip_unit (
    input  wire        clk,
    input  wire        in_valid,
    input  wire [55:0] in_x,
    output wire        out_valid,
    output wire [16:0] out_r,
    output wire [5:0]  out_l
);

    // out_valid follows in_valid after exactly LATENCY cycles. The valid
    // pipe has no reset of its own, so the user keeps in_valid low while
    // rst is high, which flushes it.
    localparam LATENCY = 9;

    reg [LATENCY-1:0] valid;

    always @(posedge clk) begin
        valid <= {valid[LATENCY-2:0], in_valid};
    end

    // input register
    reg [55:0] x_1;

    always @(posedge clk) begin
        x_1 <= in_x;
    end

    // leading zeros
    reg [5:0] zeros;
    integer   k;

    always @(*) begin
        zeros = 6'd0;
        for (k = 0; k < 56; k = k + 1) begin
            if (x_1[k]) begin
                zeros = 6'd55 - k[5:0];
            end
        end
    end

    reg [55:0] x_2;
    reg [5:0]  zeros_2;
    reg        zero_2;

    always @(posedge clk) begin
        x_2 <= x_1;
        zeros_2 <= zeros;
        zero_2 <= ~|x_1;
    end

    // normalize to [2^15, 2^16)
    wire [55:0] shifted = x_2 << zeros_2;

    reg [15:0] mant_3;
    reg [5:0]  lead_3;
    reg        zero_3;

    always @(posedge clk) begin
        mant_3 <= shifted[55:40];
        lead_3 <= 6'd55 - zeros_2;
        zero_3 <= zero_2;
    end

    // seed
    wire [15:0] seed;

    recip_table u_table (
        .index (mant_3[14:8]),
        .value (seed)
    );

    reg [15:0] mant_4;
    reg [15:0] seed_4;
    reg [5:0]  lead_4;
    reg        zero_4;

    always @(posedge clk) begin
        mant_4 <= mant_3;
        seed_4 <= seed;
        lead_4 <= lead_3;
        zero_4 <= zero_3;
    end

    // m x r0 in two halves
    reg [23:0] mr_low_5;
    reg [23:0] mr_high_5;
    reg [15:0] seed_5;
    reg [5:0]  lead_5;
    reg        zero_5;

    always @(posedge clk) begin
        mr_low_5 <= mant_4 * seed_4[7:0];
        mr_high_5 <= mant_4 * seed_4[15:8];
        seed_5 <= seed_4;
        lead_5 <= lead_4;
        zero_5 <= zero_4;
    end

    // e = 2^31 - m x r0, within +-2^23
    wire [32:0] mr = {9'd0, mr_low_5} + {1'b0, mr_high_5, 8'd0};
    wire [32:0] error = 33'h080000000 - mr;

    reg [24:0] error_6;
    reg [15:0] seed_6;
    reg [5:0]  lead_6;
    reg        zero_6;

    always @(posedge clk) begin
        error_6 <= error[24:0];
        seed_6 <= seed_5;
        lead_6 <= lead_5;
        zero_6 <= zero_5;
    end

    // r0 x e in two halves
    reg signed [33:0] re_low_7;
    reg signed [33:0] re_high_7;
    reg [15:0]        seed_7;
    reg [5:0]         lead_7;
    reg               zero_7;

    always @(posedge clk) begin
        re_low_7 <= $signed(error_6) * $signed({1'b0, seed_6[7:0]});
        re_high_7 <= $signed(error_6) * $signed({1'b0, seed_6[15:8]});
        seed_7 <= seed_6;
        lead_7 <= lead_6;
        zero_7 <= zero_6;
    end

    // r = r0 + (r0 x e) >> 31
    wire signed [41:0] re = {{8{re_low_7[33]}}, re_low_7} + {re_high_7, 8'd0};
    wire signed [10:0] step = re[41:31];

    reg signed [17:0] newton_8;
    reg [5:0]         lead_8;
    reg               zero_8;

    always @(posedge clk) begin
        newton_8 <= {2'b00, seed_7} + {{7{step[10]}}, step};
        lead_8 <= lead_7;
        zero_8 <= zero_7;
    end

    // clamp to [2^15, 2^16]
    reg [16:0] r_9;
    reg [5:0]  l_9;

    always @(posedge clk) begin
        if (zero_8 || newton_8 > 18'sd65536) begin
            r_9 <= 17'd65536;
        end else if (newton_8 < 18'sd32768) begin
            r_9 <= 17'd32768;
        end else begin
            r_9 <= newton_8[16:0];
        end
        l_9 <= zero_8 ? 6'd0 : lead_8;
    end

    assign out_valid = valid[LATENCY-1];
    assign out_r = r_9;
    assign out_l = l_9;

endmodule
