module lane_sum #(
    parameter LANES     = 4,
    parameter WIDTH     = 34,
    parameter SUM_WIDTH = 37
) (
    input  wire                   clk,
    input  wire [LANES*WIDTH-1:0] p_sum,
    input  wire [LANES*WIDTH-1:0] p_carry,
    input  wire [LANES*WIDTH-1:0] n_sum,
    input  wire [LANES*WIDTH-1:0] n_carry,
    input  wire [LANES-1:0]       diag,
    output reg  [SUM_WIDTH-1:0]   i_sum,
    output reg  [SUM_WIDTH-1:0]   i_carry,
    output reg  [SUM_WIDTH-1:0]   q_sum,
    output reg  [SUM_WIDTH-1:0]   q_carry,
    output reg                    diag_any
);

    // A dot product takes Re from the lanes' difference pair and Im from their sum pair.
    // The rows are unsigned and never carry out of SUM_WIDTH.
    wire [2*LANES*SUM_WIDTH-1:0] i_rows;
    wire [2*LANES*SUM_WIDTH-1:0] q_rows;
    wire [4*SUM_WIDTH-1:0]       i_partial;
    wire [4*SUM_WIDTH-1:0]       q_partial;
    wire [2*SUM_WIDTH-1:0]       i_pair;
    wire [2*SUM_WIDTH-1:0]       q_pair;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign i_rows[(2*lane+0)*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-WIDTH){1'b0}}, n_sum[lane*WIDTH +: WIDTH]};
            assign i_rows[(2*lane+1)*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-WIDTH){1'b0}}, n_carry[lane*WIDTH +: WIDTH]};
            assign q_rows[(2*lane+0)*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-WIDTH){1'b0}}, p_sum[lane*WIDTH +: WIDTH]};
            assign q_rows[(2*lane+1)*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-WIDTH){1'b0}}, p_carry[lane*WIDTH +: WIDTH]};
        end
    endgenerate

    // transport and first levels
    csa_tree #(
        .ROWS     (2*LANES),
        .WIDTH    (SUM_WIDTH),
        .OUT_ROWS (4)
    ) u_i_first (
        .rows    (i_rows),
        .reduced (i_partial)
    );

    csa_tree #(
        .ROWS     (2*LANES),
        .WIDTH    (SUM_WIDTH),
        .OUT_ROWS (4)
    ) u_q_first (
        .rows    (q_rows),
        .reduced (q_partial)
    );

    reg [4*SUM_WIDTH-1:0] i_held;
    reg [4*SUM_WIDTH-1:0] q_held;
    reg                   diag_held;

    always @(posedge clk) begin
        i_held    <= i_partial;
        q_held    <= q_partial;
        diag_held <= |diag;
    end

    // last level
    csa_tree #(
        .ROWS     (4),
        .WIDTH    (SUM_WIDTH),
        .OUT_ROWS (2)
    ) u_i_last (
        .rows    (i_held),
        .reduced (i_pair)
    );

    csa_tree #(
        .ROWS     (4),
        .WIDTH    (SUM_WIDTH),
        .OUT_ROWS (2)
    ) u_q_last (
        .rows    (q_held),
        .reduced (q_pair)
    );

    always @(posedge clk) begin
        i_sum    <= i_pair[0 +: SUM_WIDTH];
        i_carry  <= i_pair[SUM_WIDTH +: SUM_WIDTH];
        q_sum    <= q_pair[0 +: SUM_WIDTH];
        q_carry  <= q_pair[SUM_WIDTH +: SUM_WIDTH];
        diag_any <= diag_held;
    end

endmodule
