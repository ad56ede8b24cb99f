// One divider by 25 for the bit clocks and frame syncs of all serial ports.
// The bit number 0 to 264 is held as a slot (bit / 24) and a bit within the slot, so bit 264
// is slot 11, bit 0. The timer runs on the system reset alone and keeps going through soft
// resets and BIST.
module frame_timer (
    input            clk,
    input            rst_n,
    input            scan_en,
    output reg       adc_bclk,
    output reg       host_bclk,
    output reg       adc_fs,
    output reg       host_fs,
    output reg       capture,
    output reg       launch,
    output reg [3:0] slot,
    output reg [4:0] slot_bit
);

    reg [4:0] phase;

    wire bit_end   = phase == 5'd24;
    wire slot_end  = bit_end && slot_bit == 5'd23;
    wire frame_end = bit_end && slot == 4'd11;

    // Phase and bit position
    // Reset holds the last cycle of bit 263, so the first edge after it sets bit 264, phase 0
    // and raises the bit clocks and frame syncs together.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 5'd24;
        else if (bit_end)
            phase <= 5'd0;
        else
            phase <= phase + 5'd1;
    end

    wire slot_clk;

    clock_gate u_gate_slot (
        .clk_in  (clk),
        .enable  (bit_end | ~rst_n),
        .test_en (scan_en),
        .clk_out (slot_clk)
    );

    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot     <= 4'd10;
            slot_bit <= 5'd23;
        end else if (bit_end) begin
            if (frame_end) begin
                slot     <= 4'd0;
                slot_bit <= 5'd0;
            end else if (slot_end) begin
                slot     <= slot + 4'd1;
                slot_bit <= 5'd0;
            end else begin
                slot_bit <= slot_bit + 5'd1;
            end
        end
    end

    // Pad flops and strobes
    // Every pin has its own flop, loaded one cycle ahead so that it changes on the edge that
    // sets the phase. The bit clocks rise with phase 0 and fall with phase 13.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_bclk  <= 1'b0;
            host_bclk <= 1'b0;
            adc_fs    <= 1'b0;
            host_fs   <= 1'b0;
            capture   <= 1'b0;
            launch    <= 1'b1;
        end else begin
            adc_bclk  <= bit_end || phase < 5'd12;
            host_bclk <= bit_end || phase < 5'd12;
            capture   <= phase == 5'd11;
            launch    <= phase == 5'd23;

            if (frame_end) begin
                adc_fs  <= 1'b0;
                host_fs <= 1'b0;
            end else if (slot_end && slot == 4'd10) begin
                adc_fs  <= 1'b1;
                host_fs <= 1'b1;
            end
        end
    end

    // Multicycle path checks
    // The receive path is a multicycle path of 13 cycles from the bit clock's rising edge, and
    // these checks are its proof. Capture is only high in phase 12, so the receivers load on the
    // 13th edge after the rise, the one that lowers the bit clock. The senders change their data
    // only on launch, which must be high only in phase 24, the cycle before the edge that raises
    // the bit clocks, and the transmit multicycle path rests on that.
    //
    // The checks hold from the first reset on, because a simulator may start the flops from any
    // value, known or not. The flag is set by the reset branch, and it has a start value so that
    // a random two-state start of the chip leaves it clear.
`ifndef SYNTHESIS
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (adc_bclk == (phase < 5'd13) && host_bclk == adc_bclk)
                else $error("bit clock out of step with the divider phase %0d", phase);
            assert (!capture || phase == 5'd12)
                else $error("receive capture in phase %0d instead of 12", phase);
            assert (!launch || phase == 5'd24)
                else $error("transmit launch in phase %0d instead of 24", phase);
        end
    end
`endif

endmodule
