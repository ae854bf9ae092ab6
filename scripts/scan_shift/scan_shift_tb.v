`timescale 1ns/1ps

module scan_shift_tb;

    localparam MARGIN = 64;

    reg         clk;
    reg         apb_clk;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    reg  [31:0] lengths [0:15];
    reg  [0:0]  inverts [0:15];

    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer swap_first;
    integer swap_second;
    integer source [0:15];
    integer errors [0:15];
    integer failed;
    reg     expected;

    plumbline dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .apb_clk     (apb_clk),
        .apb_rst_n   (1'b1),
        .chan_tvalid (1'b0),
        .chan_tready (),
        .chan_tdata  (128'd0),
        .chan_tdest  (5'd0),
        .chan_tlast  (1'b0),
        .sched_valid (1'b0),
        .sched_ready (),
        .sched_data  (64'd0),
        .wgt_tvalid  (),
        .wgt_tready  (1'b0),
        .wgt_tdata   (),
        .wgt_tdest   (),
        .wgt_tlast   (),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_pstrb   (4'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // both clocks at 10 ns in shift mode
    initial begin
        clk = 1'b0;
        apb_clk = 1'b0;
    end

    always #5 clk = ~clk;
    always #5 apb_clk = ~apb_clk;

    // marker 1110, the chain number, then alternating bits
    function pattern;
        input integer number;
        input integer step;
        begin
            if (step < 3) begin
                pattern = 1'b1;
            end else if (step == 3) begin
                pattern = 1'b0;
            end else if (step < 8) begin
                pattern = number[7 - step];
            end else begin
                pattern = step[0];
            end
        end
    endfunction

    task drive;
        input integer step;
        begin
            for (chain = 0; chain < 16; chain = chain + 1) begin
                scan_in[chain] = pattern(source[chain], step);
            end
        end
    endtask

    // Before the pattern arrives the last flop still holds its unknown
    // start value, so a known value there means a shorter chain.
    task sample;
        input integer step;
        begin
            for (chain = 0; chain < 16; chain = chain + 1) begin
                if (step < lengths[chain]) begin
                    expected = 1'bx;
                end else begin
                    expected = pattern(chain, step - lengths[chain]) ^ inverts[chain][0];
                end
                if (scan_out[chain] !== expected) begin
                    errors[chain] = errors[chain] + 1;
                    if (errors[chain] <= 3) begin
                        $display("MISMATCH chain %0d after %0d shifts: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
                    end
                end
            end
        end
    endtask

    initial begin
        $readmemh("lengths.mem", lengths);
        $readmemb("inverts.mem", inverts);

        // a swap of two inputs shows that the check can fail
        for (chain = 0; chain < 16; chain = chain + 1) begin
            source[chain] = chain;
            errors[chain] = 0;
        end
        if ($value$plusargs("swap_first=%d", swap_first) && $value$plusargs("swap_second=%d", swap_second)) begin
            source[swap_first] = swap_second;
            source[swap_second] = swap_first;
            $display("scan_in[%0d] and scan_in[%0d] swapped", swap_first, swap_second);
        end

        longest = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end
        cycles = longest + MARGIN;

        // shift, with inputs and samples on the falling edge
        drive(0);
        #1;
        sample(0);
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            @(negedge clk);
            sample(cycle);
            drive(cycle);
        end

        failed = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            $display("chain %2d: %4d flops, %0s, %0d mismatches", chain, lengths[chain],
                inverts[chain][0] ? "inverting" : "non-inverting", errors[chain]);
            if (errors[chain] != 0) begin
                failed = failed + 1;
            end
        end
        if (failed == 0) begin
            $display("SCAN SHIFT PASS: 16 chains, %0d shift cycles", cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of 16 chains, %0d shift cycles", failed, cycles);
        end
        $finish;
    end

endmodule
