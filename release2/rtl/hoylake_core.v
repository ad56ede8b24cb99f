// Hoylake-ARF core: the periphery and datapath groups with reset, SPI, BIST and initialization control.
// The datapath reset follows the system reset, the soft reset bit and every BIST run, and each of
// its releases starts the initialization of both groups. Scan chains are stitched by the layout
// flow, which also rewires scan_out.
module hoylake_core #(
    parameter LANES = 4
) (
    input        clk,
    input        rst_n,
    input        spi_sclk,
    input        spi_cs_n,
    input        spi_mosi,
    input  [3:0] adc_sd,
    input        ref_sd,
    input        test_mode,
    input        scan_en,
    input  [5:0] scan_in,
    input        bist_start,
    output       spi_miso,
    output       adc_bclk,
    output       adc_fs,
    output       host_bclk,
    output       host_fs,
    output [3:0] host_sd,
    output [5:0] scan_out,
    output       bist_done,
    output       bist_fail
);

    // Resets and clocks
    wire sys_rst_n;
    wire dp_rst_n;
    wire spi_clk;

    // Configuration and status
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
    wire        locked;
    wire        overrun;
    wire [31:0] frame_count;
    wire [15:0] update_cycles_max;
    wire [15:0] frame_cycles_max;

    // Initialization
    wire init_start;
    wire init_done;
    wire front_init_done;
    wire rls_init_done;

    // Periphery to datapath
    wire        frame_done;
    wire        blank_done;
    wire [4:0]  stage_sel;
    wire [23:0] stage_d;
    wire        stage_frozen;
    wire        ref_ready;
    wire        ref_active;
    wire [3:0]  ref_sel;
    wire [17:0] ref_x;
    wire        notch_req;
    wire [4:0]  notch_ch;
    wire [23:0] notch_e;
    wire        notch_frozen;
    wire        notch_active;

    // Memory BIST
    wire         start_synced;
    wire         pin_seen;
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
    wire [10:0]  bist_result;
    wire [255:0] bank_dout;
    wire [31:0]  dram_dout;
    wire [31:0]  wram_dout;
    wire [31:0]  tram_dout;

    assign scan_out = 6'd0;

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

    clock_mux u_spiclk (
        .clk0    (spi_sclk),
        .clk1    (clk),
        .sel     (test_mode),
        .clk_out (spi_clk)
    );

    spi_regs #(
        .LANES (LANES)
    ) u_spi (
        .clk               (clk),
        .sys_rst_n         (sys_rst_n),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .spi_clk           (spi_clk),
        .spi_cs_n          (spi_cs_n),
        .spi_mosi          (spi_mosi),
        .spi_miso          (spi_miso),
        .frame_done        (frame_done),
        .init_done         (init_done),
        .locked            (locked),
        .overrun           (overrun),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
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

    sync2 u_start_sync (
        .clk   (clk),
        .rst_n (sys_rst_n),
        .d     (bist_start),
        .q     (start_synced)
    );

    // BIST clock
    // Busy one cycle late gives the edge after finish, on which the last results settle. The
    // pin's seen flag must open the gate too, or a second start from the pin is lost.
    reg  bist_was_busy;
    wire bist_clk;

    always @(posedge clk or negedge sys_rst_n) begin
        if (!sys_rst_n)
            bist_was_busy <= 1'b0;
        else
            bist_was_busy <= bist_busy;
    end

    clock_gate u_gate_bist (
        .clk_in  (clk),
        .enable  (bist_busy | bist_was_busy | bist_req | start_synced | pin_seen | ~sys_rst_n),
        .test_en (scan_en),
        .clk_out (bist_clk)
    );

    mbist u_mbist (
        .clk          (bist_clk),
        .rst_n        (sys_rst_n),
        .bist_req     (bist_req),
        .start_pin    (start_synced),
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
        .pin_seen     (pin_seen),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .bist_result  (bist_result)
    );

    init_seq u_init (
        .clk             (clk),
        .dp_rst_n        (dp_rst_n),
        .front_init_done (front_init_done),
        .rls_init_done   (rls_init_done),
        .init_start      (init_start),
        .init_done       (init_done)
    );

    frontend u_front (
        .clk             (clk),
        .sys_rst_n       (sys_rst_n),
        .dp_rst_n        (dp_rst_n),
        .scan_en         (scan_en),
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
        .bist_en         (bist_en),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_men_256    (bist_men_256),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .dram_dout       (dram_dout),
        .tram_dout       (tram_dout)
    );

    rls_engine #(
        .LANES (LANES)
    ) u_rls (
        .clk               (clk),
        .dp_rst_n          (dp_rst_n),
        .scan_en           (scan_en),
        .cfg_s             (cfg_s),
        .frame_done        (frame_done),
        .init_start        (init_start),
        .init_done         (init_done),
        .rls_init_done     (rls_init_done),
        .blank_done        (blank_done),
        .stage_sel         (stage_sel),
        .stage_d           (stage_d),
        .stage_frozen      (stage_frozen),
        .ref_ready         (ref_ready),
        .ref_active        (ref_active),
        .ref_sel           (ref_sel),
        .ref_x             (ref_x),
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
        .bist_en           (bist_en),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_men_1k       (bist_men_1k),
        .bist_men_512      (bist_men_512),
        .bist_addr         (bist_addr),
        .bist_din          (bist_din),
        .bank_dout         (bank_dout),
        .wram_dout         (wram_dout)
    );

endmodule
