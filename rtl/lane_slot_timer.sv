// Slot timer

module lane_slot_timer (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       lane_in_strobe,
    output logic [2:0] phase
);

    logic started;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (lane_in_strobe) begin
            started <= 1'b1;
        end
    end

    // count 0 to 6 and restart from every strobe
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
        end else if (lane_in_strobe) begin
            phase <= 3'd1;
        end else if (phase == 3'd6) begin
            phase <= 3'd0;
        end else if (phase != 3'd0 || started) begin
            phase <= phase + 3'd1;
        end
    end

endmodule
