module tb_row_acc;

    localparam        WIDTH = 37;
    localparam [39:0] START = 40'he0_0010_0000;

    reg              clk;
    reg              first;
    reg [WIDTH-1:0]  sum;
    reg [WIDTH-1:0]  carry;
    wire [39:0]      total;

    row_acc #(.WIDTH(WIDTH), .START(START)) u_dut (
        .clk   (clk),
        .first (first),
        .sum   (sum),
        .carry (carry),
        .total (total)
    );

    reg signed [63:0] model;
    reg signed [63:0] next;
    integer           errors;
    integer           saturated_high;
    integer           saturated_low;
    integer           i;

    task step;
        begin
            next = (first ? {{24{START[39]}}, START} : model) + {27'd0, sum} + {27'd0, carry};
            if (next > 64'sh7fffffffff) begin
                next = 64'sh7fffffffff;
                saturated_high = saturated_high + 1;
            end
            if (next < -64'sh8000000000) begin
                next = -64'sh8000000000;
                saturated_low = saturated_low + 1;
            end
            clk = 1;
            #1;
            clk = 0;
            #1;
            model = next;
            if ({{24{total[39]}}, total} !== model) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("FAIL step %0d: got %0d expected %0d", i, $signed(total), model);
                end
            end
        end
    endtask

    initial begin
        errors         = 0;
        saturated_high = 0;
        saturated_low  = 0;
        clk            = 0;
        model          = 0;

        for (i = 0; i < 1000000; i = i + 1) begin
            case (i % 8)
                0: begin
                    // long rows of large chunks run into the positive bound
                    first = (i % 64 == 0);
                    sum   = {$random, $random};
                    carry = {$random, $random};
                end
                1: begin
                    first = 1'b0;
                    sum   = 37'd0;
                    carry = 37'd0;
                end
                2: begin
                    first = ($random % 5 == 0);
                    sum   = $random;
                    carry = $random;
                end
                default: begin
                    first = ($random % 3 == 0);
                    sum   = {$random, $random};
                    carry = ($random % 2) ? 37'd0 : {$random, $random};
                end
            endcase
            step;
        end

        // the row start alone, then exact small sums from a negative start
        first = 1'b1;
        sum   = 37'd0;
        carry = 37'd0;
        step;

        $display("saturated high %0d, low %0d", saturated_high, saturated_low);
        if (errors == 0 && saturated_high > 0) begin
            $display("PASS tb_row_acc");
        end else begin
            $display("FAIL tb_row_acc %0d errors", errors);
        end
        $finish;
    end

endmodule
