module row_acc #(
    parameter        WIDTH = 37,
    parameter [39:0] START = 40'd0
) (
    input  wire             clk,
    input  wire             first,
    input  wire [WIDTH-1:0] sum,
    input  wire [WIDTH-1:0] carry,
    output reg  [39:0]      total
);

    wire [39:0] running;
    wire [40:0] addend;
    wire [40:0] sum_wide;
    wire [40:0] carry_wide;
    wire [40:0] merged_sum;
    wire [41:0] merged_carry;
    wire [40:0] result;
    wire        overflow;

    // a row restarts from START, which cancels the bias of its chunks
    assign running    = first ? START : total;
    assign addend     = {running[39], running};
    assign sum_wide   = {{(41-WIDTH){1'b0}}, sum};
    assign carry_wide = {{(41-WIDTH){1'b0}}, carry};

    genvar position;

    generate
        for (position = 0; position < 41; position = position + 1) begin : g_counter
            full_adder u_adder (
                .a     (addend[position]),
                .b     (sum_wide[position]),
                .c     (carry_wide[position]),
                .sum   (merged_sum[position]),
                .carry (merged_carry[position+1])
            );
        end
    endgenerate

    assign merged_carry[0] = 1'b0;

    prefix_adder #(
        .WIDTH (41)
    ) u_adder (
        .a   (merged_sum),
        .b   (merged_carry[40:0]),
        .sum (result)
    );

    // saturate to [-2^39, 2^39 - 1]
    assign overflow = result[40] ^ result[39];

    always @(posedge clk) begin
        total <= overflow ? {result[40], {39{~result[40]}}} : result[39:0];
    end

endmodule
