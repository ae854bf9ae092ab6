`timescale 1ns / 1ps

// The reciprocal or reciprocal square root vectors (+function=recip or rsqrt)
// through the shared arithmetic unit, with random products in the free slots.
module tb_arith_unit;

    localparam DEPTH = 262144;
    localparam PRODUCT_LATENCY = 4;

    reg clk = 1'b0;
    always #0.37 clk = ~clk;

    reg [79:0] vectors [0:DEPTH-1];
    reg [1023:0] function_name;
    integer    rsqrt_mode;
    integer    latency;
    integer    count;
    integer    sent;
    integer    checked;
    integer    products_sent;
    integer    products_checked;
    integer    errors;
    integer    seed;
    integer    cycle;
    integer    spacing;
    reg        checking = 1'b0;

    reg         rst;
    reg         gain_phase;
    reg         bal_done;
    reg         request;
    reg  [1:0]  request_function;
    reg  [57:0] request_a;
    reg  [16:0] request_b;
    reg  [5:0]  request_shift;
    reg  [6:0]  request_tag;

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

    // the sequencer for the reciprocal, the output unit for the square root
    wire as_sequencer = rsqrt_mode == 0;

    arith_unit dut (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (1'b0),
        .cmd_start            (1'b0),
        .gain_phase           (gain_phase),
        .pm_done              (1'b0),
        .bal_done             (bal_done),
        .scale_finish         (1'b0),
        .seq_request          (request & as_sequencer),
        .seq_function         (request_function),
        .seq_a                (request_a),
        .seq_b                (request_b),
        .seq_shift            (request_shift),
        .seq_tag              (request_tag),
        .seq_product_valid    (seq_product_valid),
        .seq_newton_valid     (seq_newton_valid),
        .scalar_request       (request),
        .scalar_function      (request_function),
        .scalar_a             (request_a),
        .scalar_b             (request_b),
        .scalar_shift         (request_shift),
        .scalar_tag           (request_tag),
        .scalar_product_valid (scalar_product_valid),
        .scalar_newton_valid  (scalar_newton_valid),
        .out_request          (request & ~as_sequencer),
        .out_function         (request_function),
        .out_a                (request_a),
        .out_b                (request_b),
        .out_shift            (request_shift),
        .out_tag              (request_tag),
        .out_product_valid    (out_product_valid),
        .out_newton_valid     (out_newton_valid),
        .product              (product),
        .product_over         (product_over),
        .product_tag          (product_tag),
        .newton_mantissa      (newton_mantissa),
        .newton_exponent      (newton_exponent)
    );

    wire product_valid = as_sequencer ? seq_product_valid : out_product_valid;
    wire newton_valid = as_sequencer ? seq_newton_valid : out_newton_valid;

    // request history for the spacing rules, bit k is k + 1 cycles ago
    reg [15:0] newton_history;
    reg [15:0] rsqrt_history;

    // expected products, in request order
    reg [57:0] expect_product [0:1023];
    reg        expect_over [0:1023];
    reg [6:0]  expect_tag [0:1023];
    reg signed [74:0] full;
    reg signed [74:0] shifted;
    reg [79:0] entry;
    reg        send_newton;
    reg        send_product;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("function=%s", function_name)) begin
            function_name = "recip";
        end
        rsqrt_mode = (function_name == "rsqrt") ? 1 : 0;
        latency = rsqrt_mode ? 15 : 11;
        if (rsqrt_mode) begin
            $readmemh("rsqrt.hex", vectors);
        end else begin
            $readmemh("recip.hex", vectors);
        end
        count = vectors[0];
        sent = 0;
        checked = 0;
        products_sent = 0;
        products_checked = 0;
        errors = 0;
        cycle = 0;
        newton_history = 16'd0;
        rsqrt_history = 16'd0;
        rst = 1'b1;
        gain_phase = 1'b0;
        bal_done = 1'b0;
        request = 1'b0;
        request_function = 2'd0;
        request_a = 58'd0;
        request_b = 17'd0;
        request_shift = 6'd0;
        request_tag = 7'd0;

        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        if (dut.client !== 2'd0) begin
            $display("ERROR client %0d after reset", dut.client);
            errors = errors + 1;
        end

        // select the client
        if (rsqrt_mode) begin
            bal_done = 1'b1;
        end else begin
            gain_phase = 1'b1;
        end
        @(negedge clk);
        bal_done = 1'b0;
        if (dut.client !== (rsqrt_mode ? 2'd3 : 2'd1)) begin
            $display("ERROR client %0d after the phase change", dut.client);
            errors = errors + 1;
        end
        checking = 1'b1;

        while (checked < count || products_checked < products_sent) begin
            // a newton request never 4 cycles after another, nor 8 after a square root;
            // a product never 2 or 6 cycles after a newton request, nor 10 after a square root
            send_newton = sent < count && ($random(seed) & 7) != 0 && !newton_history[3] && !rsqrt_history[7];
            send_product = !send_newton && ($random(seed) & 3) == 0 && !newton_history[1] && !newton_history[5]
                           && !rsqrt_history[9] && sent < count;
            request = send_newton | send_product;
            request_a = {$random(seed), $random(seed)};
            request_b = $random(seed);
            request_shift = $random(seed);
            request_tag = $random(seed);
            if (send_newton) begin
                entry = vectors[sent + 1];
                request_function = rsqrt_mode ? 2'd2 : 2'd1;
                request_a = rsqrt_mode ? {6'd0, entry[75:24]} : {2'd0, entry[79:24]};
                sent = sent + 1;
            end else if (send_product) begin
                request_function = 2'd0;
                // widths of every size, and the largest unsigned and signed operands
                case ($random(seed) & 3)
                    0: request_a = request_a >> ({$random(seed)} % 58);
                    1: request_a = 58'h1FF_FFFF_FFFF_FFFF;
                    2: request_a = {1'b1, request_a[56:0]};
                    default: request_a = request_a;
                endcase
                if (($random(seed) & 7) == 0) begin
                    request_b = 17'h1FFFF;
                end
                full = $signed(request_a) * $signed({58'd0, request_b});
                shifted = full >>> request_shift;
                expect_product[products_sent % 1024] = shifted[57:0];
                expect_over[products_sent % 1024] = |shifted[74:58];
                expect_tag[products_sent % 1024] = request_tag;
                products_sent = products_sent + 1;
            end else begin
                request_function = $random(seed);
            end
            newton_history = {newton_history[14:0], send_newton};
            rsqrt_history = {rsqrt_history[14:0], send_newton && rsqrt_mode != 0};
            @(negedge clk);
            if (cycle > 8 * count + 1000) begin
                $display("FAIL arith_unit stuck: %0d of %0d results, %0d of %0d products", checked, count, products_checked, products_sent);
                $finish;
            end
        end
        request = 1'b0;
        repeat (latency + 2) @(negedge clk);
        if (errors == 0) begin
            $display("PASS arith_unit %0s %0d vectors, %0d products", function_name, checked, products_checked);
        end else begin
            $display("FAIL arith_unit %0s %0d of %0d vectors wrong, %0d products", function_name, errors, checked, products_checked);
        end
        $finish;
    end

    // results in order, at the fixed latencies, to the selected client only
    reg [63:0] newton_due;
    reg [63:0] product_due;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            newton_due <= 64'd0;
            product_due <= 64'd0;
        end else begin
            newton_due <= {newton_due[62:0], request && request_function != 2'd0};
            product_due <= {product_due[62:0], request && request_function == 2'd0};
        end
        if (checking) begin
            if (newton_valid !== newton_due[latency - 1]) begin
                $display("ERROR newton valid %b at cycle %0d, expected %b", newton_valid, cycle, newton_due[latency - 1]);
                errors = errors + 1;
            end
            if (product_valid !== product_due[PRODUCT_LATENCY - 1]) begin
                $display("ERROR product valid %b at cycle %0d, expected %b", product_valid, cycle, product_due[PRODUCT_LATENCY - 1]);
                errors = errors + 1;
            end
            if (scalar_product_valid !== 1'b0 || scalar_newton_valid !== 1'b0
                    || (as_sequencer ? (out_product_valid | out_newton_valid) : (seq_product_valid | seq_newton_valid)) !== 1'b0) begin
                $display("ERROR result valid to a client that is not selected at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
        if (newton_valid === 1'b1) begin
            entry = vectors[checked + 1];
            if (rsqrt_mode && (newton_mantissa !== entry[21:5] || newton_exponent !== {1'b0, entry[4:0]})) begin
                if (errors < 20) begin
                    $display("ERROR x=%0d y=%0d u=%0d expected y=%0d u=%0d", entry[75:24], newton_mantissa, newton_exponent, entry[21:5], entry[4:0]);
                end
                errors = errors + 1;
            end
            if (!rsqrt_mode && (newton_mantissa !== entry[22:6] || newton_exponent !== entry[5:0])) begin
                if (errors < 20) begin
                    $display("ERROR x=%0d r=%0d l=%0d expected r=%0d l=%0d", entry[79:24], newton_mantissa, newton_exponent, entry[22:6], entry[5:0]);
                end
                errors = errors + 1;
            end
            checked = checked + 1;
        end
        if (product_valid === 1'b1) begin
            if (product !== expect_product[products_checked % 1024] || product_over !== expect_over[products_checked % 1024]
                    || product_tag !== expect_tag[products_checked % 1024]) begin
                if (errors < 20) begin
                    $display("ERROR product %h over %b tag %h, expected %h over %b tag %h", product, product_over, product_tag,
                             expect_product[products_checked % 1024], expect_over[products_checked % 1024], expect_tag[products_checked % 1024]);
                end
                errors = errors + 1;
            end
            products_checked = products_checked + 1;
        end
    end

endmodule
