// SPI slave in the SPI clock domain, mode 0.
// Bits are counted from the fall of chip select. A read toggles rd_toggle at edge 8 and loads the
// register word from the core clock domain at edge 16. A write toggles wr_toggle at edge 40 after
// the address and data are held. Nothing is taken unless the armed flag was set when chip select fell.
module spi_slave (
    input             spi_clk,
    input             spi_cs_n,
    input             spi_mosi,
    input             rst_n,
    input             test_mode,
    output            spi_miso,
    output reg [6:0]  wr_addr,
    output reg [31:0] wr_data,
    output reg        wr_toggle,
    output reg [6:0]  rd_addr,
    output reg        rd_toggle,
    input      [31:0] rd_data
);

    wire armed;
    wire shift_rst_n;
    wire header_edge;
    wire load_edge;
    wire data_edge;

    reg [5:0]  edge_count;
    reg [7:0]  header;
    reg [30:0] data_in;
    reg [31:0] data_out;

    spi_arm_latch u_arm (
        .cs_n  (spi_cs_n),
        .rst_n (rst_n),
        .armed (armed)
    );

    // Chip select high clears the shift logic, except in test mode where
    // scan needs the pad reset alone.
    assign shift_rst_n = rst_n & (test_mode | ~spi_cs_n);

    // edge_count holds the number of edges before this one
    assign header_edge = (edge_count == 6'd7);
    assign load_edge   = (edge_count == 6'd15);
    assign data_edge   = (edge_count == 6'd39);

    // Shift logic
    always @(posedge spi_clk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            edge_count <= 6'd0;
            header     <= 8'd0;
            data_in    <= 31'd0;
            data_out   <= 32'd0;
        end else begin
            if (edge_count != 6'd40) begin
                edge_count <= edge_count + 6'd1;
            end

            if (edge_count < 6'd8) begin
                header <= {header[6:0], spi_mosi};
            end

            data_in <= {data_in[29:0], spi_mosi};

            if (load_edge & armed & header[7]) begin
                data_out <= rd_data;
            end else begin
                data_out <= {data_out[30:0], 1'b0};
            end
        end
    end

    assign spi_miso = data_out[31];

    // Held words and toggles, cleared by the pad reset only
    always @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_addr   <= 7'd0;
            rd_toggle <= 1'b0;
            wr_addr   <= 7'd0;
            wr_data   <= 32'd0;
            wr_toggle <= 1'b0;
        end else begin
            if (header_edge & armed & header[6]) begin
                rd_addr   <= {header[5:0], spi_mosi};
                rd_toggle <= ~rd_toggle;
            end

            if (data_edge & armed & ~header[7]) begin
                wr_addr   <= header[6:0];
                wr_data   <= {data_in, spi_mosi};
                wr_toggle <= ~wr_toggle;
            end
        end
    end

endmodule
