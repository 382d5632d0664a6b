// Lane output register

module lane_output_register (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] lane_data,
    input  logic       lane_spe,
    input  logic       lane_j1,
    input  logic       lane_v1,
    output logic [7:0] sdh_data,
    output logic       sdh_spe,
    output logic       sdh_j1,
    output logic       sdh_v1
);

    // register byte and markers, all zero in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sdh_data <= 8'd0;
            sdh_spe <= 1'b0;
            sdh_j1 <= 1'b0;
            sdh_v1 <= 1'b0;
        end else begin
            sdh_data <= lane_data;
            sdh_spe <= lane_spe;
            sdh_j1 <= lane_j1;
            sdh_v1 <= lane_v1;
        end
    end

endmodule
