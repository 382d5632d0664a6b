// Tributary mapper

module mapper #(
    parameter int STORE_BITS = 96
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [2:0]  phase,
    input  logic        seq_tu,
    input  logic [6:0]  seq_trib,
    input  logic [1:0]  seq_frame,
    input  logic [5:0]  seq_index,
    input  logic [7:0]  seq_data,
    input  logic [6:0]  cal_trib,
    input  logic        cal_valid,
    input  logic        cfg_lane_mode,
    input  logic        cfg_lane_enable,
    input  logic [83:0] cfg_add_en,
    output logic        add_req,
    output logic [6:0]  add_req_num,
    input  logic        add_valid,
    input  logic [6:0]  add_num,
    input  logic [7:0]  add_data,
    output logic        map_hit,
    output logic [7:0]  map_byte,
    output logic        map_evt_valid,
    output logic        map_evt_slip,
    output logic        map_evt_wrong,
    output logic        map_ready
);

    localparam int POINTER_BITS = $clog2(STORE_BITS) + 1;
    localparam int ADD_FIELD_BITS = POINTER_BITS + 1;
    localparam int LANE_FIELD_BITS = POINTER_BITS + 9;
    localparam int USED_BITS = ADD_FIELD_BITS + LANE_FIELD_BITS;

    logic                       sweep_done;
    logic                       sweeping;
    logic [7:0]                 sweep_address;
    logic                       enable_last;
    logic                       enable_rise;
    logic [1:0]                 epoch;
    logic [1:0]                 epoch_now;
    logic [127:0]               add_enable_padded;
    logic [6:0]                 add_enable_index;
    logic                       add_enable_bit;

    logic                       lane_valid;
    logic [6:0]                 lane_trib;
    logic [LANE_FIELD_BITS-1:0] lane_fields;
    logic                       lane_v1;
    logic                       lane_seen;
    logic [6:0]                 answer_trib;
    logic [ADD_FIELD_BITS-1:0]  add_fields;
    logic                       context_write_pending;
    logic                       store_write_pending;
    logic [STORE_BITS-1:0]      store_data;
    logic [STORE_BITS-1:0]      store_mask;

    logic                       context_enable;
    logic                       context_write;
    logic [7:0]                 context_address;
    logic [63:0]                context_write_data;
    logic [63:0]                context_write_mask;
    logic [63:0]                context_read_data;

    logic                       store_enable;
    logic                       store_write;
    logic [7:0]                 store_address;
    logic [63:0]                store_write_data;
    logic [63:0]                store_write_mask;
    logic [63:0]                store_read_data;

    // clear both SRAMs after reset, one word per cycle
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= 8'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_address <= sweep_address + 8'd1;
            sweep_done <= sweep_address == 8'hFF;
        end
    end

    assign sweeping = ~sweep_done;
    assign map_ready = sweep_done;

    // count lane enable rises, a rise already in its own cycle
    assign enable_rise = cfg_lane_enable & ~enable_last;
    assign epoch_now = epoch + {1'b0, enable_rise};

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            enable_last <= 1'b0;
            epoch <= 2'd0;
        end else begin
            enable_last <= cfg_lane_enable;
            epoch <= epoch_now;
        end
    end

    // select one add enable, for T_c in phase 1 and T_s in phase 2
    assign add_enable_padded = {44'd0, cfg_add_en};
    assign add_enable_index = (phase == 3'd1) ? cal_trib : seq_trib;
    assign add_enable_bit = add_enable_padded[add_enable_index];

    mapper_lane_side #(
        .STORE_BITS (STORE_BITS)
    ) u_lane_side (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .phase             (phase),
        .ready             (sweep_done),
        .epoch             (epoch_now),
        .seq_tu            (seq_tu),
        .seq_trib          (seq_trib),
        .seq_frame         (seq_frame),
        .seq_index         (seq_index),
        .cfg_lane_mode     (cfg_lane_mode),
        .cfg_lane_enable   (cfg_lane_enable),
        .add_enable_bit    (add_enable_bit),
        .context_read_data (context_read_data),
        .store_read_data   (store_read_data),
        .lane_valid        (lane_valid),
        .lane_trib         (lane_trib),
        .lane_fields       (lane_fields),
        .lane_v1           (lane_v1),
        .lane_seen         (lane_seen),
        .map_hit           (map_hit),
        .map_byte          (map_byte),
        .map_evt_valid     (map_evt_valid),
        .map_evt_slip      (map_evt_slip),
        .map_evt_wrong     (map_evt_wrong)
    );

    mapper_add_side #(
        .STORE_BITS (STORE_BITS)
    ) u_add_side (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .phase             (phase),
        .ready             (sweep_done),
        .epoch             (epoch_now),
        .cal_trib          (cal_trib),
        .cal_valid         (cal_valid),
        .add_enable_bit    (add_enable_bit),
        .context_read_data (context_read_data),
        .lane_v1           (lane_v1),
        .lane_trib         (lane_trib),
        .lane_seen         (lane_seen),
        .add_valid         (add_valid),
        .add_num           (add_num),
        .add_data          (add_data),
        .add_req           (add_req),
        .add_req_num       (add_req_num),
        .answer_trib       (answer_trib),
        .add_fields        (add_fields),
        .context_write     (context_write_pending),
        .store_write       (store_write_pending),
        .store_data        (store_data),
        .store_mask        (store_mask)
    );

    // add context: lane write 0, calendar read 1, lane read 2, answer write 6
    assign context_enable = sweeping
                          | ((phase == 3'd0) & lane_valid)
                          | ((phase == 3'd1) & cal_valid)
                          | ((phase == 3'd2) & seq_tu)
                          | ((phase == 3'd6) & context_write_pending);
    assign context_write = sweeping | (phase == 3'd0) | (phase == 3'd6);

    always_comb begin
        context_address = {1'b0, lane_trib};
        if (sweeping) begin
            context_address = sweep_address;
        end else if (phase == 3'd1) begin
            context_address = {1'b0, cal_trib};
        end else if (phase == 3'd2) begin
            context_address = {1'b0, seq_trib};
        end else if (phase == 3'd6) begin
            context_address = {1'b0, answer_trib};
        end
    end

    // mask each side's own fields
    assign context_write_data = {{(64 - USED_BITS){1'b0}}, lane_fields, add_fields};
    assign context_write_mask = {{(64 - USED_BITS){1'b1}},
                                 {LANE_FIELD_BITS{sweeping | (phase == 3'd0)}},
                                 {ADD_FIELD_BITS{sweeping | (phase == 3'd6)}}};

    sram_256x64 u_context (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .enable     (context_enable),
        .write      (context_write),
        .address    (context_address),
        .write_data (context_write_data),
        .write_mask (context_write_mask),
        .read_data  (context_read_data)
    );

    // add store: lane read 2, answer write 6, and above 64 bits word 1 in phases 3 and 0
    generate
        if (STORE_BITS > 64) begin : g_two_words
            assign store_enable = sweeping
                                | ((phase == 3'd2) & seq_tu)
                                | ((phase == 3'd3) & lane_valid)
                                | (((phase == 3'd6) | (phase == 3'd0)) & store_write_pending);
            assign store_write = sweeping | (phase == 3'd6) | (phase == 3'd0);

            always_comb begin
                store_address = {1'b1, answer_trib};
                if (sweeping) begin
                    store_address = sweep_address;
                end else if (phase == 3'd2) begin
                    store_address = {1'b0, seq_trib};
                end else if (phase == 3'd3) begin
                    store_address = {1'b1, lane_trib};
                end else if (phase == 3'd6) begin
                    store_address = {1'b0, answer_trib};
                end
            end

            assign store_write_data = (phase == 3'd0) ? 64'(store_data[STORE_BITS-1:64]) : store_data[63:0];
            assign store_write_mask = {64{sweeping}} | ((phase == 3'd0) ? 64'(store_mask[STORE_BITS-1:64]) : store_mask[63:0]);
        end else begin : g_one_word
            assign store_enable = sweeping
                                | ((phase == 3'd2) & seq_tu)
                                | ((phase == 3'd6) & store_write_pending);
            assign store_write = sweeping | (phase == 3'd6);
            assign store_address = sweeping ? sweep_address : {1'b0, (phase == 3'd2) ? seq_trib : answer_trib};
            assign store_write_data = 64'(store_data);
            assign store_write_mask = {64{sweeping}} | 64'(store_mask);
        end
    endgenerate

    sram_256x64 u_store (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .enable     (store_enable),
        .write      (store_write),
        .address    (store_address),
        .write_data (store_write_data),
        .write_mask (store_write_mask),
        .read_data  (store_read_data)
    );

endmodule
