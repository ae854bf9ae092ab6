module pm_seq #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         cmd_start,
    input  wire [31:0]  cmd_mask,
    input  wire [3:0]   cmd_npm,
    input  wire         cmd_half,
    input  wire [31:0]  grp_empty,
    input  wire [159:0] grp_exp,
    output wire         busy,
    output wire         pm_done,
    output wire [4:0]   set_count,
    output wire [15:0]  set_void,
    output wire [79:0]  set_groups,
    output wire [4:0]   set_exp_max,
    output wire [31:0]  void_groups,
    input  wire [3:0]   norm_index,
    output wire [35:0]  norm_value,
    output wire         op_load,
    output wire [511:0] op_vec,
    output wire         pass_valid,
    input  wire         pass_ready,
    output wire [4:0]   pass_group,
    input  wire         array_busy,
    input  wire         row_valid,
    input  wire [3:0]   row_index,
    input  wire [39:0]  row_i,
    input  wire [39:0]  row_q,
    input  wire         row_diag_nz,
    output wire         vec_req,
    output wire         vec_we,
    output wire [7:0]   vec_addr,
    output wire [63:0]  vec_wdata,
    input  wire [63:0]  vec_rdata,
    output wire         gain_we,
    output wire [7:0]   gain_addr,
    output wire [31:0]  gain_data,
    output wire         gain_active,
    output wire         arith_request,
    output wire [1:0]   arith_function,
    output wire [57:0]  arith_a,
    output wire [16:0]  arith_b,
    output wire [5:0]   arith_shift,
    input  wire         arith_product_valid,
    input  wire         arith_newton_valid,
    input  wire [57:0]  arith_product,
    input  wire         arith_over,
    input  wire [16:0]  arith_mantissa,
    input  wire [5:0]   arith_exponent
);

    localparam IDLE = 4'd0;
    localparam SCAN = 4'd1;
    localparam POSITION = 4'd2;
    localparam LOAD = 4'd3;
    localparam PASS = 4'd4;
    localparam STEP = 4'd5;
    localparam FINISH = 4'd6;
    localparam COLUMN = 4'd7;
    localparam READ = 4'd8;
    localparam GAIN_LOAD = 4'd9;
    localparam GAIN_PASS = 4'd10;
    localparam GAIN_WAIT = 4'd11;
    localparam DRAIN = 4'd12;

    localparam FUNCTION_PRODUCT = 2'd0;
    localparam FUNCTION_RECIP = 2'd1;

    localparam FROM_VECTOR = 2'd0;
    localparam FROM_START = 2'd1;
    localparam FROM_UNIT = 2'd2;

    reg [3:0] state;
    reg       pm_done_q;

    // sequencer clock
    wire seq_clk;
    wire running = (state != IDLE) | pm_done_q;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | cmd_start | running),
        .test_enable (scan_en),
        .gated_clk   (seq_clk)
    );

    // command and set
    reg [31:0] mask;
    reg [3:0]  npm;
    reg        half;
    reg [4:0]  scan_bit;
    reg [4:0]  count;
    reg [79:0] groups;
    reg [79:0] exps;
    reg [15:0] empties;
    reg [4:0]  exp_max;
    reg [15:0] pm_void;
    reg [15:0] gain_void;
    reg [31:0] void_mask;

    wire [4:0] scan_exp = grp_exp[5 * scan_bit +: 5];
    wire       scan_empty = grp_empty[scan_bit];

    // power method
    reg [4:0]  position;
    reg [4:0]  current_group;
    reg        first_step;
    reg [3:0]  steps;
    reg [15:0] diag;
    reg [1:0]  source;
    reg [3:0]  unit_index;
    reg        finish_zero;

    // gains
    reg        gain_phase;
    reg [4:0]  column;
    reg [4:0]  pass_position;
    reg [17:0] pass_tag;
    reg [17:0] tag_0;
    reg [17:0] tag_1;
    reg [1:0]  tag_count;
    reg [3:0]  engine_i;
    reg [3:0]  engine_j;
    reg [4:0]  engine_group;
    reg [16:0] recip_r;
    reg [5:0]  recip_l;
    reg        recip_valid_q;
    reg [35:0] recip_operand;
    reg        engine_busy;
    reg [3:0]  zero_i;
    reg [3:0]  zero_j;
    reg        zero_done;

    // port registers
    reg         op_load_q;
    reg         pass_valid_q;
    reg [4:0]   pass_group_q;
    reg         vec_req_q;
    reg         vec_we_q;
    reg [7:0]   vec_addr_q;
    reg [63:0]  vec_wdata_q;
    reg         gain_we_q;
    reg [7:0]   gain_addr_q;
    reg [31:0]  gain_data_q;

    // output writer and norm
    reg        out_busy;
    reg [5:0]  out_count;
    reg [3:0]  out_position;
    reg        out_zero;

    // vector read back
    reg        read_busy;
    reg [2:0]  read_word;
    reg        read_1;
    reg        read_2;
    reg        read_3;
    reg [2:0]  word_1;
    reg [2:0]  word_2;
    reg [2:0]  word_3;
    reg [63:0] read_data;

    // row input registers
    reg        row_valid_1;
    reg [3:0]  row_index_1;
    reg [39:0] row_i_1;
    reg [39:0] row_q_1;
    reg        row_diag_1;

    always @(posedge seq_clk) begin
        if (rst) begin
            row_valid_1 <= 1'b0;
        end else begin
            row_valid_1 <= row_valid;
        end
    end

    always @(posedge seq_clk) begin
        row_index_1 <= row_index;
        row_i_1 <= row_i;
        row_q_1 <= row_q;
        row_diag_1 <= row_diag_nz;
    end

    // rescale and vector register
    wire [511:0] vector;
    wire         rescale_done;
    wire         rescale_zero;

    rescale u_rescale (
        .clk        (seq_clk),
        .rst        (rst),
        .clear      (op_load_q),
        .row_valid  (row_valid_1 & ~gain_phase),
        .row_index  (row_index_1),
        .row_i      (row_i_1),
        .row_q      (row_q_1),
        .load_valid (read_3),
        .load_word  (word_3),
        .load_data  (read_data),
        .vector     (vector),
        .done       (rescale_done),
        .zero       (rescale_zero)
    );

    // operand source
    wire [511:0] start_value;
    wire [511:0] unit_value;

    start_vector u_start (
        .value (start_value)
    );

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : unit
            assign unit_value[32 * e +: 32] = (unit_index == e) ? 32'h00004000 : 32'd0;
        end
    endgenerate

    assign op_vec = (source == FROM_START) ? start_value : ((source == FROM_UNIT) ? unit_value : vector);

    // lowest nonzero diagonal
    reg [3:0] diag_first;
    integer   k;

    always @(*) begin
        diag_first = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (diag[k]) begin
                diag_first = k[3:0];
            end
        end
    end

    // quadratic form and norm feed
    // a row takes the multiplier for two cycles (I, then Q), so rows must come
    // at least two cycles apart, which holds for LANES up to 8
    reg        hold_valid;
    reg [3:0]  hold_index;
    reg [36:0] hold_b;

    wire take_row = row_valid_1 & gain_phase;
    wire take_hold = hold_valid;
    wire norm_feed = out_busy & ~out_count[5] & ~gain_phase;
    wire out_write = norm_feed & (out_count[1:0] == 2'd3);

    wire [4:0]  component_index = take_row ? {row_index_1, 1'b0} : (take_hold ? {hold_index, 1'b1} : out_count[4:0]);
    wire [15:0] component = vector[16 * component_index +: 16];
    wire [15:0] mac_a = (norm_feed & out_zero) ? 16'd0 : component;
    wire [36:0] mac_b = take_row ? row_i_1[36:0] : (take_hold ? hold_b : {{21{mac_a[15]}}, mac_a});
    wire        mac_valid = take_row | take_hold | norm_feed;
    wire        mac_first = take_row ? (row_index_1 == 4'd0) : (~take_hold & (out_count == 6'd0));
    wire        mac_last = take_hold ? (hold_index == 4'd15) : (~take_row & (out_count == 6'd31));

    always @(posedge seq_clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= take_row;
        end
    end

    always @(posedge seq_clk) begin
        hold_index <= row_index_1;
        hold_b <= row_q_1[36:0];
    end

    wire        q_valid;
    wire [57:0] q_value;

    qform u_qform (
        .clk       (seq_clk),
        .rst       (rst),
        .in_valid  (mac_valid),
        .in_first  (mac_first),
        .in_last   (mac_last),
        .in_a      (mac_a),
        .in_b      (mac_b),
        .out_valid (q_valid),
        .out_q     (q_value)
    );

    // norm file
    // the read port is the sequencer's own during the gains, when the output
    // unit has no set to scale, and follows norm_index otherwise
    wire [35:0] norm_read;
    wire        norm_write = q_valid & ~gain_phase;

    norm_file u_norm (
        .clk         (seq_clk),
        .write       (norm_write),
        .write_index (out_position),
        .write_value (q_value[35:0]),
        .read_index  (gain_phase ? column[3:0] : norm_index),
        .read_value  (norm_read)
    );

    assign norm_value = norm_read;

    // reciprocal of the column's norm, and the gain of each quadratic form,
    // on the shared arithmetic unit. a gain takes 4 cycles and quadratic
    // forms come 32 apart at least, so one gain at most is in flight
    always @(posedge seq_clk) begin
        if (state == COLUMN) begin
            recip_operand <= norm_read;
        end
        if (arith_newton_valid) begin
            recip_r <= arith_mantissa;
            recip_l <= arith_exponent;
        end
    end

    wire        engine_start = q_valid & gain_phase;
    wire [6:0]  engine_shift = {1'b0, recip_l} + 7'd4 + {2'd0, exp_max} - {2'd0, tag_0[4:0]};
    wire        engine_done = arith_product_valid;
    wire        gain_over = arith_over | (|arith_product[57:32]);
    wire [31:0] engine_gain = gain_over ? 32'hFFFFFFFF : arith_product[31:0];

    always @(posedge seq_clk) begin
        if (rst) begin
            engine_busy <= 1'b0;
        end else if (engine_start) begin
            engine_busy <= 1'b1;
        end else if (engine_done) begin
            engine_busy <= 1'b0;
        end
    end

    assign arith_request = engine_start | recip_valid_q;
    assign arith_function = recip_valid_q ? FUNCTION_RECIP : FUNCTION_PRODUCT;
    assign arith_a = recip_valid_q ? {22'd0, recip_operand} : {1'b0, q_value[57] ? 57'd0 : q_value[56:0]};
    assign arith_b = recip_r;
    assign arith_shift = engine_shift[5:0];

    always @(posedge seq_clk) begin
        if (engine_start) begin
            engine_i <= tag_0[17:14];
            engine_j <= tag_0[13:10];
            engine_group <= tag_0[9:5];
        end
    end

    wire own_gain_zero = engine_done & (engine_i == engine_j) & (engine_gain == 32'd0);

    // zero gains of void pairs
    wire zero_pair = pm_void[zero_i] | pm_void[zero_j];
    wire zero_step = gain_phase & ~zero_done & ~(zero_pair & engine_done);
    wire zero_write = zero_step & zero_pair;
    wire [3:0] last_position = count[3:0] - 4'd1;

    // pass tags
    wire pass_taken = pass_valid_q & pass_ready;
    wire tag_push = pass_taken & gain_phase;
    wire tag_pop = engine_start;

    always @(posedge seq_clk) begin
        if (rst) begin
            tag_count <= 2'd0;
        end else if (tag_push & ~tag_pop) begin
            tag_count <= tag_count + 2'd1;
        end else if (tag_pop & ~tag_push) begin
            tag_count <= tag_count - 2'd1;
        end
    end

    always @(posedge seq_clk) begin
        if (tag_pop) begin
            tag_0 <= (tag_count == 2'd2) ? tag_1 : pass_tag;
            tag_1 <= pass_tag;
        end else if (tag_push) begin
            if (tag_count == 2'd0) begin
                tag_0 <= pass_tag;
            end else begin
                tag_1 <= pass_tag;
            end
        end
    end

    // sequencer
    wire load_now = ~array_busy;
    wire [4:0] position_group = groups[5 * position[3:0] +: 5];
    wire [4:0] pass_position_group = groups[5 * pass_position[3:0] +: 5];
    wire [4:0] pass_position_exp = exps[5 * pass_position[3:0] +: 5];
    wire [3:0] steps_next = steps + 4'd1;

    always @(posedge seq_clk) begin
        if (rst) begin
            state <= IDLE;
            pm_done_q <= 1'b0;
            op_load_q <= 1'b0;
            pass_valid_q <= 1'b0;
            recip_valid_q <= 1'b0;
            gain_phase <= 1'b0;
            out_busy <= 1'b0;
            read_busy <= 1'b0;
            zero_done <= 1'b1;
            count <= 5'd0;
            groups <= 80'd0;
            exp_max <= 5'd0;
            pm_void <= 16'd0;
            gain_void <= 16'd0;
            void_mask <= 32'd0;
        end else begin
            pm_done_q <= 1'b0;
            op_load_q <= 1'b0;
            recip_valid_q <= 1'b0;

            // writer and norm of a finished position
            if (out_busy) begin
                if (~out_count[5]) begin
                    out_count <= out_count + 6'd1;
                end
                if (norm_write) begin
                    out_busy <= 1'b0;
                end
            end

            // vector read back
            if (read_busy) begin
                read_word <= read_word + 3'd1;
                if (read_word == 3'd7) begin
                    read_busy <= 1'b0;
                end
            end

            // zero gains
            if (zero_step) begin
                if (zero_j == last_position) begin
                    zero_j <= 4'd0;
                    zero_i <= zero_i + 4'd1;
                    if (zero_i == last_position) begin
                        zero_done <= 1'b1;
                    end
                end else begin
                    zero_j <= zero_j + 4'd1;
                end
            end

            // nonzero diagonal entries, first step only
            if (row_valid_1 && ~gain_phase && first_step && row_diag_1) begin
                diag[row_index_1] <= 1'b1;
            end

            if (own_gain_zero) begin
                gain_void[engine_i] <= 1'b1;
                void_mask[engine_group] <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (cmd_start) begin
                        mask <= cmd_mask;
                        npm <= cmd_npm;
                        half <= cmd_half;
                        scan_bit <= 5'd31;
                        count <= 5'd0;
                        exp_max <= 5'd0;
                        pm_void <= 16'd0;
                        gain_void <= 16'd0;
                        void_mask <= 32'd0;
                        state <= SCAN;
                    end
                end

                // highest group first, so position 0 ends up at the bottom
                SCAN: begin
                    if (mask[scan_bit]) begin
                        groups <= {groups[74:0], scan_bit};
                        exps <= {exps[74:0], scan_exp};
                        empties <= {empties[14:0], scan_empty};
                        count <= count + 5'd1;
                        if (~scan_empty && scan_exp > exp_max) begin
                            exp_max <= scan_exp;
                        end
                    end
                    scan_bit <= scan_bit - 5'd1;
                    if (scan_bit == 5'd0) begin
                        position <= 5'd0;
                        state <= POSITION;
                    end
                end

                POSITION: begin
                    if (position == count) begin
                        if (~out_busy) begin
                            gain_phase <= 1'b1;
                            source <= FROM_VECTOR;
                            column <= 5'd0;
                            zero_i <= 4'd0;
                            zero_j <= 4'd0;
                            zero_done <= (count == 5'd0);
                            state <= COLUMN;
                        end
                    end else begin
                        current_group <= position_group;
                        diag <= 16'd0;
                        first_step <= 1'b1;
                        steps <= 4'd0;
                        source <= FROM_START;
                        finish_zero <= empties[position[3:0]];
                        state <= empties[position[3:0]] ? FINISH : LOAD;
                    end
                end

                LOAD: begin
                    if (load_now) begin
                        op_load_q <= 1'b1;
                        state <= PASS;
                    end
                end

                PASS: begin
                    if (~pass_valid_q) begin
                        pass_valid_q <= 1'b1;
                        pass_group_q <= current_group;
                    end else if (pass_ready) begin
                        pass_valid_q <= 1'b0;
                        state <= STEP;
                    end
                end

                STEP: begin
                    if (rescale_done) begin
                        first_step <= 1'b0;
                        if (rescale_zero) begin
                            if (first_step && diag != 16'd0) begin
                                source <= FROM_UNIT;
                                unit_index <= diag_first;
                                op_load_q <= load_now;
                                state <= load_now ? PASS : LOAD;
                            end else begin
                                finish_zero <= 1'b1;
                                state <= FINISH;
                            end
                        end else if (steps_next >= npm) begin
                            state <= FINISH;
                        end else begin
                            steps <= steps_next;
                            source <= FROM_VECTOR;
                            op_load_q <= load_now;
                            state <= load_now ? PASS : LOAD;
                        end
                    end
                end

                // the writer reads element e in its cycles 2e and 2e+1, while the
                // next group's rows cannot overwrite it before cycle 2e+6, so the
                // next group starts at once
                FINISH: begin
                    if (~out_busy) begin
                        out_busy <= 1'b1;
                        out_count <= 6'd0;
                        out_position <= position[3:0];
                        out_zero <= finish_zero;
                        if (finish_zero) begin
                            pm_void[position[3:0]] <= 1'b1;
                            void_mask[current_group] <= 1'b1;
                        end
                        position <= position + 5'd1;
                        state <= POSITION;
                    end
                end

                COLUMN: begin
                    if (column == count) begin
                        state <= DRAIN;
                    end else if (pm_void[column[3:0]]) begin
                        column <= column + 5'd1;
                    end else begin
                        read_busy <= 1'b1;
                        read_word <= 3'd0;
                        recip_valid_q <= 1'b1;
                        pass_position <= 5'd0;
                        state <= READ;
                    end
                end

                READ: begin
                    if (read_3 && word_3 == 3'd7) begin
                        state <= GAIN_LOAD;
                    end
                end

                GAIN_LOAD: begin
                    if (load_now) begin
                        op_load_q <= 1'b1;
                        state <= GAIN_PASS;
                    end
                end

                GAIN_PASS: begin
                    if (pass_valid_q) begin
                        if (pass_ready) begin
                            pass_valid_q <= 1'b0;
                            pass_position <= pass_position + 5'd1;
                        end
                    end else if (pass_position == count) begin
                        state <= GAIN_WAIT;
                    end else if (pm_void[pass_position[3:0]]) begin
                        pass_position <= pass_position + 5'd1;
                    end else if (tag_count != 2'd2) begin
                        pass_valid_q <= 1'b1;
                        pass_group_q <= pass_position_group;
                        pass_tag <= {pass_position[3:0], column[3:0], pass_position_group, pass_position_exp};
                    end
                end

                // the read back overwrites the vector, so every row of the column goes first
                GAIN_WAIT: begin
                    if (tag_count == 2'd0) begin
                        column <= column + 5'd1;
                        state <= COLUMN;
                    end
                end

                DRAIN: begin
                    if (tag_count == 2'd0 && ~engine_busy && zero_done && ~gain_we_q) begin
                        gain_phase <= 1'b0;
                        pm_done_q <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read back pipeline
    always @(posedge seq_clk) begin
        if (rst) begin
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            read_3 <= 1'b0;
        end else begin
            read_1 <= read_busy;
            read_2 <= read_1;
            read_3 <= read_2;
        end
    end

    always @(posedge seq_clk) begin
        word_1 <= read_word;
        word_2 <= word_1;
        word_3 <= word_2;
        read_data <= vec_rdata;
    end

    // output buffer port
    always @(posedge seq_clk) begin
        if (rst) begin
            vec_req_q <= 1'b0;
            vec_we_q <= 1'b0;
        end else begin
            vec_req_q <= out_write | read_busy;
            vec_we_q <= out_write;
        end
    end

    always @(posedge seq_clk) begin
        if (out_write) begin
            vec_addr_q <= {half, out_position, out_count[4:2]};
        end else begin
            vec_addr_q <= {half, column[3:0], read_word};
        end
        if (norm_feed) begin
            vec_wdata_q <= {mac_a, vec_wdata_q[63:16]};
        end
    end

    // coupling memory port
    always @(posedge seq_clk) begin
        if (rst) begin
            gain_we_q <= 1'b0;
        end else begin
            gain_we_q <= engine_done | zero_write;
        end
    end

    always @(posedge seq_clk) begin
        if (engine_done) begin
            gain_addr_q <= {engine_i, engine_j};
            gain_data_q <= engine_gain;
        end else begin
            gain_addr_q <= {zero_i, zero_j};
            gain_data_q <= 32'd0;
        end
    end

    assign busy = (state != IDLE);
    assign pm_done = pm_done_q;
    assign set_count = count;
    assign set_void = pm_void | gain_void;
    assign set_groups = groups;
    assign set_exp_max = exp_max;
    assign void_groups = void_mask;
    assign op_load = op_load_q;
    assign pass_valid = pass_valid_q;
    assign pass_group = pass_group_q;
    assign vec_req = vec_req_q;
    assign vec_we = vec_we_q;
    assign vec_addr = vec_addr_q;
    assign vec_wdata = vec_wdata_q;
    assign gain_we = gain_we_q;
    assign gain_addr = gain_addr_q;
    assign gain_data = gain_data_q;
    assign gain_active = gain_phase;

endmodule
