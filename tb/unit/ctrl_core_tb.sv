// Core bench of the control group: SPI access, initialization, soft reset and BIST through the groups
`timescale 1ns/1ps

module ctrl_core_tb;

    localparam real CLK_HALF  = 4.717;
    localparam real SCLK_HALF = 50.0;

    reg       clk = 1'b0;
    reg       rst_n;
    reg       spi_sclk = 1'b0;
    reg       spi_cs_n = 1'b1;
    reg       spi_mosi = 1'b0;
    reg       bist_start = 1'b0;

    wire       spi_miso;
    wire       adc_bclk;
    wire       adc_fs;
    wire       host_bclk;
    wire       host_fs;
    wire [3:0] host_sd;
    wire [5:0] scan_out;
    wire       bist_done;
    wire       bist_fail;

    integer    errors = 0;
    reg [31:0] value;

    always #(CLK_HALF) clk = ~clk;

    hoylake_core #(
        .LANES (4)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .spi_sclk   (spi_sclk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .adc_sd     (4'd0),
        .ref_sd     (1'b0),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (6'd0),
        .bist_start (bist_start),
        .spi_miso   (spi_miso),
        .adc_bclk   (adc_bclk),
        .adc_fs     (adc_fs),
        .host_bclk  (host_bclk),
        .host_fs    (host_fs),
        .host_sd    (host_sd),
        .scan_out   (scan_out),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    // Every SRAM enable must be low in the cycles on both sides of a BIST_EN change
    wire [7:0] bank_men;
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_men
            assign bank_men[bank] = dut.u_rls.u_cov.g_bank[bank].u_bank.u_macro.A_MEN
                                  | dut.u_rls.u_cov.g_bank[bank].u_bank.u_macro.B_MEN
                                  | dut.u_rls.u_cov.g_bank[bank].u_bank.u_macro.A_BIST_MEN
                                  | dut.u_rls.u_cov.g_bank[bank].u_bank.u_macro.B_BIST_MEN;
        end
    endgenerate

    wire any_men = (|bank_men)
                 | dut.u_rls.u_ctrl.u_ram.u_macro.A_MEN | dut.u_rls.u_ctrl.u_ram.u_macro.A_BIST_MEN
                 | dut.u_front.u_blank.u_ram.u_macro.A_MEN | dut.u_front.u_blank.u_ram.u_macro.A_BIST_MEN
                 | dut.u_front.u_refgen.u_ram.u_macro.A_MEN | dut.u_front.u_refgen.u_ram.u_macro.A_BIST_MEN;

    reg     last_en = 1'b0;
    reg     last_men = 1'b0;
    reg     after_change = 1'b0;
    integer en_changes = 0;
    integer quiet_faults = 0;

    always @(posedge clk) begin
        if (after_change && any_men !== 1'b0) begin
            quiet_faults = quiet_faults + 1;
        end
        after_change = 1'b0;
        if (dut.bist_en !== last_en) begin
            en_changes = en_changes + 1;
            if (last_men !== 1'b0 || any_men !== 1'b0) begin
                quiet_faults = quiet_faults + 1;
            end
            after_change = 1'b1;
        end
        last_en = dut.bist_en;
        last_men = any_men;
    end

    task check(input [255:0] what, input [31:0] got, input [31:0] want);
        if (got !== want) begin
            $display("MISMATCH %0s: got %h want %h", what, got, want);
            errors = errors + 1;
        end
    endtask

    task transfer(input [47:0] word, input integer nbits, output [31:0] read_back);
        integer edge_number;
        begin
            read_back = 32'd0;
            spi_cs_n = 1'b0;
            #(SCLK_HALF);
            for (edge_number = 1; edge_number <= nbits; edge_number = edge_number + 1) begin
                spi_mosi = word[48 - edge_number];
                #(SCLK_HALF);
                if (edge_number >= 17) begin
                    read_back = {read_back[30:0], spi_miso};
                end
                spi_sclk = 1'b1;
                #(SCLK_HALF);
                spi_sclk = 1'b0;
            end
            #(SCLK_HALF);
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

    // Poll STATUS until the masked bits match
    task wait_status(input [255:0] what, input [31:0] mask, input [31:0] want, input integer limit);
        integer polls;
        reg [31:0] status;
        begin
            polls = 0;
            read_reg(7'h03, status);
            while ((status & mask) !== want && polls < limit) begin
                #2000;
                read_reg(7'h03, status);
                polls = polls + 1;
            end
            check(what, status & mask, want);
        end
    endtask

    initial begin
        rst_n = 1'b0;
        #200;
        if (spi_miso !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0 || scan_out !== 6'd0) begin
            $display("MISMATCH outputs unknown or wrong in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        #100;

        read_reg(7'h00, value);
        check("ID", value, 32'h484C4131);
        read_reg(7'h01, value);
        check("CONFIG", value, 32'd4);
        wait_status("INIT_DONE after reset", 32'h1, 32'h1, 20);

        // BIST from the register
        write_reg(7'h02, 32'd2);
        read_reg(7'h03, value);
        check("BIST_BUSY and INIT_DONE during BIST", value & 32'h5, 32'h4);
        wait_status("BIST_DONE from register", 32'h1C, 32'h08, 100);
        read_reg(7'h09, value);
        check("BIST_RESULT", value, 32'd0);
        check("bist_done pin", {31'd0, bist_done}, 1);
        check("bist_fail pin", {31'd0, bist_fail}, 0);
        wait_status("INIT_DONE after BIST", 32'h1, 32'h1, 20);

        // BIST from the pin
        bist_start = 1'b1;
        #200;
        check("bist_done cleared by pin start", {31'd0, bist_done}, 0);
        wait_status("BIST_DONE from pin", 32'h1C, 32'h08, 100);
        bist_start = 1'b0;
        check("bist_done pin after pin start", {31'd0, bist_done}, 1);

        // Stuck read bits in covariance bank 5 and the delay line
        force dut.u_rls.u_cov.g_bank[5].u_bank.macro_dout[31] = 1'b1;
        force dut.u_front.u_blank.u_ram.macro_dout[0] = 1'b1;
        write_reg(7'h02, 32'd2);
        wait_status("BIST_FAIL with faults", 32'h1C, 32'h18, 100);
        release dut.u_rls.u_cov.g_bank[5].u_bank.macro_dout[31];
        release dut.u_front.u_blank.u_ram.macro_dout[0];
        read_reg(7'h09, value);
        check("BIST_RESULT with faults", value, 32'h0000_0120);
        check("bist_fail pin with faults", {31'd0, bist_fail}, 1);
        wait_status("INIT_DONE after failed BIST", 32'h1, 32'h1, 20);

        // Soft reset keeps the registers
        write_reg(7'h05, 32'h0102_0304);
        write_reg(7'h02, 32'd1);
        read_reg(7'h03, value);
        check("INIT_DONE in soft reset", value & 32'h1, 32'h0);
        read_reg(7'h05, value);
        check("register kept in soft reset", value, 32'h0102_0304);
        write_reg(7'h02, 32'd0);
        wait_status("INIT_DONE after soft reset", 32'h1, 32'h1, 20);
        read_reg(7'h0C, value);
        $display("FRAME_COUNT %0d at %0t", value, $time);

        // BIST from the pin in the middle of the channel updates
        while (dut.frame_count < 32'd2) begin
            @(posedge clk);
        end
        @(posedge dut.frame_done);
        repeat (600) @(posedge clk);
        bist_start = 1'b1;
        wait_status("BIST_DONE in mid-frame", 32'h1C, 32'h08, 100);
        bist_start = 1'b0;
        wait_status("INIT_DONE after mid-frame BIST", 32'h1, 32'h1, 20);

        check("BIST_EN changes", en_changes, 8);
        check("enables high next to a BIST_EN change", quiet_faults, 0);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #3000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
