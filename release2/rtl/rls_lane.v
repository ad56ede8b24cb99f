// Multiply-accumulate lane for rows LANE, LANE + LANES, ... of a covariance
//
// In pass 1 the lane multiplies each word of its rows by the broadcast
// reference and accumulates one row of u per group of 16 words. It then adds
// up its share of x'u32 and scales its rows by the broadcast r to v and k. In
// pass 2 every word of its rows becomes P - rnd(v_i v_j, s), divided by
// lambda where the broadcast pair flag says both diagonals are below the
// ceiling. Every product goes through the one 32x18 multiplier.
module rls_lane #(
    parameter LANES = 4,
    parameter LANE  = 0
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             enable,
    input      [2:0]  op,
    input      [1:0]  slot,
    input      [3:0]  column,
    input      [17:0] data,
    input             pair_below,
    input      [2:0]  s_minus_8,
    input      [31:0] word,
    output reg [31:0] write_data,
    output     [53:0] sum,
    output     [71:0] scaled,
    output     [71:0] gain,
    output     [3:0]  below
);

    localparam OP_PASS1 = 3'd1;
    localparam OP_GAMMA = 3'd2;
    localparam OP_SCALE = 3'd3;
    localparam OP_GAIN  = 3'd4;
    localparam OP_PASS2 = 3'd5;

    wire lane_clk;

    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (enable),
        .test_en (scan_en),
        .clk_out (lane_clk)
    );

    // Broadcast registers
    reg        [2:0]  in_op;
    reg        [1:0]  in_slot;
    reg        [3:0]  in_column;
    reg signed [17:0] in_data;
    reg               in_pair;
    reg        [2:0]  in_shift;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_op     <= 3'd0;
            in_slot   <= 2'd0;
            in_column <= 4'd0;
            in_data   <= 18'sd0;
            in_pair   <= 1'b0;
            in_shift  <= 3'd0;
        end else begin
            in_op     <= op;
            in_slot   <= slot;
            in_column <= column;
            in_data   <= data;
            in_pair   <= pair_below;
            in_shift  <= s_minus_8;
        end
    end

    // Row slots
    wire [127:0] u_flat;
    wire [71:0]  x_flat;
    wire [71:0]  v_flat;
    wire [71:0]  k_flat;
    wire [3:0]   below_flat;
    wire [3:0]   x_loads;
    wire [3:0]   below_loads;

    reg         u_take;
    reg  [1:0]  u_slot;
    reg  [2:0]  m2_op;
    reg  [1:0]  m2_slot;
    wire [31:0] u_saturated;
    wire [17:0] v_saturated;
    wire [17:0] k_saturated;
    wire        word_below = word[31] | ~(word[30] | word[29]);

    // Row gates, under the lane gate
    wire u_rows_clk;
    wire x_rows_clk;
    wire v_rows_clk;
    wire k_rows_clk;
    wire x_rows_load = |{x_loads, below_loads};
    wire scale_load  = m2_op == OP_SCALE;
    wire gain_load   = m2_op == OP_GAIN;

    clock_gate u_gate_u_rows (
        .clk_in  (lane_clk),
        .enable  (u_take | ~rst_n),
        .test_en (scan_en),
        .clk_out (u_rows_clk)
    );

    clock_gate u_gate_x_rows (
        .clk_in  (lane_clk),
        .enable  (x_rows_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (x_rows_clk)
    );

    clock_gate u_gate_v_rows (
        .clk_in  (lane_clk),
        .enable  (scale_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (v_rows_clk)
    );

    clock_gate u_gate_k_rows (
        .clk_in  (lane_clk),
        .enable  (gain_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (k_rows_clk)
    );

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            localparam ROW = s * LANES + LANE;
            if (ROW < 16) begin : g_row
                localparam [3:0] DIAGONAL = ROW[3:0];
                reg [31:0] u_row;
                reg [17:0] x_row;
                reg [17:0] v_row;
                reg [17:0] k_row;
                reg        below_row;

                wire diagonal_word = in_op == OP_PASS1 && in_column == DIAGONAL;
                wire x_load        = diagonal_word && in_slot == 2'd0;
                wire below_load    = diagonal_word && in_slot == s;

                always @(posedge u_rows_clk or negedge rst_n) begin
                    if (!rst_n)
                        u_row <= 32'd0;
                    else if (u_take && u_slot == s)
                        u_row <= u_saturated;
                end

                always @(posedge x_rows_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        x_row     <= 18'd0;
                        below_row <= 1'b0;
                    end else begin
                        if (x_load)
                            x_row <= in_data;
                        if (below_load)
                            below_row <= word_below;
                    end
                end

                always @(posedge v_rows_clk or negedge rst_n) begin
                    if (!rst_n)
                        v_row <= 18'd0;
                    else if (scale_load && m2_slot == s)
                        v_row <= v_saturated;
                end

                always @(posedge k_rows_clk or negedge rst_n) begin
                    if (!rst_n)
                        k_row <= 18'd0;
                    else if (gain_load && m2_slot == s)
                        k_row <= k_saturated;
                end

                assign u_flat[32*s +: 32] = u_row;
                assign x_flat[18*s +: 18] = x_row;
                assign v_flat[18*s +: 18] = v_row;
                assign k_flat[18*s +: 18] = k_row;
                assign below_flat[s]      = below_row;
                assign x_loads[s]         = x_load;
                assign below_loads[s]     = below_load;
            end else begin : g_none
                assign u_flat[32*s +: 32] = 32'd0;
                assign x_flat[18*s +: 18] = 18'd0;
                assign v_flat[18*s +: 18] = 18'd0;
                assign k_flat[18*s +: 18] = 18'd0;
                assign below_flat[s]      = 1'b0;
                assign x_loads[s]         = 1'b0;
                assign below_loads[s]     = 1'b0;
            end
        end
    endgenerate

    // Operand select
    wire [31:0]        u_slot_word = u_flat[32*in_slot +: 32];
    wire signed [17:0] x_slot_word = x_flat[18*in_slot +: 18];
    wire signed [17:0] v_slot_word = v_flat[18*in_slot +: 18];

    reg  signed [31:0] operand_a_next;
    wire signed [17:0] operand_b_next = (in_op == OP_GAMMA) ? x_slot_word : in_data;

    always @* begin
        case (in_op)
            OP_PASS1:           operand_a_next = word;
            OP_GAMMA, OP_SCALE: operand_a_next = u_slot_word;
            default:            operand_a_next = {{14{v_slot_word[17]}}, v_slot_word};
        endcase
    end

    // Operand registers
    // The operands are registered after the select, because the bank word
    // comes a few hundred um from the bank edge through the bank choice and
    // would otherwise share a cycle with the multiplier's first stage.
    reg signed [31:0] operand_a;
    reg signed [17:0] operand_b;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 32'sd0;
            operand_b <= 18'sd0;
        end else begin
            operand_a <= operand_a_next;
            operand_b <= operand_b_next;
        end
    end

    wire signed [49:0] product;

    rls_mul u_mul (
        .clk     (lane_clk),
        .rst_n   (rst_n),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    // Op tokens beside the operands and the multiplier
    reg [2:0] sel_op;
    reg [1:0] sel_slot;
    reg       sel_first;
    reg       sel_last;
    reg       sel_pair;
    reg [2:0] m1_op;
    reg [1:0] m1_slot;
    reg       m1_first;
    reg       m1_last;
    reg       m1_pair;
    reg       m2_first;
    reg       m2_last;
    reg       m2_pair;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_op    <= 3'd0;
            sel_slot  <= 2'd0;
            sel_first <= 1'b0;
            sel_last  <= 1'b0;
            sel_pair  <= 1'b0;
            m1_op     <= 3'd0;
            m1_slot   <= 2'd0;
            m1_first  <= 1'b0;
            m1_last   <= 1'b0;
            m1_pair   <= 1'b0;
            m2_op     <= 3'd0;
            m2_slot   <= 2'd0;
            m2_first  <= 1'b0;
            m2_last   <= 1'b0;
            m2_pair   <= 1'b0;
        end else begin
            sel_op    <= in_op;
            sel_slot  <= in_slot;
            sel_first <= (in_op == OP_PASS1) ? (in_column == 4'd0) : (in_slot == 2'd0);
            sel_last  <= in_column == 4'd15;
            sel_pair  <= in_pair;
            m1_op     <= sel_op;
            m1_slot   <= sel_slot;
            m1_first  <= sel_first;
            m1_last   <= sel_last;
            m1_pair   <= sel_pair;
            m2_op     <= m1_op;
            m2_slot   <= m1_slot;
            m2_first  <= m1_first;
            m2_last   <= m1_last;
            m2_pair   <= m1_pair;
        end
    end

    // Accumulator
    reg  signed [53:0] acc;
    wire signed [53:0] product_wide = {{4{product[49]}}, product};
    wire signed [53:0] acc_base     = acc & {54{~m2_first}};
    wire               acc_load     = m2_op == OP_PASS1 || m2_op == OP_GAMMA;
    wire               acc_clk;

    clock_gate u_gate_acc (
        .clk_in  (lane_clk),
        .enable  (acc_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (acc_clk)
    );

    always @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n)
            acc <= 54'sd0;
        else if (acc_load)
            acc <= acc_base + product_wide;
    end

    // u32 = sat32(rnd(u, 17)), one cycle after the last word of a row
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            u_take <= 1'b0;
            u_slot <= 2'd0;
        end else begin
            u_take <= m2_op == OP_PASS1 && m2_last;
            u_slot <= m2_slot;
        end
    end

    wire [37:0] u_rounded = {acc[53], acc[53:17]} + acc[16];

    rls_saturate #(.IN(38), .OUT(32)) u_sat_u (
        .value  (u_rounded),
        .result (u_saturated)
    );

    // v = sat18(rnd(u32 r, 28)) and k = sat18(rnd(v r, 16))
    wire [22:0] v_rounded = {product[49], product[49:28]} + product[27];
    wire [34:0] k_rounded = {product[49], product[49:16]} + product[15];

    rls_saturate #(.IN(23), .OUT(18)) u_sat_v (
        .value  (v_rounded),
        .result (v_saturated)
    );

    rls_saturate #(.IN(35), .OUT(18)) u_sat_k (
        .value  (k_rounded),
        .result (k_saturated)
    );

    // Pass 2, first stage: t = P - rnd(v_i v_j, s)
    wire signed [28:0] square_high  = product[35:7];
    wire signed [28:0] square_half  = square_high >>> in_shift;
    wire signed [28:0] square_carry = {28'd0, square_half[0]};
    wire signed [28:0] square_round = (square_half >>> 1) + square_carry;
    wire signed [32:0] difference   = {word[31], word} - {{4{square_round[28]}}, square_round};

    reg signed [32:0] t_first;
    reg               t_pair;
    reg               t_valid;
    wire              pass2_load = m2_op == OP_PASS2;
    wire              pass2_clk;

    clock_gate u_gate_pass2 (
        .clk_in  (lane_clk),
        .enable  (pass2_load | t_valid | ~rst_n),
        .test_en (scan_en),
        .clk_out (pass2_clk)
    );

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
            t_valid <= 1'b0;
        else
            t_valid <= pass2_load;
    end

    always @(posedge pass2_clk or negedge rst_n) begin
        if (!rst_n) begin
            t_first <= 33'sd0;
            t_pair  <= 1'b0;
        end else if (pass2_load) begin
            t_first <= difference;
            t_pair  <= m2_pair;
        end
    end

    // Pass 2, second stage: t + (t >> s) below the ceiling, then sat32
    wire signed [24:0] t_high      = t_first[32:8];
    wire signed [24:0] t_shifted   = t_high >>> in_shift;
    wire        [24:0] t_tail      = t_shifted & {25{t_pair}};
    wire        [33:0] t_second    = {t_first[32], t_first} + {{9{t_tail[24]}}, t_tail};
    wire        [31:0] t_saturated;

    rls_saturate #(.IN(34), .OUT(32)) u_sat_p (
        .value  (t_second),
        .result (t_saturated)
    );

    always @(posedge pass2_clk or negedge rst_n) begin
        if (!rst_n)
            write_data <= 32'd0;
        else if (t_valid)
            write_data <= t_saturated;
    end

    assign sum    = acc;
    assign scaled = v_flat;
    assign gain   = k_flat;
    assign below  = below_flat;

endmodule
