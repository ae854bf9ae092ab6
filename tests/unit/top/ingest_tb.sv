`timescale 1ns / 1ps

module ingest_tb;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         rst_port = 1'b1;
    logic         chan_tvalid = 1'b0;
    logic         chan_tready;
    logic [127:0] chan_tdata = '0;
    logic [4:0]   chan_tdest = '0;
    logic         chan_tlast = 1'b0;
    logic [3:0]   cfg_k = 4'd4;
    logic         hold = 1'b0;
    logic         last_beat_now;
    logic         pending;
    logic         active;
    logic         op_load;
    logic [511:0] op_vec;
    logic         pass_valid;
    logic         pass_ready;
    logic [4:0]   pass_group;
    logic         upd_empty;
    logic [3:0]   upd_k;
    logic [4:0]   upd_exp_old;
    logic [5:0]   upd_shift;
    logic         array_busy = 1'b0;
    logic         upd_done = 1'b0;
    logic         upd_big = 1'b0;
    logic         upd_small = 1'b0;
    logic [31:0]  grp_empty;
    logic [159:0] grp_exp;
    logic         report_applied;
    logic         report_error;

    ingest dut (.*, .scan_en(1'b0));

    always #0.5 clk = ~clk;

    // packets offered by the source
    typedef struct {
        logic [127:0] data;
        logic [4:0]   dest;
        logic         last;
    } beat_t;

    beat_t        offered [$];
    int           errors = 0;

    // outputs are judged only once the reset has acted
    bit live = 0;

    always @(posedge clk) begin
        if (rst) begin
            live <= 1'b1;
        end
    end

    // model of the block
    logic [511:0] expected_data [$];
    logic [4:0]   expected_group [$];
    logic [127:0] packet_data [$];
    logic [4:0]   packet_dest [$];
    int           expected_errors = 0;
    int           seen_errors = 0;
    int           seen_applied = 0;
    int           expected_applied = 0;
    int           model_exp [32];
    bit           model_big [32];
    bit           model_small [32];
    bit           model_empty [32];
    logic [3:0]   k_at_start;
    logic [3:0]   k_prev;
    logic [511:0] loaded;
    bit           loaded_valid = 0;
    int           pass_timer = -1;
    bit           hold_prev = 0;
    bit           pending_prev = 0;
    bit           report_done_prev = 0;
    bit           rst_port_prev = 1;
    bit           random_hold = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    task automatic offer_packet(input int length, input logic [4:0] dest, input int change_at);
        for (int b = 0; b < length; b++) begin
            beat_t beat;
            beat.data = {$urandom, $urandom, $urandom, $urandom};
            beat.dest = (b == change_at) ? dest ^ 5'd1 : dest;
            beat.last = (b == length - 1);
            offered.push_back(beat);
        end
    endtask

    // source, driven between edges
    int gap = 0;
    bit taken;

    always @(posedge clk) begin
        taken = chan_tvalid & chan_tready;
    end

    always @(negedge clk) begin
        if (taken) begin
            chan_tvalid <= 1'b0;
        end
        if ((~chan_tvalid | taken) & offered.size() > 0 & ~rst) begin
            if ($urandom_range(0, 3) == 0) begin
                chan_tvalid <= 1'b0;
            end else begin
                beat_t beat;
                beat = offered.pop_front();
                chan_tvalid <= 1'b1;
                chan_tdata  <= beat.data;
                chan_tdest  <= beat.dest;
                chan_tlast  <= beat.last;
            end
        end
    end

    // framing model
    always @(posedge clk) begin
        if (live) begin
            if (~rst & chan_tvalid & chan_tready) begin
                packet_data.push_back(chan_tdata);
                packet_dest.push_back(chan_tdest);
                if (last_beat_now !== 1'b1 && chan_tlast) begin
                    fail("last_beat_now missing");
                end
                if (chan_tlast) begin
                    bit good;
                    good = (packet_data.size() == 4);
                    foreach (packet_dest[i]) begin
                        if (packet_dest[i] != packet_dest[0]) begin
                            good = 0;
                        end
                    end
                    if (good) begin
                        expected_data.push_back({packet_data[3], packet_data[2], packet_data[1], packet_data[0]});
                        expected_group.push_back(packet_dest[0]);
                    end else begin
                        expected_errors++;
                    end
                    packet_data.delete();
                    packet_dest.delete();
                end
            end else if (last_beat_now !== 1'b0 && ~rst) begin
                fail("last_beat_now without a last beat");
            end
        end
    end

    // ready rules
    always @(posedge clk) begin
        if (live) begin
            if (pending & chan_tready) begin
                fail("chan_tready high with a report pending");
            end
            if (chan_tready !== (~rst_port_prev & ~hold_prev & ~pending_prev & ~report_done_prev)) begin
                fail("chan_tready differs from its rule");
            end
            hold_prev <= hold;
            pending_prev <= pending;
            rst_port_prev <= rst_port;
            report_done_prev <= dut.report_done;
            if (hold & (op_load | pass_valid)) begin
                fail("pass started while held");
            end
        end
    end

    // array stand-in
    assign pass_ready = ~array_busy;

    always @(posedge clk) begin
        if (live) begin
            k_prev <= cfg_k;
            upd_done <= 1'b0;
            if (op_load) begin
                if (array_busy) begin
                    fail("op_load while busy");
                end
                loaded = op_vec;
                loaded_valid = 1;
                k_at_start = k_prev;
            end
            if (pass_valid & pass_ready) begin
                int g;
                int exp_new;
                if (!loaded_valid || expected_data.size() == 0) begin
                    fail("pass without a report");
                end else begin
                    g = expected_group.pop_front();
                    if (loaded !== expected_data.pop_front()) begin
                        fail("operand differs from the report");
                    end
                    if (pass_group != g) begin
                        fail($sformatf("group %0d, expected %0d", pass_group, g));
                    end
                    if (model_empty[g]) begin
                        exp_new = 16 - k_at_start;
                    end else if (model_big[g] && model_exp[g] < 16) begin
                        exp_new = model_exp[g] + 1;
                    end else if (model_small[g] && !model_big[g] && model_exp[g] > 0) begin
                        exp_new = model_exp[g] - 1;
                    end else begin
                        exp_new = model_exp[g];
                    end
                    if (upd_empty != model_empty[g] || upd_k != k_at_start ||
                        upd_shift != k_at_start + exp_new ||
                        (!model_empty[g] && upd_exp_old != model_exp[g])) begin
                        fail($sformatf("pass parameters: empty %0d k %0d old %0d shift %0d, expected %0d %0d %0d %0d",
                                       upd_empty, upd_k, upd_exp_old, upd_shift,
                                       model_empty[g], k_at_start, model_exp[g], k_at_start + exp_new));
                    end
                    model_exp[g] = exp_new;
                    model_empty[g] = 0;
                    model_big[g] = $urandom_range(0, 1);
                    model_small[g] = $urandom_range(0, 1);
                    expected_applied++;
                end
                loaded_valid = 0;
                array_busy <= 1'b1;
                pass_timer = $urandom_range(3, 30);
            end else if (pass_timer > 0) begin
                pass_timer--;
            end else if (pass_timer == 0) begin
                pass_timer = -1;
                upd_done  <= 1'b1;
                upd_big   <= model_big[pass_group];
                upd_small <= model_small[pass_group];
            end
            if (upd_done) begin
                array_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (live) begin
            if (report_error) begin
                seen_errors++;
            end
            if (report_applied) begin
                seen_applied++;
            end
        end
    end

    // group state check after each pass
    always @(posedge clk) begin
        if (live) begin
            if (report_applied) begin
                for (int g = 0; g < 32; g++) begin
                    if (grp_empty[g] != model_empty[g]) begin
                        fail($sformatf("empty flag of group %0d", g));
                    end
                    if (!model_empty[g] && grp_exp[5 * g +: 5] != model_exp[g]) begin
                        fail($sformatf("exponent of group %0d is %0d, expected %0d", g, grp_exp[5 * g +: 5], model_exp[g]));
                    end
                end
            end
        end
    end

    // hold as the command control gives it: only with nothing pending, or with a last beat
    always @(negedge clk) begin
        if (random_hold) begin
            if (hold) begin
                if ($urandom_range(0, 40) == 0) begin
                    hold <= 1'b0;
                end
            end else if ((~pending & ~active) | last_beat_now) begin
                if ($urandom_range(0, 60) == 0) begin
                    hold <= 1'b1;
                end
            end
        end
    end

    task automatic wait_idle();
        int timeout = 0;
        while ((offered.size() > 0 || chan_tvalid || pending || active || pass_timer >= 0 || hold) && timeout < 100000) begin
            @(posedge clk);
            timeout++;
        end
        repeat (5) @(posedge clk);
    endtask

    initial begin
        for (int g = 0; g < 32; g++) begin
            model_empty[g] = 1;
            model_exp[g] = 0;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_port = 1'b0;
        rst = 1'b0;

        // directed framing cases
        offer_packet(4, 5'd5, -1);
        offer_packet(2, 5'd6, -1);
        offer_packet(6, 5'd7, -1);
        offer_packet(4, 5'd8, 2);
        offer_packet(3, 5'd9, -1);
        offer_packet(1, 5'd10, -1);
        offer_packet(4, 5'd5, -1);
        offer_packet(5, 5'd11, 4);
        offer_packet(4, 5'd12, 3);
        offer_packet(4, 5'd31, -1);
        wait_idle();
        if (seen_errors != 7 || seen_applied != 3) begin
            fail($sformatf("directed: %0d errors and %0d reports, expected 7 and 3", seen_errors, seen_applied));
        end

        // k is taken when a pass starts
        cfg_k = 4'd0;
        offer_packet(4, 5'd13, -1);
        wait_idle();
        cfg_k = 4'd15;
        offer_packet(4, 5'd14, -1);
        offer_packet(4, 5'd13, -1);
        wait_idle();

        // random traffic, with holds
        random_hold = 1;
        for (int n = 0; n < 3000; n++) begin
            int length;
            int change;
            length = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 7) : 4;
            change = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 3) : -1;
            offer_packet(length, 5'($urandom_range(0, 3)), change);
            if ($urandom_range(0, 20) == 0) begin
                cfg_k = 4'($urandom);
            end
            while (offered.size() > 8) begin
                @(posedge clk);
            end
        end
        random_hold = 0;
        @(negedge clk);
        hold = 1'b0;
        wait_idle();

        if (seen_errors != expected_errors || seen_applied != expected_applied || expected_data.size() != 0) begin
            fail($sformatf("counts: errors %0d/%0d applied %0d/%0d left %0d", seen_errors, expected_errors,
                           seen_applied, expected_applied, expected_data.size()));
        end

        // reset forces ready low, and every group empty
        @(negedge clk);
        rst_port = 1'b1;
        @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        if (chan_tready !== 1'b0 || grp_empty !== 32'hFFFF_FFFF || pending !== 1'b0) begin
            fail("reset state");
        end

        $display("ingest: %0d reports, %0d discarded packets", seen_applied, seen_errors);
        if (errors == 0) begin
            $display("PASS ingest_tb");
        end else begin
            $display("FAIL ingest_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL ingest_tb: timeout");
        $finish;
    end

endmodule
