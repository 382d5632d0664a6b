// Mapper add bus side

module mapper_add_side #(
    parameter int STORE_BITS = 96,
    parameter int POINTER_BITS = $clog2(STORE_BITS) + 1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [2:0]              phase,
    input  logic                    ready,
    input  logic [1:0]              epoch,
    input  logic [6:0]              cal_trib,
    input  logic                    cal_valid,
    input  logic                    add_enable_bit,
    input  logic [63:0]             context_read_data,
    input  logic                    lane_v1,
    input  logic [6:0]              lane_trib,
    input  logic                    lane_seen,
    input  logic                    add_valid,
    input  logic [6:0]              add_num,
    input  logic [7:0]              add_data,
    output logic                    add_req,
    output logic [6:0]              add_req_num,
    output logic [6:0]              answer_trib,
    output logic [POINTER_BITS:0]   add_fields,
    output logic                    context_write,
    output logic                    store_write,
    output logic [STORE_BITS-1:0]   store_data,
    output logic [STORE_BITS-1:0]   store_mask
);

    localparam int POSITION_BITS = $clog2(STORE_BITS);
    localparam logic [POINTER_BITS:0] TWICE = (POINTER_BITS + 1)'(2 * STORE_BITS);
    localparam logic [POINTER_BITS-1:0] DEPTH = POINTER_BITS'(STORE_BITS);
    localparam logic [POINTER_BITS-1:0] ROOM_LIMIT = POINTER_BITS'(STORE_BITS - 8);

    // context word fields
    localparam int WRITE_POINTER = 0;
    localparam int WRONG_TOGGLE = POINTER_BITS;
    localparam int READ_POINTER = POINTER_BITS + 1;
    localparam int ACTIVE = 2 * POINTER_BITS + 5;
    localparam int EPOCH = 2 * POINTER_BITS + 6;
    localparam int WRONG_SEEN = 2 * POINTER_BITS + 8;

    function automatic logic [POINTER_BITS-1:0] pointer_add(
        input logic [POINTER_BITS-1:0] pointer,
        input logic [3:0]              count
    );
        logic [POINTER_BITS:0] sum;
        sum = {1'b0, pointer} + (POINTER_BITS + 1)'(count);
        if (sum >= TWICE) begin
            sum = sum - TWICE;
        end
        return sum[POINTER_BITS-1:0];
    endfunction

    function automatic logic [POINTER_BITS-1:0] pointer_sub(
        input logic [POINTER_BITS-1:0] minuend,
        input logic [POINTER_BITS-1:0] subtrahend
    );
        logic [POINTER_BITS:0] difference;
        difference = {1'b0, minuend} - {1'b0, subtrahend};
        if (difference[POINTER_BITS]) begin
            difference = difference + TWICE;
        end
        return difference[POINTER_BITS-1:0];
    endfunction

    function automatic logic [POSITION_BITS-1:0] store_position(
        input logic [POINTER_BITS-1:0] pointer
    );
        logic [POINTER_BITS-1:0] folded;
        folded = pointer;
        if (pointer >= DEPTH) begin
            folded = pointer - DEPTH;
        end
        return folded[POSITION_BITS-1:0];
    endfunction

    logic                    visit_valid;
    logic [6:0]              visit_trib;
    logic                    visit_enable_bit;

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic                    active_now;
    logic                    request;

    logic [2:0]              record_visited;
    logic [2:0]              record_requested;
    logic [6:0]              record_trib [1:2];
    logic [POINTER_BITS-1:0] record_pointer [0:2];
    logic [2:0]              record_toggle;
    logic [2:0]              record_seen;
    logic [2:0]              seen_forward;
    logic                    answer_seen;

    logic                    answer_valid;
    logic [6:0]              answer_num;
    logic [7:0]              answer_data;
    logic                    stray;
    logic                    match;
    logic                    wrong;

    logic [STORE_BITS+7:0]   placed_data;
    logic [STORE_BITS+7:0]   placed_mask;

    // capture the calendar visit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visit_valid <= 1'b0;
        end else if (phase == 3'd1) begin
            visit_valid <= cal_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (phase == 3'd1) begin
            visit_trib <= cal_trib;
            visit_enable_bit <= add_enable_bit;
        end
    end

    // decide the request from the context read of phase 1
    assign write_pointer = context_read_data[WRITE_POINTER +: POINTER_BITS];
    assign read_pointer = context_read_data[READ_POINTER +: POINTER_BITS];
    assign active_now = context_read_data[ACTIVE] & (context_read_data[EPOCH +: 2] == epoch);
    assign request = visit_valid & (visit_enable_bit | active_now) & (pointer_sub(write_pointer, read_pointer) <= ROOM_LIMIT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_req <= 1'b0;
        end else begin
            add_req <= (phase == 3'd3) & request;
        end
    end

    // keep three request records until their answers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_visited <= 3'd0;
            record_requested <= 3'd0;
        end else if (phase == 3'd3) begin
            record_visited <= {record_visited[1:0], visit_valid};
            record_requested <= {record_requested[1:0], request};
        end
    end

    always_ff @(posedge clk) begin
        if (phase == 3'd3) begin
            add_req_num <= visit_trib;
            record_trib[1] <= add_req_num;
            record_trib[2] <= record_trib[1];
            record_pointer[0] <= write_pointer;
            record_pointer[1] <= record_pointer[0];
            record_pointer[2] <= record_pointer[1];
            record_toggle <= {record_toggle[1:0], context_read_data[WRONG_TOGGLE]};
        end
    end

    // The lane side rewrites wrong_seen at a V1 byte after the record's
    // context read. Take its value in phase 5 of each of the three slots
    // that the record lives through, the last one straight into the answer.
    assign seen_forward[0] = lane_v1 & (lane_trib == add_req_num);
    assign seen_forward[1] = lane_v1 & (lane_trib == record_trib[1]);
    assign seen_forward[2] = lane_v1 & (lane_trib == record_trib[2]);
    assign answer_seen = seen_forward[2] ? lane_seen : record_seen[2];

    always_ff @(posedge clk) begin
        if (phase == 3'd3) begin
            record_seen <= {record_seen[1:0], context_read_data[WRONG_SEEN]};
        end else if (phase == 3'd5) begin
            record_seen[0] <= seen_forward[0] ? lane_seen : record_seen[0];
            record_seen[1] <= seen_forward[1] ? lane_seen : record_seen[1];
        end
    end

    assign answer_trib = record_trib[2];

    // register the answer in its phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
        end else if (phase == 3'd4) begin
            answer_valid <= add_valid & ready;
        end
    end

    always_ff @(posedge clk) begin
        if (phase == 3'd4) begin
            answer_num <= add_num;
        end
    end

    // Zero the data of an invalid answer, so that the store data stays zero through the sweep.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_data <= 8'h00;
        end else if (phase == 3'd4) begin
            answer_data <= (add_valid & ready) ? add_data : 8'h00;
        end
    end

    // An answer outside phase 4 has no request behind it. Hold it for the next answer check so that it is still counted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stray <= 1'b0;
        end else begin
            stray <= ((phase != 3'd5) & stray) | (add_valid & (phase != 3'd4));
        end
    end

    // check the answer against the oldest record
    assign match = answer_valid & record_requested[2] & (answer_num == record_trib[2]);
    assign wrong = record_visited[2] & ((answer_valid & ~match) | stray);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_write <= 1'b0;
            store_write <= 1'b0;
        end else if (phase == 3'd5) begin
            context_write <= match | wrong;
            store_write <= match;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_fields <= '0;
        end else if (phase == 3'd5 && (match || wrong)) begin
            add_fields[WRONG_TOGGLE] <= wrong ? ~answer_seen : record_toggle[2];
            add_fields[WRITE_POINTER +: POINTER_BITS] <= match ? pointer_add(record_pointer[2], 4'd8) : record_pointer[2];
        end
    end

    // rotate the byte to the write pointer, earliest bit first
    assign placed_data = {{STORE_BITS{1'b0}}, answer_data[0], answer_data[1], answer_data[2], answer_data[3],
                          answer_data[4], answer_data[5], answer_data[6], answer_data[7]} << store_position(record_pointer[2]);
    assign placed_mask = {{STORE_BITS{1'b0}}, 8'hFF} << store_position(record_pointer[2]);

    // The byte and its pointer hold from phase 5 to phase 3 of the next slot, so both registers load in every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_data <= '0;
        end else begin
            store_data <= placed_data[STORE_BITS-1:0] | {{(STORE_BITS - 8){1'b0}}, placed_data[STORE_BITS+7:STORE_BITS]};
        end
    end

    always_ff @(posedge clk) begin
        store_mask <= placed_mask[STORE_BITS-1:0] | {{(STORE_BITS - 8){1'b0}}, placed_mask[STORE_BITS+7:STORE_BITS]};
    end

endmodule
