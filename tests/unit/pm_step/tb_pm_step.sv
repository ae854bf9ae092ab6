`timescale 1ns / 1ps

module tb_pm_step;

    parameter LANES = 4;

    logic clk = 1'b0;
    logic apb_clk = 1'b0;

    always #0.37035 clk = ~clk;

    initial begin
        #1.3;
        forever #5.0 apb_clk = ~apb_clk;
    end

    logic         rst_n = 1'b0;
    logic         apb_rst_n = 1'b0;
    logic         chan_tvalid = 1'b0;
    logic         chan_tready;
    logic [127:0] chan_tdata = '0;
    logic [4:0]   chan_tdest = '0;
    logic         chan_tlast = 1'b0;
    logic         sched_valid = 1'b0;
    logic         sched_ready;
    logic [63:0]  sched_data = '0;
    logic         wgt_tvalid;
    logic         wgt_tready = 1'b1;
    logic [127:0] wgt_tdata;
    logic [4:0]   wgt_tdest;
    logic         wgt_tlast;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [3:0]   apb_pstrb = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [15:0]  scan_out;

    plumbline #(.LANES(LANES)) dut (
        .*,
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (16'd0)
    );

    int out;
    int errors = 0;
    int cycle = 0;
    int sets = 0;
    bit live = 0;

    task automatic fail(input string what);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, what);
    endtask

    // operand registers of the lanes, gathered after each load
    localparam integer ELEMENTS = 16 / LANES;

    wire [511:0] operands;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
        assign operands[32 * ELEMENTS * lane +: 32 * ELEMENTS] = dut.u_mac_array.g_lane[lane].u_lane.operand;
    end

    // first covariance read of each pass, then the operand load that ends it
    int  read_cycle = -1;
    bit  load_seen = 0;
    int  load_cycle;
    bit  load_gain;
    bit  gain_phase_before = 0;

    always @(posedge clk) begin
        cycle++;
        if (dut.rst_port) begin
            live <= 1'b1;
        end
        if (live && !dut.rst) begin
            if (read_cycle < 0 && dut.hold && dut.u_mac_array.bank0_enable === 1'b1
                && dut.u_mac_array.bank0_write === 1'b0) begin
                read_cycle = cycle;
            end
            if (dut.hold && dut.op_load === 1'b1) begin
                load_seen = 1;
                load_cycle = cycle;
                load_gain = dut.u_pm_seq.gain_phase;
            end
            if (sched_valid && sched_ready) begin
                $fwrite(out, "handshake %0d\n", cycle);
            end
            if (dut.u_pm_seq.gain_phase === 1'b1 && !gain_phase_before) begin
                $fwrite(out, "gain_phase %0d\n", cycle);
            end
            gain_phase_before = (dut.u_pm_seq.gain_phase === 1'b1);
            if (dut.pm_done === 1'b1) begin
                $fwrite(out, "pm_done %0d\n", cycle);
            end
            if (dut.vec_req === 1'b1 && dut.vec_we === 1'b1) begin
                $fwrite(out, "vector %0d %02h %016h\n", cycle, dut.vec_addr, dut.vec_wdata);
            end
            if (dut.gain_we === 1'b1) begin
                $fwrite(out, "gain %0d %02h %08h\n", cycle, dut.gain_addr, dut.gain_data);
            end
            if (wgt_tvalid && wgt_tready) begin
                $fwrite(out, "beat %032h %02h %0d %0d\n", wgt_tdata, wgt_tdest, wgt_tlast, cycle);
                if (wgt_tlast) begin
                    sets++;
                end
            end
            if ($isunknown({chan_tready, sched_ready, wgt_tvalid, dut.op_load, dut.pm_done, dut.gain_we})) begin
                fail("unknown control signal");
            end
        end
    end

    always @(negedge clk) begin
        if (load_seen) begin
            load_seen = 0;
            $fwrite(out, "load %0d %0d %0d %0128h\n", read_cycle, load_cycle, load_gain, operands);
            read_cycle = -1;
        end
    end

    task automatic send_beat(input logic [127:0] data, input logic [4:0] dest, input logic last);
        @(negedge clk);
        chan_tvalid = 1'b1;
        chan_tdata  = data;
        chan_tdest  = dest;
        chan_tlast  = last;
        @(posedge clk);
        while (!chan_tready) begin
            @(posedge clk);
        end
        @(negedge clk);
        chan_tvalid = 1'b0;
    endtask

    task automatic send_command(input logic [63:0] word);
        @(negedge clk);
        sched_valid = 1'b1;
        sched_data  = word;
        @(posedge clk);
        while (!sched_ready) begin
            @(posedge clk);
        end
        @(negedge clk);
        sched_valid = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
        @(posedge apb_clk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'b1;
        apb_paddr   <= addr;
        apb_pwdata  <= data;
        apb_pstrb   <= 4'hF;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        @(posedge apb_clk);
        while (apb_pready !== 1'b1) begin
            @(posedge apb_clk);
        end
        if (apb_pslverr !== 1'b0) begin
            fail($sformatf("apb write of %h to %h ended with an error", data, addr));
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'b0;
    endtask

    initial begin
        string       in_name;
        string       out_name;
        string       kind;
        int          file;
        int          count;
        int          expected_sets;
        logic [127:0] data;
        logic [63:0] word;
        int          dest;
        int          last;
        int          addr;

        if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)
            || !$value$plusargs("sets=%d", expected_sets)) begin
            $display("ERROR missing +in, +out or +sets");
            $finish;
        end
        file = $fopen(in_name, "r");
        out = $fopen(out_name, "w");
        if (file == 0 || out == 0) begin
            $display("ERROR cannot open %s or %s", in_name, out_name);
            $finish;
        end

        // both resets at their minimum length
        #40;
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        while (!$feof(file)) begin
            count = $fscanf(file, "%s", kind);
            if (count != 1) begin
                break;
            end
            if (kind == "R") begin
                count = $fscanf(file, " %h %h %d\n", data, dest, last);
                send_beat(data, 5'(dest), last[0]);
            end else if (kind == "C") begin
                count = $fscanf(file, " %h\n", word);
                send_command(word);
            end else if (kind == "A") begin
                count = $fscanf(file, " %h %h\n", addr, word);
                apb_write(12'(addr), word[31:0]);
            end else begin
                fail($sformatf("unknown vector line %s", kind));
                break;
            end
        end
        $fclose(file);

        while (sets < expected_sets && cycle < 2000000) begin
            @(posedge clk);
        end
        if (sets < expected_sets) begin
            fail($sformatf("timeout with %0d of %0d sets", sets, expected_sets));
        end
        repeat (10) @(posedge clk);
        $fwrite(out, "end %0d errors\n", errors);
        $fclose(out);
        $finish;
    end

endmodule
