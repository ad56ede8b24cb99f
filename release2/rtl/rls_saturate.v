// Clamp a signed value to the signed range of a narrower word
module rls_saturate #(
    parameter IN  = 34,
    parameter OUT = 32
) (
    input  [IN-1:0]  value,
    output [OUT-1:0] result
);

    wire sign     = value[IN-1];
    wire in_range = value[IN-1:OUT-1] == {(IN-OUT+1){sign}};

    assign result = {sign, (value[OUT-2:0] & {(OUT-1){in_range}}) | {(OUT-1){~in_range & ~sign}}};

endmodule
