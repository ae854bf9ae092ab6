module mac_model #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         stall,
    input  wire         op_load,
    input  wire [511:0] op_vec,
    input  wire         pass_valid,
    output reg          pass_ready,
    input  wire [4:0]   pass_group,
    output reg          busy,
    output reg          row_valid,
    output reg  [3:0]   row_index,
    output reg  [39:0]  row_i,
    output reg  [39:0]  row_q,
    output reg          row_diag_nz
);

    // row r of a pass accepted at the end of cycle t is valid in cycle
    // t + FIRST + r x CYCLES, so row 15 comes 38 cycles after the pass at 8 lanes
    localparam CYCLES = 16 / LANES;
    localparam FIRST = 6 + CYCLES;
    localparam SLOTS = 4;

    reg [31:0]  cov [0:8191];
    reg [511:0] operand;
    reg [39:0]  result_i [0:SLOTS * 16 - 1];
    reg [39:0]  result_q [0:SLOTS * 16 - 1];
    reg         result_diag [0:SLOTS * 16 - 1];
    integer     slot_time [0:SLOTS - 1];
    integer     now;
    integer     last_accept;
    integer     next_slot;
    integer     errors;
    integer     passes;
    integer     s;
    integer     r;
    integer     c;
    integer     offset;
    integer     found;
    reg signed [63:0] acc_i;
    reg signed [63:0] acc_q;
    reg signed [15:0] m_i;
    reg signed [15:0] m_q;
    reg signed [15:0] v_i;
    reg signed [15:0] v_q;

    reg [1023:0] name;

    initial begin
        if ($value$plusargs("cov=%s", name)) begin
            $readmemh(name, cov);
        end
        now = 0;
        last_accept = -100000;
        next_slot = 0;
        errors = 0;
        passes = 0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            slot_time[s] = -100000;
        end
        pass_ready = 1'b1;
        busy = 1'b0;
        row_valid = 1'b0;
        row_index = 4'd0;
        row_i = 40'd0;
        row_q = 40'd0;
        row_diag_nz = 1'b0;
    end

    function [39:0] sat40;
        input signed [63:0] x;
        begin
            if (x > 64'sd549755813887) begin
                sat40 = 40'h7FFFFFFFFF;
            end else if (x < -64'sd549755813888) begin
                sat40 = 40'h8000000000;
            end else begin
                sat40 = x[39:0];
            end
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                slot_time[s] = -100000;
            end
            last_accept = -100000;
        end

        if (op_load && !rst) begin
            if (busy) begin
                $display("ERROR mac_model: op_load while busy at %0d", now);
                errors = errors + 1;
            end
            operand = op_vec;
        end

        if (pass_valid && pass_ready && !rst) begin
            for (r = 0; r < 16; r = r + 1) begin
                acc_i = 0;
                acc_q = 0;
                for (c = 0; c < 16; c = c + 1) begin
                    m_i = cov[pass_group * 256 + r * 16 + c][15:0];
                    m_q = cov[pass_group * 256 + r * 16 + c][31:16];
                    v_i = operand[32 * c +: 16];
                    v_q = operand[32 * c + 16 +: 16];
                    acc_i = acc_i + m_i * v_i - m_q * v_q;
                    acc_q = acc_q + m_i * v_q + m_q * v_i;
                end
                result_i[next_slot * 16 + r] = sat40(acc_i);
                result_q[next_slot * 16 + r] = sat40(acc_q);
                result_diag[next_slot * 16 + r] = (cov[pass_group * 256 + r * 17] != 32'd0);
            end
            slot_time[next_slot] = now;
            last_accept = now;
            next_slot = (next_slot + 1) % SLOTS;
            passes = passes + 1;
        end

        // outputs of the next cycle
        found = 0;
        busy <= 1'b0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            offset = now + 1 - slot_time[s] - FIRST;
            if (offset >= 0 && offset % CYCLES == 0 && offset / CYCLES < 16) begin
                found = 1;
                row_index <= offset / CYCLES;
                row_i <= result_i[s * 16 + offset / CYCLES];
                row_q <= result_q[s * 16 + offset / CYCLES];
                row_diag_nz <= result_diag[s * 16 + offset / CYCLES];
            end
            if (now + 1 <= slot_time[s] + FIRST + 15 * CYCLES) begin
                busy <= 1'b1;
            end
        end
        row_valid <= (found != 0);
        pass_ready <= (now + 1 - last_accept >= 16 * CYCLES) && !stall;
        now = now + 1;
    end

endmodule
