`timescale 1ns / 1ps

module tb_arith;

    localparam [1:0] NONE = 2'd0;
    localparam [1:0] SEQUENCER = 2'd1;
    localparam [1:0] SCALAR = 2'd2;
    localparam [1:0] OUTPUT = 2'd3;

    // minimum reset length: four apb_clk periods and sixteen clk periods
    localparam real MIN_RESET = 40.0;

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
    int cycle = 0;
    int line_number = 0;
    string doing = "reset";

    task automatic fail(input string what);
        errors++;
        if (errors <= 30) begin
            $display("ERROR at cycle %0d: %s", cycle, what);
        end
    endtask

    // probes
    wire rst = dut.rst;
    wire cmd_start = dut.cmd_start;
    wire pm_done = dut.pm_done;
    wire bal_done = dut.bal_done;
    wire gain_phase = dut.u_pm_seq.gain_phase;
    wire scalar_running = dut.u_scalar_unit.phase != 3'd0;
    wire scaling = dut.u_out_unit.scaling;
`ifdef ARITH_CLIENT
    wire [1:0] client = dut.u_arith_unit.client;
`endif

    // phase of the command in progress, for the resets
    string phase_name;

    always_comb begin
        if (scaling === 1'b1) begin
            phase_name = "scale";
        end else if (scalar_running === 1'b1) begin
            phase_name = "balance";
        end else if (gain_phase === 1'b1) begin
            phase_name = "gains";
        end else if (dut.hold === 1'b1) begin
            phase_name = "power";
        end else begin
            phase_name = "none";
        end
    end

    // expected client select
    // A reset or an accepted command selects no client from the next cycle.
    // Each phase change selects its client no later than the next cycle;
    // the select may already show it in the cycle of the change.
    bit        started = 0;
    logic [1:0] expected = NONE;
    bit        gain_phase_before = 0;
    bit        scaling_before = 0;
    bit        rst_before = 0;
    int        changes [0:5];
    int        early [0:5];
    string     change_name [0:5] = '{"sequencer on the gain phase", "scalar on pm_done", "output on bal_done",
                                     "none after scaling", "none after a reset", "none after a command"};

    always @(posedge clk) begin
        bit         rise;
        bit         fall;
        int         kind;
        logic [1:0] next;

        cycle++;
        rise = (gain_phase === 1'b1) && !gain_phase_before;
        fall = (scaling !== 1'b1) && scaling_before;
        gain_phase_before = (gain_phase === 1'b1);
        scaling_before = (scaling === 1'b1);

        kind = -1;
        next = expected;
        if (rst === 1'b1) begin
            kind = 4;
            next = NONE;
        end else if (cmd_start === 1'b1) begin
            kind = 5;
            next = NONE;
        end else if (rise) begin
            kind = 0;
            next = SEQUENCER;
        end else if (pm_done === 1'b1) begin
            kind = 1;
            next = SCALAR;
        end else if (bal_done === 1'b1) begin
            kind = 2;
            next = OUTPUT;
        end else if (fall) begin
            kind = 3;
            next = NONE;
        end

        if (started && kind >= 0 && !(kind == 4 && rst_before)) begin
            changes[kind]++;
        end
`ifdef ARITH_CLIENT
        if (started) begin
            if (client === expected) begin
            end else if (kind >= 0 && kind < 4 && client === next) begin
                early[kind]++;
            end else begin
                fail($sformatf("client %0d, expected %0d (phase %s)", client, expected, phase_name));
            end
        end
`endif
        if (rst === 1'b1) begin
            started = 1;
        end
        rst_before = (rst === 1'b1);
        expected = next;
    end

`ifdef ARITH_VALIDS
    // results reach the selected client only
    wire [2:0] product_valid = {dut.u_arith_unit.out_product_valid, dut.u_arith_unit.scalar_product_valid,
                                dut.u_arith_unit.seq_product_valid};
    wire [2:0] newton_valid = {dut.u_arith_unit.out_newton_valid, dut.u_arith_unit.scalar_newton_valid,
                               dut.u_arith_unit.seq_newton_valid};
    int        results [1:3];
    string     client_name [1:3] = '{"sequencer", "scalar unit", "output unit"};

    always @(posedge clk) begin
        if (started && rst !== 1'b1) begin
            if ($isunknown({product_valid, newton_valid})) begin
                fail($sformatf("unknown result valid: product %b newton %b", product_valid, newton_valid));
            end
            for (int c = 1; c <= 3; c++) begin
                if (product_valid[c - 1] === 1'b1 || newton_valid[c - 1] === 1'b1) begin
                    results[c]++;
                    if (client !== 2'(c)) begin
                        fail($sformatf("a result valid reaches the %s while client %0d is selected", client_name[c],
                                       client));
                    end
                end
            end
        end
    end

    task automatic report_results;
        for (int c = 1; c <= 3; c++) begin
            $display("results seen by the %s: %0d", client_name[c], results[c]);
            if (results[c] == 0) begin
                fail($sformatf("the %s never saw a result", client_name[c]));
            end
        end
    endtask
`endif

`ifdef ARITH_CLIENT
    // The shared unit's own clock gate opens while a client uses it and
    // closes once the unit is idle. The bench's idle checks do not name this
    // gate, so the test checks it after each set has drained.
    wire arith_gate = dut.u_arith_unit.u_gate.enable;
    int  gate_open = 0;
    int  gate_idle_checked = 0;
    int  gate_idle_open = 0;

    always @(posedge clk) begin
        if (started && rst !== 1'b1 && arith_gate === 1'b1) begin
            gate_open++;
        end
    end

    // after a drain: a settling time for the last products and the client
    // release, then every cycle of the stretch with the gate closed
    task automatic check_gate_idle(input int settle, input int cycles);
        int open_cycles;
        open_cycles = 0;
        repeat (settle) @(posedge clk);
        repeat (cycles) begin
            @(posedge clk);
            gate_idle_checked++;
            if (arith_gate !== 1'b0) begin
                open_cycles++;
            end
        end
        gate_idle_open += open_cycles;
        if (open_cycles != 0) begin
            fail($sformatf("clock gate u_arith_unit.u_gate open at idle in %0d of %0d cycles, %s", open_cycles,
                           cycles, doing));
        end
    endtask
`endif

    // each kind of change keeps one latency
    task automatic report_changes;
        for (int kind = 0; kind < 6; kind++) begin
`ifndef ARITH_CLIENT
            $display("client change %s: %0d", change_name[kind], changes[kind]);
`else
            $display("client change %s: %0d, %0d of them shown in the cycle of the change", change_name[kind],
                     changes[kind], early[kind]);
            if (early[kind] != 0 && early[kind] != changes[kind]) begin
                fail($sformatf("the select follows %s in the same cycle only %0d of %0d times", change_name[kind],
                               early[kind], changes[kind]));
            end
`endif
        end
    endtask

    // weight sink with light back-pressure, and the scoreboard
    typedef struct {
        logic [127:0] data;
        logic [4:0]   dest;
        logic         last;
    } beat_t;

    beat_t expected_beats [$];
    int    beats_seen = 0;
    int    sets_seen = 0;
    bit    live = 0;

    always @(posedge clk) begin
        if (dut.rst_port) begin
            live <= 1'b1;
        end
    end

    always @(negedge clk) begin
        wgt_tready <= $urandom_range(0, 7) != 0;
    end

    always @(posedge clk) begin
        beat_t want;
        if (live && rst_n && wgt_tvalid === 1'b1 && wgt_tready) begin
            beats_seen++;
            if (expected_beats.size() == 0) begin
                fail($sformatf("weight beat not expected: %h %h %b", wgt_tdata, wgt_tdest, wgt_tlast));
            end else begin
                want = expected_beats.pop_front();
                if (wgt_tdata !== want.data || wgt_tdest !== want.dest || wgt_tlast !== want.last) begin
                    fail($sformatf("weight beat %0d: %h %h %b, expected %h %h %b", beats_seen, wgt_tdata, wgt_tdest,
                                   wgt_tlast, want.data, want.dest, want.last));
                end
            end
            if (wgt_tlast) begin
                sets_seen++;
            end
        end
    end

    // command handshakes against the end of scaling
    int scaling_end = -1000;
    int handshakes = 0;
    int ready_rose = -1;
    bit ready_before = 0;
    bit scaled_before = 0;
    bit late_pending = 0;
    int late_commands = 0;

    always @(posedge clk) begin
        if (scaled_before && scaling !== 1'b1) begin
            scaling_end = cycle;
        end
        scaled_before = (scaling === 1'b1);
        if (sched_ready === 1'b1 && !ready_before) begin
            ready_rose = cycle;
        end
        ready_before = (sched_ready === 1'b1);
        if (sched_valid && sched_ready === 1'b1) begin
            handshakes++;
            if (late_pending) begin
                late_pending = 0;
                late_commands++;
                $display("command presented in scaling: handshake %0d cycles after scaling ended, in the first ready cycle: %s",
                         cycle - scaling_end, ready_rose == cycle ? "yes" : "no");
                if (ready_rose != cycle) begin
                    fail("a command waiting in scaling was not accepted in the first ready cycle");
                end
                if (cycle - scaling_end > 4) begin
                    fail($sformatf("a command waiting in scaling was accepted %0d cycles after scaling ended",
                                   cycle - scaling_end));
                end
            end
        end
    end

    // drivers
    task automatic send_beat(input beat_t beat);
        @(negedge clk);
        chan_tvalid = 1'b1;
        chan_tdata  = beat.data;
        chan_tdest  = beat.dest;
        chan_tlast  = beat.last;
        @(posedge clk);
        while (chan_tready !== 1'b1) begin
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
        while (sched_ready !== 1'b1) begin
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

    // a set of 16 groups takes about 30,000 cycles at 4 lanes
    task automatic drain;
        int waited;
        waited = 0;
        while (expected_beats.size() != 0 && waited < 60000) begin
            @(posedge clk);
            waited++;
        end
        if (expected_beats.size() != 0) begin
            fail($sformatf("%0d weight beats never came, %s", expected_beats.size(), doing));
            expected_beats.delete();
        end
    endtask

    // a late command is presented once the set before it scales
    task automatic issue_command(input logic [63:0] word, input bit late);
        if (late) begin
            wait (scaling === 1'b1);
            late_pending = 1;
        end
        send_command(word);
    endtask

    // a core reset once the command in progress has reached a phase
    int resets = 0;

    task automatic reset_in(input string phase, input int delay);
        int waited;
        string seen;
        waited = 0;
        while (phase_name != phase) begin
            @(posedge clk);
            waited++;
            if (waited > 100000) begin
                fail($sformatf("phase %s never came", phase));
                return;
            end
        end
        repeat (delay) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;

        // the synchronized reset must still find the phase
        seen = phase_name;
        while (rst !== 1'b1) begin
            seen = phase_name;
            @(posedge clk);
        end
        $display("core reset in phase %s, %0d cycles in, reaching the core in phase %s", phase, delay, seen);
        if (seen != phase) begin
            fail($sformatf("the reset meant for phase %s reached the core in phase %s", phase, seen));
        end
        #(MIN_RESET);
        rst_n = 1'b1;
        resets++;
        expected_beats.delete();
        late_pending = 0;
        wait (rst === 1'b0);
        repeat (2) @(posedge clk);
    endtask

    initial begin
        string       in_name;
        string       kind;
        string       phase;
        int          file;
        int          count;
        int          delay;
        int          addr;
        int          dest;
        int          last;
        logic [127:0] data;
        logic [63:0] word;
        bit          pending_command;
        bit          pending_late;
        logic [63:0] command_word;
        beat_t       beat;

        if (!$value$plusargs("in=%s", in_name)) begin
            $display("ERROR missing +in");
            $finish;
        end
        file = $fopen(in_name, "r");
        if (file == 0) begin
            $display("ERROR cannot open %s", in_name);
            $finish;
        end

        #(MIN_RESET);
        rst_n = 1'b1;
        apb_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        // a command goes once its expected beats have been queued
        pending_command = 0;
        pending_late = 0;
        while (!$feof(file)) begin
            count = $fscanf(file, "%s", kind);
            if (count != 1) begin
                break;
            end
            line_number++;
            doing = $sformatf("vector line %0d (%s)", line_number, kind);
            if (kind != "W" && pending_command) begin
                issue_command(command_word, pending_late);
                pending_command = 0;
            end
            if (kind == "R") begin
                count = $fscanf(file, " %h %h %d\n", data, dest, last);
                beat.data = data;
                beat.dest = 5'(dest);
                beat.last = last[0];
                send_beat(beat);
            end else if (kind == "C" || kind == "L") begin
                count = $fscanf(file, " %h\n", word);
                pending_command = 1;
                pending_late = (kind == "L");
                command_word = word;
            end else if (kind == "W") begin
                count = $fscanf(file, " %h %h %d\n", data, dest, last);
                beat.data = data;
                beat.dest = 5'(dest);
                beat.last = last[0];
                expected_beats.push_back(beat);
            end else if (kind == "A") begin
                count = $fscanf(file, " %h %h\n", addr, word);
                apb_write(12'(addr), word[31:0]);
            end else if (kind == "D") begin
                drain();
`ifdef ARITH_CLIENT
                check_gate_idle(20, 60);
`endif
            end else if (kind == "X") begin
                count = $fscanf(file, " %s %d\n", phase, delay);
                reset_in(phase, delay);
            end else begin
                fail($sformatf("unknown vector line %s", kind));
                break;
            end
        end
        if (pending_command) begin
            issue_command(command_word, pending_late);
        end
        $fclose(file);

        drain();
`ifdef ARITH_CLIENT
        check_gate_idle(20, 280);
`else
        repeat (300) @(posedge clk);
`endif
        if (late_commands == 0) begin
            fail("no command waited through the end of scaling");
        end
        report_changes();
`ifdef ARITH_VALIDS
        report_results();
`endif
        $display("%0d weight beats, %0d sets, %0d commands, %0d core resets, %0d cycles, %0d errors", beats_seen,
                 sets_seen, handshakes, resets, cycle, errors);
`ifdef ARITH_CLIENT
        $display("client select checked in every cycle after the first reset");
        $display("clock gate u_arith_unit.u_gate: open in %0d cycles, closed in %0d of %0d idle cycles checked",
                 gate_open, gate_idle_checked - gate_idle_open, gate_idle_checked);
        if (gate_open == 0) begin
            fail("clock gate u_arith_unit.u_gate never opened");
        end
        if (gate_idle_checked == 0) begin
            fail("clock gate u_arith_unit.u_gate: no idle cycle checked");
        end
`ifndef ARITH_VALIDS
        $display("results by client not checked: u_arith_unit has no valid output for each client");
`endif
`else
        $display("client select not checked: the design has no u_arith_unit");
`endif
        if (errors == 0) begin
            $display("PASS tb_arith");
        end else begin
            $display("FAIL tb_arith: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL tb_arith: timeout at %s, %0d beats expected, phase %s", doing, expected_beats.size(), phase_name);
        $finish;
    end

endmodule
