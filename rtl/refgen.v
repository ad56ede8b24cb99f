// Reference generator: PLL on the stimulation current and the 16 harmonic references.
// Each frame_done starts a fixed 25-step schedule. Steps 1 to 18 read the sine table for
// sin and cos of theta and for the eight harmonics of the oldest stored phase, one lookup a
// cycle. The fit, lock and loop update run on one multiplier between the lookups, and the
// references and ref_active are ready at the last step. The SRAM also holds the notch
// weights, and the notch may only start an access pair while no schedule runs.
module refgen (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             frame_done,
    input      [23:0] current,
    input      [31:0] cfg_f0,
    input      [4:0]  cfg_kp,
    input      [4:0]  cfg_ki,
    input      [23:0] cfg_lock_min,
    input             init_busy,
    input      [7:0]  init_addr,
    output reg        locked,
    output reg        ref_ready,
    output reg        ref_active,
    input      [3:0]  ref_sel,
    output     [17:0] ref_x,
    output     [17:0] x0,
    output     [17:0] x1,
    output            ram_free,
    input             notch_ram_en,
    input             notch_ram_we,
    input      [7:0]  notch_ram_addr,
    input      [31:0] notch_ram_wdata,
    input             bist_en,
    input             bist_men,
    input             bist_wen,
    input             bist_ren,
    input      [7:0]  bist_addr,
    input      [31:0] bist_din,
    output     [31:0] ram_rdata
);

    localparam LAST_STEP = 5'd24;

    reg  [4:0]  step;

    reg  [31:0] theta;
    reg  signed [31:0] pa;
    reg  signed [31:0] pb;
    reg  signed [31:0] integ;
    reg  [4:0]  good_count;
    reg  [2:0]  bad_count;

    // The ninth history entry is the current frame, which is used before it is stored.
    reg  [255:0] hist_theta;
    reg  [7:0]   hist_lock;

    reg  [15:0] look_phase;
    reg  [31:0] harmonic_phase;
    reg  signed [17:0] sn;
    reg  signed [17:0] cs;
    reg  [287:0] refs;

    reg  signed [50:0] pred;
    reg  [23:0] err;
    reg  [23:0] err_abs;
    reg  [24:0] amp;
    reg         good;
    reg  signed [29:0] round_term;
    reg  signed [31:0] shift_term;

    reg         ram_en;
    reg         ram_we;
    reg  [7:0]  ram_addr;
    reg  [31:0] ram_wdata;

    wire [31:0] rom_data;
    wire [7:0]  sine_addr;
    wire signed [17:0] sine_value;
    wire signed [49:0] product;

    wire clk_pll;

    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (frame_done | (step != 5'd0)),
        .test_en (scan_en),
        .clk_out (clk_pll)
    );

    wire [31:0] theta_h = hist_theta[255:224];

    // Sine lookups
    always @(posedge clk_pll or negedge rst_n) begin
        if (!rst_n) begin
            look_phase     <= 16'd0;
            harmonic_phase <= 32'd0;
        end else if (frame_done) begin
            look_phase     <= theta[31:16];
            harmonic_phase <= theta_h;
        end else if (step == 5'd1) begin
            look_phase     <= theta[31:16] + 16'h4000;
        end else if (step[0]) begin
            look_phase     <= harmonic_phase[31:16] + 16'h4000;
            if (step < 5'd16)
                harmonic_phase <= harmonic_phase + theta_h;
        end else begin
            look_phase     <= harmonic_phase[31:16];
        end
    end

    sine_lookup u_sine (
        .clk        (clk_pll),
        .rst_n      (rst_n),
        .phase      (look_phase),
        .table_addr (sine_addr),
        .table_word (ram_rdata),
        .value      (sine_value)
    );

    // Multiplier operands by step: pa sn, pb cs, then err sn, err cs
    wire signed [31:0] mul_a = step == 5'd8 ? pa : step == 5'd9 ? pb : {{8{err[23]}}, err};
    wire signed [17:0] mul_b = step == 5'd8 || step == 5'd13 ? sn : cs;

    front_multiplier u_mul (
        .clk     (clk_pll),
        .rst_n   (rst_n),
        .a       (mul_a),
        .b       (mul_b),
        .product (product)
    );

    // Fit error and lock test
    wire signed [26:0] err_full = $signed({{3{current[23]}}, current}) - $signed(pred[50:25]);
    wire        err_over = err_full[26:23] != 4'b0000 && err_full[26:23] != 4'b1111;
    wire [32:0] amp_sum  = {1'b0, pa ^ {32{pa[31]}}} + {1'b0, pb ^ {32{pb[31]}}} + pa[31] + pb[31];

    // Fit and loop updates
    wire signed [32:0] pa_sum    = pa + round_term;
    wire signed [32:0] pb_sum    = pb + round_term;
    wire signed [32:0] integ_sum = integ + shift_term;

    // Schedule
    always @(posedge clk_pll or negedge rst_n) begin
        if (!rst_n) begin
            step       <= 5'd0;
            ref_ready  <= 1'b0;
            ref_active <= 1'b0;
            theta      <= 32'd0;
            pa         <= 32'sd0;
            pb         <= 32'sd0;
            integ      <= 32'sd0;
            good_count <= 5'd0;
            bad_count  <= 3'd0;
            locked     <= 1'b0;
            hist_theta <= 256'd0;
            hist_lock  <= 8'd0;
            sn         <= 18'sd0;
            cs         <= 18'sd0;
            refs       <= 288'd0;
            pred       <= 51'sd0;
            err        <= 24'd0;
            err_abs    <= 24'd0;
            amp        <= 25'd0;
            good       <= 1'b0;
            round_term <= 30'sd0;
            shift_term <= 32'sd0;
        end else if (frame_done) begin
            step      <= 5'd1;
            ref_ready <= 1'b0;
        end else begin
            if (step == LAST_STEP) begin
                step      <= 5'd0;
                ref_ready <= 1'b1;
            end else begin
                step <= step + 5'd1;
            end

            if (step == 5'd7)
                sn <= sine_value;
            if (step == 5'd8)
                cs <= sine_value;
            if (step >= 5'd9)
                refs[18*(step - 5'd9) +: 18] <= sine_value;

            if (step == 5'd8)
                amp <= amp_sum[32:8];

            // pred = rnd(pa sn + pb cs, 25)
            if (step == 5'd10)
                pred <= product + 51'sd16777216;
            if (step == 5'd11)
                pred <= pred + product;

            if (step == 5'd12)
                err <= err_over ? {err_full[26], {23{~err_full[26]}}} : err_full[23:0];
            if (step == 5'd13)
                err_abs <= (err ^ {24{err[23]}}) + {23'd0, err[23]};
            if (step == 5'd14)
                good <= amp >= {1'b0, cfg_lock_min} && err_abs <= {2'd0, amp[24:3]};

            if (step == 5'd15 && good) begin
                bad_count  <= 3'd0;
                good_count <= good_count + {4'd0, good_count != 5'd31};
                if (good_count >= 5'd15)
                    locked <= 1'b1;
            end
            if (step == 5'd15 && !good) begin
                good_count <= 5'd0;
                bad_count  <= bad_count + {2'd0, bad_count != 3'd7};
                if (bad_count >= 3'd3)
                    locked <= 1'b0;
            end

            // rnd(err sn, 12) and rnd(err cs, 12) share one register
            if (step == 5'd15 || step == 5'd16)
                round_term <= (product + 50'sd2048) >>> 12;

            if (step == 5'd16) begin
                hist_theta <= {hist_theta[223:0], theta};
                hist_lock  <= {hist_lock[6:0], locked};
                ref_active <= locked && hist_lock == 8'hFF;
            end

            if (step == 5'd16)
                pa <= pa_sum[32] != pa_sum[31] ? {pa_sum[32], {31{~pa_sum[32]}}} : pa_sum[31:0];
            if (step == 5'd17)
                pb <= pb_sum[32] != pb_sum[31] ? {pb_sum[32], {31{~pb_sum[32]}}} : pb_sum[31:0];

            if (step == 5'd18)
                shift_term <= pb >>> cfg_ki;
            if (step == 5'd19) begin
                integ      <= integ_sum[32] != integ_sum[31] ? {integ_sum[32], {31{~integ_sum[32]}}} : integ_sum[31:0];
                shift_term <= pb >>> cfg_kp;
            end
            if (step == 5'd20)
                theta <= theta + cfg_f0 + integ + shift_term;
        end
    end

    assign ref_x = refs[18*ref_sel +: 18];
    assign x0    = refs[17:0];
    assign x1    = refs[35:18];

    // SRAM commands
    // A notch access pair starts only when no schedule runs in this cycle or the next, because
    // the first lookup is loaded at the end of step 1.
    wire look_issue = step != 5'd0 && step < 5'd19;

    assign ram_free = step == 5'd0 && !frame_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_en    <= 1'b0;
            ram_we    <= 1'b0;
            ram_addr  <= 8'd0;
            ram_wdata <= 32'd0;
        end else if (init_busy) begin
            ram_en    <= 1'b1;
            ram_we    <= 1'b1;
            ram_addr  <= init_addr;
            ram_wdata <= rom_data;
        end else if (look_issue) begin
            ram_en    <= 1'b1;
            ram_we    <= 1'b0;
            ram_addr  <= sine_addr;
        end else begin
            ram_en    <= notch_ram_en;
            ram_we    <= notch_ram_we;
            ram_addr  <= notch_ram_addr;
            ram_wdata <= notch_ram_wdata;
        end
    end

    // The table ROM returns 0 above address 128, so the same init pass clears the notch weights.
    sine_rom u_rom (
        .addr (init_addr),
        .data (rom_data)
    );

    sram_1p256x32 u_ram (
        .clk       (clk),
        .en        (ram_en),
        .we        (ram_we),
        .addr      (ram_addr),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

endmodule
