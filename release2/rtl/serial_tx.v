// Serial transmitter with a bank that results fill during a frame and a sender that takes it
module serial_tx (
    input             clk,
    input             rst_n,
    input             pad_rst_n,
    input             scan_en,
    input             launch,
    input             send,
    input             copy,
    input             write,
    input      [2:0]  write_slot,
    input      [23:0] write_data,
    output reg        sd
);

    reg [191:0] bank;
    reg [191:0] sender;

    // Bank words, one clock gate each
    // The gate also opens in reset, so that a simulation that starts with rst_n already low
    // still resets the flops behind it.
    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_word
            wire clk_word;

            clock_gate u_gate (
                .clk_in  (clk),
                .enable  ((write && write_slot == word) | ~rst_n),
                .test_en (scan_en),
                .clk_out (clk_word)
            );

            always @(posedge clk_word or negedge rst_n) begin
                if (!rst_n)
                    bank[24*word +: 24] <= 24'd0;
                else
                    bank[24*word +: 24] <= write_data;
            end
        end
    endgenerate

    // Sender, slot 0 at the top
    wire clk_send;

    clock_gate u_gate (
        .clk_in  (clk),
        .enable  (copy | send | ~rst_n),
        .test_en (scan_en),
        .clk_out (clk_send)
    );

    always @(posedge clk_send or negedge rst_n) begin
        if (!rst_n)
            sender <= 192'd0;
        else if (copy)
            sender <= {bank[23:0], bank[47:24], bank[71:48], bank[95:72],
                       bank[119:96], bank[143:120], bank[167:144], bank[191:168]};
        else
            sender <= {sender[190:0], 1'b0};
    end

    // Pad flop, low in bits 192 to 264
    // It is on the system reset, so a datapath reset in mid-bit does not move the pin between
    // bit clock edges. The sender is cleared by that reset, so zeros follow from the next bit.
    always @(posedge clk or negedge pad_rst_n) begin
        if (!pad_rst_n)
            sd <= 1'b0;
        else if (launch)
            sd <= send && sender[191];
    end

endmodule
