// Channel sequencer of the regression
//
// After a frame_done, once the blanking burst and the references are ready,
// the 32 channels are updated back to back. Every event of an update is
// decoded from one step counter: the covariance reads of both passes, the
// broadcast to the lanes, the reduction of x'u32 to gamma, and the weight
// reads and writes for y and for the weight update, which run here on a
// multiplier of our own. A channel that is inactive or frozen stops once e
// and its notch request are out.
module rls_ctrl #(
    parameter LANES = 4
) (
    input                      clk,
    input                      rst_n,
    input      [3:0]           cfg_s,
    input                      frame_done,
    input                      init_start,
    input                      init_done,
    output reg                 weights_cleared,
    input                      blank_done,
    output reg [4:0]           stage_sel,
    input      [23:0]          stage_d,
    input                      stage_frozen,
    input                      ref_ready,
    input                      ref_active,
    output reg [3:0]           ref_sel,
    input      [17:0]          ref_x,
    output reg                 notch_req,
    output reg [4:0]           notch_ch,
    output     [23:0]          notch_e,
    output reg                 notch_frozen,
    output reg                 notch_active,
    output reg [15:0]          update_cycles_max,
    output reg [15:0]          frame_cycles_max,
    output reg                 overrun,
    input                      clr_update,
    input                      clr_frame,
    input                      bist_en,
    input                      bist_wen,
    input                      bist_ren,
    input                      bist_men,
    input      [8:0]           bist_addr,
    input      [31:0]          bist_din,
    output     [31:0]          wram_dout,
    output                     cov_read,
    output                     cov_update,
    output     [1:0]           cov_group,
    output     [3:0]           cov_column,
    output     [4:0]           cov_channel,
    input                      cov_write,
    output reg                 lane_enable,
    output reg [2:0]           lane_op,
    output reg [1:0]           lane_slot,
    output reg [3:0]           lane_column,
    output reg [17:0]          lane_data,
    output reg [LANES-1:0]     lane_pair,
    output     [2:0]           lane_shift,
    input      [LANES*54-1:0]  lane_sum,
    input      [LANES*72-1:0]  lane_scaled,
    input      [LANES*72-1:0]  lane_gain,
    input      [LANES*4-1:0]   lane_below,
    output                     recip_start,
    output reg [23:0]          recip_gamma,
    input      [16:0]          recip_root
);

    // The notch writes a result into the transmit bank nine cycles after its
    // request, when it finds the table SRAM free, which it does after the
    // first 80 cycles of a frame.
    localparam NOTCH_LATENCY = 9;

    localparam OP_IDLE  = 3'd0;
    localparam OP_PASS1 = 3'd1;
    localparam OP_GAMMA = 3'd2;
    localparam OP_SCALE = 3'd3;
    localparam OP_GAIN  = 3'd4;
    localparam OP_PASS2 = 3'd5;

    // Schedule, in steps of a channel update
    // A lane op decoded at step n is at the lane's operand select at n + 2,
    // and its product is out of the multiplier at n + 5. A read decoded at n
    // is at the bank pins at n + 1 and its word at the lane at n + 3, one
    // cycle later with the registered crossbar. A pass 1 word meets its op
    // at the operand select and a pass 2 word meets its product.
    localparam GROUPS   = (16 + LANES - 1) / LANES;
    localparam WORDS    = 16 * GROUPS;
    localparam CROSSBAR = (LANES > 4) ? 1 : 0;

    localparam [7:0] PASS1_OP     = 1 + CROSSBAR;
    localparam [7:0] PASS1_END    = PASS1_OP + WORDS;
    localparam [7:0] PASS1_READS  = WORDS;
    localparam [7:0] GAMMA_OP     = WORDS + 6 + CROSSBAR - GROUPS;
    localparam [7:0] GAMMA_END    = GAMMA_OP + GROUPS;
    localparam [7:0] GATHER       = WORDS + 11 + CROSSBAR;
    localparam [7:0] RECIP_START  = GATHER + 3;
    localparam [7:0] SCALE_OP     = RECIP_START + 17;
    localparam [7:0] SCALE_END    = SCALE_OP + GROUPS;
    // The gain op of a slot needs that slot's v, which is back in the lane
    // register six steps after its scale op, so with three groups a step is
    // left empty between the two.
    localparam [7:0] GAIN_OP      = SCALE_OP + 4;
    localparam [7:0] PASS2_OP     = GAIN_OP + GROUPS;
    localparam [7:0] PASS2_END    = PASS2_OP + WORDS;
    localparam [7:0] PASS2_READ   = PASS2_OP + 2 - CROSSBAR;
    localparam [7:0] PASS2_READ_END = PASS2_READ + WORDS;
    localparam [7:0] Y_READ       = CROSSBAR;
    localparam [7:0] Y_FIRST      = 5 + CROSSBAR;
    localparam [7:0] Y_ROUND      = Y_FIRST + 16;
    localparam [7:0] E_STAGE      = Y_ROUND + 1;
    localparam [7:0] SKIP_END     = E_STAGE + 1;
    localparam [7:0] WEIGHT_START = PASS2_OP + 4;
    localparam [7:0] FULL_END     = PASS2_OP + WORDS + 6 + CROSSBAR;

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam RUN  = 2'd2;

    // Channel sequence
    reg  [1:0]  state;
    reg  [7:0]  step;
    reg  [4:0]  channel;
    reg         restart;
    reg         frame_seen;
    reg         full;
    reg         active;
    reg         frozen;
    reg  [23:0] sample;
    reg  [2:0]  s_low;

    wire running     = state == RUN;
    wire updating    = running & full;
    wire last_step   = full ? step == FULL_END : step == SKIP_END;
    wire wait_over   = state == WAIT && blank_done && ref_ready;
    wire next_in_row = running && last_step && !restart && !frame_seen && channel != 5'd31;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen <= 1'b0;
            overrun    <= 1'b0;
            state      <= IDLE;
            step       <= 8'd0;
            channel    <= 5'd0;
            restart    <= 1'b0;
            stage_sel  <= 5'd0;
        end else begin
            // blank_done and ref_ready are low by the cycle after frame_done
            frame_seen <= frame_done & init_done;

            // A frame_done during a frame drops the channels not yet started.
            // The channel in progress completes, because a covariance left
            // half rewritten would no longer be symmetric.
            if (frame_seen && state != IDLE)
                overrun <= 1'b1;

            case (state)
                IDLE: begin
                    if (frame_seen) begin
                        state     <= WAIT;
                        stage_sel <= 5'd0;
                    end
                end
                WAIT: begin
                    if (blank_done && ref_ready) begin
                        state     <= RUN;
                        step      <= 8'd0;
                        channel   <= 5'd0;
                        stage_sel <= 5'd1;
                    end
                end
                default: begin
                    step <= step + 8'd1;
                    if (frame_seen)
                        restart <= 1'b1;
                    if (last_step) begin
                        if (restart || frame_seen) begin
                            state     <= WAIT;
                            restart   <= 1'b0;
                            stage_sel <= 5'd0;
                        end else if (channel == 5'd31) begin
                            state <= IDLE;
                        end else begin
                            step      <= 8'd0;
                            channel   <= channel + 5'd1;
                            stage_sel <= stage_sel + 5'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Channel inputs, taken as the channel starts
    // s is 8 to 14, so its low three bits are s - 8.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full   <= 1'b0;
            active <= 1'b0;
            frozen <= 1'b0;
            sample <= 24'd0;
            s_low  <= 3'd0;
        end else if (wait_over || next_in_row) begin
            full   <= ref_active & ~stage_frozen;
            active <= ref_active;
            frozen <= stage_frozen;
            sample <= stage_d;
            s_low  <= cfg_s[2:0];
        end
    end

    assign lane_shift = s_low;

    // Covariance reads
    wire [7:0] pass2_read_index = step - PASS2_READ;
    wire       pass1_read = updating && step < PASS1_READS;
    wire       pass2_read = updating && step >= PASS2_READ && step < PASS2_READ_END;

    assign cov_read    = pass1_read | pass2_read;
    assign cov_update  = pass2_read;
    assign cov_group   = pass2_read ? pass2_read_index[5:4] : step[5:4];
    assign cov_column  = pass2_read ? pass2_read_index[3:0] : step[3:0];
    assign cov_channel = channel;

    // Reference select, two cycles ahead of the broadcast at the lanes
    wire [7:0] reference_index = step - Y_READ;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ref_sel <= 4'd0;
        else if (running)
            ref_sel <= reference_index[3:0];
    end

    // Lane results by row: row i is slot i div LANES of lane i mod LANES
    wire [15:0]  below_rows;
    wire [287:0] scaled_rows;
    wire [287:0] gain_rows;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_row
            localparam LANE_SLOT = (i % LANES) * 4 + i / LANES;
            assign below_rows[i]           = lane_below[LANE_SLOT];
            assign scaled_rows[18*i +: 18] = lane_scaled[18*LANE_SLOT +: 18];
            assign gain_rows[18*i +: 18]   = lane_gain[18*LANE_SLOT +: 18];
        end
    endgenerate

    // Broadcast
    wire [7:0]  pass1_index = step - PASS1_OP;
    wire [7:0]  gamma_index = step - GAMMA_OP;
    wire [7:0]  scale_index = step - SCALE_OP;
    wire [7:0]  gain_index  = step - GAIN_OP;
    wire [7:0]  pass2_index = step - PASS2_OP;
    wire        pass1_span  = running && step >= PASS1_OP && step < PASS1_END;
    wire        gamma_span  = updating && step >= GAMMA_OP && step < GAMMA_END;
    wire        scale_span  = updating && step >= SCALE_OP && step < SCALE_END;
    wire        gain_span   = updating && step >= GAIN_OP && step < PASS2_OP;
    wire        pass2_span  = updating && step >= PASS2_OP && step < PASS2_END;
    wire [31:0] below_wide  = {16'd0, below_rows};
    wire [17:0] column_v    = scaled_rows[18*pass2_index[3:0] +: 18];
    wire [LANES-1:0] pair_next;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_pair
            assign pair_next[l] = below_wide[pass2_index[5:4] * LANES + l] & below_rows[pass2_index[3:0]];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_op     <= OP_IDLE;
            lane_slot   <= 2'd0;
            lane_column <= 4'd0;
            lane_data   <= 18'd0;
            lane_pair   <= {LANES{1'b0}};
        end else begin
            lane_op   <= OP_IDLE;
            lane_pair <= pair_next;
            if (pass1_span && full) begin
                lane_op     <= OP_PASS1;
                lane_slot   <= pass1_index[5:4];
                lane_column <= pass1_index[3:0];
            end
            if (gamma_span) begin
                lane_op   <= OP_GAMMA;
                lane_slot <= gamma_index[1:0];
            end
            if (scale_span) begin
                lane_op   <= OP_SCALE;
                lane_slot <= scale_index[1:0];
            end
            if (gain_span) begin
                lane_op   <= OP_GAIN;
                lane_slot <= gain_index[1:0];
            end
            if (pass2_span) begin
                lane_op     <= OP_PASS2;
                lane_slot   <= pass2_index[5:4];
                lane_column <= pass2_index[3:0];
            end
            if (pass1_span)
                lane_data <= ref_x;
            else if (scale_span || gain_span)
                lane_data <= {1'b0, recip_root};
            else if (pass2_span)
                lane_data <= column_v;
        end
    end

    // Lane clocks run through a full update only
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane_enable <= 1'b0;
        else
            lane_enable <= updating && step < FULL_END;
    end

    // gamma = clamp(LAMBDA(s) + rnd(g, 21 + s), 2^19, 2^24 - 1)
    // The lane partials are added in pairs as they are gathered, so that
    // no stage holds more than a three-input add. Only the lower clamp is
    // built: |g| < 16 * 2^17 * 2^31 = 2^52, so rnd(g, 21 + s) stays below
    // 2^23 and gamma below 2^23 + 2^20.
    localparam PAIRS = (LANES + 1) / 2;

    reg  [PAIRS*54-1:0] pair_sums;
    reg  signed [53:0]  g_sum;
    reg  signed [53:0]  g_next;
    integer p;

    always @* begin
        g_next = 54'sd0;
        for (p = 0; p < PAIRS; p = p + 1)
            g_next = g_next + pair_sums[54*p +: 54];
    end

    genvar q;
    generate
        for (q = 0; q < PAIRS; q = q + 1) begin : g_gather
            wire [53:0] first_sum  = lane_sum[108*q +: 54];
            wire [53:0] second_sum;

            if (2 * q + 1 < LANES) begin : g_two
                assign second_sum = lane_sum[108*q+54 +: 54];
            end else begin : g_one
                assign second_sum = 54'd0;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pair_sums[54*q +: 54] <= 54'd0;
                else if (updating && step == GATHER)
                    pair_sums[54*q +: 54] <= first_sum + second_sum;
            end
        end
    endgenerate

    wire signed [25:0] g_high   = g_sum[53:28];
    wire signed [25:0] g_half   = g_high >>> s_low;
    wire signed [25:0] g_carry  = {25'd0, g_half[0]};
    wire signed [25:0] g_round  = (g_half >>> 1) + g_carry;
    wire        [3:0]  s_value  = {1'b1, s_low};
    wire        [20:0] lambda   = 21'h100000 - (21'h100000 >> s_value) + (21'h100000 >> {s_value, 1'b0});
    wire signed [26:0] gamma_raw = {6'd0, lambda} + {g_round[25], g_round};
    wire        gamma_low  = gamma_raw[26] | ~|gamma_raw[25:19];
    wire [23:0] gamma_next = (gamma_raw[23:0] & {24{~gamma_low}}) | {4'd0, gamma_low, 19'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g_sum       <= 54'sd0;
            recip_gamma <= 24'd0;
        end else begin
            g_sum       <= g_next;
            recip_gamma <= gamma_next;
        end
    end

    assign recip_start = updating && step == RECIP_START;

    // Weights SRAM
    reg         wram_en;
    reg         wram_we;
    reg  [8:0]  wram_addr;
    reg  [31:0] wram_wdata;
    wire [31:0] wram_rdata;
    reg         clear_busy;
    reg  [8:0]  clear_addr;

    sram_1p512x32 u_ram (
        .clk       (clk),
        .en        (wram_en),
        .we        (wram_we),
        .addr      (wram_addr),
        .wdata     (wram_wdata),
        .rdata     (wram_rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    assign wram_dout = wram_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy      <= 1'b0;
            clear_addr      <= 9'd0;
            weights_cleared <= 1'b0;
        end else begin
            if (init_start)
                clear_busy <= 1'b1;
            else if (clear_addr == 9'd511)
                clear_busy <= 1'b0;
            if (clear_busy)
                clear_addr <= clear_addr + 9'd1;
            if (clear_busy && clear_addr == 9'd511)
                weights_cleared <= 1'b1;
        end
    end

    // Weight update steps: k is loaded at even steps, w read at odd steps
    // and the new w written at even steps from the fourth on, so reads and
    // writes alternate on the single port.
    wire [7:0] weight_index = step - WEIGHT_START;
    wire [7:0] write_index  = weight_index - 8'd4;
    wire       weight_span  = updating && step >= WEIGHT_START && weight_index < 8'd36;
    wire       gain_load    = weight_span && !weight_index[0] && weight_index < 8'd32;
    wire       weight_read  = weight_span && weight_index[0] && weight_index < 8'd32;
    wire       weight_write = weight_span && !weight_index[0] && weight_index >= 8'd4;
    wire [7:0] y_index      = step - Y_READ;
    wire       y_read       = running && y_index < 8'd16;

    wire signed [49:0] product;
    reg  signed [30:0] increment;
    wire        [32:0] weight_sum = {wram_rdata[31], wram_rdata} + {{2{increment[30]}}, increment};
    wire        [31:0] weight_saturated;

    rls_saturate #(.IN(33), .OUT(32)) u_sat_w (
        .value  (weight_sum),
        .result (weight_saturated)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wram_en    <= 1'b0;
            wram_we    <= 1'b0;
            wram_addr  <= 9'd0;
            wram_wdata <= 32'd0;
        end else begin
            wram_en <= clear_busy | y_read | weight_read | weight_write;
            wram_we <= clear_busy | weight_write;
            if (clear_busy) begin
                wram_addr  <= clear_addr;
                wram_wdata <= 32'd0;
            end else if (y_read) begin
                wram_addr <= {channel, y_index[3:0]};
            end else if (weight_read) begin
                wram_addr <= {channel, weight_index[4:1]};
            end else if (weight_write) begin
                wram_addr  <= {channel, write_index[4:1]};
                wram_wdata <= weight_saturated;
            end
        end
    end

    // Multiplier: w x for y in pass 1, k e for the weight update in pass 2
    reg         weighting;
    reg  [17:0] reference_delay;
    reg  [17:0] gain;
    reg  [23:0] error;
    wire [17:0] gain_next = gain_rows[18*weight_index[4:1] +: 18];
    wire [31:0] operand_a = weighting ? {{8{error[23]}}, error} : wram_rdata;
    wire [17:0] operand_b = weighting ? gain : reference_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weighting       <= 1'b0;
            reference_delay <= 18'd0;
            gain            <= 18'd0;
        end else begin
            weighting       <= updating && step >= WEIGHT_START;
            reference_delay <= lane_data;
            if (gain_load)
                gain <= gain_next;
        end
    end

    rls_mul u_mul (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    // rnd(k e, 4 + s)
    wire signed [38:0] ke_high  = product[49:11];
    wire signed [38:0] ke_half  = ke_high >>> s_low;
    wire signed [38:0] ke_carry = {38'd0, ke_half[0]};
    wire signed [38:0] ke_round = (ke_half >>> 1) + ke_carry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            increment <= 31'sd0;
        else
            increment <= ke_round[30:0];
    end

    // y = sat24(rnd(sum w x, 25)) and e
    reg  signed [53:0] y_sum;
    reg         [23:0] y;
    wire signed [53:0] product_wide = {{4{product[49]}}, product};
    wire signed [53:0] y_base       = y_sum & {54{step != Y_FIRST}};
    wire        [29:0] y_rounded    = {y_sum[53], y_sum[53:25]} + y_sum[24];
    wire        [24:0] difference   = {sample[23], sample} - {y[23], y};
    wire        [23:0] y_saturated;
    wire        [23:0] e_saturated;

    rls_saturate #(.IN(30), .OUT(24)) u_sat_y (
        .value  (y_rounded),
        .result (y_saturated)
    );

    rls_saturate #(.IN(25), .OUT(24)) u_sat_e (
        .value  (difference),
        .result (e_saturated)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_sum <= 54'sd0;
            y     <= 24'd0;
        end else begin
            if (running && step >= Y_FIRST && step < Y_ROUND)
                y_sum <= y_base + product_wide;
            if (running && step == Y_ROUND)
                y <= y_saturated;
        end
    end

    // Notch request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            notch_req    <= 1'b0;
            notch_ch     <= 5'd0;
            notch_frozen <= 1'b0;
            notch_active <= 1'b0;
            error        <= 24'd0;
        end else begin
            notch_req <= running && step == E_STAGE;
            if (running && step == E_STAGE) begin
                notch_ch     <= channel;
                notch_frozen <= frozen;
                notch_active <= active;
                error        <= active ? e_saturated : sample;
            end
        end
    end

    assign notch_e = error;

    // Cycle counts
    reg  [15:0] frame_clock;
    wire [15:0] frame_length = frame_clock + 16'd1 + NOTCH_LATENCY;
    wire [15:0] update_length = {8'd0, step} + 16'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_clock       <= 16'd0;
            frame_cycles_max  <= 16'd0;
            update_cycles_max <= 16'd0;
        end else begin
            frame_clock <= (frame_done && init_done) ? 16'd1 : frame_clock + 16'd1;
            if (clr_frame)
                frame_cycles_max <= 16'd0;
            else if (running && step == E_STAGE && channel == 5'd31 && frame_length > frame_cycles_max)
                frame_cycles_max <= frame_length;
            if (clr_update)
                update_cycles_max <= 16'd0;
            else if (running && cov_write && update_length > update_cycles_max)
                update_cycles_max <= update_length;
        end
    end

endmodule
