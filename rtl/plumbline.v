// LANES is 4 unless the configuration defines PLUMBLINE_LANES (the 8-lane
// derivative's design file sets it to 8).
module plumbline #(
`ifdef PLUMBLINE_LANES
    parameter LANES = `PLUMBLINE_LANES
`else
    parameter LANES = 4
`endif
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         apb_clk,
    input  wire         apb_rst_n,
    input  wire         chan_tvalid,
    output wire         chan_tready,
    input  wire [127:0] chan_tdata,
    input  wire [4:0]   chan_tdest,
    input  wire         chan_tlast,
    input  wire         sched_valid,
    output wire         sched_ready,
    input  wire [63:0]  sched_data,
    output wire         wgt_tvalid,
    input  wire         wgt_tready,
    output wire [127:0] wgt_tdata,
    output wire [4:0]   wgt_tdest,
    output wire         wgt_tlast,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    wire rst;
    wire rst_port;
    wire valid_clear_n;
    wire apb_rst;
    wire apb_rst_port;

    // register file and bridge
    wire        reg_access;
    wire        reg_write;
    wire [11:0] reg_addr;
    wire [31:0] reg_wdata;
    wire [3:0]  reg_strb;
    wire [31:0] reg_rdata;
    wire        reg_error;
    wire [3:0]  cfg_k;
    wire [3:0]  cfg_npm;
    wire [3:0]  cfg_ns;

    // command control
    wire        hold;
    wire        cmd_start;
    wire        cmd_reject;
    wire [31:0] cmd_mask;
    wire [15:0] cmd_power;
    wire [15:0] cmd_noise;
    wire [3:0]  cmd_npm;
    wire [3:0]  cmd_ns;
    wire        command_busy;

    // ingest
    wire         last_beat_now;
    wire         ingest_pending;
    wire         ingest_active;
    wire         ingest_op_load;
    wire [511:0] ingest_op_vec;
    wire         ingest_pass_valid;
    wire [4:0]   ingest_pass_group;
    wire         upd_empty;
    wire [3:0]   upd_k;
    wire [4:0]   upd_exp_old;
    wire [5:0]   upd_shift;
    wire [31:0]  grp_empty;
    wire [159:0] grp_exp;
    wire         report_applied;
    wire         report_error;

    // mac array
    wire         op_load;
    wire [511:0] op_vec;
    wire         pass_valid;
    wire         pass_ready;
    wire         pass_update;
    wire [4:0]   pass_group;
    wire         array_busy;
    wire         row_valid;
    wire [3:0]   row_index;
    wire [39:0]  row_i;
    wire [39:0]  row_q;
    wire         row_diag_nz;
    wire         upd_done;
    wire         upd_big;
    wire         upd_small;

    // sequencer
    wire         pm_busy;
    wire         pm_done;
    wire [4:0]   set_count;
    wire [15:0]  set_void;
    wire [79:0]  set_groups;
    wire [4:0]   set_exp_max;
    wire [31:0]  void_groups;
    wire [3:0]   norm_index;
    wire [35:0]  norm_value;
    wire         pm_op_load;
    wire [511:0] pm_op_vec;
    wire         pm_pass_valid;
    wire [4:0]   pm_pass_group;
    wire         vec_req;
    wire         vec_we;
    wire [7:0]   vec_addr;
    wire [63:0]  vec_wdata;
    wire [63:0]  vec_rdata;
    wire         gain_we;
    wire [7:0]   gain_addr;
    wire [31:0]  gain_data;

    // scalar and output units
    wire         scalar_busy;
    wire         bal_done;
    wire [255:0] powers;
    wire         fill_half;
    wire         accept_ok;
    wire         out_busy;
    wire         set_done;
    wire [31:0]  set_cycles;
    wire         scale_done;

    // shared arithmetic unit
    wire         gain_phase;
    wire         seq_request;
    wire [1:0]   seq_function;
    wire [57:0]  seq_a;
    wire [16:0]  seq_b;
    wire [5:0]   seq_shift;
    wire         seq_product_valid;
    wire         seq_newton_valid;
    wire         scalar_request;
    wire [1:0]   scalar_function;
    wire [57:0]  scalar_a;
    wire [16:0]  scalar_b;
    wire [5:0]   scalar_shift;
    wire [6:0]   scalar_tag;
    wire         scalar_product_valid;
    wire         scalar_newton_valid;
    wire         out_request;
    wire [1:0]   out_function;
    wire [57:0]  out_a;
    wire [16:0]  out_b;
    wire [6:0]   out_tag;
    wire         out_product_valid;
    wire         out_newton_valid;
    wire [57:0]  product;
    wire         product_over;
    wire [6:0]   product_tag;
    wire [16:0]  newton_mantissa;
    wire [5:0]   newton_exponent;

    // resets
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst),
        .rst_port  (rst_port)
    );

    // The weight valid clears as rst_n asserts, without a clock. Scan keeps
    // it on the synchronous reset alone.
    assign valid_clear_n = rst_n | test_mode;

    reset_sync u_apb_reset (
        .clk       (apb_clk),
        .rst_n     (apb_rst_n),
        .test_mode (test_mode),
        .rst       (apb_rst),
        .rst_port  (apb_rst_port)
    );

    apb_bridge u_apb_bridge (
        .apb_clk      (apb_clk),
        .apb_rst      (apb_rst),
        .apb_rst_port (apb_rst_port),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_pstrb    (apb_pstrb),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .clk          (clk),
        .rst          (rst),
        .reg_access   (reg_access),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_strb     (reg_strb),
        .reg_rdata    (reg_rdata),
        .reg_error    (reg_error)
    );

    regfile u_regfile (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .access           (reg_access),
        .write            (reg_write),
        .addr             (reg_addr),
        .wdata            (reg_wdata),
        .strb             (reg_strb),
        .rdata            (reg_rdata),
        .error            (reg_error),
        .report_applied   (report_applied),
        .report_error     (report_error),
        .command_accepted (cmd_start),
        .command_rejected (cmd_reject),
        .set_done         (set_done),
        .set_cycles       (set_cycles),
        .pm_done          (pm_done),
        .void_groups      (void_groups),
        .grp_empty        (grp_empty),
        .ingest_active    (ingest_active),
        .command_busy     (command_busy),
        .cfg_k            (cfg_k),
        .cfg_npm          (cfg_npm),
        .cfg_ns           (cfg_ns)
    );

    core_ctrl u_core_ctrl (
        .clk            (clk),
        .rst            (rst),
        .rst_port       (rst_port),
        .scan_en        (scan_en),
        .sched_valid    (sched_valid),
        .sched_ready    (sched_ready),
        .sched_data     (sched_data),
        .cfg_npm        (cfg_npm),
        .cfg_ns         (cfg_ns),
        .last_beat_now  (last_beat_now),
        .ingest_pending (ingest_pending),
        .accept_ok      (accept_ok),
        .pm_done        (pm_done),
        .set_done       (set_done),
        .cmd_start      (cmd_start),
        .cmd_reject     (cmd_reject),
        .cmd_mask       (cmd_mask),
        .cmd_power      (cmd_power),
        .cmd_noise      (cmd_noise),
        .cmd_npm        (cmd_npm),
        .cmd_ns         (cmd_ns),
        .hold           (hold),
        .command_busy   (command_busy)
    );

    ingest u_ingest (
        .clk            (clk),
        .rst            (rst),
        .rst_port       (rst_port),
        .scan_en        (scan_en),
        .chan_tvalid    (chan_tvalid),
        .chan_tready    (chan_tready),
        .chan_tdata     (chan_tdata),
        .chan_tdest     (chan_tdest),
        .chan_tlast     (chan_tlast),
        .cfg_k          (cfg_k),
        .hold           (hold),
        .last_beat_now  (last_beat_now),
        .pending        (ingest_pending),
        .active         (ingest_active),
        .op_load        (ingest_op_load),
        .op_vec         (ingest_op_vec),
        .pass_valid     (ingest_pass_valid),
        .pass_ready     (pass_ready & ~hold),
        .pass_group     (ingest_pass_group),
        .upd_empty      (upd_empty),
        .upd_k          (upd_k),
        .upd_exp_old    (upd_exp_old),
        .upd_shift      (upd_shift),
        .array_busy     (array_busy),
        .upd_done       (upd_done),
        .upd_big        (upd_big),
        .upd_small      (upd_small),
        .grp_empty      (grp_empty),
        .grp_exp        (grp_exp),
        .report_applied (report_applied),
        .report_error   (report_error)
    );

    // array master port: the sequencer while a command holds it, else ingest
    assign op_load     = hold ? pm_op_load : ingest_op_load;
    assign op_vec      = hold ? pm_op_vec : ingest_op_vec;
    assign pass_valid  = hold ? pm_pass_valid : ingest_pass_valid;
    assign pass_group  = hold ? pm_pass_group : ingest_pass_group;
    assign pass_update = ~hold;

    mac_array #(
        .LANES (LANES)
    ) u_mac_array (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .op_load     (op_load),
        .op_vec      (op_vec),
        .pass_valid  (pass_valid),
        .pass_ready  (pass_ready),
        .pass_update (pass_update),
        .pass_group  (pass_group),
        .upd_empty   (upd_empty),
        .upd_k       (upd_k),
        .upd_exp_old (upd_exp_old),
        .upd_shift   (upd_shift),
        .busy        (array_busy),
        .row_valid   (row_valid),
        .row_index   (row_index),
        .row_i       (row_i),
        .row_q       (row_q),
        .row_diag_nz (row_diag_nz),
        .upd_done    (upd_done),
        .upd_big     (upd_big),
        .upd_small   (upd_small)
    );

    pm_seq #(
        .LANES (LANES)
    ) u_pm_seq (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .cmd_start   (cmd_start),
        .cmd_mask    (cmd_mask),
        .cmd_npm     (cmd_npm),
        .cmd_half    (fill_half),
        .grp_empty   (grp_empty),
        .grp_exp     (grp_exp),
        .busy        (pm_busy),
        .pm_done     (pm_done),
        .set_count   (set_count),
        .set_void    (set_void),
        .set_groups  (set_groups),
        .set_exp_max (set_exp_max),
        .void_groups (void_groups),
        .norm_index  (norm_index),
        .norm_value  (norm_value),
        .op_load     (pm_op_load),
        .op_vec      (pm_op_vec),
        .pass_valid  (pm_pass_valid),
        .pass_ready  (pass_ready & hold),
        .pass_group  (pm_pass_group),
        .array_busy  (array_busy),
        .row_valid   (row_valid),
        .row_index   (row_index),
        .row_i       (row_i),
        .row_q       (row_q),
        .row_diag_nz (row_diag_nz),
        .vec_req     (vec_req),
        .vec_we      (vec_we),
        .vec_addr    (vec_addr),
        .vec_wdata   (vec_wdata),
        .vec_rdata   (vec_rdata),
        .gain_we     (gain_we),
        .gain_addr   (gain_addr),
        .gain_data   (gain_data),
        .gain_active         (gain_phase),
        .arith_request       (seq_request),
        .arith_function      (seq_function),
        .arith_a             (seq_a),
        .arith_b             (seq_b),
        .arith_shift         (seq_shift),
        .arith_product_valid (seq_product_valid),
        .arith_newton_valid  (seq_newton_valid),
        .arith_product       (product),
        .arith_over          (product_over),
        .arith_mantissa      (newton_mantissa),
        .arith_exponent      (newton_exponent)
    );

    scalar_unit u_scalar_unit (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .cmd_start   (cmd_start),
        .cmd_power   (cmd_power),
        .cmd_noise   (cmd_noise),
        .cmd_ns      (cmd_ns),
        .pm_done     (pm_done),
        .set_count   (set_count),
        .set_void    (set_void),
        .set_exp_max (set_exp_max),
        .gain_we     (gain_we),
        .gain_addr   (gain_addr),
        .gain_data   (gain_data),
        .busy        (scalar_busy),
        .bal_done    (bal_done),
        .powers      (powers),
        .arith_request       (scalar_request),
        .arith_function      (scalar_function),
        .arith_a             (scalar_a),
        .arith_b             (scalar_b),
        .arith_shift         (scalar_shift),
        .arith_tag           (scalar_tag),
        .arith_product_valid (scalar_product_valid),
        .arith_newton_valid  (scalar_newton_valid),
        .arith_product       (product),
        .arith_over          (product_over),
        .arith_product_tag   (product_tag),
        .arith_mantissa      (newton_mantissa),
        .arith_exponent      (newton_exponent)
    );

    out_unit u_out_unit (
        .clk           (clk),
        .rst           (rst),
        .rst_port      (rst_port),
        .valid_clear_n (valid_clear_n),
        .scan_en    (scan_en),
        .cmd_start  (cmd_start),
        .fill_half  (fill_half),
        .accept_ok  (accept_ok),
        .bal_done   (bal_done),
        .powers     (powers),
        .set_count  (set_count),
        .set_void   (set_void),
        .set_groups (set_groups),
        .norm_index (norm_index),
        .norm_value (norm_value),
        .vec_req    (vec_req),
        .vec_we     (vec_we),
        .vec_addr   (vec_addr),
        .vec_wdata  (vec_wdata),
        .vec_rdata  (vec_rdata),
        .wgt_tvalid (wgt_tvalid),
        .wgt_tready (wgt_tready),
        .wgt_tdata  (wgt_tdata),
        .wgt_tdest  (wgt_tdest),
        .wgt_tlast  (wgt_tlast),
        .busy       (out_busy),
        .set_done   (set_done),
        .set_cycles (set_cycles),
        .scale_done          (scale_done),
        .arith_request       (out_request),
        .arith_function      (out_function),
        .arith_a             (out_a),
        .arith_b             (out_b),
        .arith_tag           (out_tag),
        .arith_product_valid (out_product_valid),
        .arith_newton_valid  (out_newton_valid),
        .arith_product       (product),
        .arith_product_tag   (product_tag),
        .arith_mantissa      (newton_mantissa),
        .arith_exponent      (newton_exponent)
    );

    // the three units take turns on it, each in its own phase
    arith_unit u_arith_unit (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .cmd_start            (cmd_start),
        .gain_phase           (gain_phase),
        .pm_done              (pm_done),
        .bal_done             (bal_done),
        .scale_finish         (scale_done),
        .seq_request          (seq_request),
        .seq_function         (seq_function),
        .seq_a                (seq_a),
        .seq_b                (seq_b),
        .seq_shift            (seq_shift),
        .seq_tag              (7'd0),
        .seq_product_valid    (seq_product_valid),
        .seq_newton_valid     (seq_newton_valid),
        .scalar_request       (scalar_request),
        .scalar_function      (scalar_function),
        .scalar_a             (scalar_a),
        .scalar_b             (scalar_b),
        .scalar_shift         (scalar_shift),
        .scalar_tag           (scalar_tag),
        .scalar_product_valid (scalar_product_valid),
        .scalar_newton_valid  (scalar_newton_valid),
        .out_request          (out_request),
        .out_function         (out_function),
        .out_a                (out_a),
        .out_b                (out_b),
        .out_shift            (6'd0),
        .out_tag              (out_tag),
        .out_product_valid    (out_product_valid),
        .out_newton_valid     (out_newton_valid),
        .product              (product),
        .product_over         (product_over),
        .product_tag          (product_tag),
        .newton_mantissa      (newton_mantissa),
        .newton_exponent      (newton_exponent)
    );

    // chains are stitched in the layout flow
    assign scan_out = 16'd0;

endmodule
