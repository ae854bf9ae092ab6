module regfile (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        access,
    input  wire        write,
    input  wire [11:0] addr,
    input  wire [31:0] wdata,
    input  wire [3:0]  strb,
    output reg  [31:0] rdata,
    output reg         error,
    input  wire        report_applied,
    input  wire        report_error,
    input  wire        command_accepted,
    input  wire        command_rejected,
    input  wire        set_done,
    input  wire [31:0] set_cycles,
    input  wire        pm_done,
    input  wire [31:0] void_groups,
    input  wire [31:0] grp_empty,
    input  wire        ingest_active,
    input  wire        command_busy,
    output reg  [3:0]  cfg_k,
    output reg  [3:0]  cfg_npm,
    output reg  [3:0]  cfg_ns
);

    // cycles from the command handshake to cmd_start at the units
    localparam [31:0] START_OFFSET = 32'd3;

    localparam [31:0] ID_VALUE = 32'h504C4D42;

    localparam [9:0] ADDR_ID             = 10'h000;
    localparam [9:0] ADDR_CONFIG         = 10'h001;
    localparam [9:0] ADDR_STATUS         = 10'h002;
    localparam [9:0] ADDR_REPORTS        = 10'h003;
    localparam [9:0] ADDR_REPORT_ERRORS  = 10'h004;
    localparam [9:0] ADDR_COMMANDS       = 10'h005;
    localparam [9:0] ADDR_COMMAND_ERRORS = 10'h006;
    localparam [9:0] ADDR_SET_CYCLES     = 10'h007;
    localparam [9:0] ADDR_EMPTY          = 10'h008;
    localparam [9:0] ADDR_VOID           = 10'h009;

    reg [31:0] reports;
    reg [31:0] report_errors;
    reg [31:0] commands;
    reg [31:0] command_errors;
    reg [31:0] last_set_cycles;
    reg [31:0] void_latched;

    wire gated_clk;
    wire gate_enable = rst | access | report_applied | report_error | command_accepted |
                       command_rejected | set_done | pm_done;

    function [3:0] clamp_steps;
        input [3:0] value;
        begin
            if (value == 4'd0) begin
                clamp_steps = 4'd1;
            end else if (value > 4'd8) begin
                clamp_steps = 4'd8;
            end else begin
                clamp_steps = value;
            end
        end
    endfunction

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // decode
    wire       aligned  = (addr[1:0] == 2'b00);
    wire [9:0] word     = addr[11:2];
    wire       mapped   = aligned & (word <= ADDR_VOID);
    wire       writable = aligned & (word == ADDR_CONFIG);
    wire       config_write = access & write & writable;

    always @(*) begin
        error = ~mapped | (write & ~writable);
        rdata = 32'd0;
        if (aligned) begin
            case (word)
                ADDR_ID:             rdata = ID_VALUE;
                ADDR_CONFIG:         rdata = {12'd0, cfg_ns, 4'd0, cfg_npm, 4'd0, cfg_k};
                ADDR_STATUS:         rdata = {30'd0, command_busy, ingest_active};
                ADDR_REPORTS:        rdata = reports;
                ADDR_REPORT_ERRORS:  rdata = report_errors;
                ADDR_COMMANDS:       rdata = commands;
                ADDR_COMMAND_ERRORS: rdata = command_errors;
                ADDR_SET_CYCLES:     rdata = last_set_cycles;
                ADDR_EMPTY:          rdata = grp_empty;
                ADDR_VOID:           rdata = void_latched;
                default:             rdata = 32'd0;
            endcase
        end
    end

    // configuration
    always @(posedge gated_clk) begin
        if (rst) begin
            cfg_k   <= 4'd4;
            cfg_npm <= 4'd8;
            cfg_ns  <= 4'd8;
        end else if (config_write) begin
            if (strb[0]) begin
                cfg_k <= wdata[3:0];
            end
            if (strb[1]) begin
                cfg_npm <= clamp_steps(wdata[11:8]);
            end
            if (strb[2]) begin
                cfg_ns <= clamp_steps(wdata[19:16]);
            end
        end
    end

    // counters
    always @(posedge gated_clk) begin
        if (rst) begin
            reports        <= 32'd0;
            report_errors  <= 32'd0;
            commands       <= 32'd0;
            command_errors <= 32'd0;
        end else begin
            if (report_applied) begin
                reports <= reports + 32'd1;
            end
            if (report_error) begin
                report_errors <= report_errors + 32'd1;
            end
            if (command_accepted) begin
                commands <= commands + 32'd1;
            end
            if (command_rejected) begin
                command_errors <= command_errors + 32'd1;
            end
        end
    end

    // set results
    always @(posedge gated_clk) begin
        if (rst) begin
            last_set_cycles <= 32'd0;
            void_latched    <= 32'd0;
        end else begin
            if (set_done) begin
                last_set_cycles <= set_cycles + START_OFFSET;
            end
            if (pm_done) begin
                void_latched <= void_groups;
            end
        end
    end

endmodule
