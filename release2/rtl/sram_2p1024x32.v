// Covariance bank, 1024x32, read on port A and write on port B
module sram_2p1024x32 (
    input         clk,
    input         scan_en,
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

    // Read capture
    // The kit's model changes DOUT only at an edge that reads, so dout_q is
    // clocked only in the cycle after a read, BIST reads included. The access
    // takes most of the period, so DOUT reaches D with no logic in front and
    // neither flop has a reset.
    reg  read_q;
    wire read_clk;

    always @(posedge clk) begin
        read_q <= bist_en ? (bist_men & bist_ren) : rd_en;
    end

    clock_gate u_gate_read (
        .clk_in  (clk),
        .enable  (read_q),
        .test_en (scan_en),
        .clk_out (read_clk)
    );

    always @(posedge read_clk) begin
        dout_q <= macro_dout;
    end

    // Neither DOUT nor dout_q has a defined value before the first read, so
    // the check starts there.
`ifndef SYNTHESIS
    reg read_seen = 1'b0;

    always @(posedge clk) begin
        if (read_q)
            read_seen <= 1'b1;
        if (read_seen && !read_q)
            assert (macro_dout === dout_q) else $error("dout_q: input changed while its gate was closed");
    end
`endif

    assign rd_data = dout_q;

endmodule
