// March C- on all eleven SRAMs at once through their BIST ports.
// A start holds the datapath in reset and waits until its SRAM enables are quiet, then the macros are
// switched to the BIST port with every enable low for a cycle on each side of the BIST_EN change.
// Read data comes back through each wrapper's registered output two cycles after the read and is
// compared against the background, and every SRAM keeps its own fail bit until the next start.
module mbist (
    input              clk,
    input              rst_n,
    input              bist_req,
    input              start_pin,
    input      [255:0] bank_dout,
    input      [31:0]  dram_dout,
    input      [31:0]  wram_dout,
    input      [31:0]  tram_dout,
    output reg         bist_en,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg [9:0]   bist_addr,
    output     [31:0]  bist_din,
    output reg         bist_men_1k,
    output reg         bist_men_512,
    output reg         bist_men_256,
    output reg         bist_hold,
    output             bist_busy,
    output reg         pin_seen,
    output reg         bist_done,
    output reg         bist_fail,
    output reg [10:0]  bist_result
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] QUIET = 3'd1;
    localparam [2:0] ENTER = 3'd2;
    localparam [2:0] MARCH = 3'd3;
    localparam [2:0] EXIT  = 3'd4;
    localparam [2:0] DRAIN = 3'd5;

    localparam [2:0] LAST_ELEMENT = 3'd5;

    reg [2:0]  state;
    reg [1:0]  wait_count;
    reg [2:0]  element;
    reg        second_op;
    reg [9:0]  address;
    reg        background;
    reg [2:0]  check1_valid;
    reg        check1_ones;
    reg [2:0]  check2_valid;
    reg        check2_ones;
    reg [10:0] mismatch;

    wire start;
    wire marching;
    wire two_ops;
    wire descending;
    wire next_descending;
    wire read_op;
    wire last_op;
    wire last_address;
    wire finish;

    wire [351:0] sram_dout;
    wire [10:0]  sram_checked;
    wire [10:0]  wrong;

    // Start from the register or a rising edge of the pin
    assign start = (state == IDLE) & (bist_req | (start_pin & ~pin_seen));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_seen <= 1'b0;
        end else begin
            pin_seen <= start_pin;
        end
    end

    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    assign marching        = (state == MARCH);
    assign two_ops         = (element != 3'd0) & (element != LAST_ELEMENT);
    assign descending      = (element == 3'd3) | (element == 3'd4);
    assign next_descending = (element == 3'd2) | (element == 3'd3);
    assign read_op         = (two_ops & ~second_op) | (element == LAST_ELEMENT);
    assign last_op         = ~two_ops | second_op;
    assign last_address    = descending ? (address == 10'd0) : (address == 10'd1023);
    assign finish          = (state == DRAIN) & (wait_count == 2'd0);

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            wait_count <= 2'd0;
            element    <= 3'd0;
            second_op  <= 1'b0;
            address    <= 10'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= QUIET;
                        wait_count <= 2'd3;
                    end
                end
                QUIET: begin
                    if (wait_count == 2'd0) begin
                        state      <= ENTER;
                        wait_count <= 2'd1;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end
                ENTER: begin
                    if (wait_count == 2'd0) begin
                        state     <= MARCH;
                        element   <= 3'd0;
                        second_op <= 1'b0;
                        address   <= 10'd0;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end
                MARCH: begin
                    if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!last_address) begin
                            address <= descending ? address - 10'd1 : address + 10'd1;
                        end else if (element == LAST_ELEMENT) begin
                            state      <= EXIT;
                            wait_count <= 2'd1;
                        end else begin
                            element <= element + 3'd1;
                            address <= next_descending ? 10'd1023 : 10'd0;
                        end
                    end
                end
                EXIT: begin
                    if (wait_count == 2'd0) begin
                        state      <= DRAIN;
                        wait_count <= 2'd3;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end
                default: begin
                    if (wait_count == 2'd0) begin
                        state <= IDLE;
                    end else begin
                        wait_count <= wait_count - 2'd1;
                    end
                end
            endcase
        end
    end

    // Broadcast to the SRAMs, one cycle behind the sequencer. BIST_EN rises
    // in the second ENTER cycle and falls in the second DRAIN cycle, so the
    // enables are low for two cycles on each side of either change.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en      <= 1'b0;
            bist_wen     <= 1'b0;
            bist_ren     <= 1'b0;
            bist_addr    <= 10'd0;
            background   <= 1'b0;
            bist_men_1k  <= 1'b0;
            bist_men_512 <= 1'b0;
            bist_men_256 <= 1'b0;
        end else begin
            bist_en      <= (state == ENTER) | (state == MARCH) | (state == EXIT);
            bist_wen     <= marching & ~read_op;
            bist_ren     <= marching & read_op;
            bist_addr    <= address;
            background   <= element[0];
            bist_men_1k  <= marching;
            bist_men_512 <= marching & ~address[9];
            bist_men_256 <= marching & ~address[9] & ~address[8];
        end
    end

    assign bist_din = {32{background}};

    // Read check, aligned with the wrappers' read latency. Every element
    // reads the complement of the background it writes.
    assign sram_dout    = {tram_dout, wram_dout, dram_dout, bank_dout};
    assign sram_checked = {check2_valid[0], check2_valid[1], check2_valid[0], {8{check2_valid[2]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check1_valid <= 3'd0;
            check1_ones  <= 1'b0;
            check2_valid <= 3'd0;
            check2_ones  <= 1'b0;
        end else begin
            check1_valid <= {bist_ren & bist_men_1k, bist_ren & bist_men_512, bist_ren & bist_men_256};
            check1_ones  <= ~background;
            check2_valid <= check1_valid;
            check2_ones  <= check1_ones;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 11; index = index + 1) begin : g_check
            wire [31:0] word = sram_dout[32*index +: 32];

            assign wrong[index] = check2_ones ? ~(&word) : (|word);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 11'd0;
        end else begin
            mismatch <= sram_checked & wrong;
        end
    end

    // Result and status
    assign bist_busy = bist_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_hold   <= 1'b0;
            bist_done   <= 1'b0;
            bist_fail   <= 1'b0;
            bist_result <= 11'd0;
        end else begin
            if (start) begin
                bist_hold   <= 1'b1;
                bist_done   <= 1'b0;
                bist_fail   <= 1'b0;
                bist_result <= 11'd0;
            end else begin
                bist_result <= bist_result | mismatch;
                if (finish) begin
                    bist_hold <= 1'b0;
                    bist_done <= 1'b1;
                    bist_fail <= |bist_result;
                end
            end
        end
    end

endmodule
