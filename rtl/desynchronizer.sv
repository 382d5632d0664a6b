// Desynchronizer

module desynchronizer #(
    parameter int STORE_BITS = 96
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic [2:0]  phase,
    input  logic        cfg_lane_mode,
    input  logic        cfg_lane_enable,
    input  logic [6:0]  cal_trib,
    input  logic        cal_valid,
    input  logic [1:0]  lane_epoch,
    input  logic        lane_write_valid,
    input  logic [6:0]  lane_write_trib,
    input  logic [11:0] lane_write_fields,
    input  logic [63:0] context_read_data,
    input  logic [63:0] store_read_data,
    output logic        context_enable,
    output logic        context_write,
    output logic [7:0]  context_address,
    output logic [63:0] context_write_data,
    output logic [63:0] context_write_mask,
    output logic        store_enable,
    output logic [7:0]  store_address,
    output logic        cal_write_valid,
    output logic [6:0]  cal_write_trib,
    output logic [7:0]  cal_write_read_pointer,
    output logic        cal_write_toggle,
    output logic        drop_valid,
    output logic [6:0]  drop_num,
    output logic [7:0]  drop_data
);

    localparam int POINTER_LIMIT = 2 * STORE_BITS;
    localparam int CENTRE = STORE_BITS / 2 + 8;
    localparam logic [19:0] NOMINAL_E1 = 20'd434965;
    localparam logic [19:0] NOMINAL_DS1 = 20'd437230;

    logic        visit;
    logic [6:0]  visit_trib;

    // phase 0 fields
    logic        forward;
    logic [11:0] lane_fields;
    logic [8:0]  fill_difference;
    logic        dropped;
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [7:0]  fill;
    logic [20:0] credit_base;
    logic        running;
    logic        slip_toggle;
    logic        slip_seen;

    // phase 1 fields
    logic [8:0]  centred_difference;
    logic signed [9:0] fill_error;
    logic [19:0] nominal;
    logic signed [22:0] credit_sum;
    logic [19:0] credit_limited;
    logic        at_centre;
    logic        has_byte;
    logic [7:0]  centred_pointer;

    // phase 2 decision
    logic        send;
    logic [7:0]  send_pointer;
    logic [19:0] credit_next;
    logic        running_next;
    logic        toggle_next;
    logic        due;

    // phase 3 write and store position
    logic [8:0]  advanced_pointer;
    logic [7:0]  read_pointer_next;
    logic [6:0]  read_position;
    logic [29:0] context_fields;
    logic        write_pending;

    // phase 4 and 5 store data
    logic [63:0] store_word0;
    logic [127:0] store_words;
    logic [STORE_BITS+7:0] doubled;
    logic [STORE_BITS+7:0] shifted;

    // visit of T_c, read in phase 5
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            visit <= 1'b0;
            visit_trib <= 7'd0;
        end else if (phase == 3'd5) begin
            visit <= cal_valid;
            visit_trib <= cal_trib;
        end
    end

    // phase 0: word B, with the demapper's fields forwarded from its write register
    assign forward = lane_write_valid && (lane_write_trib == visit_trib);
    assign lane_fields = forward ? lane_write_fields : {context_read_data[41], context_read_data[10:0]};
    assign fill_difference = {1'b0, lane_fields[7:0]} - {1'b0, context_read_data[18:11]};

    always_ff @(posedge clk_core) begin
        if (phase == 3'd0) begin
            write_pointer <= lane_fields[7:0];
            read_pointer <= context_read_data[18:11];
            credit_base <= {1'b0, context_read_data[38:19]} + {1'b0, nominal};
            running <= context_read_data[39];
            slip_toggle <= context_read_data[40];
            slip_seen <= lane_fields[11];
            dropped <= lane_fields[8] && (lane_fields[10:9] == lane_epoch);
            if (fill_difference[8]) begin
                fill <= fill_difference[7:0] + 8'(POINTER_LIMIT);
            end else begin
                fill <= fill_difference[7:0];
            end
        end
    end

    // phase 1: leak accumulator, with the nominal step added in phase 0, and fill tests
    assign centred_difference = {1'b0, write_pointer} - 9'(CENTRE);
    assign fill_error = signed'({2'b00, fill}) - signed'(10'(CENTRE));
    assign nominal = cfg_lane_mode ? NOMINAL_DS1 : NOMINAL_E1;

    // The fill error enters at 2^-4 bit per bit of error, which gives the loop
    // a time constant of 16 visits.
    always_ff @(posedge clk_core) begin
        if (phase == 3'd1) begin
            credit_sum <= signed'({2'd0, credit_base}) + signed'({fill_error, 12'd0});
            at_centre <= (fill >= 8'(CENTRE));
            has_byte <= (fill >= 8'd8);
            if (centred_difference[8]) begin
                centred_pointer <= centred_difference[7:0] + 8'(POINTER_LIMIT);
            end else begin
                centred_pointer <= centred_difference[7:0];
            end
        end
    end

    // phase 2: decide the visit
    always_comb begin
        if (credit_sum < 0) begin
            credit_limited = 20'd0;
        end else if (credit_sum > 23'sd1048575) begin
            credit_limited = 20'hFFFFF;
        end else begin
            credit_limited = credit_sum[19:0];
        end
    end

    assign due = credit_limited[19];

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            send <= 1'b0;
        end else if (phase == 3'd2) begin
            send <= visit && dropped && running && due && cfg_lane_enable;
        end
    end

    always_ff @(posedge clk_core) begin
        if (phase == 3'd2) begin
            if (!dropped) begin
                send_pointer <= write_pointer;
                credit_next <= 20'd0;
                running_next <= 1'b0;
                toggle_next <= slip_toggle;
            end else if (!running) begin
                send_pointer <= read_pointer;
                credit_next <= 20'd0;
                running_next <= at_centre;
                toggle_next <= slip_toggle;
            end else if (!due) begin
                send_pointer <= read_pointer;
                credit_next <= credit_limited;
                running_next <= 1'b1;
                toggle_next <= slip_toggle;
            end else if (!has_byte) begin
                // Underflow: send from the re-centred pointer. Set the flag
                // against slip_seen rather than inverting it, so a second
                // underflow before the record cannot cancel the first.
                send_pointer <= centred_pointer;
                credit_next <= {1'b0, credit_limited[18:0]};
                running_next <= 1'b1;
                toggle_next <= !slip_seen;
            end else begin
                send_pointer <= read_pointer;
                credit_next <= {1'b0, credit_limited[18:0]};
                running_next <= 1'b1;
                toggle_next <= slip_toggle;
            end
        end
    end

    // phase 3: next read pointer and the write register
    assign advanced_pointer = {1'b0, send_pointer} + 9'd8;

    always_comb begin
        if (!send) begin
            read_pointer_next = send_pointer;
        end else if (advanced_pointer >= 9'(POINTER_LIMIT)) begin
            read_pointer_next = 8'(advanced_pointer - 9'(POINTER_LIMIT));
        end else begin
            read_pointer_next = advanced_pointer[7:0];
        end
    end

    always_ff @(posedge clk_core) begin
        if (phase == 3'd3) begin
            context_fields <= {toggle_next, running_next, credit_next, read_pointer_next};
            if (send_pointer >= 8'(STORE_BITS)) begin
                read_position <= 7'(send_pointer - 8'(STORE_BITS));
            end else begin
                read_position <= send_pointer[6:0];
            end
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            cal_write_trib <= 7'd0;
        end else if (phase == 3'd3) begin
            write_pending <= visit;
            cal_write_trib <= visit_trib;
        end
    end

    // the demapper forwards from this write in its phase 5
    assign cal_write_valid = write_pending;
    assign cal_write_read_pointer = context_fields[7:0];
    assign cal_write_toggle = context_fields[29];

    // drop context: read word B in phase 5, write it in phase 4 of the next slot
    always_comb begin
        context_enable = 1'b0;
        context_write = 1'b0;
        context_address = 8'd0;
        context_write_data = 64'd0;
        context_write_mask = 64'd0;
        if (phase == 3'd4 && write_pending) begin
            context_enable = 1'b1;
            context_write = 1'b1;
            context_address = {1'b1, cal_write_trib};
            context_write_data = {23'd0, context_fields, 11'd0};
            context_write_mask = {23'd0, {30{1'b1}}, 11'd0};
        end else if (phase == 3'd5 && cal_valid) begin
            context_enable = 1'b1;
            context_address = {1'b1, cal_trib};
        end
    end

    // drop store: word 0 in phase 2, word 1 in phase 3 above 64 bits
    always_comb begin
        store_enable = 1'b0;
        store_address = 8'd0;
        if (phase == 3'd2 && visit) begin
            store_enable = 1'b1;
            store_address = {1'b0, visit_trib};
        end else if (phase == 3'd3 && visit && STORE_BITS > 64) begin
            store_enable = 1'b1;
            store_address = {1'b1, visit_trib};
        end
    end

    // take the byte at the read position
    always_ff @(posedge clk_core) begin
        if (phase == 3'd4) begin
            store_word0 <= store_read_data;
        end
    end

    assign store_words = (STORE_BITS > 64) ? {store_read_data, store_word0} : {64'd0, store_word0};
    assign doubled = {store_words[7:0], store_words[STORE_BITS-1:0]};
    assign shifted = doubled >> read_position;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
            drop_num <= 7'd0;
            drop_data <= 8'd0;
        end else if (phase == 3'd5) begin
            drop_valid <= send;
            drop_num <= visit_trib;
            for (int i = 0; i < 8; i++) begin
                drop_data[7 - i] <= shifted[i];
            end
        end else begin
            drop_valid <= 1'b0;
        end
    end

endmodule
