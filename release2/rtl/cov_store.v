// Covariance banks, their address registers and the crossbar to the lanes
//
// Row i of channel c lies in bank i mod 8 at address 32c + 16(i div 8) + j.
// A read command names a group of rows and a column, and every bank that
// holds a row of that group is read at once. Pass-2 reads are written back
// on port B a fixed number of cycles later, when the lanes have the new word.
// With more than four lanes the read data and the write data each pass a
// registered crossbar.
module cov_store #(
    parameter LANES = 4
) (
    input                    clk,
    input                    rst_n,
    input                    scan_en,
    input                    init_start,
    output reg               init_done,
    input                    read,
    input                    update,
    input      [1:0]         group,
    input      [3:0]         column,
    input      [4:0]         channel,
    output     [LANES*32-1:0] lane_word,
    input      [LANES*32-1:0] lane_write,
    output reg               update_write,
    input                    bist_en,
    input                    bist_wen,
    input                    bist_ren,
    input                    bist_men,
    input      [9:0]         bist_addr,
    input      [31:0]        bist_din,
    output     [255:0]       bank_dout
);

    localparam CROSSBAR = (LANES > 4) ? 1 : 0;
    // From the read address at the pins to the write of the same word
    localparam WRITE_DELAY = 4 + 2 * CROSSBAR;

    // Row maps
    // Lane l works on row g * LANES + l in group g, which lies in bank
    // (g * LANES + l) mod 8. Each bank holds at most one row of a group.
    function integer row_of;
        input integer g;
        input integer b;
        integer l;
        begin
            row_of = -1;
            for (l = 0; l < LANES; l = l + 1)
                if ((g * LANES + l) % 8 == b && g * LANES + l < 16)
                    row_of = g * LANES + l;
        end
    endfunction

    function [3:0] used_mask;
        input integer b;
        integer g;
        begin
            for (g = 0; g < 4; g = g + 1)
                used_mask[g] = row_of(g, b) >= 0;
        end
    endfunction

    function [3:0] half_mask;
        input integer b;
        integer g;
        begin
            for (g = 0; g < 4; g = g + 1)
                half_mask[g] = row_of(g, b) >= 8;
        end
    endfunction

    // Lane that writes bank b in each group, three bits a group
    function [11:0] writer_table;
        input integer b;
        integer g;
        integer l;
        begin
            for (g = 0; g < 4; g = g + 1) begin
                l = (row_of(g, b) >= 0) ? row_of(g, b) - g * LANES : b % LANES;
                writer_table[3*g +: 3] = l[2:0];
            end
        end
    endfunction

    // Bank that lane l reads in each group, three bits a group
    function [11:0] source_table;
        input integer l;
        integer g;
        integer bank;
        begin
            for (g = 0; g < 4; g = g + 1) begin
                bank = (g * LANES + l) % 8;
                source_table[3*g +: 3] = bank[2:0];
            end
        end
    endfunction

    // Initialization
    // The gate also stays open until init_done, because bank 0's init_one
    // loads a 1 at the first edge after reset (address 0 lies on its
    // diagonal), and for the cycle in which init_write follows init_busy down.
    reg        init_busy;
    reg  [9:0] init_addr;
    wire [7:0] init_writing;
    wire       init_end    = init_addr == 10'd1023;
    wire       init_load   = init_start | init_busy | init_end;
    wire       init_enable = init_load | init_writing[0] | ~init_done;
    wire       init_clk;

    clock_gate u_gate_init (
        .clk_in  (clk),
        .enable  (init_enable | ~rst_n),
        .test_en (scan_en),
        .clk_out (init_clk)
    );

    always @(posedge init_clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy <= 1'b0;
            init_addr <= 10'd0;
            init_done <= 1'b0;
        end else if (init_load) begin
            if (init_start)
                init_busy <= 1'b1;
            else if (init_end)
                init_busy <= 1'b0;
            if (init_busy)
                init_addr <= init_addr + 10'd1;
            if (init_busy && init_end)
                init_done <= 1'b1;
        end
    end

    // Write-back delay line
    reg [WRITE_DELAY*7-1:0] pending;
    wire [6:0] pending_next = {read & update, group, column};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending <= {(WRITE_DELAY*7){1'b0}};
        else
            pending <= {pending[(WRITE_DELAY-1)*7-1:0], pending_next};
    end

    wire       write_back   = pending[WRITE_DELAY*7-1];
    wire [1:0] write_group  = pending[WRITE_DELAY*7-2 -: 2];
    wire [3:0] write_column = pending[WRITE_DELAY*7-4 -: 4];

    // Group of the read whose data is in the capture flops
    reg [1:0] group_pins;
    reg [1:0] group_access;
    reg [1:0] group_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_pins   <= 2'd0;
            group_access <= 2'd0;
            group_data   <= 2'd0;
            update_write <= 1'b0;
        end else begin
            group_pins   <= group;
            group_access <= group_pins;
            group_data   <= group_access;
            update_write <= write_back;
        end
    end

    // Banks
    wire [31:0] rd_data [0:7];
    wire [31:0] write_word [0:7];

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            localparam [3:0]  USED   = used_mask(b);
            localparam [3:0]  HALF   = half_mask(b);
            localparam [11:0] WRITER = writer_table(b);

            reg        rd_en;
            reg  [9:0] rd_addr;
            reg        wr_en;
            reg  [9:0] wr_addr;
            wire       init_diagonal = init_addr[3] == init_addr[4] && init_addr[2:0] == b;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rd_en   <= 1'b0;
                    rd_addr <= 10'd0;
                    wr_en   <= 1'b0;
                    wr_addr <= 10'd0;
                end else begin
                    rd_en   <= read & USED[group];
                    rd_addr <= {channel, HALF[group], column};
                    wr_en   <= init_busy | (write_back & USED[write_group]);
                    wr_addr <= init_busy ? init_addr : {channel, HALF[write_group], write_column};
                end
            end

            // Pass 2 reads a word several cycles before it writes it back, so
            // the two ports never meet on one address.
            always @(posedge clk) begin
                if (rd_en && wr_en)
                    assert (rd_addr != wr_addr) else $error("bank %0d read and written at address %0d in one cycle", b, rd_addr);
            end

            // The diagonal word of an initialized row holds P0 = 2^29.
            if (CROSSBAR) begin : g_registered
                reg [31:0] write_q;
                wire [2:0] writer = WRITER[3*write_group +: 3];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        write_q <= 32'd0;
                    else if (init_busy)
                        write_q <= {2'd0, init_diagonal, 29'd0};
                    else
                        write_q <= lane_write[32*writer +: 32];
                end

                assign write_word[b]   = write_q;
                assign init_writing[b] = 1'b0;
            end else begin : g_direct
                reg init_write;
                reg init_one;

                always @(posedge init_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        init_write <= 1'b0;
                        init_one   <= 1'b0;
                    end else begin
                        init_write <= init_busy;
                        init_one   <= init_diagonal;
                    end
                end

                // The gate check starts at the first reset, because a
                // simulator may start the flops from any value.
`ifndef SYNTHESIS
                reg reset_seen = 1'b0;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        reset_seen <= 1'b1;
                    end else if (reset_seen && !init_enable) begin
                        assert (init_write == init_busy)
                            else $error("init_write: input changed while its gate was closed (bank %0d)", b);
                        assert (init_one == init_diagonal)
                            else $error("init_one: input changed while its gate was closed (bank %0d)", b);
                    end
                end
`endif

                assign write_word[b]   = init_write ? {2'd0, init_one, 29'd0} : lane_write[32*(b%LANES) +: 32];
                assign init_writing[b] = init_write;
            end

            sram_2p1024x32 u_bank (
                .clk       (clk),
                .scan_en   (scan_en),
                .rd_en     (rd_en),
                .rd_addr   (rd_addr),
                .rd_data   (rd_data[b]),
                .wr_en     (wr_en),
                .wr_addr   (wr_addr),
                .wr_data   (write_word[b]),
                .bist_en   (bist_en),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din)
            );

            assign bank_dout[32*b +: 32] = rd_data[b];
        end
    endgenerate

    // Read data to the lanes
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            localparam [11:0] SOURCE = source_table(l);
            wire [2:0] source = SOURCE[3*group_data +: 3];

            if (CROSSBAR) begin : g_registered
                reg [31:0] word_q;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        word_q <= 32'd0;
                    else
                        word_q <= rd_data[source];
                end

                assign lane_word[32*l +: 32] = word_q;
            end else begin : g_direct
                assign lane_word[32*l +: 32] = rd_data[source];
            end
        end
    endgenerate

endmodule
