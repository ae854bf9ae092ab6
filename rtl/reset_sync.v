module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst,
    output wire rst_port
);

    reg [2:0] run;

    // both edges of the reset are taken on the clock
    always @(posedge clk) begin
        run <= {run[1:0], rst_n};
    end

    // port handshakes enter reset one cycle ahead of the core and leave with it
    // written as and-or so that no redundant consensus term keeps rst_n live in func mode
    assign rst      = (test_mode & ~rst_n) | (~test_mode & ~run[2]);
    assign rst_port = (test_mode & ~rst_n) | (~test_mode & ~(run[1] & run[2]));

endmodule
