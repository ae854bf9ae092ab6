`timescale 1ns / 1ps

module tb_pm_seq;

    parameter LANES = 8;
    parameter ARRAY = 0;

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    reg          rst;
    reg          cmd_start;
    reg [31:0]   cmd_mask;
    reg [3:0]    cmd_npm;
    reg          cmd_half;
    reg [31:0]   grp_empty;
    reg [159:0]  grp_exp;
    reg [3:0]    norm_index;
    reg          stall;

    wire         busy;
    wire         pm_done;
    wire [4:0]   set_count;
    wire [15:0]  set_void;
    wire [79:0]  set_groups;
    wire [4:0]   set_exp_max;
    wire [31:0]  void_groups;
    wire [35:0]  norm_value;
    wire         op_load;
    wire [511:0] op_vec;
    wire         pass_valid;
    wire         pass_ready;
    wire [4:0]   pass_group;
    wire         array_busy;
    wire         row_valid;
    wire [3:0]   row_index;
    wire [39:0]  row_i;
    wire [39:0]  row_q;
    wire         row_diag_nz;
    wire         vec_req;
    wire         vec_we;
    wire [7:0]   vec_addr;
    wire [63:0]  vec_wdata;
    wire [63:0]  vec_rdata;
    wire         gain_we;
    wire [7:0]   gain_addr;
    wire [31:0]  gain_data;
    wire         gain_active;
    wire         arith_request;
    wire [1:0]   arith_function;
    wire [57:0]  arith_a;
    wire [16:0]  arith_b;
    wire [5:0]   arith_shift;
    wire         arith_product_valid;
    wire         arith_newton_valid;
    wire [57:0]  product;
    wire         product_over;
    wire [16:0]  newton_mantissa;
    wire [5:0]   newton_exponent;

    pm_seq #(.LANES(LANES)) dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .cmd_start   (cmd_start),
        .cmd_mask    (cmd_mask),
        .cmd_npm     (cmd_npm),
        .cmd_half    (cmd_half),
        .grp_empty   (grp_empty),
        .grp_exp     (grp_exp),
        .busy        (busy),
        .pm_done     (pm_done),
        .set_count   (set_count),
        .set_void    (set_void),
        .set_groups  (set_groups),
        .set_exp_max (set_exp_max),
        .void_groups (void_groups),
        .norm_index  (norm_index),
        .norm_value  (norm_value),
        .op_load     (op_load),
        .op_vec      (op_vec),
        .pass_valid  (pass_valid),
        .pass_ready  (pass_ready),
        .pass_group  (pass_group),
        .array_busy  (array_busy),
        .row_valid   (row_valid),
        .row_index   (row_index),
        .row_i       (row_i),
        .row_q       (row_q),
        .row_diag_nz (row_diag_nz),
        .vec_req     (vec_req),
        .vec_we      (vec_we),
        .vec_addr    (vec_addr),
        .vec_wdata   (vec_wdata),
        .vec_rdata   (vec_rdata),
        .gain_we     (gain_we),
        .gain_addr   (gain_addr),
        .gain_data   (gain_data),
        .gain_active         (gain_active),
        .arith_request       (arith_request),
        .arith_function      (arith_function),
        .arith_a             (arith_a),
        .arith_b             (arith_b),
        .arith_shift         (arith_shift),
        .arith_product_valid (arith_product_valid),
        .arith_newton_valid  (arith_newton_valid),
        .arith_product       (product),
        .arith_over          (product_over),
        .arith_mantissa      (newton_mantissa),
        .arith_exponent      (newton_exponent)
    );

    // the shared unit, with the sequencer selected while it forms gains
    arith_unit u_arith (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (1'b0),
        .cmd_start            (cmd_start),
        .gain_phase           (gain_active),
        .pm_done              (pm_done),
        .bal_done             (1'b0),
        .scale_finish         (1'b0),
        .seq_request          (arith_request),
        .seq_function         (arith_function),
        .seq_a                (arith_a),
        .seq_b                (arith_b),
        .seq_shift            (arith_shift),
        .seq_tag              (7'd0),
        .seq_product_valid    (arith_product_valid),
        .seq_newton_valid     (arith_newton_valid),
        .scalar_request       (1'b0),
        .scalar_function      (2'd0),
        .scalar_a             (58'd0),
        .scalar_b             (17'd0),
        .scalar_shift         (6'd0),
        .scalar_tag           (7'd0),
        .scalar_product_valid (),
        .scalar_newton_valid  (),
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
        .product_tag          (),
        .newton_mantissa      (newton_mantissa),
        .newton_exponent      (newton_exponent)
    );

    // the stand-in, or the real array with its covariance banks loaded behind its back
    generate
        if (ARRAY) begin : real_array
            wire upd_done;
            wire upd_big;
            wire upd_small;

            mac_array #(.LANES(LANES)) u_array (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (1'b0),
                .op_load     (op_load),
                .op_vec      (op_vec),
                .pass_valid  (pass_valid),
                .pass_ready  (pass_ready),
                .pass_update (1'b0),
                .pass_group  (pass_group),
                .upd_empty   (1'b0),
                .upd_k       (4'd0),
                .upd_exp_old (5'd0),
                .upd_shift   (6'd0),
                .busy        (array_busy),
                .row_valid   (row_valid),
                .row_index   (row_index),
                .row_i       (row_i),
                .row_q       (row_q),
                .row_diag_nz (row_diag_nz),
                .upd_done    (upd_done),
                .upd_big     (upd_big),
                .upd_small   (upd_small)
            );

            genvar m;
            for (m = 0; m < 8; m = m + 1) begin : load
                reg [31:0]   cov [0:8191];
                reg [1023:0] name;
                integer      g;
                integer      r;

                // after reset, because the array may write a random address while its
                // control state is still unknown
                initial begin
                    @(negedge rst);
                    if ($value$plusargs("cov=%s", name)) begin
                        $readmemh(name, cov);
                        for (g = 0; g < 32; g = g + 1) begin
                            for (r = 0; r < 16; r = r + 2) begin
                                u_array.u_store.g_macro[m].u_bank0.u_macro.mem[8 * g + r / 2] = {cov[256 * g + 16 * r + 2 * m + 1], cov[256 * g + 16 * r + 2 * m]};
                                u_array.u_store.g_macro[m].u_bank1.u_macro.mem[8 * g + r / 2] = {cov[256 * g + 16 * (r + 1) + 2 * m + 1], cov[256 * g + 16 * (r + 1) + 2 * m]};
                            end
                        end
                    end
                end
            end
        end else begin : stand_in
            mac_model #(.LANES(LANES)) mac (
                .clk         (clk),
                .rst         (rst),
                .stall       (stall),
                .op_load     (op_load),
                .op_vec      (op_vec),
                .pass_valid  (pass_valid),
                .pass_ready  (pass_ready),
                .pass_group  (pass_group),
                .busy        (array_busy),
                .row_valid   (row_valid),
                .row_index   (row_index),
                .row_i       (row_i),
                .row_q       (row_q),
                .row_diag_nz (row_diag_nz)
            );
        end
    endgenerate

    sram_256x64 u_buffer (
        .clk    (clk),
        .enable (vec_req),
        .write  (vec_we),
        .addr   (vec_addr),
        .wdata  (vec_wdata),
        .rdata  (vec_rdata)
    );

    // every row against R x operand
    reg [31:0]        monitor_cov [0:8191];
    reg [1023:0]      monitor_name;
    reg [511:0]       monitor_operand;
    reg [4:0]         monitor_group [0:3];
    reg [511:0]       monitor_vector [0:3];
    integer           monitor_in;
    integer           monitor_out;
    integer           monitor_c;
    integer           monitor_rows;
    reg signed [63:0] expect_i;
    reg signed [63:0] expect_q;
    reg signed [15:0] entry_i;
    reg signed [15:0] entry_q;
    reg signed [15:0] element_i;
    reg signed [15:0] element_q;

    initial begin
        monitor_in = 0;
        monitor_out = 0;
        monitor_rows = 0;
        if ($value$plusargs("cov=%s", monitor_name)) begin
            $readmemh(monitor_name, monitor_cov);
        end
    end

    always @(posedge clk) begin
        if (!rst && op_load) begin
            monitor_operand = op_vec;
        end
        if (!rst && row_valid) begin
            expect_i = 0;
            expect_q = 0;
            for (monitor_c = 0; monitor_c < 16; monitor_c = monitor_c + 1) begin
                entry_i = monitor_cov[256 * monitor_group[monitor_out % 4] + 16 * row_index + monitor_c][15:0];
                entry_q = monitor_cov[256 * monitor_group[monitor_out % 4] + 16 * row_index + monitor_c][31:16];
                element_i = monitor_vector[monitor_out % 4][32 * monitor_c +: 16];
                element_q = monitor_vector[monitor_out % 4][32 * monitor_c + 16 +: 16];
                expect_i = expect_i + entry_i * element_i - entry_q * element_q;
                expect_q = expect_q + entry_i * element_q + entry_q * element_i;
            end
            if (row_i !== expect_i[39:0] || row_q !== expect_q[39:0]) begin
                $display("ERROR row %0d of pass %0d on group %0d: %h %h, expected %h %h at %0d", row_index, monitor_out, monitor_group[monitor_out % 4], row_i, row_q, expect_i[39:0], expect_q[39:0], cycle);
                errors = errors + 1;
            end
            if (row_index != monitor_rows % 16) begin
                $display("ERROR row %0d out of order at %0d", row_index, cycle);
                errors = errors + 1;
            end
            monitor_rows = monitor_rows + 1;
            if (row_index == 4'd15) begin
                monitor_out = monitor_out + 1;
            end
        end
        if (!rst && pass_valid && pass_ready) begin
            monitor_group[monitor_in % 4] = pass_group;
            monitor_vector[monitor_in % 4] = monitor_operand;
            monitor_in = monitor_in + 1;
        end
    end

    // checks made every cycle
    reg [31:0] gain_mem [0:255];
    integer    gain_hits [0:255];
    integer    cycle;
    integer    errors;
    integer    accept_cycle;
    integer    step_max;
    integer    step_count;
    integer    engine_gap;
    integer    last_engine;
    integer    stall_rate;
    integer    seed;
    reg        step_open;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        stall <= (stall_rate > 0) && (({$random(seed)} % 100) < stall_rate);
        if (gain_we) begin
            gain_mem[gain_addr] = gain_data;
            gain_hits[gain_addr] = gain_hits[gain_addr] + 1;
        end
        if (pass_valid && pass_ready && !dut.gain_phase) begin
            accept_cycle = cycle;
            step_open = 1'b1;
        end
        if (op_load && step_open && !dut.gain_phase && dut.source != 2'd1) begin
            step_count = step_count + 1;
            if (cycle - accept_cycle > step_max) begin
                step_max = cycle - accept_cycle;
            end
        end
        if (op_load) begin
            step_open = 1'b0;
        end
        if (!rst && dut.engine_start) begin
            if (dut.engine_busy) begin
                $display("ERROR engine started while busy at %0d", cycle);
                errors = errors + 1;
            end
            if (cycle - last_engine < engine_gap) begin
                engine_gap = cycle - last_engine;
            end
            last_engine = cycle;
        end
        if (!rst && dut.take_row && dut.take_hold) begin
            $display("ERROR row arrived before the previous row was taken at %0d", cycle);
            errors = errors + 1;
        end
        if (!rst && ^{busy, pm_done, op_load, pass_valid, vec_req, vec_we, gain_we, set_count, set_void, void_groups} === 1'bx) begin
            $display("ERROR unknown control output at %0d", cycle);
            errors = errors + 1;
        end
        if (!rst && pass_valid && op_load) begin
            $display("ERROR pass and operand load together at %0d", cycle);
            errors = errors + 1;
        end
    end

    // memory enables low from the second reset edge until the first command
    reg reset_seen = 1'b0;
    reg commanded = 1'b0;

    always @(posedge clk) begin
        if (reset_seen && !commanded && {gain_we, vec_we, vec_req} !== 3'b000) begin
            $display("ERROR write enable %0s at %0d: gain_we %b vec_we %b vec_req %b", rst ? "during reset" : "after reset",
                     cycle, gain_we, vec_we, vec_req);
            errors = errors + 1;
        end
        if (rst) begin
            reset_seen <= 1'b1;
        end
        if (cmd_start) begin
            commanded <= 1'b1;
        end
    end

    integer     in_file;
    integer     out_file;
    integer     status;
    integer     i;
    integer     j;
    integer     w;
    integer     start_cycle;
    integer     pm_cycles;
    integer     commands;
    reg [31:0]  file_mask;
    reg [3:0]   file_npm;
    reg         file_half;
    reg [31:0]  file_empty;
    reg [159:0] file_exp;
    reg [1023:0] cov_name;
    reg [1023:0] in_name;
    reg [1023:0] out_name;

    initial begin
        cycle = 0;
        errors = 0;
        step_max = 0;
        step_count = 0;
        step_open = 1'b0;
        engine_gap = 1000000;
        last_engine = -1000000;
        seed = 1;
        stall_rate = 0;
        stall = 1'b0;
        rst = 1'b1;
        cmd_start = 1'b0;
        cmd_mask = 32'd0;
        cmd_npm = 4'd0;
        cmd_half = 1'b0;
        grp_empty = 32'hFFFFFFFF;
        grp_exp = 160'd0;
        norm_index = 4'd0;
        if (!$value$plusargs("cov=%s", cov_name) || !$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
            $display("ERROR missing +cov, +in or +out");
            $finish;
        end
        status = $value$plusargs("stall=%d", stall_rate);
        status = $value$plusargs("seed=%d", seed);
        in_file = $fopen(in_name, "r");
        out_file = $fopen(out_name, "w");
        repeat (20) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);
        commands = 0;
        while (!$feof(in_file)) begin
            status = $fscanf(in_file, "%h %h %h %h %h\n", file_mask, file_npm, file_half, file_empty, file_exp);
            if (status == 5) begin
                for (i = 0; i < 256; i = i + 1) begin
                    gain_hits[i] = 0;
                end
                grp_empty = file_empty;
                grp_exp = file_exp;
                @(negedge clk);
                cmd_start = 1'b1;
                cmd_mask = file_mask;
                cmd_npm = file_npm;
                cmd_half = file_half;
                @(negedge clk);
                start_cycle = cycle;
                cmd_start = 1'b0;
                cmd_mask = 32'hXXXXXXXX;
                cmd_npm = 4'hX;
                cmd_half = 1'bX;
                pm_cycles = 0;
                while (!pm_done) begin
                    @(negedge clk);
                    if (dut.gain_phase && pm_cycles == 0) begin
                        pm_cycles = cycle - start_cycle;
                    end
                    if (cycle - start_cycle > 200000) begin
                        $display("ERROR timeout");
                        $finish;
                    end
                end
                if (busy) begin
                    $display("ERROR busy with pm_done");
                    errors = errors + 1;
                end
                $fwrite(out_file, "command %0d cycles %0d pm %0d\n", commands, cycle - start_cycle, pm_cycles);
                $fwrite(out_file, "set %h %h %h %h %h\n", set_count, set_void, set_groups, set_exp_max, void_groups);
                repeat (3) @(negedge clk);
                for (i = 0; i < set_count; i = i + 1) begin
                    norm_index = i;
                    #0.1;
                    $fwrite(out_file, "norm %0d %h\n", i, norm_value);
                    for (w = 0; w < 8; w = w + 1) begin
                        $fwrite(out_file, "word %0d %0d %h\n", i, w, u_buffer.u_macro.mem[{file_half, i[3:0], w[2:0]}]);
                    end
                end
                for (i = 0; i < 16; i = i + 1) begin
                    for (j = 0; j < 16; j = j + 1) begin
                        if (i < set_count && j < set_count) begin
                            if (gain_hits[16 * i + j] != 1) begin
                                $display("ERROR gain %0d %0d written %0d times", i, j, gain_hits[16 * i + j]);
                                errors = errors + 1;
                            end
                            $fwrite(out_file, "gain %0d %0d %h\n", i, j, gain_mem[16 * i + j]);
                        end else if (gain_hits[16 * i + j] != 0) begin
                            $display("ERROR gain %0d %0d outside the set written", i, j);
                            errors = errors + 1;
                        end
                    end
                end
                commands = commands + 1;
            end
        end
        $fwrite(out_file, "steps %0d max %0d engine_gap %0d errors %0d\n", step_count, step_max, engine_gap, errors);
        $fclose(out_file);
        $finish;
    end

endmodule
