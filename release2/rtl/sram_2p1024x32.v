// Covariance bank, 1024x32, read on port A and write on port B
module sram_2p1024x32 (
    input         clk,
    input         rd_en,
    input  [9:0]  rd_addr,
    output [31:0] rd_data,
    input         wr_en,
    input  [9:0]  wr_addr,
    input  [31:0] wr_data,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [9:0]  bist_addr,
    input  [31:0] bist_din
);

    wire [31:0] macro_dout;
    reg  [31:0] dout_q;

    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_en),
        .A_WEN       (1'b0),
        .A_REN       (rd_en),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men & bist_ren),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (wr_en),
        .B_WEN       (wr_en),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_men & bist_wen),
        .B_BIST_WEN  (bist_wen),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_din),
        .B_BIST_BM   ({32{1'b1}})
    );

    // The access takes most of the period, so read data is captured with no
    // logic in front and without a reset.
    always @(posedge clk) begin
        dout_q <= macro_dout;
    end

    assign rd_data = dout_q;

endmodule
