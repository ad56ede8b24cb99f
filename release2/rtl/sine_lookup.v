// Quarter-wave sine lookup with linear interpolation, with the value six cycles after the address
module sine_lookup (
    input                    clk,
    input                    rst_n,
    input             [15:0] phase,
    output            [7:0]  table_addr,
    input             [31:0] table_word,
    output reg signed [17:0] value
);

    // Position in the quarter wave, 0 to 16384
    wire [14:0] position = phase[14] ? 15'd16384 - {1'b0, phase[13:0]} : {1'b0, phase[13:0]};

    assign table_addr = position[14:7];

    reg [6:0]  fraction_1;
    reg [6:0]  fraction_2;
    reg [6:0]  fraction_3;
    reg [4:0]  negate;
    reg signed [13:0] interp;
    reg signed [17:0] base;
    reg signed [17:0] magnitude;

    wire signed [21:0] interp_product = $signed(table_word[31:18]) * $signed({1'b0, fraction_3});

    // Fraction and sign wait for the table word, which comes back three cycles after the phase.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction_1 <= 7'd0;
            fraction_2 <= 7'd0;
            fraction_3 <= 7'd0;
            negate     <= 5'd0;
            interp     <= 14'sd0;
            base       <= 18'sd0;
            magnitude  <= 18'sd0;
            value      <= 18'sd0;
        end else begin
            fraction_1 <= position[6:0];
            fraction_2 <= fraction_1;
            fraction_3 <= fraction_2;
            negate     <= {negate[3:0], phase[15]};

            interp     <= interp_product >>> 7;
            base       <= $signed(table_word[17:0]);

            magnitude  <= base + interp;

            value      <= negate[4] ? -magnitude : magnitude;
        end
    end

endmodule
