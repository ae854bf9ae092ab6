module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst,
    output wire rst_port
);

    reg [2:0] run;
    wire      port_run;

    // both edges of the reset are taken on the clock
    always @(posedge clk) begin
        run <= {run[1:0], rst_n};
    end

    // port handshakes enter reset one cycle ahead of the core and leave with it
    assign port_run = run[1] & run[2];

    reset_bypass u_core_bypass (
        .test_mode (test_mode),
        .port_n    (rst_n),
        .synced_n  (run[2]),
        .rst       (rst)
    );

    reset_bypass u_port_bypass (
        .test_mode (test_mode),
        .port_n    (rst_n),
        .synced_n  (port_run),
        .rst       (rst_port)
    );

endmodule
