// Cycles of each phase of every weight set, bound into the top of the RTL.
// A set starts with the accepted command and runs through the power method
// (until gain_phase rises), the coupling gains (until pm_done), power
// balancing (until bal_done), output scaling (until scale_done) and the
// rest of its stream (until the beat with tlast). A command that a reset
// ends before its last beat prints no line.
module phase_probe (
    input wire clk,
    input wire rst_n,
    input wire cmd_start,
    input wire gain_phase,
    input wire pm_done,
    input wire bal_done,
    input wire scale_done,
    input wire wgt_tvalid,
    input wire wgt_tready,
    input wire wgt_tlast
);
    typedef struct {
        longint start, gains, pm, bal, scale;
    } set_times_t;

    longint     cycle = 0;
    set_times_t now;
    set_times_t streaming[$];  // sets scaled, waiting for their last beat
    int         stage = 0;     // 0 idle, 1 power method, 2 gains, 3 balancing, 4 scaling
    int         sets = 0;
    bit         gain_q = 1'b0;
    set_times_t done;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        gain_q <= gain_phase === 1'b1;
        if (rst_n !== 1'b1) begin
            if (stage != 0 || streaming.size() != 0) begin
                $display("PHASES reset ended a set in stage %0d, %0d streaming, at cycle %0d",
                         stage, streaming.size(), cycle);
            end
            stage = 0;
            streaming.delete();
        end else begin
            // the stream of one set may still run while the next command starts
            if (wgt_tvalid === 1'b1 && wgt_tready === 1'b1 && wgt_tlast === 1'b1) begin
                if (streaming.size() == 0) begin
                    $display("PHASES ERROR last beat at cycle %0d with no set scaled", cycle);
                end else begin
                    done = streaming.pop_front();
                    sets = sets + 1;
                    $display("PHASES set %0d: power_method %0d gains %0d balancing %0d scaling %0d stream %0d total %0d",
                             sets, done.gains - done.start, done.pm - done.gains, done.bal - done.pm,
                             done.scale - done.bal, cycle - done.scale, cycle - done.start);
                end
            end
            if (cmd_start === 1'b1) begin
                if (stage != 0) $display("PHASES ERROR command at cycle %0d while a set is in stage %0d", cycle, stage);
                now.start = cycle;
                stage = 1;
            end else if (stage == 1 && gain_phase === 1'b1 && !gain_q) begin
                now.gains = cycle;
                stage = 2;
            end else if (stage == 2 && pm_done === 1'b1) begin
                now.pm = cycle;
                stage = 3;
            end else if (stage == 3 && bal_done === 1'b1) begin
                now.bal = cycle;
                stage = 4;
            end else if (stage == 4 && scale_done === 1'b1) begin
                now.scale = cycle;
                streaming.push_back(now);
                stage = 0;
            end
        end
    end
endmodule

bind plumbline phase_probe u_phase_probe (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_start  (cmd_start),
    .gain_phase (gain_phase),
    .pm_done    (pm_done),
    .bal_done   (bal_done),
    .scale_done (scale_done),
    .wgt_tvalid (wgt_tvalid),
    .wgt_tready (wgt_tready),
    .wgt_tlast  (wgt_tlast)
);
