`timescale 1ns / 1ps

module smoke_tb;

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
    logic         wgt_tready = 1'b0;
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

    plumbline dut (
        .*,
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (16'd0)
    );

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 30) begin
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // stimulus and expected results from the reference model
    typedef struct {
        logic [127:0] data;
        logic [4:0]   dest;
        logic         last;
    } beat_t;

    beat_t        expected_beats [$];
    int           set_handshake [$];
    int           cycle = 0;
    int           last_set_cycles = -1;
    int           longest_set = 0;
    int           beats_seen = 0;
    int           resets = 0;
    int           background_reads = 0;
    bit           background = 1;

    // minimum reset length: four apb_clk periods and sixteen clk periods
    localparam real MIN_RESET = 40.0;
    logic [31:0]  expected_reg [string];

    bit           sched_makes_set = 0;

    // outputs are judged only once the reset has acted
    bit           live = 0;
    bit           apb_live = 0;

    always @(posedge clk) begin
        if (dut.rst_port) begin
            live <= 1'b1;
        end
    end

    always @(posedge apb_clk) begin
        if (dut.apb_rst_port) begin
            apb_live <= 1'b1;
        end
    end

    // sink with back-pressure
    bit stall = 0;

    always @(negedge clk) begin
        if ($urandom_range(0, 1500) == 0) begin
            stall <= ~stall;
        end
        wgt_tready <= ($urandom_range(0, 3) != 0) && !stall;
    end

    always @(posedge clk) begin
        cycle++;
        if (sched_valid & sched_ready & sched_makes_set) begin
            set_handshake.push_back(cycle);
        end
        if (live & dut.rst & (chan_tready | sched_ready | wgt_tvalid)) begin
            fail("a port is ready or valid while the core is in reset");
        end
        if (live & rst_n & wgt_tvalid & wgt_tready) begin
            beat_t expected;
            beats_seen++;
            if (expected_beats.size() == 0) begin
                fail("weight beat not expected");
            end else begin
                expected = expected_beats.pop_front();
                if (wgt_tdata !== expected.data || wgt_tdest !== expected.dest || wgt_tlast !== expected.last) begin
                    fail($sformatf("beat %0d: %h %h %b, expected %h %h %b", beats_seen, wgt_tdata, wgt_tdest,
                                   wgt_tlast, expected.data, expected.dest, expected.last));
                end
            end
            if (wgt_tlast) begin
                last_set_cycles = cycle - set_handshake.pop_front();
                if (last_set_cycles > longest_set) begin
                    longest_set = last_set_cycles;
                end
                $display("set done, %0d cycles from its command", last_set_cycles);
            end
        end
    end

    task automatic send_beat(input beat_t beat);
        @(negedge clk);
        chan_tvalid = 1'b1;
        chan_tdata  = beat.data;
        chan_tdest  = beat.dest;
        chan_tlast  = beat.last;
        @(posedge clk);
        while (!chan_tready) begin
            @(posedge clk);
        end
        @(negedge clk);
        chan_tvalid = 1'b0;
    endtask

    task automatic send_command(input logic [63:0] word, input bit valid);
        @(negedge clk);
        sched_valid = 1'b1;
        sched_data  = word;
        sched_makes_set = valid;
        @(posedge clk);
        while (!sched_ready) begin
            @(posedge clk);
        end
        @(negedge clk);
        sched_valid = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit err);
        @(posedge apb_clk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'b0;
        apb_paddr   <= addr;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        err = 1;
        data = '0;
        forever begin
            @(posedge apb_clk);
            if (apb_pready === 1'b1) begin
                data = apb_prdata;
                err = apb_pslverr;
                break;
            end
            if (apb_rst_n !== 1'b1 || dut.apb_rst_port) begin
                break;
            end
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic check_register(input string name, input logic [11:0] addr, input logic [31:0] expected);
        logic [31:0] data;
        bit err;
        apb_read(addr, data, err);
        if (err || data !== expected) begin
            fail($sformatf("%s reads %h (err %0d), expected %h", name, data, err, expected));
        end
    endtask

    initial begin
        string       path;
        int          file;
        string       kind;
        string       name;
        logic [127:0] data;
        logic [63:0] word;
        int          dest;
        int          last;
        int          count;
        bit          pending_command;
        logic [63:0] command_word;
        bit          command_valid;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL smoke_tb: no +vectors");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL smoke_tb: cannot open %s", path);
            $finish;
        end

        #50;
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        pending_command = 0;
        while (!$feof(file)) begin
            count = $fscanf(file, "%s", kind);
            if (count != 1) begin
                break;
            end
            if (kind != "W" && pending_command) begin
                send_command(command_word, command_valid);
                pending_command = 0;
            end
            if (kind == "R") begin
                beat_t beat;
                count = $fscanf(file, " %h %h %d\n", data, dest, last);
                beat.data = data;
                beat.dest = 5'(dest);
                beat.last = last[0];
                send_beat(beat);
            end else if (kind == "C") begin
                count = $fscanf(file, " %h\n", word);
                pending_command = 1;
                command_word = word;
                command_valid = 0;
            end else if (kind == "W") begin
                beat_t beat;
                count = $fscanf(file, " %h %h %d\n", data, dest, last);
                beat.data = data;
                beat.dest = 5'(dest);
                beat.last = last[0];
                expected_beats.push_back(beat);
                command_valid = 1;
            end else if (kind == "X" || kind == "Y") begin
                count = $fscanf(file, " %s\n", name);
                case (name)
                    "first":   wait (dut.pm_busy === 1'b1);
                    "balance": wait (dut.scalar_busy === 1'b1);
                    "scale":   wait (dut.out_busy === 1'b1 && wgt_tvalid === 1'b0);
                    "stream":  wait (wgt_tvalid === 1'b1);
                    "ingest":  wait (dut.ingest_active === 1'b1);
                    default:   ;
                endcase
                repeat ($urandom_range(0, 6)) @(posedge clk);
                $display("%s reset: hold %0d ingest %0d scalar %0d output %0d streaming %0d", kind, dut.hold,
                         dut.ingest_active, dut.scalar_busy, dut.out_busy, wgt_tvalid);
                if (kind == "X") begin
                    rst_n = 1'b0;
                    #(MIN_RESET);
                    rst_n = 1'b1;
                    expected_beats.delete();
                    set_handshake.delete();
                    last_set_cycles = 0;
                    resets++;
                end else begin
                    apb_rst_n = 1'b0;
                    #(MIN_RESET);
                    apb_rst_n = 1'b1;
                    resets++;
                end
            end else if (kind == "E") begin
                count = $fscanf(file, " %s %h\n", name, word);
                expected_reg[name] = word[31:0];
            end
        end
        if (pending_command) begin
            send_command(command_word, command_valid);
        end
        $fclose(file);

        wait (expected_beats.size() == 0 && set_handshake.size() == 0);
        repeat (20) @(posedge clk);
        background = 0;
        repeat (10) @(posedge apb_clk);

        check_register("ID", 12'h000, 32'h504C4D42);
        check_register("CONFIG", 12'h004, 32'h0008_0804);
        check_register("STATUS", 12'h008, 32'h0);
        check_register("REPORTS", 12'h00C, expected_reg["reports"]);
        check_register("REPORT_ERRORS", 12'h010, expected_reg["report_errors"]);
        check_register("COMMANDS", 12'h014, expected_reg["commands"]);
        check_register("COMMAND_ERRORS", 12'h018, expected_reg["command_errors"]);
        check_register("SET_CYCLES", 12'h01C, 32'(last_set_cycles));
        check_register("EMPTY", 12'h020, expected_reg["empty"]);
        check_register("VOID", 12'h024, expected_reg["void"]);

        $display("smoke: %0d weight beats, longest set %0d cycles, %0d resets, %0d background reads",
                 beats_seen, longest_set, resets, background_reads);
        if (errors == 0) begin
            $display("PASS smoke_tb");
        end else begin
            $display("FAIL smoke_tb: %0d errors", errors);
        end
        $finish;
    end

    // apb reads throughout, across both resets
    always @(posedge apb_clk) begin
        logic [31:0] data;
        bit err;
        if (background && rst_n && apb_rst_n && !apb_psel) begin
            apb_read(12'h000, data, err);
            if (!err) begin
                background_reads++;
                if (data !== 32'h504C4D42) begin
                    fail($sformatf("ID reads %h", data));
                end
            end
        end
    end

    always @(posedge apb_clk) begin
        if (apb_live & dut.apb_rst & apb_pready) begin
            fail("apb_pready high while the bridge is in reset");
        end
    end

    initial begin
        #400_000;
        $display("FAIL smoke_tb: timeout, %0d beats left", expected_beats.size());
        $finish;
    end

endmodule
