// Blanking unit and eight-frame delay line.
// After each frame_done one burst takes channels 0 to 31 in order. The front end fetches the
// sample B, the last good value A and the bad-sample run, then multiplies the step B - A by the
// gap's interpolation factor. The memory stage rewrites a gap that B closes, reads the word of
// frame m-8 into the staging buffer and writes frame m over it, one SRAM access a cycle, so a
// channel takes two cycles plus one per rewritten word.
module blanking (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              frame_done,
    input      [767:0] samples,
    input              flag,
    input              init_busy,
    input      [7:0]   init_addr,
    input      [4:0]   stage_sel,
    output     [23:0]  stage_d,
    output             stage_frozen,
    output reg         blank_done,
    input              bist_en,
    input              bist_men,
    input              bist_wen,
    input              bist_ren,
    input      [7:0]   bist_addr,
    input      [31:0]  bist_din,
    output     [31:0]  ram_rdata
);

    localparam M_IDLE    = 2'd0;
    localparam M_REWRITE = 2'd1;
    localparam M_READ    = 2'd2;
    localparam M_WRITE   = 2'd3;

    reg          busy;
    reg  [2:0]   frame_slot;
    reg          feeding;
    reg  [4:0]   next_ch;
    reg  [4:0]   written;

    // {run, A} of every channel, and {flag, d} of frame m-8, both kept in channel order
    reg  [895:0] channel_state;
    reg  [799:0] staging;

    reg          s0_valid;
    reg  [23:0]  s0_sample;
    reg          s0_good;
    reg  [3:0]   s0_gap;
    reg  signed [24:0] s0_diff;
    reg  [15:0]  s0_factor;

    reg          s1_valid;
    reg  [23:0]  s1_sample;
    reg          s1_good;
    reg  [3:0]   s1_gap;
    reg  signed [40:0] s1_step;

    reg  [1:0]   m_state;
    reg  [4:0]   m_ch;
    reg  [23:0]  m_sample;
    reg          m_good;
    reg  [3:0]   m_left;
    reg  [2:0]   m_frame;
    reg  signed [40:0] m_step;
    reg  signed [41:0] m_acc;

    reg  [2:0]   tag_valid;
    reg  [2:0]   tag_last;

    reg          ram_en;
    reg          ram_we;
    reg  [7:0]   ram_addr;
    reg  [31:0]  ram_wdata;

    wire clk_burst;

    // The gate also opens in reset, so that a simulation that starts with rst_n already low
    // still resets the flops behind it.
    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (frame_done | busy | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_burst)
    );

    // Fetch
    // At most three channels are fetched but not yet written (one in each stage), so the
    // channel to fetch sits within the first four words of channel_state.
    wire [1:0]  fetch_position = next_ch[1:0] - written[1:0];
    wire [27:0] fetch_state    = channel_state[28*fetch_position +: 28];
    wire [23:0] fetch_sample   = samples[24*next_ch +: 24];
    wire [23:0] fetch_last     = fetch_state[23:0];
    wire [3:0]  fetch_run      = fetch_state[27:24];
    wire        fetch_good     = !flag && fetch_sample != 24'h7FFFFF && fetch_sample != 24'h800000;
    wire        fetch_gap      = fetch_good && fetch_run != 4'd0 && fetch_run < 4'd9;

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

    wire accept       = s1_valid && (m_state == M_IDLE || m_state == M_WRITE);
    wire advance      = !s1_valid || accept;
    wire last_capture = tag_valid[2] && tag_last[2];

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

    // Fetch, then the step times the factor
    always @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid  <= 1'b0;
            s0_sample <= 24'd0;
            s0_good   <= 1'b0;
            s0_gap    <= 4'd0;
            s0_diff   <= 25'sd0;
            s0_factor <= 16'd0;
            s1_valid  <= 1'b0;
            s1_sample <= 24'd0;
            s1_good   <= 1'b0;
            s1_gap    <= 4'd0;
            s1_step   <= 41'sd0;
        end else if (advance) begin
            s0_valid  <= feeding;
            s0_sample <= fetch_sample;
            s0_good   <= fetch_good;
            s0_gap    <= fetch_gap ? fetch_run : 4'd0;
            s0_diff   <= $signed({fetch_sample[23], fetch_sample}) - $signed({fetch_last[23], fetch_last});
            s0_factor <= fetch_factor;

            s1_valid  <= s0_valid;
            s1_sample <= s0_sample;
            s1_good   <= s0_good;
            s1_gap    <= s0_gap;
            s1_step   <= s0_diff * $signed({1'b0, s0_factor});
        end
    end

    // Memory stage
    // The channel in this stage is always the first word of channel_state, because every
    // channel before it has been written and rotated to the end.
    wire [23:0] m_last = channel_state[23:0];
    wire [3:0]  m_run  = channel_state[27:24];

    always @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            m_state  <= M_IDLE;
            m_ch     <= 5'd0;
            m_sample <= 24'd0;
            m_good   <= 1'b0;
            m_left   <= 4'd0;
            m_frame  <= 3'd0;
            m_step   <= 41'sd0;
            m_acc    <= 42'sd0;
            written  <= 5'd0;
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
                        m_ch    <= m_ch + 5'd1;
                        written <= written + 5'd1;
                    end
                    // A closed gap of g words is rewritten as frames m-g to m-1. The rounding
                    // constant goes into the accumulator once.
                    if (accept) begin
                        m_sample <= s1_sample;
                        m_good   <= s1_good;
                        m_left   <= s1_gap;
                        m_frame  <= frame_slot - s1_gap[2:0];
                        m_step   <= s1_step;
                        m_acc    <= s1_step + 42'sd32768;
                        m_state  <= s1_gap != 4'd0 ? M_REWRITE : M_READ;
                    end else begin
                        m_state  <= M_IDLE;
                    end
                end
            endcase
        end
    end

    // Channel state, rotated by one word at every frame m write
    wire clk_rotate;

    clock_gate u_gate_rotate (
        .clk_in  (clk),
        .enable  ((m_state == M_WRITE) | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_rotate)
    );

    wire [3:0]  next_run  = m_good ? 4'd0 : m_run + {3'd0, m_run != 4'd9};
    wire [23:0] next_last = m_good ? m_sample : m_last;

    always @(posedge clk_rotate or negedge rst_n) begin
        if (!rst_n)
            channel_state <= {32{4'd9, 24'd0}};
        else
            channel_state <= {next_run, next_last, channel_state[895:28]};
    end

    // Staging buffer, loaded from the reads of frame m-8
    always @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
            tag_last  <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], m_state == M_READ};
            tag_last  <= {tag_last[1:0], m_ch == 5'd31};
        end
    end

    wire clk_stage;

    clock_gate u_gate_stage (
        .clk_in  (clk),
        .enable  (tag_valid[2] | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_stage)
    );

    always @(posedge clk_stage or negedge rst_n) begin
        if (!rst_n)
            staging <= 800'd0;
        else
            staging <= {ram_rdata[31], ram_rdata[23:0], staging[799:25]};
    end

    assign stage_d      = staging[25*stage_sel +: 24];
    assign stage_frozen = staging[25*stage_sel + 24];

    // SRAM commands, straight from flops
    // ram_en and ram_we load in every cycle that their gate is open. The ram_en term opens it
    // once more after the last access, so that both fall back to 0, or the SRAM would take the
    // last write again.
    wire ram_addr_load  = init_busy | (m_state != M_IDLE);
    wire ram_wdata_load = init_busy | (m_state == M_REWRITE) | (m_state == M_WRITE);

    reg  settled;
    wire command_enable = ram_addr_load | ram_en | ~settled;
    wire command_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settled <= 1'b0;
        else
            settled <= 1'b1;
    end

    clock_gate u_gate_command (
        .clk_in  (clk),
        .enable  (command_enable | ~rst_n),
        .test_en (scan_en),
        .clk_out (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_en <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_en <= ram_addr_load;
            ram_we <= ram_wdata_load;
        end
    end

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_addr  <= 8'd0;
            ram_wdata <= 32'd0;
        end else begin
            if (ram_addr_load) begin
                if (init_busy)
                    ram_addr <= init_addr;
                else if (m_state == M_REWRITE)
                    ram_addr <= {m_frame, m_ch};
                else
                    ram_addr <= {frame_slot, m_ch};
            end
            if (ram_wdata_load) begin
                if (init_busy)
                    ram_wdata <= 32'h80000000;
                else if (m_state == M_REWRITE)
                    ram_wdata <= {8'h80, m_last + m_acc[39:16]};
                else
                    ram_wdata <= {~m_good, 7'd0, next_last};
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && !command_enable) begin
            if (ram_addr_load != ram_en)
                $error("ram_en: input changed while its gate was closed");
            if (ram_wdata_load != ram_we)
                $error("ram_we: input changed while its gate was closed");
        end
    end
`endif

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
        .bist_din  (bist_din),
        .scan_en   (scan_en)
    );

endmodule
