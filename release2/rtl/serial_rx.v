// Serial receiver that shifts in a port's bits, MSB first, and holds them after the last one
module serial_rx #(
    parameter BITS = 192
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,
    input                 shift,
    input                 sd,
    output reg [BITS-1:0] frame
);

    wire clk_shift;

    // The gate also opens in reset, so that a simulation that starts with rst_n already low
    // still resets the flops behind it.
    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (shift | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_shift)
    );

    always @(posedge clk_shift or negedge rst_n) begin
        if (!rst_n)
            frame <= {BITS{1'b0}};
        else
            frame <= {frame[BITS-2:0], sd};
    end

endmodule
