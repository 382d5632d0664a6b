// Event counter unit

module event_counter_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        lane_strobe,

    input  logic [1:0]  evt_valid,
    input  logic [13:0] evt_trib,
    input  logic [5:0]  evt_bip,
    input  logic [1:0]  evt_ptr_inc,
    input  logic [1:0]  evt_ptr_dec,
    input  logic [1:0]  evt_ndf,
    input  logic [1:0]  evt_lop,
    input  logic [1:0]  evt_ais,
    input  logic [1:0]  evt_drop_slip,
    input  logic [1:0]  evt_add_slip,
    input  logic [1:0]  evt_wrong_num,

    input  logic        counter_request,
    input  logic [7:0]  counter_address,
    output logic        counter_done,
    output logic [63:0] counter_word,
    output logic        ready
);

    logic [2:0]  phase;
    logic [1:0]  record_valid;
    logic [1:0] [6:0] record_trib;
    logic [1:0] [10:0] record_events;
    logic [10:0] increment;
    logic [63:0] read_data;
    logic [63:0] sum;
    logic [63:0] write_data;
    logic        load_sum;
    logic        apb_read;
    logic        clear_pending;
    logic [7:0]  sweep_address;
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;

    // count slot phases, restarting at 1 after each strobe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
        end else if (lane_strobe) begin
            phase <= 3'd1;
        end else if (phase == 3'd6) begin
            phase <= 3'd0;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    // register both records in phase 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 2'b00;
        end else if (phase == 3'd3) begin
            record_valid <= evt_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (phase == 3'd3 && evt_valid[i]) begin
                record_trib[i] <= evt_trib[7*i +: 7];
                record_events[i] <= {evt_bip[3*i +: 3], evt_ptr_inc[i], evt_ptr_dec[i], evt_ndf[i],
                                     evt_lop[i], evt_ais[i], evt_drop_slip[i], evt_add_slip[i],
                                     evt_wrong_num[i]};
            end
        end
    end

    // Select the record one cycle ahead, lane 0's for phase 6 and lane 1's
    // for phase 0, to keep the phase decode out of the adder path.
    always_ff @(posedge clk) begin
        increment <= (phase == 3'd6) ? record_events[1] : record_events[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_sum <= 1'b0;
        end else begin
            load_sum <= ready & ((phase == 3'd5) | (phase == 3'd6));
        end
    end

    counter_field_adder #(.WIDTH(12), .INCREMENT_WIDTH(3)) u_bip (
        .value     (read_data[11:0]),
        .increment (increment[10:8]),
        .result    (sum[11:0])
    );

    counter_field_adder #(.WIDTH(8), .INCREMENT_WIDTH(1)) u_ptr_inc (
        .value     (read_data[19:12]),
        .increment (increment[7]),
        .result    (sum[19:12])
    );

    counter_field_adder #(.WIDTH(8), .INCREMENT_WIDTH(1)) u_ptr_dec (
        .value     (read_data[27:20]),
        .increment (increment[6]),
        .result    (sum[27:20])
    );

    counter_field_adder #(.WIDTH(8), .INCREMENT_WIDTH(1)) u_ndf (
        .value     (read_data[35:28]),
        .increment (increment[5]),
        .result    (sum[35:28])
    );

    counter_field_adder #(.WIDTH(4), .INCREMENT_WIDTH(1)) u_lop (
        .value     (read_data[39:36]),
        .increment (increment[4]),
        .result    (sum[39:36])
    );

    counter_field_adder #(.WIDTH(4), .INCREMENT_WIDTH(1)) u_ais (
        .value     (read_data[43:40]),
        .increment (increment[3]),
        .result    (sum[43:40])
    );

    counter_field_adder #(.WIDTH(8), .INCREMENT_WIDTH(1)) u_drop_slip (
        .value     (read_data[51:44]),
        .increment (increment[2]),
        .result    (sum[51:44])
    );

    counter_field_adder #(.WIDTH(6), .INCREMENT_WIDTH(1)) u_add_slip (
        .value     (read_data[57:52]),
        .increment (increment[1]),
        .result    (sum[57:52])
    );

    counter_field_adder #(.WIDTH(6), .INCREMENT_WIDTH(1)) u_wrong_num (
        .value     (read_data[63:58]),
        .increment (increment[0]),
        .result    (sum[63:58])
    );

    // Load zero in every other cycle, because the sweep and the APB clear
    // write this register's value as well.
    always_ff @(posedge clk) begin
        write_data <= load_sum ? sum : 64'd0;
    end

    // Clear in the cycle after the APB read, whatever the phase, and start no
    // read while one is ending, so that a strobe restarting the phase can
    // neither split the pair nor repeat it.
    assign apb_read = (phase == 3'd2) & counter_request & ~counter_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b0;
            counter_done <= 1'b0;
        end else begin
            clear_pending <= apb_read;
            counter_done <= clear_pending;
        end
    end

    assign counter_word = read_data;

    // sweep every word once after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= 8'd0;
            ready <= 1'b0;
        end else if (!ready) begin
            sweep_address <= sweep_address + 8'd1;
            ready <= (sweep_address == 8'hFF);
        end
    end

    // select the access of this cycle
    always_comb begin
        memory_enable = 1'b0;
        memory_write = 1'b0;
        memory_address = counter_address;
        if (!ready) begin
            memory_enable = 1'b1;
            memory_write = 1'b1;
            memory_address = sweep_address;
        end else if (clear_pending) begin
            memory_enable = 1'b1;
            memory_write = 1'b1;
        end else begin
            case (phase)
                3'd4: begin
                    memory_enable = record_valid[0];
                    memory_address = {1'b0, record_trib[0]};
                end
                3'd5: begin
                    memory_enable = record_valid[1];
                    memory_address = {1'b1, record_trib[1]};
                end
                3'd0: begin
                    memory_enable = record_valid[0];
                    memory_write = 1'b1;
                    memory_address = {1'b0, record_trib[0]};
                end
                3'd1: begin
                    memory_enable = record_valid[1];
                    memory_write = 1'b1;
                    memory_address = {1'b1, record_trib[1]};
                end
                3'd2: begin
                    memory_enable = apb_read;
                end
                default: begin
                    memory_enable = 1'b0;
                end
            endcase
        end
    end

    sram_256x64 u_memory (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (read_data)
    );

endmodule
