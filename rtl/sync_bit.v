module sync_bit (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg [1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[0], d};
    end

    assign q = stage[1];

endmodule
