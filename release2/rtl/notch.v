// Two-weight LMS notch on the fundamental's sine and cosine references.
// A request runs a fixed sequence: read na and nb, form the cleaned sample and write it into
// the transmit bank at step 9, then update the weights and write them back. The SRAM and the
// multiplier belong to the reference generator, so the sequence waits at step 1 until they
// are free and keeps them from step 2 to the end.
module notch (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             notch_req,
    input      [4:0]  notch_ch,
    input      [23:0] notch_e,
    input             notch_frozen,
    input             notch_active,
    input      [3:0]  cfg_notch_mu,
    input      [17:0] x0,
    input      [17:0] x1,
    input             ram_free,
    input      [31:0] ram_rdata,
    input  signed [49:0] product,
    output            engaged,
    output            ram_en,
    output            ram_we,
    output     [7:0]  ram_addr,
    output     [31:0] ram_wdata,
    output reg        notch_moved,
    output     [31:0] mul_a,
    output     [17:0] mul_b,
    output            tx_write,
    output     [4:0]  tx_ch,
    output     [23:0] tx_data
);

    localparam STEP_READ_A  = 4'd1;
    localparam STEP_READ_B  = 4'd2;
    localparam STEP_RESULT  = 4'd9;
    localparam STEP_WRITE_A = 4'd14;
    localparam STEP_WRITE_B = 4'd15;

    reg  [3:0]  step;
    reg  [4:0]  ch;
    reg  [23:0] sample;
    reg         active;
    reg         update;
    reg  signed [17:0] ref_sin;
    reg  signed [17:0] ref_cos;
    reg  signed [31:0] weight_a;
    reg  signed [31:0] weight_b;
    reg  signed [50:0] sum;
    reg  signed [31:0] term;

    wire clk_notch;

    // The gate also opens in reset, so that a simulation that starts with rst_n already low
    // still resets the flops behind it.
    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (notch_req | (step != 4'd0) | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_notch)
    );

    // Multiplier operands na x0, nb x1, then out x0, out x1
    assign mul_a = step < 4'd6 ? ram_rdata : {{8{sample[23]}}, sample};
    assign mul_b = step == 4'd4 || step == 4'd9 ? ref_sin : ref_cos;

    // out = sat24(e - rnd(na x0 + nb x1, 25))
    wire signed [26:0] out_full = $signed({{3{sample[23]}}, sample}) - $signed(sum[50:25]);
    wire        out_over = out_full[26:23] != 4'b0000 && out_full[26:23] != 4'b1111;

    // rnd(out x, 9 + mu)
    wire signed [49:0] round_sum = product + (50'sd1 <<< (5'd8 + cfg_notch_mu));

    wire signed [32:0] weight_sum  = (step == 4'd12 ? weight_a : weight_b) + term;
    wire        weight_over = weight_sum[32] != weight_sum[31];
    wire [31:0] weight_sat  = weight_over ? {weight_sum[32], {31{~weight_sum[32]}}} : weight_sum[31:0];

    always @(posedge clk_notch or negedge rst_n) begin
        if (!rst_n) begin
            step     <= 4'd0;
            sample   <= 24'd0;
            weight_a <= 32'sd0;
            weight_b <= 32'sd0;
            sum      <= 51'sd0;
            term     <= 32'sd0;
        end else begin
            // Sequence
            case (step)
                4'd0: begin
                    if (notch_req)
                        step <= STEP_READ_A;
                end
                STEP_READ_A: begin
                    if (ram_free)
                        step <= STEP_READ_B;
                end
                STEP_WRITE_A: begin
                    step <= update ? STEP_WRITE_B : 4'd0;
                end
                STEP_WRITE_B: begin
                    step <= 4'd0;
                end
                default: begin
                    step <= step + 4'd1;
                end
            endcase

            if (notch_req)
                sample <= notch_e;

            // Weights as read, then updated in place
            if (step == 4'd4)
                weight_a <= ram_rdata;
            if (step == 4'd5)
                weight_b <= ram_rdata;

            if (step == 4'd6)
                sum <= product + 51'sd16777216;
            if (step == 4'd7)
                sum <= sum + product;

            // The cleaned sample replaces e.
            if (step == 4'd8 && active)
                sample <= out_over ? {out_full[26], {23{~out_full[26]}}} : out_full[23:0];

            if (step == 4'd11 || step == 4'd12)
                term <= round_sum >>> (5'd9 + cfg_notch_mu);
            if (step == 4'd12)
                weight_a <= weight_sat;
            if (step == 4'd13)
                weight_b <= weight_sat;
        end
    end

    // Request registers
    // The references are taken with the request, so a later schedule cannot change them.
    wire request_clk;

    clock_gate u_gate_request (
        .clk_in  (clk_notch),
        .enable  (notch_req | ~rst_n),
        .test_en (scan_en),
        .clk_out (request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            ch      <= 5'd0;
            active  <= 1'b0;
            update  <= 1'b0;
            ref_sin <= 18'sd0;
            ref_cos <= 18'sd0;
        end else if (notch_req) begin
            ch      <= notch_ch;
            active  <= notch_active;
            update  <= notch_active && !notch_frozen;
            ref_sin <= x0;
            ref_cos <= x1;
        end
    end

    // The SRAM outputs below change in the cycle after every notch clock, so the reference
    // generator's command gate takes the notch gate's enable one cycle late.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            notch_moved <= 1'b0;
        else
            notch_moved <= notch_req | (step != 4'd0);
    end

    // Request check
    // The flag is set by the reset branch and starts clear, so the check holds from the first
    // reset on whatever values the flops start with.
`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (!notch_req || step == 4'd0)
                else $error("notch request for channel %0d while channel %0d is in step %0d", notch_ch, ch, step);
        end
    end
`endif

    // SRAM pairs, na at 160 + 2c and nb at 161 + 2c
    wire second = step == STEP_READ_B || step == STEP_WRITE_B;

    assign engaged   = step > STEP_READ_A;
    assign ram_en    = (step == STEP_READ_A && ram_free) || (step == STEP_WRITE_A && update) || second;
    assign ram_we    = step >= STEP_WRITE_A;
    assign ram_addr  = 8'd160 + {2'd0, ch, second};
    assign ram_wdata = second ? weight_b : weight_a;

    assign tx_write = step == STEP_RESULT;
    assign tx_ch    = ch;
    assign tx_data  = sample;

endmodule
