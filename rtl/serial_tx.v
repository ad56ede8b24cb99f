// Serial transmitter: two banks of eight 24-bit slots, one filled while the other is sent
module serial_tx (
    input             clk,
    input             rst_n,
    input             load,
    input             shift,
    input             swap,
    input      [2:0]  load_slot,
    input             write,
    input      [2:0]  write_slot,
    input      [23:0] write_data,
    output            sd
);

    reg         send_bank;
    reg [191:0] bank_0;
    reg [191:0] bank_1;
    reg [23:0]  shifter;

    // Bank swap and result writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_bank <= 1'b0;
            bank_0    <= 192'd0;
            bank_1    <= 192'd0;
        end else begin
            if (swap)
                send_bank <= ~send_bank;
            if (write && send_bank)
                bank_0[24*write_slot +: 24] <= write_data;
            if (write && !send_bank)
                bank_1[24*write_slot +: 24] <= write_data;
        end
    end

    // Output shifter
    // Its MSB is the pad flop. Zeros shift in behind the last slot, so the pin is low in
    // bits 192 to 264 without a separate clear.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shifter <= 24'd0;
        else if (load && send_bank)
            shifter <= bank_1[24*load_slot +: 24];
        else if (load)
            shifter <= bank_0[24*load_slot +: 24];
        else if (shift)
            shifter <= {shifter[22:0], 1'b0};
    end

    assign sd = shifter[23];

endmodule
