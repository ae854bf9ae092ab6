module mac_array #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         op_load,
    input  wire [511:0] op_vec,
    input  wire         pass_valid,
    output wire         pass_ready,
    input  wire         pass_update,
    input  wire [4:0]   pass_group,
    input  wire         upd_empty,
    input  wire [3:0]   upd_k,
    input  wire [4:0]   upd_exp_old,
    input  wire [5:0]   upd_shift,
    output wire         busy,
    output wire         row_valid,
    output wire [3:0]   row_index,
    output wire [39:0]  row_i,
    output wire [39:0]  row_q,
    output wire         row_diag_nz,
    output wire         upd_done,
    output wire         upd_big,
    output wire         upd_small
);

    localparam ELEMENTS    = 16 / LANES;
    localparam COLUMN_BITS = (ELEMENTS > 2) ? 2 : 1;
    localparam SUM_WIDTH   = (LANES > 4) ? 37 : 36;
    localparam STAGES      = 10;

    localparam [COLUMN_BITS-1:0] LAST_COLUMN = ELEMENTS - 1;

    // Each chunk carries the lanes' row bias 2^33 - 2^16. A row of 16 products
    // starts from minus sixteen times that bias.
    localparam [39:0] START = 40'he0_0010_0000;

    // Token stages: 0 issue (address at the macros), 1 macro access, 2 data register,
    // 3 pre-add, 4 partial products, 5 lane pairs, 6 and 7 lane sum or product and
    // alignment, 8 accumulator or update sum, 9 rounding and write, 10 update done.
    // A write for row r lands in the cycle that reads row r + 1 + 8 / ELEMENTS,
    // which sits in the other bank for 4 and 8 lanes.

    wire control_clk;
    wire activity;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (activity | pass_valid | op_load | rst),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // issue
    reg                   issue_active;
    reg [3:0]             issue_row;
    reg [COLUMN_BITS-1:0] issue_column;
    reg                   issue_update;
    reg [4:0]             issue_group;
    reg                   issue_empty;
    reg [1:0]             shift_a;
    reg [4:0]             shift_b;
    reg [4:0]             shift_p;

    reg [STAGES:1]               stage_valid;
    reg [STAGES:1]               stage_update;
    reg [4*STAGES-1:0]           stage_row;
    reg [COLUMN_BITS*STAGES-1:0] stage_column;

    wire       issue_last;
    wire       update_pending;
    wire       accept;
    wire       row_start;
    wire       read_next;
    wire [3:0] next_row;
    wire [4:0] next_group;
    wire [4:0] base_shift;

    assign issue_last     = issue_active & (issue_row == 4'd15) & (issue_column == LAST_COLUMN);
    assign update_pending = |(stage_valid[9:1] & stage_update[9:1]);
    assign pass_ready     = (~issue_active | (issue_last & ~issue_update)) & ~update_pending;
    assign accept         = pass_valid & pass_ready;
    assign row_start      = accept | (issue_active & ~issue_last & (issue_column == LAST_COLUMN));
    assign next_row       = accept ? 4'd0 : issue_row + 4'd1;
    assign next_group     = accept ? pass_group : issue_group;
    assign read_next      = row_start & ~(accept ? (pass_update & upd_empty) : (issue_update & issue_empty));
    assign base_shift     = 5'd16 + upd_exp_old - upd_shift[4:0];

    always @(posedge control_clk) begin
        if (rst) begin
            issue_active <= 1'b0;
        end else if (accept) begin
            issue_active <= 1'b1;
        end else if (issue_last) begin
            issue_active <= 1'b0;
        end
    end

    always @(posedge control_clk) begin
        if (accept) begin
            issue_row    <= 4'd0;
            issue_column <= {COLUMN_BITS{1'b0}};
            issue_update <= pass_update;
            issue_group  <= pass_group;
            issue_empty  <= upd_empty;
            // a - 15 = 1 - d, so two bits of the sum are enough
            shift_a      <= base_shift[1:0] + upd_k[1:0] + 2'd1;
            shift_b      <= base_shift;
            shift_p      <= upd_shift[4:0];
        end else if (issue_active) begin
            issue_column <= (issue_column == LAST_COLUMN) ? {COLUMN_BITS{1'b0}} : issue_column + 1'b1;
            if (issue_column == LAST_COLUMN) begin
                issue_row <= issue_row + 4'd1;
            end
        end
    end

    // token pipeline
    always @(posedge control_clk) begin
        if (rst) begin
            stage_valid <= {STAGES{1'b0}};
        end else begin
            stage_valid <= {stage_valid[STAGES-1:1], issue_active};
        end
    end

    always @(posedge control_clk) begin
        stage_update <= {stage_update[STAGES-1:1], issue_update};
        stage_row    <= {stage_row[4*(STAGES-1)-1:0], issue_row};
        stage_column <= {stage_column[COLUMN_BITS*(STAGES-1)-1:0], issue_column};
    end

    wire [3:0]             row1;
    wire [3:0]             row8;
    wire [3:0]             row10;
    wire [COLUMN_BITS-1:0] column1;
    wire [COLUMN_BITS-1:0] column7;
    wire [COLUMN_BITS-1:0] column8;
    wire [COLUMN_BITS-1:0] column10;

    assign row1     = stage_row[0 +: 4];
    assign row8     = stage_row[28 +: 4];
    assign row10    = stage_row[36 +: 4];
    assign column1  = stage_column[0 +: COLUMN_BITS];
    assign column7  = stage_column[6*COLUMN_BITS +: COLUMN_BITS];
    assign column8  = stage_column[7*COLUMN_BITS +: COLUMN_BITS];
    assign column10 = stage_column[9*COLUMN_BITS +: COLUMN_BITS];

    assign activity = issue_active | (|stage_valid);
    assign busy     = issue_active | (|stage_valid[8:1]) | (stage_valid[9] & stage_update[9]);

    // memory requests
    wire       write_now;
    wire [1:0] write_bank;
    wire [1:0] read_bank;

    assign write_now  = stage_valid[8] & stage_update[8] & (column8 == LAST_COLUMN);
    assign write_bank = {write_now & row8[0], write_now & ~row8[0]};
    assign read_bank  = {read_next & next_row[0], read_next & ~next_row[0]};

    reg       bank0_enable;
    reg       bank0_write;
    reg [7:0] bank0_addr;
    reg       bank1_enable;
    reg       bank1_write;
    reg [7:0] bank1_addr;

    always @(posedge control_clk) begin
        if (rst) begin
            bank0_enable <= 1'b0;
            bank0_write  <= 1'b0;
            bank1_enable <= 1'b0;
            bank1_write  <= 1'b0;
        end else begin
            bank0_enable <= write_bank[0] | read_bank[0];
            bank0_write  <= write_bank[0];
            bank1_enable <= write_bank[1] | read_bank[1];
            bank1_write  <= write_bank[1];
        end
    end

    always @(posedge control_clk) begin
        if (write_bank[0]) begin
            bank0_addr <= {issue_group, row8[3:1]};
        end else if (read_bank[0]) begin
            bank0_addr <= {next_group, next_row[3:1]};
        end
        if (write_bank[1]) begin
            bank1_addr <= {issue_group, row8[3:1]};
        end else if (read_bank[1]) begin
            bank1_addr <= {next_group, next_row[3:1]};
        end
    end

    // lane controls
    reg  enc_pending;
    wire lane_enable;
    wire load_bank0;
    wire load_bank1;
    wire fetched;

    always @(posedge control_clk) begin
        if (rst) begin
            enc_pending <= 1'b0;
        end else begin
            enc_pending <= op_load;
        end
    end

    assign lane_enable = op_load | (|stage_valid[9:1]);
    assign fetched     = stage_valid[1] & (column1 == 0) & ~(stage_update[1] & issue_empty);
    assign load_bank0  = fetched & ~row1[0];
    assign load_bank1  = fetched & row1[0];

    wire [2*ELEMENTS-1:0] select;

    genvar column;
    genvar lane;

    generate
        for (column = 0; column < ELEMENTS; column = column + 1) begin : g_column
            assign select[column]          = (column1 == column) & ~row1[0];
            assign select[ELEMENTS+column] = (column1 == column) & row1[0];
        end
    endgenerate

    // h_r for the update products
    wire [511:0] operands;
    reg  [31:0]  broadcast;

    always @(posedge control_clk) begin
        broadcast <= operands[32*row1 +: 32];
    end

    // lanes
    wire [34*LANES-1:0]  p_sum;
    wire [34*LANES-1:0]  p_carry;
    wire [34*LANES-1:0]  n_sum;
    wire [34*LANES-1:0]  n_carry;
    wire [LANES-1:0]     lane_diag;
    wire [LANES-1:0]     lane_big;
    wire [LANES-1:0]     lane_not_small;
    wire [511:0]         wdata;
    wire [511:0]         rdata_bank0;
    wire [511:0]         rdata_bank1;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            mac_lane #(
                .ELEMENTS     (ELEMENTS),
                .FIRST_COLUMN (ELEMENTS * lane)
            ) u_lane (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .enable      (lane_enable | enc_pending),
                .op_load     (op_load),
                .op_elements (op_vec[32*ELEMENTS*lane +: 32*ELEMENTS]),
                .encode      (enc_pending),
                .operand     (operands[32*ELEMENTS*lane +: 32*ELEMENTS]),
                .load_bank0  (load_bank0),
                .load_bank1  (load_bank1),
                .rdata_bank0 (rdata_bank0[32*ELEMENTS*lane +: 32*ELEMENTS]),
                .rdata_bank1 (rdata_bank1[32*ELEMENTS*lane +: 32*ELEMENTS]),
                .broadcast   (broadcast),
                .row         (row1),
                .select      (select),
                .update      (stage_update[1]),
                .empty       (issue_empty),
                .shift_a     (shift_a),
                .shift_b     (shift_b),
                .shift_p     (shift_p),
                .p_sum       (p_sum[34*lane +: 34]),
                .p_carry     (p_carry[34*lane +: 34]),
                .n_sum       (n_sum[34*lane +: 34]),
                .n_carry     (n_carry[34*lane +: 34]),
                .diag        (lane_diag[lane]),
                .wdata       (wdata[32*ELEMENTS*lane +: 32*ELEMENTS]),
                .big         (lane_big[lane]),
                .not_small   (lane_not_small[lane])
            );
        end
    endgenerate

    // covariance store
    cov_store #(
        .MACROS (8)
    ) u_store (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .bank0_enable (bank0_enable),
        .bank0_write  (bank0_write),
        .bank0_addr   (bank0_addr),
        .bank1_enable (bank1_enable),
        .bank1_write  (bank1_write),
        .bank1_addr   (bank1_addr),
        .wdata        (wdata),
        .rdata_bank0  (rdata_bank0),
        .rdata_bank1  (rdata_bank1)
    );

    // lane sum and row accumulators
    wire [SUM_WIDTH-1:0] i_sum;
    wire [SUM_WIDTH-1:0] i_carry;
    wire [SUM_WIDTH-1:0] q_sum;
    wire [SUM_WIDTH-1:0] q_carry;
    wire                 chunk_diag;
    wire                 first_chunk;
    reg                  row_diag;

    lane_sum #(
        .LANES     (LANES),
        .WIDTH     (34),
        .SUM_WIDTH (SUM_WIDTH)
    ) u_lane_sum (
        .clk      (control_clk),
        .p_sum    (p_sum),
        .p_carry  (p_carry),
        .n_sum    (n_sum),
        .n_carry  (n_carry),
        .diag     (lane_diag),
        .i_sum    (i_sum),
        .i_carry  (i_carry),
        .q_sum    (q_sum),
        .q_carry  (q_carry),
        .diag_any (chunk_diag)
    );

    assign first_chunk = (column7 == 0);

    row_acc #(
        .WIDTH (SUM_WIDTH),
        .START (START)
    ) u_acc_i (
        .clk   (control_clk),
        .first (first_chunk),
        .sum   (i_sum),
        .carry (i_carry),
        .total (row_i)
    );

    row_acc #(
        .WIDTH (SUM_WIDTH),
        .START (START)
    ) u_acc_q (
        .clk   (control_clk),
        .first (first_chunk),
        .sum   (q_sum),
        .carry (q_carry),
        .total (row_q)
    );

    always @(posedge control_clk) begin
        row_diag <= (row_diag & ~first_chunk) | chunk_diag;
    end

    assign row_valid   = stage_valid[8] & ~stage_update[8] & (column8 == LAST_COLUMN);
    assign row_index   = row8;
    assign row_diag_nz = row_diag;

    // exponent flags of an update pass
    reg flag_big;
    reg flag_not_small;

    always @(posedge control_clk) begin
        if (accept) begin
            flag_big       <= 1'b0;
            flag_not_small <= 1'b0;
        end else if (stage_valid[9] & stage_update[9]) begin
            flag_big       <= flag_big | (|lane_big);
            flag_not_small <= flag_not_small | (|lane_not_small);
        end
    end

    assign upd_done  = stage_valid[10] & stage_update[10] & (row10 == 4'd15) & (column10 == LAST_COLUMN);
    assign upd_big   = flag_big;
    assign upd_small = ~flag_not_small;

endmodule
