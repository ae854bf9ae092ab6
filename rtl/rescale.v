module rescale (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         row_valid,
    input  wire [3:0]   row_index,
    input  wire [39:0]  row_i,
    input  wire [39:0]  row_q,
    input  wire         load_valid,
    input  wire [2:0]   load_word,
    input  wire [63:0]  load_data,
    output wire [511:0] vector,
    output wire         done,
    output wire         zero
);

    // scale search, one row at a time
    reg  [38:0] word;
    wire [39:0] magnitude_i = row_i ^ {40{row_i[39]}};
    wire [39:0] magnitude_q = row_q ^ {40{row_q[39]}};
    wire [38:0] word_next = word | magnitude_i[38:0] | magnitude_q[38:0];

    reg [5:0] lead_next;
    integer   k;

    always @(*) begin
        lead_next = 6'd0;
        for (k = 0; k < 39; k = k + 1) begin
            if (word_next[k]) begin
                lead_next = k[5:0];
            end
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            word <= 39'd0;
        end else if (row_valid) begin
            word <= word_next;
        end
    end

    assign zero = (word == 39'd0);

    reg        valid_2;
    reg [3:0]  index_2;
    reg [39:0] i_2;
    reg [39:0] q_2;
    reg [5:0]  lead_2;

    always @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= row_valid;
        end
    end

    always @(posedge clk) begin
        index_2 <= row_index;
        i_2 <= row_i;
        q_2 <= row_q;
        lead_2 <= lead_next;
    end

    // row at the lead seen so far: y x 2^(14 - lead)
    wire signed [53:0] wide_i = {i_2, 14'd0};
    wire signed [53:0] wide_q = {q_2, 14'd0};
    wire signed [53:0] aligned_i = wide_i >>> lead_2;
    wire signed [53:0] aligned_q = wide_q >>> lead_2;
    wire [31:0] aligned = {aligned_q[15:0], aligned_i[15:0]};

    // row 15 brings the final lead. earlier rows are shifted on by the growth
    // of the lead since they were stored, in the cycle that row 15 is written.
    // floor shifts compose, so each element ends as y >> s exactly
    wire finish = valid_2 & (index_2 == 4'd15);

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : element
            reg  [31:0] value;
            reg  [5:0]  lead;
            wire [5:0]  gap = lead_2 - lead;
            wire [3:0]  amount = (gap > 6'd15) ? 4'd15 : gap[3:0];
            wire signed [15:0] old_i = value[15:0];
            wire signed [15:0] old_q = value[31:16];
            wire signed [15:0] final_i = old_i >>> amount;
            wire signed [15:0] final_q = old_q >>> amount;

            always @(posedge clk) begin
                if (valid_2 && index_2 == e) begin
                    value <= aligned;
                    lead <= lead_2;
                end else if (finish) begin
                    value <= {final_q, final_i};
                end else if (load_valid && load_word == e / 2) begin
                    value <= load_data[32 * (e % 2) +: 32];
                end
            end

            assign vector[32 * e +: 32] = value;
        end
    endgenerate

    assign done = finish;

endmodule
