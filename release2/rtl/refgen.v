// Reference generator with the PLL on the stimulation current and the 16 harmonic references.
// Each frame starts a fixed 26-step schedule. It reads the phase of frame m-8 from the history
// words of the SRAM, looks up sin and cos of theta, the half-step sine of F0 and the eight
// harmonics of the old phase, one table read a cycle, and writes the current phase back into
// the history slot. The fit, the lock test and the loop update run between the lookups on the
// multiplier that the notch also uses, and the references and ref_active are ready at the
// last step.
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
    input             notch_moved,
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
    reg  signed [23:0] previous;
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
    reg  [16:0] half;
    reg  signed [25:0] wide_a;
    reg  signed [25:0] wide_b;
    reg  signed [25:0] least;
    reg  signed [51:0] energy;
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
        end else if (step == 5'd3) begin
            look_phase     <= {1'b0, cfg_f0[31:17]};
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

    // Shared multiplier, for the fit and the lock test here and four products in the notch.
    // A 26x26 product of the lock test takes two passes, wide_a times the low 17 bits of
    // wide_b and then times its signed high part.
    wire        wide_pass = step == 5'd2 || step == 5'd3 || (step >= 5'd16 && step <= 5'd19);
    wire        wide_high = step == 5'd3 || step == 5'd17 || step == 5'd19;
    wire        half_pass = step >= 5'd11 && step <= 5'd13;

    wire signed [31:0] mul_a = step == 5'd0 ? notch_mul_a
                             : step == 5'd9 ? pa
                             : step == 5'd10 ? pb
                             : step == 5'd11 ? {{8{current[23]}}, current}
                             : step == 5'd12 ? {{8{previous[23]}}, previous}
                             : step == 5'd13 ? {8'd0, cfg_lock_min}
                             : wide_pass ? {{6{wide_a[25]}}, wide_a}
                             : {{8{err[23]}}, err};
    wire signed [17:0] mul_b = step == 5'd0 ? notch_mul_b
                             : step == 5'd9 || step == 5'd14 ? sn
                             : half_pass ? {1'b0, half}
                             : wide_high ? {{9{wide_b[25]}}, wide_b[25:17]}
                             : wide_pass ? {1'b0, wide_b[16:0]}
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

    // Fit error and loop sums
    wire signed [26:0] err_full  = $signed({{3{current[23]}}, current}) - $signed(pred[50:25]);
    wire        err_over  = err_full[26:23] != 4'b0000 && err_full[26:23] != 4'b1111;
    wire signed [31:0] loop_word = step == 5'd17 ? pa : step == 5'd18 ? pb : integ;
    wire signed [32:0] loop_sum  = loop_word + term + $signed({32'd0, term_round});
    wire        loop_over = loop_sum[32] != loop_sum[31];
    wire [31:0] loop_sat  = loop_over ? {loop_sum[32], {31{~loop_sum[32]}}} : loop_sum[31:0];
    wire        lost      = was_locked && !locked;

    // Lock test
    // energy collects (i - ip)^2 + rnd(i sh, 16) rnd(ip sh, 16) - V^2, so the frame is good when
    // it ends non-negative. It needs 52 bits, as V^2 alone reaches 2^50.
    wire signed [25:0] step_size   = $signed({{2{current[23]}}, current}) - $signed({{2{previous[23]}}, previous});
    wire signed [41:0] scaled_sum  = product[41:0] + 42'sd32768;
    wire signed [25:0] scaled      = scaled_sum[41:16];
    wire signed [51:0] energy_term = step == 5'd5 || step == 5'd19 || step == 5'd21
                                   ? {product[34:0], 17'd0}
                                   : {{2{product[49]}}, product};
    wire signed [51:0] energy_base = step == 5'd4 ? 52'sd0 : energy;
    wire signed [51:0] energy_next = step >= 5'd20 ? energy_base - energy_term : energy_base + energy_term;
    wire        good = !energy[51];

    // V is held at 255 or more, the noise floor of the lock test. least is never negative, so
    // below 256 the floor is its low byte set to ones.
    wire        least_small = least[25:8] == 18'd0;
    wire [25:0] level       = {least[25:8], least[7:0] | {8{least_small}}};

    // rnd(pb, n) = (pb >> n) + pb[n-1], and pb itself for n = 0. Shifting 2 pb brings pb[n-1]
    // down to bit 0, which goes to the next adder as a carry so that no incrementer is needed.
    wire [4:0]  gain_shift = step == 5'd24 ? cfg_ki : cfg_kp;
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
            previous   <= 24'sd0;
            good_count <= 5'd0;
            bad_count  <= 3'd0;
            locked     <= 1'b0;
            sn         <= 18'sd0;
            cs         <= 18'sd0;
            pred       <= 51'sd0;
            err        <= 24'd0;
            half       <= 17'd0;
            wide_a     <= 26'sd0;
            wide_b     <= 26'sd0;
            least      <= 26'sd0;
            energy     <= 52'sd0;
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

            if (step == 5'd21)
                hist_slot <= hist_slot + 3'd1;

            if (step == 5'd8)
                sn <= sine_value;
            if (step == 5'd9)
                cs <= sine_value;

            // pred = rnd(pa sn + pb cs, 25)
            if (step == 5'd11)
                pred <= product + 51'sd16777216;
            if (step == 5'd12)
                pred <= pred + product;

            if (step == 5'd13)
                err <= err_over ? {err_full[26], {23{~err_full[26]}}} : err_full[23:0];

            // Lock test operands
            if (step == 5'd1) begin
                wide_a <= step_size;
                wide_b <= step_size;
            end
            if (step == 5'd10)
                half <= sine_value[16:0];
            if (step == 5'd12)
                previous <= current;
            if (step == 5'd13)
                wide_a <= scaled;
            if (step == 5'd14)
                wide_b <= scaled;
            if (step == 5'd15)
                least <= scaled;
            if (step == 5'd17) begin
                wide_a <= level;
                wide_b <= level;
            end
            if (step == 5'd4 || step == 5'd5 || (step >= 5'd18 && step <= 5'd21))
                energy <= energy_next;

            if (step == 5'd22)
                was_locked <= locked;
            if (step == 5'd22 && good) begin
                bad_count  <= 3'd0;
                good_count <= good_count + {4'd0, good_count != 5'd31};
                if (good_count >= 5'd15)
                    locked <= 1'b1;
            end
            if (step == 5'd22 && !good) begin
                good_count <= 5'd0;
                bad_count  <= bad_count + {2'd0, bad_count != 3'd7};
                if (bad_count >= 3'd3)
                    locked <= 1'b0;
            end

            // The current frame is the ninth history entry, so ref_active takes its flag here.
            if (step == 5'd23) begin
                hist_lock  <= {hist_lock[6:0], locked};
                ref_active <= locked && hist_lock == 8'hFF;
            end

            // rnd(err sn, 12) and rnd(err cs, 12), then the rounded loop gains, all in one register.
            // The fit moves before the lock test has finished, so a lost lock clears pa, pb and
            // integ afterwards at step 23. The zero pb then leaves integ at 0 and theta to step
            // by F0 alone.
            if (step == 5'd16 || step == 5'd17)
                term <= (product + 50'sd2048) >>> 12;
            if (step == 5'd17)
                pa <= loop_sat;
            if (step == 5'd18)
                pb <= loop_sat;
            if (step == 5'd23 && lost) begin
                pa    <= 32'sd0;
                pb    <= 32'sd0;
                integ <= 32'sd0;
            end
            if (step == 5'd24)
                term <= pb_half[32:1];
            if (step == 5'd25) begin
                integ <= loop_sat;
                term  <= pb_half[32:1];
            end
            term_round <= (step == 5'd24 || step == 5'd25) && pb_half[0];
            if (step == 5'd26)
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
    // The history word of the slot is read at step 1 and rewritten with theta at step 21, after
    // the last lookup. A notch pair may start only when no schedule runs or starts, since the
    // schedule's first read is loaded at the end of its step 1.
    wire        look_issue = step >= 5'd2 && step <= 5'd20;
    wire        hist_issue = step == 5'd1 || step == 5'd21;
    wire [7:0]  hist_addr  = {5'b11100, hist_slot};

    assign ram_free = step == 5'd0 && !frame_done && !pending;

    reg         ram_en_next;
    reg         ram_we_next;
    reg  [7:0]  ram_addr_next;
    reg  [31:0] ram_wdata_next;

    always @(*) begin
        ram_en_next    = notch_ram_en;
        ram_we_next    = notch_ram_we;
        ram_addr_next  = notch_ram_addr;
        ram_wdata_next = notch_ram_wdata;
        if (init_busy) begin
            ram_en_next    = 1'b1;
            ram_we_next    = 1'b1;
            ram_addr_next  = init_addr;
            ram_wdata_next = rom_data;
        end else if (hist_issue) begin
            ram_en_next    = 1'b1;
            ram_we_next    = step == 5'd21;
            ram_addr_next  = hist_addr;
            ram_wdata_next = theta;
        end else if (look_issue) begin
            ram_en_next    = 1'b1;
            ram_we_next    = 1'b0;
            ram_addr_next  = sine_addr;
            ram_wdata_next = ram_wdata;
        end
    end

    // The commands load in every cycle in which their input can move: the initialization, the
    // whole schedule (steps 22 to 26 hand the SRAM back to the notch), the cycle after each
    // notch clock, the cycle after any access (so that ram_en and ram_we fall back to 0 when
    // the initialization ends) and the first cycle after reset.
    reg  settled;
    wire command_enable = init_busy | (step != 5'd0) | notch_moved | ram_en | ~settled;
    wire command_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settled <= 1'b0;
        else
            settled <= 1'b1;
    end

    clock_gate u_gate_command (
        .clk_in  (clk),
        .enable  (command_enable | ~rst_n),
        .test_en (scan_en),
        .clk_out (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_en    <= 1'b0;
            ram_we    <= 1'b0;
            ram_addr  <= 8'd0;
            ram_wdata <= 32'd0;
        end else begin
            ram_en    <= ram_en_next;
            ram_we    <= ram_we_next;
            ram_addr  <= ram_addr_next;
            ram_wdata <= ram_wdata_next;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && !command_enable) begin
            if (ram_en_next != ram_en)
                $error("ram_en: input changed while its gate was closed");
            if (ram_we_next != ram_we)
                $error("ram_we: input changed while its gate was closed");
            if (ram_addr_next != ram_addr)
                $error("ram_addr: input changed while its gate was closed");
            if (ram_wdata_next != ram_wdata)
                $error("ram_wdata: input changed while its gate was closed");
        end
    end
`endif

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
        .bist_din  (bist_din),
        .scan_en   (scan_en)
    );

endmodule
