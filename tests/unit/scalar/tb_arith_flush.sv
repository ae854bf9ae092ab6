`timescale 1ns / 1ps

module tb_arith_flush;

    localparam NONE = 0;
    localparam SEQUENCER = 1;
    localparam SCALAR = 2;
    localparam OUTPUT = 3;

    localparam PRODUCT = 0;
    localparam NEWTON = 1;

    // flush causes, with the two lengths of reset
    localparam CAUSE_RESET = 0;
    localparam CAUSE_LONG_RESET = 1;
    localparam CAUSE_COMMAND = 2;
    localparam CAUSE_GAIN = 3;
    localparam CAUSE_PM_DONE = 4;
    localparam CAUSE_BAL_DONE = 5;
    localparam CAUSE_SCALE = 6;
    localparam CAUSES = 7;

    reg clk = 1'b0;
    always #0.37 clk = ~clk;

    reg [83:0] vectors [0:512];
    integer    seed;
    integer    errors;
    integer    cycle;
    integer    ports_only;
    reg        started = 1'b0;

    reg rst;
    reg cmd_start;
    reg gain_phase;
    reg pm_done;
    reg bal_done;
    reg scale_finish;

    // requests of each client
    reg        request [1:3];
    reg [1:0]  request_function [1:3];
    reg [57:0] request_a [1:3];
    reg [16:0] request_b [1:3];
    reg [5:0]  request_shift [1:3];
    reg [6:0]  request_tag [1:3];
    reg [8:0]  request_vector [1:3];

    wire        seq_product_valid;
    wire        seq_newton_valid;
    wire        scalar_product_valid;
    wire        scalar_newton_valid;
    wire        out_product_valid;
    wire        out_newton_valid;
    wire [57:0] product;
    wire        product_over;
    wire [6:0]  product_tag;
    wire [16:0] newton_mantissa;
    wire [5:0]  newton_exponent;

    arith_unit dut (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (1'b0),
        .cmd_start            (cmd_start),
        .gain_phase           (gain_phase),
        .pm_done              (pm_done),
        .bal_done             (bal_done),
        .scale_finish         (scale_finish),
        .seq_request          (request[SEQUENCER]),
        .seq_function         (request_function[SEQUENCER]),
        .seq_a                (request_a[SEQUENCER]),
        .seq_b                (request_b[SEQUENCER]),
        .seq_shift            (request_shift[SEQUENCER]),
        .seq_tag              (request_tag[SEQUENCER]),
        .seq_product_valid    (seq_product_valid),
        .seq_newton_valid     (seq_newton_valid),
        .scalar_request       (request[SCALAR]),
        .scalar_function      (request_function[SCALAR]),
        .scalar_a             (request_a[SCALAR]),
        .scalar_b             (request_b[SCALAR]),
        .scalar_shift         (request_shift[SCALAR]),
        .scalar_tag           (request_tag[SCALAR]),
        .scalar_product_valid (scalar_product_valid),
        .scalar_newton_valid  (scalar_newton_valid),
        .out_request          (request[OUTPUT]),
        .out_function         (request_function[OUTPUT]),
        .out_a                (request_a[OUTPUT]),
        .out_b                (request_b[OUTPUT]),
        .out_shift            (request_shift[OUTPUT]),
        .out_tag              (request_tag[OUTPUT]),
        .out_product_valid    (out_product_valid),
        .out_newton_valid     (out_newton_valid),
        .product              (product),
        .product_over         (product_over),
        .product_tag          (product_tag),
        .newton_mantissa      (newton_mantissa),
        .newton_exponent      (newton_exponent)
    );

    wire [2:0] product_valid = {out_product_valid, scalar_product_valid, seq_product_valid};
    wire [2:0] newton_valid = {out_newton_valid, scalar_newton_valid, seq_newton_valid};

    function string client_name;
        input integer client;
        case (client)
            SEQUENCER: client_name = "sequencer";
            SCALAR: client_name = "scalar unit";
            OUTPUT: client_name = "output unit";
            default: client_name = "no client";
        endcase
    endfunction

    function string kind_name;
        input integer kind;
        kind_name = kind == PRODUCT ? "product" : "newton";
    endfunction

    // expected client, as the unit sees its events
    integer expect_client;
    reg     gain_before;
    wire    gain_rise = gain_phase & ~gain_before;
    wire    flush = rst | cmd_start | gain_rise | pm_done | bal_done | scale_finish;
    reg     flush_before;
    string  flush_before_name;

    string flush_name;

    always @(*) begin
        if (rst) begin
            flush_name = "rst";
        end else if (cmd_start) begin
            flush_name = "cmd_start";
        end else if (gain_rise) begin
            flush_name = "gain_phase";
        end else if (pm_done) begin
            flush_name = "pm_done";
        end else if (bal_done) begin
            flush_name = "bal_done";
        end else begin
            flush_name = "scale_finish";
        end
    end

    // operations by the cycle their result is due, for each kind
    reg        live [0:1][0:63];
    integer    live_due [0:1][0:63];
    integer    live_client [0:1][0:63];
    integer    live_request [0:1][0:63];
    reg [57:0] live_data [0:1][0:63];
    reg [7:0]  live_extra [0:1][0:63];
    reg        dropped [0:1][0:63];
    integer    dropped_due [0:1][0:63];
    integer    dropped_client [0:1][0:63];
    integer    dropped_at [0:1][0:63];
    string     dropped_by [0:1][0:63];

    integer results [0:3];
    integer stale;
    integer client;
    integer kind;
    integer slot;
    integer due;
    reg     seen;
    reg     [83:0] entry;
    reg signed [74:0] full;
    reg signed [74:0] shifted;

    task error_line;
        input string text;
        begin
            errors = errors + 1;
            if (errors <= 30) begin
                $display("ERROR cycle %0d: %0s", cycle, text);
            end
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;

        // results of this cycle
        if (started && !rst) begin
            if (^{product_valid, newton_valid} === 1'bx) begin
                error_line($sformatf("unknown result valid: product %b newton %b", product_valid, newton_valid));
            end
            for (kind = 0; kind < 2; kind = kind + 1) begin
                slot = cycle % 64;
                for (client = 1; client <= 3; client = client + 1) begin
                    seen = kind == PRODUCT ? product_valid[client - 1] : newton_valid[client - 1];
                    if (live[kind][slot] && live_due[kind][slot] == cycle && live_client[kind][slot] == client) begin
                        if (seen !== 1'b1) begin
                            error_line($sformatf("no %0s result for the %0s's request of cycle %0d", kind_name(kind),
                                                 client_name(client), live_request[kind][slot]));
                        end else if (kind == PRODUCT && {product_over, product_tag, product} !== {live_extra[kind][slot], live_data[kind][slot]}) begin
                            error_line($sformatf("product %h over %b tag %h, expected %h over %b tag %h", product, product_over,
                                                 product_tag, live_data[kind][slot], live_extra[kind][slot][7],
                                                 live_extra[kind][slot][6:0]));
                        end else if (kind == NEWTON && {newton_mantissa, newton_exponent} !== live_data[kind][slot][22:0]) begin
                            error_line($sformatf("newton result %0d %0d, expected %0d %0d", newton_mantissa, newton_exponent,
                                                 live_data[kind][slot][22:6], live_data[kind][slot][5:0]));
                        end else begin
                            results[client] = results[client] + 1;
                        end
                    end else if (seen === 1'b1) begin
                        if (dropped[kind][slot] && dropped_due[kind][slot] == cycle) begin
                            stale = stale + 1;
                            error_line($sformatf("a %0s result valid reaches the %0s from an operation of the %0s dropped by %0s in cycle %0d",
                                                 kind_name(kind), client_name(client), client_name(dropped_client[kind][slot]),
                                                 dropped_by[kind][slot], dropped_at[kind][slot]));
                        end else begin
                            error_line($sformatf("a %0s result valid reaches the %0s, which has none due", kind_name(kind),
                                                 client_name(client)));
                        end
                    end
                end
                live[kind][slot] = 1'b0;
            end
        end

        // pipeline empty in the cycle after a flush
        if (!ports_only && started && flush_before && {dut.n2_valid, dut.n3_valid, dut.w0_valid, dut.w1_valid, dut.w2_valid,
                                                         dut.w3_valid, dut.newton_valid} !== 7'd0) begin
            error_line($sformatf("operation in flight after a flush by %0s: n2 %b n3 %b w0 %b w1 %b w2 %b w3 %b newton %b",
                                 flush_before_name, dut.n2_valid, dut.n3_valid, dut.w0_valid, dut.w1_valid, dut.w2_valid, dut.w3_valid,
                                 dut.newton_valid));
        end
        if (started && dut.client !== expect_client[1:0]) begin
            error_line($sformatf("client %0d, expected %0d", dut.client, expect_client));
        end

        // drop what is in flight, or take the selected client's request
        if (flush) begin
            for (kind = 0; kind < 2; kind = kind + 1) begin
                for (slot = 0; slot < 64; slot = slot + 1) begin
                    if (live[kind][slot] && live_due[kind][slot] > cycle) begin
                        live[kind][slot] = 1'b0;
                        dropped[kind][slot] = 1'b1;
                        dropped_due[kind][slot] = live_due[kind][slot];
                        dropped_client[kind][slot] = live_client[kind][slot];
                        dropped_at[kind][slot] = cycle;
                        dropped_by[kind][slot] = flush_name;
                    end
                end
            end
            if (expect_client != NONE && request[expect_client]) begin
                kind = request_function[expect_client] == 2'd0 ? PRODUCT : NEWTON;
                due = cycle + (kind == PRODUCT ? 4 : request_function[expect_client] == 2'd1 ? 11 : 15);
                slot = due % 64;
                dropped[kind][slot] = 1'b1;
                dropped_due[kind][slot] = due;
                dropped_client[kind][slot] = expect_client;
                dropped_at[kind][slot] = cycle;
                dropped_by[kind][slot] = flush_name;
            end
        end else if (expect_client != NONE && request[expect_client]) begin
            kind = request_function[expect_client] == 2'd0 ? PRODUCT : NEWTON;
            due = cycle + (kind == PRODUCT ? 4 : request_function[expect_client] == 2'd1 ? 11 : 15);
            slot = due % 64;
            if (live[kind][slot]) begin
                error_line("two results of one kind due in one cycle, the stimulus breaks the spacing rules");
            end
            live[kind][slot] = 1'b1;
            live_due[kind][slot] = due;
            live_client[kind][slot] = expect_client;
            live_request[kind][slot] = cycle;
            if (kind == PRODUCT) begin
                full = $signed(request_a[expect_client]) * $signed({58'd0, request_b[expect_client]});
                shifted = full >>> request_shift[expect_client];
                live_data[kind][slot] = shifted[57:0];
                live_extra[kind][slot] = {|shifted[74:58], request_tag[expect_client]};
            end else begin
                entry = vectors[request_vector[expect_client] + 1];
                if (entry[81:80] != request_function[expect_client]) begin
                    error_line("the stimulus gives a vector of the other function");
                end
                live_data[kind][slot] = {35'd0, entry[22:0]};
            end
        end

        // client from the next cycle
        if (rst || cmd_start) begin
            expect_client = NONE;
        end else if (gain_rise) begin
            expect_client = SEQUENCER;
        end else if (pm_done) begin
            expect_client = SCALAR;
        end else if (bal_done) begin
            expect_client = OUTPUT;
        end else if (scale_finish) begin
            expect_client = NONE;
        end
        gain_before = rst ? 1'b0 : gain_phase;
        flush_before = flush;
        flush_before_name = flush_name;
        if (rst) begin
            started = 1'b1;
        end
    end

    // stimulus
    integer cause;
    integer offset;
    integer step;
    integer old_client;
    integer new_client;
    integer follow;
    integer first;
    integer reset_length;
    integer old_function;
    integer new_function;
    integer cases;
    integer i;

    task clear_inputs;
        begin
            cmd_start = 1'b0;
            pm_done = 1'b0;
            bal_done = 1'b0;
            scale_finish = 1'b0;
            for (i = 1; i <= 3; i = i + 1) begin
                request[i] = 1'b0;
                request_function[i] = $random(seed);
                request_a[i] = {$random(seed), $random(seed)};
                request_b[i] = $random(seed);
                request_shift[i] = $random(seed);
                request_tag[i] = $random(seed);
                request_vector[i] = 9'd0;
            end
        end
    endtask

    // the event that selects a client, in this cycle
    task select;
        input integer client;
        begin
            case (client)
                SEQUENCER: gain_phase = 1'b1;
                SCALAR: pm_done = 1'b1;
                OUTPUT: bal_done = 1'b1;
                default: cmd_start = 1'b1;
            endcase
        end
    endtask

    task ask_product;
        input integer client;
        begin
            request[client] = 1'b1;
            request_function[client] = 2'd0;
            case ($random(seed) & 3)
                0: request_a[client] = request_a[client] >> ({$random(seed)} % 58);
                1: request_a[client] = 58'h1FF_FFFF_FFFF_FFFF;
                2: request_a[client] = {1'b1, request_a[client][56:0]};
                default: request_a[client] = request_a[client];
            endcase
        end
    endtask

    task ask_newton;
        input integer client;
        input integer function_code;
        begin
            request[client] = 1'b1;
            request_function[client] = function_code;
            request_vector[client] = function_code == 1 ? {$random(seed)} % 256 : 256 + {$random(seed)} % 256;
            entry = vectors[request_vector[client] + 1];
            request_a[client] = {request_a[client][57:56], entry[79:24]};
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        ports_only = $test$plusargs("ports_only");
        $readmemh("flush.hex", vectors);
        errors = 0;
        stale = 0;
        cycle = 0;
        cases = 0;
        expect_client = NONE;
        gain_before = 1'b0;
        flush_before = 1'b0;
        for (kind = 0; kind < 2; kind = kind + 1) begin
            for (slot = 0; slot < 64; slot = slot + 1) begin
                live[kind][slot] = 1'b0;
                dropped[kind][slot] = 1'b0;
            end
        end
        for (i = 0; i < 4; i = i + 1) begin
            results[i] = 0;
        end
        rst = 1'b1;
        gain_phase = 1'b0;
        clear_inputs;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (cause = 0; cause < CAUSES; cause = cause + 1) begin
            for (old_function = 1; old_function <= 2; old_function = old_function + 1) begin
                for (offset = 0; offset <= 17; offset = offset + 1) begin
                    case (cause)
                        CAUSE_RESET: begin old_client = SEQUENCER; follow = SCALAR; end
                        CAUSE_LONG_RESET: begin old_client = OUTPUT; follow = SEQUENCER; end
                        CAUSE_COMMAND: begin old_client = SCALAR; follow = SEQUENCER; end
                        CAUSE_GAIN: begin old_client = OUTPUT; follow = NONE; end
                        CAUSE_PM_DONE: begin old_client = SEQUENCER; follow = NONE; end
                        CAUSE_BAL_DONE: begin old_client = SCALAR; follow = NONE; end
                        default: begin old_client = OUTPUT; follow = SCALAR; end
                    endcase
                    reset_length = cause == CAUSE_LONG_RESET ? 16 : 1;
                    new_function = 3 - old_function;

                    // empty unit, no client, then the old client
                    clear_inputs;
                    gain_phase = 1'b0;
                    cmd_start = 1'b1;
                    @(negedge clk);
                    clear_inputs;
                    repeat (20) @(negedge clk);
                    select(old_client);
                    @(negedge clk);
                    clear_inputs;
                    @(negedge clk);

                    // old operations from step 0, the flush at the offset, the new client at once
                    first = -1;
                    for (step = 0; step < offset + 40; step = step + 1) begin
                        clear_inputs;
                        if (step == 0) begin
                            ask_newton(old_client, old_function);
                        end else if (step <= offset + 3 && step != 2 && step != 6 && step != 10) begin
                            ask_product(old_client);
                        end
                        if (step == offset) begin
                            case (cause)
                                CAUSE_RESET, CAUSE_LONG_RESET: rst = 1'b1;
                                CAUSE_COMMAND: cmd_start = 1'b1;
                                CAUSE_GAIN: gain_phase = 1'b1;
                                CAUSE_PM_DONE: pm_done = 1'b1;
                                CAUSE_BAL_DONE: bal_done = 1'b1;
                                default: scale_finish = 1'b1;
                            endcase
                            if (old_client == SEQUENCER) begin
                                gain_phase = 1'b0;
                            end
                            if (follow == NONE) begin
                                first = step + 1;
                            end
                        end
                        if (step == offset + reset_length) begin
                            rst = 1'b0;
                            if (follow != NONE) begin
                                select(follow);
                                first = step + 1;
                            end
                        end
                        new_client = follow == NONE ? (cause == CAUSE_GAIN ? SEQUENCER : cause == CAUSE_PM_DONE ? SCALAR : OUTPUT) : follow;
                        if (first >= 0 && step == first) begin
                            ask_newton(new_client, new_function);
                        end else if (first >= 0 && (step == first + 1 || step == first + 3)) begin
                            ask_product(new_client);
                        end
                        @(negedge clk);
                    end
                    cases = cases + 1;
                end
            end
        end

        clear_inputs;
        gain_phase = 1'b0;
        repeat (20) @(negedge clk);
        $display("results seen: sequencer %0d, scalar unit %0d, output unit %0d, stale %0d", results[SEQUENCER],
                 results[SCALAR], results[OUTPUT], stale);
        if (errors == 0 && results[SEQUENCER] > 0 && results[SCALAR] > 0 && results[OUTPUT] > 0) begin
            $display("PASS arith_unit flush %0d cases", cases);
        end else begin
            $display("FAIL arith_unit flush %0d cases, %0d errors", cases, errors);
        end
        $finish;
    end

endmodule
