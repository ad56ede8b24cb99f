// Unit bench of the memory BIST on the kit's SRAM models
`timescale 1ns/1ps

module ctrl_mbist_tb;

    localparam real CLK_HALF = 4.717;

    reg clk = 1'b0;
    reg sys_rst_n;
    reg bist_req = 1'b0;
    reg start_pin = 1'b0;
    reg soft_reset = 1'b0;

    wire         bist_en;
    wire         bist_wen;
    wire         bist_ren;
    wire [9:0]   bist_addr;
    wire [31:0]  bist_din;
    wire         bist_men_1k;
    wire         bist_men_512;
    wire         bist_men_256;
    wire         bist_hold;
    wire         bist_busy;
    wire         bist_done;
    wire         bist_fail;
    wire [10:0]  bist_result;
    wire         dp_rst_n;
    wire [255:0] bank_dout;
    wire [31:0]  dram_dout;
    wire [31:0]  wram_dout;
    wire [31:0]  tram_dout;

    integer errors = 0;

    always #(CLK_HALF) clk = ~clk;

    mbist dut (
        .clk          (clk),
        .rst_n        (sys_rst_n),
        .bist_req     (bist_req),
        .start_pin    (start_pin),
        .bank_dout    (bank_dout),
        .dram_dout    (dram_dout),
        .wram_dout    (wram_dout),
        .tram_dout    (tram_dout),
        .bist_en      (bist_en),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_din     (bist_din),
        .bist_men_1k  (bist_men_1k),
        .bist_men_512 (bist_men_512),
        .bist_men_256 (bist_men_256),
        .bist_hold    (bist_hold),
        .bist_busy    (bist_busy),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .bist_result  (bist_result)
    );

    reset_ctrl u_rctl (
        .clk        (clk),
        .rst_n      (sys_rst_n),
        .sys_rst_n  (sys_rst_n),
        .test_mode  (1'b0),
        .soft_reset (soft_reset),
        .bist_hold  (bist_hold),
        .dp_rst_n   (dp_rst_n)
    );

    // Datapath stand-in: random traffic on the functional ports while the
    // datapath is out of reset
    reg [7:0]  bank_rd_en;
    reg [7:0]  bank_wr_en;
    reg [9:0]  bank_rd_addr [0:7];
    reg [9:0]  bank_wr_addr [0:7];
    reg [31:0] bank_wr_data [0:7];
    reg [2:0]  small_en;
    reg [2:0]  small_we;
    reg [8:0]  small_addr [0:2];
    reg [31:0] small_wdata [0:2];
    reg        traffic = 1'b1;

    integer port;
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            bank_rd_en <= 8'd0;
            bank_wr_en <= 8'd0;
            small_en   <= 3'd0;
            small_we   <= 3'd0;
            for (port = 0; port < 8; port = port + 1) begin
                bank_rd_addr[port] <= 10'd0;
                bank_wr_addr[port] <= 10'd1;
                bank_wr_data[port] <= 32'd0;
            end
            for (port = 0; port < 3; port = port + 1) begin
                small_addr[port]  <= 9'd0;
                small_wdata[port] <= 32'd0;
            end
        end else if (traffic) begin
            bank_rd_en <= $urandom;
            bank_wr_en <= $urandom;
            small_en   <= $urandom;
            small_we   <= $urandom;
            for (port = 0; port < 8; port = port + 1) begin
                bank_rd_addr[port] <= 10'd0 + 2 * ($urandom % 512);
                bank_wr_addr[port] <= 10'd1 + 2 * ($urandom % 512);
                bank_wr_data[port] <= $urandom;
            end
            for (port = 0; port < 3; port = port + 1) begin
                small_addr[port]  <= $urandom;
                small_wdata[port] <= $urandom;
            end
        end else begin
            bank_rd_en <= 8'd0;
            bank_wr_en <= 8'd0;
            small_en   <= 3'd0;
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            sram_2p1024x32 u_ram (
                .clk       (clk),
                .rd_en     (bank_rd_en[bank]),
                .rd_addr   (bank_rd_addr[bank]),
                .rd_data   (bank_dout[32*bank +: 32]),
                .wr_en     (bank_wr_en[bank]),
                .wr_addr   (bank_wr_addr[bank]),
                .wr_data   (bank_wr_data[bank]),
                .bist_en   (bist_en),
                .bist_men  (bist_men_1k),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din)
            );
        end
    endgenerate

    sram_1p256x32 u_dram (
        .clk       (clk),
        .en        (small_en[0]),
        .we        (small_we[0]),
        .addr      (small_addr[0][7:0]),
        .wdata     (small_wdata[0]),
        .rdata     (dram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men_256),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    sram_1p512x32 u_wram (
        .clk       (clk),
        .en        (small_en[1]),
        .we        (small_we[1]),
        .addr      (small_addr[1]),
        .wdata     (small_wdata[1]),
        .rdata     (wram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men_512),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[8:0]),
        .bist_din  (bist_din)
    );

    sram_1p256x32 u_tram (
        .clk       (clk),
        .en        (small_en[2]),
        .we        (small_we[2]),
        .addr      (small_addr[2][7:0]),
        .wdata     (small_wdata[2]),
        .rdata     (tram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men_256),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    // Every memory enable at the macro pins, functional and BIST
    wire [7:0] bank_any_men;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_men
            assign bank_any_men[bank] = g_bank[bank].u_ram.u_macro.A_MEN | g_bank[bank].u_ram.u_macro.B_MEN
                                      | g_bank[bank].u_ram.u_macro.A_BIST_MEN | g_bank[bank].u_ram.u_macro.B_BIST_MEN;
        end
    endgenerate
    wire any_men = (|bank_any_men)
                 | u_dram.u_macro.A_MEN | u_dram.u_macro.A_BIST_MEN
                 | u_wram.u_macro.A_MEN | u_wram.u_macro.A_BIST_MEN
                 | u_tram.u_macro.A_MEN | u_tram.u_macro.A_BIST_MEN;

    // Rules at each clock edge
    reg     last_en = 1'b0;
    reg     last_men = 1'b0;
    reg     pending_after = 1'b0;
    integer en_changes = 0;
    integer quiet_faults = 0;
    integer range_faults = 0;
    integer bist_writes = 0;
    integer bist_reads = 0;
    integer run_cycles = 0;
    integer done_rises = 0;
    reg     last_done = 1'b0;

    always @(posedge clk) begin
        if (pending_after && any_men) begin
            quiet_faults = quiet_faults + 1;
        end
        pending_after = 1'b0;
        if (bist_en !== last_en) begin
            en_changes = en_changes + 1;
            if (last_men || any_men) begin
                quiet_faults = quiet_faults + 1;
            end
            pending_after = 1'b1;
        end
        if ((u_tram.u_macro.A_BIST_MEN || u_dram.u_macro.A_BIST_MEN) && bist_addr >= 10'd256) begin
            range_faults = range_faults + 1;
        end
        if (u_wram.u_macro.A_BIST_MEN && bist_addr >= 10'd512) begin
            range_faults = range_faults + 1;
        end
        if (bist_en && bist_men_1k && bist_wen) bist_writes = bist_writes + 1;
        if (bist_en && bist_men_1k && bist_ren) bist_reads = bist_reads + 1;
        if (bist_busy) run_cycles = run_cycles + 1;
        if (bist_done && !last_done) done_rises = done_rises + 1;
        if (bist_busy && dp_rst_n === 1'b1 && !pending_after && bist_en) begin
            $display("MISMATCH datapath out of reset during BIST");
            errors = errors + 1;
        end
        last_en = bist_en;
        last_men = any_men;
        last_done = bist_done;
    end

    task check(input [255:0] what, input [31:0] got, input [31:0] want);
        if (got !== want) begin
            $display("MISMATCH %0s: got %h want %h", what, got, want);
            errors = errors + 1;
        end
    endtask

    task wait_done;
        integer guard;
        begin
            guard = 0;
            while (!bist_busy && guard < 100) begin
                @(posedge clk);
                guard = guard + 1;
            end
            while (bist_busy && guard < 20000) begin
                @(posedge clk);
                guard = guard + 1;
            end
            repeat (3) @(posedge clk);
        end
    endtask

    task clear_counts;
        begin
            bist_writes = 0;
            bist_reads = 0;
            run_cycles = 0;
        end
    endtask

    // Functional write then read through a bank and a single-port wrapper
    task functional_check(input [31:0] pattern);
        begin
            traffic = 1'b0;
            @(posedge clk);
            #1;
            force bank_wr_en = 8'b0000_0100;
            force g_bank[2].u_ram.wr_addr = 10'd17;
            force g_bank[2].u_ram.wr_data = pattern;
            force small_en = 3'b010;
            force small_we = 3'b010;
            force u_wram.addr = 9'd300;
            force u_wram.wdata = ~pattern;
            @(posedge clk);
            #1;
            force bank_wr_en = 8'd0;
            force bank_rd_en = 8'b0000_0100;
            force g_bank[2].u_ram.rd_addr = 10'd17;
            force small_we = 3'b000;
            @(posedge clk);
            #1;
            force bank_rd_en = 8'd0;
            force small_en = 3'b000;
            check("bank read one cycle early", {31'd0, bank_dout[95:64] === pattern}, 0);
            @(posedge clk);
            #1;
            check("bank read data in cycle t+2", bank_dout[95:64], pattern);
            check("weights read data in cycle t+2", wram_dout, ~pattern);
            release bank_wr_en;
            release bank_rd_en;
            release small_en;
            release small_we;
            release g_bank[2].u_ram.wr_addr;
            release g_bank[2].u_ram.wr_data;
            release g_bank[2].u_ram.rd_addr;
            release u_wram.addr;
            release u_wram.wdata;
            traffic = 1'b1;
        end
    endtask

    initial begin
        sys_rst_n = 1'b0;
        #100;
        if (bist_en !== 1'b0 || bist_hold !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_result !== 11'd0
            || bist_men_1k !== 1'b0 || bist_men_512 !== 1'b0 || bist_men_256 !== 1'b0 || bist_wen !== 1'b0 || bist_ren !== 1'b0) begin
            $display("MISMATCH outputs unknown or wrong in reset");
            errors = errors + 1;
        end
        @(negedge clk);
        sys_rst_n = 1'b1;
        repeat (200) @(posedge clk);
        functional_check(32'hC0FF_EE11);

        // Run 1: started from the register in mid-traffic, clean memories,
        // with a pin edge and a second request during the run
        clear_counts();
        @(negedge clk);
        bist_req = 1'b1;
        @(negedge clk);
        bist_req = 1'b0;
        repeat (3000) @(negedge clk);
        start_pin = 1'b1;
        bist_req = 1'b1;
        @(negedge clk);
        bist_req = 1'b0;
        repeat (10) @(negedge clk);
        start_pin = 1'b0;
        wait_done();
        check("run 1 done", {31'd0, bist_done}, 1);
        check("run 1 fail", {31'd0, bist_fail}, 0);
        check("run 1 result", {21'd0, bist_result}, 0);
        check("run 1 writes", bist_writes, 5120);
        check("run 1 reads", bist_reads, 5120);
        check("run 1 done edges", done_rises, 1);
        $display("run 1 busy for %0d cycles", run_cycles);
        if (run_cycles < 10240 || run_cycles > 10300) begin
            $display("MISMATCH run length");
            errors = errors + 1;
        end
        check("bank 5 word 1000 after run", g_bank[5].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[1000], 0);
        check("weights word 511 after run", u_wram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511], 0);
        repeat (50) @(posedge clk);
        functional_check(32'h1234_ABCD);

        // Run 2: started from the pin, with a stuck data bit on bank 3 and
        // words upset in the sine and notch SRAM and the weights
        clear_counts();
        force g_bank[3].u_ram.macro_dout[5] = 1'b0;
        @(negedge clk);
        start_pin = 1'b1;
        repeat (4000) @(negedge clk);
        u_tram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200] = 32'h0000_0100 ^ u_tram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200];
        u_wram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[400] = 32'h8000_0000 ^ u_wram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[400];
        wait_done();
        release g_bank[3].u_ram.macro_dout[5];
        check("run 2 done", {31'd0, bist_done}, 1);
        check("run 2 fail", {31'd0, bist_fail}, 1);
        check("run 2 result", {21'd0, bist_result}, 32'h0000_0608);
        check("run 2 done edges", done_rises, 2);

        // The pin stays high: no new run without a rising edge
        repeat (100) @(posedge clk);
        check("no run while the pin stays high", {31'd0, bist_busy}, 0);

        // Run 3: register start, clean again
        clear_counts();
        @(negedge clk);
        bist_req = 1'b1;
        @(negedge clk);
        bist_req = 1'b0;
        start_pin = 1'b0;
        @(posedge clk);
        #1;
        check("run 3 clears done", {31'd0, bist_done}, 0);
        check("run 3 clears result", {21'd0, bist_result}, 0);
        wait_done();
        check("run 3 fail", {31'd0, bist_fail}, 0);
        check("run 3 result", {21'd0, bist_result}, 0);
        check("run 3 done edges", done_rises, 3);

        check("enable quiet faults", quiet_faults, 0);
        check("address range faults", range_faults, 0);
        check("BIST_EN changes", en_changes, 6);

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
