module cov_store #(
    parameter MACROS = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 bank0_enable,
    input  wire                 bank0_write,
    input  wire [7:0]           bank0_addr,
    input  wire                 bank1_enable,
    input  wire                 bank1_write,
    input  wire [7:0]           bank1_addr,
    input  wire [64*MACROS-1:0] wdata,
    output wire [64*MACROS-1:0] rdata_bank0,
    output wire [64*MACROS-1:0] rdata_bank1
);

    wire bank0_clk;
    wire bank1_clk;

    clock_gate u_bank0_gate (
        .clk         (clk),
        .enable      (bank0_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (bank0_clk)
    );

    clock_gate u_bank1_gate (
        .clk         (clk),
        .enable      (bank1_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (bank1_clk)
    );

    genvar macro;

    generate
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_macro
            sram_256x64 u_bank0 (
                .clk    (bank0_clk),
                .enable (bank0_enable),
                .write  (bank0_write),
                .addr   (bank0_addr),
                .wdata  (wdata[64*macro +: 64]),
                .rdata  (rdata_bank0[64*macro +: 64])
            );

            sram_256x64 u_bank1 (
                .clk    (bank1_clk),
                .enable (bank1_enable),
                .write  (bank1_write),
                .addr   (bank1_addr),
                .wdata  (wdata[64*macro +: 64]),
                .rdata  (rdata_bank1[64*macro +: 64])
            );
        end
    endgenerate

endmodule
