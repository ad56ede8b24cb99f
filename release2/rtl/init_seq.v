// Initialization start and completion after each datapath reset
module init_seq (
    input      clk,
    input      dp_rst_n,
    input      front_init_done,
    input      rls_init_done,
    output reg init_start,
    output reg init_done
);

    reg released;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            released   <= 1'b0;
            init_start <= 1'b0;
            init_done  <= 1'b0;
        end else begin
            released   <= 1'b1;
            init_start <= ~released;
            init_done  <= init_done | (front_init_done & rls_init_done);
        end
    end

endmodule
