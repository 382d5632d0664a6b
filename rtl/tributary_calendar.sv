// Tributary calendar

module tributary_calendar (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic [2:0] phase,
    input  logic       cfg_lane_mode,
    input  logic       cfg_lane_enable,
    input  logic       cfg_ready,
    output logic [6:0] cal_trib,
    output logic       cal_valid
);

    logic [6:0] last_trib;

    assign last_trib = cfg_lane_mode ? 7'd83 : 7'd62;

    // step at the end of every slot
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            cal_trib <= 7'd0;
            cal_valid <= 1'b0;
        end else if (phase == 3'd6) begin
            if (cal_trib >= last_trib) begin
                cal_trib <= 7'd0;
            end else begin
                cal_trib <= cal_trib + 7'd1;
            end
            cal_valid <= cfg_lane_enable & cfg_ready;
        end
    end

endmodule
