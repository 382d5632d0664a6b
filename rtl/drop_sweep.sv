// Drop SRAM sweep

module drop_sweep (
    input  logic       clk_core,
    input  logic       rst_n,
    output logic       sweep_active,
    output logic [7:0] sweep_address,
    output logic       drop_ready
);

    // one word of each drop SRAM per cycle, then ready for good
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= 8'd0;
            drop_ready <= 1'b0;
        end else if (!drop_ready) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                drop_ready <= 1'b1;
            end
        end
    end

    assign sweep_active = ~drop_ready;

endmodule
