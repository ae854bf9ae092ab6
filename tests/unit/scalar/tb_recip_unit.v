`timescale 1ns / 1ps

module tb_recip_unit;

    localparam LATENCY = 9;
    localparam DEPTH = 262144;

    reg clk = 1'b0;
    always #0.37 clk = ~clk;

    reg [79:0] vectors [0:DEPTH-1];
    integer    count;
    integer    sent;
    integer    checked;
    integer    errors;
    integer    seed;
    reg        checking = 1'b0;

    reg         in_valid;
    reg  [55:0] in_x;
    wire        out_valid;
    wire [16:0] out_r;
    wire [5:0]  out_l;

    recip_unit dut (
        .clk       (clk),
        .in_valid  (in_valid),
        .in_x      (in_x),
        .out_valid (out_valid),
        .out_r     (out_r),
        .out_l     (out_l)
    );

    reg [LATENCY-1:0] expect_valid;
    reg [79:0]        entry;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh("recip.hex", vectors);
        count = vectors[0];
        sent = 0;
        checked = 0;
        errors = 0;
        in_valid = 1'b0;
        in_x = 56'd0;
        expect_valid = {LATENCY{1'b0}};

        // flush the valid pipe
        repeat (LATENCY + 2) @(posedge clk);
        checking = 1'b1;

        while (checked < count) begin
            @(negedge clk);
            if (sent < count && ($random(seed) & 7) != 0) begin
                entry = vectors[sent + 1];
                in_valid = 1'b1;
                in_x = entry[79:24];
                sent = sent + 1;
            end else begin
                in_valid = 1'b0;
                in_x = {$random(seed), $random(seed)};
            end
        end
        @(negedge clk);
        if (errors == 0) begin
            $display("PASS recip_unit %0d vectors", checked);
        end else begin
            $display("FAIL recip_unit %0d of %0d vectors wrong", errors, checked);
        end
        $finish;
    end

    always @(posedge clk) begin
        expect_valid <= {expect_valid[LATENCY-2:0], in_valid};
        if (checking && out_valid !== expect_valid[LATENCY-1]) begin
            $display("ERROR out_valid %b at %t, expected %b", out_valid, $time, expect_valid[LATENCY-1]);
            errors = errors + 1;
        end
        if (out_valid === 1'b1) begin
            entry = vectors[checked + 1];
            if (out_r !== entry[22:6] || out_l !== entry[5:0]) begin
                if (errors < 20) begin
                    $display("ERROR x=%0d r=%0d l=%0d expected r=%0d l=%0d", entry[79:24], out_r, out_l, entry[22:6], entry[5:0]);
                end
                errors = errors + 1;
            end
            checked = checked + 1;
        end
    end

endmodule
