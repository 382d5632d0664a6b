// Counter field adder

module counter_field_adder #(
    parameter int WIDTH = 8,
    parameter int INCREMENT_WIDTH = 1
) (
    input  logic [WIDTH-1:0]           value,
    input  logic [INCREMENT_WIDTH-1:0] increment,
    output logic [WIDTH-1:0]           result
);

    logic [WIDTH:0] total;

    // add with carry out, then hold at all ones on overflow
    assign total = {1'b0, value} + {{(WIDTH + 1 - INCREMENT_WIDTH){1'b0}}, increment};
    assign result = total[WIDTH] ? {WIDTH{1'b1}} : total[WIDTH-1:0];

endmodule
