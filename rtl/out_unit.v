module out_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_port,
    input  wire         scan_en,
    input  wire         cmd_start,
    output wire         fill_half,
    output wire         accept_ok,
    input  wire         bal_done,
    input  wire [255:0] powers,
    input  wire [4:0]   set_count,
    input  wire [15:0]  set_void,
    input  wire [79:0]  set_groups,
    output wire [3:0]   norm_index,
    input  wire [35:0]  norm_value,
    input  wire         vec_req,
    input  wire         vec_we,
    input  wire [7:0]   vec_addr,
    input  wire [63:0]  vec_wdata,
    output wire [63:0]  vec_rdata,
    output wire         wgt_tvalid,
    input  wire         wgt_tready,
    output wire [127:0] wgt_tdata,
    output wire [4:0]   wgt_tdest,
    output wire         wgt_tlast,
    output wire         busy,
    output wire         set_done,
    output wire [31:0]  set_cycles
);

    integer i;

    // set bookkeeping
    reg       fill;
    reg       scale_half;
    reg       scaling_due;
    reg [1:0] pending;
    reg [1:0] ready;
    reg       scaling;
    wire      scale_finish;
    reg       took_beat;
    reg       took_last;
    reg       took_half;
    reg       out_valid;
    reg       out_last;
    reg       out_half;
    reg       done;

    wire transfer = out_valid & wgt_tready;

    // clock gates
    wire unit_clk;
    wire timer_clk;
    wire memory_clk;
    wire scale_read;
    wire scale_write;
    wire stream_read;
    wire unit_enable = rst | rst_port | cmd_start | bal_done | scaling | (|ready) | out_valid | took_beat | done;
    wire timer_enable = rst | cmd_start | (|pending);
    wire memory_enable = rst | vec_req | scale_read | scale_write | stream_read;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    clock_gate u_timer_gate (
        .clk         (clk),
        .enable      (timer_enable),
        .test_enable (scan_en),
        .gated_clk   (timer_clk)
    );

    clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (memory_enable),
        .test_enable (scan_en),
        .gated_clk   (memory_clk)
    );

    always @(posedge unit_clk) begin
        if (rst) begin
            fill <= 1'b0;
            scaling_due <= 1'b0;
            pending <= 2'b00;
            ready <= 2'b00;
        end else begin
            if (cmd_start) begin
                fill <= ~fill;
                scale_half <= fill;
                scaling_due <= 1'b1;
            end else if (scale_finish) begin
                scaling_due <= 1'b0;
            end
            // a half is never filled while it streams, so these never meet
            if (cmd_start) begin
                pending[fill] <= 1'b1;
            end
            if (scale_finish) begin
                ready[scale_half] <= 1'b1;
            end
            if (took_last) begin
                pending[took_half] <= 1'b0;
                ready[took_half] <= 1'b0;
            end
        end
    end

    assign fill_half = fill;
    assign accept_ok = ~scaling_due & ~pending[fill];

    // set cycles
    reg [31:0] now;
    reg [31:0] stamp [0:1];

    always @(posedge timer_clk) begin
        if (rst) begin
            now <= 32'd0;
        end else begin
            now <= now + 32'd1;
        end
        // stamped one ahead, because the end of a set is seen a cycle after its last beat
        if (cmd_start) begin
            stamp[fill] <= now + 32'd1;
        end
    end

    // per-half stream header
    reg [4:0]  count_half [0:1];
    reg [79:0] groups_half [0:1];

    always @(posedge unit_clk) begin
        if (bal_done) begin
            count_half[scale_half] <= set_count;
            groups_half[scale_half] <= set_groups;
        end
    end

    // scaling frames of 16 cycles: reads on even slots, writes 7 cycles later
    reg       prologue;
    reg [3:0] slot;
    reg [4:0] word_group;
    reg [4:0] coef_group;

    wire frame_end = slot == 4'd15;
    wire words_active = scaling & ~prologue & (word_group < set_count);
    wire coef_active = coef_group < set_count;

    // the last write leaves in slot 5 of the frame after the last group
    assign scale_finish = scaling & ~prologue & (word_group == set_count) & (slot == 4'd6);

    always @(posedge unit_clk) begin
        if (rst) begin
            scaling <= 1'b0;
        end else if (bal_done) begin
            scaling <= 1'b1;
        end else if (scale_finish) begin
            scaling <= 1'b0;
        end
    end

    always @(posedge unit_clk) begin
        if (rst || bal_done) begin
            prologue <= 1'b1;
            slot <= 4'd0;
            word_group <= 5'd0;
            coef_group <= 5'd0;
        end else if (scaling) begin
            slot <= slot + 4'd1;
            if (frame_end) begin
                prologue <= 1'b0;
                coef_group <= coef_group + 5'd1;
                if (!prologue) begin
                    word_group <= word_group + 5'd1;
                end
            end
        end
    end

    assign norm_index = coef_group[3:0];

    // coefficient of the next group: x = p n, (y, u) = rsqrt(x), c = p y. With
    // the rsqrt latency of 11, c is ready in slot 0 of the group's own frame.
    wire        rsqrt_out_valid;
    wire [16:0] rsqrt_out_y;
    wire [4:0]  rsqrt_out_u;

    reg [15:0] coef_power;
    reg [35:0] coef_operand;
    reg        coef_zero;
    reg        second_due;

    always @(posedge unit_clk) begin
        if (scaling && slot == 4'd0) begin
            coef_power <= powers[16*coef_group[3:0] +: 16];
            coef_zero <= set_void[coef_group[3:0]] | (powers[16*coef_group[3:0] +: 16] == 16'd0);
        end
        if (scaling && slot == 4'd0) begin
            coef_operand <= norm_value;
        end else if (rsqrt_out_valid) begin
            coef_operand <= {19'd0, rsqrt_out_y};
        end
        if (rst) begin
            second_due <= 1'b0;
        end else begin
            second_due <= rsqrt_out_valid;
        end
    end

    // shared multiplier, p x n then p x y, in three 12-bit parts
    wire k1_start = scaling && slot == 4'd1 && coef_active;

    reg        k1_valid;
    reg        k1_second;
    reg [27:0] k1_part0;
    reg [27:0] k1_part1;
    reg [27:0] k1_part2;

    always @(posedge unit_clk) begin
        if (rst) begin
            k1_valid <= 1'b0;
        end else begin
            k1_valid <= k1_start | second_due;
        end
        k1_second <= second_due;
        k1_part0 <= coef_power * coef_operand[11:0];
        k1_part1 <= coef_power * coef_operand[23:12];
        k1_part2 <= coef_power * coef_operand[35:24];
    end

    wire [51:0] k_sum = {24'd0, k1_part0} + {12'd0, k1_part1, 12'd0} + {k1_part2, 24'd0};

    reg        k2_valid;
    reg [51:0] coef_x;

    always @(posedge unit_clk) begin
        if (rst) begin
            k2_valid <= 1'b0;
        end else begin
            k2_valid <= k1_valid & ~k1_second;
        end
        coef_x <= k_sum;
    end

    rsqrt_unit u_rsqrt (
        .clk       (unit_clk),
        .in_valid  (k2_valid),
        .in_x      (coef_x),
        .out_valid (rsqrt_out_valid),
        .out_y     (rsqrt_out_y),
        .out_u     (rsqrt_out_u)
    );

    reg [31:0] c_pending;
    reg [4:0]  u_pending;
    reg        zero_pending;

    always @(posedge unit_clk) begin
        if (rsqrt_out_valid) begin
            u_pending <= rsqrt_out_u;
            zero_pending <= coef_zero;
        end
        if (k1_valid && k1_second) begin
            c_pending <= k_sum[31:0];
        end
    end

    // coefficients of the group whose words are in flight
    reg [4:0]  group_u;
    reg        group_zero;
    reg [31:0] coefficient;

    always @(posedge unit_clk) begin
        if (scaling && frame_end) begin
            group_u <= u_pending;
            group_zero <= zero_pending;
        end
        if (scaling && slot == 4'd1) begin
            coefficient <= c_pending;
        end
    end

    // word tags, read to write
    assign scale_read = words_active & ~slot[0] & ~group_zero;

    wire       word_start = words_active & ~slot[0];
    wire [7:0] word_address = {scale_half, word_group[3:0], slot[3:1]};

    reg [6:0] tag_valid;
    reg [6:0] tag_zero;
    reg [7:0] tag_address [0:6];
    reg [4:0] tag_u [0:3];

    always @(posedge unit_clk) begin
        if (rst) begin
            tag_valid <= 7'd0;
        end else begin
            tag_valid <= {tag_valid[5:0], word_start};
        end
        tag_zero <= {tag_zero[5:0], group_zero};
        tag_address[0] <= word_address;
        tag_u[0] <= group_u;
        for (i = 1; i < 7; i = i + 1) begin
            tag_address[i] <= tag_address[i-1];
        end
        for (i = 1; i < 4; i = i + 1) begin
            tag_u[i] <= tag_u[i-1];
        end
    end

    assign scale_write = tag_valid[6];

    // read data register, then one element a cycle
    wire [63:0] read_data;
    reg         scale_data_due;
    reg  [31:0] element;
    reg  [31:0] element_next;

    always @(posedge unit_clk) begin
        if (rst) begin
            scale_data_due <= 1'b0;
        end else begin
            scale_data_due <= scale_read;
        end
        if (scale_data_due) begin
            element <= read_data[31:0];
            element_next <= read_data[63:32];
        end else begin
            element <= element_next;
        end
    end

    // v x c in three parts per value
    reg signed [26:0] m_i0;
    reg signed [26:0] m_i1;
    reg signed [25:0] m_i2;
    reg signed [26:0] m_q0;
    reg signed [26:0] m_q1;
    reg signed [25:0] m_q2;

    always @(posedge unit_clk) begin
        m_i0 <= $signed(element[15:0]) * $signed({1'b0, coefficient[10:0]});
        m_i1 <= $signed(element[15:0]) * $signed({1'b0, coefficient[21:11]});
        m_i2 <= $signed(element[15:0]) * $signed({1'b0, coefficient[31:22]});
        m_q0 <= $signed(element[31:16]) * $signed({1'b0, coefficient[10:0]});
        m_q1 <= $signed(element[31:16]) * $signed({1'b0, coefficient[21:11]});
        m_q2 <= $signed(element[31:16]) * $signed({1'b0, coefficient[31:22]});
    end

    reg signed [48:0] product_i;
    reg signed [48:0] product_q;

    always @(posedge unit_clk) begin
        product_i <= {{22{m_i0[26]}}, m_i0} + {{11{m_i1[26]}}, m_i1, 11'd0} + {m_i2[25], m_i2, 22'd0};
        product_q <= {{22{m_q0[26]}}, m_q0} + {{11{m_q1[26]}}, m_q1, 11'd0} + {m_q2[25], m_q2, 22'd0};
    end

    // round half to even at u + 9, then saturate; element 0 is held for the write
    wire [4:0] round_u = tag_u[3];
    wire [15:0] word_i;
    wire [15:0] word_q;

    out_round u_round_i (
        .clk     (unit_clk),
        .product (product_i),
        .shift   ({1'b0, round_u} + 6'd9),
        .result  (word_i)
    );

    out_round u_round_q (
        .clk     (unit_clk),
        .product (product_q),
        .shift   ({1'b0, round_u} + 6'd9),
        .result  (word_q)
    );

    reg [31:0] held;

    always @(posedge unit_clk) begin
        held <= {word_q, word_i};
    end

    wire [63:0] scale_data = tag_zero[6] ? 64'd0 : {word_q, word_i, held};

    // stream fetch: two words a beat, at most two beats owned
    reg       fetch_half;
    reg [6:0] fetch_word;
    reg [1:0] beats_owned;

    wire [4:0] fetch_count = count_half[fetch_half];
    wire       fetch_active = ready[fetch_half];
    wire       fetch_final = fetch_word == {fetch_count[3:0] - 4'd1, 3'd7};
    wire       credit = (beats_owned < 2'd2) | took_beat;
    wire       port_free = ~vec_req & ~scale_read & ~scale_write;

    assign stream_read = fetch_active & port_free & (fetch_word[0] | credit);

    always @(posedge unit_clk) begin
        if (rst) begin
            fetch_half <= 1'b0;
            fetch_word <= 7'd0;
            beats_owned <= 2'd0;
        end else begin
            if (stream_read && fetch_final) begin
                fetch_half <= ~fetch_half;
                fetch_word <= 7'd0;
            end else if (stream_read) begin
                fetch_word <= fetch_word + 7'd1;
            end
            beats_owned <= beats_owned + {1'b0, stream_read & ~fetch_word[0]} - {1'b0, took_beat};
        end
    end

    // stream read data
    reg       stream_valid;
    reg       stream_high;
    reg       stream_last;
    reg       stream_half;
    reg [4:0] stream_dest;

    always @(posedge unit_clk) begin
        if (rst) begin
            stream_valid <= 1'b0;
        end else begin
            stream_valid <= stream_read;
        end
        stream_high <= fetch_word[0];
        stream_last <= fetch_final;
        stream_half <= fetch_half;
        stream_dest <= groups_half[fetch_half][5*fetch_word[6:3] +: 5];
    end

    reg [63:0] stage_low;
    reg [63:0] stage_high;
    reg        stage_full;
    reg        stage_last;
    reg        stage_half;
    reg [4:0]  stage_dest;

    wire move = stage_full & (~out_valid | wgt_tready);

    always @(posedge unit_clk) begin
        if (rst) begin
            stage_full <= 1'b0;
        end else if (stream_valid && stream_high) begin
            stage_full <= 1'b1;
        end else if (move) begin
            stage_full <= 1'b0;
        end
        if (stream_valid && !stream_high) begin
            stage_low <= read_data;
        end
        if (stream_valid && stream_high) begin
            stage_high <= read_data;
            stage_last <= stream_last;
            stage_half <= stream_half;
            stage_dest <= stream_dest;
        end
    end

    // weight port registers
    reg [127:0] out_data;
    reg [4:0]   out_dest;

    always @(posedge unit_clk) begin
        if (rst_port) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_dest <= 5'd0;
        end else if (move) begin
            out_valid <= 1'b1;
            out_last <= stage_last;
            out_dest <= stage_dest;
        end else if (transfer) begin
            out_valid <= 1'b0;
        end
        if (move) begin
            out_data <= {stage_high, stage_low};
            out_half <= stage_half;
        end
    end

    // wgt_tready reaches only the port registers; the rest sees the transfer a cycle later
    always @(posedge unit_clk) begin
        if (rst) begin
            took_beat <= 1'b0;
            took_last <= 1'b0;
        end else begin
            took_beat <= transfer;
            took_last <= transfer & out_last;
        end
        if (transfer) begin
            took_half <= out_half;
        end
    end

    assign wgt_tvalid = out_valid;
    assign wgt_tdata = out_data;
    assign wgt_tdest = out_dest;
    assign wgt_tlast = out_last;

    // set done and its cycle count
    reg [31:0] cycles;

    always @(posedge unit_clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= took_last;
        end
        if (took_last) begin
            cycles <= now - stamp[took_half];
        end
    end

    assign set_done = done;
    assign set_cycles = cycles;
    assign busy = scaling | (|ready);

    // output buffer, the sequencer first. Scaling takes every slot it needs and
    // the stream waits. The sequencer never asks while a set is scaled, because
    // no command is accepted before that.
    reg  [7:0]  port_address;
    reg         port_write;
    reg  [63:0] port_data;

    always @(*) begin
        port_write = 1'b0;
        port_data = scale_data;
        if (vec_req) begin
            port_address = vec_addr;
            port_write = vec_we;
            port_data = vec_wdata;
        end else if (scale_write) begin
            port_address = tag_address[6];
            port_write = 1'b1;
        end else if (scale_read) begin
            port_address = word_address;
        end else begin
            port_address = {fetch_half, fetch_word};
        end
    end

    sram_256x64 u_buffer (
        .clk    (memory_clk),
        .enable (vec_req | scale_read | scale_write | stream_read),
        .write  (port_write),
        .addr   (port_address),
        .wdata  (port_data),
        .rdata  (read_data)
    );

    assign vec_rdata = read_data;

endmodule
