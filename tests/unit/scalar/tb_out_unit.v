`timescale 1ns / 1ps

module tb_out_unit;

    localparam SET_WORDS = 305;
    localparam DEPTH = 65536;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg [79:0] vectors [0:DEPTH-1];

    reg          rst;
    reg          rst_port;
    reg          cmd_start;
    wire         fill_half;
    wire         accept_ok;
    reg          bal_done;
    reg  [255:0] powers;
    reg  [4:0]   set_count;
    reg  [15:0]  set_void;
    reg  [79:0]  set_groups;
    wire [3:0]   norm_index;
    reg  [35:0]  norms [0:15];
    reg          vec_req;
    reg          vec_we;
    reg  [7:0]   vec_addr;
    reg  [63:0]  vec_wdata;
    wire [63:0]  vec_rdata;
    wire         wgt_tvalid;
    reg          wgt_tready;
    wire [127:0] wgt_tdata;
    wire [4:0]   wgt_tdest;
    wire         wgt_tlast;
    wire         busy;
    wire         set_done;
    wire [31:0]  set_cycles;
    wire         scale_done;
    wire         arith_request;
    wire [1:0]   arith_function;
    wire [57:0]  arith_a;
    wire [16:0]  arith_b;
    wire [6:0]   arith_tag;
    wire         arith_product_valid;
    wire         arith_newton_valid;
    wire [57:0]  product;
    wire [6:0]   product_tag;
    wire [16:0]  newton_mantissa;
    wire [5:0]   newton_exponent;

    out_unit dut (
        .clk        (clk),
        .rst        (rst),
        .rst_port   (rst_port),
        .scan_en    (1'b0),
        .cmd_start  (cmd_start),
        .fill_half  (fill_half),
        .accept_ok  (accept_ok),
        .bal_done   (bal_done),
        .powers     (powers),
        .set_count  (set_count),
        .set_void   (set_void),
        .set_groups (set_groups),
        .norm_index (norm_index),
        .norm_value (norms[norm_index]),
        .vec_req    (vec_req),
        .vec_we     (vec_we),
        .vec_addr   (vec_addr),
        .vec_wdata  (vec_wdata),
        .vec_rdata  (vec_rdata),
        .wgt_tvalid (wgt_tvalid),
        .wgt_tready (wgt_tready),
        .wgt_tdata  (wgt_tdata),
        .wgt_tdest  (wgt_tdest),
        .wgt_tlast  (wgt_tlast),
        .busy       (busy),
        .set_done   (set_done),
        .set_cycles (set_cycles),
        .scale_done          (scale_done),
        .arith_request       (arith_request),
        .arith_function      (arith_function),
        .arith_a             (arith_a),
        .arith_b             (arith_b),
        .arith_tag           (arith_tag),
        .arith_product_valid (arith_product_valid),
        .arith_newton_valid  (arith_newton_valid),
        .arith_product       (product),
        .arith_product_tag   (product_tag),
        .arith_mantissa      (newton_mantissa),
        .arith_exponent      (newton_exponent)
    );

    // the shared unit, with the output unit selected from bal_done until scaling ends
    arith_unit u_arith (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (1'b0),
        .cmd_start            (cmd_start),
        .gain_phase           (1'b0),
        .pm_done              (1'b0),
        .bal_done             (bal_done),
        .scale_finish         (scale_done),
        .seq_request          (1'b0),
        .seq_function         (2'd0),
        .seq_a                (58'd0),
        .seq_b                (17'd0),
        .seq_shift            (6'd0),
        .seq_tag              (7'd0),
        .seq_product_valid    (),
        .seq_newton_valid     (),
        .scalar_request       (1'b0),
        .scalar_function      (2'd0),
        .scalar_a             (58'd0),
        .scalar_b             (17'd0),
        .scalar_shift         (6'd0),
        .scalar_tag           (7'd0),
        .scalar_product_valid (),
        .scalar_newton_valid  (),
        .out_request          (arith_request),
        .out_function         (arith_function),
        .out_a                (arith_a),
        .out_b                (arith_b),
        .out_shift            (6'd0),
        .out_tag              (arith_tag),
        .out_product_valid    (arith_product_valid),
        .out_newton_valid     (arith_newton_valid),
        .product              (product),
        .product_over         (),
        .product_tag          (product_tag),
        .newton_mantissa      (newton_mantissa),
        .newton_exponent      (newton_exponent)
    );

    integer sets;
    integer seed;
    integer errors;
    integer cycle;
    integer k;
    integer i;
    integer w;
    integer base;
    integer sink_base;
    integer position;
    integer word;
    integer n;
    integer half;
    integer sink_mode;
    integer stall;

    // command order and the stream's place in it
    integer order [0:255];
    integer command_cycle [0:255];
    integer commands;
    integer streamed;
    integer beat;
    integer sets_done;
    integer done_due;
    integer done_soon;
    integer expected_cycles;
    integer first_beat;
    integer last_beat;
    integer bal_cycle;
    integer scale_latency;
    integer stream_span;
    integer overlaps;

    reg        last_valid;
    reg        last_ready;
    reg [127:0] last_data;
    reg [4:0]  last_dest;
    reg        last_last;
    reg [127:0] expect_data;
    reg [79:0] header;
    reg [79:0] sink_header;

    // sink and checks
    always @(posedge clk) begin
        if (cmd_start) begin
            command_cycle[commands] = cycle;
            commands = commands + 1;
        end
        if (bal_done) begin
            bal_cycle = cycle;
            if (busy === 1'b1) begin
                overlaps = overlaps + 1;
            end
        end
        if (cycle > 4 && rst_port === 1'b1 && wgt_tvalid !== 1'b0 && rst === 1'b1) begin
            $display("ERROR tvalid high in reset at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (last_valid && !last_ready && !rst_port) begin
            if (wgt_tvalid !== 1'b1 || wgt_tdata !== last_data || wgt_tdest !== last_dest || wgt_tlast !== last_last) begin
                $display("ERROR beat changed before its transfer at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
        if (done_due >= 0) begin
            if (set_done !== 1'b1 || set_cycles !== done_due) begin
                $display("ERROR set_done %b set_cycles %0d, expected %0d", set_done, set_cycles, done_due);
                errors = errors + 1;
            end
            done_due = -1;
        end else if (cycle > 4 && set_done !== 1'b0) begin
            $display("ERROR set_done at cycle %0d without a last beat", cycle);
            errors = errors + 1;
        end
        // the unit sees a transfer a cycle late, so set_done follows the last beat by two cycles
        if (done_soon >= 0) begin
            done_due = done_soon;
            done_soon = -1;
        end
        if (wgt_tvalid === 1'b1 && wgt_tready === 1'b1) begin
            sink_base = 1 + order[streamed] * SET_WORDS;
            sink_header = vectors[sink_base];
            position = beat / 4;
            word = 2 * (beat % 4);
            expect_data = {vectors[sink_base + 177 + 8 * position + word + 1][63:0], vectors[sink_base + 177 + 8 * position + word][63:0]};
            if (beat == 0) begin
                first_beat = cycle;
            end
            if (wgt_tdata !== expect_data || wgt_tdest !== vectors[sink_base + 1 + position][4:0]
                    || wgt_tlast !== (position == sink_header[4:0] - 1 && beat % 4 == 3)) begin
                if (errors < 20) begin
                    $display("ERROR set %0d beat %0d: data %h dest %0d last %b, expected %h dest %0d",
                             streamed, beat, wgt_tdata, wgt_tdest, wgt_tlast, expect_data, vectors[sink_base + 1 + position][4:0]);
                end
                errors = errors + 1;
            end
            beat = beat + 1;
            if (beat == 4 * sink_header[4:0]) begin
                done_soon = cycle - command_cycle[streamed];
                last_beat = cycle;
                stream_span = last_beat - first_beat;
                streamed = streamed + 1;
                beat = 0;
                sets_done = sets_done + 1;
            end
        end
        if (cycle > 400000) begin
            $display("FAIL out_unit stuck: commands %0d streamed %0d beat %0d accept_ok %b busy %b tvalid %b",
                     commands, streamed, beat, accept_ok, busy, wgt_tvalid);
            $finish;
        end
        last_valid = wgt_tvalid;
        last_ready = wgt_tready;
        last_data = wgt_tdata;
        last_dest = wgt_tdest;
        last_last = wgt_tlast;
        cycle = cycle + 1;
    end

    // sink readiness
    always @(negedge clk) begin
        if (sink_mode == 0) begin
            wgt_tready = 1'b1;
        end else if (sink_mode == 1) begin
            wgt_tready = $random(seed) & 1;
        end else begin
            if (stall > 0) begin
                stall = stall - 1;
                wgt_tready = 1'b0;
            end else if (($random(seed) & 63) == 0) begin
                stall = ($random(seed) & 1023) + 200;
                wgt_tready = 1'b0;
            end else begin
                wgt_tready = 1'b1;
            end
        end
    end

    // sequencer port traffic: eigenvector writes, and stray reads
    task buffer_write(input [7:0] address, input [63:0] data);
        begin
            while (($random(seed) & 3) == 0) begin
                vec_req = 1'b0;
                @(negedge clk);
            end
            vec_req = 1'b1;
            vec_we = 1'b1;
            vec_addr = address;
            vec_wdata = data;
            @(negedge clk);
            vec_req = 1'b0;
            vec_we = 1'b0;
            vec_addr = $random(seed);
            vec_wdata = {$random(seed), $random(seed)};
        end
    endtask

    task run_set(input integer index, input integer stray);
        begin
            base = 1 + index * SET_WORDS;
            header = vectors[base];
            n = header[4:0];
            while (accept_ok !== 1'b1 || ($random(seed) & 3) == 0) begin
                @(negedge clk);
            end
            half = fill_half;
            order[commands] = index;
            cmd_start = 1'b1;
            @(negedge clk);
            cmd_start = 1'b0;
            if (fill_half === half) begin
                $display("ERROR fill_half did not toggle");
                errors = errors + 1;
            end

            // phase 1: the set's own half only
            for (i = 0; i < n; i = i + 1) begin
                for (w = 0; w < 8; w = w + 1) begin
                    buffer_write({half[0], i[3:0], w[2:0]}, vectors[base + 49 + 8 * i + w][63:0]);
                end
            end
            for (i = 0; i < stray; i = i + 1) begin
                vec_req = 1'b1;
                vec_we = 1'b0;
                vec_addr = $random(seed);
                @(negedge clk);
                vec_req = 1'b0;
                repeat ($random(seed) & 7) @(negedge clk);
            end

            // set fields and the scalar unit's result
            set_count = n;
            set_void = header[20:5];
            for (i = 0; i < 16; i = i + 1) begin
                set_groups[5*i +: 5] = vectors[base + 1 + i][4:0];
                powers[16*i +: 16] = vectors[base + 17 + i][15:0];
                norms[i] = vectors[base + 33 + i][35:0];
            end
            repeat ($random(seed) & 31) @(negedge clk);
            bal_done = 1'b1;
            @(negedge clk);
            bal_done = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh("output.hex", vectors);
        sets = vectors[0];
        errors = 0;
        cycle = 0;
        commands = 0;
        streamed = 0;
        beat = 0;
        sets_done = 0;
        done_due = -1;
        done_soon = -1;
        stall = 0;
        overlaps = 0;
        sink_mode = 0;
        last_valid = 1'b0;
        last_ready = 1'b0;
        rst = 1'b1;
        rst_port = 1'b1;
        cmd_start = 1'b0;
        bal_done = 1'b0;
        powers = 256'd0;
        set_count = 5'd0;
        set_void = 16'd0;
        set_groups = 80'd0;
        vec_req = 1'b0;
        vec_we = 1'b0;
        vec_addr = 8'd0;
        vec_wdata = 64'd0;
        for (i = 0; i < 16; i = i + 1) begin
            norms[i] = 36'd0;
        end
        repeat (20) @(negedge clk);
        rst = 1'b0;
        rst_port = 1'b0;
        if (accept_ok !== 1'b1 || fill_half !== 1'b0 || busy !== 1'b0 || wgt_tvalid !== 1'b0 || set_done !== 1'b0
                || wgt_tlast !== 1'b0 || ^wgt_tdest === 1'bx || ^norm_index === 1'bx) begin
            $display("ERROR state after reset: accept_ok %b fill_half %b busy %b tvalid %b", accept_ok, fill_half, busy, wgt_tvalid);
            errors = errors + 1;
        end

        // one full set alone, sink always ready: scaling time and stream rate
        run_set(0, 0);
        while (sets_done < 1) @(negedge clk);
        scale_latency = first_beat - bal_cycle;
        // two beats every five cycles, because a credit returns a cycle after its transfer
        if (stream_span != 2 * (4 * 16 - 1) + (2 * 16 - 1)) begin
            $display("ERROR 16-vector set streamed in %0d cycles", stream_span);
            errors = errors + 1;
        end
        $display("INFO 16 positions: bal_done to first beat %0d cycles, first to last beat %0d cycles", scale_latency, stream_span);

        // back to back, then random and stalling sinks
        for (k = 1; k < sets; k = k + 1) begin
            sink_mode = (k < 12) ? 0 : (k < 30) ? 1 : 2;
            run_set(k, (k % 5 == 0) ? 6 : 0);
        end
        while (sets_done < sets) @(negedge clk);
        $display("INFO %0d sets were scaled while the one before still streamed", overlaps);
        if (overlaps == 0) begin
            $display("ERROR no set was scaled during a stream");
            errors = errors + 1;
        end

        // a core reset in mid-stream, then a set from a clean state
        sink_mode = 1;
        run_set(2, 0);
        while (beat < 9) @(negedge clk);
        rst_port = 1'b1;
        @(negedge clk);
        rst = 1'b1;
        repeat (16) @(negedge clk);
        rst = 1'b0;
        rst_port = 1'b0;
        streamed = commands;
        beat = 0;
        done_due = -1;
        done_soon = -1;
        if (accept_ok !== 1'b1 || fill_half !== 1'b0 || busy !== 1'b0 || wgt_tvalid !== 1'b0) begin
            $display("ERROR state after a reset in mid-stream");
            errors = errors + 1;
        end
        run_set(3, 0);
        while (sets_done < sets + 1) @(negedge clk);
        repeat (10) @(negedge clk);

        if (errors == 0) begin
            $display("PASS out_unit %0d sets", sets_done);
        end else begin
            $display("FAIL out_unit %0d errors", errors);
        end
        $finish;
    end

endmodule
