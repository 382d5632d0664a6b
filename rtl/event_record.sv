// Event record

module event_record (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic [2:0] phase,
    input  logic       record_valid,
    input  logic [6:0] record_trib,
    input  logic [2:0] record_bip,
    input  logic       record_ptr_inc,
    input  logic       record_ptr_dec,
    input  logic       record_ndf,
    input  logic       record_lop,
    input  logic       record_ais,
    input  logic       record_drop_slip,
    input  logic       map_evt_valid,
    input  logic       map_evt_slip,
    input  logic       map_evt_wrong,
    output logic       evt_valid,
    output logic [6:0] evt_trib,
    output logic [2:0] evt_bip,
    output logic       evt_ptr_inc,
    output logic       evt_ptr_dec,
    output logic       evt_ndf,
    output logic       evt_lop,
    output logic       evt_ais,
    output logic       evt_drop_slip,
    output logic       evt_add_slip,
    output logic       evt_wrong_num
);

    // join both sides in phase 2 and drive the record in phase 3 only
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
            evt_trib <= 7'd0;
            evt_bip <= 3'd0;
            evt_ptr_inc <= 1'b0;
            evt_ptr_dec <= 1'b0;
            evt_ndf <= 1'b0;
            evt_lop <= 1'b0;
            evt_ais <= 1'b0;
            evt_drop_slip <= 1'b0;
            evt_add_slip <= 1'b0;
            evt_wrong_num <= 1'b0;
        end else if (phase == 3'd2) begin
            evt_valid <= record_valid | map_evt_valid;
            evt_trib <= record_trib;
            evt_bip <= record_valid ? record_bip : 3'd0;
            evt_ptr_inc <= record_valid & record_ptr_inc;
            evt_ptr_dec <= record_valid & record_ptr_dec;
            evt_ndf <= record_valid & record_ndf;
            evt_lop <= record_valid & record_lop;
            evt_ais <= record_valid & record_ais;
            evt_drop_slip <= record_valid & record_drop_slip;
            evt_add_slip <= map_evt_valid & map_evt_slip;
            evt_wrong_num <= map_evt_valid & map_evt_wrong;
        end else begin
            evt_valid <= 1'b0;
        end
    end

endmodule
