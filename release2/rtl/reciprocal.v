// Inverse square root r = isqrt(2^52 / gamma), one result bit a cycle
//
// We build r from bit 16 down and keep a bit only while r^2 * gamma stays at
// or below 2^52. Instead of squaring, three terms are carried from step to
// step: T = r^2 gamma, C = r gamma 2^(k+1) and A = gamma 2^(2k), so trying
// bit k is the compare T + C + A <= 2^52. Bit 16 is decided while gamma is
// loaded, so r is ready 17 cycles after start.
module reciprocal (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         start,
    input  [23:0] gamma,
    output [16:0] root
);

    reg [52:0] square;
    reg [55:0] cross_term;
    reg [53:0] step_term;
    reg [16:0] root_q;
    reg [3:0]  bit_index;
    reg        busy;

    // Bit 16
    wire        top_fits   = gamma <= 24'h100000;
    wire [55:0] top_square = {gamma, 32'd0} & {56{top_fits}};

    // Trial of bit k
    wire [56:0] trial = {4'd0, square} + {1'b0, cross_term} + {3'd0, step_term};
    wire        fits  = ~|trial[56:53] & (~trial[52] | ~|trial[51:0]);
    wire [55:0] cross_keep = {1'b0, cross_term[55:1]};
    wire [55:0] cross_take = cross_keep + {2'd0, step_term};

    // Unit gate
    wire root_load = start | busy;
    wire root_clk;

    clock_gate u_gate_root (
        .clk_in  (clk),
        .enable  (root_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (root_clk)
    );

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n) begin
            square     <= 53'd0;
            cross_term <= 56'd0;
            step_term  <= 54'd0;
            root_q     <= 17'd0;
            bit_index  <= 4'd0;
            busy       <= 1'b0;
        end else if (root_load) begin
            if (start) begin
                square     <= top_square[52:0];
                cross_term <= top_square;
                step_term  <= {gamma, 30'd0};
                root_q     <= {16'd0, top_fits};
                bit_index  <= 4'd15;
                busy       <= 1'b1;
            end else begin
                if (fits)
                    square <= trial[52:0];
                if (fits)
                    cross_term <= cross_take;
                else
                    cross_term <= cross_keep;
                step_term <= {2'b00, step_term[53:2]};
                root_q    <= {root_q[15:0], fits};
                bit_index <= bit_index - 4'd1;
                busy      <= bit_index != 4'd0;
            end
        end
    end

    assign root = root_q;

endmodule
