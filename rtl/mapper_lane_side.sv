// Mapper lane side

module mapper_lane_side #(
    parameter int STORE_BITS = 96,
    parameter int POINTER_BITS = $clog2(STORE_BITS) + 1,
    parameter int LANE_FIELD_BITS = POINTER_BITS + 9
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic [2:0]                 phase,
    input  logic                       ready,
    input  logic [1:0]                 epoch,
    input  logic                       seq_tu,
    input  logic [6:0]                 seq_trib,
    input  logic [1:0]                 seq_frame,
    input  logic [5:0]                 seq_index,
    input  logic                       cfg_lane_mode,
    input  logic                       cfg_lane_enable,
    input  logic                       add_enable_bit,
    input  logic [63:0]                context_read_data,
    input  logic [63:0]                store_read_data,
    output logic                       lane_valid,
    output logic [6:0]                 lane_trib,
    output logic [LANE_FIELD_BITS-1:0] lane_fields,
    output logic                       lane_v1,
    output logic                       lane_seen,
    output logic                       map_hit,
    output logic [7:0]                 map_byte,
    output logic                       map_evt_valid,
    output logic                       map_evt_slip,
    output logic                       map_evt_wrong
);

    localparam int POSITION_BITS = $clog2(STORE_BITS);
    localparam logic [POINTER_BITS:0] TWICE = (POINTER_BITS + 1)'(2 * STORE_BITS);
    localparam logic [POINTER_BITS-1:0] DEPTH = POINTER_BITS'(STORE_BITS);
    localparam logic [POINTER_BITS-1:0] MORE_LIMIT = POINTER_BITS'(STORE_BITS - 8);
    localparam logic [POINTER_BITS-1:0] FEWER_LIMIT = POINTER_BITS'(STORE_BITS - 16);
    localparam logic [POINTER_BITS-1:0] RECENTRE = POINTER_BITS'(STORE_BITS - 16);

    // context word fields
    localparam int WRITE_POINTER = 0;
    localparam int WRONG_TOGGLE = POINTER_BITS;
    localparam int READ_POINTER = POINTER_BITS + 1;
    localparam int DECISION = 2 * POINTER_BITS + 1;
    localparam int BIP = 2 * POINTER_BITS + 3;
    localparam int ACTIVE = 2 * POINTER_BITS + 5;
    localparam int EPOCH = 2 * POINTER_BITS + 6;
    localparam int WRONG_SEEN = 2 * POINTER_BITS + 8;
    localparam int SLIP = 2 * POINTER_BITS + 9;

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

    logic       tu12;
    logic [1:0] lane_frame;
    logic [5:0] lane_index;
    logic       lane_enable_bit;

    logic role_v1;
    logic role_v5;
    logic role_vc;
    logic role_control;
    logic role_data;
    logic role_tu_s1;
    logic role_tu_s2;
    logic role_vt_i;
    logic role_vt_s;

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [1:0]              decision;
    logic [1:0]              bip;
    logic                    more;
    logic                    fewer;
    logic                    active_now;
    logic                    active_next;
    logic                    short_start;
    logic [3:0]              take_count;
    logic [POINTER_BITS-1:0] fill;
    logic                    underflow;
    logic [1:0]              new_decision;
    logic [7:0]              fixed_next;

    logic [POINTER_BITS-1:0] take_pointer;
    logic [3:0]              take_bits;
    logic [7:5]              fixed_high;
    logic [3:2]              fixed_low;
    logic [7:0]              fixed_byte;
    logic                    pattern_data;
    logic                    pattern_tu_s2;
    logic                    pattern_tu_s1;
    logic                    pattern_vt_i;
    logic                    pattern_vt_s;
    logic                    byte_vc;
    logic                    byte_v5;
    logic                    hit;
    logic [1:0]              bip_base;
    logic                    event_pending;
    logic                    event_slip;
    logic                    event_wrong;

    logic [STORE_BITS-1:0]   stored;
    logic [STORE_BITS+7:0]   extended;
    logic [STORE_BITS+7:0]   shifted;
    logic [7:0]              window;
    logic [7:0]              payload;
    logic [1:0]              fold;

    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [1:0]              decision_next;
    logic [1:0]              bip_next;
    logic                    active_field;
    logic [1:0]              epoch_field;
    logic                    wrong_seen_next;
    logic                    slip_next;

    assign tu12 = ~cfg_lane_mode;

    // capture the slot's byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
        end else if (phase == 3'd2) begin
            lane_valid <= seq_tu & ready;
        end
    end

    always_ff @(posedge clk) begin
        if (phase == 3'd2) begin
            lane_trib <= seq_trib;
            lane_frame <= seq_frame;
            lane_index <= seq_index;
            lane_enable_bit <= add_enable_bit;
        end
    end

    // decode the byte role
    always_ff @(posedge clk) begin
        if (phase == 3'd3) begin
            role_v1 <= (lane_index == 6'd0) & (lane_frame == 2'd0);
            role_v5 <= (lane_index == 6'd1) & (lane_frame == 2'd1);
            role_vc <= lane_index != 6'd0;
            role_control <= (lane_index == 6'd2) & (lane_frame != 2'd1);
            role_data <= (lane_index >= 6'd3) & (cfg_lane_mode | (lane_index <= 6'd34));
            role_tu_s1 <= tu12 & (lane_index == 6'd2) & (lane_frame == 2'd0);
            role_tu_s2 <= tu12 & (lane_index == 6'd3) & (lane_frame == 2'd0);
            role_vt_i <= cfg_lane_mode & (lane_index == 6'd2) & (lane_frame != 2'd0);
            role_vt_s <= cfg_lane_mode & (lane_index == 6'd2) & (lane_frame == 2'd0);
        end
    end

    // unpack the lane's context read
    assign write_pointer = context_read_data[WRITE_POINTER +: POINTER_BITS];
    assign read_pointer = context_read_data[READ_POINTER +: POINTER_BITS];
    assign decision = context_read_data[DECISION +: 2];
    assign bip = context_read_data[BIP +: 2];
    assign more = decision[0];
    assign fewer = decision[1];

    // change activity at V1, or at once when the lane is disabled
    assign active_now = context_read_data[ACTIVE] & (context_read_data[EPOCH +: 2] == epoch) & cfg_lane_enable;
    assign active_next = role_v1 ? (lane_enable_bit & cfg_lane_enable) : active_now;

    // count the payload bits of the byte
    always_comb begin
        take_count = 4'd0;
        if (role_data) begin
            take_count = (role_tu_s2 & fewer) ? 4'd7 : 4'd8;
        end else if (role_vt_i) begin
            take_count = 4'd1;
        end else if (role_tu_s1) begin
            take_count = {3'd0, more};
        end else if (role_vt_s) begin
            take_count = {3'd0, more} + {3'd0, ~fewer};
        end
        if (!active_next) begin
            take_count = 4'd0;
        end
    end

    assign fill = pointer_sub(write_pointer, read_pointer);
    assign underflow = fill < POINTER_BITS'(take_count);

    // start a newly active tributary with at least the re-centred fill
    assign short_start = role_v1 & active_next & ~active_now & (fill < RECENTRE);

    always_comb begin
        new_decision = 2'b00;
        if (fill >= MORE_LIMIT) begin
            new_decision = 2'b01;
        end else if (fill < FEWER_LIMIT) begin
            new_decision = 2'b10;
        end
    end

    // form the overhead bits of the byte
    always_comb begin
        fixed_next = 8'h00;
        if (role_v1) begin
            fixed_next = cfg_lane_mode ? 8'h6C : 8'h68;
        end else if (role_v5) begin
            fixed_next = {bip, 6'b000100};
        end else if (role_control) begin
            fixed_next = {~more, fewer, 6'b000000};
        end
    end

    // register the take pointer and the byte's pattern
    always_ff @(posedge clk) begin
        if (phase == 3'd4) begin
            take_pointer <= (underflow | short_start) ? pointer_sub(write_pointer, RECENTRE) : read_pointer;
            take_bits <= take_count;
            fixed_high <= fixed_next[7:5];
            fixed_low <= fixed_next[3:2];
            pattern_data <= role_data & ~(role_tu_s2 & fewer);
            pattern_tu_s2 <= role_tu_s2 & fewer;
            pattern_tu_s1 <= role_tu_s1 & more;
            pattern_vt_i <= role_vt_i | (role_vt_s & ~more & ~fewer);
            pattern_vt_s <= role_vt_s & more;
            byte_vc <= role_vc;
            byte_v5 <= role_v5;
            bip_base <= active_now ? bip : 2'b00;
        end
    end

    // register the hit and the events of a V1 byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit <= 1'b0;
            event_pending <= 1'b0;
        end else if (phase == 3'd4) begin
            hit <= lane_valid & active_next;
            event_pending <= lane_valid & role_v1 & (active_now | active_next);
        end
    end

    always_ff @(posedge clk) begin
        if (phase == 3'd4) begin
            event_slip <= context_read_data[SLIP];
            event_wrong <= context_read_data[WRONG_TOGGLE] ^ context_read_data[WRONG_SEEN];
        end
    end

    // register the new lane fields
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_next <= 2'b00;
            active_field <= 1'b0;
            epoch_field <= 2'd0;
            wrong_seen_next <= 1'b0;
            slip_next <= 1'b0;
        end else if (phase == 3'd4 && lane_valid) begin
            if (!active_now) begin
                decision_next <= 2'b00;
            end else if (role_v5) begin
                decision_next <= new_decision;
            end else begin
                decision_next <= decision;
            end
            active_field <= active_next;
            epoch_field <= epoch;
            wrong_seen_next <= role_v1 ? context_read_data[WRONG_TOGGLE] : context_read_data[WRONG_SEEN];
            slip_next <= ~role_v1 & (context_read_data[SLIP] | underflow);
        end
    end

    // Bits 4, 1 and 0 are zero in every overhead byte, so they are not registered.
    assign fixed_byte = {fixed_high, 1'b0, fixed_low, 2'b00};

    // extract eight bits at the take pointer
    generate
        if (STORE_BITS > 64) begin : g_two_words
            logic [63:0] store_low;

            // Hold word 0, because word 1 replaces it in the read register after this phase.
            always_ff @(posedge clk) begin
                if (phase == 3'd4) begin
                    store_low <= store_read_data;
                end
            end

            assign stored = {store_read_data[STORE_BITS-65:0], store_low};
        end else begin : g_one_word
            assign stored = store_read_data[STORE_BITS-1:0];
        end
    endgenerate

    assign extended = {stored[7:0], stored};
    assign shifted = extended >> store_position(take_pointer);
    assign window = shifted[7:0];

    // place the payload bits, earliest in bit 7
    always_comb begin
        payload = 8'h00;
        if (pattern_data) begin
            payload = {window[0], window[1], window[2], window[3], window[4], window[5], window[6], window[7]};
        end else if (pattern_tu_s2) begin
            payload = {1'b0, window[0], window[1], window[2], window[3], window[4], window[5], window[6]};
        end else if (pattern_tu_s1) begin
            payload = {7'd0, window[0]};
        end else if (pattern_vt_i) begin
            payload = {6'd0, window[0], 1'b0};
        end else if (pattern_vt_s) begin
            payload = {5'd0, window[0], window[1], 1'b0};
        end
    end

    // assemble the byte and advance the read pointer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_hit <= 1'b0;
        end else if (phase == 3'd5) begin
            map_hit <= hit;
        end
    end

    always_ff @(posedge clk) begin
        if (phase == 3'd5) begin
            map_byte <= fixed_byte | payload;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer_next <= '0;
        end else if (phase == 3'd5 && lane_valid) begin
            read_pointer_next <= pointer_add(take_pointer, take_bits);
        end
    end

    // fold the sent byte into BIP-2
    assign fold = {^(map_byte & 8'hAA), ^(map_byte & 8'h55)};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bip_next <= 2'b00;
        end else if (phase == 3'd6 && lane_valid) begin
            if (!byte_vc) begin
                bip_next <= bip_base;
            end else if (byte_v5) begin
                bip_next <= fold;
            end else begin
                bip_next <= bip_base ^ fold;
            end
        end
    end

    assign lane_fields = {slip_next, wrong_seen_next, epoch_field, active_field, bip_next, decision_next, read_pointer_next};

    // offer the V1 rewrite of wrong_seen to the tributary side from phase 5
    assign lane_v1 = lane_valid & role_v1;
    assign lane_seen = wrong_seen_next;

    // report the closed multiframe in phase 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_evt_valid <= 1'b0;
            map_evt_slip <= 1'b0;
            map_evt_wrong <= 1'b0;
        end else begin
            map_evt_valid <= (phase == 3'd1) & event_pending;
            map_evt_slip <= (phase == 3'd1) & event_pending & event_slip;
            map_evt_wrong <= (phase == 3'd1) & event_pending & event_wrong;
        end
    end

endmodule
