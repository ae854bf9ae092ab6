module apb_bridge (
    input  wire        apb_clk,
    input  wire        apb_rst,
    input  wire        apb_rst_port,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    input  wire        clk,
    input  wire        rst,
    output reg         reg_access,
    output wire        reg_write,
    output wire [11:0] reg_addr,
    output wire [31:0] reg_wdata,
    output wire [3:0]  reg_strb,
    input  wire [31:0] reg_rdata,
    input  wire        reg_error
);

    // refuse an access only when the core is seen in reset in two access
    // cycles running, because the synchronized reset state lags the release
    // by up to two apb_clk edges and an access set up after the release must
    // still be served
    localparam [2:0] REFUSE_CYCLES = 3'd2;

    reg        request;
    reg        held_write;
    reg [11:0] held_addr;
    reg [31:0] held_wdata;
    reg [3:0]  held_strb;
    reg [2:0]  refuse_count;

    reg        acknowledge;
    reg        armed;
    reg [31:0] rdata_held;
    reg        error_held;

    wire acknowledge_seen;
    wire core_in_reset;
    wire request_seen;
    wire bridge_in_reset;

    // crossings
    sync_bit u_acknowledge_sync (
        .clk (apb_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    sync_bit u_core_reset_sync (
        .clk (apb_clk),
        .d   (rst),
        .q   (core_in_reset)
    );

    sync_bit u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    sync_bit u_bridge_reset_sync (
        .clk (clk),
        .d   (apb_rst),
        .q   (bridge_in_reset)
    );

    // apb side
    wire transfer = apb_psel & apb_penable & ~apb_pready;
    wire waiting  = transfer & ~request;
    wire start    = waiting & ~core_in_reset & ~acknowledge_seen;
    wire refuse   = waiting & core_in_reset & (refuse_count == REFUSE_CYCLES - 3'd1);
    wire abandon  = request & core_in_reset;
    wire finish   = request & ~core_in_reset & acknowledge_seen;

    always @(posedge apb_clk) begin
        if (apb_rst) begin
            request      <= 1'b0;
            refuse_count <= 3'd0;
        end else begin
            if (start) begin
                request <= 1'b1;
            end else if (finish | abandon) begin
                request <= 1'b0;
            end
            if (waiting & core_in_reset & ~refuse) begin
                refuse_count <= refuse_count + 3'd1;
            end else begin
                refuse_count <= 3'd0;
            end
        end
    end

    always @(posedge apb_clk) begin
        if (start) begin
            held_write <= apb_pwrite;
            held_addr  <= apb_paddr;
            held_wdata <= apb_pwdata;
            held_strb  <= apb_pstrb;
        end
    end

    always @(posedge apb_clk) begin
        if (apb_rst_port) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready  <= finish | abandon | refuse;
            apb_pslverr <= abandon | refuse | (finish & error_held);
            if (finish) begin
                apb_prdata <= rdata_held;
            end else if (abandon | refuse) begin
                apb_prdata <= 32'd0;
            end
        end
    end

    // core side
    always @(posedge clk) begin
        if (rst) begin
            armed       <= 1'b0;
            acknowledge <= 1'b0;
            reg_access  <= 1'b0;
        end else begin
            reg_access <= request_seen & armed & ~acknowledge & ~reg_access & ~bridge_in_reset;
            if (~request_seen) begin
                armed <= 1'b1;
            end
            if (reg_access) begin
                acknowledge <= 1'b1;
            end else if (~request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // no reset, so that a core reset never changes it under the apb side
    always @(posedge clk) begin
        if (reg_access) begin
            rdata_held <= reg_rdata;
            error_held <= reg_error;
        end
    end

    assign reg_write = held_write;
    assign reg_addr  = held_addr;
    assign reg_wdata = held_wdata;
    assign reg_strb  = held_strb;

endmodule
