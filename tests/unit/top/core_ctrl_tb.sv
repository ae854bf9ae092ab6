`timescale 1ns / 1ps

module core_ctrl_tb;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        rst_port = 1'b1;
    logic        sched_valid = 1'b0;
    logic        sched_ready;
    logic [63:0] sched_data = '0;
    logic [3:0]  cfg_npm = 4'd8;
    logic [3:0]  cfg_ns = 4'd8;
    logic        last_beat_now = 1'b0;
    logic        ingest_pending = 1'b0;
    logic        accept_ok = 1'b1;
    logic        pm_done = 1'b0;
    logic        set_done = 1'b0;
    logic        cmd_start;
    logic        cmd_reject;
    logic [31:0] cmd_mask;
    logic [15:0] cmd_power;
    logic [15:0] cmd_noise;
    logic [3:0]  cmd_npm;
    logic [3:0]  cmd_ns;
    logic        hold;
    logic        command_busy;

    core_ctrl dut (.*, .scan_en(1'b0));

    always #0.5 clk = ~clk;

    int errors = 0;

    // outputs are judged only once the reset has acted
    bit live = 0;

    always @(posedge clk) begin
        if (rst) begin
            live <= 1'b1;
        end
    end
    int accepted = 0;
    int rejected = 0;
    int started = 0;
    int refused = 0;

    typedef struct {
        logic [63:0] data;
        logic [3:0]  npm;
        logic [3:0]  ns;
        int          edge_index;
    } command_t;

    command_t    taken [$];
    int          cycle = 0;
    int          pm_timer = -1;
    int          set_timers [$];
    int          outstanding = 0;
    bit          expect_hold = 0;
    bit          sched_ready_at_edge = 0;

    // previous-cycle values for the ready rule
    bit          handshake_prev = 0;
    bit          hold_stays_prev = 0;
    bit          accept_ok_prev = 0;
    bit          pending_prev = 0;
    bit          last_beat_prev = 0;
    bit          rst_port_prev = 1;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    function automatic logic [63:0] random_command();
        logic [31:0] mask;
        logic [15:0] noise;
        int          bits;
        case ($urandom_range(0, 9))
            0: bits = 0;
            1: bits = 16;
            2: bits = 17;
            3: bits = $urandom_range(17, 32);
            4: bits = 1;
            default: bits = $urandom_range(1, 16);
        endcase
        mask = '0;
        while ($countones(mask) < bits) begin
            mask[$urandom_range(0, 31)] = 1'b1;
        end
        noise = ($urandom_range(0, 7) == 0) ? 16'd0 : 16'($urandom_range(1, 65535));
        if ($urandom_range(0, 15) == 0) begin
            noise = 16'h8000;
        end
        return {noise, 16'($urandom), mask};
    endfunction

    function automatic bit command_valid(input logic [63:0] data);
        int bits;
        bits = $countones(data[31:0]);
        return (bits >= 1) && (bits <= 16) && (data[63:48] != 0);
    endfunction

    // sender
    always @(negedge clk) begin
        if (~rst) begin
            if (~sched_valid | (sched_valid & sched_ready_at_edge)) begin
                if ($urandom_range(0, 2) == 0) begin
                    sched_valid <= 1'b1;
                    sched_data  <= random_command();
                end else begin
                    sched_valid <= 1'b0;
                end
            end
            if ($urandom_range(0, 30) == 0) begin
                cfg_npm <= 4'($urandom_range(1, 8));
                cfg_ns  <= 4'($urandom_range(1, 8));
            end
            ingest_pending <= ($urandom_range(0, 5) == 0) ? ~ingest_pending : ingest_pending;
            last_beat_now  <= ($urandom_range(0, 15) == 0);
            accept_ok      <= (outstanding < 2) && ($urandom_range(0, 9) != 0);
        end
    end

    always @(posedge clk) begin
        if (live) begin
            bit handshake;
            cycle++;
            handshake = sched_valid & sched_ready;
            sched_ready_at_edge <= handshake;

            // ready rule
            if (sched_ready !== (~rst_port_prev & ~handshake_prev & ~hold_stays_prev & accept_ok_prev &
                                 ~pending_prev & ~last_beat_prev)) begin
                fail("sched_ready differs from its rule");
            end
            handshake_prev  <= handshake;
            hold_stays_prev <= hold & ~pm_done & ~(dut.checked & ~dut.command_ok);
            accept_ok_prev  <= accept_ok;
            pending_prev    <= ingest_pending;
            last_beat_prev  <= last_beat_now;
            rst_port_prev   <= rst_port;

            if (handshake) begin
                command_t c;
                c.data = sched_data;
                c.npm = cfg_npm;
                c.ns = cfg_ns;
                c.edge_index = cycle;
                taken.push_back(c);
                if (hold) begin
                    fail("handshake while held");
                end
            end

            // results two edges after the handshake
            if (cmd_start | cmd_reject) begin
                command_t c;
                if (taken.size() == 0) begin
                    fail("result without a command");
                end else begin
                    c = taken.pop_front();
                    if (cycle - c.edge_index != 3) begin
                        fail($sformatf("result %0d edges after the handshake", cycle - c.edge_index));
                    end
                    if (cmd_start !== command_valid(c.data) || cmd_reject !== ~command_valid(c.data)) begin
                        fail($sformatf("check of %h", c.data));
                    end
                    if (cmd_start && ({cmd_noise, cmd_power, cmd_mask} !== c.data || cmd_npm !== c.npm || cmd_ns !== c.ns)) begin
                        fail("command fields");
                    end
                end
                if (cmd_start) begin
                    started++;
                    pm_timer = $urandom_range(2, 60);
                end else begin
                    refused++;
                end
            end

            // sequencer and output stand-ins
            pm_done  <= 1'b0;
            set_done <= 1'b0;
            if (pm_timer > 0) begin
                pm_timer--;
            end else if (pm_timer == 0) begin
                pm_timer = -1;
                pm_done <= 1'b1;
                set_timers.push_back($urandom_range(1, 80));
            end
            foreach (set_timers[i]) begin
                set_timers[i]--;
            end
            if (set_timers.size() > 0 && set_timers[0] <= 0) begin
                void'(set_timers.pop_front());
                set_done <= 1'b1;
            end

            if (command_busy !== (outstanding != 0) && ~rst) begin
                fail("command_busy");
            end
            if (cmd_start) begin
                outstanding++;
            end
            if (set_done) begin
                outstanding--;
            end

            // hold from the handshake to the end of the first phase or the rejection
            if (handshake) begin
                expect_hold <= 1;
            end else if (pm_done) begin
                expect_hold <= 0;
            end else if (taken.size() > 0 && cycle - taken[0].edge_index == 2 && !command_valid(taken[0].data)) begin
                expect_hold <= 0;
            end
        end
    end

    always @(posedge clk) begin
        if (live) begin
            #0.1;
            if (~rst && hold !== expect_hold) begin
                fail("hold");
            end
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_port = 1'b0;
        rst = 1'b0;
        repeat (200000) @(posedge clk);
        wait (pm_timer < 0 && !hold);
        @(negedge clk);
        rst_port = 1'b1;
        @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        if (sched_ready !== 1'b0 || hold !== 1'b0 || command_busy !== 1'b0) begin
            fail("reset state");
        end
        $display("core_ctrl: %0d commands started, %0d rejected", started, refused);
        if (started < 1000 || refused < 1000) begin
            fail("too few commands");
        end
        if (errors == 0) begin
            $display("PASS core_ctrl_tb");
        end else begin
            $display("FAIL core_ctrl_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
