// Datapath reset: system reset, soft reset or a BIST run
module reset_ctrl (
    input  clk,
    input  rst_n,
    input  sys_rst_n,
    input  test_mode,
    input  soft_reset,
    input  bist_hold,
    output dp_rst_n
);

    reg hold_n;

    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            hold_n <= 1'b0;
        end else begin
            hold_n <= ~soft_reset & ~bist_hold;
        end
    end

    // In test mode the pad resets the datapath directly, so scan controls it. The choice is a kit
    // mux for the same reason as in reset_sync: from gates it gained the term rst_n & hold_n.
    sg13g2_mux2_1 u_mux (
        .A0 (hold_n),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (dp_rst_n)
    );

endmodule
