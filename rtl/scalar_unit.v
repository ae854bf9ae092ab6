module scalar_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         cmd_start,
    input  wire [15:0]  cmd_power,
    input  wire [15:0]  cmd_noise,
    input  wire [3:0]   cmd_ns,
    input  wire         pm_done,
    input  wire [4:0]   set_count,
    input  wire [15:0]  set_void,
    input  wire [4:0]   set_exp_max,
    input  wire         gain_we,
    input  wire [7:0]   gain_addr,
    input  wire [31:0]  gain_data,
    output wire         busy,
    output wire         bal_done,
    output wire [255:0] powers,
    output wire         arith_request,
    output wire [1:0]   arith_function,
    output wire [57:0]  arith_a,
    output wire [16:0]  arith_b,
    output wire [5:0]   arith_shift,
    output wire [6:0]   arith_tag,
    input  wire         arith_product_valid,
    input  wire         arith_newton_valid,
    input  wire [57:0]  arith_product,
    input  wire         arith_over,
    input  wire [6:0]   arith_product_tag,
    input  wire [16:0]  arith_mantissa,
    input  wire [5:0]   arith_exponent
);

    localparam IDLE  = 3'd0;
    localparam DRAIN = 3'd1;
    localparam DIAG  = 3'd2;
    localparam SETUP = 3'd3;
    localparam RUN   = 3'd4;

    localparam MODE_T = 2'd0;
    localparam MODE_F = 2'd1;
    localparam MODE_C = 2'd2;
    localparam MODE_START = 2'd3;

    localparam FUNCTION_PRODUCT = 2'd0;
    localparam FUNCTION_RECIP = 2'd1;

    integer i;

    reg [2:0] phase;
    reg       done;
    reg       write_enable;
    reg       read_valid;

    // clock gates
    wire unit_clk;
    wire memory_clk;
    wire unit_enable = rst | cmd_start | pm_done | gain_we | write_enable | (phase != IDLE) | done;
    wire memory_enable = rst | write_enable | read_valid;
    wire read_take;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (memory_enable),
        .test_enable (scan_en),
        .gated_clk   (memory_clk)
    );

    // command fields
    reg [15:0] power;
    reg [15:0] noise;
    reg [3:0]  iterations;

    always @(posedge unit_clk) begin
        if (cmd_start) begin
            power <= cmd_power;
            noise <= cmd_noise;
            iterations <= cmd_ns;
        end
    end

    // gain writes
    reg [7:0]  write_address;
    reg [31:0] write_data;

    always @(posedge unit_clk) begin
        if (rst) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= gain_we;
        end
        write_address <= gain_addr;
        write_data <= gain_data;
    end

    // coupling memory
    reg  [3:0]  read_row;
    reg  [3:0]  read_col;
    wire [31:0] read_data;

    sram_256x32 u_coupling (
        .clk    (memory_clk),
        .enable (write_enable | read_take),
        .write  (write_enable),
        .addr   (write_enable ? write_address : {read_row, read_col}),
        .wdata  (write_data),
        .rdata  (read_data)
    );

    // set constants
    wire [3:0] last = set_count[3:0] - 4'd1;

    reg [4:0]  exp_max;
    reg [53:0] noise_set;
    wire [5:0]  noise_shift = 6'd42 - {1'b0, exp_max};

    always @(posedge unit_clk) begin
        if (pm_done) begin
            exp_max <= set_exp_max;
        end
    end
    wire [57:0] noise_wide = {42'd0, noise} << noise_shift;

    always @(posedge unit_clk) begin
        if (|noise_wide[57:54]) begin
            noise_set <= {54{1'b1}};
        end else begin
            noise_set <= noise_wide[53:0];
        end
    end

    // per-position state
    reg [15:0] active;
    reg [15:0] p [0:15];
    reg [16:0] own_r [0:15];
    reg [4:0]  own_l [0:15];
    reg [47:0] t [0:15];

    // read order
    // the own gains are read every third cycle, because each reciprocal
    // takes the shared multiplier again four cycles after its first pass
    reg       read_diag;
    reg [1:0] pace;
    reg [3:0] iteration;
    reg       start_reads;

    assign read_take = read_valid & (~read_diag | (pace == 2'd0));

    always @(posedge unit_clk) begin
        if (phase == DRAIN || pace == 2'd2) begin
            pace <= 2'd0;
        end else if (read_valid && read_diag) begin
            pace <= pace + 2'd1;
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else if (phase == DRAIN || start_reads) begin
            read_valid <= 1'b1;
        end else if (read_take && read_row == last && read_col == last) begin
            read_valid <= 1'b0;
        end
    end

    always @(posedge unit_clk) begin
        if (phase == DRAIN) begin
            read_diag <= 1'b1;
            read_row <= 4'd0;
            read_col <= 4'd0;
        end else if (start_reads) begin
            read_diag <= 1'b0;
            read_row <= 4'd0;
            read_col <= 4'd0;
        end else if (read_take && read_diag) begin
            read_row <= read_row + 4'd1;
            read_col <= read_col + 4'd1;
        end else if (read_take && read_col == last) begin
            read_row <= read_row + 4'd1;
            read_col <= 4'd0;
        end else if (read_take) begin
            read_col <= read_col + 4'd1;
        end
    end

    // read data stage
    reg        tag1_valid;
    reg        tag1_diag;
    reg [3:0]  tag1_row;
    reg [3:0]  tag1_col;

    always @(posedge unit_clk) begin
        if (rst) begin
            tag1_valid <= 1'b0;
        end else begin
            tag1_valid <= read_take;
        end
        tag1_diag <= read_diag;
        tag1_row <= read_row;
        tag1_col <= read_col;
    end

    reg        tag2_valid;
    reg        tag2_diag;
    reg [3:0]  tag2_row;
    reg        tag2_first;
    reg        tag2_last;
    reg        tag2_end;
    reg [31:0] gain;
    reg [15:0] weight;
    reg [16:0] tag2_r;
    reg [4:0]  tag2_l;

    always @(posedge unit_clk) begin
        if (rst) begin
            tag2_valid <= 1'b0;
        end else begin
            tag2_valid <= tag1_valid;
        end
        tag2_diag <= tag1_diag;
        tag2_row <= tag1_row;
        tag2_first <= tag1_col == 4'd0;
        tag2_last <= tag1_col == last;
        tag2_end <= tag1_col == last && tag1_row == last;
        gain <= read_data;
        weight <= (tag1_col == tag1_row) ? 16'd0 : p[tag1_col];
        tag2_r <= own_r[tag1_row];
        tag2_l <= own_l[tag1_row];
    end

    // gain x power, in byte halves of the power
    reg        tag3_valid;
    reg [3:0]  tag3_row;
    reg        tag3_first;
    reg        tag3_last;
    reg        tag3_end;
    reg [16:0] tag3_r;
    reg [4:0]  tag3_l;
    reg [39:0] product_low;
    reg [39:0] product_high;

    always @(posedge unit_clk) begin
        if (rst) begin
            tag3_valid <= 1'b0;
        end else begin
            tag3_valid <= tag2_valid & ~tag2_diag;
        end
        tag3_row <= tag2_row;
        tag3_first <= tag2_first;
        tag3_last <= tag2_last;
        tag3_end <= tag2_end;
        tag3_r <= tag2_r;
        tag3_l <= tag2_l;
        product_low <= gain * weight[7:0];
        product_high <= gain * weight[15:8];
    end

    // own gains: active flags
    always @(posedge unit_clk) begin
        if (phase == DRAIN) begin
            active <= 16'd0;
        end else if (tag2_valid && tag2_diag) begin
            active[tag2_row] <= ~set_void[tag2_row] & (|gain);
        end
    end

    // interference accumulator
    reg [55:0] acc;

    wire [55:0] acc_base = tag3_first ? {2'b00, noise_set} : acc;
    wire [55:0] acc_next = acc_base + {16'd0, product_low} + {8'd0, product_high, 8'd0};

    always @(posedge unit_clk) begin
        if (tag3_valid) begin
            acc <= acc_next;
        end
    end

    // update order: f_i requests, then c_i requests once f_0 is back
    reg       update_valid;
    reg       update_power;
    reg [3:0] update_index;
    reg       power_due;
    reg       f_ready;
    wire      sum_ready;
    wire      update_end = update_index == last;
    wire      power_start = f_ready & ((update_valid & update_end & ~update_power) | power_due);

    always @(posedge unit_clk) begin
        if (rst) begin
            update_valid <= 1'b0;
            power_due <= 1'b0;
        end else if (sum_ready) begin
            update_valid <= 1'b1;
            update_power <= 1'b0;
            power_due <= 1'b0;
        end else if (power_start) begin
            update_valid <= 1'b1;
            update_power <= 1'b1;
            power_due <= 1'b0;
        end else if (update_valid && update_end) begin
            update_valid <= 1'b0;
            power_due <= ~update_power;
        end
    end

    always @(posedge unit_clk) begin
        if (sum_ready || power_start) begin
            update_index <= 4'd0;
        end else if (update_valid) begin
            update_index <= update_index + 4'd1;
        end
    end

    // results of the shared unit
    wire [1:0] result_mode = arith_product_tag[6:5];
    wire [3:0] result_index = arith_product_tag[4:1];
    wire       result_end = arith_product_tag[0];
    wire       result_scaled = arith_product_valid & ((result_mode == MODE_T) | (result_mode == MODE_F));
    wire       result_power = arith_product_valid & (result_mode == MODE_C);
    wire       result_start = arith_product_valid & (result_mode == MODE_START);

    // saturate T to 48 bits, limit f to 65536
    wire t_over = arith_over | (|arith_product[57:48]);
    wire f_over = arith_over | (|arith_product[57:17]) | (arith_product[16] & (|arith_product[15:0]));

    reg        x3_valid;
    reg [1:0]  x3_mode;
    reg [3:0]  x3_index;
    reg        x3_end;
    reg [47:0] x3_value;

    always @(posedge unit_clk) begin
        if (rst) begin
            x3_valid <= 1'b0;
        end else begin
            x3_valid <= result_scaled;
        end
        x3_mode <= result_mode;
        x3_index <= result_index;
        x3_end <= result_end;
        if (result_mode == MODE_T) begin
            x3_value <= t_over ? {48{1'b1}} : arith_product[47:0];
        end else begin
            x3_value <= f_over ? 48'd65536 : arith_product[47:0];
        end
    end

    // T file and S; each f_i then takes the place of its T_i
    reg  [51:0] s_sum;
    wire        t_write = x3_valid && x3_mode == MODE_T;
    wire        f_write = x3_valid && x3_mode == MODE_F;
    wire [47:0] t_masked = active[x3_index] ? x3_value : 48'd0;
    wire [51:0] s_base = (x3_index == 4'd0) ? 52'd0 : s_sum;
    wire [51:0] s_next = s_base + {4'd0, t_masked};

    always @(posedge unit_clk) begin
        if (x3_valid) begin
            t[x3_index] <= x3_value;
        end
        if (t_write) begin
            s_sum <= s_next;
        end
    end

    always @(posedge unit_clk) begin
        if (sum_ready) begin
            f_ready <= 1'b0;
        end else if (f_write && x3_index == 4'd0) begin
            f_ready <= 1'b1;
        end
    end

    // reciprocals of the own gains, then of each S
    reg [3:0] own_count;
    wire      own_result = arith_newton_valid && (phase == DIAG || phase == SETUP);
    wire      own_final = own_result && own_count == last;

    always @(posedge unit_clk) begin
        if (phase == DRAIN) begin
            own_count <= 4'd0;
        end else if (own_result) begin
            own_count <= own_count + 4'd1;
            own_r[own_count] <= arith_mantissa;
            own_l[own_count] <= arith_exponent[4:0];
        end
    end

    reg [16:0] r_sum;
    reg [5:0]  l_sum;

    assign sum_ready = arith_newton_valid && phase == RUN;

    always @(posedge unit_clk) begin
        if (sum_ready) begin
            r_sum <= arith_mantissa;
            l_sum <= arith_exponent;
        end
    end

    // start power P INV[na] >> 16, settled well before the last own reciprocal
    reg [4:0]  active_count;
    reg [16:0] inverse;

    always @(*) begin
        active_count = 5'd0;
        for (i = 0; i < 16; i = i + 1) begin
            active_count = active_count + {4'd0, active[i]};
        end
    end

    always @(posedge unit_clk) begin
        case (active_count)
            5'd1: inverse <= 17'd65536;
            5'd2: inverse <= 17'd32768;
            5'd3: inverse <= 17'd21845;
            5'd4: inverse <= 17'd16384;
            5'd5: inverse <= 17'd13107;
            5'd6: inverse <= 17'd10922;
            5'd7: inverse <= 17'd9362;
            5'd8: inverse <= 17'd8192;
            5'd9: inverse <= 17'd7281;
            5'd10: inverse <= 17'd6553;
            5'd11: inverse <= 17'd5957;
            5'd12: inverse <= 17'd5461;
            5'd13: inverse <= 17'd5041;
            5'd14: inverse <= 17'd4681;
            5'd15: inverse <= 17'd4369;
            5'd16: inverse <= 17'd4096;
            default: inverse <= 17'd0;
        endcase
    end

    // requests to the shared unit: own reciprocals, T_i = A_i r_i >> L_i,
    // r_S, the start power, f_i = T_i r_S >> L_S and c_i = f_i P
    wire start_request = phase == SETUP && own_final && active != 16'd0;
    wire sum_request = t_write && x3_end;

    reg        x0_valid;
    reg [1:0]  x0_function;
    reg [55:0] x0_operand;
    reg [16:0] x0_factor;
    reg [5:0]  x0_shift;
    reg [6:0]  x0_tag;

    always @(posedge unit_clk) begin
        if (rst) begin
            x0_valid <= 1'b0;
        end else begin
            x0_valid <= (tag1_valid & tag1_diag) | (tag3_valid & tag3_last) | sum_request | start_request | update_valid;
        end
        if (tag1_valid && tag1_diag) begin
            x0_function <= FUNCTION_RECIP;
            x0_operand <= {24'd0, read_data};
        end else if (tag3_valid && tag3_last) begin
            x0_function <= FUNCTION_PRODUCT;
            x0_operand <= acc_next;
            x0_factor <= tag3_r;
            x0_shift <= {1'b0, tag3_l};
            x0_tag <= {MODE_T, tag3_row, tag3_end};
        end else if (sum_request) begin
            x0_function <= FUNCTION_RECIP;
            x0_operand <= {4'd0, s_next};
        end else if (start_request) begin
            x0_function <= FUNCTION_PRODUCT;
            x0_operand <= {39'd0, inverse};
            x0_factor <= {1'b0, power};
            x0_shift <= 6'd16;
            x0_tag <= {MODE_START, 5'd0};
        end else if (update_power) begin
            x0_function <= FUNCTION_PRODUCT;
            x0_operand <= {39'd0, t[update_index][16:0]};
            x0_factor <= {1'b0, power};
            x0_shift <= 6'd0;
            x0_tag <= {MODE_C, update_index, update_end};
        end else begin
            x0_function <= FUNCTION_PRODUCT;
            x0_operand <= {8'd0, t[update_index]};
            x0_factor <= r_sum;
            x0_shift <= l_sum;
            x0_tag <= {MODE_F, update_index, update_end};
        end
    end

    assign arith_request = x0_valid;
    assign arith_function = x0_function;
    assign arith_a = {2'd0, x0_operand};
    assign arith_b = x0_factor;
    assign arith_shift = x0_shift;
    assign arith_tag = x0_tag;

    // powers: p_i = (p_i + c_i) >> 1
    wire [32:0] p_sum = arith_product[32:0] + {1'b0, p[result_index], 16'd0};

    always @(posedge unit_clk) begin
        if (phase == SETUP && own_final && active == 16'd0) begin
            for (i = 0; i < 16; i = i + 1) begin
                p[i] <= 16'd0;
            end
        end else if (result_start) begin
            for (i = 0; i < 16; i = i + 1) begin
                p[i] <= active[i] ? arith_product[15:0] : 16'd0;
            end
        end else if (result_power && active[result_index]) begin
            p[result_index] <= p_sum[32:17];
        end
    end

    // the next iteration reads p_j in the cycle after c_j is added, so its
    // reads start 3 cycles after c_0 is asked for, a cycle before it returns
    wire last_iteration = iteration == iterations - 4'd1;

    reg [3:0] power_first;

    always @(posedge unit_clk) begin
        if (rst) begin
            power_first <= 4'd0;
        end else begin
            power_first <= {power_first[2:0], update_valid & update_power & (update_index == 4'd0)};
        end
    end

    always @(*) begin
        start_reads = 1'b0;
        if (result_start) begin
            start_reads = 1'b1;
        end
        if (power_first[3] && !last_iteration) begin
            start_reads = 1'b1;
        end
    end

    // sequence
    always @(posedge unit_clk) begin
        if (rst) begin
            phase <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (pm_done) begin
                        phase <= DRAIN;
                    end
                end
                DRAIN: begin
                    phase <= DIAG;
                end
                DIAG: begin
                    if (read_take && read_row == last) begin
                        phase <= SETUP;
                    end
                end
                SETUP: begin
                    if (own_final && active == 16'd0) begin
                        phase <= IDLE;
                        done <= 1'b1;
                    end else if (result_start) begin
                        phase <= RUN;
                    end
                end
                RUN: begin
                    if (result_power && result_end && last_iteration) begin
                        phase <= IDLE;
                        done <= 1'b1;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always @(posedge unit_clk) begin
        if (phase == SETUP) begin
            iteration <= 4'd0;
        end else if (result_power && result_end) begin
            iteration <= iteration + 4'd1;
        end
    end

    assign busy = phase != IDLE;
    assign bal_done = done;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : pack
            assign powers[16*g+15:16*g] = p[g];
        end
    endgenerate

endmodule
