// Pad cells for eqcheck, each with the function that the kit's Liberty gives
// it. From Liberty the checker keeps pad cells as boxes, so the scan_en
// constant would stop at its pad and every scan flop would see a free enable.

module sg13g2_IOPadIn (
    input  pad,
    output p2c
);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
    input  c2p,
    output pad
);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
