// Single-port SRAM, 256x32
module sram_1p256x32 (
    input         clk,
    input         en,
    input         we,
    input  [7:0]  addr,
    input  [31:0] wdata,
    output [31:0] rdata,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [7:0]  bist_addr,
    input  [31:0] bist_din
);

    wire [31:0] macro_dout;
    reg  [31:0] dout_q;

    // Read is held low on writes so that the output keeps the last read word.
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({32{1'b1}})
    );

    always @(posedge clk) begin
        dout_q <= macro_dout;
    end

    assign rdata = dout_q;

endmodule
