// Unit bench of the SPI register port
`timescale 1ns/1ps

module ctrl_spi_tb;

    localparam real CLK_HALF  = 4.717;
    localparam real SCLK_HALF = 50.0;

    reg clk = 1'b0;
    reg rst_n;
    reg sys_rst_n = 1'b0;
    reg spi_sclk = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;
    reg frame_done = 1'b0;
    reg frame_done_on_write = 1'b0;
    reg [5:0]  status_bits = 6'd0;
    reg [10:0] bist_result = 11'd0;
    reg [15:0] update_cycles_max = 16'd0;
    reg [15:0] frame_cycles_max = 16'd0;
    reg [31:0] frame_count = 32'd0;

    wire        spi_miso;
    wire [3:0]  cfg_s;
    wire [31:0] cfg_f0;
    wire [4:0]  cfg_kp;
    wire [4:0]  cfg_ki;
    wire [23:0] cfg_lock_min;
    wire [3:0]  cfg_notch_mu;
    wire        soft_reset;
    wire        bist_req;
    wire        clr_update;
    wire        clr_frame;

    integer errors = 0;
    integer bist_req_count = 0;
    integer clr_update_count = 0;
    integer clr_frame_count = 0;
    integer miso_high_outside = 0;
    reg     in_read_data = 1'b0;
    reg [31:0] value;

    always #(CLK_HALF) clk = ~clk;

    spi_regs #(
        .LANES (4)
    ) dut (
        .clk               (clk),
        .sys_rst_n         (sys_rst_n),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .spi_clk           (spi_sclk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .frame_done        (frame_done | (frame_done_on_write & dut.wr_pulse)),
        .init_done         (status_bits[0]),
        .locked            (status_bits[1]),
        .bist_busy         (status_bits[2]),
        .bist_done         (status_bits[3]),
        .bist_fail         (status_bits[4]),
        .overrun           (status_bits[5]),
        .bist_result       (bist_result),
        .update_cycles_max (update_cycles_max),
        .frame_cycles_max  (frame_cycles_max),
        .frame_count       (frame_count),
        .cfg_s             (cfg_s),
        .cfg_f0            (cfg_f0),
        .cfg_kp            (cfg_kp),
        .cfg_ki            (cfg_ki),
        .cfg_lock_min      (cfg_lock_min),
        .cfg_notch_mu      (cfg_notch_mu),
        .soft_reset        (soft_reset),
        .bist_req          (bist_req),
        .clr_update        (clr_update),
        .clr_frame         (clr_frame)
    );

    // Reset synchronizer as in the core
    reg [1:0] rsync;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsync <= 2'b00;
        end else begin
            rsync <= {rsync[0], 1'b1};
        end
    end
    always @(*) sys_rst_n = rsync[1];

    // Pulse counters
    always @(posedge clk) begin
        if (bist_req) bist_req_count = bist_req_count + 1;
        if (clr_update) clr_update_count = clr_update_count + 1;
        if (clr_frame) clr_frame_count = clr_frame_count + 1;
    end

    // spi_miso must be low outside the 32 read-data bits
    always @(negedge spi_sclk or posedge spi_cs_n) begin
        if (!in_read_data && spi_miso !== 1'b0) begin
            miso_high_outside = miso_high_outside + 1;
        end
    end

    task check(input [255:0] what, input [31:0] got, input [31:0] want);
        if (got !== want) begin
            $display("MISMATCH %0s: got %h want %h", what, got, want);
            errors = errors + 1;
        end
    endtask

    // One transfer of nbits edges. Bits go MSB first from word[47]. The
    // master samples miso before each rising edge from edge 17 on.
    task transfer(input [47:0] word, input integer nbits, output [31:0] read_back);
        integer edge_number;
        begin
            read_back = 32'd0;
            spi_cs_n = 1'b0;
            #(SCLK_HALF);
            for (edge_number = 1; edge_number <= nbits; edge_number = edge_number + 1) begin
                spi_mosi = word[48 - edge_number];
                #(SCLK_HALF);
                if (edge_number >= 17 && edge_number <= 48) begin
                    read_back = {read_back[30:0], spi_miso};
                end
                spi_sclk = 1'b1;
                #1;
                in_read_data = (edge_number >= 16 && edge_number <= 47) && word[47];
                #(SCLK_HALF - 1);
                spi_sclk = 1'b0;
            end
            #(SCLK_HALF);
            in_read_data = 1'b0;
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(2 * SCLK_HALF);
        end
    endtask

    task write_reg(input [6:0] addr, input [31:0] data);
        reg [31:0] unused;
        transfer({1'b0, addr, data, 8'd0}, 40, unused);
    endtask

    task read_reg(input [6:0] addr, output [31:0] data);
        transfer({1'b1, addr, 40'd0}, 48, data);
    endtask

    task expect_reg(input [255:0] what, input [6:0] addr, input [31:0] want);
        reg [31:0] got;
        begin
            read_reg(addr, got);
            check(what, got, want);
        end
    endtask

    // Edge 40 to register update, in clk cycles
    integer write_latency;
    task timed_write(input [6:0] addr, input [31:0] data);
        integer edge_number;
        reg [39:0] word;
        begin
            word = {1'b0, addr, data};
            spi_cs_n = 1'b0;
            #(SCLK_HALF);
            for (edge_number = 1; edge_number <= 40; edge_number = edge_number + 1) begin
                spi_mosi = word[40 - edge_number];
                #(SCLK_HALF);
                spi_sclk = 1'b1;
                if (edge_number < 40) begin
                    #(SCLK_HALF);
                    spi_sclk = 1'b0;
                end
            end
            write_latency = 0;
            while (dut.stim_freq !== data && write_latency < 20) begin
                @(posedge clk);
                write_latency = write_latency + 1;
            end
            spi_sclk = 1'b0;
            spi_cs_n = 1'b1;
            #(3 * SCLK_HALF);
        end
    endtask

    initial begin
        rst_n = 1'b0;
        #1000;
        if (spi_miso !== 1'b0 || soft_reset !== 1'b0 || bist_req !== 1'b0 || clr_update !== 1'b0 || clr_frame !== 1'b0 || cfg_s !== 4'd12) begin
            $display("MISMATCH outputs unknown or wrong in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        #100;

        // Reset values
        expect_reg("ID", 7'h00, 32'h484C4131);
        expect_reg("CONFIG", 7'h01, 32'd4);
        expect_reg("CTRL", 7'h02, 32'd0);
        expect_reg("STATUS", 7'h03, 32'd0);
        expect_reg("RLS_SHIFT", 7'h04, 32'd12);
        expect_reg("STIM_FREQ", 7'h05, 32'd2684355);
        expect_reg("PLL_GAIN", 7'h06, 32'h00001E18);
        expect_reg("LOCK_MIN", 7'h07, 32'd131072);
        expect_reg("NOTCH_MU", 7'h08, 32'd6);
        expect_reg("BIST_RESULT", 7'h09, 32'd0);
        expect_reg("UPDATE_CYCLES", 7'h0A, 32'd0);
        expect_reg("FRAME_CYCLES", 7'h0B, 32'd0);
        expect_reg("FRAME_COUNT", 7'h0C, 32'd0);
        expect_reg("unlisted", 7'h0D, 32'd0);
        expect_reg("unlisted top", 7'h7F, 32'd0);

        // Writes and read-back
        write_reg(7'h05, 32'hA5C3_0F96);
        expect_reg("STIM_FREQ written", 7'h05, 32'hA5C3_0F96);
        write_reg(7'h06, 32'hFFFF_FFFF);
        expect_reg("PLL_GAIN fields", 7'h06, 32'h0000_1F1F);
        write_reg(7'h07, 32'hFFAB_CDEF);
        expect_reg("LOCK_MIN field", 7'h07, 32'h00AB_CDEF);
        write_reg(7'h08, 32'h0000_00F9);
        expect_reg("NOTCH_MU field", 7'h08, 32'd9);
        write_reg(7'h04, 32'd3);
        expect_reg("RLS_SHIFT low clamp", 7'h04, 32'd8);
        write_reg(7'h04, 32'd15);
        expect_reg("RLS_SHIFT high clamp", 7'h04, 32'd14);
        write_reg(7'h04, 32'd10);
        expect_reg("RLS_SHIFT in range", 7'h04, 32'd10);
        write_reg(7'h00, 32'h1234_5678);
        expect_reg("ID read-only", 7'h00, 32'h484C4131);
        write_reg(7'h0C, 32'h1234_5678);
        expect_reg("FRAME_COUNT read-only", 7'h0C, 32'd0);

        // Live inputs
        status_bits = 6'b101011;
        bist_result = 11'h5A5;
        update_cycles_max = 16'd177;
        frame_cycles_max = 16'd6001;
        frame_count = 32'hDEAD_BEEF;
        expect_reg("STATUS live", 7'h03, 32'h0000_002B);
        expect_reg("BIST_RESULT live", 7'h09, 32'h0000_05A5);
        expect_reg("UPDATE_CYCLES live", 7'h0A, 32'd177);
        expect_reg("FRAME_CYCLES live", 7'h0B, 32'd6001);
        expect_reg("FRAME_COUNT live", 7'h0C, 32'hDEAD_BEEF);

        // Control pulses and the soft reset level
        write_reg(7'h02, 32'd2);
        check("BIST_START pulses", bist_req_count, 1);
        expect_reg("BIST_START reads 0", 7'h02, 32'd0);
        write_reg(7'h02, 32'd1);
        check("SOFT_RESET level", {31'd0, soft_reset}, 1);
        expect_reg("SOFT_RESET reads 1", 7'h02, 32'd1);
        write_reg(7'h02, 32'd0);
        check("SOFT_RESET cleared", {31'd0, soft_reset}, 0);
        check("BIST_START no more pulses", bist_req_count, 1);
        write_reg(7'h0A, 32'd0);
        write_reg(7'h0B, 32'hFFFF_FFFF);
        write_reg(7'h0B, 32'd0);
        check("UPDATE_CYCLES clears", clr_update_count, 1);
        check("FRAME_CYCLES clears", clr_frame_count, 2);

        // Shadows follow frame_done
        check("cfg_f0 before frame_done", cfg_f0, 32'd2684355);
        check("cfg_s before frame_done", {28'd0, cfg_s}, 32'd12);
        check("cfg_kp before frame_done", {27'd0, cfg_kp}, 32'd24);
        check("cfg_ki before frame_done", {27'd0, cfg_ki}, 32'd30);
        @(posedge clk);
        frame_done = 1'b1;
        @(posedge clk);
        frame_done = 1'b0;
        check("cfg_f0 after frame_done", cfg_f0, 32'hA5C3_0F96);
        check("cfg_s after frame_done", {28'd0, cfg_s}, 32'd10);
        check("cfg_kp", {27'd0, cfg_kp}, 32'd31);
        check("cfg_ki", {27'd0, cfg_ki}, 32'd31);
        check("cfg_lock_min", {8'd0, cfg_lock_min}, 32'h00AB_CDEF);
        check("cfg_notch_mu", {28'd0, cfg_notch_mu}, 32'd9);

        // A write in the frame_done cycle reaches the copy one frame later
        frame_done_on_write = 1'b1;
        write_reg(7'h05, 32'h0000_1111);
        frame_done_on_write = 1'b0;
        check("same-cycle write not copied", cfg_f0, 32'hA5C3_0F96);
        @(posedge clk);
        frame_done = 1'b1;
        @(posedge clk);
        frame_done = 1'b0;
        check("same-cycle write copied next frame", cfg_f0, 32'h0000_1111);

        // Write latency from edge 40
        timed_write(7'h05, 32'h0BAD_F00D);
        if (write_latency > 6) begin
            $display("MISMATCH write took %0d clk cycles", write_latency);
            errors = errors + 1;
        end
        $display("write latency %0d clk cycles", write_latency);

        // A short transfer writes nothing, extra bits after 40 are ignored
        transfer({1'b0, 7'h05, 32'h7777_7777, 8'hFF}, 39, value);
        expect_reg("short write ignored", 7'h05, 32'h0BAD_F00D);
        transfer({1'b0, 7'h05, 32'h3333_3333, 8'hFF}, 48, value);
        expect_reg("long write takes 40 bits", 7'h05, 32'h3333_3333);

        // A transfer under way when rst_n rises is ignored whole
        rst_n = 1'b0;
        #200;
        fork
            transfer({1'b0, 7'h05, 32'h5555_5555, 8'd0}, 40, value);
            begin
                #(20 * SCLK_HALF);
                rst_n = 1'b1;
            end
        join
        expect_reg("register file reset", 7'h05, 32'd2684355);
        transfer({1'b1, 7'h00, 40'd0}, 48, value);
        check("read after reset taken", value, 32'h484C4131);

        // rst_n released during a read: no data comes out
        rst_n = 1'b0;
        #200;
        fork
            transfer({1'b1, 7'h00, 40'd0}, 48, value);
            begin
                #(5 * SCLK_HALF);
                rst_n = 1'b1;
            end
        join
        check("read under way at reset gives 0", value, 32'd0);

        // The first transfer 100 ns after rst_n rises is taken
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
        #100;
        write_reg(7'h08, 32'd3);
        expect_reg("first write after reset", 7'h08, 32'd3);

        // Reset pulse in mid-transfer, then released while chip select stays low
        fork
            transfer({1'b0, 7'h08, 32'd11, 8'd0}, 40, value);
            begin
                #(30 * SCLK_HALF);
                rst_n = 1'b0;
                #100;
                rst_n = 1'b1;
            end
        join
        expect_reg("reset in mid-write", 7'h08, 32'd6);

        if (miso_high_outside != 0) begin
            $display("MISMATCH spi_miso high outside read data %0d times", miso_high_outside);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
