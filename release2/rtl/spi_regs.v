// SPI register port: the slave in the SPI clock domain and the register file in the core clock domain.
// Each transfer hands its request over by a toggle and a two-flop synchronizer, and the core side then
// copies the held address and data, which stay still until the next transfer. Read data is held in
// the core domain and taken by the slave eight SPI periods after the request.
module spi_regs #(
    parameter LANES = 4
) (
    input             clk,
    input             sys_rst_n,
    input             rst_n,
    input             test_mode,
    input             scan_en,
    input             spi_clk,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,
    input             frame_done,
    input             init_done,
    input             locked,
    input             overrun,
    input             bist_busy,
    input             bist_done,
    input             bist_fail,
    input      [10:0] bist_result,
    input      [15:0] update_cycles_max,
    input      [15:0] frame_cycles_max,
    input      [31:0] frame_count,
    output reg [3:0]  cfg_s,
    output reg [31:0] cfg_f0,
    output reg [4:0]  cfg_kp,
    output reg [4:0]  cfg_ki,
    output reg [23:0] cfg_lock_min,
    output reg [3:0]  cfg_notch_mu,
    output reg        soft_reset,
    output reg        bist_req,
    output reg        clr_update,
    output reg        clr_frame
);

    localparam [31:0] CHIP_ID       = 32'h484C4131;
    localparam [3:0]  LANE_COUNT    = LANES;
    localparam [3:0]  SHIFT_RESET   = 4'd12;
    localparam [31:0] FREQ_RESET    = 32'd2684355;
    localparam [4:0]  KP_RESET      = 5'd24;
    localparam [4:0]  KI_RESET      = 5'd30;
    localparam [23:0] LOCK_RESET    = 24'd131072;
    localparam [3:0]  MU_RESET      = 4'd6;

    localparam [6:0] ADDR_ID            = 7'h00;
    localparam [6:0] ADDR_CONFIG        = 7'h01;
    localparam [6:0] ADDR_CTRL          = 7'h02;
    localparam [6:0] ADDR_STATUS        = 7'h03;
    localparam [6:0] ADDR_RLS_SHIFT     = 7'h04;
    localparam [6:0] ADDR_STIM_FREQ     = 7'h05;
    localparam [6:0] ADDR_PLL_GAIN      = 7'h06;
    localparam [6:0] ADDR_LOCK_MIN      = 7'h07;
    localparam [6:0] ADDR_NOTCH_MU      = 7'h08;
    localparam [6:0] ADDR_BIST_RESULT   = 7'h09;
    localparam [6:0] ADDR_UPDATE_CYCLES = 7'h0A;
    localparam [6:0] ADDR_FRAME_CYCLES  = 7'h0B;
    localparam [6:0] ADDR_FRAME_COUNT   = 7'h0C;

    wire [6:0]  wr_addr;
    wire [31:0] wr_data;
    wire        wr_toggle;
    wire [6:0]  rd_addr;
    wire        rd_toggle;
    wire        wr_synced;
    wire        rd_synced;
    wire        wr_pulse;
    wire        rd_pulse;
    wire [3:0]  shift_clamped;

    reg        wr_seen;
    reg        rd_seen;
    reg [31:0] rd_hold;
    reg [31:0] read_value;
    reg [3:0]  rls_shift;
    reg [31:0] stim_freq;
    reg [4:0]  pll_kp;
    reg [4:0]  pll_ki;
    reg [23:0] lock_min;
    reg [3:0]  notch_mu;

    spi_slave u_slave (
        .spi_clk   (spi_clk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .spi_miso  (spi_miso),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .wr_toggle (wr_toggle),
        .rd_addr   (rd_addr),
        .rd_toggle (rd_toggle),
        .rd_data   (rd_hold)
    );

    // Request handshakes
    sync2 u_wr_sync (
        .clk   (clk),
        .rst_n (sys_rst_n),
        .d     (wr_toggle),
        .q     (wr_synced)
    );

    sync2 u_rd_sync (
        .clk   (clk),
        .rst_n (sys_rst_n),
        .d     (rd_toggle),
        .q     (rd_synced)
    );

    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            wr_seen <= 1'b0;
            rd_seen <= 1'b0;
        end else begin
            wr_seen <= wr_synced;
            rd_seen <= rd_synced;
        end
    end

    assign wr_pulse = wr_synced ^ wr_seen;
    assign rd_pulse = rd_synced ^ rd_seen;

    // The whole written word is compared, so 0x10 gives 14 and not 8.
    assign shift_clamped = (wr_data < 32'd8)  ? 4'd8 :
                           (wr_data > 32'd14) ? 4'd14 :
                                                wr_data[3:0];

    // Register writes
    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            bist_req   <= 1'b0;
            clr_update <= 1'b0;
            clr_frame  <= 1'b0;
        end else begin
            bist_req   <= wr_pulse && wr_addr == ADDR_CTRL && wr_data[1];
            clr_update <= wr_pulse && wr_addr == ADDR_UPDATE_CYCLES;
            clr_frame  <= wr_pulse && wr_addr == ADDR_FRAME_CYCLES;
        end
    end

    // Port registers, clocked only by a request
    // The enable leaves wr_addr out, so no spi_sclk path reaches the gate.
    wire port_load = wr_pulse | rd_pulse;
    wire port_clk;

    clock_gate u_gate_port (
        .clk_in  (clk),
        .enable  (port_load | ~sys_rst_n),
        .test_en (scan_en),
        .clk_out (port_clk)
    );

    always @(posedge port_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            soft_reset <= 1'b0;
            rls_shift  <= SHIFT_RESET;
            stim_freq  <= FREQ_RESET;
            pll_kp     <= KP_RESET;
            pll_ki     <= KI_RESET;
            lock_min   <= LOCK_RESET;
            notch_mu   <= MU_RESET;
        end else if (wr_pulse) begin
            case (wr_addr)
                ADDR_CTRL: begin
                    soft_reset <= wr_data[0];
                end
                ADDR_RLS_SHIFT: begin
                    rls_shift <= shift_clamped;
                end
                ADDR_STIM_FREQ: begin
                    stim_freq <= wr_data;
                end
                ADDR_PLL_GAIN: begin
                    pll_kp <= wr_data[4:0];
                    pll_ki <= wr_data[12:8];
                end
                ADDR_LOCK_MIN: begin
                    lock_min <= wr_data[23:0];
                end
                ADDR_NOTCH_MU: begin
                    notch_mu <= wr_data[3:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Register reads
    always @(*) begin
        case (rd_addr)
            ADDR_ID:            read_value = CHIP_ID;
            ADDR_CONFIG:        read_value = {28'd0, LANE_COUNT};
            ADDR_CTRL:          read_value = {31'd0, soft_reset};
            ADDR_STATUS:        read_value = {26'd0, overrun, bist_fail, bist_done, bist_busy, locked, init_done};
            ADDR_RLS_SHIFT:     read_value = {28'd0, rls_shift};
            ADDR_STIM_FREQ:     read_value = stim_freq;
            ADDR_PLL_GAIN:      read_value = {19'd0, pll_ki, 3'd0, pll_kp};
            ADDR_LOCK_MIN:      read_value = {8'd0, lock_min};
            ADDR_NOTCH_MU:      read_value = {28'd0, notch_mu};
            ADDR_BIST_RESULT:   read_value = {21'd0, bist_result};
            ADDR_UPDATE_CYCLES: read_value = {16'd0, update_cycles_max};
            ADDR_FRAME_CYCLES:  read_value = {16'd0, frame_cycles_max};
            ADDR_FRAME_COUNT:   read_value = frame_count;
            default:            read_value = 32'd0;
        endcase
    end

    always @(posedge port_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            rd_hold <= 32'd0;
        end else if (rd_pulse) begin
            rd_hold <= read_value;
        end
    end

    // Datapath copies, taken at the end of each frame
    wire shadow_clk;

    clock_gate u_gate_shadow (
        .clk_in  (clk),
        .enable  (frame_done | ~sys_rst_n),
        .test_en (scan_en),
        .clk_out (shadow_clk)
    );

    always @(posedge shadow_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            cfg_s        <= SHIFT_RESET;
            cfg_f0       <= FREQ_RESET;
            cfg_kp       <= KP_RESET;
            cfg_ki       <= KI_RESET;
            cfg_lock_min <= LOCK_RESET;
            cfg_notch_mu <= MU_RESET;
        end else if (frame_done) begin
            cfg_s        <= rls_shift;
            cfg_f0       <= stim_freq;
            cfg_kp       <= pll_kp;
            cfg_ki       <= pll_ki;
            cfg_lock_min <= lock_min;
            cfg_notch_mu <= notch_mu;
        end
    end

endmodule
