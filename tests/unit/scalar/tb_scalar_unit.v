`timescale 1ns / 1ps

module tb_scalar_unit;

    localparam CASE_WORDS = 273;
    localparam DEPTH = 65536;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg [79:0] vectors [0:DEPTH-1];

    reg          rst;
    reg          cmd_start;
    reg  [15:0]  cmd_power;
    reg  [15:0]  cmd_noise;
    reg  [3:0]   cmd_ns;
    reg          pm_done;
    reg  [4:0]   set_count;
    reg  [15:0]  set_void;
    reg  [4:0]   set_exp_max;
    reg          gain_we;
    reg  [7:0]   gain_addr;
    reg  [31:0]  gain_data;
    wire         busy;
    wire         bal_done;
    wire [255:0] powers;
    wire         arith_request;
    wire [1:0]   arith_function;
    wire [57:0]  arith_a;
    wire [16:0]  arith_b;
    wire [5:0]   arith_shift;
    wire [6:0]   arith_tag;
    wire         arith_product_valid;
    wire         arith_newton_valid;
    wire [57:0]  product;
    wire         product_over;
    wire [6:0]   product_tag;
    wire [16:0]  newton_mantissa;
    wire [5:0]   newton_exponent;

    scalar_unit dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .cmd_start   (cmd_start),
        .cmd_power   (cmd_power),
        .cmd_noise   (cmd_noise),
        .cmd_ns      (cmd_ns),
        .pm_done     (pm_done),
        .set_count   (set_count),
        .set_void    (set_void),
        .set_exp_max (set_exp_max),
        .gain_we     (gain_we),
        .gain_addr   (gain_addr),
        .gain_data   (gain_data),
        .busy        (busy),
        .bal_done    (bal_done),
        .powers      (powers),
        .arith_request       (arith_request),
        .arith_function      (arith_function),
        .arith_a             (arith_a),
        .arith_b             (arith_b),
        .arith_shift         (arith_shift),
        .arith_tag           (arith_tag),
        .arith_product_valid (arith_product_valid),
        .arith_newton_valid  (arith_newton_valid),
        .arith_product       (product),
        .arith_over          (product_over),
        .arith_product_tag   (product_tag),
        .arith_mantissa      (newton_mantissa),
        .arith_exponent      (newton_exponent)
    );

    // the shared unit, with the scalar unit selected from pm_done to bal_done
    arith_unit u_arith (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (1'b0),
        .cmd_start            (cmd_start),
        .gain_phase           (1'b0),
        .pm_done              (pm_done),
        .bal_done             (bal_done),
        .scale_finish         (1'b0),
        .seq_request          (1'b0),
        .seq_function         (2'd0),
        .seq_a                (58'd0),
        .seq_b                (17'd0),
        .seq_shift            (6'd0),
        .seq_tag              (7'd0),
        .seq_product_valid    (),
        .seq_newton_valid     (),
        .scalar_request       (arith_request),
        .scalar_function      (arith_function),
        .scalar_a             (arith_a),
        .scalar_b             (arith_b),
        .scalar_shift         (arith_shift),
        .scalar_tag           (arith_tag),
        .scalar_product_valid (arith_product_valid),
        .scalar_newton_valid  (arith_newton_valid),
        .out_request          (1'b0),
        .out_function         (2'd0),
        .out_a                (58'd0),
        .out_b                (17'd0),
        .out_shift            (6'd0),
        .out_tag              (7'd0),
        .out_product_valid    (),
        .out_newton_valid     (),
        .product              (product),
        .product_over         (product_over),
        .product_tag          (product_tag),
        .newton_mantissa      (newton_mantissa),
        .newton_exponent      (newton_exponent)
    );

    integer cases;
    integer c;
    integer base;
    integer n;
    integer i;
    integer j;
    integer k;
    integer seed;
    integer errors;
    integer cycles;
    integer longest;
    integer ns_value;
    reg [79:0] header;
    reg [255:0] held;
    reg holding;

    // powers must not move between bal_done and the next pm_done
    always @(posedge clk) begin
        if (holding && powers !== held) begin
            $display("ERROR powers changed while held at %t", $time);
            errors = errors + 1;
        end
    end

    task write_gain(input [7:0] address, input [31:0] data);
        begin
            while (($random(seed) & 3) == 0) begin
                @(negedge clk);
                gain_we = 1'b0;
                gain_addr = $random(seed);
                gain_data = $random(seed);
            end
            gain_we = 1'b1;
            gain_addr = address;
            gain_data = data;
            @(negedge clk);
            gain_we = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh("balance.hex", vectors);
        cases = vectors[0];
        errors = 0;
        longest = 0;
        holding = 1'b0;
        rst = 1'b1;
        cmd_start = 1'b0;
        cmd_power = 16'd0;
        cmd_noise = 16'd0;
        cmd_ns = 4'd0;
        pm_done = 1'b0;
        set_count = 5'd0;
        set_void = 16'd0;
        set_exp_max = 5'd0;
        gain_we = 1'b0;
        gain_addr = 8'd0;
        gain_data = 32'd0;
        repeat (20) @(negedge clk);
        rst = 1'b0;
        if (busy !== 1'b0 || bal_done !== 1'b0) begin
            $display("ERROR busy or bal_done unknown or high after reset");
            errors = errors + 1;
        end
        repeat (3) @(negedge clk);

        for (c = 0; c < cases; c = c + 1) begin
            base = 1 + c * CASE_WORDS;
            header = vectors[base];
            n = header[4:0];
            ns_value = header[61:58];

            // command accepted
            cmd_start = 1'b1;
            cmd_power = header[41:26];
            cmd_noise = header[57:42];
            cmd_ns = header[61:58];
            @(negedge clk);
            cmd_start = 1'b0;
            cmd_power = $random(seed);
            cmd_noise = $random(seed);
            cmd_ns = $random(seed);
            set_count = $random(seed);
            set_void = $random(seed);
            set_exp_max = $random(seed);

            // phase 1 writes the gains in any order
            for (k = 0; k < n * n; k = k + 1) begin
                i = (k * ((n == 13) ? 7 : 13) + c) % (n * n);
                if (k == n * n - 1 && (c % 3) == 0) begin
                    gain_we = 1'b1;
                    gain_addr = ((i / n) << 4) | (i % n);
                    gain_data = vectors[base + 1 + ((i / n) << 4) + (i % n)];
                end else begin
                    write_gain(((i / n) << 4) | (i % n), vectors[base + 1 + ((i / n) << 4) + (i % n)]);
                end
            end

            // pm_done, sometimes with the last write
            set_count = n;
            set_void = header[20:5];
            set_exp_max = header[25:21];
            holding = 1'b0;
            pm_done = 1'b1;
            @(negedge clk);
            pm_done = 1'b0;
            gain_we = 1'b0;
            cycles = 1;
            while (bal_done !== 1'b1) begin
                if (busy !== 1'b1) begin
                    $display("ERROR case %0d busy low before bal_done", c);
                    errors = errors + 1;
                end
                @(negedge clk);
                cycles = cycles + 1;
                if (cycles > 5000) begin
                    $display("FAIL case %0d no bal_done", c);
                    $finish;
                end
            end
            if (n == 16 && ns_value == 8 && cycles > longest) begin
                longest = cycles;
            end
            for (i = 0; i < 16; i = i + 1) begin
                if (powers[16*i +: 16] !== vectors[base + 257 + i][15:0]) begin
                    $display("ERROR case %0d n=%0d p%0d=%0d expected %0d", c, n, i, powers[16*i +: 16], vectors[base + 257 + i][15:0]);
                    errors = errors + 1;
                end
            end
            held = powers;
            holding = 1'b1;
            @(negedge clk);
            if (bal_done !== 1'b0) begin
                $display("ERROR case %0d bal_done longer than a cycle", c);
                errors = errors + 1;
            end
            if (busy !== 1'b0) begin
                $display("ERROR case %0d busy after bal_done", c);
                errors = errors + 1;
            end
            repeat ($random(seed) & 15) @(negedge clk);
        end

        if (errors == 0) begin
            $display("PASS scalar_unit %0d cases, longest 16-position set at N_s = 8: %0d cycles from pm_done to bal_done", cases, longest);
        end else begin
            $display("FAIL scalar_unit %0d errors", errors);
        end
        $finish;
    end

endmodule
