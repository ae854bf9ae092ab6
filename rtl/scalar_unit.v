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
    output wire [255:0] powers
);

    localparam IDLE  = 3'd0;
    localparam DRAIN = 3'd1;
    localparam DIAG  = 3'd2;
    localparam SETUP = 3'd3;
    localparam RUN   = 3'd4;

    localparam MODE_T = 1'b0;
    localparam MODE_F = 1'b1;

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
        .enable (write_enable | read_valid),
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
    reg       read_diag;
    reg [3:0] iteration;
    reg       start_reads;

    always @(posedge unit_clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else if (phase == DRAIN || start_reads) begin
            read_valid <= 1'b1;
        end else if (read_valid && read_row == last && read_col == last) begin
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
        end else if (read_valid && read_diag) begin
            read_row <= read_row + 4'd1;
            read_col <= read_col + 4'd1;
        end else if (read_valid && read_col == last) begin
            read_row <= read_row + 4'd1;
            read_col <= 4'd0;
        end else if (read_valid) begin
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
            tag1_valid <= read_valid;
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

    // update order
    reg       update_valid;
    reg [3:0] update_index;
    wire      sum_ready;

    always @(posedge unit_clk) begin
        if (rst) begin
            update_valid <= 1'b0;
        end else if (sum_ready) begin
            update_valid <= 1'b1;
        end else if (update_index == last) begin
            update_valid <= 1'b0;
        end
    end

    always @(posedge unit_clk) begin
        if (sum_ready) begin
            update_index <= 4'd0;
        end else if (update_valid) begin
            update_index <= update_index + 4'd1;
        end
    end

    // shared scaling multiplier: T_i = A_i r_i >> L_i and f_i = T_i r_S >> L_S
    reg [16:0] r_sum;
    reg [5:0]  l_sum;
    reg        x0_valid;
    reg        x0_mode;
    reg [3:0]  x0_index;
    reg        x0_end;
    reg [5:0]  x0_shift;
    reg [55:0] x0_operand;
    reg [16:0] x0_factor;

    always @(posedge unit_clk) begin
        if (rst) begin
            x0_valid <= 1'b0;
        end else begin
            x0_valid <= (tag3_valid & tag3_last) | update_valid;
        end
        if (tag3_valid && tag3_last) begin
            x0_mode <= MODE_T;
            x0_index <= tag3_row;
            x0_end <= tag3_end;
            x0_shift <= {1'b0, tag3_l};
            x0_operand <= acc_next;
            x0_factor <= tag3_r;
        end else begin
            x0_mode <= MODE_F;
            x0_index <= update_index;
            x0_end <= update_index == last;
            x0_shift <= l_sum;
            x0_operand <= {8'd0, t[update_index]};
            x0_factor <= r_sum;
        end
    end

    reg        x1_valid;
    reg        x1_mode;
    reg [3:0]  x1_index;
    reg        x1_end;
    reg [5:0]  x1_shift;
    reg [61:0] x1_part0;
    reg [61:0] x1_part1;
    reg [60:0] x1_part2;

    always @(posedge unit_clk) begin
        if (rst) begin
            x1_valid <= 1'b0;
        end else begin
            x1_valid <= x0_valid;
        end
        x1_mode <= x0_mode;
        x1_index <= x0_index;
        x1_end <= x0_end;
        x1_shift <= x0_shift;
        x1_part0 <= x0_operand * x0_factor[5:0];
        x1_part1 <= x0_operand * x0_factor[11:6];
        x1_part2 <= x0_operand * x0_factor[16:12];
    end

    reg        x2_valid;
    reg        x2_mode;
    reg [3:0]  x2_index;
    reg        x2_end;
    reg [5:0]  x2_shift;
    reg [72:0] x2_product;

    always @(posedge unit_clk) begin
        if (rst) begin
            x2_valid <= 1'b0;
        end else begin
            x2_valid <= x1_valid;
        end
        x2_mode <= x1_mode;
        x2_index <= x1_index;
        x2_end <= x1_end;
        x2_shift <= x1_shift;
        x2_product <= {11'd0, x1_part0} + {5'd0, x1_part1, 6'd0} + {x1_part2, 12'd0};
    end

    // shift, then saturate to 48 bits or limit to 65536
    wire [72:0] x2_shifted = x2_product >> x2_shift;
    wire        t_over = |x2_shifted[72:48];
    wire        f_over = (|x2_shifted[72:17]) | (x2_shifted[16] & (|x2_shifted[15:0]));

    reg        x3_valid;
    reg        x3_mode;
    reg [3:0]  x3_index;
    reg        x3_end;
    reg [47:0] x3_value;

    always @(posedge unit_clk) begin
        if (rst) begin
            x3_valid <= 1'b0;
        end else begin
            x3_valid <= x2_valid;
        end
        x3_mode <= x2_mode;
        x3_index <= x2_index;
        x3_end <= x2_end;
        if (x2_mode == MODE_T) begin
            x3_value <= t_over ? {48{1'b1}} : x2_shifted[47:0];
        end else begin
            x3_value <= f_over ? 48'd65536 : x2_shifted[47:0];
        end
    end

    // T file and S
    reg  [51:0] s_sum;
    wire        t_write = x3_valid && x3_mode == MODE_T;
    wire [47:0] t_masked = active[x3_index] ? x3_value : 48'd0;
    wire [51:0] s_base = (x3_index == 4'd0) ? 52'd0 : s_sum;
    wire [51:0] s_next = s_base + {4'd0, t_masked};

    always @(posedge unit_clk) begin
        if (t_write) begin
            t[x3_index] <= x3_value;
            s_sum <= s_next;
        end
    end

    // reciprocals of the own gains, then of each S
    wire        recip_in_valid = (tag2_valid & tag2_diag) | (t_write & x3_end);
    wire [55:0] recip_in_x = (tag2_valid & tag2_diag) ? {24'd0, gain} : {4'd0, s_next};
    wire        recip_out_valid;
    wire [16:0] recip_out_r;
    wire [5:0]  recip_out_l;

    recip_unit u_recip (
        .clk       (unit_clk),
        .in_valid  (recip_in_valid),
        .in_x      (recip_in_x),
        .out_valid (recip_out_valid),
        .out_r     (recip_out_r),
        .out_l     (recip_out_l)
    );

    reg [3:0] own_count;
    wire      own_result = recip_out_valid && (phase == DIAG || phase == SETUP);
    wire      own_final = own_result && own_count == last;

    always @(posedge unit_clk) begin
        if (phase == DRAIN) begin
            own_count <= 4'd0;
        end else if (own_result) begin
            own_count <= own_count + 4'd1;
            own_r[own_count] <= recip_out_r;
            own_l[own_count] <= recip_out_l[4:0];
        end
    end

    assign sum_ready = recip_out_valid && phase == RUN;

    always @(posedge unit_clk) begin
        if (recip_out_valid) begin
            r_sum <= recip_out_r;
            l_sum <= recip_out_l;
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

    // shared power multiplier: f_i x P and INV[na] x P
    reg        u5_valid;
    reg [3:0]  u5_index;
    reg        u5_end;
    reg [24:0] c_low;
    reg [24:0] c_high;
    wire [16:0] c_operand = (phase == RUN) ? x3_value[16:0] : inverse;

    always @(posedge unit_clk) begin
        if (rst) begin
            u5_valid <= 1'b0;
        end else begin
            u5_valid <= x3_valid && x3_mode == MODE_F;
        end
        u5_index <= x3_index;
        u5_end <= x3_end;
        c_low <= c_operand * power[7:0];
        c_high <= c_operand * power[15:8];
    end

    wire [32:0] c_sum = {8'd0, c_low} + {c_high, 8'd0};
    wire [32:0] p_sum = c_sum + {1'b0, p[u5_index], 16'd0};

    reg [15:0] p_start;

    always @(posedge unit_clk) begin
        p_start <= c_sum[31:16];
    end

    // powers
    always @(posedge unit_clk) begin
        if (phase == SETUP && own_final) begin
            for (i = 0; i < 16; i = i + 1) begin
                p[i] <= active[i] ? p_start : 16'd0;
            end
        end else if (u5_valid && active[u5_index]) begin
            p[u5_index] <= p_sum[32:17];
        end
    end

    // the next iteration reads p_j from the cycle after its own update
    wire last_iteration = iteration == iterations - 4'd1;

    always @(*) begin
        start_reads = 1'b0;
        if (phase == SETUP && own_final && active != 16'd0) begin
            start_reads = 1'b1;
        end
        if (x3_valid && x3_mode == MODE_F && x3_index == 4'd0 && !last_iteration) begin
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
                    if (read_row == last) begin
                        phase <= SETUP;
                    end
                end
                SETUP: begin
                    if (own_final && active == 16'd0) begin
                        phase <= IDLE;
                        done <= 1'b1;
                    end else if (own_final) begin
                        phase <= RUN;
                    end
                end
                RUN: begin
                    if (u5_valid && u5_end && last_iteration) begin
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
        end else if (u5_valid && u5_end) begin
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
