module out_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_port,
    input  wire         valid_clear_n,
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
    output wire [31:0]  set_cycles,
    output wire         scale_done,
    output wire         arith_request,
    output wire [1:0]   arith_function,
    output wire [57:0]  arith_a,
    output wire [16:0]  arith_b,
    output wire [6:0]   arith_tag,
    input  wire         arith_product_valid,
    input  wire         arith_newton_valid,
    input  wire [57:0]  arith_product,
    input  wire [6:0]   arith_product_tag,
    input  wire [16:0]  arith_mantissa,
    input  wire [5:0]   arith_exponent
);

    localparam FUNCTION_PRODUCT = 2'd0;
    localparam FUNCTION_RSQRT = 2'd2;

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

    // scaling frames of 32 cycles: reads every fourth slot, writes 9 cycles later
    reg       prologue;
    reg [4:0] slot;
    reg [4:0] word_group;
    reg [4:0] coef_group;

    wire frame_end = slot == 5'd31;
    wire words_active = scaling & ~prologue & (word_group < set_count);
    wire coef_active = coef_group < set_count;

    // the last write leaves in slot 5 of the frame after the last group
    assign scale_finish = scaling & ~prologue & (word_group == set_count) & (slot == 5'd6);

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
            slot <= 5'd0;
            word_group <= 5'd0;
            coef_group <= 5'd0;
        end else if (scaling) begin
            slot <= slot + 5'd1;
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

    // coefficient of the next group on the shared unit: x = p n in slot 1,
    // (y, u) = rsqrt(x) from slot 6, c = p y from slot 22, ready by slot 27
    reg        request_valid;
    reg [1:0]  request_function;
    reg [51:0] request_operand;
    reg        request_second;
    reg [15:0] coef_power;
    reg        coef_zero;

    wire first_due = scaling && slot == 5'd0 && coef_active;
    wire rsqrt_due = arith_product_valid & ~arith_product_tag[0];
    wire second_due = arith_newton_valid;

    always @(posedge unit_clk) begin
        if (scaling && slot == 5'd0) begin
            coef_power <= powers[16*coef_group[3:0] +: 16];
            coef_zero <= set_void[coef_group[3:0]] | (powers[16*coef_group[3:0] +: 16] == 16'd0);
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= first_due | rsqrt_due | second_due;
        end
        request_second <= second_due;
        if (first_due) begin
            request_function <= FUNCTION_PRODUCT;
            request_operand <= {16'd0, norm_value};
        end else if (rsqrt_due) begin
            request_function <= FUNCTION_RSQRT;
            request_operand <= arith_product[51:0];
        end else begin
            request_function <= FUNCTION_PRODUCT;
            request_operand <= {35'd0, arith_mantissa};
        end
    end

    assign arith_request = request_valid;
    assign arith_function = request_function;
    assign arith_a = {6'd0, request_operand};
    assign arith_b = {1'b0, coef_power};
    assign arith_tag = {6'd0, request_second};

    reg [31:0] c_pending;
    reg [4:0]  u_pending;
    reg        zero_pending;

    always @(posedge unit_clk) begin
        if (arith_newton_valid) begin
            u_pending <= arith_exponent[4:0];
            zero_pending <= coef_zero;
        end
        if (arith_product_valid && arith_product_tag[0]) begin
            c_pending <= arith_product[31:0];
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
        if (scaling && slot == 5'd1) begin
            coefficient <= c_pending;
        end
    end

    // word tags, read to write
    assign scale_read = words_active & (slot[1:0] == 2'd0) & ~group_zero;

    wire       word_start = words_active & (slot[1:0] == 2'd0);
    wire [7:0] word_address = {scale_half, word_group[3:0], slot[4:2]};

    reg [8:0] tag_valid;
    reg [8:0] tag_zero;
    reg [7:0] tag_address [0:8];
    reg [4:0] word_u;

    always @(posedge unit_clk) begin
        if (rst) begin
            tag_valid <= 9'd0;
        end else begin
            tag_valid <= {tag_valid[7:0], word_start};
        end
        tag_zero <= {tag_zero[7:0], group_zero};
        tag_address[0] <= word_address;
        for (i = 1; i < 9; i = i + 1) begin
            tag_address[i] <= tag_address[i-1];
        end
        if (word_start) begin
            word_u <= group_u;
        end
    end

    assign scale_write = tag_valid[8];

    // read data register, then one I or Q value a cycle
    wire [63:0] read_data;
    reg         scale_data_due;
    reg  [63:0] word;
    reg  [4:0]  value_u;

    always @(posedge unit_clk) begin
        if (rst) begin
            scale_data_due <= 1'b0;
        end else begin
            scale_data_due <= scale_read;
        end
        if (scale_data_due) begin
            word <= read_data;
            value_u <= word_u;
        end else begin
            word <= {16'd0, word[63:16]};
        end
    end

    // v x c in three parts
    reg signed [26:0] m_0;
    reg signed [26:0] m_1;
    reg signed [25:0] m_2;
    reg [4:0]         m_u;

    always @(posedge unit_clk) begin
        m_0 <= $signed(word[15:0]) * $signed({1'b0, coefficient[10:0]});
        m_1 <= $signed(word[15:0]) * $signed({1'b0, coefficient[21:11]});
        m_2 <= $signed(word[15:0]) * $signed({1'b0, coefficient[31:22]});
        m_u <= value_u;
    end

    reg signed [48:0] product;
    reg [4:0]         product_u;

    always @(posedge unit_clk) begin
        product <= {{22{m_0[26]}}, m_0} + {{11{m_1[26]}}, m_1, 11'd0} + {m_2[25], m_2, 22'd0};
        product_u <= m_u;
    end

    // round half to even at u + 9, then saturate; three values are held for the write
    wire [15:0] rounded;

    out_round u_round (
        .clk     (unit_clk),
        .product (product),
        .shift   ({1'b0, product_u} + 6'd9),
        .result  (rounded)
    );

    reg [47:0] held;

    always @(posedge unit_clk) begin
        held <= {rounded, held[47:16]};
    end

    wire [63:0] scale_data = tag_zero[8] ? 64'd0 : {rounded, held};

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

    // The clear's release is not timed. The port reset still holds the
    // register at the edges that can first see it.
    always @(posedge unit_clk or negedge valid_clear_n) begin
        if (!valid_clear_n) begin
            out_valid <= 1'b0;
        end else if (rst_port) begin
            out_valid <= 1'b0;
        end else if (move) begin
            out_valid <= 1'b1;
        end else if (transfer) begin
            out_valid <= 1'b0;
        end
    end

    always @(posedge unit_clk) begin
        if (rst_port) begin
            out_last <= 1'b0;
            out_dest <= 5'd0;
        end else if (move) begin
            out_last <= stage_last;
            out_dest <= stage_dest;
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
    assign scale_done = scale_finish;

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
            port_address = tag_address[8];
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
