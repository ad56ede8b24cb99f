// Blanking unit and eight-frame delay line.
// After each frame_done one burst takes channels 0 to 31 in turn. A three-stage front end
// fetches the sample, the channel's last good value A and its bad-sample run, and multiplies
// the step B - A by the gap's interpolation factor. The memory stage then rewrites a gap that
// the new sample closes, reads the word of frame m-8 into the staging buffer and writes frame
// m over it, one SRAM access a cycle, so a channel takes 2 cycles plus one per rewritten word.
module blanking (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             frame_done,
    input      [767:0] samples,
    input             flag,
    input             init_busy,
    input      [7:0]  init_addr,
    input      [4:0]  stage_sel,
    output     [23:0] stage_d,
    output            stage_frozen,
    output reg        blank_done,
    input             bist_en,
    input             bist_men,
    input             bist_wen,
    input             bist_ren,
    input      [7:0]  bist_addr,
    input      [31:0] bist_din,
    output     [31:0] ram_rdata
);

    localparam M_IDLE    = 2'd0;
    localparam M_REWRITE = 2'd1;
    localparam M_READ    = 2'd2;
    localparam M_WRITE   = 2'd3;

    reg         busy;
    reg  [2:0]  frame_slot;
    reg         feeding;
    reg  [4:0]  next_ch;

    reg  [767:0] last_good;
    reg  [127:0] run_length;
    reg  [767:0] staging_value;
    reg  [31:0]  staging_flag;

    reg         s0_valid;
    reg  [4:0]  s0_ch;
    reg         s0_good;
    reg  [23:0] s0_value;
    reg  [23:0] s0_last;
    reg  [3:0]  s0_gap;
    reg  [3:0]  s0_run;
    reg  signed [24:0] s0_diff;
    reg  [15:0] s0_factor;

    reg         s1_valid;
    reg  [4:0]  s1_ch;
    reg         s1_good;
    reg  [23:0] s1_value;
    reg  [23:0] s1_last;
    reg  [3:0]  s1_gap;
    reg  [3:0]  s1_run;
    reg  signed [33:0] s1_low;
    reg  signed [33:0] s1_high;

    reg         s2_valid;
    reg  [4:0]  s2_ch;
    reg         s2_good;
    reg  [23:0] s2_value;
    reg  [23:0] s2_last;
    reg  [3:0]  s2_gap;
    reg  [3:0]  s2_run;
    reg  signed [41:0] s2_step;

    reg  [1:0]  m_state;
    reg  [4:0]  m_ch;
    reg         m_good;
    reg  [23:0] m_value;
    reg  [23:0] m_last;
    reg  [3:0]  m_left;
    reg  [3:0]  m_run;
    reg  [2:0]  m_frame;
    reg  signed [41:0] m_step;
    reg  signed [41:0] m_acc;

    reg  [2:0]  tag_valid;
    reg  [4:0]  tag_ch_0;
    reg  [4:0]  tag_ch_1;
    reg  [4:0]  tag_ch_2;

    reg         ram_en;
    reg         ram_we;
    reg  [7:0]  ram_addr;
    reg  [31:0] ram_wdata;

    wire clk_burst;

    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (frame_done | busy),
        .test_en (scan_en),
        .clk_out (clk_burst)
    );

    // Fetch
    wire [23:0] fetch_sample = samples[24*next_ch +: 24];
    wire [23:0] fetch_last   = last_good[24*next_ch +: 24];
    wire [3:0]  fetch_run    = run_length[4*next_ch +: 4];
    wire        fetch_good   = !flag && fetch_sample != 24'h7FFFFF && fetch_sample != 24'h800000;
    wire        fetch_gap    = fetch_good && fetch_run != 4'd0 && fetch_run < 4'd9;

    // Interpolation factor round(2^16 / (gap + 1))
    reg [15:0] fetch_factor;

    always @(*) begin
        case (fetch_run)
            4'd1:    fetch_factor = 16'd32768;
            4'd2:    fetch_factor = 16'd21845;
            4'd3:    fetch_factor = 16'd16384;
            4'd4:    fetch_factor = 16'd13107;
            4'd5:    fetch_factor = 16'd10923;
            4'd6:    fetch_factor = 16'd9362;
            4'd7:    fetch_factor = 16'd8192;
            4'd8:    fetch_factor = 16'd7282;
            default: fetch_factor = 16'd0;
        endcase
    end

    wire accept  = s2_valid && (m_state == M_IDLE || m_state == M_WRITE);
    wire advance = !s2_valid || accept;
    wire last_capture = tag_valid[2] && tag_ch_2 == 5'd31;

    // Burst control
    always @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            blank_done <= 1'b0;
            frame_slot <= 3'd0;
            feeding    <= 1'b0;
            next_ch    <= 5'd0;
        end else if (frame_done) begin
            busy       <= 1'b1;
            blank_done <= 1'b0;
            feeding    <= 1'b1;
            next_ch    <= 5'd0;
        end else begin
            if (feeding && advance) begin
                next_ch <= next_ch + 5'd1;
                if (next_ch == 5'd31)
                    feeding <= 1'b0;
            end
            if (last_capture) begin
                busy       <= 1'b0;
                blank_done <= 1'b1;
                frame_slot <= frame_slot + 3'd1;
            end
        end
    end

    // Front end: fetch, then the step times the factor in two stages
    always @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid  <= 1'b0;
            s0_ch     <= 5'd0;
            s0_good   <= 1'b0;
            s0_value  <= 24'd0;
            s0_last   <= 24'd0;
            s0_gap    <= 4'd0;
            s0_run    <= 4'd0;
            s0_diff   <= 25'sd0;
            s0_factor <= 16'd0;
            s1_valid  <= 1'b0;
            s1_ch     <= 5'd0;
            s1_good   <= 1'b0;
            s1_value  <= 24'd0;
            s1_last   <= 24'd0;
            s1_gap    <= 4'd0;
            s1_run    <= 4'd0;
            s1_low    <= 34'sd0;
            s1_high   <= 34'sd0;
            s2_valid  <= 1'b0;
            s2_ch     <= 5'd0;
            s2_good   <= 1'b0;
            s2_value  <= 24'd0;
            s2_last   <= 24'd0;
            s2_gap    <= 4'd0;
            s2_run    <= 4'd0;
            s2_step   <= 42'sd0;
        end else if (advance) begin
            s0_valid  <= feeding;
            s0_ch     <= next_ch;
            s0_good   <= fetch_good;
            s0_value  <= fetch_good ? fetch_sample : fetch_last;
            s0_last   <= fetch_last;
            s0_gap    <= fetch_gap ? fetch_run : 4'd0;
            s0_run    <= fetch_good ? 4'd0 : fetch_run + {3'd0, fetch_run != 4'd9};
            s0_diff   <= $signed({fetch_sample[23], fetch_sample}) - $signed({fetch_last[23], fetch_last});
            s0_factor <= fetch_factor;

            s1_valid  <= s0_valid;
            s1_ch     <= s0_ch;
            s1_good   <= s0_good;
            s1_value  <= s0_value;
            s1_last   <= s0_last;
            s1_gap    <= s0_gap;
            s1_run    <= s0_run;
            s1_low    <= s0_diff * $signed({1'b0, s0_factor[7:0]});
            s1_high   <= s0_diff * $signed({1'b0, s0_factor[15:8]});

            s2_valid  <= s1_valid;
            s2_ch     <= s1_ch;
            s2_good   <= s1_good;
            s2_value  <= s1_value;
            s2_last   <= s1_last;
            s2_gap    <= s1_gap;
            s2_run    <= s1_run;
            s2_step   <= s1_low + (s1_high <<< 8);
        end
    end

    // Memory stage
    // A closed gap of g words is rewritten as frames m-g to m-1, A + round(diff * j * factor),
    // with the rounding constant put into the accumulator once.
    always @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            m_state    <= M_IDLE;
            m_ch       <= 5'd0;
            m_good     <= 1'b0;
            m_value    <= 24'd0;
            m_last     <= 24'd0;
            m_left     <= 4'd0;
            m_run      <= 4'd0;
            m_frame    <= 3'd0;
            m_step     <= 42'sd0;
            m_acc      <= 42'sd0;
            last_good  <= 768'd0;
            run_length <= {32{4'd9}};
        end else begin
            case (m_state)
                M_REWRITE: begin
                    m_acc   <= m_acc + m_step;
                    m_frame <= m_frame + 3'd1;
                    m_left  <= m_left - 4'd1;
                    if (m_left == 4'd1)
                        m_state <= M_READ;
                end
                M_READ: begin
                    m_state <= M_WRITE;
                end
                default: begin
                    if (m_state == M_WRITE) begin
                        last_good[24*m_ch +: 24] <= m_value;
                        run_length[4*m_ch +: 4]  <= m_run;
                    end
                    if (accept) begin
                        m_ch    <= s2_ch;
                        m_good  <= s2_good;
                        m_value <= s2_value;
                        m_last  <= s2_last;
                        m_left  <= s2_gap;
                        m_run   <= s2_run;
                        m_frame <= frame_slot - s2_gap[2:0];
                        m_step  <= s2_step;
                        m_acc   <= s2_step + 42'sd32768;
                        m_state <= s2_gap != 4'd0 ? M_REWRITE : M_READ;
                    end else begin
                        m_state <= M_IDLE;
                    end
                end
            endcase
        end
    end

    // Staging buffer, loaded from the read of frame m-8
    always @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid     <= 3'd0;
            tag_ch_0      <= 5'd0;
            tag_ch_1      <= 5'd0;
            tag_ch_2      <= 5'd0;
            staging_value <= 768'd0;
            staging_flag  <= 32'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], m_state == M_READ};
            tag_ch_0  <= m_ch;
            tag_ch_1  <= tag_ch_0;
            tag_ch_2  <= tag_ch_1;
            if (tag_valid[2]) begin
                staging_value[24*tag_ch_2 +: 24] <= ram_rdata[23:0];
                staging_flag[tag_ch_2]           <= ram_rdata[31];
            end
        end
    end

    assign stage_d      = staging_value[24*stage_sel +: 24];
    assign stage_frozen = staging_flag[stage_sel];

    // SRAM commands, straight from flops
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_en    <= 1'b0;
            ram_we    <= 1'b0;
            ram_addr  <= 8'd0;
            ram_wdata <= 32'd0;
        end else if (init_busy) begin
            ram_en    <= 1'b1;
            ram_we    <= 1'b1;
            ram_addr  <= init_addr;
            ram_wdata <= 32'h80000000;
        end else begin
            case (m_state)
                M_REWRITE: begin
                    ram_en    <= 1'b1;
                    ram_we    <= 1'b1;
                    ram_addr  <= {m_frame, m_ch};
                    ram_wdata <= {8'h80, m_last + m_acc[39:16]};
                end
                M_READ: begin
                    ram_en    <= 1'b1;
                    ram_we    <= 1'b0;
                    ram_addr  <= {frame_slot, m_ch};
                end
                M_WRITE: begin
                    ram_en    <= 1'b1;
                    ram_we    <= 1'b1;
                    ram_addr  <= {frame_slot, m_ch};
                    ram_wdata <= {~m_good, 7'd0, m_value};
                end
                default: begin
                    ram_en    <= 1'b0;
                    ram_we    <= 1'b0;
                end
            endcase
        end
    end

    sram_1p256x32 u_ram (
        .clk       (clk),
        .en        (ram_en),
        .we        (ram_we),
        .addr      (ram_addr),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

endmodule
