module tb_cov_update;

    localparam [33:0] BIAS = 34'h1ffff0000;
    localparam        DEPTH = 4;

    reg         clk;
    reg  [33:0] sum;
    reg  [33:0] carry;
    reg  [15:0] mantissa;
    reg  [1:0]  shift_a;
    reg  [4:0]  shift_b;
    reg  [4:0]  shift_p;
    wire [15:0] result;

    cov_update #(.BIAS(BIAS)) u_dut (
        .clk      (clk),
        .sum      (sum),
        .carry    (carry),
        .mantissa (mantissa),
        .shift_a  (shift_a),
        .shift_b  (shift_b),
        .shift_p  (shift_p),
        .result   (result)
    );

    // exact reference: sym16(rne(M (2^k - 1) 2^e + p, s)), M = 0 when empty
    function signed [15:0] reference;
        input signed [63:0] m;
        input signed [63:0] p;
        input integer       k;
        input integer       e;
        input integer       s;
        reg signed [63:0] value;
        reg signed [63:0] quotient;
        reg signed [63:0] rest;
        reg signed [63:0] half;
        begin
            value    = ((m * ((64'sd1 <<< k) - 1)) <<< e) + p;
            quotient = value >>> s;
            rest     = value - (quotient <<< s);
            half     = (s > 0) ? (64'sd1 <<< (s - 1)) : 64'sd0;
            if (s > 0 && (rest > half || (rest == half && quotient[0]))) begin
                quotient = quotient + 1;
            end
            if (quotient > 32767) begin
                quotient = 32767;
            end
            if (quotient < -32767) begin
                quotient = -32767;
            end
            reference = quotient[15:0];
        end
    endfunction

    reg signed [15:0] expected [0:DEPTH];
    reg [127:0]       note [0:DEPTH];
    reg               pending  [0:DEPTH];
    integer           errors;
    integer           cases;
    integer           ties;
    integer           saturations;
    integer           lowest;
    integer           i;
    integer           k;
    integer           e;
    integer           d;
    integer           s;
    integer           trial;
    reg signed [63:0] m;
    reg signed [63:0] p;
    reg signed [63:0] base;
    reg signed [63:0] target;

    // one input per cycle, results DEPTH cycles later
    task apply;
        input signed [63:0] m_value;
        input signed [63:0] p_value;
        input integer       k_value;
        input integer       e_value;
        input integer       s_value;
        input integer       empty;
        integer stage;
        reg [33:0] split;
        begin
            split    = {$random, $random};
            sum      = split;
            carry    = p_value[33:0] + BIAS - split;
            mantissa = empty ? 16'd0 : m_value[15:0];
            shift_b  = 16 + e_value - s_value;
            shift_a  = 1 + e_value - s_value + k_value;
            shift_p  = s_value;
            for (stage = DEPTH; stage > 0; stage = stage - 1) begin
                expected[stage] = expected[stage-1];
                note[stage]     = note[stage-1];
                pending[stage]  = pending[stage-1];
            end
            expected[0] = reference(empty ? 64'sd0 : m_value, p_value, k_value, e_value, s_value);
            pending[0]  = 1'b1;
            note[0]     = {m_value[31:0], p_value[31:0], k_value[7:0], e_value[7:0], s_value[7:0], empty[7:0]};
            if (expected[0] == 32767 || expected[0] == -32767) begin
                saturations = saturations + 1;
            end
            clk = 1;
            #1;
            clk = 0;
            #1;
            if (pending[DEPTH-1] && result !== expected[DEPTH-1]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("FAIL got %0d expected %0d  m %0d p %0d k %0d e %0d s %0d empty %0d", $signed(result), expected[DEPTH-1], $signed(note[DEPTH-1][95:64]), $signed(note[DEPTH-1][63:32]), note[DEPTH-1][31:24], note[DEPTH-1][23:16], note[DEPTH-1][15:8], note[DEPTH-1][7:0]);
                end
            end
            cases = cases + 1;
        end
    endtask

    // the shifts are static during a pass, so drain the pipeline before they change
    task drain;
        input integer k_value;
        input integer e_value;
        input integer s_value;
        input integer empty;
        integer count;
        begin
            for (count = 0; count < DEPTH; count = count + 1) begin
                apply(0, 0, k_value, e_value, s_value, empty);
            end
        end
    endtask

    function signed [63:0] random_mantissa;
        input integer choice;
        begin
            case (choice % 8)
                0: random_mantissa = -32768;
                1: random_mantissa = 32767;
                2: random_mantissa = ($random % 4);
                default: random_mantissa = $random >>> 16;
            endcase
        end
    endfunction

    function signed [63:0] random_product;
        input integer choice;
        begin
            case (choice % 8)
                0: random_product = 64'sd2147483648;
                1: random_product = -64'sd2147483648;
                2: random_product = ($random % 4);
                3: random_product = ($random >>> 16) * ($random >>> 16);
                default: random_product = ($random >>> 16) * ($random >>> 16) + ($random >>> 16) * ($random >>> 16);
            endcase
        end
    endfunction

    initial begin
        errors      = 0;
        cases       = 0;
        ties        = 0;
        saturations = 0;
        lowest      = 0;
        clk         = 0;
        for (i = 0; i <= DEPTH; i = i + 1) begin
            pending[i] = 1'b0;
        end

        // every k, old exponent and step, random and tie cases
        for (k = 0; k < 16; k = k + 1) begin
            for (e = 0; e <= 16; e = e + 1) begin
                for (d = -1; d <= 1; d = d + 1) begin
                    if (e + d >= 0 && e + d <= 16) begin
                        s = k + e + d;
                        for (trial = 0; trial < 400; trial = trial + 1) begin
                            m = random_mantissa(trial);
                            p = random_product(trial / 8);
                            if (trial % 4 == 3 && s > 0) begin
                                // put the exact value on a rounding tie
                                base   = (m * ((64'sd1 <<< k) - 1)) <<< e;
                                target = ((($random % 40000) <<< s) + (64'sd1 <<< (s - 1)));
                                p      = target - base;
                                if (p > 64'sd2147483648 || p < -64'sd2147483648) begin
                                    p = (64'sd1 <<< (s - 1)) - (base & ((64'sd1 <<< s) - 1));
                                end
                                if (p <= 64'sd2147483648 && p >= -64'sd2147483648) begin
                                    ties = ties + 1;
                                end else begin
                                    p = 0;
                                end
                            end
                            apply(m, p, k, e, s, 0);
                        end
                        drain(k, e, s, 0);
                    end
                end
            end
        end

        // exact values that round to -32768, which must give -32767
        for (k = 0; k < 16; k = k + 1) begin
            for (e = 0; e <= 16; e = e + 1) begin
                for (d = -1; d <= 1; d = d + 1) begin
                    if (e + d >= 0 && e + d <= 16 && k + e + d > 0) begin
                        s = k + e + d;
                        for (trial = 0; trial < 40; trial = trial + 1) begin
                            m      = random_mantissa(trial);
                            base   = (m * ((64'sd1 <<< k) - 1)) <<< e;
                            target = (-64'sd32768 <<< s) + ($random % (64'sd1 <<< (s - 1)));
                            p      = target - base;
                            if (p <= 64'sd2147483648 && p >= -64'sd2147483648) begin
                                lowest = lowest + 1;
                                apply(m, p, k, e, s, 0);
                            end
                        end
                        drain(k, e, s, 0);
                    end
                end
            end
        end

        // empty groups: M ignored, s = 16
        for (trial = 0; trial < 20000; trial = trial + 1) begin
            if (trial % 100 == 0) begin
                k = $unsigned($random) % 16;
                e = $unsigned($random) % 17;
            end
            apply(random_mantissa(trial), random_product(trial), k, e, 16, 1);
            if (trial % 100 == 99) begin
                drain(k, e, 16, 1);
            end
        end

        $display("%0d cases, %0d ties, %0d saturated, %0d rounded to -32768", cases, ties, saturations, lowest);
        if (errors == 0) begin
            $display("PASS tb_cov_update");
        end else begin
            $display("FAIL tb_cov_update %0d errors", errors);
        end
        $finish;
    end

endmodule
