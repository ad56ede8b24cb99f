// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan needs the pad to reach every flop's reset directly. The choice is a kit mux, because
    // synthesis built it from gates with the redundant term rst_n_in & stage2, which gives the pad
    // a path around the two flops outside test mode, and the reset crossing check rejects that.
    sg13g2_mux2_1 u_mux (
        .A0 (stage2),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
