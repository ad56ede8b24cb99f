// Unit bench of the periphery: ADCs, host and a stand-in regressor around frontend
`timescale 1ns/1ps

module front_tb;

    localparam MAX_FRAMES = 256;
    localparam real PERIOD = 10.0;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         dp_rst_n = 1'b0;
    reg  [3:0]  adc_sd = 4'd0;
    reg         ref_sd = 1'b0;
    wire        adc_bclk;
    wire        adc_fs;
    wire        host_bclk;
    wire        host_fs;
    wire [3:0]  host_sd;
    reg  [31:0] cfg_f0;
    reg  [4:0]  cfg_kp;
    reg  [4:0]  cfg_ki;
    reg  [23:0] cfg_lock_min;
    reg  [3:0]  cfg_notch_mu;
    reg         init_start = 1'b0;
    wire        front_init_done;
    reg         init_done = 1'b0;
    wire        frame_done;
    wire        locked;
    wire [31:0] frame_count;
    wire        blank_done;
    reg  [4:0]  stage_sel = 5'd0;
    wire [23:0] stage_d;
    wire        stage_frozen;
    wire        ref_ready;
    wire        ref_active;
    reg  [3:0]  ref_sel = 4'd0;
    wire [17:0] ref_x;
    reg         notch_req = 1'b0;
    reg  [4:0]  notch_ch = 5'd0;
    reg  [23:0] notch_e = 24'd0;
    reg         notch_frozen = 1'b0;
    reg         notch_active = 1'b0;
    wire [31:0] dram_dout;
    wire [31:0] tram_dout;

    frontend dut (
        .clk             (clk),
        .sys_rst_n       (rst_n),
        .dp_rst_n        (dp_rst_n),
        .scan_en         (1'b0),
        .adc_sd          (adc_sd),
        .ref_sd          (ref_sd),
        .adc_bclk        (adc_bclk),
        .adc_fs          (adc_fs),
        .host_bclk       (host_bclk),
        .host_fs         (host_fs),
        .host_sd         (host_sd),
        .cfg_f0          (cfg_f0),
        .cfg_kp          (cfg_kp),
        .cfg_ki          (cfg_ki),
        .cfg_lock_min    (cfg_lock_min),
        .cfg_notch_mu    (cfg_notch_mu),
        .init_start      (init_start),
        .front_init_done (front_init_done),
        .init_done       (init_done),
        .frame_done      (frame_done),
        .locked          (locked),
        .frame_count     (frame_count),
        .blank_done      (blank_done),
        .stage_sel       (stage_sel),
        .stage_d         (stage_d),
        .stage_frozen    (stage_frozen),
        .ref_ready       (ref_ready),
        .ref_active      (ref_active),
        .ref_sel         (ref_sel),
        .ref_x           (ref_x),
        .notch_req       (notch_req),
        .notch_ch        (notch_ch),
        .notch_e         (notch_e),
        .notch_frozen    (notch_frozen),
        .notch_active    (notch_active),
        .bist_en         (1'b0),
        .bist_wen        (1'b0),
        .bist_ren        (1'b0),
        .bist_men_256    (1'b0),
        .bist_addr       (10'd0),
        .bist_din        (32'd0),
        .dram_dout       (dram_dout),
        .tram_dout       (tram_dout)
    );

    always #(PERIOD / 2) clk = ~clk;

    // Case files
    reg [23:0] stim  [0:40*MAX_FRAMES-1];
    reg [23:0] error [0:32*MAX_FRAMES-1];
    reg [31:0] meta  [0:7];
    integer frames;
    integer log_file;
    string  case_dir;
    string  log_name;

    // Frame position seen from the ports
    integer frame_index = -1;
    integer bit_index = -1;
    reg     fs_seen = 1'b0;
    reg     taking = 1'b0;
    integer errors = 0;

    // ADC and reference port
    // Data is driven valid from 45% of the bit period to just after the falling edge and
    // unknown outside that window.
    function automatic [23:0] port_word(input integer frame, input integer port, input integer slot);
        if (port < 4)
            port_word = stim[40*frame + 8*port + slot];
        else if (slot < 2)
            port_word = stim[40*frame + 32 + slot];
        else
            port_word = 24'hA5A5A5 ^ (frame * 7 + slot);
    endfunction

    always @(negedge dp_rst_n) begin
        taking = 1'b0;
        frame_index = -1;
    end

    always @(posedge adc_bclk) begin
        if (fs_seen) begin
            bit_index = 0;
            if (init_done)
                taking = 1'b1;
            if (taking)
                frame_index = frame_index + 1;
        end else if (bit_index >= 0) begin
            bit_index = bit_index + 1;
        end
        fork
            begin : drive
                integer port;
                #(0.45 * 25 * PERIOD);
                for (port = 0; port < 5; port = port + 1) begin
                    reg value;
                    if (bit_index >= 0 && bit_index < 192 && frame_index >= 0 && frame_index < frames)
                        value = port_word(frame_index, port, bit_index / 24) >> (23 - bit_index % 24);
                    else
                        value = $urandom;
                    if (port < 4)
                        adc_sd[port] = value;
                    else
                        ref_sd = value;
                end
            end
        join_none
    end

    always @(negedge adc_bclk) begin
        if (adc_fs && bit_index >= 0 && bit_index != 264) begin
            $display("BENCH ERROR frame sync in bit %0d", bit_index);
            errors = errors + 1;
        end
        fs_seen = adc_fs;
        #1;
        adc_sd = 4'bxxxx;
        ref_sd = 1'bx;
    end

    // Host port
    reg [23:0] host_word [0:31];
    integer out_frame = 0;

    always @(negedge host_bclk) begin
        integer port;
        if (bit_index >= 0 && bit_index < 192) begin
            for (port = 0; port < 4; port = port + 1)
                host_word[8*port + bit_index/24] = {host_word[8*port + bit_index/24][22:0], host_sd[port]};
        end else if (bit_index >= 192 && host_sd !== 4'd0) begin
            $display("BENCH ERROR host_sd %b in idle bit %0d", host_sd, bit_index);
            errors = errors + 1;
        end
        if (bit_index == 191 && frame_index >= 0) begin
            $fwrite(log_file, "O %0d", frame_index);
            for (port = 0; port < 32; port = port + 1)
                $fwrite(log_file, " %06x", host_word[port]);
            $fwrite(log_file, "\n");
        end
    end

    // Bit clock waveform
    integer high_cycles = 0;
    integer low_cycles = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            #0.1;
            if (adc_bclk !== host_bclk || adc_fs !== host_fs) begin
                $display("BENCH ERROR ADC and host clocks differ");
                errors = errors + 1;
            end
        end
    end

    always @(negedge clk) begin
        if (!rst_n) begin
            high_cycles = 0;
            low_cycles = 0;
        end else if (adc_bclk)
            high_cycles = high_cycles + 1;
        else
            low_cycles = low_cycles + 1;
    end

    integer periods = 0;

    always @(posedge adc_bclk) begin
        if (rst_n)
            periods = periods + 1;
        if (periods > 1 && (high_cycles != 13 || low_cycles != 12)) begin
            $display("BENCH ERROR bit clock high %0d low %0d cycles", high_cycles, low_cycles);
            errors = errors + 1;
        end
        high_cycles = 0;
        low_cycles = 0;
    end

    // Stand-in for the regressor: drains the staging buffer and feeds the notch
    integer taken = 0;
    integer done_cycle = 0;
    integer cycle = 0;
    integer blank_cycles = 0;
    integer ref_cycles = 0;
    integer max_blank = 0;
    integer max_ref = 0;

    always @(posedge clk)
        cycle = cycle + 1;

    always @(negedge clk) begin
        if (frame_done) begin
            done_cycle = cycle;
            blank_cycles = -1;
            ref_cycles = -1;
        end else begin
            if (blank_done && blank_cycles < 0)
                blank_cycles = cycle - done_cycle;
            if (ref_ready && ref_cycles < 0)
                ref_cycles = cycle - done_cycle;
        end
    end

    // Late requests test the sharing of the table SRAM and the multiplier: +late=M sends the
    // last request of frame M in the cycle of the next frame_done (+late_offset=0, the notch
    // waits) or two cycles before it (+late_offset=2, the reference schedule waits).
    integer late_frame = -1;
    integer late_offset = 0;
    integer reset_frame = -1;
    integer force_active = 0;
    integer request_cycle = 0;
    integer latency = -1;
    reg     late_request = 1'b0;

    // The bank moves to the sender at the end of the 11th cycle after frame_done, so a write
    // from then on misses this frame.
    always @(negedge clk) begin
        if (dut.u_notch.tx_write) begin
            if (late_request)
                $fwrite(log_file, "W %0d %0d\n", dut.u_notch.tx_ch, cycle - done_cycle >= 11);
            else if (latency >= 0 && latency != cycle - request_cycle) begin
                $display("BENCH ERROR notch latency %0d, was %0d", cycle - request_cycle, latency);
                errors = errors + 1;
            end
            if (!late_request)
                latency = cycle - request_cycle;
            late_request = 1'b0;
        end
    end

    integer done_count = 0;

    always @(posedge clk) begin
        if (!dp_rst_n)
            done_count = 0;
        else if (frame_done)
            done_count = done_count + 1;
    end

    // Returns 1 when a soft reset cut the frame short
    task automatic regress(input integer m, output reg aborted);
        integer channel;
        integer n;
        integer gap;
        reg     active;
        reg [23:0] d;
        reg     frozen;
        aborted = 1'b0;
        @(negedge clk);
        while (!(blank_done && ref_ready))
            @(negedge clk);
        #1;
        $fwrite(log_file, "T %0d %0d %0d %0d %0d\n", m, blank_cycles, ref_cycles, frame_count, locked);
        if (blank_cycles > max_blank)
            max_blank = blank_cycles;
        if (ref_cycles > max_ref)
            max_ref = ref_cycles;
        active = ref_active || force_active != 0;
        $fwrite(log_file, "P %0d %08x %08x %08x %08x\n", m, dut.u_refgen.theta, dut.u_refgen.pa,
                dut.u_refgen.pb, dut.u_refgen.integ);
        $fwrite(log_file, "R %0d %0d", m, ref_active);
        for (n = 0; n < 16; n = n + 1) begin
            ref_sel = n;
            #1;
            $fwrite(log_file, " %05x", ref_x);
        end
        $fwrite(log_file, "\n");
        for (channel = 0; channel < 32; channel = channel + 1) begin
            if (m == reset_frame && channel == 11) begin
                dp_rst_n = 1'b0;
                init_done = 1'b0;
                repeat (5)
                    @(negedge clk);
                aborted = 1'b1;
                return;
            end
            stage_sel = channel;
            #1;
            d = stage_d;
            frozen = stage_frozen;
            $fwrite(log_file, "S %0d %0d %06x %0d\n", m, channel, d, frozen);
            if (m == late_frame && channel == 31) begin
                while (cycle < done_cycle + 6625 - late_offset)
                    @(negedge clk);
                late_request = 1'b1;
            end else begin
                @(negedge clk);
            end
            notch_req = 1'b1;
            request_cycle = cycle;
            notch_ch = channel;
            notch_e = active ? error[32*m + channel] : d;
            notch_frozen = frozen;
            notch_active = active;
            $fwrite(log_file, "N %0d %0d %06x %0d %0d %0d\n", m, channel, notch_e, frozen, active, late_request);
            @(negedge clk);
            notch_req = 1'b0;
            notch_e = 24'hxxxxxx;
            gap = 18 + $urandom % 12;
            repeat (gap)
                @(negedge clk);
        end
    endtask

    task automatic start_datapath;
        #(2 * PERIOD);
        dp_rst_n = 1'b1;
        @(negedge clk);
        @(negedge clk);
        init_start = 1'b1;
        @(negedge clk);
        init_start = 1'b0;
        while (!front_init_done)
            @(negedge clk);
        repeat (meta[6])
            @(negedge clk);
        init_done = 1'b1;
    endtask

    task automatic run_frames(output reg aborted);
        integer m;
        aborted = 1'b0;
        for (m = 0; m < frames && !aborted; m = m + 1) begin
            while (done_count <= m)
                @(posedge clk);
            $fwrite(log_file, "F %0d %0d\n", m, frame_count);
            regress(m, aborted);
        end
    endtask

    initial begin
        reg aborted;
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "build/front/case";
        if (!$value$plusargs("log=%s", log_name))
            log_name = {case_dir, "/sim.log"};
        if (!$value$plusargs("late=%d", late_frame))
            late_frame = -1;
        if (!$value$plusargs("late_offset=%d", late_offset))
            late_offset = 0;
        if (!$value$plusargs("soft_reset=%d", reset_frame))
            reset_frame = -1;
        if (!$value$plusargs("force_active=%d", force_active))
            force_active = 0;
        log_file = $fopen({case_dir, "/meta.hex"}, "r");
        if (log_file == 0) begin
            $display("BENCH FAIL no case in %s", case_dir);
            $finish;
        end
        $fclose(log_file);
        $readmemh({case_dir, "/meta.hex"}, meta);
        $readmemh({case_dir, "/stim.hex"}, stim);
        $readmemh({case_dir, "/error.hex"}, error);
        frames = meta[0];
        cfg_f0 = meta[1];
        cfg_kp = meta[2];
        cfg_ki = meta[3];
        cfg_lock_min = meta[4];
        cfg_notch_mu = meta[5];
        log_file = $fopen(log_name, "w");

        // Reset and initialization
        #(3.3 * PERIOD);
        rst_n = 1'b1;
        start_datapath;
        run_frames(aborted);

        // After a soft reset the case starts again from its first frame.
        if (aborted) begin
            $fclose(log_file);
            log_file = $fopen(log_name, "w");
            start_datapath;
            reset_frame = -1;
            run_frames(aborted);
        end

        // Two more frames carry the last results out.
        while (out_frame < 3) begin
            @(posedge host_fs);
            out_frame = out_frame + 1;
        end
        $fwrite(log_file, "L %0d %0d %0d\n", latency, max_blank, max_ref);
        $fclose(log_file);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
