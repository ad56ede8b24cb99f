// Single-port SRAM, 512x32
module sram_1p512x32 (
    input         clk,
    input         scan_en,
    input         en,
    input         we,
    input  [8:0]  addr,
    input  [31:0] wdata,
    output [31:0] rdata,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [8:0]  bist_addr,
    input  [31:0] bist_din
);

    wire [31:0] macro_dout;
    reg  [31:0] dout_q;

    // Read is held low on writes so that the output keeps the last read word.
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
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

    // Read capture
    // The kit's model changes DOUT only at an edge that reads, so dout_q is
    // clocked only in the cycle after a read, BIST reads included. The access
    // takes most of the period, so DOUT reaches D with no logic in front and
    // neither flop has a reset.
    reg  read_q;
    wire read_clk;

    always @(posedge clk) begin
        read_q <= bist_en ? (bist_men & bist_ren) : (en & ~we);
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

    assign rdata = dout_q;

endmodule
