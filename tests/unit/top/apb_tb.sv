`timescale 1ns / 1ps

module apb_tb;

    // clocks, asynchronous to each other
    logic clk = 1'b0;
    logic apb_clk = 1'b0;
    real  clk_half = 0.37035;
    real  apb_half = 5.0;

    initial begin
        #($urandom_range(0, 999) / 100.0);
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        #($urandom_range(0, 999) / 100.0);
        forever #(apb_half) apb_clk = ~apb_clk;
    end

    logic        rst_n = 1'b0;
    logic        apb_rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [3:0]  apb_pstrb = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic        rst;
    logic        rst_port;
    logic        apb_rst;
    logic        apb_rst_port;
    logic        reg_access;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [3:0]  reg_strb;
    logic [31:0] reg_rdata;
    logic        reg_error;

    logic        report_applied = 1'b0;
    logic        report_error = 1'b0;
    logic        command_accepted = 1'b0;
    logic        command_rejected = 1'b0;
    logic        set_done = 1'b0;
    logic [31:0] set_cycles = '0;
    logic        pm_done = 1'b0;
    logic [31:0] void_groups = '0;
    logic [31:0] grp_empty = 32'hFFFF_FFFF;
    logic        ingest_active = 1'b0;
    logic        command_busy = 1'b0;
    logic [3:0]  cfg_k;
    logic [3:0]  cfg_npm;
    logic [3:0]  cfg_ns;

    reset_sync u_core_reset (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .rst (rst), .rst_port (rst_port)
    );

    reset_sync u_apb_reset (
        .clk (apb_clk), .rst_n (apb_rst_n), .test_mode (test_mode), .rst (apb_rst), .rst_port (apb_rst_port)
    );

    apb_bridge u_bridge (.*);

    regfile u_regfile (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .access (reg_access), .write (reg_write), .addr (reg_addr), .wdata (reg_wdata), .strb (reg_strb),
        .rdata (reg_rdata), .error (reg_error),
        .report_applied (report_applied), .report_error (report_error),
        .command_accepted (command_accepted), .command_rejected (command_rejected),
        .set_done (set_done), .set_cycles (set_cycles), .pm_done (pm_done), .void_groups (void_groups),
        .grp_empty (grp_empty), .ingest_active (ingest_active), .command_busy (command_busy),
        .cfg_k (cfg_k), .cfg_npm (cfg_npm), .cfg_ns (cfg_ns)
    );

    int errors = 0;
    int transfers = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 30) begin
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // core accesses, to see that none is performed twice
    int          core_accesses = 0;
    logic [11:0] last_access_addr;
    logic [31:0] last_access_wdata;

    always @(posedge clk) begin
        if (reg_access) begin
            core_accesses++;
            last_access_addr = reg_addr;
            last_access_wdata = reg_wdata;
        end
    end

    // model of the registers
    localparam logic [31:0] CONFIG_RESET = 32'h0008_0804;
    logic [31:0] model_config = CONFIG_RESET;
    logic [31:0] model_reports = 0;
    logic [31:0] model_report_errors = 0;
    logic [31:0] model_commands = 0;
    logic [31:0] model_command_errors = 0;
    logic [31:0] model_set_cycles = 0;
    logic [31:0] model_void = 0;

    function automatic logic [3:0] clamp(input logic [3:0] value);
        return (value == 0) ? 4'd1 : (value > 8) ? 4'd8 : value;
    endfunction

    function automatic bit model_error(input bit write, input logic [11:0] addr);
        if (addr[1:0] != 0 || addr > 12'h024) begin
            return 1;
        end
        return write && addr != 12'h004;
    endfunction

    function automatic logic [31:0] model_read(input logic [11:0] addr);
        case (addr)
            12'h000: return 32'h504C4D42;
            12'h004: return model_config;
            12'h008: return {30'd0, command_busy, ingest_active};
            12'h00C: return model_reports;
            12'h010: return model_report_errors;
            12'h014: return model_commands;
            12'h018: return model_command_errors;
            12'h01C: return model_set_cycles;
            12'h020: return grp_empty;
            12'h024: return model_void;
            default: return 32'd0;
        endcase
    endfunction

    task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
        if (addr == 12'h004) begin
            if (strb[0]) model_config[3:0] = data[3:0];
            if (strb[1]) model_config[11:8] = clamp(data[11:8]);
            if (strb[2]) model_config[19:16] = clamp(data[19:16]);
        end
    endtask

    // apb master
    bit abort_on_bridge_reset = 0;

    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                              output bit done, output int wait_cycles);
        int cycles = 0;
        done = 0;
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= write;
        apb_paddr   <= addr;
        apb_pwdata  <= data;
        apb_pstrb   <= write ? strb : 4'd0;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        forever begin
            @(posedge apb_clk);
            cycles++;
            if (apb_pready === 1'b1) begin
                rdata = apb_prdata;
                err = apb_pslverr;
                done = 1;
                break;
            end
            if (abort_on_bridge_reset && (apb_rst_n == 1'b0 || apb_rst_port == 1'b1)) begin
                break;
            end
            if (cycles > 200 && !abort_on_bridge_reset) begin
                fail($sformatf("transfer to %h never completes", addr));
                break;
            end
        end
        wait_cycles = cycles;
        transfers++;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // checked access with the core out of reset throughout
    task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
        logic [31:0] rdata;
        bit err;
        bit done;
        int cycles;
        bit expected_err;
        expected_err = model_error(1, addr);
        apb_access(1, addr, data, strb, rdata, err, done, cycles);
        if (!done || err !== expected_err) begin
            fail($sformatf("write %h: done %0d err %0d, expected err %0d", addr, done, err, expected_err));
        end
        if (!expected_err) begin
            model_write(addr, data, strb);
        end
    endtask

    task automatic check_read(input logic [11:0] addr);
        logic [31:0] rdata;
        bit err;
        bit done;
        int cycles;
        logic [31:0] expected;
        bit expected_err;
        expected = model_read(addr);
        expected_err = model_error(0, addr);
        apb_access(0, addr, 32'd0, 4'd0, rdata, err, done, cycles);
        if (!done || err !== expected_err || rdata !== expected) begin
            fail($sformatf("read %h: %h err %0d, expected %h err %0d", addr, rdata, err, expected, expected_err));
        end
    endtask

    // event pulses on the core clock
    task automatic pulse(ref logic signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    task automatic core_reset(input real length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
        model_config = CONFIG_RESET;
        model_reports = 0;
        model_report_errors = 0;
        model_commands = 0;
        model_command_errors = 0;
        model_set_cycles = 0;
        model_void = 0;
    endtask

    task automatic bridge_reset(input real length);
        apb_rst_n = 1'b0;
        #(length);
        apb_rst_n = 1'b1;
    endtask

    // minimum reset length: four apb_clk periods and sixteen clk periods
    real min_reset = 40.0;

    task automatic first_cycle_access();
        // first apb edge after the release, then normal service
        @(posedge apb_clk);
        check_read(12'h000);
        check_write(12'h004, 32'h0003_0509, 4'b0111);
        check_read(12'h004);
    endtask

    // one transfer with a reset asserted at a given offset from its setup phase
    task automatic reset_in_transfer(input bit which_core, input bit which_bridge, input bit write,
                                     input real offset);
        logic [31:0] rdata;
        logic [31:0] previous;
        bit err;
        bit done;
        int cycles;
        int accesses_before;
        bit transfer_ok;
        logic [31:0] value;
        value = {12'd0, 4'($urandom_range(1, 8)), 4'd0, 4'($urandom_range(1, 8)), 4'd0, 4'($urandom)};
        previous = model_config;
        accesses_before = core_accesses;
        @(posedge apb_clk);
        abort_on_bridge_reset = which_bridge;
        fork
            apb_access(write, 12'h004, value, 4'b0111, rdata, err, done, cycles);
            begin
                #(offset);
                fork
                    if (which_core) core_reset(min_reset);
                    if (which_bridge) bridge_reset(min_reset);
                join
            end
        join
        abort_on_bridge_reset = 0;
        transfer_ok = done && !err;

        // wait for both resets to end
        wait (rst_n === 1'b1 && apb_rst_n === 1'b1);

        if (core_accesses - accesses_before > 1) begin
            fail($sformatf("access performed %0d times (offset %0.2f)", core_accesses - accesses_before, offset));
        end
        if (which_core && !which_bridge && !done) begin
            fail($sformatf("transfer lost in a core reset (offset %0.2f)", offset));
        end
        if (done && !err && !write) begin
            if (!(rdata === previous || (which_core && rdata === CONFIG_RESET))) begin
                fail($sformatf("read returned %h (offset %0.2f)", rdata, offset));
            end
        end

        // first access after the release sees exactly one outcome of the transfer
        @(posedge apb_clk);
        apb_access(0, 12'h004, 32'd0, 4'd0, rdata, err, done, cycles);
        if (!done || err) begin
            fail($sformatf("first read after reset: done %0d err %0d (offset %0.2f)", done, err, offset));
        end
        if (which_core) begin
            previous = CONFIG_RESET;
        end
        if (write) begin
            logic [31:0] written;
            written = {12'd0, clamp(value[19:16]), 4'd0, clamp(value[11:8]), 4'd0, value[3:0]};
            if (transfer_ok && (which_core ? !(rdata === previous || rdata === written) : rdata !== written)) begin
                fail($sformatf("completed write left %h (offset %0.2f)", rdata, offset));
            end
            if (!transfer_ok && (which_core ? rdata !== previous : !(rdata === previous || rdata === written))) begin
                fail($sformatf("refused write left %h (offset %0.2f)", rdata, offset));
            end
        end else if (rdata !== previous) begin
            fail($sformatf("read changed the configuration to %h (offset %0.2f)", rdata, offset));
        end
        model_config = rdata;

        first_cycle_access();
    endtask


    // a core reset too short for the apb side to see, right after the core has acted
    task automatic short_core_reset(input real delay);
        logic [31:0] rdata;
        bit err;
        bit done;
        int cycles;
        int accesses_before;
        accesses_before = core_accesses;
        @(posedge apb_clk);
        abort_on_bridge_reset = 1;
        fork
            apb_access(1, 12'h004, 32'h0002_0306, 4'hF, rdata, err, done, cycles);
            begin
                wait (reg_access === 1'b1);
                #(delay);
                rst_n = 1'b0;
                #2.0;
                rst_n = 1'b1;
                repeat (40) @(posedge apb_clk);
                if (!done) begin
                    bridge_reset(min_reset);
                end
            end
        join
        abort_on_bridge_reset = 0;
        if (core_accesses - accesses_before > 1) begin
            fail($sformatf("short core reset repeated an access (delay %0.2f)", delay));
        end
        core_reset(min_reset);
        first_cycle_access();
    endtask

    initial begin
        // power-up reset at the minimum length, both domains
        #3;
        fork
            core_reset(min_reset);
            bridge_reset(min_reset);
        join
        first_cycle_access();

        // every register after reset
        core_reset(min_reset);
        repeat (2) @(posedge apb_clk);
        for (int a = 0; a <= 12'h02C; a += 4) begin
            check_read(12'(a));
        end
        check_read(12'h001);
        check_read(12'h006);
        check_read(12'hFFC);
        check_read(12'h800);

        // read-only registers refuse writes
        for (int a = 0; a <= 12'h02C; a += 4) begin
            if (a != 4) begin
                check_write(12'(a), 32'hFFFF_FFFF, 4'hF);
                check_read(12'(a));
            end
        end
        check_write(12'h005, 32'h0000_0000, 4'hF);
        check_read(12'h004);

        // configuration with every strobe pattern and the clamps
        for (int n = 0; n < 200; n++) begin
            check_write(12'h004, $urandom, 4'($urandom));
            check_read(12'h004);
        end
        for (int v = 0; v < 16; v++) begin
            check_write(12'h004, {12'd0, 4'(v), 4'd0, 4'(15 - v), 4'd0, 4'(v)}, 4'hF);
            check_read(12'h004);
        end

        // counters, set results, status and empty flags
        for (int n = 0; n < 5; n++) begin
            pulse(report_applied);
        end
        for (int n = 0; n < 3; n++) begin
            pulse(report_error);
        end
        for (int n = 0; n < 7; n++) begin
            pulse(command_accepted);
        end
        for (int n = 0; n < 2; n++) begin
            pulse(command_rejected);
        end
        model_reports = 5;
        model_report_errors = 3;
        model_commands = 7;
        model_command_errors = 2;
        set_cycles = 32'd17_771;
        pulse(set_done);
        model_set_cycles = 32'd17_774;
        void_groups = 32'h8000_0101;
        pulse(pm_done);
        model_void = 32'h8000_0101;
        void_groups = 32'h0;
        grp_empty = 32'h5A5A_0F0F;
        ingest_active = 1'b1;
        command_busy = 1'b0;
        for (int a = 0; a <= 12'h024; a += 4) begin
            check_read(12'(a));
        end
        ingest_active = 1'b0;
        command_busy = 1'b1;
        check_read(12'h008);
        command_busy = 1'b0;

        // counters wrap
        u_regfile.reports = 32'hFFFF_FFFF;
        u_regfile.commands = 32'hFFFF_FFFF;
        pulse(report_applied);
        pulse(command_accepted);
        model_reports = 0;
        model_commands = 0;
        check_read(12'h00C);
        check_read(12'h014);

        // back-to-back transfers with no idle cycle between them
        for (int n = 0; n < 100; n++) begin
            logic [11:0] addr;
            addr = ($urandom_range(0, 3) == 0) ? 12'h004 : 12'($urandom_range(0, 12) * 4);
            if ($urandom_range(0, 1)) begin
                check_write(addr, $urandom, 4'($urandom));
            end else begin
                check_read(addr);
            end
        end

        // access while the core is in reset completes with an error and no effect
        fork
            core_reset(400.0);
            begin
                logic [31:0] rdata;
                bit err;
                bit done;
                int cycles;
                int accesses_before;
                #100;
                accesses_before = core_accesses;
                apb_access(1, 12'h004, 32'h0001_0101, 4'hF, rdata, err, done, cycles);
                if (!done || !err || cycles > 3 || core_accesses != accesses_before) begin
                    fail($sformatf("write in core reset: done %0d err %0d after %0d cycles", done, err, cycles));
                end
                apb_access(0, 12'h000, 32'h0, 4'h0, rdata, err, done, cycles);
                if (!done || !err || cycles > 3 || rdata !== 32'd0) begin
                    fail("read in core reset");
                end
            end
        join
        first_cycle_access();

        // pready stays low while the bridge is in reset
        fork
            bridge_reset(200.0);
            begin
                #1;
                repeat (15) begin
                    @(posedge apb_clk);
                    if (apb_pready !== 1'b0 && apb_rst_port) begin
                        fail("pready high in bridge reset");
                    end
                end
            end
        join
        first_cycle_access();

        // a reset in every phase of a transfer, alone and together, at the minimum length
        for (int kind = 0; kind < 3; kind++) begin
            for (int write = 0; write < 2; write++) begin
                for (real offset = 0.0; offset < 90.0; offset += 0.83) begin
                    reset_in_transfer(kind != 1, kind != 0, write[0], offset);
                end
            end
        end

        // below the minimum length an access may be lost, but is never repeated
        for (real delay = 0.0; delay < 12.0; delay += 0.7) begin
            short_core_reset(delay);
        end

        // test mode bypasses the synchronizers
        test_mode = 1'b1;
        core_reset(min_reset);
        first_cycle_access();
        test_mode = 1'b0;

        $display("apb: %0d transfers, %0d core accesses", transfers, core_accesses);
        if (errors == 0) begin
            $display("PASS apb_tb");
        end else begin
            $display("FAIL apb_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #10_000_000;
        $display("FAIL apb_tb: timeout");
        $finish;
    end

endmodule
