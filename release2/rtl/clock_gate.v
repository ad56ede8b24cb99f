// Latch-based clock gate with scan enable
module clock_gate (
    input  clk_in,
    input  enable,
    input  test_en,
    output clk_out
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk_in),
        .GATE (enable),
        .SCE  (test_en),
        .GCLK (clk_out)
    );

endmodule
