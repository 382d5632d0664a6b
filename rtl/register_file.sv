// Register file

module register_file (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         request,
    input  logic [9:0]   hold_address,
    input  logic [31:0]  hold_write_data,
    input  logic         hold_write,
    output logic         acknowledge,
    output logic [31:0]  read_data,
    output logic         error,

    input  logic [3:0]   lane_ready,
    input  logic [3:0]   lane_lom,
    input  logic         counter_ready_a,
    input  logic         counter_ready_b,
    output logic         counters_ready,

    output logic [3:0]   soft_reset,
    output logic [3:0]   lane_mode,
    output logic [3:0]   lane_enable,
    output logic [335:0] add_enable,

    output logic         counter_request_a,
    output logic         counter_request_b,
    output logic [7:0]   counter_address,
    input  logic         counter_done_a,
    input  logic         counter_done_b,
    input  logic [63:0]  counter_word_a,
    input  logic [63:0]  counter_word_b
);

    localparam logic [31:0] IDENTIFIER = 32'h4D41_5001;

    logic        request_synced;
    logic        busy;
    logic        capture;
    logic        capture_clk;
    logic [9:0]  address;
    logic [31:0] write_data;
    logic        write;

    logic        hit_id;
    logic        hit_status;
    logic        hit_count_high;
    logic        hit_lane_control;
    logic        hit_add_enable;
    logic        hit_counter;
    logic        mapped;
    logic        read_only;
    logic [1:0]  control_lane;
    logic        mode_change;
    logic        access_error;
    logic        counter_read;
    logic        counter_done;
    logic [63:0] counter_word;
    logic        finish;
    logic        register_write;

    logic [31:0] register_value;
    logic [31:0] next_read_data;
    logic        read_clk;
    logic [31:0] count_high;
    logic        count_high_clk;
    logic [31:0] add_word [4][3];

    // synchronize the request
    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Copy the held access once per request, and only with the counters
    // ready. A short core reset can end before the APB side drops the
    // request of an access that the reset cut off, and that access must not
    // start again.
    assign capture = request_synced & ~busy & ~acknowledge & counters_ready;

    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        address <= hold_address;
        write_data <= hold_write_data;
        write <= hold_write;
    end

    // decode the word address
    assign hit_id = (address == 10'd0);
    assign hit_status = (address == 10'd1);
    assign hit_count_high = (address == 10'd2);
    assign hit_lane_control = (address[9:2] == 8'd1);
    assign hit_add_enable = (address[9:4] == 6'd1) & (address[1:0] != 2'd3);
    assign hit_counter = address[9] & (address[6:0] < 7'd84);
    assign mapped = hit_id | hit_status | hit_count_high | hit_lane_control | hit_add_enable | hit_counter;
    assign read_only = hit_id | hit_status | hit_count_high | hit_counter;

    // refuse a mode change unless the lane is held in soft reset
    assign control_lane = address[1:0];
    assign mode_change = hit_lane_control & ~soft_reset[control_lane] & (write_data[1] != lane_mode[control_lane]);

    assign access_error = ~mapped | (write & read_only) | (write & mode_change);
    assign counter_read = hit_counter & ~write;

    // dispatch counter reads to the unit of the lane
    assign counter_request_a = busy & counter_read & ~address[8];
    assign counter_request_b = busy & counter_read & address[8];
    assign counter_address = address[7:0];
    assign counter_done = address[8] ? counter_done_b : counter_done_a;
    assign counter_word = address[8] ? counter_word_b : counter_word_a;

    assign finish = busy & (~counter_read | counter_done);
    assign register_write = busy & write & ~access_error;

    // track the access and the acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (capture) begin
                busy <= 1'b1;
            end else if (finish) begin
                busy <= 1'b0;
            end
            if (finish) begin
                acknowledge <= 1'b1;
            end else if (!request_synced) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // select the register read
    always_comb begin
        register_value = 32'd0;
        if (hit_id) begin
            register_value = IDENTIFIER;
        end
        if (hit_status) begin
            register_value = {23'd0, counters_ready, lane_lom, lane_ready};
        end
        if (hit_count_high) begin
            register_value = count_high;
        end
        if (hit_lane_control) begin
            register_value = {29'd0, lane_enable[control_lane], lane_mode[control_lane], soft_reset[control_lane]};
        end
        for (int k = 0; k < 4; k++) begin
            for (int w = 0; w < 3; w++) begin
                if (hit_add_enable && address[3:2] == k[1:0] && address[1:0] == w[1:0]) begin
                    register_value = add_word[k][w];
                end
            end
        end
    end

    assign next_read_data = counter_read ? counter_word[31:0] : register_value;

    // The answer registers have no reset, so an acknowledge already on its
    // way to pclk at a core reset still brings the access's own data and error.
    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (finish),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= next_read_data;
        error <= access_error;
    end

    // keep the upper half of the last counter word
    clock_gate u_count_high_gate (
        .clk       (clk),
        .enable    (busy & counter_read & counter_done),
        .scan_en   (scan_en),
        .gated_clk (count_high_clk)
    );

    always_ff @(posedge count_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_high <= 32'd0;
        end else begin
            count_high <= counter_word[63:32];
        end
    end

    // lane control registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset <= 4'd0;
            lane_mode <= 4'd0;
            lane_enable <= 4'd0;
        end else if (register_write && hit_lane_control) begin
            soft_reset[control_lane] <= write_data[0];
            lane_mode[control_lane] <= write_data[1];
            lane_enable[control_lane] <= write_data[2];
        end
    end

    // add enable words, each behind its own clock gate
    for (genvar k = 0; k < 4; k++) begin : g_lane
        for (genvar w = 0; w < 3; w++) begin : g_word
            localparam int BITS = (w == 2) ? 20 : 32;

            logic            word_clk;
            logic [BITS-1:0] word;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (register_write & hit_add_enable & (address[3:2] == k) & (address[1:0] == w)),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always_ff @(posedge word_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= '0;
                end else begin
                    word <= write_data[BITS-1:0];
                end
            end

            assign add_word[k][w] = 32'(word);
            assign add_enable[84*k + 32*w +: BITS] = word;
        end
    end

    // register the sweep flags for the STATUS read and the APB side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counters_ready <= 1'b0;
        end else begin
            counters_ready <= counter_ready_a & counter_ready_b;
        end
    end

endmodule
