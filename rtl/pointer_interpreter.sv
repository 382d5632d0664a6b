// TU pointer interpreter

module pointer_interpreter (
    input  logic       clk_core,
    input  logic       classify,
    input  logic       decide,
    input  logic       mode,
    input  logic [1:0] state,
    input  logic [7:0] pointer,
    input  logic [3:0] v1_ndf,
    input  logic [1:0] v1_value,
    input  logic       v1_ones,
    input  logic [7:0] v2,
    input  logic [7:0] candidate,
    input  logic [1:0] candidate_count,
    input  logic [2:0] invalid_count,
    input  logic [1:0] ais_count,
    input  logic [1:0] settled,
    output logic [1:0] state_next,
    output logic [7:0] pointer_now,
    output logic [7:0] pointer_next,
    output logic [7:0] candidate_next,
    output logic [1:0] candidate_count_next,
    output logic [2:0] invalid_count_next,
    output logic [1:0] ais_count_next,
    output logic [1:0] settled_next,
    output logic       increment,
    output logic       decrement,
    output logic       event_ndf,
    output logic       event_lop,
    output logic       event_ais
);

    localparam logic [1:0] LOP = 2'd0;
    localparam logic [1:0] NORM = 2'd1;
    localparam logic [1:0] AIS = 2'd2;

    logic [9:0] value;
    logic [9:0] inverted;
    logic [2:0] inverted_i;
    logic [2:0] inverted_d;
    logic [3:0] ndf_normal_diff;
    logic [3:0] ndf_enabled_diff;
    logic       ndf_normal;
    logic       ndf_enabled;
    logic       in_range;
    logic       all_ones;
    logic       same;
    logic       repeat_candidate;
    logic [7:0] last_pointer;
    logic [7:0] pointer_up;
    logic [7:0] pointer_down;

    // classification, registered in the first phase
    logic [1:0] held_state;
    logic [7:0] held_pointer;
    logic [7:0] held_value;
    logic [7:0] held_candidate;
    logic [1:0] held_candidate_count;
    logic [2:0] held_invalid_count;
    logic [1:0] held_ais_count;
    logic [1:0] held_settled;
    logic [7:0] held_pointer_up;
    logic [7:0] held_pointer_down;
    logic       held_all_ones;
    logic       held_new_by_ndf;
    logic       held_normal;
    logic       held_increment;
    logic       held_decrement;
    logic       held_new_value;
    logic       held_repeat;

    // decision, registered in the second phase
    logic [1:0] state_decided;
    logic [7:0] pointer_now_decided;
    logic [7:0] pointer_next_decided;
    logic [7:0] candidate_decided;
    logic [1:0] candidate_count_decided;
    logic [2:0] invalid_count_decided;
    logic [1:0] ais_count_decided;
    logic [1:0] settled_decided;
    logic       increment_decided;
    logic       decrement_decided;
    logic       ndf_decided;
    logic       lop_decided;
    logic       ais_decided;

    assign value = {v1_value, v2};
    assign inverted = value ^ {2'd0, pointer};
    assign inverted_i = 3'(inverted[9]) + 3'(inverted[7]) + 3'(inverted[5]) + 3'(inverted[3]) + 3'(inverted[1]);
    assign inverted_d = 3'(inverted[8]) + 3'(inverted[6]) + 3'(inverted[4]) + 3'(inverted[2]) + 3'(inverted[0]);

    // NDF within one bit of its code
    assign ndf_normal_diff = v1_ndf ^ 4'b0110;
    assign ndf_enabled_diff = v1_ndf ^ 4'b1001;
    assign ndf_normal = (3'(ndf_normal_diff[0]) + 3'(ndf_normal_diff[1]) + 3'(ndf_normal_diff[2]) + 3'(ndf_normal_diff[3])) <= 3'd1;
    assign ndf_enabled = (3'(ndf_enabled_diff[0]) + 3'(ndf_enabled_diff[1]) + 3'(ndf_enabled_diff[2]) + 3'(ndf_enabled_diff[3])) <= 3'd1;

    assign last_pointer = mode ? 8'd103 : 8'd139;
    assign in_range = value <= {2'd0, last_pointer};
    assign all_ones = v1_ones && (v2 == 8'hFF);
    assign same = (value == {2'd0, pointer});
    assign repeat_candidate = (candidate_count != 2'd0) && (value[7:0] == candidate);
    assign pointer_up = (pointer >= last_pointer) ? 8'd0 : pointer + 8'd1;
    assign pointer_down = (pointer == 8'd0) ? last_pointer : pointer - 8'd1;

    always_ff @(posedge clk_core) begin
        if (classify) begin
            held_state <= state;
            held_pointer <= pointer;
            held_value <= value[7:0];
            held_candidate <= candidate;
            held_candidate_count <= candidate_count;
            held_invalid_count <= invalid_count;
            held_ais_count <= ais_count;
            held_settled <= settled;
            held_pointer_up <= pointer_up;
            held_pointer_down <= pointer_down;
            held_all_ones <= all_ones;
            held_new_by_ndf <= ndf_enabled && in_range;
            held_normal <= ndf_normal && in_range && same && state == NORM;
            held_increment <= ndf_normal && state == NORM && settled >= 2'd2 && inverted_i >= 3'd3 && inverted_d < 3'd3;
            held_decrement <= ndf_normal && state == NORM && settled >= 2'd2 && inverted_d >= 3'd3 && inverted_i < 3'd3;
            held_new_value <= ndf_normal && in_range;
            held_repeat <= repeat_candidate;
        end
    end

    always_comb begin
        state_decided = held_state;
        pointer_now_decided = held_pointer;
        pointer_next_decided = held_pointer;
        candidate_decided = held_candidate;
        candidate_count_decided = 2'd0;
        invalid_count_decided = 3'd0;
        ais_count_decided = 2'd0;
        settled_decided = (held_settled == 2'd3) ? held_settled : held_settled + 2'd1;
        increment_decided = 1'b0;
        decrement_decided = 1'b0;
        ndf_decided = 1'b0;
        lop_decided = 1'b0;
        ais_decided = 1'b0;

        if (held_all_ones) begin
            ais_count_decided = (held_ais_count == 2'd3) ? held_ais_count : held_ais_count + 2'd1;
            if (held_ais_count >= 2'd2 && held_state != AIS) begin
                state_decided = AIS;
                ais_decided = 1'b1;
            end
        end else if (held_new_by_ndf) begin
            state_decided = NORM;
            pointer_now_decided = held_value;
            pointer_next_decided = held_value;
            settled_decided = 2'd0;
            ndf_decided = 1'b1;
        end else if (held_normal) begin
            state_decided = NORM;
        end else if (held_increment) begin
            pointer_next_decided = held_pointer_up;
            settled_decided = 2'd0;
            increment_decided = 1'b1;
        end else if (held_decrement) begin
            pointer_next_decided = held_pointer_down;
            settled_decided = 2'd0;
            decrement_decided = 1'b1;
        end else if (held_new_value && held_repeat && held_candidate_count == 2'd2) begin
            state_decided = NORM;
            pointer_now_decided = held_value;
            pointer_next_decided = held_value;
            settled_decided = 2'd0;
        end else begin
            // an invalid pointer, or a new value not yet seen three times
            if (held_new_value) begin
                candidate_decided = held_value;
                candidate_count_decided = held_repeat ? held_candidate_count + 2'd1 : 2'd1;
            end
            invalid_count_decided = (held_invalid_count == 3'd7) ? held_invalid_count : held_invalid_count + 3'd1;
            if (held_invalid_count == 3'd7 && held_state != LOP) begin
                state_decided = LOP;
                lop_decided = 1'b1;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (decide) begin
            state_next <= state_decided;
            pointer_now <= pointer_now_decided;
            pointer_next <= pointer_next_decided;
            candidate_next <= candidate_decided;
            candidate_count_next <= candidate_count_decided;
            invalid_count_next <= invalid_count_decided;
            ais_count_next <= ais_count_decided;
            settled_next <= settled_decided;
            increment <= increment_decided;
            decrement <= decrement_decided;
            event_ndf <= ndf_decided;
            event_lop <= lop_decided;
            event_ais <= ais_decided;
        end
    end

endmodule
