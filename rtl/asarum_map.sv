// Asarum-MAP top level

module asarum_map (
    input  logic [31:0] sdh_in_data,
    input  logic [3:0]  sdh_in_spe,
    input  logic [3:0]  sdh_in_j1,
    input  logic [3:0]  sdh_in_v1,
    input  logic        sdh_in_strobe,
    output logic [31:0] sdh_out_data,
    output logic [3:0]  sdh_out_spe,
    output logic [3:0]  sdh_out_j1,
    output logic [3:0]  sdh_out_v1,
    output logic        sdh_out_strobe,

    output logic [31:0] trib_drop_data,
    output logic [27:0] trib_drop_num,
    output logic [3:0]  trib_drop_valid,
    output logic [3:0]  trib_add_req,
    output logic [27:0] trib_add_req_num,
    input  logic [31:0] trib_add_data,
    input  logic [27:0] trib_add_num,
    input  logic [3:0]  trib_add_valid,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        pclk,
    input  logic        presetn,
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [18:0] scan_in,
    output logic [18:0] scan_out
);

    logic         core_rst_n;
    logic [3:0]   lane_rst_n;

    logic [31:0]  lane_in_data;
    logic [3:0]   lane_in_spe;
    logic [3:0]   lane_in_j1;
    logic [3:0]   lane_in_v1;
    logic [3:0]   lane_in_strobe;
    logic [31:0]  lane_out_data;
    logic [3:0]   lane_out_spe;
    logic [3:0]   lane_out_j1;
    logic [3:0]   lane_out_v1;
    logic [3:0]   lane_out_strobe;

    logic [3:0]   drop_valid;
    logic [27:0]  drop_num;
    logic [31:0]  drop_data;
    logic [3:0]   add_req;
    logic [27:0]  add_req_num;
    logic [3:0]   add_valid;
    logic [27:0]  add_num;
    logic [31:0]  add_data;

    logic [3:0]   soft_reset;
    logic [3:0]   lane_mode;
    logic [3:0]   lane_enable;
    logic [335:0] add_enable;
    logic [3:0]   lane_ready;
    logic [3:0]   lane_lom;

    logic [3:0]   evt_valid;
    logic [27:0]  evt_trib;
    logic [11:0]  evt_bip;
    logic [3:0]   evt_ptr_inc;
    logic [3:0]   evt_ptr_dec;
    logic [3:0]   evt_ndf;
    logic [3:0]   evt_lop;
    logic [3:0]   evt_ais;
    logic [3:0]   evt_drop_slip;
    logic [3:0]   evt_add_slip;
    logic [3:0]   evt_wrong_num;

    logic         request;
    logic [9:0]   hold_address;
    logic [31:0]  hold_write_data;
    logic         hold_write;
    logic         acknowledge;
    logic [31:0]  core_read_data;
    logic         core_error;
    logic         counters_ready;

    logic         counter_request_a;
    logic         counter_request_b;
    logic [7:0]   counter_address;
    logic         counter_done_a;
    logic         counter_done_b;
    logic [63:0]  counter_word_a;
    logic [63:0]  counter_word_b;
    logic         counter_ready_a;
    logic         counter_ready_b;

    // synchronize the core reset
    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // lane 0
    lane_input_register u_lane_input0 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .sdh_data    (sdh_in_data[7:0]),
        .sdh_spe     (sdh_in_spe[0]),
        .sdh_j1      (sdh_in_j1[0]),
        .sdh_v1      (sdh_in_v1[0]),
        .sdh_strobe  (sdh_in_strobe),
        .lane_data   (lane_in_data[7:0]),
        .lane_spe    (lane_in_spe[0]),
        .lane_j1     (lane_in_j1[0]),
        .lane_v1     (lane_in_v1[0]),
        .lane_strobe (lane_in_strobe[0])
    );

    lane_reset u_lane_reset0 (
        .clk        (clk_core),
        .core_rst_n (core_rst_n),
        .rst_pin_n  (rst_core_n),
        .test_mode  (test_mode),
        .soft_reset (soft_reset[0]),
        .lane_rst_n (lane_rst_n[0])
    );

    map_lane u_lane0 (
        .clk_core        (clk_core),
        .rst_core_n      (lane_rst_n[0]),
        .lane_in_data    (lane_in_data[7:0]),
        .lane_in_spe     (lane_in_spe[0]),
        .lane_in_j1      (lane_in_j1[0]),
        .lane_in_v1      (lane_in_v1[0]),
        .lane_in_strobe  (lane_in_strobe[0]),
        .lane_out_data   (lane_out_data[7:0]),
        .lane_out_spe    (lane_out_spe[0]),
        .lane_out_j1     (lane_out_j1[0]),
        .lane_out_v1     (lane_out_v1[0]),
        .lane_out_strobe (lane_out_strobe[0]),
        .drop_valid      (drop_valid[0]),
        .drop_num        (drop_num[6:0]),
        .drop_data       (drop_data[7:0]),
        .add_req         (add_req[0]),
        .add_req_num     (add_req_num[6:0]),
        .add_valid       (add_valid[0]),
        .add_num         (add_num[6:0]),
        .add_data        (add_data[7:0]),
        .cfg_lane_mode   (lane_mode[0]),
        .cfg_lane_enable (lane_enable[0]),
        .cfg_add_en      (add_enable[83:0]),
        .cfg_ready       (lane_ready[0]),
        .evt_valid       (evt_valid[0]),
        .evt_trib        (evt_trib[6:0]),
        .evt_bip         (evt_bip[2:0]),
        .evt_ptr_inc     (evt_ptr_inc[0]),
        .evt_ptr_dec     (evt_ptr_dec[0]),
        .evt_ndf         (evt_ndf[0]),
        .evt_lop         (evt_lop[0]),
        .evt_ais         (evt_ais[0]),
        .evt_drop_slip   (evt_drop_slip[0]),
        .evt_add_slip    (evt_add_slip[0]),
        .evt_wrong_num   (evt_wrong_num[0]),
        .evt_lom         (lane_lom[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    lane_output_register u_lane_output0 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .lane_data (lane_out_data[7:0]),
        .lane_spe  (lane_out_spe[0]),
        .lane_j1   (lane_out_j1[0]),
        .lane_v1   (lane_out_v1[0]),
        .sdh_data  (sdh_out_data[7:0]),
        .sdh_spe   (sdh_out_spe[0]),
        .sdh_j1    (sdh_out_j1[0]),
        .sdh_v1    (sdh_out_v1[0])
    );

    tributary_bus_pipeline u_tributary_bus0 (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .lane_drop_valid  (drop_valid[0]),
        .lane_drop_num    (drop_num[6:0]),
        .lane_drop_data   (drop_data[7:0]),
        .lane_add_req     (add_req[0]),
        .lane_add_req_num (add_req_num[6:0]),
        .lane_add_valid   (add_valid[0]),
        .lane_add_num     (add_num[6:0]),
        .lane_add_data    (add_data[7:0]),
        .trib_drop_valid  (trib_drop_valid[0]),
        .trib_drop_num    (trib_drop_num[6:0]),
        .trib_drop_data   (trib_drop_data[7:0]),
        .trib_add_req     (trib_add_req[0]),
        .trib_add_req_num (trib_add_req_num[6:0]),
        .trib_add_valid   (trib_add_valid[0]),
        .trib_add_num     (trib_add_num[6:0]),
        .trib_add_data    (trib_add_data[7:0])
    );

    // lane 1
    lane_input_register u_lane_input1 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .sdh_data    (sdh_in_data[15:8]),
        .sdh_spe     (sdh_in_spe[1]),
        .sdh_j1      (sdh_in_j1[1]),
        .sdh_v1      (sdh_in_v1[1]),
        .sdh_strobe  (sdh_in_strobe),
        .lane_data   (lane_in_data[15:8]),
        .lane_spe    (lane_in_spe[1]),
        .lane_j1     (lane_in_j1[1]),
        .lane_v1     (lane_in_v1[1]),
        .lane_strobe (lane_in_strobe[1])
    );

    lane_reset u_lane_reset1 (
        .clk        (clk_core),
        .core_rst_n (core_rst_n),
        .rst_pin_n  (rst_core_n),
        .test_mode  (test_mode),
        .soft_reset (soft_reset[1]),
        .lane_rst_n (lane_rst_n[1])
    );

    map_lane u_lane1 (
        .clk_core        (clk_core),
        .rst_core_n      (lane_rst_n[1]),
        .lane_in_data    (lane_in_data[15:8]),
        .lane_in_spe     (lane_in_spe[1]),
        .lane_in_j1      (lane_in_j1[1]),
        .lane_in_v1      (lane_in_v1[1]),
        .lane_in_strobe  (lane_in_strobe[1]),
        .lane_out_data   (lane_out_data[15:8]),
        .lane_out_spe    (lane_out_spe[1]),
        .lane_out_j1     (lane_out_j1[1]),
        .lane_out_v1     (lane_out_v1[1]),
        .lane_out_strobe (lane_out_strobe[1]),
        .drop_valid      (drop_valid[1]),
        .drop_num        (drop_num[13:7]),
        .drop_data       (drop_data[15:8]),
        .add_req         (add_req[1]),
        .add_req_num     (add_req_num[13:7]),
        .add_valid       (add_valid[1]),
        .add_num         (add_num[13:7]),
        .add_data        (add_data[15:8]),
        .cfg_lane_mode   (lane_mode[1]),
        .cfg_lane_enable (lane_enable[1]),
        .cfg_add_en      (add_enable[167:84]),
        .cfg_ready       (lane_ready[1]),
        .evt_valid       (evt_valid[1]),
        .evt_trib        (evt_trib[13:7]),
        .evt_bip         (evt_bip[5:3]),
        .evt_ptr_inc     (evt_ptr_inc[1]),
        .evt_ptr_dec     (evt_ptr_dec[1]),
        .evt_ndf         (evt_ndf[1]),
        .evt_lop         (evt_lop[1]),
        .evt_ais         (evt_ais[1]),
        .evt_drop_slip   (evt_drop_slip[1]),
        .evt_add_slip    (evt_add_slip[1]),
        .evt_wrong_num   (evt_wrong_num[1]),
        .evt_lom         (lane_lom[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    lane_output_register u_lane_output1 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .lane_data (lane_out_data[15:8]),
        .lane_spe  (lane_out_spe[1]),
        .lane_j1   (lane_out_j1[1]),
        .lane_v1   (lane_out_v1[1]),
        .sdh_data  (sdh_out_data[15:8]),
        .sdh_spe   (sdh_out_spe[1]),
        .sdh_j1    (sdh_out_j1[1]),
        .sdh_v1    (sdh_out_v1[1])
    );

    tributary_bus_pipeline u_tributary_bus1 (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .lane_drop_valid  (drop_valid[1]),
        .lane_drop_num    (drop_num[13:7]),
        .lane_drop_data   (drop_data[15:8]),
        .lane_add_req     (add_req[1]),
        .lane_add_req_num (add_req_num[13:7]),
        .lane_add_valid   (add_valid[1]),
        .lane_add_num     (add_num[13:7]),
        .lane_add_data    (add_data[15:8]),
        .trib_drop_valid  (trib_drop_valid[1]),
        .trib_drop_num    (trib_drop_num[13:7]),
        .trib_drop_data   (trib_drop_data[15:8]),
        .trib_add_req     (trib_add_req[1]),
        .trib_add_req_num (trib_add_req_num[13:7]),
        .trib_add_valid   (trib_add_valid[1]),
        .trib_add_num     (trib_add_num[13:7]),
        .trib_add_data    (trib_add_data[15:8])
    );

    // lane 2
    lane_input_register u_lane_input2 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .sdh_data    (sdh_in_data[23:16]),
        .sdh_spe     (sdh_in_spe[2]),
        .sdh_j1      (sdh_in_j1[2]),
        .sdh_v1      (sdh_in_v1[2]),
        .sdh_strobe  (sdh_in_strobe),
        .lane_data   (lane_in_data[23:16]),
        .lane_spe    (lane_in_spe[2]),
        .lane_j1     (lane_in_j1[2]),
        .lane_v1     (lane_in_v1[2]),
        .lane_strobe (lane_in_strobe[2])
    );

    lane_reset u_lane_reset2 (
        .clk        (clk_core),
        .core_rst_n (core_rst_n),
        .rst_pin_n  (rst_core_n),
        .test_mode  (test_mode),
        .soft_reset (soft_reset[2]),
        .lane_rst_n (lane_rst_n[2])
    );

    map_lane u_lane2 (
        .clk_core        (clk_core),
        .rst_core_n      (lane_rst_n[2]),
        .lane_in_data    (lane_in_data[23:16]),
        .lane_in_spe     (lane_in_spe[2]),
        .lane_in_j1      (lane_in_j1[2]),
        .lane_in_v1      (lane_in_v1[2]),
        .lane_in_strobe  (lane_in_strobe[2]),
        .lane_out_data   (lane_out_data[23:16]),
        .lane_out_spe    (lane_out_spe[2]),
        .lane_out_j1     (lane_out_j1[2]),
        .lane_out_v1     (lane_out_v1[2]),
        .lane_out_strobe (lane_out_strobe[2]),
        .drop_valid      (drop_valid[2]),
        .drop_num        (drop_num[20:14]),
        .drop_data       (drop_data[23:16]),
        .add_req         (add_req[2]),
        .add_req_num     (add_req_num[20:14]),
        .add_valid       (add_valid[2]),
        .add_num         (add_num[20:14]),
        .add_data        (add_data[23:16]),
        .cfg_lane_mode   (lane_mode[2]),
        .cfg_lane_enable (lane_enable[2]),
        .cfg_add_en      (add_enable[251:168]),
        .cfg_ready       (lane_ready[2]),
        .evt_valid       (evt_valid[2]),
        .evt_trib        (evt_trib[20:14]),
        .evt_bip         (evt_bip[8:6]),
        .evt_ptr_inc     (evt_ptr_inc[2]),
        .evt_ptr_dec     (evt_ptr_dec[2]),
        .evt_ndf         (evt_ndf[2]),
        .evt_lop         (evt_lop[2]),
        .evt_ais         (evt_ais[2]),
        .evt_drop_slip   (evt_drop_slip[2]),
        .evt_add_slip    (evt_add_slip[2]),
        .evt_wrong_num   (evt_wrong_num[2]),
        .evt_lom         (lane_lom[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    lane_output_register u_lane_output2 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .lane_data (lane_out_data[23:16]),
        .lane_spe  (lane_out_spe[2]),
        .lane_j1   (lane_out_j1[2]),
        .lane_v1   (lane_out_v1[2]),
        .sdh_data  (sdh_out_data[23:16]),
        .sdh_spe   (sdh_out_spe[2]),
        .sdh_j1    (sdh_out_j1[2]),
        .sdh_v1    (sdh_out_v1[2])
    );

    tributary_bus_pipeline u_tributary_bus2 (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .lane_drop_valid  (drop_valid[2]),
        .lane_drop_num    (drop_num[20:14]),
        .lane_drop_data   (drop_data[23:16]),
        .lane_add_req     (add_req[2]),
        .lane_add_req_num (add_req_num[20:14]),
        .lane_add_valid   (add_valid[2]),
        .lane_add_num     (add_num[20:14]),
        .lane_add_data    (add_data[23:16]),
        .trib_drop_valid  (trib_drop_valid[2]),
        .trib_drop_num    (trib_drop_num[20:14]),
        .trib_drop_data   (trib_drop_data[23:16]),
        .trib_add_req     (trib_add_req[2]),
        .trib_add_req_num (trib_add_req_num[20:14]),
        .trib_add_valid   (trib_add_valid[2]),
        .trib_add_num     (trib_add_num[20:14]),
        .trib_add_data    (trib_add_data[23:16])
    );

    // lane 3
    lane_input_register u_lane_input3 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .sdh_data    (sdh_in_data[31:24]),
        .sdh_spe     (sdh_in_spe[3]),
        .sdh_j1      (sdh_in_j1[3]),
        .sdh_v1      (sdh_in_v1[3]),
        .sdh_strobe  (sdh_in_strobe),
        .lane_data   (lane_in_data[31:24]),
        .lane_spe    (lane_in_spe[3]),
        .lane_j1     (lane_in_j1[3]),
        .lane_v1     (lane_in_v1[3]),
        .lane_strobe (lane_in_strobe[3])
    );

    lane_reset u_lane_reset3 (
        .clk        (clk_core),
        .core_rst_n (core_rst_n),
        .rst_pin_n  (rst_core_n),
        .test_mode  (test_mode),
        .soft_reset (soft_reset[3]),
        .lane_rst_n (lane_rst_n[3])
    );

    map_lane u_lane3 (
        .clk_core        (clk_core),
        .rst_core_n      (lane_rst_n[3]),
        .lane_in_data    (lane_in_data[31:24]),
        .lane_in_spe     (lane_in_spe[3]),
        .lane_in_j1      (lane_in_j1[3]),
        .lane_in_v1      (lane_in_v1[3]),
        .lane_in_strobe  (lane_in_strobe[3]),
        .lane_out_data   (lane_out_data[31:24]),
        .lane_out_spe    (lane_out_spe[3]),
        .lane_out_j1     (lane_out_j1[3]),
        .lane_out_v1     (lane_out_v1[3]),
        .lane_out_strobe (lane_out_strobe[3]),
        .drop_valid      (drop_valid[3]),
        .drop_num        (drop_num[27:21]),
        .drop_data       (drop_data[31:24]),
        .add_req         (add_req[3]),
        .add_req_num     (add_req_num[27:21]),
        .add_valid       (add_valid[3]),
        .add_num         (add_num[27:21]),
        .add_data        (add_data[31:24]),
        .cfg_lane_mode   (lane_mode[3]),
        .cfg_lane_enable (lane_enable[3]),
        .cfg_add_en      (add_enable[335:252]),
        .cfg_ready       (lane_ready[3]),
        .evt_valid       (evt_valid[3]),
        .evt_trib        (evt_trib[27:21]),
        .evt_bip         (evt_bip[11:9]),
        .evt_ptr_inc     (evt_ptr_inc[3]),
        .evt_ptr_dec     (evt_ptr_dec[3]),
        .evt_ndf         (evt_ndf[3]),
        .evt_lop         (evt_lop[3]),
        .evt_ais         (evt_ais[3]),
        .evt_drop_slip   (evt_drop_slip[3]),
        .evt_add_slip    (evt_add_slip[3]),
        .evt_wrong_num   (evt_wrong_num[3]),
        .evt_lom         (lane_lom[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    lane_output_register u_lane_output3 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .lane_data (lane_out_data[31:24]),
        .lane_spe  (lane_out_spe[3]),
        .lane_j1   (lane_out_j1[3]),
        .lane_v1   (lane_out_v1[3]),
        .sdh_data  (sdh_out_data[31:24]),
        .sdh_spe   (sdh_out_spe[3]),
        .sdh_j1    (sdh_out_j1[3]),
        .sdh_v1    (sdh_out_v1[3])
    );

    tributary_bus_pipeline u_tributary_bus3 (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .lane_drop_valid  (drop_valid[3]),
        .lane_drop_num    (drop_num[27:21]),
        .lane_drop_data   (drop_data[31:24]),
        .lane_add_req     (add_req[3]),
        .lane_add_req_num (add_req_num[27:21]),
        .lane_add_valid   (add_valid[3]),
        .lane_add_num     (add_num[27:21]),
        .lane_add_data    (add_data[31:24]),
        .trib_drop_valid  (trib_drop_valid[3]),
        .trib_drop_num    (trib_drop_num[27:21]),
        .trib_drop_data   (trib_drop_data[31:24]),
        .trib_add_req     (trib_add_req[3]),
        .trib_add_req_num (trib_add_req_num[27:21]),
        .trib_add_valid   (trib_add_valid[3]),
        .trib_add_num     (trib_add_num[27:21]),
        .trib_add_data    (trib_add_data[31:24])
    );

    // register the output strobe from lane 0, since all four are equal
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sdh_out_strobe <= 1'b0;
        end else begin
            sdh_out_strobe <= lane_out_strobe[0];
        end
    end

    // event counters of lanes 0 and 1
    event_counter_unit u_counter_a (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .lane_strobe     (lane_in_strobe[0]),
        .evt_valid       (evt_valid[1:0]),
        .evt_trib        (evt_trib[13:0]),
        .evt_bip         (evt_bip[5:0]),
        .evt_ptr_inc     (evt_ptr_inc[1:0]),
        .evt_ptr_dec     (evt_ptr_dec[1:0]),
        .evt_ndf         (evt_ndf[1:0]),
        .evt_lop         (evt_lop[1:0]),
        .evt_ais         (evt_ais[1:0]),
        .evt_drop_slip   (evt_drop_slip[1:0]),
        .evt_add_slip    (evt_add_slip[1:0]),
        .evt_wrong_num   (evt_wrong_num[1:0]),
        .counter_request (counter_request_a),
        .counter_address (counter_address),
        .counter_done    (counter_done_a),
        .counter_word    (counter_word_a),
        .ready           (counter_ready_a)
    );

    // event counters of lanes 2 and 3
    event_counter_unit u_counter_b (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .lane_strobe     (lane_in_strobe[2]),
        .evt_valid       (evt_valid[3:2]),
        .evt_trib        (evt_trib[27:14]),
        .evt_bip         (evt_bip[11:6]),
        .evt_ptr_inc     (evt_ptr_inc[3:2]),
        .evt_ptr_dec     (evt_ptr_dec[3:2]),
        .evt_ndf         (evt_ndf[3:2]),
        .evt_lop         (evt_lop[3:2]),
        .evt_ais         (evt_ais[3:2]),
        .evt_drop_slip   (evt_drop_slip[3:2]),
        .evt_add_slip    (evt_add_slip[3:2]),
        .evt_wrong_num   (evt_wrong_num[3:2]),
        .counter_request (counter_request_b),
        .counter_address (counter_address),
        .counter_done    (counter_done_b),
        .counter_word    (counter_word_b),
        .ready           (counter_ready_b)
    );

    // registers and the clk_core side of the handshake
    register_file u_register_file (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .request           (request),
        .hold_address      (hold_address),
        .hold_write_data   (hold_write_data),
        .hold_write        (hold_write),
        .acknowledge       (acknowledge),
        .read_data         (core_read_data),
        .error             (core_error),
        .lane_ready        (lane_ready),
        .lane_lom          (lane_lom),
        .counter_ready_a   (counter_ready_a),
        .counter_ready_b   (counter_ready_b),
        .counters_ready    (counters_ready),
        .soft_reset        (soft_reset),
        .lane_mode         (lane_mode),
        .lane_enable       (lane_enable),
        .add_enable        (add_enable),
        .counter_request_a (counter_request_a),
        .counter_request_b (counter_request_b),
        .counter_address   (counter_address),
        .counter_done_a    (counter_done_a),
        .counter_done_b    (counter_done_b),
        .counter_word_a    (counter_word_a),
        .counter_word_b    (counter_word_b)
    );

    // APB slave on pclk
    apb_interface u_apb_interface (
        .pclk            (pclk),
        .presetn         (presetn),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (request),
        .hold_address    (hold_address),
        .hold_write_data (hold_write_data),
        .hold_write      (hold_write),
        .acknowledge     (acknowledge),
        .core_read_data  (core_read_data),
        .core_error      (core_error),
        .counters_ready  (counters_ready)
    );

    // The top's own chains 16 to 18 are stitched after synthesis.
    assign scan_out[18:16] = 3'b000;

endmodule
