`timescale 1ns/10fs

module four_state_tb;

    // Outputs are checked from this many rising edges after the reset ports
    // assert, which is the minimum reset length of each domain.
    localparam CLK_ALLOWED = 16;
    localparam APB_ALLOWED = 4;
    localparam ASSERT_NS   = 0.1;
    localparam RESET_NS    = 40.0;
    localparam IDLE_CYCLES = 2000;
    localparam SET_TIMEOUT = 40000;

    reg          clk;
    reg          apb_clk;
    reg          rst_n;
    reg          apb_rst_n;
    reg          chan_tvalid;
    reg  [127:0] chan_tdata;
    reg  [4:0]   chan_tdest;
    reg          chan_tlast;
    reg          sched_valid;
    reg  [63:0]  sched_data;
    reg          wgt_tready;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    reg  [3:0]   apb_pstrb;
    reg          scan_en;
    reg          test_mode;
    reg  [15:0]  scan_in;

    wire         chan_tready;
    wire         sched_ready;
    wire         wgt_tvalid;
    wire [127:0] wgt_tdata;
    wire [4:0]   wgt_tdest;
    wire         wgt_tlast;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  scan_out;

    integer clk_cycles;
    integer apb_cycles;
    integer clk_samples;
    integer apb_samples;
    integer clk_unknown;
    integer apb_unknown;
    integer reset_samples;
    integer reset_valid;
    integer assertion_valid;
    integer release_unheld;
    reg [1:0] rst_n_sampled;
    integer beats;
    integer wait_cycles;
    integer beat;
    reg     set_done;
    reg     burst_failed;

    plumbline dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .chan_tvalid (chan_tvalid),
        .chan_tready (chan_tready),
        .chan_tdata  (chan_tdata),
        .chan_tdest  (chan_tdest),
        .chan_tlast  (chan_tlast),
        .sched_valid (sched_valid),
        .sched_ready (sched_ready),
        .sched_data  (sched_data),
        .wgt_tvalid  (wgt_tvalid),
        .wgt_tready  (wgt_tready),
        .wgt_tdata   (wgt_tdata),
        .wgt_tdest   (wgt_tdest),
        .wgt_tlast   (wgt_tlast),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // clocks
    initial begin
        clk = 1'b0;
        apb_clk = 1'b0;
    end

    always #0.37035 clk = ~clk;
    always #5 apb_clk = ~apb_clk;

    // control outputs, sampled between rising edges
    initial begin
        clk_cycles = 0;
        apb_cycles = 0;
        clk_samples = 0;
        apb_samples = 0;
        clk_unknown = 0;
        apb_unknown = 0;
    end

    always @(posedge clk) begin
        clk_cycles = clk_cycles + 1;
    end

    always @(posedge apb_clk) begin
        apb_cycles = apb_cycles + 1;
    end

    always @(negedge clk) begin
        if (clk_cycles >= CLK_ALLOWED) begin
            clk_samples = clk_samples + 1;
        end
        if (clk_cycles >= CLK_ALLOWED && ^{chan_tready, sched_ready, wgt_tvalid, wgt_tlast, wgt_tdest, scan_out} === 1'bx) begin
            clk_unknown = clk_unknown + 1;
            if (clk_unknown <= 5) begin
                $display("UNKNOWN at %0.3f ns, after clk edge %0d: chan_tready %b sched_ready %b wgt_tvalid %b wgt_tlast %b wgt_tdest %b scan_out %b",
                    $realtime, clk_cycles, chan_tready, sched_ready, wgt_tvalid, wgt_tlast, wgt_tdest, scan_out);
            end
        end
    end

    always @(negedge apb_clk) begin
        if (apb_cycles >= APB_ALLOWED) begin
            apb_samples = apb_samples + 1;
        end
        if (apb_cycles >= APB_ALLOWED && ^{apb_pready, apb_pslverr} === 1'bx) begin
            apb_unknown = apb_unknown + 1;
            if (apb_unknown <= 5) begin
                $display("UNKNOWN at %0.3f ns, after apb_clk edge %0d: apb_pready %b apb_pslverr %b",
                    $realtime, apb_cycles, apb_pready, apb_pslverr);
            end
        end
    end

    // wgt_tvalid low from the assertion of rst_n, before any clk edge, and at
    // every clk edge while rst_n is low
    initial begin
        reset_samples = 0;
        reset_valid = 0;
        assertion_valid = 0;
        release_unheld = 0;
    end

    task check_reset_valid;
        begin
            if (rst_n === 1'b0) begin
                reset_samples = reset_samples + 1;
                if (wgt_tvalid !== 1'b0) begin
                    reset_valid = reset_valid + 1;
                    assertion_valid = assertion_valid + 1;
                    if (assertion_valid <= 3) begin
                        $display("ERROR: wgt_tvalid %b with rst_n low at %0.3f ns, after clk edge %0d",
                            wgt_tvalid, $realtime, clk_cycles);
                    end
                end
            end
        end
    endtask

    always @(negedge rst_n) begin
        assertion_valid = 0;
        #0.01;
        check_reset_valid;
    end

    always @(clk) begin
        check_reset_valid;
    end

    // The release of the valid register's asynchronous clear is not timed, so
    // the core's synchronous port reset must hold that register low at the two
    // clk edges that can first see the release.
    always @(posedge clk) begin
        if (rst_n === 1'b1 && (rst_n_sampled[0] === 1'b0 || rst_n_sampled[1] === 1'b0) && dut.rst_port !== 1'b1) begin
            release_unheld = release_unheld + 1;
            $display("ERROR: port reset %b at clk edge %0d within two edges of rst_n low, at %0.3f ns",
                dut.rst_port, clk_cycles, $realtime);
        end
        rst_n_sampled <= {rst_n_sampled[0], rst_n};
    end

    // weight beats
    initial begin
        beats = 0;
        set_done = 1'b0;
    end

    always @(posedge clk) begin
        if (wgt_tvalid === 1'b1 && wgt_tready === 1'b1) begin
            beats = beats + 1;
            if (wgt_tlast === 1'b1) begin
                set_done = 1'b1;
            end
        end
    end

    // A ready seen between edges is the one that the next rising edge samples,
    // because every ready is a register.
    task send_beat;
        input [127:0] data;
        input         last;
        begin
            @(negedge clk);
            chan_tvalid = 1'b1;
            chan_tdata = data;
            chan_tdest = 5'd3;
            chan_tlast = last;
            while (chan_tready !== 1'b1) begin
                @(negedge clk);
            end
            @(negedge clk);
            chan_tvalid = 1'b0;
            chan_tlast = 1'b0;
        end
    endtask

    task apb_read;
        input [11:0] address;
        begin
            @(negedge apb_clk);
            apb_psel = 1'b1;
            apb_paddr = address;
            @(negedge apb_clk);
            apb_penable = 1'b1;
            wait_cycles = 0;
            while (apb_pready !== 1'b1 && wait_cycles < 100) begin
                @(negedge apb_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (apb_pready !== 1'b1) begin
                $display("ERROR: no apb_pready for the read of 0x%03x", address);
                burst_failed = 1'b1;
            end else begin
                $display("read 0x%03x: 0x%08x, pslverr %b", address, apb_prdata, apb_pslverr);
            end
            @(negedge apb_clk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    initial begin
        // Every input known and idle, both resets asserted together. rst_n is
        // unknown at power-up until it asserts, before the first clk edge.
        rst_n = 1'bx;
        apb_rst_n = 1'b0;
        chan_tvalid = 1'b0;
        chan_tdata = 128'd0;
        chan_tdest = 5'd0;
        chan_tlast = 1'b0;
        sched_valid = 1'b0;
        sched_data = 64'd0;
        wgt_tready = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        apb_pstrb = 4'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'd0;
        burst_failed = 1'b0;

        #(ASSERT_NS);
        rst_n = 1'b0;

        // 4 apb_clk periods is the longer of the two minimum lengths
        #(RESET_NS - ASSERT_NS);
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        $display("resets released at %0.3f ns", $realtime);

        repeat (IDLE_CYCLES) begin
            @(negedge clk);
        end
        $display("idle done at clk edge %0d, %0d unknown clk samples, %0d unknown apb_clk samples",
            clk_cycles, clk_unknown, apb_unknown);

        // burst: one register read, one report, one command
        apb_read(12'h000);
        for (beat = 0; beat < 4; beat = beat + 1) begin
            send_beat({4{16'h0800 + beat[15:0], 16'h1000 - beat[15:0]}}, beat == 3);
        end
        @(negedge clk);
        sched_valid = 1'b1;
        sched_data = {16'h0100, 16'h8000, 32'h0000_0008};
        while (sched_ready !== 1'b1) begin
            @(negedge clk);
        end
        @(negedge clk);
        sched_valid = 1'b0;

        wait_cycles = 0;
        while (!set_done && wait_cycles < SET_TIMEOUT) begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (!set_done) begin
            $display("ERROR: no weight set within %0d cycles of the command", SET_TIMEOUT);
            burst_failed = 1'b1;
        end else begin
            $display("weight set of %0d beats ended %0d cycles after the command", beats, wait_cycles);
        end
        repeat (200) begin
            @(negedge clk);
        end

        // a core reset while a weight beat waits for the sink
        wgt_tready = 1'b0;
        set_done = 1'b0;
        @(negedge clk);
        sched_valid = 1'b1;
        while (sched_ready !== 1'b1) begin
            @(negedge clk);
        end
        @(negedge clk);
        sched_valid = 1'b0;
        wait_cycles = 0;
        while (wgt_tvalid !== 1'b1 && wait_cycles < SET_TIMEOUT) begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (wgt_tvalid !== 1'b1) begin
            $display("ERROR: no weight beat within %0d cycles of the second command", SET_TIMEOUT);
            burst_failed = 1'b1;
        end
        #0.1;
        rst_n = 1'b0;
        $display("rst_n asserted at %0.3f ns with wgt_tvalid waiting", $realtime);
        #(RESET_NS);
        rst_n = 1'b1;
        wgt_tready = 1'b1;
        repeat (200) begin
            @(negedge clk);
        end
        if (set_done) begin
            $display("ERROR: the set in progress at the core reset ended after it");
            burst_failed = 1'b1;
        end

        $display("checked %0d clk cycles from rising edge %0d and %0d apb_clk cycles from rising edge %0d",
            clk_samples, CLK_ALLOWED, apb_samples, APB_ALLOWED);
        $display("checked wgt_tvalid at %0d samples with rst_n low: %0d not low", reset_samples, reset_valid);
        if (reset_samples == 0) begin
            $display("ERROR: wgt_tvalid was never sampled with rst_n low");
            burst_failed = 1'b1;
        end
        if (clk_unknown == 0 && apb_unknown == 0 && reset_valid == 0 && release_unheld == 0 && !burst_failed) begin
            $display("FOUR STATE PASS: no control output unknown, wgt_tvalid low in reset");
        end else begin
            $display("FOUR STATE FAIL: %0d clk and %0d apb_clk samples unknown, wgt_tvalid not low at %0d samples in reset, %0d releases without the port reset%0s",
                clk_unknown, apb_unknown, reset_valid, release_unheld, burst_failed ? ", burst incomplete" : "");
        end
        $finish;
    end

endmodule
