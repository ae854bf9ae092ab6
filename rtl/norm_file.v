module norm_file (
    input  wire        clk,
    input  wire        write,
    input  wire [3:0]  write_index,
    input  wire [35:0] write_value,
    input  wire [3:0]  read_index,
    output wire [35:0] read_value
);

    reg [35:0] entry [0:15];

    always @(posedge clk) begin
        if (write) begin
            entry[write_index] <= write_value;
        end
    end

    assign read_value = entry[read_index];

endmodule
