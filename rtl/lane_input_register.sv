// Lane input register

module lane_input_register (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] sdh_data,
    input  logic       sdh_spe,
    input  logic       sdh_j1,
    input  logic       sdh_v1,
    input  logic       sdh_strobe,
    output logic [7:0] lane_data,
    output logic       lane_spe,
    output logic       lane_j1,
    output logic       lane_v1,
    output logic       lane_strobe
);

    // register the strobe, which qualifies everything else
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_strobe <= 1'b0;
        end else begin
            lane_strobe <= sdh_strobe;
        end
    end

    // register byte and markers
    always_ff @(posedge clk) begin
        lane_data <= sdh_data;
        lane_spe <= sdh_spe;
        lane_j1 <= sdh_j1;
        lane_v1 <= sdh_v1;
    end

endmodule
