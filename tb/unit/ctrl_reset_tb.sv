// Unit bench of the reset synchronizer, the datapath reset and the initialization handshake
`timescale 1ns/1ps

module ctrl_reset_tb;

    localparam real CLK_HALF = 4.717;

    reg clk = 1'b0;
    reg rst_n;
    reg test_mode = 1'b0;
    reg soft_reset = 1'b0;
    reg bist_hold = 1'b0;
    reg front_init_done = 1'b0;
    reg rls_init_done = 1'b0;

    wire sys_rst_n;
    wire dp_rst_n;
    wire init_start;
    wire init_done;

    integer errors = 0;
    integer start_pulses = 0;
    integer cycle = 0;
    integer release_cycle = -1;
    integer start_cycle = -1;
    reg     last_dp = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    reset_sync u_rsync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (sys_rst_n)
    );

    reset_ctrl u_rctl (
        .clk        (clk),
        .rst_n      (rst_n),
        .sys_rst_n  (sys_rst_n),
        .test_mode  (test_mode),
        .soft_reset (soft_reset),
        .bist_hold  (bist_hold),
        .dp_rst_n   (dp_rst_n)
    );

    init_seq u_init (
        .clk             (clk),
        .dp_rst_n        (dp_rst_n),
        .front_init_done (front_init_done),
        .rls_init_done   (rls_init_done),
        .init_start      (init_start),
        .init_done       (init_done)
    );

    // Cycle of dp_rst_n release and of each init_start
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (dp_rst_n === 1'b1 && last_dp !== 1'b1) begin
            release_cycle = cycle;
        end
        if (init_start === 1'b1) begin
            start_pulses = start_pulses + 1;
            start_cycle = cycle;
        end
        last_dp = dp_rst_n;
    end

    task check(input [255:0] what, input [31:0] got, input [31:0] want);
        if (got !== want) begin
            $display("MISMATCH %0s: got %h want %h", what, got, want);
            errors = errors + 1;
        end
    endtask

    task expect_start_after_release;
        begin
            repeat (6) @(posedge clk);
            check("one init_start", start_pulses, 1);
            check("init_start one cycle after release", start_cycle - release_cycle, 1);
            start_pulses = 0;
        end
    endtask

    initial begin
        rst_n = 1'b0;
        #50;
        check("sys_rst_n in reset", {31'd0, sys_rst_n}, 0);
        check("dp_rst_n in reset", {31'd0, dp_rst_n}, 0);
        check("init_start in reset", {31'd0, init_start}, 0);
        check("init_done in reset", {31'd0, init_done}, 0);

        // Release: two edges for sys_rst_n, one more for dp_rst_n
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        check("sys_rst_n after one edge", {31'd0, sys_rst_n}, 0);
        @(posedge clk);
        #1;
        check("sys_rst_n after two edges", {31'd0, sys_rst_n}, 1);
        check("dp_rst_n after two edges", {31'd0, dp_rst_n}, 0);
        @(posedge clk);
        #1;
        check("dp_rst_n after three edges", {31'd0, dp_rst_n}, 1);
        expect_start_after_release();

        // init_done needs both groups and then sticks
        front_init_done = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        check("init_done waits for both", {31'd0, init_done}, 0);
        rls_init_done = 1'b1;
        @(posedge clk);
        #1;
        check("init_done set", {31'd0, init_done}, 1);
        front_init_done = 1'b0;
        rls_init_done = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        check("init_done sticky", {31'd0, init_done}, 1);

        // Soft reset: registered, clears init_done, init starts again after it
        @(negedge clk);
        soft_reset = 1'b1;
        #1;
        check("soft reset registered", {31'd0, dp_rst_n}, 1);
        @(posedge clk);
        #1;
        check("soft reset asserts", {31'd0, dp_rst_n}, 0);
        check("soft reset clears init_done", {31'd0, init_done}, 0);
        check("soft reset keeps sys_rst_n", {31'd0, sys_rst_n}, 1);
        repeat (5) @(negedge clk);
        soft_reset = 1'b0;
        expect_start_after_release();

        // BIST hold
        @(negedge clk);
        bist_hold = 1'b1;
        @(posedge clk);
        #1;
        check("bist hold asserts", {31'd0, dp_rst_n}, 0);
        repeat (20) @(negedge clk);
        bist_hold = 1'b0;
        expect_start_after_release();

        // rst_n asserts everything at once, between clock edges
        @(negedge clk);
        #2;
        rst_n = 1'b0;
        #1;
        check("sys_rst_n asynchronous", {31'd0, sys_rst_n}, 0);
        check("dp_rst_n asynchronous", {31'd0, dp_rst_n}, 0);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        expect_start_after_release();

        // Test mode: the pad drives both resets directly
        test_mode = 1'b1;
        soft_reset = 1'b1;
        bist_hold = 1'b1;
        #1;
        check("test mode sys_rst_n", {31'd0, sys_rst_n}, 1);
        check("test mode bypasses soft reset and hold", {31'd0, dp_rst_n}, 1);
        rst_n = 1'b0;
        #1;
        check("test mode sys_rst_n follows pad", {31'd0, sys_rst_n}, 0);
        check("test mode dp_rst_n follows pad", {31'd0, dp_rst_n}, 0);
        rst_n = 1'b1;
        #1;
        check("test mode release is immediate", {31'd0, dp_rst_n}, 1);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
