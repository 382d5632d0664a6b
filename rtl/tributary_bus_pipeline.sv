// Tributary bus pipeline

module tributary_bus_pipeline (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       lane_drop_valid,
    input  logic [6:0] lane_drop_num,
    input  logic [7:0] lane_drop_data,
    input  logic       lane_add_req,
    input  logic [6:0] lane_add_req_num,
    output logic       lane_add_valid,
    output logic [6:0] lane_add_num,
    output logic [7:0] lane_add_data,

    output logic       trib_drop_valid,
    output logic [6:0] trib_drop_num,
    output logic [7:0] trib_drop_data,
    output logic       trib_add_req,
    output logic [6:0] trib_add_req_num,
    input  logic       trib_add_valid,
    input  logic [6:0] trib_add_num,
    input  logic [7:0] trib_add_data
);

    localparam int STAGES = 4;

    logic [STAGES-1:0]       drop_valid;
    logic [STAGES-1:0] [6:0] drop_num;
    logic [STAGES-1:0] [7:0] drop_data;
    logic [STAGES-1:0]       request;
    logic [STAGES-1:0] [6:0] request_num;
    logic [STAGES-1:0]       answer_valid;
    logic [STAGES-1:0] [6:0] answer_num;
    logic [STAGES-1:0] [7:0] answer_data;

    // shift valid and request bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_valid <= '0;
            request <= '0;
            answer_valid <= '0;
        end else begin
            drop_valid <= {drop_valid[STAGES-2:0], lane_drop_valid};
            request <= {request[STAGES-2:0], lane_add_req};
            answer_valid <= {answer_valid[STAGES-2:0], trib_add_valid};
        end
    end

    // shift numbers and data
    always_ff @(posedge clk) begin
        drop_num[0] <= lane_drop_num;
        drop_data[0] <= lane_drop_data;
        request_num[0] <= lane_add_req_num;
        answer_num[0] <= trib_add_num;
        answer_data[0] <= trib_add_data;
        for (int i = 1; i < STAGES; i++) begin
            drop_num[i] <= drop_num[i-1];
            drop_data[i] <= drop_data[i-1];
            request_num[i] <= request_num[i-1];
            answer_num[i] <= answer_num[i-1];
            answer_data[i] <= answer_data[i-1];
        end
    end

    // drive the pins and the partition from the last stage
    assign trib_drop_valid = drop_valid[STAGES-1];
    assign trib_drop_num = drop_num[STAGES-1];
    assign trib_drop_data = drop_data[STAGES-1];
    assign trib_add_req = request[STAGES-1];
    assign trib_add_req_num = request_num[STAGES-1];
    assign lane_add_valid = answer_valid[STAGES-1];
    assign lane_add_num = answer_num[STAGES-1];
    assign lane_add_data = answer_data[STAGES-1];

endmodule
