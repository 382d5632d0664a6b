// Lane boundary reset

module lane_reset (
    input  logic clk,
    input  logic core_rst_n,
    input  logic rst_pin_n,
    input  logic test_mode,
    input  logic soft_reset,
    output logic lane_rst_n
);

    logic registered_rst_n;

    // join core reset and soft reset in one register
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            registered_rst_n <= 1'b0;
        end else begin
            registered_rst_n <= ~soft_reset;
        end
    end

    // take the pin in test modes, which also blocks the soft reset
    assign lane_rst_n = test_mode ? rst_pin_n : registered_rst_n;

endmodule
