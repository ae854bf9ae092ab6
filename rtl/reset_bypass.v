module reset_bypass (
    input  wire test_mode,
    input  wire port_n,
    input  wire synced_n,
    output wire rst
);

    wire func_mode;

    assign func_mode = ~test_mode;

    // One kept and-or-invert cell selects the reset. Synthesis would merge
    // the select with a consensus term that leaves the port on the reset
    // net in operation, where only the synchronizer may drive it.
    AOI22x1_ASAP7_75t_R u_select (
        .A1 (test_mode),
        .A2 (port_n),
        .B1 (func_mode),
        .B2 (synced_n),
        .Y  (rst)
    );

endmodule
