// Demapper

module demapper #(
    parameter int STORE_BITS = 96
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic [2:0]  phase,
    input  logic        cfg_lane_mode,
    input  logic        cfg_lane_enable,
    input  logic        cfg_ready,
    input  logic        seq_tu,
    input  logic [6:0]  seq_trib,
    input  logic [1:0]  seq_frame,
    input  logic [5:0]  seq_index,
    input  logic [7:0]  seq_data,
    input  logic [63:0] context_read_data,
    input  logic        cal_write_valid,
    input  logic [6:0]  cal_write_trib,
    input  logic [7:0]  cal_write_read_pointer,
    input  logic        cal_write_toggle,
    output logic        context_enable,
    output logic        context_write,
    output logic [7:0]  context_address,
    output logic [63:0] context_write_data,
    output logic [63:0] context_write_mask,
    output logic        store_enable,
    output logic        store_write,
    output logic [7:0]  store_address,
    output logic [63:0] store_write_data,
    output logic [63:0] store_write_mask,
    output logic [1:0]  lane_epoch,
    output logic        lane_write_valid,
    output logic [6:0]  lane_write_trib,
    output logic [11:0] lane_write_fields,
    output logic        record_valid,
    output logic [6:0]  record_trib,
    output logic [2:0]  record_bip,
    output logic        record_ptr_inc,
    output logic        record_ptr_dec,
    output logic        record_ndf,
    output logic        record_lop,
    output logic        record_ais,
    output logic        record_drop_slip
);

    localparam int POINTER_LIMIT = 2 * STORE_BITS;
    localparam int CENTRE = STORE_BITS / 2 + 8;
    localparam logic [1:0] NORM = 2'd1;

    logic        job;
    logic        enable_last;
    logic [1:0]  epoch_count;

    // word A fields
    logic [63:0] word_a;
    logic [1:0]  a_state;
    logic [1:0]  a_subframe;
    logic [1:0]  a_bip;
    logic        a_synced;
    logic [1:0]  a_c1_votes;
    logic [2:0]  a_c2_votes;
    logic        a_active;
    logic [1:0]  a_epoch;
    logic [2:0]  a_event_bip;
    logic        a_event_increment;
    logic        a_event_decrement;
    logic        a_event_ndf;
    logic        a_event_lop;
    logic        a_event_ais;
    logic        a_event_overflow;

    // byte roles, decided in phase 4
    logic [1:0]  read_subframe;
    logic [5:0]  read_column;
    logic        read_increment;
    logic        read_decrement;
    logic [5:0]  last_column;
    logic        is_v;
    logic        is_v1;
    logic        is_v2;
    logic        vc_byte;
    logic        role_v5;
    logic        role_c;
    logic        role_data;
    logic        role_s1;
    logic        role_s2;
    logic        role_i;
    logic        role_s1_s2;
    logic [1:0]  next_subframe;
    logic [5:0]  next_column;

    // phase 5 results
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic        slip_toggle;
    logic        slip_seen;
    logic [7:0]  fill;
    logic [6:0]  write_position;
    logic [3:0]  payload_count;
    logic [7:0]  payload_bits;
    logic [2:0]  bip_total;
    logic        dropping;
    logic        collecting;
    logic [7:0]  forward_read_pointer;
    logic        forward_toggle;
    logic [8:0]  fill_difference;
    logic        c1_zero;
    logic        c2_zero;
    logic [1:0]  fold;
    logic [1:0]  bip_difference;
    logic [3:0]  bip_sum;

    // pointer interpreter results, registered in phase 5
    logic [1:0]  pointer_state;
    logic [7:0]  pointer_now;
    logic [7:0]  pointer_next;
    logic [7:0]  candidate_next;
    logic [1:0]  candidate_count_next;
    logic [2:0]  invalid_count_next;
    logic [1:0]  ais_count_next;
    logic [1:0]  settled_next;
    logic        increment_next;
    logic        decrement_next;
    logic        event_ndf;
    logic        event_lop;
    logic        event_ais;

    // phase 6 results
    logic [1:0]  state_after;
    logic        overflow;
    logic        write_bits;
    logic [8:0]  fill_after;
    logic [8:0]  advanced_pointer;
    logic [8:0]  centred_pointer;
    logic [7:0]  write_pointer_next;
    logic [7:0]  sub_size;
    logic [1:0]  pointer_subframe;
    logic        pointer_exact;
    logic [7:0]  resync_difference;
    logic [1:0]  resync_subframe;
    logic [5:0]  resync_column;
    logic [1:0]  synced_subframe;
    logic [5:0]  synced_column;
    logic        active_kept;
    logic [7:0]  ordered_bits;
    logic [7:0]  ordered_mask;
    logic [STORE_BITS+7:0] shifted_data;
    logic [STORE_BITS+7:0] shifted_mask;
    logic [STORE_BITS-1:0] image_data;
    logic [STORE_BITS-1:0] image_mask;
    logic [127:0] padded_data;
    logic [127:0] padded_mask;
    logic        active_next;
    logic [63:0] word_a_next;
    logic [127:0] store_data;
    logic [127:0] store_mask;
    logic        store_pending;
    logic [63:0] context_a_data;
    logic [11:0] context_b_data;

    // lane enable epoch
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            enable_last <= 1'b0;
            epoch_count <= 2'd0;
        end else begin
            enable_last <= cfg_lane_enable;
            epoch_count <= lane_epoch;
        end
    end

    // Count a rise of the enable from its own cycle, so that no byte sees
    // the enable high with the epoch of before the rise.
    assign lane_epoch = epoch_count + {1'b0, cfg_lane_enable & ~enable_last};

    // take the byte at phase 2
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            job <= 1'b0;
        end else if (phase == 3'd2) begin
            job <= seq_tu & cfg_ready;
        end
    end

    // split word A
    assign a_state = word_a[1:0];
    assign a_subframe = word_a[37:36];
    assign a_bip = word_a[45:44];
    assign a_synced = word_a[46];
    assign a_c1_votes = word_a[48:47];
    assign a_c2_votes = word_a[51:49];
    assign a_active = word_a[52];
    assign a_epoch = word_a[54:53];
    assign a_event_bip = word_a[57:55];
    assign a_event_increment = word_a[58];
    assign a_event_decrement = word_a[59];
    assign a_event_ndf = word_a[60];
    assign a_event_lop = word_a[61];
    assign a_event_ais = word_a[62];
    assign a_event_overflow = word_a[63];

    // decode the byte's role from the VC position
    assign read_subframe = context_read_data[37:36];
    assign read_column = context_read_data[43:38];
    assign read_increment = context_read_data[34];
    assign read_decrement = context_read_data[35];
    assign last_column = cfg_lane_mode ? 6'd25 : 6'd34;

    always_ff @(posedge clk_core) begin
        if (phase == 3'd4) begin
            word_a <= context_read_data;
            is_v <= (seq_index == 6'd0);
            is_v1 <= (seq_index == 6'd0) && (seq_frame == 2'd0);
            is_v2 <= (seq_index == 6'd0) && (seq_frame == 2'd1);
            if (seq_index == 6'd0) begin
                vc_byte <= (seq_frame == 2'd2) && read_decrement;
            end else begin
                vc_byte <= !((seq_frame == 2'd2) && (seq_index == 6'd1) && read_increment);
            end
            role_v5 <= (read_subframe == 2'd0) && (read_column == 6'd0);
            role_c <= (read_subframe != 2'd0) && (read_column == 6'd1);
            if (cfg_lane_mode) begin
                role_data <= (read_column >= 6'd2);
                role_s1 <= 1'b0;
                role_s2 <= 1'b0;
                role_i <= (read_column == 6'd1) && (read_subframe != 2'd3);
                role_s1_s2 <= (read_column == 6'd1) && (read_subframe == 2'd3);
            end else begin
                role_data <= (read_column >= 6'd2) && (read_column <= 6'd33) && !((read_subframe == 2'd3) && (read_column == 6'd2));
                role_s1 <= (read_column == 6'd1) && (read_subframe == 2'd3);
                role_s2 <= (read_column == 6'd2) && (read_subframe == 2'd3);
                role_i <= 1'b0;
                role_s1_s2 <= 1'b0;
            end
            if (read_column >= last_column) begin
                next_subframe <= read_subframe + 2'd1;
                next_column <= 6'd0;
            end else begin
                next_subframe <= read_subframe;
                next_column <= read_column + 6'd1;
            end
        end
    end

    // take the desynchronizer's fields from its write in phase 4
    assign forward_read_pointer = (cal_write_valid && cal_write_trib == seq_trib) ? cal_write_read_pointer : context_read_data[18:11];
    assign forward_toggle = (cal_write_valid && cal_write_trib == seq_trib) ? cal_write_toggle : context_read_data[40];
    assign fill_difference = {1'b0, context_read_data[7:0]} - {1'b0, forward_read_pointer};

    // S bits are data when the C bits vote 0
    function automatic logic majority(input logic first, input logic second, input logic third);
        return (first & second) | (first & third) | (second & third);
    endfunction

    assign c1_zero = !majority(a_c1_votes[0], a_c1_votes[1], seq_data[7]);
    assign c2_zero = !majority(a_c2_votes[0], a_c2_votes[1], cfg_lane_mode ? seq_data[6] : a_c2_votes[2]);

    // BIP-2 of the byte
    assign fold = {seq_data[7] ^ seq_data[5] ^ seq_data[3] ^ seq_data[1], seq_data[6] ^ seq_data[4] ^ seq_data[2] ^ seq_data[0]};
    assign bip_difference = {seq_data[7], seq_data[6]} ^ a_bip;

    // errors of every check since the last record
    assign bip_sum = {1'b0, a_event_bip} + 4'(bip_difference[0]) + 4'(bip_difference[1]);

    // classify the pointer in phase 4 from the read register, decide in phase 5
    pointer_interpreter u_pointer_interpreter (
        .clk_core             (clk_core),
        .classify             (phase == 3'd4),
        .decide               (phase == 3'd5),
        .mode                 (cfg_lane_mode),
        .state                (context_read_data[1:0]),
        .pointer              (context_read_data[9:2]),
        .v1_ndf               (context_read_data[13:10]),
        .v1_value             (context_read_data[15:14]),
        .v1_ones              (context_read_data[16]),
        .v2                   (seq_data),
        .candidate            (context_read_data[24:17]),
        .candidate_count      (context_read_data[26:25]),
        .invalid_count        (context_read_data[29:27]),
        .ais_count            (context_read_data[31:30]),
        .settled              (context_read_data[33:32]),
        .state_next           (pointer_state),
        .pointer_now          (pointer_now),
        .pointer_next         (pointer_next),
        .candidate_next       (candidate_next),
        .candidate_count_next (candidate_count_next),
        .invalid_count_next   (invalid_count_next),
        .ais_count_next       (ais_count_next),
        .settled_next         (settled_next),
        .increment            (increment_next),
        .decrement            (decrement_next),
        .event_ndf            (event_ndf),
        .event_lop            (event_lop),
        .event_ais            (event_ais)
    );

    // fill, write position and payload bits of the byte
    always_ff @(posedge clk_core) begin
        if (phase == 3'd5) begin
            write_pointer <= context_read_data[7:0];
            read_pointer <= forward_read_pointer;
            slip_toggle <= forward_toggle;
            slip_seen <= context_read_data[41];
            if (fill_difference[8]) begin
                fill <= fill_difference[7:0] + 8'(POINTER_LIMIT);
            end else begin
                fill <= fill_difference[7:0];
            end
            if (context_read_data[7:0] >= 8'(STORE_BITS)) begin
                write_position <= 7'(context_read_data[7:0] - 8'(STORE_BITS));
            end else begin
                write_position <= context_read_data[6:0];
            end
            // write bits only once a V5 has confirmed the pointer, so a drop starts at a whole VC
            dropping <= a_active && a_synced && cfg_lane_enable && (a_epoch == lane_epoch) && (a_state == NORM);
            collecting <= cfg_lane_enable && (a_state == NORM);
            bip_total <= bip_sum[3] ? 3'd7 : bip_sum[2:0];
            if (role_data) begin
                payload_count <= 4'd8;
                payload_bits <= seq_data;
            end else if (role_s1) begin
                payload_count <= c1_zero ? 4'd1 : 4'd0;
                payload_bits <= {seq_data[0], 7'd0};
            end else if (role_s2) begin
                payload_count <= c2_zero ? 4'd8 : 4'd7;
                payload_bits <= c2_zero ? seq_data : {seq_data[6:0], 1'b0};
            end else if (role_i) begin
                payload_count <= 4'd1;
                payload_bits <= {seq_data[1], 7'd0};
            end else if (role_s1_s2) begin
                payload_count <= 4'(c1_zero) + 4'(c2_zero);
                payload_bits <= c1_zero ? {seq_data[2], seq_data[1], 6'd0} : {seq_data[1], 7'd0};
            end else begin
                payload_count <= 4'd0;
                payload_bits <= 8'd0;
            end
        end
    end

    // overflow and the next write pointer
    assign state_after = is_v2 ? pointer_state : a_state;
    assign fill_after = {1'b0, fill} + {5'd0, payload_count};
    assign overflow = dropping && vc_byte && (fill_after > 9'(STORE_BITS));
    assign write_bits = dropping && vc_byte && (payload_count != 4'd0) && !overflow;
    assign advanced_pointer = {1'b0, write_pointer} + {5'd0, payload_count};
    assign centred_pointer = {1'b0, read_pointer} + 9'(CENTRE);

    function automatic logic [7:0] wrap(input logic [8:0] sum);
        return (sum >= 9'(POINTER_LIMIT)) ? 8'(sum - 9'(POINTER_LIMIT)) : sum[7:0];
    endfunction

    always_comb begin
        if (overflow) begin
            write_pointer_next = wrap(centred_pointer);
        end else if (write_bits) begin
            write_pointer_next = wrap(advanced_pointer);
        end else begin
            write_pointer_next = write_pointer;
        end
    end

    // VC position of the byte after V2, registered in phase 6. The pointer's
    // own sub-frame k and the four differences are found side by side to keep
    // the path short.
    assign sub_size = cfg_lane_mode ? 8'd26 : 8'd35;
    always_comb begin
        if (pointer_now >= 8'd3 * sub_size) begin
            pointer_subframe = 2'd3;
        end else if (pointer_now >= 8'd2 * sub_size) begin
            pointer_subframe = 2'd2;
        end else if (pointer_now >= sub_size) begin
            pointer_subframe = 2'd1;
        end else begin
            pointer_subframe = 2'd0;
        end
    end

    assign pointer_exact = (pointer_now == 8'd0) || (pointer_now == sub_size) || (pointer_now == 8'd2 * sub_size) || (pointer_now == 8'd3 * sub_size);

    always_comb begin
        case (pointer_subframe)
            2'd0: resync_difference = sub_size - pointer_now;
            2'd1: resync_difference = 8'd2 * sub_size - pointer_now;
            2'd2: resync_difference = 8'd3 * sub_size - pointer_now;
            default: resync_difference = 8'd4 * sub_size - pointer_now;
        endcase
        if (pointer_exact) begin
            resync_subframe = 2'd0 - pointer_subframe;
            resync_column = 6'd0;
        end else begin
            resync_subframe = 2'd3 - pointer_subframe;
            resync_column = resync_difference[5:0];
        end
    end

    always_ff @(posedge clk_core) begin
        if (phase == 3'd6) begin
            synced_subframe <= resync_subframe;
            synced_column <= resync_column;
        end
    end

    // rotate the payload to the write position
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            ordered_bits[i] = payload_bits[7 - i];
            ordered_mask[i] = (i < int'(payload_count));
        end
    end

    assign shifted_data = {{STORE_BITS{1'b0}}, ordered_bits} << write_position;
    assign shifted_mask = {{STORE_BITS{1'b0}}, ordered_mask} << write_position;
    assign image_data = shifted_data[STORE_BITS-1:0] | {{(STORE_BITS-8){1'b0}}, shifted_data[STORE_BITS+7:STORE_BITS]};
    assign image_mask = shifted_mask[STORE_BITS-1:0] | {{(STORE_BITS-8){1'b0}}, shifted_mask[STORE_BITS+7:STORE_BITS]};
    assign padded_data = 128'(image_data);
    assign padded_mask = 128'(image_mask);

    // next word A, assembled in phase 0 from registered results
    assign active_next = is_v1 ? (a_state == NORM) && cfg_lane_enable : a_active && cfg_lane_enable && (a_epoch == lane_epoch) && (state_after == NORM);

    always_ff @(posedge clk_core) begin
        if (phase == 3'd6) begin
            active_kept <= active_next;
        end
    end

    always_comb begin
        word_a_next = word_a;
        word_a_next[52] = active_kept;
        if (is_v1) begin
            word_a_next[13:10] = seq_data[7:4];
            word_a_next[15:14] = seq_data[1:0];
            word_a_next[16] = (seq_data == 8'hFF);
            word_a_next[54:53] = lane_epoch;
            word_a_next[63:55] = 9'd0;
        end
        if (is_v2) begin
            word_a_next[1:0] = pointer_state;
            word_a_next[9:2] = pointer_next;
            word_a_next[24:17] = candidate_next;
            word_a_next[26:25] = candidate_count_next;
            word_a_next[29:27] = invalid_count_next;
            word_a_next[31:30] = ais_count_next;
            word_a_next[33:32] = settled_next;
            word_a_next[34] = increment_next;
            word_a_next[35] = decrement_next;
            if (pointer_state != NORM || a_state != NORM) begin
                word_a_next[46] = 1'b0;
            end
            if (cfg_lane_enable) begin
                word_a_next[58] = a_event_increment | increment_next;
                word_a_next[59] = a_event_decrement | decrement_next;
                word_a_next[60] = a_event_ndf | event_ndf;
                word_a_next[61] = a_event_lop | event_lop;
                word_a_next[62] = a_event_ais | event_ais;
            end
        end
        if (is_v2 && pointer_state == NORM) begin
            word_a_next[37:36] = synced_subframe;
            word_a_next[43:38] = synced_column;
        end else if (vc_byte) begin
            word_a_next[37:36] = next_subframe;
            word_a_next[43:38] = next_column;
        end
        if (!collecting) begin
            word_a_next[46] = 1'b0;
        end
        if (vc_byte && collecting) begin
            if (role_v5) begin
                word_a_next[45:44] = fold;
                word_a_next[46] = 1'b1;
                if (a_synced) begin
                    word_a_next[57:55] = bip_total;
                end
            end else begin
                word_a_next[45:44] = a_bip ^ fold;
            end
            if (role_c) begin
                case (a_subframe)
                    2'd1: begin
                        word_a_next[47] = seq_data[7];
                        word_a_next[49] = seq_data[6];
                    end
                    2'd2: begin
                        word_a_next[48] = seq_data[7];
                        word_a_next[50] = seq_data[6];
                    end
                    default: begin
                        word_a_next[51] = seq_data[6];
                    end
                endcase
            end
        end
        if (overflow) begin
            word_a_next[63] = 1'b1;
        end
    end

    // write registers: word B and the store for phase 0, word A for phase 1.
    // Word B carries slip_seen back unchanged except at V1, where it takes
    // the forwarded slip_toggle of the record.
    always_ff @(posedge clk_core) begin
        if (phase == 3'd6) begin
            context_b_data <= {is_v1 ? slip_toggle : slip_seen, lane_epoch, active_next, write_pointer_next};
            store_data <= padded_data;
            store_mask <= padded_mask;
        end
    end

    always_ff @(posedge clk_core) begin
        if (phase == 3'd0) begin
            context_a_data <= word_a_next;
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            store_pending <= 1'b0;
        end else if (phase == 3'd6) begin
            store_pending <= job && write_bits;
        end
    end

    // event record of the multiframe that the V1 byte closes
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_trib <= 7'd0;
            record_bip <= 3'd0;
            record_ptr_inc <= 1'b0;
            record_ptr_dec <= 1'b0;
            record_ndf <= 1'b0;
            record_lop <= 1'b0;
            record_ais <= 1'b0;
            record_drop_slip <= 1'b0;
        end else if (phase == 3'd6) begin
            record_valid <= job && is_v1;
            record_trib <= seq_trib;
            record_bip <= a_event_bip;
            record_ptr_inc <= a_event_increment;
            record_ptr_dec <= a_event_decrement;
            record_ndf <= a_event_ndf;
            record_lop <= a_event_lop;
            record_ais <= a_event_ais;
            record_drop_slip <= a_event_overflow || (slip_toggle != slip_seen);
        end
    end

    // drop context: write B in phase 0 and A in 1, read A in 2 and B in 3
    always_comb begin
        context_enable = 1'b0;
        context_write = 1'b0;
        context_address = 8'd0;
        context_write_data = 64'd0;
        context_write_mask = 64'd0;
        case (phase)
            3'd0: begin
                context_enable = job;
                context_write = job;
                context_address = {1'b1, seq_trib};
                context_write_data = {22'd0, context_b_data[11], 30'd0, context_b_data[10:0]};
                context_write_mask = {22'd0, job, 30'd0, {11{job}}};
            end
            3'd1: begin
                context_enable = job;
                context_write = job;
                context_address = {1'b0, seq_trib};
                context_write_data = context_a_data;
                context_write_mask = {64{job}};
            end
            3'd2: begin
                context_enable = seq_tu & cfg_ready;
                context_address = {1'b0, seq_trib};
            end
            3'd3: begin
                context_enable = job;
                context_address = {1'b1, seq_trib};
            end
            default: begin
                context_enable = 1'b0;
            end
        endcase
    end

    // drop store: word 0 in phase 0, word 1 in phase 1 above 64 bits
    always_comb begin
        store_enable = 1'b0;
        store_write = 1'b0;
        store_address = 8'd0;
        store_write_data = 64'd0;
        store_write_mask = 64'd0;
        if (phase == 3'd0 && store_pending) begin
            store_enable = 1'b1;
            store_write = 1'b1;
            store_address = {1'b0, seq_trib};
            store_write_data = store_data[63:0];
            store_write_mask = store_mask[63:0];
        end else if (phase == 3'd1 && store_pending && STORE_BITS > 64) begin
            store_enable = 1'b1;
            store_write = 1'b1;
            store_address = {1'b1, seq_trib};
            store_write_data = store_data[127:64];
            store_write_mask = store_mask[127:64];
        end
    end

    // demapper fields for the desynchronizer's forwarding in phase 0
    assign lane_write_valid = job;
    assign lane_write_trib = seq_trib;
    assign lane_write_fields = context_b_data;

endmodule
