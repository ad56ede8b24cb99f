// Unit bench of rls_engine against vectors from the specification's arithmetic
`timescale 1ns/1ps
module rls_engine_unit_tb;

    parameter LANES = 4;
    localparam MAX_FRAMES = 16;
    localparam FRAME_WORDS = 82;

    reg clk = 1'b0;
    always #4.717 clk = ~clk;

    reg         dp_rst_n = 1'b0;
    reg  [3:0]  cfg_s = 4'd12;
    reg         frame_done = 1'b0;
    reg         init_start = 1'b0;
    reg         init_done = 1'b0;
    reg         blank_done = 1'b0;
    reg         ref_ready = 1'b0;
    reg         ref_active = 1'b0;
    reg         clr_update = 1'b0;
    reg         clr_frame = 1'b0;
    wire        rls_init_done;
    wire [4:0]  stage_sel;
    wire [3:0]  ref_sel;
    wire        notch_req;
    wire [4:0]  notch_ch;
    wire [23:0] notch_e;
    wire        notch_frozen;
    wire        notch_active;
    wire [15:0] update_cycles_max;
    wire [15:0] frame_cycles_max;
    wire        overrun;
    wire [255:0] bank_dout;
    wire [31:0] wram_dout;

    reg  [23:0] frame_d [0:31];
    reg         frame_frozen [0:31];
    reg  [17:0] frame_x [0:15];

    rls_engine #(.LANES(LANES)) dut (
        .clk               (clk),
        .dp_rst_n          (dp_rst_n),
        .scan_en           (1'b0),
        .cfg_s             (cfg_s),
        .frame_done        (frame_done),
        .init_start        (init_start),
        .init_done         (init_done),
        .rls_init_done     (rls_init_done),
        .blank_done        (blank_done),
        .stage_sel         (stage_sel),
        .stage_d           (frame_d[stage_sel]),
        .stage_frozen      (frame_frozen[stage_sel]),
        .ref_ready         (ref_ready),
        .ref_active        (ref_active),
        .ref_sel           (ref_sel),
        .ref_x             (frame_x[ref_sel]),
        .notch_req         (notch_req),
        .notch_ch          (notch_ch),
        .notch_e           (notch_e),
        .notch_frozen      (notch_frozen),
        .notch_active      (notch_active),
        .update_cycles_max (update_cycles_max),
        .frame_cycles_max  (frame_cycles_max),
        .overrun           (overrun),
        .clr_update        (clr_update),
        .clr_frame         (clr_frame),
        .bist_en           (1'b0),
        .bist_wen          (1'b0),
        .bist_ren          (1'b0),
        .bist_men_1k       (1'b0),
        .bist_men_512      (1'b0),
        .bist_addr         (10'd0),
        .bist_din          (32'd0),
        .bank_dout         (bank_dout),
        .wram_dout         (wram_dout)
    );

    // Vectors
    reg [31:0] meta [0:1];
    reg [31:0] init_p [0:8191];
    reg [31:0] init_w [0:511];
    reg [31:0] frames [0:MAX_FRAMES*FRAME_WORDS-1];
    reg [23:0] expect_e [0:MAX_FRAMES*32-1];
    reg [31:0] expect_p [0:MAX_FRAMES*8192-1];
    reg [31:0] expect_w [0:MAX_FRAMES*512-1];

    // Memory access through the kit models
    function automatic [31:0] bank_word(input integer bank, input integer address);
        case (bank)
            0: bank_word = dut.u_cov.g_bank[0].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            1: bank_word = dut.u_cov.g_bank[1].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            2: bank_word = dut.u_cov.g_bank[2].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            3: bank_word = dut.u_cov.g_bank[3].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            4: bank_word = dut.u_cov.g_bank[4].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            5: bank_word = dut.u_cov.g_bank[5].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            6: bank_word = dut.u_cov.g_bank[6].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            default: bank_word = dut.u_cov.g_bank[7].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        endcase
    endfunction

    task automatic set_bank_word(input integer bank, input integer address, input [31:0] value);
        case (bank)
            0: dut.u_cov.g_bank[0].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
            1: dut.u_cov.g_bank[1].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
            2: dut.u_cov.g_bank[2].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
            3: dut.u_cov.g_bank[3].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
            4: dut.u_cov.g_bank[4].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
            5: dut.u_cov.g_bank[5].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
            6: dut.u_cov.g_bank[6].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
            default: dut.u_cov.g_bank[7].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
        endcase
    endtask

    function automatic [31:0] p_word(input integer channel, input integer row, input integer column);
        p_word = bank_word(row % 8, 32 * channel + 16 * (row / 8) + column);
    endfunction

    // Bank pins
    wire [7:0] bank_write = {dut.u_cov.g_bank[7].wr_en, dut.u_cov.g_bank[6].wr_en, dut.u_cov.g_bank[5].wr_en,
                             dut.u_cov.g_bank[4].wr_en, dut.u_cov.g_bank[3].wr_en, dut.u_cov.g_bank[2].wr_en,
                             dut.u_cov.g_bank[1].wr_en, dut.u_cov.g_bank[0].wr_en};
    wire [7:0] bank_read  = {dut.u_cov.g_bank[7].rd_en, dut.u_cov.g_bank[6].rd_en, dut.u_cov.g_bank[5].rd_en,
                             dut.u_cov.g_bank[4].rd_en, dut.u_cov.g_bank[3].rd_en, dut.u_cov.g_bank[2].rd_en,
                             dut.u_cov.g_bank[1].rd_en, dut.u_cov.g_bank[0].rd_en};

    // Notch requests and cycle counts
    integer cycle = 0;
    integer errors = 0;
    integer requests = 0;
    integer last_request = -100;
    integer frame_index = 0;
    integer checking = 1;
    integer restart_order = 0;
    integer channel_start = 0;
    integer channel_full = 0;
    integer channel_number = 0;
    integer last_write = 0;
    integer longest_update = 0;
    integer shortest_update = 100000;
    integer full_updates = 0;
    integer traced = 0;
    integer first_read = -1;
    integer last_read = -1;
    integer read_gap_start = -1;
    integer read_gap_end = -1;
    integer recip_start = -1;
    integer recip_done = -1;
    integer gamma_first = -1;
    integer trace_start = 0;
    integer trace_write = 0;
    integer gamma_last = -1;
    integer request_step = -1;
    integer skip_length = 0;
    integer previous_start = 0;
    integer previous_full = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (notch_req) begin
            if (cycle - last_request < 20) begin
                $display("FAIL notch requests %0d cycles apart", cycle - last_request);
                errors = errors + 1;
            end
            last_request = cycle;
            if (!checking && notch_ch != restart_order) begin
                $display("FAIL notch ch %0d after the restart, expected %0d", notch_ch, restart_order);
                errors = errors + 1;
            end
            restart_order = (notch_ch + 1) % 32;
            if (checking && (notch_ch != requests % 32 || notch_e != expect_e[frame_index*32 + notch_ch])) begin
                $display("FAIL frame %0d notch ch %0d e %h expected ch %0d e %h", frame_index, notch_ch, notch_e,
                         requests % 32, expect_e[frame_index*32 + requests % 32]);
                errors = errors + 1;
            end
            if (checking && notch_frozen != frame_frozen[notch_ch] || notch_active != ref_active) begin
                $display("FAIL frame %0d notch ch %0d flags", frame_index, notch_ch);
                errors = errors + 1;
            end
            requests = requests + 1;
        end

        // One update: from its first step to its last covariance write
        if (dut.u_ctrl.state == 2'd2 && dut.u_ctrl.step == 8'd0) begin
            if (channel_full && last_write >= channel_start) begin
                if (last_write - channel_start + 1 > longest_update)
                    longest_update = last_write - channel_start + 1;
                if (last_write - channel_start + 1 < shortest_update)
                    shortest_update = last_write - channel_start + 1;
            end
            if (!previous_full && channel_start > previous_start && cycle - channel_start < 100)
                skip_length = cycle - channel_start;
            previous_start = channel_start;
            previous_full = channel_full;
            channel_start = cycle;
            channel_full = ref_active && !frame_frozen[stage_sel - 5'd1];
            channel_number = channel_number + 1;
            if (channel_full && traced == 0) begin
                traced = 1;
                trace_start = cycle;
            end
            else if (traced == 1)
                traced = 2;
        end
        if (bank_write != 8'd0 && rls_init_done)
            last_write = cycle;

        // Schedule of the first full update
        if (traced == 1) begin
            if (bank_read != 8'd0 && first_read < 0)
                first_read = cycle;
            if (bank_read == 8'd0 && last_read == cycle - 1 && read_gap_start < 0)
                read_gap_start = cycle;
            if (bank_read != 8'd0 && read_gap_start >= 0 && read_gap_end < 0)
                read_gap_end = cycle;
            if (bank_read != 8'd0)
                last_read = cycle;
            if (dut.u_recip.start)
                recip_start = cycle;
            if (dut.u_recip.busy)
                recip_done = cycle + 1;
            if (dut.u_lane0.in_op == 3'd2 && gamma_first < 0)
                gamma_first = cycle;
            if (bank_write != 8'd0)
                trace_write = cycle;
            if (dut.u_lane0.m2_op == 3'd2)
                gamma_last = cycle;
            if (notch_req)
                request_step = cycle;
        end
    end

    always @(posedge clk) begin
        if (dut.u_ctrl.state == 2'd0 && channel_full && last_write >= channel_start && cycle > 10) begin
            if (last_write - channel_start + 1 > longest_update)
                longest_update = last_write - channel_start + 1;
            if (last_write - channel_start + 1 < shortest_update)
                shortest_update = last_write - channel_start + 1;
            channel_full = 0;
        end
    end

    // Watchdog
    initial begin
        #50000000;
        $display("FAIL watchdog");
        $finish;
    end

    string folder;
    integer frame_count;
    integer preload;
    integer m;
    integer c;
    integer i;
    integer j;
    integer mismatches;
    integer compared;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/dp/unit/steady";
        $readmemh({folder, "/meta.hex"}, meta);
        $readmemh({folder, "/init_p.hex"}, init_p);
        $readmemh({folder, "/init_w.hex"}, init_w);
        $readmemh({folder, "/frames.hex"}, frames);
        $readmemh({folder, "/expect_e.hex"}, expect_e);
        $readmemh({folder, "/expect_p.hex"}, expect_p);
        $readmemh({folder, "/expect_w.hex"}, expect_w);
        frame_count = meta[0];
        preload = meta[1];

        for (c = 0; c < 32; c = c + 1) begin
            frame_d[c] = 24'd0;
            frame_frozen[c] = 1'b0;
        end
        for (j = 0; j < 16; j = j + 1)
            frame_x[j] = 18'd0;

        // Reset and initialization
        repeat (5) @(negedge clk);
        dp_rst_n = 1'b1;
        repeat (3) @(negedge clk);
        init_start = 1'b1;
        @(negedge clk);
        init_start = 1'b0;
        while (!rls_init_done)
            @(negedge clk);
        repeat (4) @(negedge clk);
        init_done = 1'b1;

        // Initialized state
        mismatches = 0;
        for (c = 0; c < 32; c = c + 1) begin
            for (i = 0; i < 16; i = i + 1) begin
                for (j = 0; j < 16; j = j + 1)
                    if (p_word(c, i, j) != ((i == j) ? 32'h2000_0000 : 32'd0))
                        mismatches = mismatches + 1;
                if (dut.u_ctrl.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[16*c + i] != 32'd0)
                    mismatches = mismatches + 1;
            end
        end
        if (mismatches != 0) begin
            $display("FAIL initialization: %0d words wrong", mismatches);
            errors = errors + 1;
        end

        if (preload != 0) begin
            for (c = 0; c < 32; c = c + 1)
                for (i = 0; i < 16; i = i + 1) begin
                    for (j = 0; j < 16; j = j + 1)
                        set_bank_word(i % 8, 32 * c + 16 * (i / 8) + j, init_p[256*c + 16*i + j]);
                    dut.u_ctrl.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[16*c + i] = init_w[16*c + i];
                end
        end

        compared = 0;
        for (m = 0; m < frame_count; m = m + 1) begin
            frame_index = m;
            cfg_s = frames[m*FRAME_WORDS][3:0];
            ref_active = frames[m*FRAME_WORDS + 1][0];
            for (j = 0; j < 16; j = j + 1)
                frame_x[j] = frames[m*FRAME_WORDS + 2 + j][17:0];
            for (c = 0; c < 32; c = c + 1) begin
                frame_d[c] = frames[m*FRAME_WORDS + 18 + c][23:0];
                frame_frozen[c] = frames[m*FRAME_WORDS + 50 + c][0];
            end

            frame_done = 1'b1;
            blank_done = 1'b0;
            ref_ready = 1'b0;
            @(negedge clk);
            frame_done = 1'b0;
            repeat (30) @(negedge clk);
            blank_done = 1'b1;
            ref_ready = 1'b1;
            while (requests < 32 * (m + 1))
                @(negedge clk);
            while (dut.u_ctrl.state != 2'd0)
                @(negedge clk);
            repeat (10) @(negedge clk);

            mismatches = 0;
            for (c = 0; c < 32; c = c + 1) begin
                for (i = 0; i < 16; i = i + 1) begin
                    for (j = 0; j < 16; j = j + 1)
                        if (p_word(c, i, j) != expect_p[m*8192 + 256*c + 16*i + j]) begin
                            if (mismatches < 8)
                                $display("FAIL frame %0d ch %0d P[%0d][%0d] = %h expected %h", m, c, i, j,
                                         p_word(c, i, j), expect_p[m*8192 + 256*c + 16*i + j]);
                            mismatches = mismatches + 1;
                        end
                    if (dut.u_ctrl.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[16*c + i] != expect_w[m*512 + 16*c + i]) begin
                        if (mismatches < 8)
                            $display("FAIL frame %0d ch %0d w[%0d] = %h expected %h", m, c, i,
                                     dut.u_ctrl.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[16*c + i],
                                     expect_w[m*512 + 16*c + i]);
                        mismatches = mismatches + 1;
                    end
                end
                if (ref_active && !frame_frozen[c])
                    full_updates = full_updates + 1;
            end
            compared = compared + 32;
            errors = errors + mismatches;
        end

        $display("lanes %0d: %0d channel updates compared, %0d of them full", LANES, compared, full_updates);
        $display("update cycles: bench %0d to %0d, UPDATE_CYCLES %0d, FRAME_CYCLES %0d, overrun %0d",
                 shortest_update, longest_update, update_cycles_max, frame_cycles_max, overrun);
        // A frame_done in mid-frame drops the rest of the frame, sets OVERRUN
        // and starts the new frame from channel 0.
        if ($test$plusargs("overrun")) begin
            checking = 0;
            if (overrun) begin
                $display("FAIL overrun set before the test");
                errors = errors + 1;
            end
            frame_done = 1'b1;
            blank_done = 1'b0;
            ref_ready = 1'b0;
            @(negedge clk);
            frame_done = 1'b0;
            repeat (30) @(negedge clk);
            blank_done = 1'b1;
            ref_ready = 1'b1;
            repeat (700) @(negedge clk);
            frame_done = 1'b1;
            blank_done = 1'b0;
            ref_ready = 1'b0;
            @(negedge clk);
            frame_done = 1'b0;
            // The channel in progress completes, so that its covariance stays symmetric.
            while (dut.u_ctrl.state != 2'd1)
                @(negedge clk);
            restart_order = 0;
            repeat (30) @(negedge clk);
            blank_done = 1'b1;
            ref_ready = 1'b1;
            @(negedge clk);
            while (dut.u_ctrl.state != 2'd0)
                @(negedge clk);
            if (!overrun || restart_order != 0) begin
                $display("FAIL overrun %0d, next channel %0d after the restarted frame", overrun, restart_order);
                errors = errors + 1;
            end
            clr_update = 1'b1;
            clr_frame = 1'b1;
            @(negedge clk);
            clr_update = 1'b0;
            clr_frame = 1'b0;
            @(negedge clk);
            if (update_cycles_max != 16'd0 || frame_cycles_max != 16'd0) begin
                $display("FAIL maxima not cleared");
                errors = errors + 1;
            end
            longest_update = 0;
            mismatches = 0;
            for (c = 0; c < 32; c = c + 1)
                for (i = 0; i < 16; i = i + 1)
                    for (j = 0; j < i; j = j + 1)
                        if (p_word(c, i, j) != p_word(c, j, i))
                            mismatches = mismatches + 1;
            if (mismatches != 0) begin
                $display("FAIL %0d covariance words not symmetric after the restart", mismatches);
                errors = errors + 1;
            end
            $display("overrun test done");
        end

        // Cycle table of the first full update, in steps from its start
        $display("schedule, lanes %0d:", LANES);
        $display("  control, first read command      %4d", first_read - trace_start);
        $display("  pass 1 reads                     %4d", read_gap_start - first_read);
        $display("  pass 1 drain and x'u32 on lanes  %4d", gamma_last + 1 - read_gap_start);
        $display("  reduce to gamma                  %4d", recip_start - gamma_last - 1);
        $display("  reciprocal                       %4d", recip_done - recip_start);
        $display("  v and k on the lanes             %4d", read_gap_end - recip_done);
        $display("  pass 2 reads                     %4d", last_read + 1 - read_gap_end);
        $display("  pass 2 drain to the last write   %4d", trace_write - last_read);
        $display("  total                            %4d", trace_write + 1 - trace_start);
        $display("  notch request at step %0d, skipped channel %0d cycles", request_step - trace_start, skip_length);
        if (errors == 0 && update_cycles_max == longest_update)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL: %0d errors", errors);
        $finish;
    end

endmodule
