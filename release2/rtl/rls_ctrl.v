// Channel sequencer of the regression
//
// After a frame_done, once the blanking burst and the references are ready,
// the 32 channels are updated back to back. Every event of an update is
// decoded from one step counter: the covariance reads of both passes, the
// broadcast to the lanes, the reduction of x'u32 to gamma, and the weight
// reads and writes for y and for the weight update, which run here on a
// multiplier of our own. A channel that is inactive or frozen stops once e
// and its notch request are out. Each register group that loads at only a
// few steps sits behind a clock gate.
module rls_ctrl #(
    parameter LANES = 4
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,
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

    wire running       = state == RUN;
    wire updating      = running & full;
    wire last_step     = full ? step == FULL_END : step == SKIP_END;
    wire wait_over     = state == WAIT && blank_done && ref_ready;
    wire next_in_row   = running && last_step && !restart && !frame_seen && channel != 5'd31;
    wire channel_start = wait_over || next_in_row;

    // The sequence registers are written only on frame_seen, in WAIT, or at
    // the last step of the default branch. That branch is matched on
    // state[1] so that code 3, which only scan loads, is covered, and all of
    // WAIT is taken to keep blank_done and ref_ready off the enable.
    wire sequence_load = frame_seen || state == WAIT || (state[1] && last_step);

    wire sequence_clk;

    clock_gate u_gate_sequence (
        .clk_in  (clk),
        .enable  (sequence_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (sequence_clk)
    );

    // Frame flag and step counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen <= 1'b0;
            step       <= 8'd0;
        end else begin
            // blank_done and ref_ready are low by the cycle after frame_done
            frame_seen <= frame_done & init_done;

            if (wait_over)
                step <= 8'd0;
            else if (state[1] && last_step && !restart && !frame_seen && channel != 5'd31)
                step <= 8'd0;
            else if (state[1])
                step <= step + 8'd1;
        end
    end

    // Sequence registers
    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun   <= 1'b0;
            state     <= IDLE;
            channel   <= 5'd0;
            restart   <= 1'b0;
            stage_sel <= 5'd0;
        end else if (sequence_load) begin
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
                        channel   <= 5'd0;
                        stage_sel <= 5'd1;
                    end
                end
                default: begin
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
    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            full   <= 1'b0;
            active <= 1'b0;
            frozen <= 1'b0;
            sample <= 24'd0;
            s_low  <= 3'd0;
        end else if (sequence_load && channel_start) begin
            full   <= ref_active & ~stage_frozen;
            active <= ref_active;
            frozen <= stage_frozen;
            sample <= stage_d;
            s_low  <= cfg_s[2:0];
        end
    end

    // Enable flops of the class B registers
    // settled opens their gates for the first cycle after reset, in which
    // recip_gamma loads LAMBDA(s) of the cleared sums.
    reg settled;
    reg gather_done;
    reg gamma_due;
    reg channel_started;
    reg lane_data_loaded;

    wire gather_load;
    wire lane_data_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled          <= 1'b0;
            gather_done      <= 1'b0;
            gamma_due        <= 1'b0;
            channel_started  <= 1'b0;
            lane_data_loaded <= 1'b0;
        end else begin
            settled          <= 1'b1;
            gather_done      <= gather_load;
            gamma_due        <= gather_done;
            channel_started  <= channel_start;
            lane_data_loaded <= lane_data_load;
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

    wire lane_issue = (pass1_span && full) || gamma_span || scale_span || gain_span || pass2_span;

    assign lane_data_load = pass1_span || scale_span || gain_span || pass2_span;

    wire [2:0] lane_op_next = pass2_span            ? OP_PASS2 :
                              gain_span             ? OP_GAIN  :
                              scale_span            ? OP_SCALE :
                              gamma_span            ? OP_GAMMA :
                              (pass1_span && full)  ? OP_PASS1 : OP_IDLE;

    // lane_op falls back to OP_IDLE on the edge after the last issue, so the
    // gate stays open while it is not idle.
    wire broadcast_enable = lane_issue || lane_data_load || lane_op != OP_IDLE || !settled;
    wire broadcast_clk;

    clock_gate u_gate_broadcast (
        .clk_in  (clk),
        .enable  (broadcast_enable | ~rst_n),
        .test_en (scan_en),
        .clk_out (broadcast_clk)
    );

    always @(posedge broadcast_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_op     <= OP_IDLE;
            lane_slot   <= 2'd0;
            lane_column <= 4'd0;
            lane_data   <= 18'd0;
        end else begin
            lane_op <= lane_op_next;

            if (lane_issue) begin
                if (pass1_span && full) begin
                    lane_slot   <= pass1_index[5:4];
                    lane_column <= pass1_index[3:0];
                end
                if (gamma_span)
                    lane_slot <= gamma_index[1:0];
                if (scale_span)
                    lane_slot <= scale_index[1:0];
                if (gain_span)
                    lane_slot <= gain_index[1:0];
                if (pass2_span) begin
                    lane_slot   <= pass2_index[5:4];
                    lane_column <= pass2_index[3:0];
                end
            end

            if (lane_data_load) begin
                if (pass1_span)
                    lane_data <= ref_x;
                else if (scale_span || gain_span)
                    lane_data <= {1'b0, recip_root};
                else if (pass2_span)
                    lane_data <= column_v;
            end
        end
    end

    // Pair flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane_pair <= {LANES{1'b0}};
        else
            lane_pair <= pair_next;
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

    assign gather_load = updating && step == GATHER;

    wire pair_sums_clk;

    clock_gate u_gate_pair_sums (
        .clk_in  (clk),
        .enable  (gather_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (pair_sums_clk)
    );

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

            always @(posedge pair_sums_clk or negedge rst_n) begin
                if (!rst_n)
                    pair_sums[54*q +: 54] <= 54'd0;
                else if (gather_load)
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

    // g_sum follows pair_sums one cycle after the gather, and recip_gamma
    // follows g_sum one cycle later and s_low one cycle after a channel start.
    wire gamma_enable = gather_done || gamma_due || channel_started || !settled;
    wire gamma_clk;

    clock_gate u_gate_gamma (
        .clk_in  (clk),
        .enable  (gamma_enable | ~rst_n),
        .test_en (scan_en),
        .clk_out (gamma_clk)
    );

    always @(posedge gamma_clk or negedge rst_n) begin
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
        .scan_en   (scan_en),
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

    // Weight clear
    wire clear_load = init_start || clear_busy || clear_addr == 9'd511;
    wire clear_clk;

    clock_gate u_gate_clear (
        .clk_in  (clk),
        .enable  (clear_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (clear_clk)
    );

    always @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy      <= 1'b0;
            clear_addr      <= 9'd0;
            weights_cleared <= 1'b0;
        end else if (clear_load) begin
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

    // Weight SRAM commands
    // wram_en and wram_we load every cycle and can only fall when the access
    // terms drop, so the gate also stays open while wram_en is high.
    wire wram_access         = clear_busy || y_read || weight_read || weight_write;
    wire wram_write          = clear_busy || weight_write;
    wire wram_command_enable = wram_access || wram_en || !settled;
    wire wram_command_clk;

    clock_gate u_gate_wram_command (
        .clk_in  (clk),
        .enable  (wram_command_enable | ~rst_n),
        .test_en (scan_en),
        .clk_out (wram_command_clk)
    );

    always @(posedge wram_command_clk or negedge rst_n) begin
        if (!rst_n) begin
            wram_en   <= 1'b0;
            wram_we   <= 1'b0;
            wram_addr <= 9'd0;
        end else begin
            wram_en <= wram_access;
            wram_we <= wram_write;

            if (wram_access) begin
                if (clear_busy)
                    wram_addr <= clear_addr;
                else if (y_read)
                    wram_addr <= {channel, y_index[3:0]};
                else if (weight_read)
                    wram_addr <= {channel, weight_index[4:1]};
                else
                    wram_addr <= {channel, write_index[4:1]};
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
        if (!rst_n)
            weighting <= 1'b0;
        else
            weighting <= updating && step >= WEIGHT_START;
    end

    // Gain and write data
    // y_read and weight_read never coincide with weight_write, so only the
    // clear takes priority over the write here and in the address chain.
    wire weight_data_load = clear_busy || weight_write;
    wire weight_data_clk;

    clock_gate u_gate_weight_data (
        .clk_in  (clk),
        .enable  (gain_load | weight_data_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (weight_data_clk)
    );

    always @(posedge weight_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain       <= 18'd0;
            wram_wdata <= 32'd0;
        end else begin
            if (gain_load)
                gain <= gain_next;
            if (weight_data_load)
                wram_wdata <= clear_busy ? 32'd0 : weight_saturated;
        end
    end

    // Reference delay
    wire reference_enable = lane_data_loaded || !settled;
    wire reference_clk;

    clock_gate u_gate_reference_delay (
        .clk_in  (clk),
        .enable  (reference_enable | ~rst_n),
        .test_en (scan_en),
        .clk_out (reference_clk)
    );

    always @(posedge reference_clk or negedge rst_n) begin
        if (!rst_n)
            reference_delay <= 18'd0;
        else
            reference_delay <= lane_data;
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

    wire y_sum_load = running && step >= Y_FIRST && step < Y_ROUND;
    wire y_sum_clk;

    clock_gate u_gate_y_sum (
        .clk_in  (clk),
        .enable  (y_sum_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (y_sum_clk)
    );

    always @(posedge y_sum_clk or negedge rst_n) begin
        if (!rst_n)
            y_sum <= 54'sd0;
        else if (y_sum_load)
            y_sum <= y_base + product_wide;
    end

    // y and the notch request fields
    wire y_load     = running && step == Y_ROUND;
    wire notch_load = running && step == E_STAGE;
    wire result_clk;

    clock_gate u_gate_result (
        .clk_in  (clk),
        .enable  (y_load | notch_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n)
            y <= 24'd0;
        else if (y_load)
            y <= y_saturated;
    end

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            notch_ch     <= 5'd0;
            notch_frozen <= 1'b0;
            notch_active <= 1'b0;
            error        <= 24'd0;
        end else if (notch_load) begin
            notch_ch     <= channel;
            notch_frozen <= frozen;
            notch_active <= active;
            error        <= active ? e_saturated : sample;
        end
    end

    // Notch request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            notch_req <= 1'b0;
        else
            notch_req <= notch_load;
    end

    assign notch_e = error;

    // Cycle counts
    reg  [15:0] frame_clock;
    wire [15:0] frame_length = frame_clock + 16'd1 + NOTCH_LATENCY;
    wire [15:0] update_length = {8'd0, step} + 16'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_clock <= 16'd0;
        else
            frame_clock <= (frame_done && init_done) ? 16'd1 : frame_clock + 16'd1;
    end

    // The frame maximum is compared under its load, which leaves the
    // 16-bit compare after the frame_clock add off the gate enable.
    wire update_max_load = clr_update || (running && cov_write && update_length > update_cycles_max);
    wire frame_max_load  = clr_frame || (notch_load && channel == 5'd31);
    wire cycles_max_clk;

    clock_gate u_gate_cycles_max (
        .clk_in  (clk),
        .enable  (update_max_load | frame_max_load | ~rst_n),
        .test_en (scan_en),
        .clk_out (cycles_max_clk)
    );

    always @(posedge cycles_max_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycles_max  <= 16'd0;
            update_cycles_max <= 16'd0;
        end else begin
            if (frame_max_load) begin
                if (clr_frame)
                    frame_cycles_max <= 16'd0;
                else if (frame_length > frame_cycles_max)
                    frame_cycles_max <= frame_length;
            end
            if (update_max_load)
                update_cycles_max <= clr_update ? 16'd0 : update_length;
        end
    end

    // Class B checks
`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (gamma_enable || g_next == g_sum)
                else $error("g_sum: input changed while its gate was closed");
            assert (gamma_enable || gamma_next == recip_gamma)
                else $error("recip_gamma: input changed while its gate was closed");
            assert (reference_enable || lane_data == reference_delay)
                else $error("reference_delay: input changed while its gate was closed");
            assert (broadcast_enable || lane_op_next == lane_op)
                else $error("lane_op: input changed while its gate was closed");
            assert (wram_command_enable || wram_access == wram_en)
                else $error("wram_en: input changed while its gate was closed");
            assert (wram_command_enable || wram_write == wram_we)
                else $error("wram_we: input changed while its gate was closed");
        end
    end
`endif

endmodule
