module gain_scale (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [57:0] q,
    input  wire [16:0] r,
    input  wire [6:0]  shift,
    output wire        busy,
    output wire        done,
    output wire [31:0] gain
);

    // one booth digit of r a cycle, least significant first, with the sum
    // shifted right two bits each time, then the rest of the shift two bits
    // a cycle. the worst case (shift 55) is done 29 cycles after start
    localparam IDLE = 2'd0;
    localparam MULTIPLY = 2'd1;
    localparam SHIFT = 2'd2;

    reg [1:0]         phase;
    reg [3:0]         count;
    reg [5:0]         rest;
    reg [56:0]        multiplicand;
    reg [18:0]        digits;
    reg signed [59:0] total;

    // booth digit, decoded a cycle ahead
    reg         one;
    reg         two;
    reg         negative;
    wire [2:0]  window = (phase == IDLE) ? {r[1:0], 1'b0} : digits[4:2];
    wire [59:0] magnitude = one ? {3'd0, multiplicand} : (two ? {2'd0, multiplicand, 1'b0} : 60'd0);
    wire [59:0] term = magnitude ^ {60{negative}};
    wire signed [59:0] partial = total + term + {59'd0, negative};

    // shift beyond the 18 bits taken by the digits
    wire [6:0] extra = shift - 7'd18;

    always @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= MULTIPLY;
                    end
                end
                MULTIPLY: begin
                    if (count == 4'd0) begin
                        phase <= SHIFT;
                    end
                end
                default: begin
                    if (rest == 6'd0) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        one <= window[0] ^ window[1];
        two <= (window == 3'b011) | (window == 3'b100);
        negative <= window[2];
    end

    always @(posedge clk) begin
        if (phase == IDLE) begin
            multiplicand <= q[57] ? 57'd0 : q[56:0];
            digits <= {1'b0, r, 1'b0};
            total <= 60'sd0;
            count <= 4'd8;
            rest <= extra[6] ? 6'd0 : extra[5:0];
        end else if (phase == MULTIPLY) begin
            total <= partial >>> 2;
            digits <= digits >> 2;
            count <= count - 4'd1;
        end else if (rest >= 6'd2) begin
            total <= total >>> 2;
            rest <= rest - 6'd2;
        end else if (rest == 6'd1) begin
            total <= total >>> 1;
            rest <= 6'd0;
        end
    end

    assign busy = (phase != IDLE);
    assign done = (phase == SHIFT) & (rest == 6'd0);
    assign gain = (total[59:32] != 28'd0) ? 32'hFFFFFFFF : total[31:0];

endmodule
