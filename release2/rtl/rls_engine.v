// Regression datapath: sequencer, reciprocal, covariance banks and MAC lanes
module rls_engine #(
    parameter LANES = 4
) (
    input          clk,
    input          dp_rst_n,
    input          scan_en,
    input  [3:0]   cfg_s,
    input          frame_done,
    input          init_start,
    input          init_done,
    output         rls_init_done,
    input          blank_done,
    output [4:0]   stage_sel,
    input  [23:0]  stage_d,
    input          stage_frozen,
    input          ref_ready,
    input          ref_active,
    output [3:0]   ref_sel,
    input  [17:0]  ref_x,
    output         notch_req,
    output [4:0]   notch_ch,
    output [23:0]  notch_e,
    output         notch_frozen,
    output         notch_active,
    output [15:0]  update_cycles_max,
    output [15:0]  frame_cycles_max,
    output         overrun,
    input          clr_update,
    input          clr_frame,
    input          bist_en,
    input          bist_wen,
    input          bist_ren,
    input          bist_men_1k,
    input          bist_men_512,
    input  [9:0]   bist_addr,
    input  [31:0]  bist_din,
    output [255:0] bank_dout,
    output [31:0]  wram_dout
);

    wire                  weights_cleared;
    wire                  banks_initialized;
    wire                  cov_read;
    wire                  cov_update;
    wire [1:0]            cov_group;
    wire [3:0]            cov_column;
    wire [4:0]            cov_channel;
    wire                  cov_write;
    wire                  lane_enable;
    wire [2:0]            lane_op;
    wire [1:0]            lane_slot;
    wire [3:0]            lane_column;
    wire [17:0]           lane_data;
    wire [LANES-1:0]      lane_pair;
    wire [2:0]            lane_shift;
    wire [LANES*32-1:0]   lane_word;
    wire [LANES*32-1:0]   lane_write;
    wire [LANES*54-1:0]   lane_sum;
    wire [LANES*72-1:0]   lane_scaled;
    wire [LANES*72-1:0]   lane_gain;
    wire [LANES*4-1:0]    lane_below;
    wire                  recip_start;
    wire [23:0]           recip_gamma;
    wire [16:0]           recip_root;

    assign rls_init_done = banks_initialized & weights_cleared;

    rls_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk               (clk),
        .rst_n             (dp_rst_n),
        .scan_en           (scan_en),
        .cfg_s             (cfg_s),
        .frame_done        (frame_done),
        .init_start        (init_start),
        .init_done         (init_done),
        .weights_cleared   (weights_cleared),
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
        .bist_men          (bist_men_512),
        .bist_addr         (bist_addr[8:0]),
        .bist_din          (bist_din),
        .wram_dout         (wram_dout),
        .cov_read          (cov_read),
        .cov_update        (cov_update),
        .cov_group         (cov_group),
        .cov_column        (cov_column),
        .cov_channel       (cov_channel),
        .cov_write         (cov_write),
        .lane_enable       (lane_enable),
        .lane_op           (lane_op),
        .lane_slot         (lane_slot),
        .lane_column       (lane_column),
        .lane_data         (lane_data),
        .lane_pair         (lane_pair),
        .lane_shift        (lane_shift),
        .lane_sum          (lane_sum),
        .lane_scaled       (lane_scaled),
        .lane_gain         (lane_gain),
        .lane_below        (lane_below),
        .recip_start       (recip_start),
        .recip_gamma       (recip_gamma),
        .recip_root        (recip_root)
    );

    reciprocal u_recip (
        .clk     (clk),
        .rst_n   (dp_rst_n),
        .scan_en (scan_en),
        .start   (recip_start),
        .gamma   (recip_gamma),
        .root    (recip_root)
    );

    cov_store #(
        .LANES (LANES)
    ) u_cov (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .scan_en      (scan_en),
        .init_start   (init_start),
        .init_done    (banks_initialized),
        .read         (cov_read),
        .update       (cov_update),
        .group        (cov_group),
        .column       (cov_column),
        .channel      (cov_channel),
        .lane_word    (lane_word),
        .lane_write   (lane_write),
        .update_write (cov_write),
        .bist_en      (bist_en),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_men     (bist_men_1k),
        .bist_addr    (bist_addr),
        .bist_din     (bist_din),
        .bank_dout    (bank_dout)
    );

    // Lanes
    rls_lane #(
        .LANES (LANES),
        .LANE  (0)
    ) u_lane0 (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .scan_en    (scan_en),
        .enable     (lane_enable),
        .op         (lane_op),
        .slot       (lane_slot),
        .column     (lane_column),
        .data       (lane_data),
        .pair_below (lane_pair[0]),
        .s_minus_8  (lane_shift),
        .word       (lane_word[32*0 +: 32]),
        .write_data (lane_write[32*0 +: 32]),
        .sum        (lane_sum[54*0 +: 54]),
        .scaled     (lane_scaled[72*0 +: 72]),
        .gain       (lane_gain[72*0 +: 72]),
        .below      (lane_below[4*0 +: 4])
    );

    rls_lane #(
        .LANES (LANES),
        .LANE  (1)
    ) u_lane1 (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .scan_en    (scan_en),
        .enable     (lane_enable),
        .op         (lane_op),
        .slot       (lane_slot),
        .column     (lane_column),
        .data       (lane_data),
        .pair_below (lane_pair[1]),
        .s_minus_8  (lane_shift),
        .word       (lane_word[32*1 +: 32]),
        .write_data (lane_write[32*1 +: 32]),
        .sum        (lane_sum[54*1 +: 54]),
        .scaled     (lane_scaled[72*1 +: 72]),
        .gain       (lane_gain[72*1 +: 72]),
        .below      (lane_below[4*1 +: 4])
    );

    rls_lane #(
        .LANES (LANES),
        .LANE  (2)
    ) u_lane2 (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .scan_en    (scan_en),
        .enable     (lane_enable),
        .op         (lane_op),
        .slot       (lane_slot),
        .column     (lane_column),
        .data       (lane_data),
        .pair_below (lane_pair[2]),
        .s_minus_8  (lane_shift),
        .word       (lane_word[32*2 +: 32]),
        .write_data (lane_write[32*2 +: 32]),
        .sum        (lane_sum[54*2 +: 54]),
        .scaled     (lane_scaled[72*2 +: 72]),
        .gain       (lane_gain[72*2 +: 72]),
        .below      (lane_below[4*2 +: 4])
    );

    rls_lane #(
        .LANES (LANES),
        .LANE  (3)
    ) u_lane3 (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .scan_en    (scan_en),
        .enable     (lane_enable),
        .op         (lane_op),
        .slot       (lane_slot),
        .column     (lane_column),
        .data       (lane_data),
        .pair_below (lane_pair[3]),
        .s_minus_8  (lane_shift),
        .word       (lane_word[32*3 +: 32]),
        .write_data (lane_write[32*3 +: 32]),
        .sum        (lane_sum[54*3 +: 54]),
        .scaled     (lane_scaled[72*3 +: 72]),
        .gain       (lane_gain[72*3 +: 72]),
        .below      (lane_below[4*3 +: 4])
    );

    generate
        if (LANES > 4) begin : g_lane4
            rls_lane #(
                .LANES (LANES),
                .LANE  (4)
            ) u_lane4 (
                .clk        (clk),
                .rst_n      (dp_rst_n),
                .scan_en    (scan_en),
                .enable     (lane_enable),
                .op         (lane_op),
                .slot       (lane_slot),
                .column     (lane_column),
                .data       (lane_data),
                .pair_below (lane_pair[4]),
                .s_minus_8  (lane_shift),
                .word       (lane_word[32*4 +: 32]),
                .write_data (lane_write[32*4 +: 32]),
                .sum        (lane_sum[54*4 +: 54]),
                .scaled     (lane_scaled[72*4 +: 72]),
                .gain       (lane_gain[72*4 +: 72]),
                .below      (lane_below[4*4 +: 4])
            );
        end
    endgenerate

    generate
        if (LANES > 5) begin : g_lane5
            rls_lane #(
                .LANES (LANES),
                .LANE  (5)
            ) u_lane5 (
                .clk        (clk),
                .rst_n      (dp_rst_n),
                .scan_en    (scan_en),
                .enable     (lane_enable),
                .op         (lane_op),
                .slot       (lane_slot),
                .column     (lane_column),
                .data       (lane_data),
                .pair_below (lane_pair[5]),
                .s_minus_8  (lane_shift),
                .word       (lane_word[32*5 +: 32]),
                .write_data (lane_write[32*5 +: 32]),
                .sum        (lane_sum[54*5 +: 54]),
                .scaled     (lane_scaled[72*5 +: 72]),
                .gain       (lane_gain[72*5 +: 72]),
                .below      (lane_below[4*5 +: 4])
            );
        end
    endgenerate

endmodule
