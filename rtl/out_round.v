module out_round (
    input  wire               clk,
    input  wire signed [48:0] product,
    input  wire [5:0]         shift,
    output reg  [15:0]        result
);

    // keep the round bit below the quotient, and the sticky bits under it
    wire [5:0]         below = shift - 6'd1;
    wire signed [48:0] partial = product >>> below;
    wire [47:0]        mask = ~(48'hFFFF_FFFF_FFFF << below);
    wire               high = (partial[48:18] != {31{partial[48]}});

    reg               sticky;
    reg               big;
    reg               negative;
    reg signed [18:0] part;

    always @(posedge clk) begin
        sticky <= |(product[47:0] & mask);
        big <= high;
        negative <= partial[48];
        part <= partial[18:0];
    end

    // round half to even, then saturate
    wire               increment = part[0] & (sticky | part[1]);
    wire signed [18:0] rounded = (part >>> 1) + $signed({18'd0, increment});

    always @(posedge clk) begin
        if (big) begin
            result <= negative ? 16'h8000 : 16'h7FFF;
        end else if (rounded > 19'sd32767) begin
            result <= 16'h7FFF;
        end else if (rounded < -19'sd32768) begin
            result <= 16'h8000;
        end else begin
            result <= rounded[15:0];
        end
    end

endmodule
