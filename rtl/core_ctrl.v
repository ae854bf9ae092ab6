module core_ctrl (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_port,
    input  wire        scan_en,
    input  wire        sched_valid,
    output reg         sched_ready,
    input  wire [63:0] sched_data,
    input  wire [3:0]  cfg_npm,
    input  wire [3:0]  cfg_ns,
    input  wire        last_beat_now,
    input  wire        ingest_pending,
    input  wire        accept_ok,
    input  wire        pm_done,
    input  wire        set_done,
    output reg         cmd_start,
    output reg         cmd_reject,
    output wire [31:0] cmd_mask,
    output wire [15:0] cmd_power,
    output wire [15:0] cmd_noise,
    output wire [3:0]  cmd_npm,
    output wire [3:0]  cmd_ns,
    output reg         hold,
    output wire        command_busy
);

    reg [63:0] command;
    reg [3:0]  command_npm;
    reg [3:0]  command_ns;

    reg        checking;
    reg        checked;
    reg [15:0] byte_counts;
    reg        noise_nonzero;
    reg [1:0]  outstanding;

    wire command_clk;
    wire check_clk;

    function [3:0] popcount8;
        input [7:0] bits;
        integer i;
        begin
            popcount8 = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                popcount8 = popcount8 + {3'd0, bits[i]};
            end
        end
    endfunction

    wire handshake = sched_valid & sched_ready;

    // command register
    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (handshake | rst),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command     <= sched_data;
        command_npm <= cfg_npm;
        command_ns  <= cfg_ns;
    end

    // check, first stage
    integer b;

    clock_gate u_check_gate (
        .clk         (clk),
        .enable      (checking | rst),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    always @(posedge check_clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            byte_counts[4 * b +: 4] <= popcount8(command[8 * b +: 8]);
        end
        noise_nonzero <= |command[63:48];
    end

    // check, second stage
    wire [5:0] mask_count = {2'd0, byte_counts[3:0]} + {2'd0, byte_counts[7:4]} +
                            {2'd0, byte_counts[11:8]} + {2'd0, byte_counts[15:12]};
    wire       command_ok = (mask_count != 6'd0) & (mask_count <= 6'd16) & noise_nonzero;
    wire       reject_now = checked & ~command_ok;

    always @(posedge clk) begin
        if (rst) begin
            checking   <= 1'b0;
            checked    <= 1'b0;
            cmd_start  <= 1'b0;
            cmd_reject <= 1'b0;
        end else begin
            checking   <= handshake;
            checked    <= checking;
            cmd_start  <= checked & command_ok;
            cmd_reject <= reject_now;
        end
    end

    // first phase hold and ready
    wire hold_stays = hold & ~pm_done & ~reject_now;

    always @(posedge clk) begin
        if (rst) begin
            hold <= 1'b0;
        end else begin
            hold <= handshake | hold_stays;
        end
    end

    always @(posedge clk) begin
        if (rst_port) begin
            sched_ready <= 1'b0;
        end else begin
            sched_ready <= ~handshake & ~hold_stays & accept_ok & ~ingest_pending & ~last_beat_now;
        end
    end

    // sets in flight
    always @(posedge clk) begin
        if (rst) begin
            outstanding <= 2'd0;
        end else if (cmd_start & ~set_done) begin
            outstanding <= outstanding + 2'd1;
        end else if (set_done & ~cmd_start & (outstanding != 2'd0)) begin
            outstanding <= outstanding - 2'd1;
        end
    end

    assign command_busy = (outstanding != 2'd0);

    assign cmd_mask  = command[31:0];
    assign cmd_power = command[47:32];
    assign cmd_noise = command[63:48];
    assign cmd_npm   = command_npm;
    assign cmd_ns    = command_ns;

endmodule
