// Reference generator with the PLL on the stimulation current and the 16 harmonic references.
// Each frame starts a fixed 26-step schedule. It reads the phase of frame m-8 from the history
// words of the SRAM, stores the current phase in its place, and looks up sin and cos of theta
// and of the eight harmonics of the old phase, one table read a cycle. The fit, lock and loop
// update run between the lookups on the multiplier that the notch also uses, and the
// references and ref_active are ready at the last step.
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
    input             notch_engaged,
    input             notch_ram_en,
    input             notch_ram_we,
    input      [7:0]  notch_ram_addr,
    input      [31:0] notch_ram_wdata,
    input      [31:0] notch_mul_a,
    input      [17:0] notch_mul_b,
    output signed [49:0] product,
    input             bist_en,
    input             bist_men,
    input             bist_wen,
    input             bist_ren,
    input      [7:0]  bist_addr,
    input      [31:0] bist_din,
    output     [31:0] ram_rdata
);

    localparam LAST_STEP = 5'd26;

    reg  [4:0]  step;
    reg         pending;
    reg  [2:0]  hist_slot;
    reg  [7:0]  hist_lock;

    reg  [31:0] theta;
    reg  signed [31:0] pa;
    reg  signed [31:0] pb;
    reg  signed [31:0] integ;
    reg  [24:0] peak;
    reg  [4:0]  good_count;
    reg  [2:0]  bad_count;

    reg  [15:0] look_phase;
    reg  [31:0] theta_h;
    reg  [31:0] harmonic_phase;
    reg  signed [17:0] sn;
    reg  signed [17:0] cs;
    reg  [287:0] refs;

    reg  signed [50:0] pred;
    reg  [23:0] err;
    reg  [24:0] amp;
    reg         good;
    reg         was_locked;
    reg  signed [31:0] term;
    reg         term_round;

    reg         ram_en;
    reg         ram_we;
    reg  [7:0]  ram_addr;
    reg  [31:0] ram_wdata;

    wire [31:0] rom_data;
    wire [7:0]  sine_addr;
    wire signed [17:0] sine_value;

    // A notch sequence that has begun keeps the SRAM and the multiplier, so a frame_done in
    // it waits (only after an overrun). Otherwise the schedule goes first and the notch waits.
    wire start = (frame_done || pending) && !notch_engaged;

    wire clk_pll;

    // The gate also opens in reset, so that a simulation that starts with rst_n already low
    // still resets the flops behind it.
    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (frame_done | pending | (step != 5'd0) | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_pll)
    );

    // Lookup phases
    always @(posedge clk_pll or negedge rst_n) begin
        if (!rst_n) begin
            look_phase     <= 16'd0;
            theta_h        <= 32'd0;
            harmonic_phase <= 32'd0;
        end else if (step == 5'd1) begin
            look_phase     <= theta[31:16];
        end else if (step == 5'd2) begin
            look_phase     <= theta[31:16] + 16'h4000;
        end else if (step == 5'd4) begin
            look_phase     <= ram_rdata[31:16];
            theta_h        <= ram_rdata;
            harmonic_phase <= ram_rdata;
        end else if (step[0]) begin
            look_phase     <= harmonic_phase[31:16] + 16'h4000;
            if (step < 5'd18)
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

    // Shared multiplier, for pa sn, pb cs, err sn and err cs here and four products in the notch
    wire signed [31:0] mul_a = step == 5'd0 ? notch_mul_a
                             : step == 5'd9 ? pa
                             : step == 5'd10 ? pb
                             : {{8{err[23]}}, err};
    wire signed [17:0] mul_b = step == 5'd0 ? notch_mul_b
                             : step == 5'd9 || step == 5'd14 ? sn
                             : cs;

    front_multiplier u_mul (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  ((step != 5'd0) | notch_engaged),
        .a       (mul_a),
        .b       (mul_b),
        .product (product)
    );

    // Fit error, lock test and loop sums
    wire signed [26:0] err_full  = $signed({{3{current[23]}}, current}) - $signed(pred[50:25]);
    wire        err_over  = err_full[26:23] != 4'b0000 && err_full[26:23] != 4'b1111;
    wire [23:0] err_abs   = (err ^ {24{err[23]}}) + {23'd0, err[23]};
    wire [32:0] amp_sum   = {1'b0, term} + {1'b0, pb ^ {32{pb[31]}}} + {32'd0, pb[31]};
    wire signed [31:0] loop_word = step == 5'd17 ? pa : step == 5'd18 ? pb : integ;
    wire signed [32:0] loop_sum  = loop_word + term + $signed({32'd0, term_round});
    wire        loop_over = loop_sum[32] != loop_sum[31];
    wire [31:0] loop_sat  = loop_over ? {loop_sum[32], {31{~loop_sum[32]}}} : loop_sum[31:0];
    wire        lost      = was_locked && !locked;

    // rnd(pb, n) = (pb >> n) + pb[n-1], and pb itself for n = 0. Shifting 2 pb brings pb[n-1]
    // down to bit 0, which goes to the next adder as a carry so that no incrementer is needed.
    wire [4:0]  gain_shift = step == 5'd19 ? cfg_ki : cfg_kp;
    wire signed [32:0] pb_half   = $signed({pb, 1'b0}) >>> gain_shift;

    // Schedule
    always @(posedge clk_pll or negedge rst_n) begin
        if (!rst_n) begin
            step       <= 5'd0;
            pending    <= 1'b0;
            ref_ready  <= 1'b0;
            ref_active <= 1'b0;
            hist_slot  <= 3'd0;
            hist_lock  <= 8'd0;
            theta      <= 32'd0;
            pa         <= 32'sd0;
            pb         <= 32'sd0;
            integ      <= 32'sd0;
            peak       <= 25'd0;
            good_count <= 5'd0;
            bad_count  <= 3'd0;
            locked     <= 1'b0;
            sn         <= 18'sd0;
            cs         <= 18'sd0;
            pred       <= 51'sd0;
            err        <= 24'd0;
            amp        <= 25'd0;
            good       <= 1'b0;
            was_locked <= 1'b0;
            term       <= 32'sd0;
            term_round <= 1'b0;
        end else begin
            if (frame_done)
                ref_ready <= 1'b0;
            if (start) begin
                step    <= 5'd1;
                pending <= 1'b0;
            end else if (frame_done) begin
                pending <= 1'b1;
            end else if (step == LAST_STEP) begin
                step      <= 5'd0;
                ref_ready <= 1'b1;
            end else if (step != 5'd0) begin
                step <= step + 5'd1;
            end

            if (step == 5'd4)
                hist_slot <= hist_slot + 3'd1;

            if (step == 5'd8)
                sn <= sine_value;
            if (step == 5'd9)
                cs <= sine_value;

            // amp = (|pa| + |pb|) >> 8, before the fit moves
            if (step == 5'd9)
                term <= (pa ^ {32{pa[31]}}) + {31'd0, pa[31]};
            if (step == 5'd10)
                amp <= amp_sum[32:8];

            // pred = rnd(pa sn + pb cs, 25)
            if (step == 5'd11)
                pred <= product + 51'sd16777216;
            if (step == 5'd12)
                pred <= pred + product;

            if (step == 5'd13)
                err <= err_over ? {err_full[26], {23{~err_full[26]}}} : err_full[23:0];

            // Lock test, the amplitude compares first and the residual once err is known
            if (step == 5'd11)
                good <= amp >= {1'b0, cfg_lock_min} && amp >= {1'b0, peak[24:1]};
            if (step == 5'd14)
                good <= good && err_abs <= {2'd0, amp[24:3]};

            if (step == 5'd15)
                was_locked <= locked;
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

            // Held amplitude: the decay at step 15 and the max with amp, or amp alone, once
            // the new lock flag is known
            if (step == 5'd15)
                peak <= peak - {8'd0, peak[24:8]};
            if (step == 5'd16 && (!locked || amp > peak))
                peak <= amp;

            // The current frame is the ninth history entry, so ref_active takes its flag here.
            if (step == 5'd16) begin
                hist_lock  <= {hist_lock[6:0], locked};
                ref_active <= locked && hist_lock == 8'hFF;
            end

            // rnd(err sn, 12) and rnd(err cs, 12), then the rounded loop gains, all in one register.
            // A lost lock clears pa, pb and integ instead, and the zero pb then leaves integ at 0
            // and theta to step by F0 alone.
            if (step == 5'd16 || step == 5'd17)
                term <= (product + 50'sd2048) >>> 12;
            if (step == 5'd17) begin
                pa <= lost ? 32'sd0 : loop_sat;
                if (lost)
                    integ <= 32'sd0;
            end
            if (step == 5'd18)
                pb <= lost ? 32'sd0 : loop_sat;
            if (step == 5'd19)
                term <= pb_half[32:1];
            if (step == 5'd20) begin
                integ <= loop_sat;
                term  <= pb_half[32:1];
            end
            term_round <= (step == 5'd19 || step == 5'd20) && pb_half[0];
            if (step == 5'd21)
                theta <= theta + cfg_f0 + integ + term + term_round;
        end
    end

    // References x[0] to x[15], shifted in as the lookups finish
    wire clk_refs;

    clock_gate u_gate_refs (
        .clk_in  (clk),
        .enable  ((step >= 5'd11) | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_refs)
    );

    always @(posedge clk_refs or negedge rst_n) begin
        if (!rst_n)
            refs <= 288'd0;
        else
            refs <= {sine_value, refs[287:18]};
    end

    assign ref_x = refs[18*ref_sel +: 18];
    assign x0    = refs[17:0];
    assign x1    = refs[35:18];

    // SRAM commands
    // The history word of the slot is read at step 1 and rewritten with theta at step 4. A notch
    // pair may start only when no schedule runs or starts, since the schedule's first read is
    // loaded at the end of its step 1.
    wire        look_issue = step >= 5'd2 && step <= 5'd20;
    wire        hist_issue = step == 5'd1 || step == 5'd4;
    wire [7:0]  hist_addr  = {5'b11100, hist_slot};

    assign ram_free = step == 5'd0 && !frame_done && !pending;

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
        end else if (hist_issue) begin
            ram_en    <= 1'b1;
            ram_we    <= step == 5'd4;
            ram_addr  <= hist_addr;
            ram_wdata <= theta;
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

    // The table ROM gives 0 above address 128, so one init pass also clears the notch weights
    // and the phase history.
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
