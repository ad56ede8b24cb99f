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

    // In test mode the pad resets the datapath directly, so scan controls it.
    assign dp_rst_n = test_mode ? rst_n : hold_n;

endmodule
