// RLS_SHIFT changed in mid-update around the datapath unit bench
`timescale 1ns/1ps
module rls_shift_write_tb;

    rls_engine_unit_tb bench ();

    wire [7:0] pass2_op  = bench.dut.u_ctrl.PASS2_OP;
    wire [7:0] pass2_end = bench.dut.u_ctrl.PASS2_END;
    wire [7:0] full_end  = bench.dut.u_ctrl.FULL_END;

    integer writes = 0;
    integer channels_hit = 0;
    reg [3:0] frame_shift;
    reg [7:0] write_step;

    // In every full update the shift is written to another legal value at a
    // step of pass 2 and put back three steps before the update ends, so the
    // next channel still takes the frame's own value. The update in progress
    // must keep the value it started with.
    always @(negedge bench.clk) begin
        if (bench.dut.u_ctrl.state == 2'd2 && bench.dut.u_ctrl.full) begin
            write_step = pass2_op + 1 + (bench.dut.u_ctrl.channel * 7 + bench.frame_index * 13) % (pass2_end - pass2_op);
            if (bench.dut.u_ctrl.step == write_step) begin
                frame_shift = bench.cfg_s;
                bench.cfg_s = 4'd8 + (bench.cfg_s - 4'd8 + 4'd3) % 4'd7;
                writes = writes + 1;
            end
            if (bench.dut.u_ctrl.step == full_end - 8'd3 && writes > channels_hit) begin
                bench.cfg_s = frame_shift;
                channels_hit = channels_hit + 1;
            end
        end
    end

    final begin
        if (bench.errors == 0 && writes > 0 && writes == channels_hit)
            $display("SHIFT PASS: %0d updates with RLS_SHIFT changed in pass 2", writes);
        else
            $display("SHIFT FAIL: %0d errors, %0d writes, %0d restored", bench.errors, writes, channels_hit);
    end

endmodule
