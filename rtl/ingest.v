module ingest (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_port,
    input  wire         scan_en,
    input  wire         chan_tvalid,
    output reg          chan_tready,
    input  wire [127:0] chan_tdata,
    input  wire [4:0]   chan_tdest,
    input  wire         chan_tlast,
    input  wire [3:0]   cfg_k,
    input  wire         hold,
    output wire         last_beat_now,
    output wire         pending,
    output wire         active,
    output wire         op_load,
    output wire [511:0] op_vec,
    output wire         pass_valid,
    input  wire         pass_ready,
    output wire [4:0]   pass_group,
    output wire         upd_empty,
    output wire [3:0]   upd_k,
    output wire [4:0]   upd_exp_old,
    output wire [5:0]   upd_shift,
    input  wire         array_busy,
    input  wire         upd_done,
    input  wire         upd_big,
    input  wire         upd_small,
    output wire [31:0]  grp_empty,
    output wire [159:0] grp_exp,
    output reg          report_applied,
    output reg          report_error
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] LOAD    = 2'd1;
    localparam [1:0] REQUEST = 2'd2;
    localparam [1:0] RUN     = 2'd3;

    reg [1:0]   position;
    reg         malformed;
    reg [4:0]   group;
    reg         full;
    reg [1:0]   state;

    reg         pass_empty;
    reg [3:0]   pass_k;
    reg [4:0]   pass_exp_old;
    reg [4:0]   pass_exp_new;
    reg [5:0]   pass_shift;

    reg [31:0]  empty;
    reg [159:0] exponent;
    reg [31:0]  big_flag;
    reg [31:0]  small_flag;

    wire [3:0]  slot_clk;
    wire        group_clk;

    // framing
    wire beat_taken  = chan_tvalid & chan_tready;
    wire dest_match  = (chan_tdest == group);
    wire report_done = beat_taken & chan_tlast & (position == 2'd3) & ~malformed & dest_match;

    assign last_beat_now = beat_taken & chan_tlast;

    always @(posedge clk) begin
        if (rst) begin
            position  <= 2'd0;
            malformed <= 1'b0;
        end else if (beat_taken) begin
            if (chan_tlast) begin
                position  <= 2'd0;
                malformed <= 1'b0;
            end else begin
                if (position != 2'd3) begin
                    position <= position + 2'd1;
                end
                if ((position == 2'd3) | ((position != 2'd0) & ~dest_match)) begin
                    malformed <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (beat_taken & (position == 2'd0)) begin
            group <= chan_tdest;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            report_error <= 1'b0;
        end else begin
            report_error <= last_beat_now & ~report_done;
        end
    end

    // report buffer, one gate per beat
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : beat_slot
            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (beat_taken & (position == b))),
                .test_enable (scan_en),
                .gated_clk   (slot_clk[b])
            );

            reg [127:0] data;

            always @(posedge slot_clk[b]) begin
                data <= chan_tdata;
            end

            assign op_vec[128 * b +: 128] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_port) begin
            chan_tready <= 1'b0;
        end else begin
            chan_tready <= ~hold & ~full & ~report_done;
        end
    end

    // pass sequence
    wire start_pass  = (state == IDLE) & full & ~hold & ~array_busy;
    wire finish_pass = (state == RUN) & upd_done;

    always @(posedge clk) begin
        if (rst) begin
            full  <= 1'b0;
            state <= IDLE;
        end else begin
            if (report_done) begin
                full <= 1'b1;
            end else if (finish_pass) begin
                full <= 1'b0;
            end
            case (state)
                IDLE: begin
                    if (start_pass) begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    state <= REQUEST;
                end
                REQUEST: begin
                    if (pass_ready) begin
                        state <= RUN;
                    end
                end
                default: begin
                    if (upd_done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            report_applied <= 1'b0;
        end else begin
            report_applied <= finish_pass;
        end
    end

    // exponent step
    wire [4:0] exp_current = exponent[5 * group +: 5];
    wire       big_current = big_flag[group];
    wire       small_current = small_flag[group];
    wire       step_up   = big_current & (exp_current != 5'd16);
    wire       step_down = small_current & ~big_current & (exp_current != 5'd0);

    reg [4:0] exp_next;

    always @(*) begin
        if (empty[group]) begin
            exp_next = 5'd16 - {1'b0, cfg_k};
        end else if (step_up) begin
            exp_next = exp_current + 5'd1;
        end else if (step_down) begin
            exp_next = exp_current - 5'd1;
        end else begin
            exp_next = exp_current;
        end
    end

    // group state and pass parameters
    clock_gate u_group_gate (
        .clk         (clk),
        .enable      (rst | start_pass | (state == LOAD) | finish_pass),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    always @(posedge group_clk) begin
        if (start_pass) begin
            pass_empty   <= empty[group];
            pass_k       <= cfg_k;
            pass_exp_old <= empty[group] ? 5'd0 : exp_current;
            pass_exp_new <= exp_next;
        end
        if (state == LOAD) begin
            pass_shift <= {2'd0, pass_k} + {1'b0, pass_exp_new};
        end
    end

    always @(posedge group_clk) begin
        if (rst) begin
            empty <= 32'hFFFF_FFFF;
        end else if (finish_pass) begin
            empty[group] <= 1'b0;
        end
    end

    // one register set per group, written at the end of its pass
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : group_state
            wire write = finish_pass & (group == g);

            always @(posedge group_clk) begin
                if (write) begin
                    exponent[5 * g +: 5] <= pass_exp_new;
                    big_flag[g]          <= upd_big;
                    small_flag[g]        <= upd_small;
                end
            end
        end
    endgenerate

    assign pending     = full;
    assign active      = (state != IDLE);
    assign op_load     = (state == LOAD);
    assign pass_valid  = (state == REQUEST);
    assign pass_group  = group;
    assign upd_empty   = pass_empty;
    assign upd_k       = pass_k;
    assign upd_exp_old = pass_exp_old;
    assign upd_shift   = pass_shift;
    assign grp_empty   = empty;
    assign grp_exp     = exponent;

endmodule
