module tb_mac_array;

    parameter LANES = 8;

    reg          clk;
    reg          rst;
    reg          op_load;
    reg  [511:0] op_vec;
    reg          pass_valid;
    wire         pass_ready;
    reg          pass_update;
    reg  [4:0]   pass_group;
    reg          upd_empty;
    reg  [3:0]   upd_k;
    reg  [4:0]   upd_exp_old;
    reg  [5:0]   upd_shift;
    wire         busy;
    wire         row_valid;
    wire [3:0]   row_index;
    wire [39:0]  row_i;
    wire [39:0]  row_q;
    wire         row_diag_nz;
    wire         upd_done;
    wire         upd_big;
    wire         upd_small;

    mac_array #(.LANES(LANES)) dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .op_load     (op_load),
        .op_vec      (op_vec),
        .pass_valid  (pass_valid),
        .pass_ready  (pass_ready),
        .pass_update (pass_update),
        .pass_group  (pass_group),
        .upd_empty   (upd_empty),
        .upd_k       (upd_k),
        .upd_exp_old (upd_exp_old),
        .upd_shift   (upd_shift),
        .busy        (busy),
        .row_valid   (row_valid),
        .row_index   (row_index),
        .row_i       (row_i),
        .row_q       (row_q),
        .row_diag_nz (row_diag_nz),
        .upd_done    (upd_done),
        .upd_big     (upd_big),
        .upd_small   (upd_small)
    );

    initial clk = 0;
    always #5 clk = ~clk;

    integer cycle;
    integer log;
    integer errors;

    // observations, one line each, with the cycle of the edge that sees them
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (pass_valid && pass_ready) begin
                $fdisplay(log, "A %0d %0d %0d", cycle, pass_update, pass_group);
            end
            if (row_valid) begin
                $fdisplay(log, "R %0d %0d %h %h %0d", cycle, row_index, row_i, row_q, row_diag_nz);
            end
            if (upd_done) begin
                $fdisplay(log, "U %0d %0d %0d %0d", cycle, upd_big, upd_small, busy);
            end
            if (^{busy, pass_ready, row_valid, upd_done} === 1'bx) begin
                errors = errors + 1;
                $fdisplay(log, "X %0d", cycle);
            end
        end
    end

    // direct access to the macros for preload and dump
    reg         poke;
    reg         peek;
    reg         poke_bank;
    reg  [2:0]  poke_macro;
    reg  [7:0]  poke_addr;
    reg  [63:0] poke_data;
    reg  [63:0] peek_data [0:15];

    genvar macro;

    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_access
            always @(posedge poke) begin
                if (poke_macro == macro) begin
                    if (poke_bank) begin
                        dut.u_store.g_macro[macro].u_bank1.u_macro.mem[poke_addr] = poke_data;
                    end else begin
                        dut.u_store.g_macro[macro].u_bank0.u_macro.mem[poke_addr] = poke_data;
                    end
                end
            end

            always @(posedge peek) begin
                peek_data[macro]     = dut.u_store.g_macro[macro].u_bank0.u_macro.mem[poke_addr];
                peek_data[macro + 8] = dut.u_store.g_macro[macro].u_bank1.u_macro.mem[poke_addr];
            end
        end
    endgenerate

    reg [8*16-1:0] command;
    reg [511:0]    vector;
    integer        stimulus;
    integer        status;
    integer        a;
    integer        b;
    integer        c;
    integer        d;
    integer        e;
    integer        f;
    integer        g;
    integer        limit;
    reg [8*256-1:0] stimulus_name;
    reg [8*256-1:0] log_name;

    task settle;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
            stimulus_name = "stimulus.txt";
        end
        if (!$value$plusargs("log=%s", log_name)) begin
            log_name = "observed.txt";
        end
        stimulus   = $fopen(stimulus_name, "r");
        log        = $fopen(log_name, "w");
        cycle      = 0;
        errors     = 0;
        poke       = 0;
        peek       = 0;
        rst        = 1;
        op_load    = 0;
        pass_valid = 0;
        op_vec     = 512'd0;
        repeat (4) settle;
        rst = 0;
        settle;

        while (!$feof(stimulus)) begin
            status = $fscanf(stimulus, "%s", command);
            if (status == 1) begin
                pass_valid = 0;
                case (command)
                    "M": begin
                        // bank macro address data
                        status    = $fscanf(stimulus, "%d %d %d %h", a, b, c, poke_data);
                        poke_bank  = a;
                        poke_macro = b;
                        poke_addr  = c;
                        #1 poke = 1;
                        #1 poke = 0;
                    end
                    "D": begin
                        // group: rows of the dump in memory order
                        status = $fscanf(stimulus, "%d", a);
                        for (b = 0; b < 16; b = b + 1) begin
                            poke_addr = {a[4:0], b[3:1]};
                            #1 peek = 1;
                            #1 peek = 0;
                            $fwrite(log, "C %0d %0d", a, b);
                            for (c = 0; c < 8; c = c + 1) begin
                                $fwrite(log, " %h", peek_data[c + 8 * b[0]]);
                            end
                            $fwrite(log, "\n");
                        end
                    end
                    "L": begin
                        status = $fscanf(stimulus, "%h", vector);
                        if (busy) begin
                            errors = errors + 1;
                            $fdisplay(log, "E op_load while busy at %0d", cycle);
                        end
                        op_vec  = vector;
                        op_load = 1;
                        settle;
                        op_load = 0;
                        op_vec  = {16{32'hdeadbeef}};
                    end
                    "P": begin
                        // update group empty k exp_old shift
                        status      = $fscanf(stimulus, "%d %d %d %d %d %d", a, b, c, d, e, f);
                        pass_valid  = 1;
                        pass_update = a;
                        pass_group  = b;
                        upd_empty   = c;
                        upd_k       = d;
                        upd_exp_old = e;
                        upd_shift   = f;
                        while (!pass_ready) begin
                            settle;
                        end
                        settle;
                        pass_valid  = 0;
                        pass_update = 1'bx;
                        pass_group  = 5'bx;
                        upd_empty   = 1'bx;
                        upd_k       = 4'bx;
                        upd_exp_old = 5'bx;
                        upd_shift   = 6'bx;
                    end
                    "W": begin
                        // wait until idle, then the given number of cycles
                        status = $fscanf(stimulus, "%d", a);
                        limit  = 0;
                        while (busy && limit < 1000) begin
                            settle;
                            limit = limit + 1;
                        end
                        $fdisplay(log, "I %0d", cycle);
                        repeat (a) settle;
                    end
                    default: begin
                        errors = errors + 1;
                        $fdisplay(log, "E unknown command %0s", command);
                    end
                endcase
            end
        end

        repeat (20) settle;
        $fdisplay(log, "F %0d %0d", cycle, errors);
        $fclose(log);
        $finish;
    end

endmodule
