// Signed 32x18 multiplier in two pipeline stages: two 32x9 partial products, then their sum
module front_multiplier (
    input                     clk,
    input                     rst_n,
    input                     scan_en,
    input                     enable,
    input      signed [31:0]  a,
    input      signed [17:0]  b,
    output reg signed [49:0]  product
);

    reg signed [40:0] low_part;
    reg signed [40:0] high_part;

    wire clk_mul;

    // The gate also opens in reset, so that a simulation that starts with rst_n already low
    // still resets the flops behind it.
    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (enable | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_mul)
    );

    always @(posedge clk_mul or negedge rst_n) begin
        if (!rst_n) begin
            low_part  <= 41'sd0;
            high_part <= 41'sd0;
            product   <= 50'sd0;
        end else begin
            low_part  <= a * $signed({1'b0, b[8:0]});
            high_part <= a * $signed(b[17:9]);
            product   <= low_part + (high_part <<< 9);
        end
    end

endmodule
