// Lane partition

module map_lane #(
    parameter int STORE_BITS = 96
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [7:0]  lane_in_data,
    input  logic        lane_in_spe,
    input  logic        lane_in_j1,
    input  logic        lane_in_v1,
    input  logic        lane_in_strobe,
    output logic [7:0]  lane_out_data,
    output logic        lane_out_spe,
    output logic        lane_out_j1,
    output logic        lane_out_v1,
    output logic        lane_out_strobe,
    output logic        drop_valid,
    output logic [6:0]  drop_num,
    output logic [7:0]  drop_data,
    output logic        add_req,
    output logic [6:0]  add_req_num,
    input  logic        add_valid,
    input  logic [6:0]  add_num,
    input  logic [7:0]  add_data,
    input  logic        cfg_lane_mode,
    input  logic        cfg_lane_enable,
    input  logic [83:0] cfg_add_en,
    output logic        cfg_ready,
    output logic        evt_valid,
    output logic [6:0]  evt_trib,
    output logic [2:0]  evt_bip,
    output logic        evt_ptr_inc,
    output logic        evt_ptr_dec,
    output logic        evt_ndf,
    output logic        evt_lop,
    output logic        evt_ais,
    output logic        evt_drop_slip,
    output logic        evt_add_slip,
    output logic        evt_wrong_num,
    output logic        evt_lom,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic        lane_mode;
    logic        lane_enable;
    logic [6:0][11:0] pass;
    logic [11:0] pass_last;
    logic [2:0]  phase;
    logic        seq_tu;
    logic [6:0]  seq_trib;
    logic [1:0]  seq_frame;
    logic [5:0]  seq_index;
    logic [7:0]  seq_data;
    logic [6:0]  cal_trib;
    logic        cal_valid;
    logic        map_hit;
    logic [7:0]  map_byte;
    logic        map_evt_valid;
    logic        map_evt_slip;
    logic        map_evt_wrong;
    logic        map_ready;
    logic        drop_ready;
    logic        sweep_active;
    logic [7:0]  sweep_address;
    logic [1:0]  lane_epoch;
    logic        lane_write_valid;
    logic [6:0]  lane_write_trib;
    logic [11:0] lane_write_fields;
    logic        cal_write_valid;
    logic [6:0]  cal_write_trib;
    logic [7:0]  cal_write_read_pointer;
    logic        cal_write_toggle;
    logic        record_valid;
    logic [6:0]  record_trib;
    logic [2:0]  record_bip;
    logic        record_ptr_inc;
    logic        record_ptr_dec;
    logic        record_ndf;
    logic        record_lop;
    logic        record_ais;
    logic        record_drop_slip;

    // drop SRAM requests of each side
    logic        demap_context_enable;
    logic        demap_context_write;
    logic [7:0]  demap_context_address;
    logic [63:0] demap_context_write_data;
    logic [63:0] demap_context_write_mask;
    logic        demap_store_enable;
    logic        demap_store_write;
    logic [7:0]  demap_store_address;
    logic [63:0] demap_store_write_data;
    logic [63:0] demap_store_write_mask;
    logic        desync_context_enable;
    logic        desync_context_write;
    logic [7:0]  desync_context_address;
    logic [63:0] desync_context_write_data;
    logic [63:0] desync_context_write_mask;
    logic        desync_store_enable;
    logic [7:0]  desync_store_address;
    logic        context_enable;
    logic        context_write;
    logic [7:0]  context_address;
    logic [63:0] context_write_data;
    logic [63:0] context_write_mask;
    logic [63:0] context_read_data;
    logic        store_enable;
    logic        store_write;
    logic [7:0]  store_address;
    logic [63:0] store_write_data;
    logic [63:0] store_write_mask;
    logic [63:0] store_read_data;

    // pass-through: seven stages, then the output register with the mapper's byte
    always_ff @(posedge clk_core) begin
        pass <= {pass[5:0], lane_in_strobe, lane_in_v1, lane_in_j1, lane_in_spe, lane_in_data};
    end

    assign pass_last = pass[6];

    always_ff @(posedge clk_core) begin
        lane_out_strobe <= pass_last[11];
        lane_out_v1 <= pass_last[10];
        lane_out_j1 <= pass_last[9];
        lane_out_spe <= pass_last[8];
        if (map_hit && pass_last[11]) begin
            lane_out_data <= map_byte;
        end else begin
            lane_out_data <= pass_last[7:0];
        end
    end

    // register the lane controls at the boundary
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lane_mode <= 1'b0;
            lane_enable <= 1'b0;
        end else begin
            lane_mode <= cfg_lane_mode;
            lane_enable <= cfg_lane_enable;
        end
    end

    // scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    lane_slot_timer u_slot_timer (
        .clk_core       (clk_core),
        .rst_n          (rst_core_n),
        .lane_in_strobe (lane_in_strobe),
        .phase          (phase)
    );

    slot_sequencer u_sequencer (
        .clk_core      (clk_core),
        .rst_n         (rst_core_n),
        .phase         (phase),
        .cfg_lane_mode (lane_mode),
        .byte_data     (pass[0][7:0]),
        .byte_spe      (pass[0][8]),
        .byte_j1       (pass[0][9]),
        .byte_v1       (pass[0][10]),
        .byte_strobe   (pass[0][11]),
        .seq_tu        (seq_tu),
        .seq_trib      (seq_trib),
        .seq_frame     (seq_frame),
        .seq_index     (seq_index),
        .seq_data      (seq_data),
        .evt_lom       (evt_lom)
    );

    tributary_calendar u_calendar (
        .clk_core        (clk_core),
        .rst_n           (rst_core_n),
        .phase           (phase),
        .cfg_lane_mode   (lane_mode),
        .cfg_lane_enable (lane_enable),
        .cfg_ready       (cfg_ready),
        .cal_trib        (cal_trib),
        .cal_valid       (cal_valid)
    );

    drop_sweep u_drop_sweep (
        .clk_core      (clk_core),
        .rst_n         (rst_core_n),
        .sweep_active  (sweep_active),
        .sweep_address (sweep_address),
        .drop_ready    (drop_ready)
    );

    // ready once both sweeps have ended
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cfg_ready <= 1'b0;
        end else begin
            cfg_ready <= drop_ready & map_ready;
        end
    end

    demapper #(
        .STORE_BITS (STORE_BITS)
    ) u_demapper (
        .clk_core               (clk_core),
        .rst_n                  (rst_core_n),
        .phase                  (phase),
        .cfg_lane_mode          (lane_mode),
        .cfg_lane_enable        (lane_enable),
        .cfg_ready              (cfg_ready),
        .seq_tu                 (seq_tu),
        .seq_trib               (seq_trib),
        .seq_frame              (seq_frame),
        .seq_index              (seq_index),
        .seq_data               (seq_data),
        .context_read_data      (context_read_data),
        .cal_write_valid        (cal_write_valid),
        .cal_write_trib         (cal_write_trib),
        .cal_write_read_pointer (cal_write_read_pointer),
        .cal_write_toggle       (cal_write_toggle),
        .context_enable         (demap_context_enable),
        .context_write          (demap_context_write),
        .context_address        (demap_context_address),
        .context_write_data     (demap_context_write_data),
        .context_write_mask     (demap_context_write_mask),
        .store_enable           (demap_store_enable),
        .store_write            (demap_store_write),
        .store_address          (demap_store_address),
        .store_write_data       (demap_store_write_data),
        .store_write_mask       (demap_store_write_mask),
        .lane_epoch             (lane_epoch),
        .lane_write_valid       (lane_write_valid),
        .lane_write_trib        (lane_write_trib),
        .lane_write_fields      (lane_write_fields),
        .record_valid           (record_valid),
        .record_trib            (record_trib),
        .record_bip             (record_bip),
        .record_ptr_inc         (record_ptr_inc),
        .record_ptr_dec         (record_ptr_dec),
        .record_ndf             (record_ndf),
        .record_lop             (record_lop),
        .record_ais             (record_ais),
        .record_drop_slip       (record_drop_slip)
    );

    desynchronizer #(
        .STORE_BITS (STORE_BITS)
    ) u_desynchronizer (
        .clk_core               (clk_core),
        .rst_n                  (rst_core_n),
        .phase                  (phase),
        .cfg_lane_mode          (lane_mode),
        .cfg_lane_enable        (lane_enable),
        .cal_trib               (cal_trib),
        .cal_valid              (cal_valid),
        .lane_epoch             (lane_epoch),
        .lane_write_valid       (lane_write_valid),
        .lane_write_trib        (lane_write_trib),
        .lane_write_fields      (lane_write_fields),
        .context_read_data      (context_read_data),
        .store_read_data        (store_read_data),
        .context_enable         (desync_context_enable),
        .context_write          (desync_context_write),
        .context_address        (desync_context_address),
        .context_write_data     (desync_context_write_data),
        .context_write_mask     (desync_context_write_mask),
        .store_enable           (desync_store_enable),
        .store_address          (desync_store_address),
        .cal_write_valid        (cal_write_valid),
        .cal_write_trib         (cal_write_trib),
        .cal_write_read_pointer (cal_write_read_pointer),
        .cal_write_toggle       (cal_write_toggle),
        .drop_valid             (drop_valid),
        .drop_num               (drop_num),
        .drop_data              (drop_data)
    );

    event_record u_event_record (
        .clk_core         (clk_core),
        .rst_n            (rst_core_n),
        .phase            (phase),
        .record_valid     (record_valid),
        .record_trib      (record_trib),
        .record_bip       (record_bip),
        .record_ptr_inc   (record_ptr_inc),
        .record_ptr_dec   (record_ptr_dec),
        .record_ndf       (record_ndf),
        .record_lop       (record_lop),
        .record_ais       (record_ais),
        .record_drop_slip (record_drop_slip),
        .map_evt_valid    (map_evt_valid),
        .map_evt_slip     (map_evt_slip),
        .map_evt_wrong    (map_evt_wrong),
        .evt_valid        (evt_valid),
        .evt_trib         (evt_trib),
        .evt_bip          (evt_bip),
        .evt_ptr_inc      (evt_ptr_inc),
        .evt_ptr_dec      (evt_ptr_dec),
        .evt_ndf          (evt_ndf),
        .evt_lop          (evt_lop),
        .evt_ais          (evt_ais),
        .evt_drop_slip    (evt_drop_slip),
        .evt_add_slip     (evt_add_slip),
        .evt_wrong_num    (evt_wrong_num)
    );

    // The two sides use disjoint phases and the sweep comes before both. The
    // write registers behind the data have no reset, so the sweep writes
    // zeros of its own.
    assign context_enable = sweep_active | demap_context_enable | desync_context_enable;
    assign context_write = sweep_active | demap_context_write | desync_context_write;
    assign context_address = sweep_active ? sweep_address : demap_context_address | desync_context_address;
    assign context_write_data = sweep_active ? 64'd0 : demap_context_write_data | desync_context_write_data;
    assign context_write_mask = sweep_active ? {64{1'b1}} : demap_context_write_mask | desync_context_write_mask;
    assign store_enable = sweep_active | demap_store_enable | desync_store_enable;
    assign store_write = sweep_active | demap_store_write;
    assign store_address = sweep_active ? sweep_address : demap_store_address | desync_store_address;
    assign store_write_data = sweep_active ? 64'd0 : demap_store_write_data;
    assign store_write_mask = sweep_active ? {64{1'b1}} : demap_store_write_mask;

    sram_256x64 u_drop_context (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .enable     (context_enable),
        .write      (context_write),
        .address    (context_address),
        .write_data (context_write_data),
        .write_mask (context_write_mask),
        .read_data  (context_read_data)
    );

    sram_256x64 u_drop_store (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .enable     (store_enable),
        .write      (store_write),
        .address    (store_address),
        .write_data (store_write_data),
        .write_mask (store_write_mask),
        .read_data  (store_read_data)
    );

    mapper #(
        .STORE_BITS (STORE_BITS)
    ) u_mapper (
        .clk_core        (clk_core),
        .rst_n           (rst_core_n),
        .test_mode       (test_mode),
        .phase           (phase),
        .seq_tu          (seq_tu),
        .seq_trib        (seq_trib),
        .seq_frame       (seq_frame),
        .seq_index       (seq_index),
        .seq_data        (seq_data),
        .cal_trib        (cal_trib),
        .cal_valid       (cal_valid),
        .cfg_lane_mode   (lane_mode),
        .cfg_lane_enable (lane_enable),
        .cfg_add_en      (cfg_add_en),
        .add_req         (add_req),
        .add_req_num     (add_req_num),
        .add_valid       (add_valid),
        .add_num         (add_num),
        .add_data        (add_data),
        .map_hit         (map_hit),
        .map_byte        (map_byte),
        .map_evt_valid   (map_evt_valid),
        .map_evt_slip    (map_evt_slip),
        .map_evt_wrong   (map_evt_wrong),
        .map_ready       (map_ready)
    );

endmodule
