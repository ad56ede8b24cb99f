// Two-weight LMS notch on the fundamental's sine and cosine references.
// A request runs a fixed 15-step sequence: read na and nb, form the cleaned sample and write
// it into the transmit bank at step 9, then update the weights on the same multiplier and
// write them back. The weights share the sine table SRAM, where the reference generator has
// priority, so each read pair and each write pair waits for ram_free before it starts.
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
    output            ram_en,
    output            ram_we,
    output     [7:0]  ram_addr,
    output     [31:0] ram_wdata,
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
    reg  [23:0] e;
    reg         active;
    reg         update;
    reg  signed [17:0] ref_sin;
    reg  signed [17:0] ref_cos;
    reg  signed [31:0] weight_a;
    reg  signed [31:0] weight_b;
    reg  signed [50:0] sum;
    reg  [23:0] out;
    reg  signed [31:0] round_term;

    wire signed [49:0] product;

    wire clk_notch;

    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (notch_req | (step != 4'd0)),
        .test_en (scan_en),
        .clk_out (clk_notch)
    );

    // Multiplier operands: na x0, nb x1, then out x0, out x1
    wire signed [31:0] mul_a = step < 4'd6 ? ram_rdata : {{8{out[23]}}, out};
    wire signed [17:0] mul_b = step == 4'd4 || step == 4'd9 ? ref_sin : ref_cos;

    front_multiplier u_mul (
        .clk     (clk_notch),
        .rst_n   (rst_n),
        .a       (mul_a),
        .b       (mul_b),
        .product (product)
    );

    // out = sat24(e - rnd(na x0 + nb x1, 25))
    wire signed [26:0] out_full = $signed({{3{e[23]}}, e}) - $signed(sum[50:25]);
    wire        out_over = out_full[26:23] != 4'b0000 && out_full[26:23] != 4'b1111;

    // rnd(out x, 9 + mu)
    wire signed [49:0] round_sum = product + (50'sd1 <<< (5'd8 + cfg_notch_mu));

    wire signed [32:0] weight_a_sum = weight_a + round_term;
    wire signed [32:0] weight_b_sum = weight_b + round_term;

    always @(posedge clk_notch or negedge rst_n) begin
        if (!rst_n) begin
            step       <= 4'd0;
            ch         <= 5'd0;
            e          <= 24'd0;
            active     <= 1'b0;
            update     <= 1'b0;
            ref_sin    <= 18'sd0;
            ref_cos    <= 18'sd0;
            weight_a   <= 32'sd0;
            weight_b   <= 32'sd0;
            sum        <= 51'sd0;
            out        <= 24'd0;
            round_term <= 32'sd0;
        end else begin
            assert (!notch_req || step == 4'd0)
                else $error("notch request for channel %0d while channel %0d is in step %0d", notch_ch, ch, step);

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
                    if (!update)
                        step <= 4'd0;
                    else if (ram_free)
                        step <= STEP_WRITE_B;
                end
                STEP_WRITE_B: begin
                    step <= 4'd0;
                end
                default: begin
                    step <= step + 4'd1;
                end
            endcase

            if (notch_req) begin
                ch      <= notch_ch;
                e       <= notch_e;
                active  <= notch_active;
                update  <= notch_active && !notch_frozen;
                ref_sin <= x0;
                ref_cos <= x1;
            end

            // Weights as read, then updated in place
            if (step == 4'd4)
                weight_a <= ram_rdata;
            if (step == 4'd5)
                weight_b <= ram_rdata;

            if (step == 4'd6)
                sum <= product + 51'sd16777216;
            if (step == 4'd7)
                sum <= sum + product;

            if (step == 4'd8 && !active)
                out <= e;
            if (step == 4'd8 && active)
                out <= out_over ? {out_full[26], {23{~out_full[26]}}} : out_full[23:0];

            if (step == 4'd11 || step == 4'd12)
                round_term <= round_sum >>> (5'd9 + cfg_notch_mu);

            if (step == 4'd12)
                weight_a <= weight_a_sum[32] != weight_a_sum[31] ? {weight_a_sum[32], {31{~weight_a_sum[32]}}} : weight_a_sum[31:0];
            if (step == 4'd13)
                weight_b <= weight_b_sum[32] != weight_b_sum[31] ? {weight_b_sum[32], {31{~weight_b_sum[32]}}} : weight_b_sum[31:0];
        end
    end

    // SRAM pairs: na at 160 + 2c, nb at 161 + 2c
    wire second = step == STEP_READ_B || step == STEP_WRITE_B;

    assign ram_en    = ((step == STEP_READ_A || (step == STEP_WRITE_A && update)) && ram_free) || second;
    assign ram_we    = step >= STEP_WRITE_A;
    assign ram_addr  = 8'd160 + {2'd0, ch, second};
    assign ram_wdata = second ? weight_b : weight_a;

    assign tx_write = step == STEP_RESULT;
    assign tx_ch    = ch;
    assign tx_data  = out;

endmodule
