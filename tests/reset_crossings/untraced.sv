// Register on a divided clock

module rdc_untraced (
    input  logic clk_core,
    input  logic rst_core_n,
    input  logic data_in,
    output logic data_out
);

    logic divided_clk;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            divided_clk <= 1'b0;
        end else begin
            divided_clk <= ~divided_clk;
        end
    end

    // clocked by a register output, which the check can't trace to a clock port
    always_ff @(posedge divided_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            data_out <= 1'b0;
        end else begin
            data_out <= data_in;
        end
    end

endmodule
