// Signed 32x18 multiplier in two pipeline stages
module rls_mul (
    input                clk,
    input                rst_n,
    input  signed [31:0] a,
    input  signed [17:0] b,
    output signed [49:0] product
);

    // The 32-bit operand is split into halves so that each stage holds
    // about half of the partial-product tree and its carry chain.
    wire signed [16:0] a_low  = {1'b0, a[15:0]};
    wire signed [15:0] a_high = a[31:16];
    wire signed [33:0] low_next  = a_low * b;
    wire signed [33:0] high_next = a_high * b;

    reg signed [33:0] low;
    reg signed [33:0] high;
    reg signed [49:0] product_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low  <= 34'sd0;
            high <= 34'sd0;
        end else begin
            low  <= low_next;
            high <= high_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product_q <= 50'sd0;
        else
            product_q <= {high, 16'd0} + {{16{low[33]}}, low};
    end

    assign product = product_q;

endmodule
