module lanes_report #(
    parameter integer LANES = 0
) ();

    initial begin
        $display("RTL: %0d lanes", LANES);
    end

endmodule

// Every RTL simulation build compiles this file, so that its log states the
// lane count that it elaborated. Netlist builds leave it out.
bind plumbline lanes_report #(.LANES(LANES)) u_lanes_report ();
