// Periphery of the chip, with the serial ports, frame timing, blanking, reference generator
// and notch.
// One frame timer paces all nine ports. Once the chip's initialization is done, frames are
// taken in from the next frame boundary, and each raises frame_done after its last sample,
// which starts the blanking burst and the reference schedule. Notch results fill the
// transmit banks, which move to the senders at bit 192.
module frontend (
    input         clk,
    input         sys_rst_n,
    input         dp_rst_n,
    input         scan_en,
    input  [3:0]  adc_sd,
    input         ref_sd,
    output        adc_bclk,
    output        adc_fs,
    output        host_bclk,
    output        host_fs,
    output [3:0]  host_sd,
    input  [31:0] cfg_f0,
    input  [4:0]  cfg_kp,
    input  [4:0]  cfg_ki,
    input  [23:0] cfg_lock_min,
    input  [3:0]  cfg_notch_mu,
    input         init_start,
    output        front_init_done,
    input         init_done,
    output reg    frame_done,
    output        locked,
    output reg [31:0] frame_count,
    output        blank_done,
    input  [4:0]  stage_sel,
    output [23:0] stage_d,
    output        stage_frozen,
    output        ref_ready,
    output        ref_active,
    input  [3:0]  ref_sel,
    output [17:0] ref_x,
    input         notch_req,
    input  [4:0]  notch_ch,
    input  [23:0] notch_e,
    input         notch_frozen,
    input         notch_active,
    input         bist_en,
    input         bist_wen,
    input         bist_ren,
    input         bist_men_256,
    input  [9:0]  bist_addr,
    input  [31:0] bist_din,
    output [31:0] dram_dout,
    output [31:0] tram_dout
);

    wire        capture;
    wire        launch;
    wire [3:0]  slot;
    wire [4:0]  slot_bit;

    frame_timer u_timer (
        .clk       (clk),
        .rst_n     (sys_rst_n),
        .scan_en   (scan_en),
        .adc_bclk  (adc_bclk),
        .host_bclk (host_bclk),
        .adc_fs    (adc_fs),
        .host_fs   (host_fs),
        .capture   (capture),
        .launch    (launch),
        .slot      (slot),
        .slot_bit  (slot_bit)
    );

    // Frame intake
    reg taking;

    wire frame_start = launch && slot == 4'd11;
    wire data_bit    = capture && taking && !slot[3];

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            taking     <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            if (frame_start && init_done)
                taking <= 1'b1;
            frame_done <= data_bit && slot == 4'd7 && slot_bit == 5'd23;
        end
    end

    // Frame count
    wire count_clk;

    clock_gate u_gate_count (
        .clk_in  (clk),
        .enable  (frame_done | ~dp_rst_n),
        .test_en (scan_en),
        .clk_out (count_clk)
    );

    always @(posedge count_clk or negedge dp_rst_n) begin
        if (!dp_rst_n)
            frame_count <= 32'd0;
        else if (frame_done)
            frame_count <= frame_count + 32'd1;
    end

    // Initialization pass over both 256-word SRAMs
    reg       init_busy;
    reg       init_complete;
    reg [7:0] init_addr;

    wire init_load = init_start | init_busy;
    wire init_clk;

    clock_gate u_gate_init (
        .clk_in  (clk),
        .enable  (init_load | ~dp_rst_n),
        .test_en (scan_en),
        .clk_out (init_clk)
    );

    always @(posedge init_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            init_busy     <= 1'b0;
            init_complete <= 1'b0;
            init_addr     <= 8'd0;
        end else if (init_load) begin
            if (init_start) begin
                init_busy <= 1'b1;
            end else begin
                init_addr <= init_addr + 8'd1;
                if (init_addr == 8'd255) begin
                    init_busy     <= 1'b0;
                    init_complete <= 1'b1;
                end
            end
        end
    end

    assign front_init_done = init_complete;

    // Receivers
    wire [767:0] adc_frames;
    wire [24:0]  ref_frame;

    serial_rx #(.BITS(192)) u_rx0 (
        .clk     (clk),
        .rst_n   (dp_rst_n),
        .scan_en (scan_en),
        .shift   (data_bit),
        .sd      (adc_sd[0]),
        .frame   (adc_frames[0+:192])
    );

    serial_rx #(.BITS(192)) u_rx1 (
        .clk     (clk),
        .rst_n   (dp_rst_n),
        .scan_en (scan_en),
        .shift   (data_bit),
        .sd      (adc_sd[1]),
        .frame   (adc_frames[192+:192])
    );

    serial_rx #(.BITS(192)) u_rx2 (
        .clk     (clk),
        .rst_n   (dp_rst_n),
        .scan_en (scan_en),
        .shift   (data_bit),
        .sd      (adc_sd[2]),
        .frame   (adc_frames[384+:192])
    );

    serial_rx #(.BITS(192)) u_rx3 (
        .clk     (clk),
        .rst_n   (dp_rst_n),
        .scan_en (scan_en),
        .shift   (data_bit),
        .sd      (adc_sd[3]),
        .frame   (adc_frames[576+:192])
    );

    // The reference port keeps slot 0 (current) and bit 0 of slot 1 (flag), bits 0 to 23 and 47.
    serial_rx #(.BITS(25)) u_rxref (
        .clk     (clk),
        .rst_n   (dp_rst_n),
        .scan_en (scan_en),
        .shift   (data_bit && (slot == 4'd0 || (slot == 4'd1 && slot_bit == 5'd23))),
        .sd      (ref_sd),
        .frame   (ref_frame)
    );

    // Channel 8p + s is slot s of port p, and the first slot received sits at the top.
    wire [767:0] samples;

    genvar port;
    genvar position;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            for (position = 0; position < 8; position = position + 1) begin : g_slot
                assign samples[24*(8*port+position) +: 24] = adc_frames[192*port+24*(7-position) +: 24];
            end
        end
    endgenerate

    // Blanking and delay line
    blanking u_blank (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .scan_en      (scan_en),
        .frame_done   (frame_done),
        .samples      (samples),
        .flag         (ref_frame[0]),
        .init_busy    (init_busy),
        .init_addr    (init_addr),
        .stage_sel    (stage_sel),
        .stage_d      (stage_d),
        .stage_frozen (stage_frozen),
        .blank_done   (blank_done),
        .bist_en      (bist_en),
        .bist_men     (bist_men_256),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr[7:0]),
        .bist_din     (bist_din),
        .ram_rdata    (dram_dout)
    );

    // Reference generator and notch, sharing the table SRAM and one multiplier
    wire [17:0] x0;
    wire [17:0] x1;
    wire        ram_free;
    wire        notch_engaged;
    wire [31:0] notch_mul_a;
    wire [17:0] notch_mul_b;
    wire [49:0] product;
    wire        notch_ram_en;
    wire        notch_ram_we;
    wire [7:0]  notch_ram_addr;
    wire [31:0] notch_ram_wdata;
    wire        notch_moved;
    wire        tx_write;
    wire [4:0]  tx_ch;
    wire [23:0] tx_data;

    refgen u_refgen (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .scan_en         (scan_en),
        .frame_done      (frame_done),
        .current         (ref_frame[24:1]),
        .cfg_f0          (cfg_f0),
        .cfg_kp          (cfg_kp),
        .cfg_ki          (cfg_ki),
        .cfg_lock_min    (cfg_lock_min),
        .init_busy       (init_busy),
        .init_addr       (init_addr),
        .locked          (locked),
        .ref_ready       (ref_ready),
        .ref_active      (ref_active),
        .ref_sel         (ref_sel),
        .ref_x           (ref_x),
        .x0              (x0),
        .x1              (x1),
        .ram_free        (ram_free),
        .notch_engaged   (notch_engaged),
        .notch_ram_en    (notch_ram_en),
        .notch_ram_we    (notch_ram_we),
        .notch_ram_addr  (notch_ram_addr),
        .notch_ram_wdata (notch_ram_wdata),
        .notch_moved     (notch_moved),
        .notch_mul_a     (notch_mul_a),
        .notch_mul_b     (notch_mul_b),
        .product         (product),
        .bist_en         (bist_en),
        .bist_men        (bist_men_256),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr[7:0]),
        .bist_din        (bist_din),
        .ram_rdata       (tram_dout)
    );

    notch u_notch (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .scan_en      (scan_en),
        .notch_req    (notch_req),
        .notch_ch     (notch_ch),
        .notch_e      (notch_e),
        .notch_frozen (notch_frozen),
        .notch_active (notch_active),
        .cfg_notch_mu (cfg_notch_mu),
        .x0           (x0),
        .x1           (x1),
        .ram_free     (ram_free),
        .ram_rdata    (tram_dout),
        .product      (product),
        .engaged      (notch_engaged),
        .ram_en       (notch_ram_en),
        .ram_we       (notch_ram_we),
        .ram_addr     (notch_ram_addr),
        .ram_wdata    (notch_ram_wdata),
        .notch_moved  (notch_moved),
        .mul_a        (notch_mul_a),
        .mul_b        (notch_mul_b),
        .tx_write     (tx_write),
        .tx_ch        (tx_ch),
        .tx_data      (tx_data)
    );

    // Transmitters
    // Data bits are sent from the launch of bit 0 to that of bit 191, and the launch of bit 192
    // moves the filled bank to the sender.
    wire tx_copy = launch && slot == 4'd7 && slot_bit == 5'd23;
    wire tx_send = launch && (slot == 4'd11 || slot < 4'd7 || (slot == 4'd7 && slot_bit != 5'd23));

    serial_tx u_tx0 (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .pad_rst_n  (sys_rst_n),
        .scan_en    (scan_en),
        .launch     (launch),
        .send       (tx_send),
        .copy       (tx_copy),
        .write      (tx_write && tx_ch[4:3] == 2'd0),
        .write_slot (tx_ch[2:0]),
        .write_data (tx_data),
        .sd         (host_sd[0])
    );

    serial_tx u_tx1 (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .pad_rst_n  (sys_rst_n),
        .scan_en    (scan_en),
        .launch     (launch),
        .send       (tx_send),
        .copy       (tx_copy),
        .write      (tx_write && tx_ch[4:3] == 2'd1),
        .write_slot (tx_ch[2:0]),
        .write_data (tx_data),
        .sd         (host_sd[1])
    );

    serial_tx u_tx2 (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .pad_rst_n  (sys_rst_n),
        .scan_en    (scan_en),
        .launch     (launch),
        .send       (tx_send),
        .copy       (tx_copy),
        .write      (tx_write && tx_ch[4:3] == 2'd2),
        .write_slot (tx_ch[2:0]),
        .write_data (tx_data),
        .sd         (host_sd[2])
    );

    serial_tx u_tx3 (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .pad_rst_n  (sys_rst_n),
        .scan_en    (scan_en),
        .launch     (launch),
        .send       (tx_send),
        .copy       (tx_copy),
        .write      (tx_write && tx_ch[4:3] == 2'd3),
        .write_slot (tx_ch[2:0]),
        .write_data (tx_data),
        .sd         (host_sd[3])
    );

endmodule
