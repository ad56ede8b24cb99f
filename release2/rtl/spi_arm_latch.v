// SPI armed flag: set while chip select is high, cleared by reset
module spi_arm_latch (
    input  cs_n,
    input  rst_n,
    output armed
);

    sg13g2_dlhrq_1 u_cell (
        .D       (1'b1),
        .GATE    (cs_n),
        .RESET_B (rst_n),
        .Q       (armed)
    );

endmodule
