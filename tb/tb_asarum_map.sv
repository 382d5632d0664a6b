// Asarum-MAP top-level testbench

`timescale 1ns/1ps

module tb_asarum_map;

  localparam longint MF = 68040;
  localparam int MF_BYTES = 9720;
  localparam int FRAME_BYTES = 2430;

  // Tributary kinds, as the source knows them
  localparam int K_STATIC  = 0;
  localparam int K_BIP2    = 1;
  localparam int K_BIP1    = 2;
  localparam int K_INCDEC  = 3;
  localparam int K_NDF     = 4;
  localparam int K_AIS     = 5;
  localparam int K_LOP     = 6;
  localparam int K_NEWPTR  = 7;
  localparam int K_FAST    = 8;
  localparam int K_SLOW    = 9;
  localparam int K_RUSH    = 10;
  localparam int K_DECBIP  = 11;
  localparam int K_JUMP    = 12;
  localparam int K_AIS_ALL = 13;
  localparam int K_NDF_RUN = 14;
  localparam int K_INV_RUN = 15;
  localparam int K_NDF_SEVEN = 16;

  // Registers
  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_STATUS   = 12'h004;
  localparam logic [11:0] A_CNT_HIGH = 12'h008;

  function automatic logic [11:0] a_lane_ctrl(int k);
    return 12'(12'h010 + 4 * k);
  endfunction

  function automatic logic [11:0] a_add_en(int k, int w);
    return 12'(12'h040 + 16 * k + 4 * w);
  endfunction

  function automatic logic [11:0] a_evt_cnt(int k, int t);
    return 12'(12'h800 + 12'h200 * k + 4 * t);
  endfunction

  // Clocks
  real   period_ns = 7.348;
  string test = "workload";
  logic  clk_core = 1'b0;
  logic  pclk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  localparam real PCLK_NS = 20.0;

  initial begin
    #3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end


  // Design ports
  logic        rst_core_n;
  logic        presetn;
  logic [31:0] sdh_in_data;
  logic [3:0]  sdh_in_spe;
  logic [3:0]  sdh_in_j1;
  logic [3:0]  sdh_in_v1;
  logic        sdh_in_strobe;
  logic [31:0] sdh_out_data;
  logic [3:0]  sdh_out_spe;
  logic [3:0]  sdh_out_j1;
  logic [3:0]  sdh_out_v1;
  logic        sdh_out_strobe;
  logic [31:0] trib_drop_data;
  logic [27:0] trib_drop_num;
  logic [3:0]  trib_drop_valid;
  logic [3:0]  trib_add_req;
  logic [27:0] trib_add_req_num;
  logic [31:0] trib_add_data;
  logic [27:0] trib_add_num;
  logic [3:0]  trib_add_valid;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  asarum_map dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .sdh_in_data      (sdh_in_data),
    .sdh_in_spe       (sdh_in_spe),
    .sdh_in_j1        (sdh_in_j1),
    .sdh_in_v1        (sdh_in_v1),
    .sdh_in_strobe    (sdh_in_strobe),
    .sdh_out_data     (sdh_out_data),
    .sdh_out_spe      (sdh_out_spe),
    .sdh_out_j1       (sdh_out_j1),
    .sdh_out_v1       (sdh_out_v1),
    .sdh_out_strobe   (sdh_out_strobe),
    .trib_drop_data   (trib_drop_data),
    .trib_drop_num    (trib_drop_num),
    .trib_drop_valid  (trib_drop_valid),
    .trib_add_req     (trib_add_req),
    .trib_add_req_num (trib_add_req_num),
    .trib_add_data    (trib_add_data),
    .trib_add_num     (trib_add_num),
    .trib_add_valid   (trib_add_valid),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  assign scan_in = '0;

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Failure accounting
  int errors = 0;
  int unshown = 0;
  int trace_lane = -1;
  initial void'($value$plusargs("trace=%d", trace_lane));

  function automatic void fail(string text);
    errors++;
    if (errors - unshown <= 60)
      $display("[%0t] ERROR: %s", $time, text);
    else if (errors - unshown == 61)
      $display("[%0t] ERROR: further errors are counted without a message", $time);
  endfunction

  // Lane settings
  logic        cfg_mode [4];
  int          cfg_au [4][3];
  int          cfg_ppm [4][84];
  int          cfg_ptr [4][84];
  int          cfg_kind [4][84];
  int          cfg_jump [4][84];
  int          cfg_hold_frame [4][3];
  int          cfg_hold_rows [4][3];
  int          cfg_hold_bytes [4][3];
  int          cfg_cut_trib [4][3];
  int          cfg_cut_bytes [4][3];
  int          cfg_cut_frame [4][3];
  int          cfg_cut_at [4][3];
  int          cfg_later_cut_frame [4][3];
  int          cfg_later_cut_at [4][3];
  logic        cfg_events [4];
  logic        cfg_bip [4];
  logic        cfg_c_noise [4];
  logic [2:0]  cfg_h4 [4];
  logic        rx_active [4];
  logic        rx_keep [4];
  int          fr_even [4];
  int          fr_odd [4];
  logic        fr_wrong [4];
  int          fr_wrong_trib [4];
  int          fr_wrong_orders [4];
  int          fr_wrong_given [4];
  logic        fr_place [4];
  logic        fr_place_valid [4];
  logic [6:0]  fr_place_num [4];
  logic        framer_rst_n;
  logic        sink_rst_n;
  logic [83:0] rate_check [4];
  logic        drop_restart [4];
  logic        cfg_ndf_first [4];
  int          cfg_sink_skip [4];

  // What the bench believes of the design
  logic        dut_mode [4];
  logic        lane_enable [4];
  logic        lane_soft [4];
  logic        lane_ready [4];
  logic        lane_phase [4][3];
  logic [83:0] add_en_reg [4];
  logic [83:0] add_eff [4];
  logic [83:0] gap_allowed [4];
  logic        loose [4];
  logic        lane_stopping [4];
  int          low_run [4];
  longint      interleave_at [4];
  longint      released_at [4];
  longint      ready_at [4];
  logic        phase_open [4][3];
  logic [83:0] add_open [4];
  longint      core_release;
  logic        core_in_reset;

  // The last lane register write: the lane's state before and after it,
  // the tributaries replaced when it began, the first cycle that sees its
  // access, the last cycle before its answer and, for a write aimed at a
  // slot phase, the cycle from which the lane sees it
  int          w_lane = -1;
  logic        w_busy = 1'b0;
  longint      w_from = -1;
  longint      w_to = -1;
  logic        w_stop;
  logic [83:0] w_old_add;
  logic        w_old_enable;
  logic        w_old_soft;
  logic        w_old_ready;
  logic        w_old_phase [3];
  logic [83:0] w_new_add;
  logic        w_new_enable;
  logic        w_new_soft;
  logic [83:0] w_eff;
  longint      w_land = -1;
  logic [83:0] fr_enabled [4];

  // What the sinks see: each output byte one cycle later, with the bench's view
  logic [31:0] sink_data = '0;
  logic [3:0]  sink_spe = '0;
  logic [3:0]  sink_j1 = '0;
  logic [3:0]  sink_v1 = '0;
  logic        sink_strobe = 1'b0;
  logic [83:0] sink_added [4];
  logic [3:0]  sink_unsure = '0;

  // Source outputs
  logic [7:0]  src_data [4];
  logic        src_spe [4];
  logic        src_j1 [4];
  logic        src_v1 [4];
  int          src_trib [4];
  logic        src_trib_v1 [4];
  int          src_tu_frame [4];
  int          src_tu_index [4];
  int          src_trib_bits [4];
  longint      src_trib_made [4];
  logic        src_trib_v5 [4];
  logic        src_mode [4];
  int          src_mf_pos [4][3];
  logic        rec_valid [4];
  int          rec_trib [4];
  int          rec_bip [4];
  int          rec_inc [4];
  int          rec_dec [4];
  int          rec_ndf [4];
  int          rec_lop [4];
  int          rec_ais [4];
  logic [83:0] src_rx_normal [4];
  logic [83:0] src_gap [4];

  // Checker outputs
  int          fr_wrong_answers [4];
  int          marker_count [4][3];
  int          rec_bip_max [4][84];
  int          wrong_seen_given [4];
  int          wrong_last_marker [4];
  int          wrong_multiframes [4];
  logic        wrong_spaced [4];
  int          watch_lane = -1;
  int          watch_trib = -1;
  int          watch_v1_replaced = 0;
  int          sink_bits [4];
  int          sink_errors [4];
  int          sink_excused [4] = '{0, 0, 0, 0};
  int          sink_format [4];
  int          sink_mf [4];
  int          drop_bits [4];
  int          drop_errors [4];
  int          drop_resyncs [4];
  int          drop_failures [4];
  int          drop_locked [4];
  int          drop_trib_bytes [4][84];
  int          drop_trib_errors [4][84];
  int          drop_trib_resyncs [4][84];
  logic [83:0] drop_lock [4];

  event        load_settings;
  event        fetch_counts;

  // Traffic timing
  longint      cycle = 0;
  int          slot_phase = 0;
  logic        traffic_on = 1'b0;
  logic        source_step = 1'b0;
  logic        model_on = 1'b0;
  int          model_line = 0;
  logic [11:0] model_words [77760];
  logic [31:0] junk = 32'hACE1_2468;


  for (genvar k = 0; k < 4; k++) begin : g_lane
    sdh_source #(.LANE(k)) u_source (
      .clk           (clk_core),
      .step          (source_step),
      .mode          (cfg_mode[k]),
      .au_pointer    (cfg_au[k]),
      .events_on     (cfg_events[k]),
      .bip_on        (cfg_bip[k]),
      .c_bit_noise   (cfg_c_noise[k]),
      .h4_error      (cfg_h4[k]),
      .rx_active     (rx_active[k]),
      .data          (src_data[k]),
      .spe           (src_spe[k]),
      .j1            (src_j1[k]),
      .v1            (src_v1[k]),
      .trib          (src_trib[k]),
      .trib_v1       (src_trib_v1[k]),
      .tu_frame      (src_tu_frame[k]),
      .tu_index      (src_tu_index[k]),
      .trib_bits     (src_trib_bits[k]),
      .trib_made     (src_trib_made[k]),
      .trib_v5       (src_trib_v5[k]),
      .current_mode  (src_mode[k]),
      .mf_pos        (src_mf_pos[k]),
      .record_valid  (rec_valid[k]),
      .record_trib   (rec_trib[k]),
      .record_bip    (rec_bip[k]),
      .record_inc    (rec_inc[k]),
      .record_dec    (rec_dec[k]),
      .record_ndf    (rec_ndf[k]),
      .record_lop    (rec_lop[k]),
      .record_ais    (rec_ais[k]),
      .rx_normal     (src_rx_normal[k]),
      .gap           (src_gap[k])
    );

    framer_model u_framer (
      .clk           (clk_core),
      .rst_n         (framer_rst_n),
      .mode          (dut_mode[k]),
      .enabled       (fr_enabled[k]),
      .ppm_even      (fr_even[k]),
      .ppm_odd       (fr_odd[k]),
      .wrong_num     (fr_wrong[k]),
      .wrong_trib    (fr_wrong_trib[k]),
      .wrong_orders  (fr_wrong_orders[k]),
      .place         (fr_place[k]),
      .place_valid   (fr_place_valid[k]),
      .place_num     (fr_place_num[k]),
      .clk_period_ns (period_ns),
      .add_req       (trib_add_req[k]),
      .add_req_num   (trib_add_req_num[7*k+:7]),
      .add_valid     (trib_add_valid[k]),
      .add_num       (trib_add_num[7*k+:7]),
      .add_data      (trib_add_data[8*k+:8]),
      .wrong_answers (fr_wrong_answers[k]),
      .wrong_given   (fr_wrong_given[k])
    );

    sdh_sink u_sink (
      .clk               (clk_core),
      .rst_n             (sink_rst_n),
      .mode              (dut_mode[k]),
      .added             (sink_added[k]),
      .unsure            (sink_unsure[k]),
      .data              (sink_data[8*k+:8]),
      .spe               (sink_spe[k]),
      .j1                (sink_j1[k]),
      .v1                (sink_v1[k]),
      .strobe            (sink_strobe),
      .checked_bits      (sink_bits[k]),
      .bit_errors        (sink_errors[k]),
      .format_errors     (sink_format[k]),
      .added_multiframes (sink_mf[k])
    );

    assign fr_enabled[k] = add_en_reg[k] | add_eff[k] | add_open[k] | (w_busy && w_lane == k ? w_new_add : '0);

    drop_checker #(.LANE(k)) u_drop (
      .clk          (clk_core),
      .restart      (drop_restart[k]),
      .mode         (dut_mode[k]),
      .valid        (trib_drop_valid[k]),
      .num          (trib_drop_num[7*k+:7]),
      .data         (trib_drop_data[8*k+:8]),
      .rate_check   (rate_check[k]),
      .checked_bits (drop_bits[k]),
      .bit_errors   (drop_errors[k]),
      .resyncs      (drop_resyncs[k]),
      .failures     (drop_failures[k]),
      .locked_count (drop_locked[k]),
      .locked       (drop_lock[k])
    );

    // Load the settings into the source and checker, and fetch the checker's counts
    always @(load_settings) begin
      for (int t = 0; t < 84; t++) begin
        u_source.ppm[t] = cfg_ppm[k][t];
        u_source.pointer_start[t] = cfg_ptr[k][t];
        u_source.kind[t] = cfg_kind[k][t];
        u_source.jump_step[t] = cfg_jump[k][t];
        u_drop.ppm[t] = cfg_ppm[k][t];
      end
      for (int x = 0; x < 3; x++) begin
        u_source.hold_frame[x] = cfg_hold_frame[k][x];
        u_source.hold_rows[x] = cfg_hold_rows[k][x];
        u_source.hold_bytes[x] = cfg_hold_bytes[k][x];
        u_source.cut_trib[x] = cfg_cut_trib[k][x];
        u_source.cut_bytes[x] = cfg_cut_bytes[k][x];
        u_source.cut_frame[x] = cfg_cut_frame[k][x];
        u_source.cut_at[x] = cfg_cut_at[k][x];
        u_source.later_cut_frame[x] = cfg_later_cut_frame[k][x];
        u_source.later_cut_at[x] = cfg_later_cut_at[k][x];
      end
      u_source.ndf_first = cfg_ndf_first[k];
      u_sink.skipped_multiframes = cfg_sink_skip[k];
    end

    always @(fetch_counts) begin
      for (int t = 0; t < 84; t++) begin
        drop_trib_bytes[k][t] = u_drop.trib_bytes[t];
        drop_trib_errors[k][t] = u_drop.trib_errors[t];
        drop_trib_resyncs[k][t] = u_drop.trib_resyncs[t];
      end
    end
  end

  // Byte history for the pass-through check
  logic [31:0] hist_data [16];
  logic [3:0]  hist_spe [16];
  logic [3:0]  hist_j1 [16];
  logic [3:0]  hist_v1 [16];
  logic        hist_strobe [16];
  logic        hist_valid [16];
  int          hist_trib [16][4];
  int          hist_frame [16][4];
  int          hist_index [16][4];
  logic [3:0]  hist_tv1 [16];
  logic [3:0]  hist_mode [16];
  logic [3:0]  hist_replace [16];
  logic [3:0]  hist_maybe [16];
  int          meta_trib [4];
  int          meta_frame [4];
  int          meta_index [4];
  logic [3:0]  meta_tv1;
  logic [3:0]  meta_mode;

  // Figures
  longint      measure_from = -1;
  longint      measure_to = -1;
  longint      bytes_in [4];
  longint      bytes_out [4];
  int          latency_seen = 10;
  int          latency_bad = 0;
  longint      bytes_compared = 0;
  longint      bytes_replaced = 0;

  // Expected and observed counters
  int          exp_cnt [4][84][6];
  int          exp_drop_slip [4][84];
  longint      obs_cnt [4][84][9];
  longint      slip_seen [4][84];
  longint      add_slip_seen [4][84];
  longint      wrong_seen [4][84];
  longint      read_at [4][84];

  // Answers that the bench places on the add bus itself: the cycle in which
  // the design samples each, and the multiframes that its discards must count
  typedef struct {
    int     lane;
    longint at;
    logic   valid;
    int     num;
    int     unrequested;
    longint deadline;
    bit     counted;
  } placement_t;

  typedef struct {
    int     lane;
    int     trib;
    longint slot;
  } discard_t;

  typedef struct {
    int     lane;
    int     trib;
    string  what;
    int     expected;
    longint visit;
    bit     requested;
    bit     need_request;
  } wrong_case_t;

  typedef struct {
    int     lane;
    int     trib;
    longint at;
  } kept_answer_t;

  placement_t  placements [$];
  longint      placement_due = -1;
  discard_t    discards [$];
  wrong_case_t wrong_cases [$];
  kept_answer_t kept_answers [$];
  int          kept_taken [4][84];
  longint      strobe_at = -1;
  longint      cal_origin [4];
  longint      req_at [4][84];
  longint      v1_at [4][84];
  longint      v1_planned [4][84];
  int          exp_wrong [4][84];
  int          placed [4];

  // Lane activity seen on the tributary buses
  longint      last_activity [4];
  longint      request_origin [4];
  longint      abnormal_since [4][84];
  logic [83:0] last_rx_normal [4];
  longint      lane_block_from [4];
  logic        lane_blocked [4];

  // ENABLE writes aimed at a slot phase. The register file writes LANE_CTRL
  // at the fourth clk_core edge that sees the request, counting the one that
  // first samples it (APB handshake), and the partition registers the enable
  // once more, so the lane sees it from the cycle LANDING_EDGES after the
  // first edge. The visit of a slot shows as a request REQUEST_DELAY cycles
  // after the slot's strobe (phase 4, four bus stages and the bench's edge)
  // and as a drop DROP_DELAY cycles after it (phase 6 of the next slot).
  localparam int LANDING_EDGES = 4;
  localparam int REQUEST_DELAY = 9;
  localparam int DROP_DELAY = 18;
  localparam int AIM_ANY = 0;
  localparam int AIM_REPLACED = 1;
  localparam int AIM_V1 = 2;

  typedef struct {
    realtime setup_end;
    longint  first;
    longint  land;
    int      phase;
    longint  slot;
    bit      clear;
  } aim_t;

  realtime     core_edge_at = 0.0;
  realtime     pclk_edge_at = 0.0;
  longint      ring_at [4][FRAME_BYTES];
  int          ring_trib [4][FRAME_BYTES];
  int          ring_frame [4][FRAME_BYTES];
  int          ring_index [4][FRAME_BYTES];
  longint      aim_byte_at [4];
  int          aim_byte_trib [4];
  int          aim_byte_frame [4];
  int          aim_byte_index [4];
  longint      aim_last_request [4];
  longint      aim_first_request [4];
  longint      aim_request_at [4];
  int          aim_request_trib [4];
  logic        aim_request_rise [4];
  int          aim_falls [7];
  int          aim_rises [7];

  always @(posedge pclk)
    pclk_edge_at = $realtime;

  // Restarts of sdh_in_strobe (+test=restart). All four lanes share the
  // strobe, so a stop and restart is one of every lane. The strobe and the
  // source's bytes stop after the strobe sampled at rs_c0, the last one of
  // slot s0, and the first new strobe is sampled at rs_new. Slot s1 follows
  // s0 without a strobe: by the proposed specification of the fixed design
  // its visit of T1 still requests, at rs_c0 + RS_REQ, and sends its byte at
  // rs_c0 + RS_DROP, REQUEST_DELAY and DROP_DELAY after the strobe that s1
  // would have had. The restart slot r makes no visit, and the visit of slot
  // r + 1 names T1 + 1, with its request at rs_new + RS_REQ and its byte at
  // rs_new + RS_DROP. Nothing may be requested or dropped in between.
  localparam int RS_REQ = 7 + REQUEST_DELAY;
  localparam int RS_DROP = 7 + DROP_DELAY;
  // The visits of a window of RS_WINDOW slots get no answer in the rounds
  // before a stop, so that their add stores lose 8 bits or more to the lane
  // and each of these visits requests where its tributary is add-enabled
  // (Add path, Requests and answers: a request needs a fill of STORE_BITS - 8
  // or less). With the mapper's pointer of 0, a TU-12 has at most four TU
  // bytes in a row without 8 payload bits (R, V, V5 or J2, N2, K4 and the C
  // byte), and a VT1.5 at most three, so six TU-12 bytes or four VT1.5 bytes
  // are enough: seven TU-12 rounds or five VT1.5 rounds, less the two slots
  // to the last answer. s1 is one of the first RS_WINDOW - 1 slots of the
  // window, so the visits of s1 and r + 1 both request.
  localparam int RS_WITHHELD_TU12 = 7;
  localparam int RS_WITHHELD_VT15 = 5;
  localparam int RS_WINDOW = 6;
  localparam int RS_STOPS = 7;
  localparam int RS_FIRST_STOP = 106000;
  localparam int RC_REQ_STOP = 0;
  localparam int RC_DROP_STOP = 1;
  localparam int RC_REQ_LAST = 2;
  localparam int RC_REQ_FIRST = 3;
  localparam int RC_DROP_LAST = 4;
  localparam int RC_DROP_FIRST = 5;
  localparam int RC_REQ_CAL = 6;
  localparam int RC_DROP_CAL = 7;
  localparam int RC_DROP_BITS = 8;
  localparam int RC_FOLLOWER = 9;
  localparam int RC_COUNTERS = 10;
  localparam int RC_READS = 11;
  localparam int RC_ADD_BITS = 12;
  localparam int RC_PASS = 13;
  localparam int RS_CHECKS = 14;

  logic        rs_on = 1'b0;
  int          rs_index = -1;
  int          rs_stopped = -1;
  int          rs_phase = 0;
  longint      rs_gap = 0;
  longint      rs_search_from = -1;
  longint      rs_search_to = -1;
  longint      rs_c0 = -1;
  longint      rs_new = -1;
  longint      rs_pause_from = -1;
  longint      rs_pause_left = 0;
  int          rs_bad = 0;
  int          rs_t1 [4];
  int          rs_t2 [4];
  logic [3:0]  rs_req_last = '0;
  logic [3:0]  rs_req_first = '0;
  logic [3:0]  rs_drop_last = '0;
  logic [3:0]  rs_drop_first = '0;
  longint      rs_req_origin [4];
  longint      rs_drop_origin [4];
  logic [83:0] rs_used [4];
  int          rs_markers [4][3];
  longint      rs_last_req_at [4];
  int          rs_last_req_trib [4];
  longint      rs_last_drop_at [4];
  int          rs_last_drop_trib [4];
  longint      rs_first_req_at [4];
  int          rs_first_req_trib [4];
  longint      rs_first_drop_at [4];
  int          rs_first_drop_trib [4];
  int          rs_required = 0;
  logic        rs_apb_busy = 1'b0;
  longint      rs_apb_from = -1;
  longint      rs_apb_to = -1;
  int          rs_fails [RS_CHECKS];
  longint      rs_first_at [RS_CHECKS][4];
  int          rs_first_trib [RS_CHECKS][4];
  int          rs_first_restart [RS_CHECKS][4];
  string       rs_first_text [RS_CHECKS];

  // First failures of the checks that every run makes, for the restart report
  longint      pass_first_at = -1;
  int          pass_first_lane = -1;
  longint      loop_first_at [4] = '{-1, -1, -1, -1};
  int          loop_first_trib [4];
  string       loop_first_what [4];

  // Model run
  logic        model_bits_on = 1'b0;
  logic [7:0]  model_bytes [63][1024];
  int          model_count [63];

  function automatic int tributaries(int k);
    return dut_mode[k] ? 84 : 63;
  endfunction

  function automatic int vc_count(int k);
    return src_mode[k] ? 3 : 1;
  endfunction

  function automatic logic [7:0] junk_byte();
    junk ^= junk << 13;
    junk ^= junk >> 17;
    junk ^= junk << 5;
    return junk[7:0];
  endfunction

  // Drive the lanes, record their bytes and check what leaves
  always @(posedge clk_core) begin
    int   h;
    int   hin;
    logic judged;
    cycle++;
    core_edge_at = $realtime;

    if (w_busy && w_from < 0 && u_apb.in_access)
      w_from = cycle;

    // Record the byte of the cycle that ends now
    if (traffic_on && sdh_in_strobe === 1'b1)
      note_bytes();
    h = int'(cycle % 16);
    hist_data[h] = sdh_in_data;
    hist_spe[h] = sdh_in_spe;
    hist_j1[h] = sdh_in_j1;
    hist_v1[h] = sdh_in_v1;
    hist_strobe[h] = sdh_in_strobe;
    hist_valid[h] = rst_core_n === 1'b1 && cycle > core_release + 3;
    for (int k = 0; k < 4; k++) begin
      hist_trib[h][k] = sdh_in_strobe ? meta_trib[k] : -1;
      hist_frame[h][k] = meta_frame[k];
      hist_index[h][k] = meta_index[k];
    end
    hist_tv1[h] = meta_tv1;
    hist_mode[h] = meta_mode;
    if (sdh_in_strobe && measure_from >= 0 && cycle >= measure_from && cycle < measure_to)
      for (int k = 0; k < 4; k++)
        bytes_in[k]++;

    // Compare with the byte that entered ten cycles ago
    hin = int'((cycle + 6) % 16);
    judged = 1'b0;
    if (rst_core_n !== 1'b1) begin
      if (cycle > 2 && core_in_reset && ({sdh_out_data, sdh_out_spe, sdh_out_j1, sdh_out_v1, sdh_out_strobe} !== '0
          || trib_drop_valid !== 4'b0 || trib_add_req !== 4'b0))
        fail("sdh_out, trib_drop_valid or trib_add_req not zero during the core reset");
    end else if (hist_valid[hin] && cycle > core_release + 14) begin
      judge_bytes(hin);
      judged = 1'b1;
      check_output(hin);
    end

    // Pass the output byte to the sinks
    sink_data <= sdh_out_data;
    sink_spe <= sdh_out_spe;
    sink_j1 <= sdh_out_j1;
    sink_v1 <= sdh_out_v1;
    sink_strobe <= sdh_out_strobe;
    sink_added <= add_eff;
    for (int k = 0; k < 4; k++)
      sink_unsure[k] <= judged && hist_maybe[hin][k];

    update_rx();
    follow_answers();
    follow_aim();
    follow_restart();
    follow_loop();

    // Drive the next cycle. A stop of the strobe (+test=restart) holds the
    // slot count and the source where they are, and drives random values.
    if (traffic_on) begin
      logic pausing;
      pausing = rs_pause_left > 0 && cycle >= rs_pause_from;
      if (pausing)
        rs_pause_left--;
      else
        slot_phase = (slot_phase + 1) % 7;
      if (!pausing && slot_phase == 0) begin
        drive_byte();
        if (rs_search_to >= 0 && cycle + 1 >= rs_search_from)
          rs_consider(cycle + 1);
      end else begin
        sdh_in_strobe <= 1'b0;
        sdh_in_data <= {junk_byte(), junk_byte(), junk_byte(), junk_byte()};
        sdh_in_spe <= junk[3:0];
        sdh_in_j1 <= junk[7:4];
        sdh_in_v1 <= junk[11:8];
      end
    end

    // The sources work out each byte one cycle before it is driven
    source_step <= traffic_on && slot_phase == 5;
  end

  // Put the next lane bytes on the pins
  function automatic void drive_byte();
    logic [31:0] d;
    logic [3:0]  s;
    logic [3:0]  j;
    logic [3:0]  v;
    for (int k = 0; k < 4; k++) begin
      if (model_on && k == 0) begin
        logic [11:0] w;
        w = (model_line < 77760) ? model_words[model_line] : 12'h000;
        model_line++;
        d[7:0] = w[7:0];
        s[0] = w[9];
        j[0] = w[10];
        v[0] = w[11];
        continue;
      end
      d[8*k+:8] = src_data[k];
      s[k] = src_spe[k];
      j[k] = src_j1[k];
      v[k] = src_v1[k];

      if (trace_lane == k && src_j1[k])
        $display("[%0t] TRACE lane %0d J1 v1=%b pos %0d %0d %0d ready %b soft %b mode %b/%b", $time, k, src_v1[k],
                 src_mf_pos[k][0], src_mf_pos[k][1], src_mf_pos[k][2], lane_ready[k], lane_soft[k], dut_mode[k], src_mode[k]);

      // Follow the receiver states that the source expects
      if (src_rx_normal[k] != last_rx_normal[k]) begin
        for (int t2 = 0; t2 < 84; t2++) begin
          if (src_rx_normal[k][t2])
            abnormal_since[k][t2] = -1;
          else if (abnormal_since[k][t2] < 0)
            abnormal_since[k][t2] = cycle;
        end
        last_rx_normal[k] = src_rx_normal[k];
      end
      gap_allowed[k] |= src_gap[k];

      for (int x = 0; x < 3; x++)
        if (src_mf_pos[k][x] == 0)
          marker_count[k][x]++;

      // Collect the events that the closing multiframe will count
      if (rec_valid[k]) begin
        if (rec_bip[k] > rec_bip_max[k][rec_trib[k]])
          rec_bip_max[k][rec_trib[k]] = rec_bip[k];
        exp_cnt[k][rec_trib[k]][0] += rec_bip[k];
        exp_cnt[k][rec_trib[k]][1] += rec_inc[k];
        exp_cnt[k][rec_trib[k]][2] += rec_dec[k];
        exp_cnt[k][rec_trib[k]][3] += rec_ndf[k];
        exp_cnt[k][rec_trib[k]][4] += rec_lop[k];
        exp_cnt[k][rec_trib[k]][5] += rec_ais[k];
      end
    end
    sdh_in_strobe <= 1'b1;
    sdh_in_data <= d;
    sdh_in_spe <= s;
    sdh_in_j1 <= j;
    sdh_in_v1 <= v;
  endfunction

  // Note the lane bytes sampled at this edge and learn the multiframe phase
  function automatic void note_bytes();
    for (int k = 0; k < 4; k++) begin
      if (model_on && k == 0) begin
        meta_trib[0] = -1;
        continue;
      end
      meta_trib[k] = src_trib[k];
      meta_frame[k] = src_tu_frame[k];
      meta_index[k] = src_tu_index[k];
      if (loop_on[k] && src_trib[k] >= 0) begin
        loop_byte_at[k][cycle % 64] = cycle;
        loop_byte_trib[k][cycle % 64] = src_trib[k];
        loop_byte_bits[k][cycle % 64] = src_trib_bits[k];
      end
      meta_tv1[k] = src_trib_v1[k];
      meta_mode[k] = src_mode[k];
      note_ring(k);
      rise_note(k);

      // Follow the runs of nine overhead bytes that give the STS-1 interleave
      if (!src_spe[k])
        low_run[k]++;
      else begin
        if (low_run[k] == 9)
          interleave_at[k] = cycle;
        low_run[k] = 0;
      end

      // The lane learns its multiframe phase at a v1 marker once it is ready.
      // In VT1.5 mode the marker only counts once a run of nine overhead bytes
      // has named the STS-1s, and a run between the release and READY may or
      // may not have been seen, so that multiframe is left open. So is one
      // whose marker passes between the release and the READY read.
      if (src_j1[k] && src_v1[k] && !lane_soft[k]) begin
        for (int x = 0; x < 3; x++)
          if (src_mf_pos[k][x] == 0) begin
            phase_open[k][x] = 1'b0;
            if (!lane_ready[k])
              phase_open[k][x] = !core_in_reset;
            else if (!src_mode[k] || interleave_at[k] > ready_at[k])
              lane_phase[k][x] = 1'b1;
            else if (interleave_at[k] > released_at[k])
              phase_open[k][x] = 1'b1;
          end
      end
    end
  endfunction

  // Keep the lane bytes of the last frame, and hold the byte of an aimed
  // write's slot to what the bench foresaw
  function automatic void note_ring(int k);
    int r;
    r = int'((cycle / 7) % FRAME_BYTES);
    ring_at[k][r] = cycle;
    ring_trib[k][r] = src_trib[k];
    ring_frame[k][r] = src_tu_frame[k];
    ring_index[k][r] = src_tu_index[k];
    if (cycle == aim_byte_at[k] && (src_trib[k] != aim_byte_trib[k]
        || src_trib[k] >= 0 && (src_tu_frame[k] != aim_byte_frame[k] || src_tu_index[k] != aim_byte_index[k])))
      fail($sformatf("lane %0d: the byte of cycle %0d is tributary %0d, TU frame %0d, byte %0d, the bench foresaw %0d, %0d, %0d",
                     k, cycle, src_trib[k], src_tu_frame[k], src_tu_index[k], aim_byte_trib[k], aim_byte_frame[k],
                     aim_byte_index[k]));
  endfunction

  // The lane byte of the slot whose strobe is sampled at cycle s, within the
  // next frame: the byte a frame before, one TU frame on
  function automatic bit foresee(int k, longint s, output int trib, output int frame, output int index);
    int r;
    r = int'((s / 7) % FRAME_BYTES);
    trib = -1;
    frame = 0;
    index = 0;
    if (ring_at[k][r] != s - 7 * FRAME_BYTES)
      return 1'b0;
    trib = ring_trib[k][r];
    frame = (ring_frame[k][r] + 1) % 4;
    index = ring_index[k][r];
    return 1'b1;
  endfunction

  // Whether a V1 byte starts a replaced multiframe in a given lane state
  function automatic logic add_effect(int k, logic mode, logic add, logic enable, logic reset_bit, logic ready,
                                      logic phase);
    return add && enable && ready && !reset_bit && phase && dut_mode[k] == mode;
  endfunction

  // A byte that was in the lane while a write of its registers could take
  // effect, from the write's first access cycle until its answer
  function automatic logic window_open(int k);
    return w_lane == k && w_from >= 0 && cycle >= w_from && (w_busy || cycle - 10 <= w_to);
  endfunction

  // Decide what must happen to a byte as it leaves. Add enables take effect
  // at each tributary's V1 byte, and a lane that stops keeps its old state
  // until the write's answer. A write aimed at a slot phase is exact instead:
  // a byte meets the new state when the activity decision of its slot, in
  // phase 4 (cycle - 6 for the byte leaving now), comes at or after the
  // cycle from which the lane sees the write.
  function automatic void judge_bytes(int hin);
    for (int k = 0; k < 4; k++) begin
      int   t;
      int   x;
      logic open;
      logic exact;
      logic late;
      t = hist_trib[hin][k];
      hist_replace[hin][k] = 1'b0;
      hist_maybe[hin][k] = 1'b0;
      if (t < 0)
        continue;
      x = hist_mode[hin][k] ? t / 28 : 0;
      open = window_open(k);
      exact = open && w_land >= 0;
      late = exact && cycle - 6 >= w_land;
      if (hist_tv1[hin][k]) begin
        logic old_eff;
        logic new_eff;
        if (open) begin
          old_eff = add_effect(k, hist_mode[hin][k], w_old_add[t], w_old_enable, w_old_soft, w_old_ready, w_old_phase[x]);
          new_eff = add_effect(k, hist_mode[hin][k], w_new_add[t], w_new_enable, w_new_soft, lane_ready[k], lane_phase[k][x]);
        end else begin
          old_eff = add_effect(k, hist_mode[hin][k], add_en_reg[k][t], lane_enable[k], lane_soft[k], lane_ready[k],
                               lane_phase[k][x]);
          new_eff = old_eff;
        end
        if (exact) begin
          add_eff[k][t] = late ? new_eff : old_eff;
          add_open[k][t] = !add_eff[k][t] && (add_en_reg[k][t] || w_new_add[t]) && phase_open[k][x];
        end else begin
          add_eff[k][t] = old_eff && (new_eff || w_busy && w_stop && open);
          add_open[k][t] = !add_eff[k][t] && (old_eff != new_eff && !(open && w_stop)
                           || (add_en_reg[k][t] || open && w_new_add[t]) && phase_open[k][x]);
        end
        if (open && w_stop)
          w_eff[t] |= old_eff;
      end
      if (late && w_stop)
        add_eff[k][t] = 1'b0;
      hist_replace[hin][k] = add_eff[k][t];
      hist_maybe[hin][k] = add_open[k][t] || open && !exact && w_stop && w_eff[t];
    end
  endfunction

  // One output cycle against the input cycle ten cycles before
  function automatic void check_output(int hin);
    if (sdh_out_strobe !== hist_strobe[hin]) begin
      latency_bad++;
      for (int d = 1; d < 16; d++)
        if (hist_strobe[int'((cycle + 16 - d) % 16)] === sdh_out_strobe && sdh_out_strobe === 1'b1)
          latency_seen = d;
      pass_failed(-1);
      fail($sformatf("sdh_out_strobe is %b, the input strobe ten cycles before was %b",
                     sdh_out_strobe, hist_strobe[hin]));
      return;
    end
    if (sdh_out_strobe !== 1'b1)
      return;
    bytes_compared++;
    if (measure_from >= 0 && cycle >= measure_from && cycle < measure_to)
      for (int k = 0; k < 4; k++)
        bytes_out[k]++;
    for (int k = 0; k < 4; k++) begin
      logic [7:0] o;
      logic [7:0] i;
      o = sdh_out_data[8*k+:8];
      i = hist_data[hin][8*k+:8];
      if ({sdh_out_spe[k], sdh_out_j1[k], sdh_out_v1[k]} !== {hist_spe[hin][k], hist_j1[hin][k], hist_v1[hin][k]}) begin
        pass_failed(k);
        fail($sformatf("lane %0d: markers spe/j1/v1 %b%b%b leave as %b%b%b", k,
                       hist_spe[hin][k], hist_j1[hin][k], hist_v1[hin][k],
                       sdh_out_spe[k], sdh_out_j1[k], sdh_out_v1[k]));
      end
      if (hist_maybe[hin][k])
        continue;
      if (hist_replace[hin][k]) begin
        bytes_replaced++;
        if (k == watch_lane && hist_trib[hin][k] == watch_trib && hist_index[hin][k] == 0 && hist_frame[hin][k] == 0)
          watch_v1_replaced++;
        if (hist_index[hin][k] == 0) begin
          logic [7:0] v;
          v = 8'h00;
          if (hist_frame[hin][k] == 0)
            v = dut_mode[k] ? 8'h6C : 8'h68;
          if (o !== v) begin
            pass_failed(k);
            fail($sformatf("lane %0d tributary %0d: V%0d of an added tributary is %02h, expected %02h",
                           k, hist_trib[hin][k], hist_frame[hin][k] + 1, o, v));
          end
        end
      end else if (o !== i) begin
        pass_failed(k);
        fail($sformatf("lane %0d: byte %02h of tributary %0d leaves as %02h, expected unchanged",
                       k, i, hist_trib[hin][k], o));
      end
    end
  endfunction

  // The desynchronizer's leak accumulator (doc/spec_drop.rst, Desynchronizer).
  // At every visit of a dropped, running tributary
  //   credit = credit + NOMINAL + (fill - C) x 2^12, limited to 0 and 2^20 - 1,
  // and a byte is sent when credit reaches 2^19 (8 bits), which is then taken
  // from it. The bench knows the fill up to a constant: the payload bits of
  // the tributary's lane bytes that the visit has taken (the byte of its own
  // slot included) less 8 per byte sent. The constant F0 (0 to STORE_BITS) and
  // the credit at the first byte are unknown, so each F0 keeps the interval of
  // credits that agrees with every send and every visit without one. A
  // tributary fails when no F0 is left. STORE_BITS and C = STORE_BITS / 2 + 8
  // come from +store_bits, which must match the design's depth.
  localparam int     LOOP_F0 = 97;
  int                store_bits = 96;
  int                loop_c = 56;
  localparam longint LOOP_DUE = 64'd524288;
  localparam longint LOOP_MAX = 64'd1048575;
  // The visit of slot k takes the lane byte of slot k (forwarded from the
  // demapper's write register) and its byte leaves in phase 6 of slot k + 1,
  // four bus pipeline stages later: 18 cycles after that lane byte was
  // sampled, 11 after the byte of slot k + 1. A byte counts at a visit whose
  // drop cycle is at least LOOP_TAKEN cycles later.
  localparam int     LOOP_TAKEN = 15;
  // Visits of a tributary from its first byte before its fill counts as steady
  localparam int     LOOP_SETTLE = 160;
  logic        loop_on [4];
  logic [83:0] loop_watch [4];
  longint      loop_from [4];
  longint      loop_base [4];
  longint      loop_byte_at [4][64];
  int          loop_byte_trib [4][64];
  int          loop_byte_bits [4][64];
  logic [83:0] loop_started [4];
  logic [83:0] loop_failed [4];
  int          loop_fill [4][84];
  longint      loop_lo [4][84][LOOP_F0];
  longint      loop_hi [4][84][LOOP_F0];
  int          loop_f0 [4][84][LOOP_F0];
  int          loop_visits [4];
  int          loop_left [4][84];
  int          loop_count [4][84];
  int          loop_high [4][84];
  int          loop_low [4][84];
  int          loop_first_high [4][84];

  function automatic longint loop_limit(longint c);
    return (c < 0) ? 64'd0 : (c > LOOP_MAX) ? LOOP_MAX : c;
  endfunction

  // One visit of tributary t, with or without a byte sent
  // One visit of the leak accumulator on a candidate's fill and credit
  // range. Return whether the candidate still agrees with the drop bus.
  function automatic logic credit_step(int fill, longint nominal, logic sent, inout longint lo, inout longint hi);
    longint step;
    step = nominal + longint'(fill - loop_c) * 4096;
    lo = loop_limit(lo + step);
    hi = loop_limit(hi + step);
    if (sent) begin
      if (lo < LOOP_DUE)
        lo = LOOP_DUE;
      lo -= LOOP_DUE;
      hi -= LOOP_DUE;
    end else if (hi >= LOOP_DUE)
      hi = LOOP_DUE - 1;
    return fill >= 0 && fill <= 2 * store_bits && !(sent && fill < 8) && lo <= hi;
  endfunction

  function automatic void loop_visit(int k, int t, logic sent);
    longint nominal;
    int     alive = 0;
    nominal = dut_mode[k] ? 64'd437230 : 64'd434965;
    if (!loop_started[k][t]) begin
      if (!sent)
        return;
      loop_started[k][t] = 1'b1;
      loop_fill[k][t] = 0;
      loop_count[k][t] = 0;
      loop_high[k][t] = -1000;
      loop_low[k][t] = 1000;
      loop_first_high[k][t] = -1000;
      loop_left[k][t] = store_bits + 1;
      for (int h = 0; h <= store_bits; h++) begin
        loop_f0[k][t][h] = h;
        loop_lo[k][t][h] = 0;
        loop_hi[k][t][h] = LOOP_MAX;
      end
    end
    if (loop_failed[k][t])
      return;
    loop_visits[k]++;
    for (int i = 0; i < loop_left[k][t]; i++) begin
      longint lo;
      longint hi;
      lo = loop_lo[k][t][i];
      hi = loop_hi[k][t][i];
      if (credit_step(loop_f0[k][t][i] + loop_fill[k][t], nominal, sent, lo, hi)) begin
        loop_f0[k][t][alive] = loop_f0[k][t][i];
        loop_lo[k][t][alive] = lo;
        loop_hi[k][t][alive] = hi;
        alive++;
      end
    end
    // Keep the start, whose fill can stand higher, apart from the steady visits
    loop_count[k][t]++;
    if (loop_count[k][t] <= LOOP_SETTLE && loop_fill[k][t] > loop_first_high[k][t])
      loop_first_high[k][t] = loop_fill[k][t];
    if (loop_count[k][t] > LOOP_SETTLE && loop_fill[k][t] > loop_high[k][t])
      loop_high[k][t] = loop_fill[k][t];
    if (sent)
      loop_fill[k][t] -= 8;
    if (loop_count[k][t] > LOOP_SETTLE && loop_fill[k][t] < loop_low[k][t])
      loop_low[k][t] = loop_fill[k][t];
    loop_left[k][t] = alive;
    if (alive == 0) begin
      loop_failed[k][t] = 1'b1;
      loop_failed_at(k, t, "no fill and credit agree with its drop bytes");
      fail($sformatf("lane %0d tributary %0d: the drop bytes do not follow the leak accumulator of the drop specification",
                     k, t));
    end
  endfunction

  // Once per cycle: the lane bytes that visits now take, then the visit whose byte would leave now
  function automatic void follow_loop();
    for (int k = 0; k < 4; k++) begin
      int     slot;
      longint n;
      if (!loop_on[k] || cycle < loop_from[k] || rst_core_n !== 1'b1)
        continue;
      slot = int'((cycle - LOOP_TAKEN) % 64);
      if (loop_byte_at[k][slot] == cycle - LOOP_TAKEN && loop_started[k][loop_byte_trib[k][slot]])
        loop_fill[k][loop_byte_trib[k][slot]] += loop_byte_bits[k][slot];
      if (rs_c0 >= 0 && cycle > rs_c0 + RS_DROP && cycle < rs_new + RS_DROP)
        continue;
      n = 7 * tributaries(k);
      if (loop_base[k] < 0) begin
        if (trib_drop_valid[k] === 1'b1)
          loop_base[k] = cycle - 7 * longint'(trib_drop_num[7*k+:7]);
        else
          continue;
      end
      if (modulo(cycle - loop_base[k], 7) != 0) begin
        if (trib_drop_valid[k] === 1'b1) begin
          loop_failed_at(k, int'(trib_drop_num[7*k+:7]), "dropped off its calendar slot");
          fail($sformatf("lane %0d: tributary %0d dropped off its calendar slot", k, trib_drop_num[7*k+:7]));
        end
        continue;
      end
      begin
        int t;
        t = int'(modulo(cycle - loop_base[k], n) / 7);
        if (trib_drop_valid[k] === 1'b1 && int'(trib_drop_num[7*k+:7]) != t) begin
          loop_failed_at(k, int'(trib_drop_num[7*k+:7]), $sformatf("dropped in the calendar slot of %0d", t));
          fail($sformatf("lane %0d: tributary %0d dropped in the calendar slot of %0d", k, trib_drop_num[7*k+:7], t));
          loop_on[k] = 1'b0;
          continue;
        end
        if (loop_watch[k][t])
          loop_visit(k, t, trib_drop_valid[k] === 1'b1);
      end
    end
  endfunction

  // Start following the leak accumulator of the lanes in the mask
  function automatic void loop_start(logic [3:0] lanes, longint from, logic [83:0] watched = '1);
    for (int k = 0; k < 4; k++)
      if (lanes[k]) begin
        loop_on[k] = 1'b1;
        loop_watch[k] = watched;
        loop_from[k] = from;
        loop_base[k] = -1;
        loop_started[k] = '0;
        loop_failed[k] = '0;
        loop_visits[k] = 0;
        for (int i = 0; i < 64; i++)
          loop_byte_at[k][i] = -1;
      end
  endfunction

  function automatic void loop_report(logic [3:0] steady = 4'hF);
    for (int k = 0; k < 4; k++) begin
      int started = 0;
      int narrowed = 0;
      int dropped = 0;
      if (!loop_on[k] && loop_visits[k] == 0)
        continue;
      for (int t = 0; t < tributaries(k); t++) begin
        if (cfg_kind[k][t] != K_AIS_ALL)
          dropped++;
        if (loop_started[k][t])
          started++;
        if (loop_started[k][t] && loop_left[k][t] == 1)
          narrowed++;
      end
      $display("[%0t] lane %0d: leak accumulator followed over %0d visits, %0d of %0d tributaries, %0d narrowed to one fill",
               $time, k, loop_visits[k], started, dropped, narrowed);
      if (started < dropped)
        fail($sformatf("lane %0d: the leak accumulator was followed on only %0d tributaries", k, started));
      loop_occupancy(k, steady[k]);
    end
  endfunction

  // The store occupancy after each write and after each read, relative to C,
  // on the tributaries whose fill is known. The specification's Store depth
  // keeps the steady occupancy within C - 37 and C + 20, steps included. The
  // first visits after a tributary starts are reported apart.
  function automatic void loop_occupancy(int k, logic steady);
    int lowest = 1000;
    int highest = -1000;
    int first_highest = -1000;
    int low_trib = -1;
    int high_trib = -1;
    int first_trib = -1;
    for (int t = 0; t < tributaries(k); t++) begin
      int base;
      if (!loop_started[k][t] || loop_failed[k][t] || loop_left[k][t] != 1 || loop_count[k][t] <= LOOP_SETTLE)
        continue;
      base = loop_f0[k][t][0] - loop_c;
      if (base + loop_low[k][t] < lowest) begin
        lowest = base + loop_low[k][t];
        low_trib = t;
      end
      if (base + loop_high[k][t] > highest) begin
        highest = base + loop_high[k][t];
        high_trib = t;
      end
      if (base + loop_first_high[k][t] > first_highest) begin
        first_highest = base + loop_first_high[k][t];
        first_trib = t;
      end
    end
    if (low_trib < 0) begin
      fail($sformatf("lane %0d: no tributary with a known fill to measure the drop store occupancy", k));
      return;
    end
    $display("[%0t] lane %0d: drop store occupancy from C - %0d (tributary %0d) to C + %0d (tributary %0d), up to C + %0d in the first %0d visits (tributary %0d), C = %0d of %0d bits",
             $time, k, -lowest, low_trib, highest, high_trib, first_highest, LOOP_SETTLE, first_trib, loop_c, store_bits);
    if (steady && (lowest < -37 || highest > 20))
      fail($sformatf("lane %0d: steady drop store occupancy C - %0d to C + %0d leaves the specification's C - 37 to C + 20",
                     k, -lowest, highest));
    if (first_highest > 29)
      fail($sformatf("lane %0d: drop store occupancy C + %0d after a start, above the specification's overflow bound of C + 29",
                     k, first_highest));
  endfunction

  // Watch the tributary buses
  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      int t;
      if (rst_core_n !== 1'b1)
        continue;
      if (trib_drop_valid[k] === 1'b1) begin
        t = int'(trib_drop_num[7*k+:7]);
        last_activity[k] = cycle;
        if (lane_blocked[k] && cycle > lane_block_from[k])
          fail($sformatf("lane %0d drops tributary %0d while disabled or in reset", k, t));
        else if (t < 84 && !loose[k] && abnormal_since[k][t] >= 0 && cycle - abnormal_since[k][t] > 100)
          fail($sformatf("lane %0d drops tributary %0d, which is in AIS or LOP or has no pointer yet", k, t));
        if (model_bits_on && k == 0 && t < 63 && model_count[t] < 1024) begin
          model_bytes[t][model_count[t]] = trib_drop_data[7:0];
          model_count[t]++;
        end
      end
      if (trib_add_req[k] === 1'b1) begin
        longint origin;
        t = int'(trib_add_req_num[7*k+:7]);
        last_activity[k] = cycle;
        if (lane_blocked[k] && cycle > lane_block_from[k])
          fail($sformatf("lane %0d requests tributary %0d while disabled or in reset", k, t));
        origin = (cycle - 7 * t) % (7 * tributaries(k));
        if (request_origin[k] < 0)
          request_origin[k] = origin;
        else if (origin != request_origin[k])
          fail($sformatf("lane %0d requests tributary %0d off its calendar slot", k, t));
      end
    end
  end

  // Note the multiframe of each wrong answer that the bench ordered
  always @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      int x;
      int pos;
      if (fr_wrong_given[k] == wrong_seen_given[k])
        continue;
      wrong_seen_given[k] = fr_wrong_given[k];
      x = dut_mode[k] ? fr_wrong_trib[k] / 28 : 0;
      pos = src_mf_pos[k][x];
      if (wrong_last_marker[k] != marker_count[k][x]) begin
        wrong_multiframes[k]++;
        wrong_last_marker[k] = marker_count[k][x];
      end
      if (wrong_spaced[k] && (pos < 400 || pos > MF_BYTES - 400))
        fail($sformatf("lane %0d: wrong answer for tributary %0d at multiframe byte %0d, too near its V1 byte",
                       k, fr_wrong_trib[k], pos));
    end
  end

  function automatic longint modulo(longint a, longint n);
    return ((a % n) + n) % n;
  endfunction

  // Follow requests, V1 bytes and the bench's own answers, once per cycle
  function automatic void follow_answers();
    int first;
    int last;
    for (int k = 0; k < 4; k++) begin
      int t;
      if (trib_add_req[k] === 1'b1) begin
        t = int'(trib_add_req_num[7*k+:7]);
        if (t < 84) begin
          req_at[k][t] = cycle;
          cal_origin[k] = modulo(cycle - 7 * t, 7 * tributaries(k));
          foreach (wrong_cases[i])
            if (wrong_cases[i].lane == k && wrong_cases[i].trib == t && wrong_cases[i].visit == cycle)
              wrong_cases[i].requested = 1'b1;
        end
      end

      // Note the framer's own answers that follow a stray answer
      foreach (kept_answers[i])
        if (kept_answers[i].lane == k && kept_answers[i].at == cycle && trib_add_valid[k] === 1'b1
            && int'(trib_add_num[7*k+:7]) == kept_answers[i].trib)
          kept_taken[k][kept_answers[i].trib]++;
    end

    // Close the multiframes of a tributary's discards at its V1 byte
    if (traffic_on && sdh_in_strobe === 1'b1) begin
      strobe_at = cycle;
      for (int k = 0; k < 4; k++)
        if (meta_trib[k] >= 0 && meta_tv1[k])
          close_discards(k, meta_trib[k]);
    end

    // Hand the framers the answers due two cycles from now
    for (int k = 0; k < 4; k++)
      fr_place[k] <= 1'b0;
    if (placement_due < 0 || placement_due > cycle + 2)
      return;

    // Hand over the answers due, which stand together in the queue, the
    // latest placed first, and then take them out
    first = 0;
    while (first < placements.size() && placements[first].at < cycle + 2)
      first++;
    last = first;
    while (last < placements.size() && placements[last].at == cycle + 2)
      last++;
    for (int i = last - 1; i >= first; i--) begin
      placement_t p;
      int         k;
      p = placements[i];
      k = p.lane;

      // Move a placement that needs a visit without a request on to the next visit
      if (p.unrequested >= 0 && req_at[k][p.unrequested] == p.at - 6) begin
        p.at += 7 * tributaries(k);
        if (p.at > p.deadline)
          fail($sformatf("lane %0d: no visit of tributary %0d without a request was found", k, p.unrequested));
        else
          void'(queue_placement(p));
        continue;
      end
      fr_place[k] <= 1'b1;
      fr_place_valid[k] <= p.valid;
      fr_place_num[k] <= 7'(p.num);
      if (p.valid) begin
        placed[k]++;
        if (p.counted)
          note_discard(k, p.at);
      end
    end
    for (int i = first; i < last; i++)
      placements.delete(first);
    find_due();
  endfunction

  // Hold the tributary buses to the visits that an aimed ENABLE write
  // allows, once per cycle: nothing from the slot after the last visit
  // before a fall until the first visit after the rise, and a request at
  // either visit where every visit requests
  function automatic void follow_aim();
    for (int k = 0; k < 4; k++) begin
      if (aim_last_request[k] >= 0) begin
        if (trib_add_req[k] === 1'b1 && cycle > aim_last_request[k] && cycle < aim_first_request[k])
          fail($sformatf("lane %0d requests tributary %0d at cycle %0d, after its last visit before ENABLE fell (%0d) and before its first after ENABLE rose",
                         k, trib_add_req_num[7*k+:7], cycle, aim_last_request[k]));
        if (trib_drop_valid[k] === 1'b1 && cycle > aim_last_request[k] + DROP_DELAY - REQUEST_DELAY
            && cycle < aim_first_request[k] + DROP_DELAY - REQUEST_DELAY)
          fail($sformatf("lane %0d drops tributary %0d at cycle %0d, after the byte of its last visit before ENABLE fell",
                         k, trib_drop_num[7*k+:7], cycle));
      end
      if (cycle == aim_request_at[k]) begin
        if (trib_add_req[k] !== 1'b1 || int'(trib_add_req_num[7*k+:7]) != aim_request_trib[k])
          fail($sformatf("lane %0d: no request for tributary %0d at cycle %0d, the %s visit that the aimed ENABLE write allows",
                         k, aim_request_trib[k], cycle, aim_request_rise[k] ? "first" : "last"));
        aim_request_at[k] = -1;
      end
    end
  endfunction

  // The placements stand in the order of their cycles, and in the order
  // placed within one cycle, so the first is the next due
  function automatic void find_due();
    placement_due = (placements.size() == 0) ? -1 : placements[0].at;
  endfunction

  // Queue a placement after those of its cycle and earlier ones, and return
  // how many placements of the same lane and cycle stand before it
  function automatic int queue_placement(placement_t p);
    int at_index;
    int same = 0;
    at_index = placements.size();
    while (at_index > 0 && placements[at_index - 1].at > p.at)
      at_index--;
    for (int i = at_index - 1; i >= 0 && placements[i].at == p.at; i--)
      if (placements[i].lane == p.lane)
        same++;
    placements.insert(at_index, p);
    return same;
  endfunction

  // Charge a discarded answer to the tributary of the next answer phase. A
  // pin cycle p is partition cycle p + 4, whose slot phase counts from the
  // cycle after a lane strobe.
  function automatic void note_discard(int k, longint at);
    longint phase;
    longint answer_at;
    longint visit;
    int     t;
    phase = modulo(at + 3 - strobe_at, 7);
    answer_at = at + modulo(4 - phase, 7);
    visit = answer_at - 6;
    if (strobe_at < 0 || cal_origin[k] < 0 || modulo(visit - cal_origin[k], 7) != 0) begin
      fail($sformatf("lane %0d: the bench can't place the answer of cycle %0d in its calendar", k, at));
      return;
    end
    t = int'(modulo(visit - cal_origin[k], 7 * tributaries(k)) / 7);
    discards.push_back('{k, t, answer_at - 1});
  endfunction

  function automatic void close_discards(int k, int t);
    bit counted = 1'b0;
    if (v1_planned[k][t] >= 0 && cycle >= v1_planned[k][t]) begin
      if (cycle != v1_planned[k][t])
        fail($sformatf("lane %0d tributary %0d: V1 byte at cycle %0d, the bench planned on %0d",
                       k, t, cycle, v1_planned[k][t]));
      v1_planned[k][t] = -1;
    end
    v1_at[k][t] = cycle;
    for (int i = discards.size() - 1; i >= 0; i--)
      if (discards[i].lane == k && discards[i].trib == t && discards[i].slot < cycle) begin
        discards.delete(i);
        counted = 1'b1;
      end
    if (counted && w_busy && w_lane == k && w_new_enable != w_old_enable)
      fail($sformatf("lane %0d tributary %0d: a discard closes while ENABLE is written, so its count is open",
                     k, t));
    if (counted && add_en_reg[k][t] && lane_enable[k] && !lane_stopping[k])
      exp_wrong[k][t]++;
  endfunction

  // Queue an answer for a lane's framer
  task automatic place_answer(int k, longint at, logic valid, int num, int unrequested = -1, longint deadline = 0,
                              bit counted = 1'b1);
    int same;
    same = queue_placement('{k, at, valid, num, unrequested, deadline, counted});
    for (int i = 0; i < same; i++)
      fail($sformatf("lane %0d: two answers placed in cycle %0d", k, at));
    if (at <= cycle + 3)
      fail($sformatf("lane %0d: answer placed in cycle %0d, too late at cycle %0d", k, at, cycle));
    find_due();
  endtask

  // The cycle of the last request of a tributary's visits at or before a cycle
  function automatic longint visit_before(int k, int t, longint c);
    return c - modulo(c - cal_origin[k] - 7 * t, 7 * tributaries(k));
  endfunction

  // Register access with the outcome that the interface requires
  task automatic apb_write(logic [11:0] address, logic [31:0] value, logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    u_apb.transfer(1'b1, address, value, rdata, error, waits);
    if (error !== expect_error)
      fail($sformatf("write of %08h to 0x%03h ended with PSLVERR %b, expected %b", value, address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, input logic expect_error = 1'b0);
    logic error;
    int   waits;
    u_apb.transfer(1'b0, address, 32'h0, value, error, waits);
    if (error !== expect_error)
      fail($sformatf("read of 0x%03h ended with PSLVERR %b, expected %b", address, error, expect_error));
    if (!error && $isunknown(value))
      fail($sformatf("read of 0x%03h returned unknown bits %h", address, value));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("0x%03h reads %08h, expected %08h", address, value, expected));
  endtask

  // An access that must end in its first access cycle with PSLVERR
  task automatic apb_refused(logic write, logic [11:0] address, string when);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    u_apb.transfer(write, address, 32'h0000_0004, rdata, error, waits);
    if (error !== 1'b1 || waits != 1)
      fail($sformatf("access to 0x%03h %s: PSLVERR %b after %0d access cycles, expected PSLVERR in the first",
                     address, when, error, waits));
  endtask

  task automatic wait_cycles(longint n);
    repeat (n) @(posedge clk_core);
  endtask

  // Sleep through most of a long wait and take the last cycles edge by edge,
  // so that the wait ends at the same edge as one that follows every edge.
  // The sleep stops 1% short, which leaves room for a rounded clock period.
  task automatic wait_until_cycle(longint c);
    if (c - cycle > 100)
      #(0.99 * real'(c - cycle - 3) * period_ns);
    while (cycle < c)
      @(posedge clk_core);
  endtask

  // Wait until a VC of a lane has passed n multiframe markers
  task automatic wait_markers(int k, int x, int n);
    while (marker_count[k][x] < n)
      @(posedge clk_core);
  endtask

  // Wait for a stretch of the multiframe where no lane counts events
  task automatic wait_quiet(logic [3:0] lanes, int bytes_needed);
    forever begin
      bit ok = 1'b1;
      @(posedge clk_core);
      for (int k = 0; k < 4; k++) begin
        if (!lanes[k])
          continue;
        if (model_on && k == 0) begin
          int p;
          p = (model_line - 1128) % MF_BYTES;
          if (model_line >= 1128 && model_line < 77760 && (p < 400 || p > MF_BYTES - bytes_needed - 50))
            ok = 1'b0;
          continue;
        end
        for (int x = 0; x < vc_count(k); x++)
          if (src_mf_pos[k][x] >= 0 && (src_mf_pos[k][x] < 400 || src_mf_pos[k][x] > MF_BYTES - bytes_needed - 50))
            ok = 1'b0;
      end
      if (ok)
        break;
    end
  endtask

  // Poll STATUS until the lanes in the mask are ready
  task automatic wait_ready(logic [3:0] lanes, bit core_reset);
    logic [31:0] status;
    logic        error;
    int          waits;
    longint      start;
    int          polls = 0;
    forever begin
      start = cycle;
      u_apb.transfer(1'b0, A_STATUS, 32'h0, status, error, waits);
      polls++;
      if (error === 1'b1 && !core_reset)
        fail("STATUS read ended with PSLVERR outside a core reset");
      if (error !== 1'b1 && core_reset && status[8] !== 1'b1)
        fail("STATUS read carried out before COUNTERS_READY");
      for (int k = 0; k < 4; k++)
        if (lanes[k] && (error === 1'b1 || status[k] !== 1'b1) && last_activity[k] > lane_block_from[k]
            && last_activity[k] < start)
          fail($sformatf("lane %0d used the tributary buses before STATUS.READY", k));
      if (error !== 1'b1 && (status[3:0] & lanes) == lanes && status[8] === 1'b1)
        break;
      if (polls > 200) begin
        fail("lanes not ready after 200 STATUS reads");
        break;
      end
    end
    for (int k = 0; k < 4; k++)
      if (lanes[k] && !lane_ready[k]) begin
        lane_ready[k] = 1'b1;
        ready_at[k] = cycle;
        lane_blocked[k] = !lane_enable[k];
      end
    update_rx();
  endtask

  // The demapper follows the pointers while ENABLE is low (drop
  // specification, Demapper), so a run can keep the receiver model going
  // through a fall of ENABLE alone
  function automatic void update_rx();
    for (int k = 0; k < 4; k++)
      rx_active[k] = lane_ready[k] && (lane_enable[k] && !lane_stopping[k] || rx_keep[k]) && !lane_soft[k]
                     && !core_in_reset && dut_mode[k] == src_mode[k];
  endfunction

  // Open the window of a lane register write once the last one has closed
  task automatic window_start(int k, logic [83:0] add, logic enable, logic reset_bit, logic stopping);
    wait_until_cycle(w_to + 11);
    w_lane = k;
    w_from = -1;
    w_to = -1;
    w_stop = stopping;
    w_old_add = add_en_reg[k];
    w_old_enable = lane_enable[k];
    w_old_soft = lane_soft[k];
    w_old_ready = lane_ready[k];
    w_old_phase = lane_phase[k];
    w_new_add = add;
    w_new_enable = enable;
    w_new_soft = reset_bit;
    w_eff = add_eff[k];
    w_land = -1;
    w_busy = 1'b1;
  endtask

  task automatic window_end();
    w_busy = 1'b0;
    w_to = cycle;
  endtask

  // Answers while a lane is disabled: the tributary's own number in the
  // answer phases of 14 slots, then one answer in each phase of a slot. The
  // lane makes no visit, so none may count (Add bus). Place them after the
  // lane's V1 bytes that pass before it is enabled again, so that an answer
  // taken as a discard would count at its tributary's next V1 byte. The
  // enable waits for the quiet part of the multiframe, so a V1 row less than
  // 1,100 bytes after enable_after still passes while the lane is disabled.
  task automatic answers_while_disabled(int k, longint enable_after);
    longint row;
    longint from;
    int     n;
    n = tributaries(k);
    if (cal_origin[k] < 0 || src_mf_pos[k][0] < 0)
      fail($sformatf("lane %0d: the bench can't place answers without its calendar and multiframe phase", k));
    row = cycle + 7 * longint'(MF_BYTES - src_mf_pos[k][0]);
    from = (row < enable_after + 7 * 1100) ? row + 7 * 100 : cycle + 7 * 10;
    from += modulo(cal_origin[k] + 6 - from, 7);
    for (int i = 0; i < 14; i++)
      place_answer(k, from + 7 * i, 1'b1, int'(modulo(from + 7 * i - 6 - cal_origin[k], 7 * n) / 7), -1, 0, 1'b0);
    answers_ignored(k, from + 7 * 14 + 3);
    progress($sformatf("lane %0d disabled: 21 answers placed from cycle %0d, none may count", k, from));
  endtask

  // A fall of ENABLE among wrong answers, aimed at a slot phase. The
  // framer's answers are withheld for seven visits of every tributary, so
  // that the add stores drain and every visit up to the fall must request.
  // Every visit from at least two slots before the slot in which the lane
  // sees the write then gets an answer with the next tributary's number,
  // and the last request marks the last slot that the lane visited. The
  // discards of all these visits, the last two slots' included, count where
  // ENABLE is high again at the tributary's next V1 byte (expected 1) and
  // not where that byte passes while the lane is disabled (expected 0).
  localparam int WITHHELD_VISITS = 7;
  localparam int FALL_SLOTS = 24;

  task automatic disable_among_answers(int k, int expected, int phase, inout logic [83:0] used);
    int     n;
    longint first;
    longint wrong_from;
    int     trib [FALL_SLOTS];
    int     last = -1;
    int     gaps = 0;
    longint waited;
    aim_t   aim;
    n = tributaries(k);

    // Wait for the calendar of the lane's requests
    waited = cycle;
    while (request_origin[k] < 0 && cycle - waited < 14 * n)
      @(posedge clk_core);
    if (request_origin[k] < 0 || cal_origin[k] < 0) begin
      fail($sformatf("lane %0d: no requests to place the answers around a fall of ENABLE", k));
      return;
    end

    // Pick a window of tributaries that no earlier fall used
    first = cycle + 14 + modulo(cal_origin[k] - cycle - 14, 7);
    wrong_from = first + 7 * WITHHELD_VISITS * n;
    for (int shift = 0; shift < n; shift++) begin
      bit clear = 1'b1;
      for (int i = 0; i < FALL_SLOTS; i++)
        if (used[modulo(wrong_from + 7 * (shift + i) - cal_origin[k], 7 * n) / 7])
          clear = 1'b0;
      if (clear) begin
        wrong_from += 7 * shift;
        break;
      end
    end

    // Withhold the answers, then answer the window wrongly
    for (longint v = first; v < wrong_from; v += 7)
      place_answer(k, v + 6, 1'b0, 0, -1, 0, 1'b0);
    for (int i = 0; i < FALL_SLOTS; i++) begin
      trib[i] = int'(modulo(wrong_from + 7 * i - cal_origin[k], 7 * n) / 7);
      if (used[trib[i]])
        fail($sformatf("lane %0d: no window of %0d unused tributaries for a fall of ENABLE", k, FALL_SLOTS));
      used[trib[i]] = 1'b1;
      place_answer(k, wrong_from + 7 * i + 6, 1'b1, (trib[i] + 1) % n, -1, 0, 1'b0);
    end
    progress($sformatf("lane %0d: answers withheld from cycle %0d, wrong answers from the visit of cycle %0d",
                       k, first, wrong_from));

    // Drop ENABLE in a chosen slot phase, from two slots into the wrong answers
    wait_until_cycle(wrong_from - 30);
    aim_enable(k, 1'b0, phase, AIM_ANY, '0, 1'b1, wrong_from - REQUEST_DELAY + 14, aim);
    wait_until_cycle(wrong_from + 7 * FALL_SLOTS + 7);

    // Find the last visit, with a request at every visit before it
    for (int i = 0; i < FALL_SLOTS; i++)
      if (req_at[k][trib[i]] == wrong_from + 7 * i)
        last = i;
    for (int i = 0; i < last; i++)
      if (req_at[k][trib[i]] != wrong_from + 7 * i)
        gaps++;
    if (last < 1 || gaps > 0 || last == FALL_SLOTS - 1) begin
      fail($sformatf("lane %0d: the requests around the fall of ENABLE end at slot %0d of %0d with %0d visits missing",
                     k, last, FALL_SLOTS, gaps));
      return;
    end
    if (wrong_from + 7 * last != aim.slot + REQUEST_DELAY)
      fail($sformatf("lane %0d: the last visit before ENABLE fell is at cycle %0d, in slot phase %0d the bench foresaw %0d",
                     k, wrong_from + 7 * last, aim.phase, aim.slot + REQUEST_DELAY));
    progress($sformatf("lane %0d: write from cycle %0d to %0d, last visit tributary %0d at cycle %0d, %0d visits requested",
                       k, w_from, w_to, trib[last], wrong_from + 7 * last, last + 1));

    // Expect the discards of the visits and nothing from the later slots
    for (int i = 0; i < FALL_SLOTS; i++)
      if (i <= last) begin
        discards.push_back('{k, trib[i], wrong_from + 7 * i + 5});
        add_case(k, trib[i], $sformatf("a wrong answer at visit %0d before ENABLE fell", last + 1 - i), expected,
                 wrong_from + 7 * i);
        wrong_cases[wrong_cases.size() - 1].requested = 1'b1;
      end else begin
        add_case(k, trib[i], $sformatf("a wrong answer in slot %0d after ENABLE fell", i - last), 0,
                 wrong_from + 7 * i);
      end
  endtask

  // Write LANE_CTRL and keep the bench's view in step. An aimed write ends
  // its setup phase at a given pclk edge and is judged exactly from the
  // cycle in which the lane sees it.
  task automatic write_lane_ctrl(int k, logic reset_bit, logic mode, logic enable, realtime setup_end = -1.0,
                                 longint land = -1);
    logic   stopping;
    longint started;
    started = cycle;
    stopping = reset_bit || !enable;
    if (stopping) begin
      lane_blocked[k] = 1'b1;
      lane_block_from[k] = 64'h7FFF_FFFF_FFFF;
      lane_stopping[k] = 1'b1;
      update_rx();
    end
    if (setup_end < 0.0)
      aim_last_request[k] = -1;
    window_start(k, add_en_reg[k], enable, reset_bit, stopping);

    // Start the access two pclk edges before the end of its setup phase
    if (setup_end >= 0.0) begin
      w_land = land;
      while ($realtime < setup_end - 2.0 * PCLK_NS - 0.5)
        @(posedge pclk);
      if ($realtime > setup_end - 2.0 * PCLK_NS + 0.5)
        fail($sformatf("lane %0d: the aimed LANE_CTRL write starts at %.3f ns, after %.3f ns", k, $realtime,
                       setup_end - 2.0 * PCLK_NS));
    end
    apb_write(a_lane_ctrl(k), {29'h0, enable, mode, reset_bit});
    window_end();
    if (setup_end >= 0.0 && w_from != land - LANDING_EDGES)
      fail($sformatf("lane %0d: the first access cycle of the aimed LANE_CTRL write is %0d, the bench foresaw %0d",
                     k, w_from, land - LANDING_EDGES));
    lane_stopping[k] = 1'b0;
    dut_mode[k] = mode;
    lane_enable[k] = enable;
    if (reset_bit) begin
      lane_ready[k] = 1'b0;
      add_open[k] = '0;
      for (int x = 0; x < 3; x++) begin
        lane_phase[k][x] = 1'b0;
        phase_open[k][x] = 1'b0;
      end
    end else if (lane_soft[k]) begin
      released_at[k] = started;
    end
    if (reset_bit != lane_soft[k] || stopping)
      request_origin[k] = -1;
    lane_soft[k] = reset_bit;
    if (stopping) begin
      add_eff[k] = '0;
      lane_block_from[k] = cycle + 14;
    end else begin
      lane_blocked[k] = 1'b0;
      lane_block_from[k] = cycle;
    end
    update_rx();
  endtask

  // A LANE_CTRL write whose setup phase ends at a pclk edge, from the edge
  // times of both clocks. The cycle count and the time of its edge are
  // written together, so they agree even at a clk_core edge of the same
  // time. Edges within 1% of a period of each other are left out, because
  // the first clk_core edge to sample the request would be a race there.
  function automatic aim_t aim_from(realtime at);
    aim_t a;
    real  f;
    f = (at - core_edge_at) / period_ns;
    a.setup_end = at;
    a.first = cycle + longint'($floor(f)) + 1;
    a.land = a.first + LANDING_EDGES;
    a.phase = int'(modulo(a.land - strobe_at, 7));
    a.slot = a.land - a.phase;
    a.clear = f - $floor(f) > 0.01 && f - $floor(f) < 0.99;
    return a;
  endfunction

  // Write ENABLE of a lane so that the lane sees it in a given slot phase, at
  // or after a cycle. AIM_REPLACED asks for a slot whose lane byte belongs to
  // a tributary of the mask and is not a V byte, AIM_V1 for one whose byte is
  // the V1 byte of an add-enabled tributary. With requests set, every visit
  // of the lane makes a request, so the visit of the slot before a fall
  // counts (the last one) and that of the slot after a rise (the first one)
  // must show on the bus.
  task automatic aim_enable(int k, logic enable, int phase, int need, logic [83:0] replaced, bit requests,
                            longint not_before, output aim_t a);
    int     trib;
    int     frame;
    int     index;
    longint visit;
    int     visited;
    bit     known;
    bit     found = 1'b0;
    string  byte_text;
    wait_until_cycle(w_to + 11);
    @(posedge pclk);
    if (strobe_at < 0 || cal_origin[k] < 0) begin
      fail($sformatf("lane %0d: no strobe or calendar to aim ENABLE at", k));
      return;
    end
    for (int j = 3; j < 4000 && !found; j++) begin
      a = aim_from(pclk_edge_at + PCLK_NS * j);
      if (!a.clear || a.phase != phase || a.land < not_before)
        continue;
      known = foresee(k, a.slot, trib, frame, index);
      if (need != AIM_ANY && !known)
        continue;
      if (need == AIM_REPLACED && (trib < 0 || !replaced[trib] || index == 0))
        continue;
      if (need == AIM_V1 && (trib < 0 || !add_en_reg[k][trib] || index != 0 || frame != 0))
        continue;
      visit = a.slot + REQUEST_DELAY + (enable ? 7 : 0);
      visited = int'(modulo(visit - cal_origin[k], 7 * tributaries(k)) / 7);
      if (requests && !add_en_reg[k][visited])
        continue;
      found = 1'b1;
    end
    if (!found) begin
      fail($sformatf("lane %0d: no pclk edge within 4,000 lands ENABLE in slot phase %0d as asked", k, phase));
      return;
    end

    // Note what the slot must hold and which visits bound the fall
    aim_byte_at[k] = known ? a.slot : -1;
    aim_byte_trib[k] = trib;
    aim_byte_frame[k] = frame;
    aim_byte_index[k] = index;
    if (!enable) begin
      aim_last_request[k] = visit;
      aim_first_request[k] = 64'h7FFF_FFFF_FFFF;
    end else begin
      aim_first_request[k] = visit;
      lane_blocked[k] = 1'b0;
    end
    if (requests) begin
      aim_request_at[k] = visit;
      aim_request_trib[k] = visited;
      aim_request_rise[k] = enable;
    end

    write_lane_ctrl(k, 1'b0, dut_mode[k], enable, a.setup_end, a.land);
    if (enable)
      aim_rises[a.phase]++;
    else
      aim_falls[a.phase]++;
    byte_text = "a byte of no tributary";
    if (!known)
      byte_text = "a byte the bench did not foresee";
    else if (trib >= 0)
      byte_text = $sformatf("tributary %0d, TU frame %0d byte %0d, %s", trib, frame, index,
                            (need == AIM_V1) ? "replaced from this V1 byte"
                            : (replaced[trib] && !enable && phase > 4) ? "still replaced" : "unchanged");
    progress($sformatf("lane %0d: ENABLE %s, first access cycle %0d, seen from cycle %0d (phase %0d), %s visit at %0d (tributary %0d), slot byte %s",
                       k, enable ? "rises" : "falls", a.first, a.land, a.phase, enable ? "first" : "last", visit,
                       visited, byte_text));
  endtask

  // The slot phases at which aimed writes of ENABLE landed
  task automatic aim_report();
    string falls = "";
    string rises = "";
    for (int p = 0; p < 7; p++) begin
      falls = {falls, $sformatf(" %0d", aim_falls[p])};
      rises = {rises, $sformatf(" %0d", aim_rises[p])};
    end
    $display("[%0t] aimed ENABLE writes per slot phase 0 to 6: falls%s, rises%s", $time, falls, rises);
  endtask

  task automatic write_add_en(int k, logic [83:0] value);
    for (int w = 0; w < 3; w++) begin
      logic [31:0] word;
      logic [83:0] add;
      word = value[32*w+:32] & (w == 2 ? 32'h000F_FFFF : 32'hFFFF_FFFF);
      add = add_en_reg[k];
      for (int i = 0; i < 32 && 32 * w + i < 84; i++)
        add[32*w+i] = word[i];
      window_start(k, add, lane_enable[k], lane_soft[k], 1'b0);
      apb_write(a_add_en(k, w), word);
      window_end();
      add_en_reg[k] = add;
    end
  endtask

  // Read one counter word and add it to the observed totals
  task automatic read_counter(int k, int t, bit keep);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    apb_read(a_evt_cnt(k, t), low);
    apb_read(A_CNT_HIGH, high);
    word = {high, low};

    // Each field counts at most once per multiframe, BIP twice
    if (!core_in_reset) begin
      longint closed;
      closed = (cycle - read_at[k][t]) / MF + 2;
      if (word[11:0] > 2 * closed || word[19:12] > closed || word[27:20] > closed || word[35:28] > closed
          || word[39:36] > closed || word[43:40] > closed || word[51:44] > closed || word[57:52] > closed
          || word[63:58] > closed)
        fail($sformatf("lane %0d tributary %0d: counter word %016h counts more than %0d multiframes allow",
                       k, t, word, closed));
    end
    read_at[k][t] = cycle;
    slip_seen[k][t] += word[51:44];
    add_slip_seen[k][t] += word[57:52];
    wrong_seen[k][t] += word[63:58];
    if (!keep)
      return;
    obs_cnt[k][t][0] += word[11:0];
    obs_cnt[k][t][1] += word[19:12];
    obs_cnt[k][t][2] += word[27:20];
    obs_cnt[k][t][3] += word[35:28];
    obs_cnt[k][t][4] += word[39:36];
    obs_cnt[k][t][5] += word[43:40];
    obs_cnt[k][t][6] += word[51:44];
    obs_cnt[k][t][7] += word[57:52];
    obs_cnt[k][t][8] += word[63:58];
  endtask

  // Clear a lane's counters and the bench's totals in a quiet stretch
  task automatic clear_counters(logic [3:0] lanes);
    for (int k = 0; k < 4; k++) begin
      if (!lanes[k])
        continue;
      wait_quiet(4'b1 << k, 1700);
      for (int t = 0; t < tributaries(k); t++) begin
        read_counter(k, t, 1'b0);
        for (int f = 0; f < 6; f++)
          exp_cnt[k][t][f] = 0;
        for (int f = 0; f < 9; f++)
          obs_cnt[k][t][f] = 0;
        exp_drop_slip[k][t] = 0;
        exp_wrong[k][t] = 0;
      end
    end
  endtask

  // Read every counter of the lanes and compare with the bench's own count
  typedef struct {
    bit exact;
    bit add_slip_zero;
    bit add_slip_odd;
    bit wrong_zero;
    bit wrong_some;
    bit drop_slip_exact;
  } counter_rules_t;

  task automatic check_counters(logic [3:0] lanes, counter_rules_t rules [4], string label);
    string names [9] = '{"BIP", "PTR_INC", "PTR_DEC", "NDF", "LOP", "AIS", "DROP_SLIP", "ADD_SLIP", "WRONG_NUM"};
    for (int k = 0; k < 4; k++) begin
      longint wrong_total = 0;
      int mismatches = 0;
      longint events = 0;
      if (!lanes[k])
        continue;
      wait_quiet(4'b1 << k, 1700);
      for (int t = 0; t < tributaries(k); t++) begin
        read_counter(k, t, 1'b1);
        if (rules[k].exact)
          for (int f = 0; f < 6; f++) begin
            events += obs_cnt[k][t][f];
            if (obs_cnt[k][t][f] != longint'(exp_cnt[k][t][f])) begin
              mismatches++;
              fail($sformatf("%s: lane %0d tributary %0d counts %0d %s, the bench injected %0d (kind %0d)",
                             label, k, t, obs_cnt[k][t][f], names[f], exp_cnt[k][t][f], cfg_kind[k][t]));
            end
          end
        if (rules[k].drop_slip_exact && obs_cnt[k][t][6] != longint'(exp_drop_slip[k][t])) begin
          mismatches++;
          fail($sformatf("%s: lane %0d tributary %0d counts %0d DROP_SLIP, the bench expects %0d (kind %0d)",
                         label, k, t, obs_cnt[k][t][6], exp_drop_slip[k][t], cfg_kind[k][t]));
        end
        if (add_en_reg[k][t] && rules[k].add_slip_zero && obs_cnt[k][t][7] != 0)
          fail($sformatf("%s: lane %0d tributary %0d counts %0d ADD_SLIP with its framer inside the mapping range",
                         label, k, t, obs_cnt[k][t][7]));
        if (add_en_reg[k][t] && rules[k].add_slip_odd && (t % 2 == 1) && obs_cnt[k][t][7] == 0)
          fail($sformatf("%s: lane %0d tributary %0d counts no ADD_SLIP although its framer is far too slow",
                         label, k, t));
        if (add_en_reg[k][t] && rules[k].add_slip_odd && (t % 2 == 0) && obs_cnt[k][t][7] != 0)
          fail($sformatf("%s: lane %0d tributary %0d counts %0d ADD_SLIP although the requests hold its store",
                         label, k, t, obs_cnt[k][t][7]));
        if (rules[k].wrong_zero && obs_cnt[k][t][8] != 0)
          fail($sformatf("%s: lane %0d tributary %0d counts %0d WRONG_NUM with no wrong answer sent",
                         label, k, t, obs_cnt[k][t][8]));
        wrong_total += obs_cnt[k][t][8];
      end
      if (rules[k].wrong_some && wrong_total == 0)
        fail($sformatf("%s: lane %0d counts no WRONG_NUM although the framer sent %0d wrong answers",
                       label, k, fr_wrong_answers[k]));
      $display("[%0t] %s: lane %0d counters read, %0d bounded events counted, %0d mismatches, %0d WRONG_NUM multiframes",
               $time, label, k, events, mismatches, wrong_total);
    end
  endtask

  // The i-th tributary whose V1 byte passes in the first row of the VC-4 or of STS-1 0
  function automatic int v1_order(int k, int i);
    int n = 0;
    if (!src_mode[k]) begin
      for (int c = 9; c < 261; c++) begin
        int m;
        m = (c - 3) / 3 - 2;
        if (m / 7 / 3 == 0) begin
          if (n == i)
            return 21 * ((c - 3) % 3) + 3 * (m % 7) + (m / 7) % 3;
          n++;
        end
      end
    end else begin
      for (int c = 1; c < 87; c++) begin
        int x;
        if (c == 29 || c == 58)
          continue;
        x = c - 1 - (c > 29 ? 1 : 0) - (c > 58 ? 1 : 0);
        if (x / 7 / 4 == 0) begin
          if (n == i)
            return 4 * (x % 7) + (x / 7) % 4;
          n++;
        end
      end
    end
    return 0;
  endfunction

  // Read a counter as its tributary's V1 byte passes, so that the read meets the count
  task automatic read_at_v1(int k, int t, int delay);
    while (!(src_trib_v1[k] && src_trib[k] == t && slot_phase == 0))
      @(posedge clk_core);
    wait_cycles(delay);
    read_counter(k, t, 1'b1);
  endtask

  // Bring the design out of reset
  task automatic power_on_reset();
    // Pulse both resets twice before holding them, because a netlist from a
    // random start sees an asynchronous reset only on its falling edge. The
    // first pulse clears the soft resets, so the second reaches every
    // register behind the lane reset registers too.
    repeat (2) begin
      rst_core_n = 1'b1;
      presetn = 1'b1;
      #100;
      rst_core_n = 1'b0;
      presetn = 1'b0;
      #100;
    end
    core_in_reset = 1'b1;
    wait_cycles(40);

    // Refused while the core is in reset, once presetn is released
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (2) @(posedge pclk);
    apb_refused(1'b0, A_ID, "while rst_core_n is low");
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    core_in_reset = 1'b0;
    core_release = cycle;
    for (int k = 0; k < 4; k++)
      released_at[k] = cycle;
    framer_rst_n <= 1'b1;
    sink_rst_n <= 1'b1;
    for (int k = 0; k < 4; k++)
      drop_restart[k] <= 1'b0;
    wait_ready(4'hF, 1'b1);
    progress("design ready after the reset");
  endtask

  // Check the reset values and set up the lanes
  // Add about two thirds of the tributaries, with the framer at +-50 and
  // +-900 ppm, as the workload does
  function automatic void workload_adds(output logic [83:0] adds [4]);
    adds[0] = every(0, 1, 63);
    adds[1] = every(0, 2, 63);
    adds[2] = every(0, 1, 84);
    adds[3] = every(1, 2, 84);
    fr_even = '{50, 900, -50, -900};
    fr_odd = '{-50, -900, 50, 900};
  endfunction

  task automatic program_lanes(logic [3:0] modes, logic [83:0] adds [4]);
    logic [31:0] value;

    // Identity and reset values
    apb_expect(A_ID, 32'h4D41_5001);
    for (int k = 0; k < 4; k++) begin
      apb_expect(a_lane_ctrl(k), 32'h0);
      for (int w = 0; w < 3; w++)
        apb_expect(a_add_en(k, w), 32'h0);
    end

    // Refused accesses change nothing
    apb_write(A_ID, 32'h1234_5678, 1'b1);
    apb_write(A_STATUS, 32'h0, 1'b1);
    apb_write(12'h00C, 32'h0, 1'b1);
    apb_read(12'h0F0, value, 1'b1);
    apb_write(a_lane_ctrl(0), 32'h2, 1'b1);
    apb_expect(a_lane_ctrl(0), 32'h0);
    apb_expect(A_ID, 32'h4D41_5001);

    // Lane modes, enables and add enables
    for (int k = 0; k < 4; k++) begin
      if (modes[k]) begin
        write_lane_ctrl(k, 1'b1, 1'b0, 1'b0);
        write_lane_ctrl(k, 1'b1, 1'b1, 1'b0);
        write_lane_ctrl(k, 1'b0, 1'b1, 1'b1);
      end else begin
        write_lane_ctrl(k, 1'b0, 1'b0, 1'b1);
      end
      apb_expect(a_lane_ctrl(k), {29'h0, 1'b1, modes[k], 1'b0});
    end
    apb_write(a_add_en(0, 2), 32'hFFFF_FFFF);
    apb_expect(a_add_en(0, 2), 32'h000F_FFFF);
    apb_write(a_add_en(0, 2), 32'h0);
    for (int k = 0; k < 4; k++)
      write_add_en(k, adds[k]);
    wait_ready(4'hF, 1'b0);
    progress($sformatf("lanes programmed, modes %b", modes));
  endtask

  // Settings of one lane
  function automatic void set_lane(int k, logic mode, int au0, int au1, int au2);
    cfg_mode[k] = mode;
    cfg_au[k][0] = au0;
    cfg_au[k][1] = au1;
    cfg_au[k][2] = au2;
  endfunction

  function automatic int max_pointer(logic mode);
    return mode ? 103 : 139;
  endfunction

  // Spread the pointers over 0 to the maximum and the offsets over -900 to +900 ppm
  function automatic void spread(int k, int ppm_span);
    int n;
    n = cfg_mode[k] ? 84 : 63;
    for (int t = 0; t < 84; t++) begin
      cfg_ptr[k][t] = (t < n) ? (t * max_pointer(cfg_mode[k])) / (n - 1) : 0;
      cfg_ppm[k][t] = ((((t * 7 + k * 3) % 19) - 9) * ppm_span) / 9;
      cfg_kind[k][t] = K_STATIC;
    end
  endfunction

  function automatic logic [83:0] every(int first, int step, int n);
    logic [83:0] v = '0;
    for (int t = first; t < n; t += step)
      v[t] = 1'b1;
    return v;
  endfunction

  // Start the lanes so that the first multiframe begins at a known cycle
  task automatic start_traffic(int phase_shift);
    int shift;
    -> load_settings;
    if ($value$plusargs("shift=%d", shift))
      phase_shift = shift;
    progress($sformatf("traffic starts %0d cycles after the lanes are programmed", phase_shift));
    wait_cycles(phase_shift);
    @(posedge clk_core);
    traffic_on = 1'b1;
    slot_phase = 4;
  endtask

  // Common end-of-run checks
  task automatic final_checks(logic [3:0] strict_drop, logic [3:0] strict_sink, logic [3:0] need_drop);
    -> fetch_counts;
    #1;
    for (int k = 0; k < 4; k++) begin
      int unlocked = 0;
      int first_unlocked = -1;
      int bad_gaps = 0;
      $display("[%0t] lane %0d: drop %0d bits checked, %0d bit errors, %0d resyncs, %0d/%0d locked; add %0d bits checked, %0d bit errors, %0d format errors, %0d multiframes",
               $time, k, drop_bits[k], drop_errors[k], drop_resyncs[k], drop_locked[k], tributaries(k),
               sink_bits[k], sink_errors[k], sink_format[k], sink_mf[k]);
      if (drop_failures[k] != 0)
        fail($sformatf("lane %0d: %0d drop bus failures", k, drop_failures[k]));
      if (sink_format[k] != 0)
        fail($sformatf("lane %0d: %0d format errors in added tributaries", k, sink_format[k]));
      if (strict_sink[k] && sink_errors[k] != sink_excused[k])
        fail($sformatf("lane %0d: %0d bit errors in added tributaries, %0d of them excused by ADD_SLIP",
                       k, sink_errors[k], sink_excused[k]));
      if (strict_sink[k] && add_eff[k] != '0 && sink_bits[k] == 0)
        fail($sformatf("lane %0d: no added bit was checked", k));
      for (int t = 0; t < tributaries(k); t++) begin
        if (need_drop[k] && !drop_lock[k][t]) begin
          unlocked++;
          if (first_unlocked < 0)
            first_unlocked = t;
        end
        if ((gap_allowed[k][t] || loose[k]) && drop_trib_errors[k][t] != 0)
          $display("[%0t] lane %0d tributary %0d: %0d dropped bit errors, %0d resyncs where a gap is allowed (kind %0d)",
                   $time, k, t, drop_trib_errors[k][t], drop_trib_resyncs[k][t], cfg_kind[k][t]);
        if (strict_drop[k] && !gap_allowed[k][t] && !loose[k]
            && (drop_trib_errors[k][t] != 0 || drop_trib_resyncs[k][t] != 0)) begin
          if (slip_seen[k][t] == 0) begin
            bad_gaps++;
            fail($sformatf("lane %0d tributary %0d: %0d dropped bit errors and %0d resyncs without a DROP_SLIP count (kind %0d, %0d ppm)",
                           k, t, drop_trib_errors[k][t], drop_trib_resyncs[k][t], cfg_kind[k][t], cfg_ppm[k][t]));
          end
        end
      end
      if (unlocked != 0)
        fail($sformatf("lane %0d: %0d tributaries never locked to their dropped PRBS, first %0d (%0d bytes dropped)",
                       k, unlocked, first_unlocked, drop_trib_bytes[k][first_unlocked]));
    end
    if (u_apb.timeouts != 0)
      fail($sformatf("%0d APB accesses without PREADY", u_apb.timeouts));
    if (u_apb.longest_ns > 12.0 * 20.0 + 12.0 * period_ns)
      fail($sformatf("an APB access took %.1f ns, more than 12 pclk plus 12 clk_core cycles", u_apb.longest_ns));
    if (u_apb.first_after_reset_ns > 2.0 * (12.0 * 20.0 + 12.0 * period_ns))
      fail($sformatf("the first APB access after presetn took %.1f ns, more than twice 12 pclk plus 12 clk_core cycles",
                     u_apb.first_after_reset_ns));
    $display("[%0t] %0d lane bytes compared, %0d replaced, %0d APB accesses, longest %.1f ns",
             $time, bytes_compared, bytes_replaced, u_apb.accesses, u_apb.longest_ns);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_figures();
    real lowest = 1.0e9;
    real span;
    span = real'(measure_to - measure_from) * period_ns;
    for (int k = 0; k < 4; k++) begin
      real in_rate;
      real out_rate;
      in_rate = 8.0 * real'(bytes_in[k]) * 1000.0 / span;
      out_rate = 8.0 * real'(bytes_out[k]) * 1000.0 / span;
      if (in_rate < lowest)
        lowest = in_rate;
      if (out_rate < lowest)
        lowest = out_rate;
    end
    $display("FIGURE lane_mbps %.2f", lowest);
    $display("FIGURE pass_latency_cycles %0d", latency_seen);
    if (lowest < 155.5)
      fail($sformatf("lane byte rate %.2f Mb/s is below 155.5 Mb/s", lowest));
    if (latency_bad != 0)
      fail($sformatf("%0d bytes left with a latency other than 10 cycles", latency_bad));
  endtask

  function automatic counter_rules_t rules_clean();
    counter_rules_t r;
    r.exact = 1'b1;
    r.add_slip_zero = 1'b1;
    r.add_slip_odd = 1'b0;
    r.wrong_zero = 1'b1;
    r.wrong_some = 1'b0;
    r.drop_slip_exact = 1'b0;
    return r;
  endfunction

  task automatic progress(string what);
    $display("[%0t] multiframe %0.1f: %s", $time, real'(cycle) / real'(MF), what);
  endtask

  // Defaults
  initial begin
    rst_core_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    core_release = 0;
    framer_rst_n = 1'b0;
    sink_rst_n = 1'b0;
    sdh_in_data = '0;
    sdh_in_spe = '0;
    sdh_in_j1 = '0;
    sdh_in_v1 = '0;
    sdh_in_strobe = 1'b0;
    meta_tv1 = '0;
    meta_mode = '0;
    for (int h = 0; h < 16; h++) begin
      hist_valid[h] = 1'b0;
      hist_strobe[h] = 1'b0;
      hist_replace[h] = '0;
      hist_maybe[h] = '0;
    end
    for (int t = 0; t < 63; t++)
      model_count[t] = 0;
    for (int k = 0; k < 4; k++) begin
      set_lane(k, 1'b0, 0, 0, 0);
      spread(k, 900);
      cfg_events[k] = 1'b0;
      cfg_bip[k] = 1'b0;
      cfg_c_noise[k] = 1'b0;
      cfg_h4[k] = 3'b000;
      rx_active[k] = 1'b0;
      rx_keep[k] = 1'b0;
      fr_even[k] = 50;
      fr_odd[k] = -50;
      fr_wrong[k] = 1'b0;
      fr_wrong_trib[k] = -1;
      fr_wrong_orders[k] = 0;
      wrong_seen_given[k] = 0;
      wrong_last_marker[k] = -1;
      wrong_multiframes[k] = 0;
      wrong_spaced[k] = 1'b1;
      fr_place[k] = 1'b0;
      fr_place_valid[k] = 1'b0;
      fr_place_num[k] = '0;
      cal_origin[k] = -1;
      placed[k] = 0;
      aim_byte_at[k] = -1;
      aim_last_request[k] = -1;
      aim_first_request[k] = -1;
      aim_request_at[k] = -1;
      for (int i = 0; i < FRAME_BYTES; i++)
        ring_at[k][i] = -1;
      for (int t = 0; t < 84; t++)
        kept_taken[k][t] = 0;
      loop_on[k] = 1'b0;
      loop_visits[k] = 0;
      for (int x = 0; x < 3; x++)
        marker_count[k][x] = 0;
      rate_check[k] = '0;
      drop_restart[k] = 1'b1;
      cfg_ndf_first[k] = 1'b0;
      cfg_sink_skip[k] = 2;
      dut_mode[k] = 1'b0;
      lane_enable[k] = 1'b0;
      lane_soft[k] = 1'b0;
      lane_ready[k] = 1'b0;
      add_en_reg[k] = '0;
      add_eff[k] = '0;
      gap_allowed[k] = '0;
      loose[k] = 1'b0;
      lane_stopping[k] = 1'b0;
      low_run[k] = 0;
      interleave_at[k] = -1;
      released_at[k] = 0;
      ready_at[k] = 0;
      add_open[k] = '0;
      last_activity[k] = -1;
      last_rx_normal[k] = '0;
      request_origin[k] = -1;
      lane_block_from[k] = 0;
      lane_blocked[k] = 1'b1;
      bytes_in[k] = 0;
      bytes_out[k] = 0;
      meta_trib[k] = -1;
      meta_frame[k] = 0;
      meta_index[k] = 0;
      for (int x = 0; x < 3; x++) begin
        lane_phase[k][x] = 1'b0;
        phase_open[k][x] = 1'b0;
      end
      for (int t = 0; t < 84; t++) begin
        abnormal_since[k][t] = 0;
        slip_seen[k][t] = 0;
        add_slip_seen[k][t] = 0;
        wrong_seen[k][t] = 0;
        read_at[k][t] = 0;
        req_at[k][t] = -1;
        v1_at[k][t] = -1;
        v1_planned[k][t] = -1;
        exp_wrong[k][t] = 0;
        rec_bip_max[k][t] = 0;
        for (int f = 0; f < 6; f++)
          exp_cnt[k][t][f] = 0;
        for (int f = 0; f < 9; f++)
          obs_cnt[k][t][f] = 0;
        exp_drop_slip[k][t] = 0;
        cfg_jump[k][t] = 0;
      end
      for (int x = 0; x < 3; x++) begin
        cfg_hold_frame[k][x] = -1;
        cfg_hold_rows[k][x] = 0;
        cfg_hold_bytes[k][x] = 0;
        cfg_cut_trib[k][x] = -1;
        cfg_cut_bytes[k][x] = 0;
        cfg_cut_frame[k][x] = -1;
        cfg_cut_at[k][x] = 0;
        cfg_later_cut_frame[k][x] = -1;
        cfg_later_cut_at[k][x] = 0;
      end
    end
  end

  initial
    for (int p = 0; p < 7; p++) begin
      aim_falls[p] = 0;
      aim_rises[p] = 0;
    end

  // Watchdog
  longint watchdog_cycles = 40 * MF;

  initial begin
    #2;
    while (cycle < watchdog_cycles)
      #(1000.0 * period_ns);
    fail($sformatf("watchdog: run %s did not end within %0d cycles", test, watchdog_cycles));
    finish_run();
  end

  // Runs
  initial begin
    #5;
    $display("[%0t] run %s, clk_core period %.3f ns", $time, test, period_ns);

    // Take the drop store depth, which the specification allows from 58 to 96 bits
    void'($value$plusargs("store_bits=%d", store_bits));
    loop_c = store_bits / 2 + 8;
    if (store_bits != 96)
      $display("[%0t] drop store of %0d bits, centre %0d", $time, store_bits, loop_c);
    if (store_bits < 58 || store_bits > 96) begin
      fail($sformatf("+store_bits=%0d is outside 58 to 96", store_bits));
      finish_run();
    end
    case (test)
      "workload":   run_workload();
      "pointers":   run_pointers();
      "errors":     run_errors();
      "slips":      run_slips();
      "core_reset": run_core_reset();
      "soft_reset": run_soft_reset();
      "model":      run_model();
      "review_apb": run_review_apb();
      "review_events": run_review_events();
      "saturation": run_saturation();
      "drop_rate":  run_drop_rate();
      "overflow":   run_overflow();
      "start_overflow": run_start_overflow();
      "restart":    run_restart();
      "vc_cut":     run_vc_cut();
      "enable_rise": run_enable_rise();
      "enable_rise_full": run_enable_rise_full();
      "pointer_runs": run_pointer_runs();
      default:      fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

  // Sustained workload on all four lanes
  task automatic run_workload();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    watchdog_cycles = 8 * MF;
    set_lane(0, 1'b0, 0, 0, 0);
    set_lane(1, 1'b0, 782, 0, 0);
    set_lane(2, 1'b1, 0, 391, 782);
    set_lane(3, 1'b1, 100, 100, 100);
    for (int k = 0; k < 4; k++) begin
      spread(k, 900);
      rate_check[k] = every(0, 1, cfg_mode[k] ? 84 : 63);
    end
    workload_adds(adds);
    cfg_c_noise = '{1'b0, 1'b1, 1'b0, 1'b1};

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(0);
    start = cycle;
    measure_from = start + MF;
    measure_to = start + 5 * MF + MF / 2;
    loop_start(4'hF, start + MF);

    wait_until_cycle(start + MF);
    progress("traffic running, measuring");
    wait_until_cycle(start + 3 * MF + MF / 2);
    clear_counters(4'hF);
    progress("counters cleared");
    wait_until_cycle(start + 4 * MF + MF / 2);
    progress($sformatf("drop lock %0d %0d %0d %0d tributaries", drop_locked[0], drop_locked[1], drop_locked[2], drop_locked[3]));

    // Hold every tributary to its drop timing for a multiframe or more after
    // the last lock, which comes before multiframe 3.7
    wait_until_cycle(start + 5 * MF + MF / 2);
    for (int k = 0; k < 4; k++) begin
      rules[k] = rules_clean();
      rules[k].drop_slip_exact = 1'b1;
    end
    check_counters(4'hF, rules, test);
    loop_report();
    final_checks(4'hF, 4'hF, 4'hF);
    report_figures();
  endtask

  // Pointer events, AIS, LOP and new pointers in both modes
  task automatic run_pointers();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    int             kinds [8] = '{K_STATIC, K_INCDEC, K_NDF, K_AIS, K_LOP, K_NEWPTR, K_BIP1, K_INCDEC};
    watchdog_cycles = 13 * MF;
    set_lane(0, 1'b0, 300, 0, 0);
    set_lane(1, 1'b1, 782, 10, 400);
    set_lane(2, 1'b0, 0, 0, 0);
    set_lane(3, 1'b1, 0, 0, 0);
    for (int k = 0; k < 4; k++) begin
      spread(k, 300);
      for (int t = 0; t < 84; t++)
        cfg_kind[k][t] = (t % 16 == 15) ? K_RUSH : kinds[t % 8];
      cfg_ptr[k][1] = 0;
      cfg_ptr[k][9] = max_pointer(cfg_mode[k]);
      cfg_ptr[k][17] = max_pointer(cfg_mode[k]);
      cfg_ptr[k][10] = max_pointer(cfg_mode[k]);
      cfg_ptr[k][5] = max_pointer(cfg_mode[k]);
    end
    adds[0] = every(0, 1, 63);
    adds[1] = every(0, 3, 84);
    adds[2] = every(0, 1, 63);
    adds[3] = '0;

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(11);
    start = cycle;

    wait_until_cycle(start + 2 * MF + MF / 2);
    wait_quiet(4'hF, 1000);
    for (int k = 0; k < 4; k++) begin
      cfg_events[k] = 1'b1;
      cfg_bip[k] = 1'b1;
    end
    progress("pointer events on");
    clear_counters(4'hF);
    progress("counters cleared");
    wait_until_cycle(start + 8 * MF);
    progress($sformatf("drop lock %0d %0d %0d %0d tributaries", drop_locked[0], drop_locked[1], drop_locked[2], drop_locked[3]));
    wait_until_cycle(start + 11 * MF + MF / 4);
    for (int k = 0; k < 4; k++)
      rules[k] = rules_clean();
    check_counters(4'hF, rules, test);
    final_checks(4'hF, 4'b0111, 4'hF);
  endtask

  // BIP-2 errors on every tributary, wrong answers, LOM, presetn and reads that meet counts
  task automatic run_errors();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    logic [31:0]    value;
    watchdog_cycles = 11 * MF;
    set_lane(0, 1'b0, 50, 0, 0);
    set_lane(1, 1'b0, 600, 0, 0);
    set_lane(2, 1'b1, 20, 300, 600);
    set_lane(3, 1'b1, 782, 0, 391);
    for (int k = 0; k < 4; k++) begin
      spread(k, 500);
      for (int t = 0; t < 84; t++)
        cfg_kind[k][t] = K_BIP2;
      cfg_c_noise[k] = 1'b1;
      adds[k] = every(0, 1, cfg_mode[k] ? 84 : 63);
    end
    fr_wrong = '{1'b0, 1'b1, 1'b0, 1'b1};

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(37);
    start = cycle;
    wait_until_cycle(start + 2 * MF + MF / 2);
    for (int k = 0; k < 4; k++)
      cfg_bip[k] = 1'b1;
    clear_counters(4'hF);
    progress("BIP-2 errors on, counters cleared");

    // Loss of multiframe from one wrong H4
    apb_read(A_STATUS, value);
    if (value[7:4] !== 4'b0000)
      fail($sformatf("STATUS.LOM is %b before any H4 error", value[7:4]));
    cfg_h4[0] = 3'b001;
    cfg_h4[2] = 3'b010;
    wait_cycles(7 * FRAME_BYTES);
    cfg_h4[0] = 3'b000;
    cfg_h4[2] = 3'b000;
    wait_cycles(7 * 300);
    apb_read(A_STATUS, value);
    if (value[7:4] !== 4'b0101)
      fail($sformatf("STATUS.LOM is %b after one wrong H4 on lanes 0 and 2, expected 0101", value[7:4]));
    wait_cycles(7 * 2 * FRAME_BYTES);
    apb_read(A_STATUS, value);
    if (value[7:4] !== 4'b0101)
      fail($sformatf("STATUS.LOM is %b with fewer than four good H4 since the error, expected 0101", value[7:4]));
    wait_cycles(7 * 3 * FRAME_BYTES);
    apb_read(A_STATUS, value);
    if (value[7:4] !== 4'b0000)
      fail($sformatf("STATUS.LOM is %b after five good H4, expected 0000", value[7:4]));
    progress("loss of multiframe checked");

    // Reads that meet the count of their tributary, eight per V1 row. The
    // reads of lane 2 end about 120 cycles before the V1 byte of the first
    // tributary read on lane 0, so both rows are read in one multiframe.
    for (int i = 0; i < 5; i++)
      read_at_v1(2, v1_order(2, 6 * i), 40 - 8 * i);
    progress("lane 2 counters read as their V1 bytes pass");
    for (int i = 0; i < 4; i++)
      read_at_v1(0, v1_order(0, 16 * i), 9 * i);
    progress("lane 0 counters read as their V1 bytes pass");

    // presetn alone with a counter read in flight
    wait_quiet(4'h1, 2000);
    presetn_in_flight(0, 10);
    progress("presetn checked");

    wait_until_cycle(start + 5 * MF);
    rules[0] = rules_clean();
    rules[2] = rules_clean();
    rules[1] = rules_clean();
    rules[1].wrong_zero = 1'b0;
    rules[1].wrong_some = 1'b1;
    rules[3] = rules[1];
    check_counters(4'hF, rules, test);

    // Clear on read
    for (int t = 0; t < 4; t++) begin
      apb_expect(a_evt_cnt(1, t), 32'h0);
      apb_expect(A_CNT_HIGH, 32'h0);
    end
    for (int k = 1; k < 4; k += 2)
      if (fr_wrong_answers[k] == 0)
        fail($sformatf("lane %0d: the framer sent no wrong answer", k));
    final_checks(4'hF, 4'hF, 4'hF);
  endtask

  // presetn in the middle of a counter read; the next read is the first after presetn
  task automatic presetn_in_flight(int k, int t);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] first;
    logic        error;
    int          waits;
    longint      unread [6];
    for (int f = 0; f < 6; f++)
      unread[f] = longint'(exp_cnt[k][t][f]) - obs_cnt[k][t][f];
    fork
      u_apb.transfer(1'b0, a_evt_cnt(k, t), 32'h0, first, error, waits);
      begin
        repeat (3) @(posedge pclk);
        #3 presetn = 1'b0;
      end
    join
    repeat (20) @(posedge pclk);
    presetn <= 1'b1;
    u_apb.transfer(1'b0, a_evt_cnt(k, t), 32'h0, low, error, waits);
    if (error !== 1'b0)
      fail("first access after presetn ended with PSLVERR");
    apb_read(A_CNT_HIGH, high);
    if ({high, low} == 64'h0)
      $display("[%0t] the read cut by presetn was carried out", $time);
    else if ({high[11:0], low} !== {unread[5][3:0], unread[4][3:0], unread[3][7:0], unread[2][7:0], unread[1][7:0], unread[0][11:0]})
      fail($sformatf("counter of lane %0d tributary %0d reads %h after presetn, expected zero or the unread count",
                     k, t, {high, low}));
    for (int f = 0; f < 6; f++)
      obs_cnt[k][t][f] = exp_cnt[k][t][f];
  endtask

  // Drop bytes of the watched tributaries against their own PRBS-15. The
  // byte of an underflow visit repeats bits that were already sent, so the
  // first byte that breaks the sequence marks the visit. The block counts its
  // own cycles from time 0, as the bench's cycle count does.
  typedef struct {
    int     lane;
    int     trib;
    longint at;
  } stream_break_t;

  logic [83:0]   uf_watch [4] = '{default: '0};
  longint        uf_cycle = 0;
  logic [14:0]   uf_history [4][84];
  int            uf_loaded [4][84];
  stream_break_t uf_breaks [$];

  always @(posedge clk_core) begin
    int         t;
    logic [7:0] d;
    int         fresh;
    uf_cycle++;
    for (int k = 0; k < 4; k++) begin
      if (uf_watch[k] == '0 || trib_drop_valid[k] !== 1'b1)
        continue;
      t = int'(trib_drop_num[7*k+:7]);
      d = trib_drop_data[8*k+:8];
      fresh = 0;
      if (t < 84 && uf_watch[k][t]) begin
        for (int i = 7; i >= 0; i--) begin
          if (uf_loaded[k][t] >= 15 && fresh == 0 && d[i] !== (uf_history[k][t][14] ^ uf_history[k][t][13]))
            fresh = i + 1;
          uf_history[k][t] = {uf_history[k][t][13:0], d[i]};
          uf_loaded[k][t]++;
        end

        // Restart the prediction at the first wrong bit, because a lost or
        // repeated run of bits need not end on a byte boundary
        if (fresh > 0) begin
          uf_breaks.push_back('{k, t, uf_cycle});
          uf_loaded[k][t] = fresh;
        end
      end
    end
  end

  function automatic void uf_start(int k, logic [83:0] watched);
    uf_watch[k] = watched;
    for (int i = uf_breaks.size() - 1; i >= 0; i--)
      if (uf_breaks[i].lane == k)
        uf_breaks.delete(i);
    for (int t = 0; t < 84; t++)
      uf_loaded[k][t] = 0;
  endfunction

  // The first break of a watched tributary at or after a cycle, or -1
  function automatic longint uf_first(int k, int t, longint from);
    foreach (uf_breaks[i])
      if (uf_breaks[i].lane == k && uf_breaks[i].trib == t && uf_breaks[i].at >= from)
        return uf_breaks[i].at;
    return -1;
  endfunction

  // Lane byte n carries a byte of SPE v (the VC-4 in TU-12 mode, v = 0)
  function automatic logic spe_byte(logic mode, int v, longint n);
    return n % 270 >= 9 && (!mode || (n % 270 - 9) % 3 == v);
  endfunction

  // The lane byte of the count-th byte of SPE v after lane byte n
  function automatic longint spe_walk(logic mode, int v, longint n, int count);
    while (count > 0) begin
      n++;
      if (spe_byte(mode, v, n))
        count--;
    end
    return n;
  endfunction

  // Position in its SPE of byte q of row r of tributary t (interface
  // document, Tributary positions)
  function automatic int trib_spe_pos(logic mode, int t, int r, int q);
    int x;
    if (!mode)
      return 261 * r + 9 + t / 21 + 3 * ((t % 21) / 3) + 21 * (t % 3) + 63 * q;
    x = (t % 28) / 4 + 7 * (t % 4) + 28 * q;
    return 87 * r + 1 + x + (x >= 28 ? 1 : 0) + (x >= 56 ? 1 : 0);
  endfunction

  // The framing state of SPE v of lane k's source, before its next byte
  function automatic void source_framing(int k, int v, output int frame, output int pos, output longint next_byte,
                                         output longint v1_frame_j1);
    case (k)
      0: {frame, pos, next_byte, v1_frame_j1} = {g_lane[0].u_source.vc_frame[v], g_lane[0].u_source.vc_pos[v],
                                                 g_lane[0].u_source.lane_byte, g_lane[0].u_source.v1_byte_at[v]};
      1: {frame, pos, next_byte, v1_frame_j1} = {g_lane[1].u_source.vc_frame[v], g_lane[1].u_source.vc_pos[v],
                                                 g_lane[1].u_source.lane_byte, g_lane[1].u_source.v1_byte_at[v]};
      2: {frame, pos, next_byte, v1_frame_j1} = {g_lane[2].u_source.vc_frame[v], g_lane[2].u_source.vc_pos[v],
                                                 g_lane[2].u_source.lane_byte, g_lane[2].u_source.v1_byte_at[v]};
      default: {frame, pos, next_byte, v1_frame_j1} = {g_lane[3].u_source.vc_frame[v], g_lane[3].u_source.vc_pos[v],
                                                       g_lane[3].u_source.lane_byte, g_lane[3].u_source.v1_byte_at[v]};
    endcase
  endfunction

  // Hold SPE v of lane k back by a number of lane bytes before a VC frame.
  // The source takes it at once, because a load of every setting during
  // another lane's hold would arm that hold again.
  function automatic void hold_spe(int k, int v, int frame, int bytes);
    cfg_hold_frame[k][v] = frame;
    cfg_hold_rows[k][v] = bytes / 270;
    cfg_hold_bytes[k][v] = bytes % 270;
    case (k)
      0: {g_lane[0].u_source.hold_frame[v], g_lane[0].u_source.hold_rows[v], g_lane[0].u_source.hold_bytes[v]}
           = {frame, bytes / 270, bytes % 270};
      1: {g_lane[1].u_source.hold_frame[v], g_lane[1].u_source.hold_rows[v], g_lane[1].u_source.hold_bytes[v]}
           = {frame, bytes / 270, bytes % 270};
      2: {g_lane[2].u_source.hold_frame[v], g_lane[2].u_source.hold_rows[v], g_lane[2].u_source.hold_bytes[v]}
           = {frame, bytes / 270, bytes % 270};
      default: {g_lane[3].u_source.hold_frame[v], g_lane[3].u_source.hold_rows[v], g_lane[3].u_source.hold_bytes[v]}
                 = {frame, bytes / 270, bytes % 270};
    endcase
  endfunction

  // The visit after the last one followed at which tributary t of lane k
  // first underflows when no byte arrives, counted from 1, or 0 when the
  // fills and credits that the follower still allows disagree. Each credit
  // interval splits where a byte may or may not be due.
  typedef struct {
    int     fill;
    longint lo;
    longint hi;
  } credit_span_t;

  function automatic int starved_underflow(int k, int t);
    credit_span_t spans [$];
    longint       nominal;
    int           first = 0;
    nominal = dut_mode[k] ? 64'd437230 : 64'd434965;
    if (!loop_started[k][t] || loop_failed[k][t] || !loop_watch[k][t])
      return 0;
    for (int i = 0; i < loop_left[k][t]; i++)
      spans.push_back('{loop_f0[k][t][i] + loop_fill[k][t], loop_lo[k][t][i], loop_hi[k][t][i]});
    for (int visit = 1; visit <= 64 && spans.size() > 0; visit++) begin
      credit_span_t next [$];
      if (spans.size() > 1000)
        return 0;
      foreach (spans[i]) begin
        longint d;
        longint lo;
        longint hi;
        d = nominal + longint'(spans[i].fill - loop_c) * 4096;
        lo = loop_limit(spans[i].lo + d);
        hi = loop_limit(spans[i].hi + d);
        if (lo < LOOP_DUE)
          next.push_back('{spans[i].fill, lo, (hi < LOOP_DUE) ? hi : LOOP_DUE - 1});
        if (hi >= LOOP_DUE) begin
          if (spans[i].fill >= 8)
            next.push_back('{spans[i].fill - 8, ((lo > LOOP_DUE) ? lo : LOOP_DUE) - LOOP_DUE, hi - LOOP_DUE});
          else if (first == 0)
            first = visit;
          else if (first != visit)
            return 0;
        end
      end
      spans = next;
    end
    return (spans.size() == 0) ? first : 0;
  endfunction

  // An underflow aimed at the visit of one tributary that shares a slot with
  // its V1 byte
  typedef struct {
    int     lane;
    int     trib;
    int     hold;
    longint v1_before;
    longint v1;
    longint visit;
  } v1_aim_t;

  // Hold SPE v of lane k back before VC frame 32, a V1 frame, so that one of
  // the candidates underflows first at the visit in its V1 byte's slot. The
  // hold is chosen a few bytes before the J1 byte is due, once every
  // candidate has its last byte of the frame. From then until its V1 byte the
  // tributary gets no payload, so the follower's state gives the visit of its
  // first underflow, and the hold moves the V1 byte onto that visit. The
  // source's J1 byte of VC frame 28 anchors the lane bytes to cycles.
  task automatic aim_v1_underflow(int k, int v, logic [83:0] candidates, output v1_aim_t aim);
    logic   mode;
    int     size;
    int     n;
    int     frame;
    int     pos;
    longint next_byte;
    longint j1_28;
    longint due;
    int     undecided = 0;
    int     missed = 0;
    aim = '{k, -1, -1, -1, -1, -1};
    mode = dut_mode[k];
    size = mode ? 783 : 2349;
    n = tributaries(k);

    // Wait until four bytes of the SPE are left before the J1 byte of VC frame 32
    do begin
      @(posedge clk_core);
      source_framing(k, v, frame, pos, next_byte, j1_28);
    end while (frame < 31 || (frame == 31 && pos < size - 4));
    if (frame != 31 || pos == 0) begin
      fail($sformatf("lane %0d SPE %0d: VC frame %0d byte %0d is past the choice of a hold before VC frame 32", k, v,
                     frame, pos));
      return;
    end
    while (!spe_byte(mode, v, next_byte))
      next_byte++;
    due = spe_walk(mode, v, next_byte, size - pos);
    if (due != j1_28 + 4 * 2430 || !spe_byte(mode, v, j1_28)) begin
      fail($sformatf("lane %0d SPE %0d: J1 byte of VC frame 32 due at lane byte %0d, not four frames after that of VC frame 28 (%0d)",
                     k, v, due, j1_28));
      return;
    end
    loop_on[k] = 1'b0;

    // Take the first candidate that a hold of up to 8 rows can aim
    for (int t = 0; t < n && aim.trib < 0; t++) begin
      int     first;
      longint last_visit;
      longint v1_28;
      longint v1_byte_28;
      if (!candidates[t] || size - trib_spe_pos(mode, t, 8, mode ? 2 : 3) < 10)
        continue;
      first = starved_underflow(k, t);
      v1_28 = v1_at[k][t];
      if (first == 0 || v1_28 < 0 || cycle - v1_28 > 7 * MF_BYTES) begin
        undecided++;
        continue;
      end
      last_visit = cycle - modulo(cycle - loop_base[k] - 7 * t, 7 * n);
      v1_byte_28 = spe_walk(mode, v, j1_28, trib_spe_pos(mode, t, 0, 0));
      for (int hold = 0; hold <= 8 * 270; hold += 3) begin
        longint j1;
        longint v1;
        j1 = due + hold;
        while (!spe_byte(mode, v, j1))
          j1++;
        v1 = v1_28 + 7 * (spe_walk(mode, v, j1, trib_spe_pos(mode, t, 0, 0)) - v1_byte_28);
        if (v1 + 18 > last_visit + 7 * n * first)
          break;
        if (v1 + 18 == last_visit + 7 * n * first) begin
          aim = '{k, t, hold, v1_28, v1, last_visit + 7 * n * first};
          progress($sformatf("lane %0d tributary %0d: fill %0d to %0d bits, credit %0d to %0d, first underflow foreseen %0d visits on (cycle %0d), hold of %0d bytes (%0d rows and %0d) before VC frame 32 to bring its V1 byte to cycle %0d",
                             k, t, loop_f0[k][t][0] + loop_fill[k][t], loop_f0[k][t][loop_left[k][t] - 1] + loop_fill[k][t],
                             loop_lo[k][t][0], loop_hi[k][t][loop_left[k][t] - 1], first, aim.visit, hold, hold / 270,
                             hold % 270, v1));
          break;
        end
      end
      if (aim.trib < 0)
        missed++;
    end
    if (aim.trib < 0) begin
      fail($sformatf("lane %0d SPE %0d: no candidate's first underflow can be aimed at its V1 byte's slot by a hold of up to 8 rows (%0d without one foreseen underflow, %0d whose V1 byte no hold brings onto it)",
                     k, v, undecided, missed));
      return;
    end
    if (undecided + missed > 0)
      progress($sformatf("lane %0d: %0d candidates passed over before tributary %0d, %0d without one foreseen underflow and %0d whose V1 byte no hold brings onto it",
                         k, undecided + missed, aim.trib, undecided, missed));
    hold_spe(k, v, 32, aim.hold);
  endtask

  // Judge an aimed underflow. By the Event record section of the drop
  // specification it counts in the record after the one that its own V1
  // byte closes.
  task automatic judge_v1_underflow(v1_aim_t aim, longint v1, int record);
    longint seen;
    longint counted;
    if (record == 0) begin
      seen = uf_first(aim.lane, aim.trib, 0);
      progress($sformatf("lane %0d tributary %0d: V1 byte at cycle %0d (foreseen %0d), its visit's byte at %0d, first underflow in the drop byte of cycle %0d (foreseen %0d)",
                         aim.lane, aim.trib, v1, aim.v1, v1 + 18, seen, aim.visit));
      if (v1 != aim.v1)
        fail($sformatf("lane %0d tributary %0d: V1 byte after the hold at cycle %0d, the bench foresaw %0d",
                       aim.lane, aim.trib, v1, aim.v1));
      if (seen != aim.visit || seen != v1 + 18)
        fail($sformatf("lane %0d tributary %0d: the first underflow after the hold is in the drop byte of cycle %0d, not in that of the foreseen visit in its V1 byte's slot (%0d)",
                       aim.lane, aim.trib, seen, aim.visit));
    end
    counted = obs_cnt[aim.lane][aim.trib][6];
    read_counter(aim.lane, aim.trib, 1'b1);
    counted = obs_cnt[aim.lane][aim.trib][6] - counted;
    progress($sformatf("lane %0d tributary %0d: DROP_SLIP %0d for the multiframe that its V1 byte %s (expected %0d)",
                       aim.lane, aim.trib, counted, (record == 0) ? "closed" : "opened", record));
    if (counted != record)
      fail($sformatf("lane %0d tributary %0d: DROP_SLIP %0d for the multiframe that its V1 byte %s, expected %0d",
                     aim.lane, aim.trib, counted, (record == 0) ? "closed" : "opened", record));
  endtask

  // Underflows aimed at the V1 byte's slot on lane 1 (TU-12) and on STS-1 1
  // of lane 3 (VT1.5). Each counter is read about 200 lane bytes after the
  // V1 byte of the hold and again after the next one.
  task automatic v1_slot_underflow();
    v1_aim_t     aims [2];
    longint      v1 [2];
    logic [83:0] sts1;
    sts1 = '0;
    for (int t = 28; t < 56; t++)
      sts1[t] = 1'b1;
    uf_start(1, '1);
    uf_start(3, sts1);
    fork
      aim_v1_underflow(1, 0, loop_watch[1], aims[0]);
      aim_v1_underflow(3, 1, loop_watch[3] & sts1, aims[1]);
    join
    if (aims[0].trib < 0 || aims[1].trib < 0)
      return;
    for (int i = 0; i < 2; i++)
      v1[i] = aims[i].v1_before;
    for (int record = 0; record < 2; record++) begin
      for (int i = 0; i < 2; i++) begin
        while (v1_at[aims[i].lane][aims[i].trib] == v1[i])
          @(posedge clk_core);
        v1[i] = v1_at[aims[i].lane][aims[i].trib];
      end
      for (int i = 0; i < 2; i++) begin
        wait_until_cycle(v1[i] + 7 * 200);
        judge_v1_underflow(aims[i], v1[i], record);
      end
    end
  endtask

  // Withhold a lane's answers at a number of visits from a cycle on
  task automatic withhold_answers(int k, longint from, int visits);
    longint first;
    first = from + modulo(cal_origin[k] - from, 7);
    for (int i = 0; i < visits; i++)
      place_answer(k, first + 7 * i + 6, 1'b0, 0, -1, 0, 1'b0);
  endtask

  // Payload bit errors of one added tributary so far, and the cycle of its last
  function automatic int sink_trib_errors(int k, int t, output longint last_error);
    int errors;
    case (k)
      0: {errors, last_error} = {g_lane[0].u_sink.trib_errors[t], g_lane[0].u_sink.last_error_at[t]};
      1: {errors, last_error} = {g_lane[1].u_sink.trib_errors[t], g_lane[1].u_sink.last_error_at[t]};
      2: {errors, last_error} = {g_lane[2].u_sink.trib_errors[t], g_lane[2].u_sink.last_error_at[t]};
      default: {errors, last_error} = {g_lane[3].u_sink.trib_errors[t], g_lane[3].u_sink.last_error_at[t]};
    endcase
    return errors;
  endfunction

  // Judge the add stores of lanes 1 and 3 after the withheld answers of the
  // aimed ENABLE writes. Each request left unanswered costs the store 8 bits
  // (Add path, S1/S2 decision), so below 96 bits a store may underflow before
  // the lane's first fall. Its tributary must then count ADD_SLIP once, at
  // its first V1 byte after the last rise, and its added bits may break only
  // up to that fall. At 96 bits no added bit may break and no ADD_SLIP may
  // count.
  task automatic check_withheld_adds(int open_errors [4][84], longint opened, longint broken_until [4],
                                     longint v1_before [4][84]);
    for (int k = 1; k < 4; k += 2) begin
      string  list = "";
      int     broken = 0;
      int     broken_bits = 0;
      int     excused = 0;
      wait_quiet(4'b1 << k, 1700);
      for (int t = 0; t < tributaries(k); t++) begin
        longint previous;
        longint counted;
        int     errors;
        int     expected;
        longint last_error;
        if (!add_en_reg[k][t])
          continue;
        previous = obs_cnt[k][t][7];
        read_counter(k, t, 1'b1);
        counted = obs_cnt[k][t][7] - previous;
        errors = sink_trib_errors(k, t, last_error) - open_errors[k][t];
        expected = 0;
        if (errors > 0 && store_bits < 96) begin
          broken++;
          broken_bits += errors;
          list = {list, $sformatf(" %0d (%0d)", t, counted)};
          expected = 1;
          if (last_error > broken_until[k])
            fail($sformatf("lane %0d tributary %0d: added bit error at cycle %0d, after the lane's first fall of ENABLE (%0d)",
                           k, t, last_error, broken_until[k]));
          else if (v1_before[k][t] > opened)
            fail($sformatf("lane %0d tributary %0d: its V1 byte passed at cycle %0d among the aimed writes, so the bench can't tell whether ADD_SLIP counts the break",
                           k, t, v1_before[k][t]));
          else
            excused += errors;
        end
        if (counted != expected)
          fail($sformatf("lane %0d tributary %0d: %0d ADD_SLIP after the withheld answers with %0d added bit errors in a %0d-bit store, expected %0d",
                         k, t, counted, errors, store_bits, expected));
      end
      sink_excused[k] += excused;
      if (broken == 0)
        progress($sformatf("lane %0d: no added bit broke under the withheld answers, no ADD_SLIP", k));
      else
        progress($sformatf("lane %0d: added bits broke on %0d tributaries before the first fall of ENABLE (%0d bit errors), ADD_SLIP read on each:%s",
                           k, broken, broken_bits, list));
    end
  endtask

  // Drop store and add store slips
  task automatic run_slips();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    logic [83:0]    replaced;
    aim_t           aim;
    int             fall_phases [8] = '{5, 4, 6, 0, 1, 2, 3, 5};
    int             rise_phases [8] = '{4, 3, 4, 2, 1, 6, 0, 5};
    int             open_errors [4][84];
    longint         opened;
    longint         last_error;
    longint         broken_until [4];
    longint         v1_before [4][84];
    int             au = 0;
    watchdog_cycles = 13 * MF;

    // Move the held SPEs against the calendar by +au=N, because the calendar
    // starts with the first strobe and +shift leaves it where it is
    void'($value$plusargs("au=%d", au));
    if (au < 0 || au > 782) begin
      fail($sformatf("+au=%0d is outside 0 to 782", au));
      au = 0;
    end
    set_lane(0, 1'b0, 200, 0, 0);
    set_lane(1, 1'b0, au, 0, 0);
    set_lane(2, 1'b1, 0, 50, 100);
    set_lane(3, 1'b1, (500 + au) % 783, (500 + au) % 783, (500 + au) % 783);
    for (int k = 0; k < 4; k++) begin
      spread(k, 300);
      if (k % 2 == 0)
        for (int t = 0; t < 84; t++) begin
          if (t % 4 == 1) begin
            cfg_kind[k][t] = K_FAST;
            cfg_ppm[k][t] = 5000;
          end else if (t % 4 == 3) begin
            cfg_kind[k][t] = K_SLOW;
            cfg_ppm[k][t] = -5000;
          end
        end
    end

    // Hold the VC-4 of lane 1 and STS-1 1 of lane 3 back by 8 rows (a new
    // AU-4 or STS-1 pointer 696 steps on) before VC frame 18, so that every
    // dropped tributary there underflows in multiframe 4
    cfg_hold_frame[1][0] = 18;
    cfg_hold_rows[1][0] = 8;
    cfg_hold_frame[3][1] = 18;
    cfg_hold_rows[3][1] = 8;

    // Keep the framers' backlog on these lanes through the hold. The add
    // stores stay full meanwhile, so their requests pause for up to a frame,
    // and a framer that restarted without its backlog would leave a 58-bit
    // store short afterwards.
    g_lane[1].u_framer.idle_cycles = 2 * 17010;
    g_lane[3].u_framer.idle_cycles = 2 * 17010;

    // Set new TU pointers by NDF that join the longest runs of bytes without
    // payload (forward) or of data bytes (backward), which must not slip
    for (int i = 0; i < 2; i++) begin
      cfg_kind[1][4 + 20 * i] = K_JUMP;
      cfg_ptr[1][4 + 20 * i] = 103;
      cfg_jump[1][4 + 20 * i] = 3;
      cfg_kind[1][13 + 20 * i] = K_JUMP;
      cfg_ptr[1][13 + 20 * i] = 106;
      cfg_jump[1][13 + 20 * i] = -3;
      cfg_kind[3][6 + 56 * i] = K_JUMP;
      cfg_ptr[3][6 + 56 * i] = 76;
      cfg_jump[3][6 + 56 * i] = 2;
      cfg_kind[3][15 + 56 * i] = K_JUMP;
      cfg_ptr[3][15 + 56 * i] = 78;
      cfg_jump[3][15 + 56 * i] = -2;
    end

    for (int k = 0; k < 4; k++) begin
      rate_check[k] = '0;
      for (int t = 0; t < 84; t++)
        rate_check[k][t] = cfg_kind[k][t] == K_STATIC;
    end
    adds[0] = every(0, 1, 63);
    adds[1] = every(0, 2, 63);
    adds[2] = every(0, 1, 84);
    adds[3] = every(0, 2, 84);
    fr_even = '{5000, 50, 5000, -50};
    fr_odd = '{-30000, -50, -30000, 50};

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(23);
    start = cycle;
    wait_until_cycle(start + 2 * MF + MF / 2);
    wait_quiet(4'hF, 1000);
    for (int k = 0; k < 4; k++)
      cfg_events[k] = 1'b1;
    clear_counters(4'hF);
    progress("rates beyond the mapping range on, counters cleared");
    for (int k = 0; k < 4; k++) begin
      rules[k] = rules_clean();
      rules[k].drop_slip_exact = 1'b1;
    end
    rules[0].add_slip_zero = 1'b0;
    rules[0].add_slip_odd = 1'b1;
    rules[2] = rules[0];

    // Read the held lanes in multiframe 4 before the hold, with no slip yet
    wait_markers(1, 0, 5);
    wait_markers(3, 1, 5);
    check_counters(4'b1010, rules, "slips before the held SPEs");
    rate_check[1] = '0;
    for (int t = 28; t < 56; t++)
      rate_check[3][t] = 1'b0;

    // Hold the tributaries with pointer steps to the bound across steps from
    // here, two multiframes after the steps were turned on and before the
    // first step of each
    for (int k = 0; k < 4; k += 2)
      for (int t = 0; t < tributaries(k); t++)
        if (takes_steps(cfg_kind[k][t]))
          rate_check[k][t] = 1'b1;
    progress("drop timing of the tributaries with pointer steps measured from here");

    // Expect one DROP_SLIP on every held tributary, read in multiframe 5
    wait_markers(1, 0, 6);
    wait_markers(3, 1, 6);
    for (int t = 0; t < 63; t++)
      exp_drop_slip[1][t] = 1;
    for (int t = 28; t < 56; t++)
      exp_drop_slip[3][t] = 1;
    check_counters(4'b1010, rules, "slips after the held SPEs");
    progress("held SPEs counted");

    // Follow the leak accumulator of the held lanes for the aimed underflows,
    // leaving out the tributaries that take new pointers
    for (int k = 1; k < 4; k += 2) begin
      logic [83:0] plain;
      plain = '0;
      for (int t = 0; t < tributaries(k); t++)
        plain[t] = cfg_kind[k][t] == K_STATIC;
      loop_start(4'b1 << k, cycle, plain);
    end

    // Below 64 bits the forward jumps of lane 1 underflow once. The offline
    // model's lowest fill after a visit there, C - 40, leaves fewer than 8
    // bits before that visit once C is below 40.
    if (store_bits < 64) begin
      exp_drop_slip[1][4]++;
      exp_drop_slip[1][24]++;
      progress($sformatf("a %0d-bit store: one more DROP_SLIP expected on lane 1 tributaries 4 and 24", store_bits));
    end

    wait_until_cycle(start + 7 * MF);
    check_counters(4'hF, rules, test);
    for (int k = 0; k < 4; k++) begin
      longint drop_slips = 0;
      for (int t = 0; t < 84; t++)
        drop_slips += slip_seen[k][t];
      progress($sformatf("lane %0d: %0d DROP_SLIP multiframes counted", k, drop_slips));
    end

    v1_slot_underflow();

    // The interface promises drop timing only while a lane is enabled
    timing_report(1'b0);
    for (int k = 0; k < 4; k++) begin
      rate_check[k] = '0;
      loose[k] = 1'b1;
      gap_allowed[k] = '1;
    end

    // ENABLE of each lane dropped for a few slots and raised again, aimed at
    // every slot phase. Answers are withheld, so every visit requests.
    // Tributaries that the lane did not visit meanwhile are replaced again
    // only from their next V1 byte. Lane 0 waits for its V1 row and raises
    // ENABLE in the activity decision of the V1 byte of an add-enabled
    // tributary, which is then replaced from that byte on, while the V1 bytes
    // before it pass unchanged for their multiframe. Lane 0 stays enabled to
    // the end, so that the sink checks that multiframe.
    while (src_mf_pos[0][0] < MF_BYTES - 600 || src_mf_pos[0][0] > MF_BYTES - 500)
      @(posedge clk_core);
    withhold_answers(0, cycle + 14, 300);
    wait_cycles(7 * 4 * 63);
    for (int i = 0; i < 8; i++) begin
      int k;
      k = (i < 4) ? i : (i < 7) ? i - 3 : 1;
      if (i == 1) begin
        opened = cycle;
        for (int k2 = 1; k2 < 4; k2++)
          for (int t = 0; t < 84; t++)
            open_errors[k2][t] = sink_trib_errors(k2, t, last_error);
        for (int k2 = 1; k2 < 4; k2++)
          withhold_answers(k2, cycle + 14, 900);
        wait_cycles(7 * 4 * 84);
      end
      if (i == 4 || i == 7)
        wait_cycles(7 * 150);
      replaced = add_eff[k];
      aim_enable(k, 1'b0, fall_phases[i], (i < 4) ? AIM_REPLACED : AIM_ANY, replaced, 1'b1, 0, aim);

      // Allow for the bytes still leaving after the fall
      if (i < 4)
        broken_until[k] = cycle + 30;
      aim_enable(k, 1'b1, rise_phases[i], (i == 0) ? AIM_V1 : (i < 4) ? AIM_REPLACED : AIM_ANY, replaced, 1'b1, 0,
                 aim);
    end
    progress("each lane disabled and enabled again, lanes 1 to 3 twice or three times");
    aim_report();
    v1_before = v1_at;

    // Every tributary takes up its drop at its next V1 byte and locks again
    wait_cycles(MF + MF / 4);
    check_withheld_adds(open_errors, opened, broken_until, v1_before);
    final_checks(4'hF, 4'b1010, 4'hF);
  endtask

  // What the bench assumes once rst_core_n has fallen
  function automatic void core_reset_taken();
    core_in_reset = 1'b1;
    for (int k = 0; k < 4; k++) begin
      lane_ready[k] = 1'b0;
      lane_enable[k] = 1'b0;
      lane_soft[k] = 1'b0;
      lane_blocked[k] = 1'b1;
      lane_block_from[k] = cycle + 2;
      dut_mode[k] = 1'b0;
      add_en_reg[k] = '0;
      add_eff[k] = '0;
      request_origin[k] = -1;
      drop_restart[k] = 1'b1;
      add_open[k] = '0;
      for (int x = 0; x < 3; x++) begin
        lane_phase[k][x] = 1'b0;
        phase_open[k][x] = 1'b0;
      end
    end
    update_rx();
  endfunction

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    longint         release_at;
    logic [31:0]    first;
    logic           error;
    int             waits;
    longint         unread;
    watchdog_cycles = 12 * MF;
    set_lane(0, 1'b0, 0, 0, 0);
    set_lane(1, 1'b0, 400, 0, 0);
    set_lane(2, 1'b1, 100, 200, 300);
    set_lane(3, 1'b1, 0, 0, 0);
    for (int k = 0; k < 4; k++)
      spread(k, 600);
    for (int t = 0; t < 84; t++)
      cfg_kind[0][t] = K_BIP2;
    adds[0] = every(0, 1, 63);
    adds[1] = '0;
    adds[2] = every(0, 1, 84);
    adds[3] = every(3, 4, 84);

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(5);
    start = cycle;
    wait_until_cycle(start + 2 * MF + MF / 2);
    cfg_bip[0] = 1'b1;
    clear_counters(4'h1);
    wait_until_cycle(start + 3 * MF + MF / 2);
    wait_quiet(4'hF, 3000);
    progress("core reset with a counter read in flight");

    // rst_core_n falls while an EVT_CNT read waits for the clk_core side
    unread = longint'(exp_cnt[0][3][0]) - obs_cnt[0][3][0];
    fork
      u_apb.transfer(1'b0, a_evt_cnt(0, 3), 32'h0, first, error, waits);
      begin
        repeat (2) @(posedge pclk);
        #7 rst_core_n = 1'b0;
        core_reset_taken();
      end
    join
    if (error === 1'b0 && first[11:0] !== 12'(unread))
      fail($sformatf("read cut by the core reset returned BIP %0d without PSLVERR, expected %0d", first[11:0], unread));
    progress($sformatf("read cut by the core reset ended with PSLVERR %b", error));

    // Accesses while the core reset is held
    apb_refused(1'b0, A_STATUS, "while rst_core_n is held");
    apb_refused(1'b1, a_lane_ctrl(2), "while rst_core_n is held");
    wait_cycles(60);

    // The first access after the core reset ends
    @(posedge pclk);
    #2 rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_release = cycle;
    for (int k = 0; k < 4; k++)
      released_at[k] = cycle;
    release_at = cycle;
    apb_refused(1'b0, a_evt_cnt(0, 3), "in the first cycle after rst_core_n rises");
    wait_ready(4'hF, 1'b1);
    if (cycle - release_at > 700)
      fail($sformatf("ready %0d cycles after the core reset, more than 600 and the polling time", cycle - release_at));
    for (int k = 0; k < 4; k++)
      drop_restart[k] = 1'b0;

    // Counters and registers are clear
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 84; t++) begin
        for (int f = 0; f < 6; f++)
          exp_cnt[k][t][f] = 0;
        for (int f = 0; f < 9; f++)
          obs_cnt[k][t][f] = 0;
      end
    for (int k = 0; k < 4; k++)
      rules[k] = rules_clean();
    check_counters(4'hF, rules, "after the core reset");
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    progress("lanes programmed again");

    // Every dropped tributary locks again about 4.1 multiframes after the release
    wait_until_cycle(release_at + 4 * MF + MF / 4);
    check_counters(4'hF, rules, test);
    final_checks(4'hF, 4'hF, 4'hF);
  endtask

  // Lane soft reset, mode change, ADD_EN and ENABLE in mid-traffic
  task automatic run_soft_reset();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    longint         release_at;
    logic [31:0]    value;
    logic [83:0]    used = '0;
    aim_t           aim;
    watchdog_cycles = 12 * MF;
    set_lane(0, 1'b1, 0, 200, 400);
    set_lane(1, 1'b0, 300, 0, 0);
    set_lane(2, 1'b1, 700, 700, 0);
    set_lane(3, 1'b0, 100, 0, 0);
    for (int k = 0; k < 4; k++)
      spread(k, 400);
    for (int t = 0; t < 84; t++) begin
      cfg_kind[1][t] = K_BIP2;
      cfg_kind[2][t] = K_BIP1;
    end
    adds[0] = every(0, 2, 84);
    adds[1] = every(0, 1, 63);
    adds[2] = every(0, 1, 84);
    adds[3] = every(0, 1, 63);

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(51);
    start = cycle;
    wait_until_cycle(start + 2 * MF + MF / 2);
    cfg_bip[1] = 1'b1;
    cfg_bip[2] = 1'b1;
    clear_counters(4'hF);
    progress("counters cleared");

    // Soft reset of lane 1 alone
    wait_until_cycle(start + 3 * MF + MF / 2);
    wait_quiet(4'h2, 3000);
    write_lane_ctrl(1, 1'b1, 1'b0, 1'b1);
    apb_read(A_STATUS, value);
    if (value[1] !== 1'b0)
      fail("STATUS.READY of lane 1 is high in soft reset");
    progress("lane 1 in soft reset");
    drop_restart[1] = 1'b1;

    // Change its mode under the soft reset
    write_lane_ctrl(1, 1'b1, 1'b1, 1'b1);
    cfg_mode[1] = 1'b1;
    set_lane(1, 1'b1, 0, 300, 782);
    spread(1, 400);
    -> load_settings;
    while (src_mode[1] !== 1'b1)
      @(posedge clk_core);
    wait_cycles(7 * 600);
    wait_quiet(4'h2, 8000);

    // Release, and access in the first cycle after
    write_lane_ctrl(1, 1'b0, 1'b1, 1'b1);
    release_at = cycle;
    drop_restart[1] = 1'b0;
    apb_write(a_add_en(1, 0), 32'hFFFF_FFFF);
    apb_expect(a_add_en(1, 0), 32'hFFFF_FFFF);
    write_add_en(1, every(0, 1, 84));
    wait_ready(4'h2, 1'b0);
    progress("lane 1 out of soft reset in VT1.5 mode");

    // ADD_EN of lane 0 and ENABLE of lane 3 in mid-multiframe
    wait_until_cycle(start + 4 * MF + MF / 4);
    wait_quiet(4'h1, 1000);
    write_add_en(0, every(0, 1, 84));
    progress("lane 0 odd tributaries add-enabled in mid-multiframe");
    loose[3] = 1'b1;
    gap_allowed[3] = '1;

    // Drop ENABLE of lane 3 for a few slots, well before its V1 row. The fall
    // lands in the answer phase, together with the answer to the visit three
    // slots before the first unvisited slot, and the rise in phase 6, the
    // last in which the calendar takes it for the next slot.
    wait_quiet(4'h8, 1300);
    disable_among_answers(3, 1, 4, used);
    aim_enable(3, 1'b1, 6, AIM_ANY, '0, 1'b1, 0, aim);
    wait_ready(4'h8, 1'b0);
    progress("lane 3 enabled again before its V1 row");

    // Drop it again for half a multiframe that its V1 row falls in. The stores
    // drain again only from that row, once the short fall's discards closed.
    while (discards.size() != 0)
      @(posedge clk_core);
    while (src_mf_pos[3][0] < MF_BYTES / 2 || src_mf_pos[3][0] > MF_BYTES - 1300)
      @(posedge clk_core);
    disable_among_answers(3, 0, 5, used);
    progress("lane 3 disabled");
    answers_while_disabled(3, cycle + MF / 2);
    wait_cycles(MF / 2);
    wait_quiet(4'h8, 1000);
    aim_enable(3, 1'b1, 0, AIM_ANY, '0, 1'b1, 0, aim);
    wait_ready(4'h8, 1'b0);
    progress("lane 3 enabled again");
    aim_report();

    wait_until_cycle(release_at + 4 * MF + MF / 2);
    for (int k = 0; k < 4; k++)
      rules[k] = rules_clean();
    rules[3].exact = 1'b0;
    rules[3].wrong_zero = 1'b0;
    check_counters(4'hF, rules, test);
    check_placed_answers();
    for (int t = 0; t < 63; t++)
      if (obs_cnt[3][t][8] != exp_wrong[3][t])
        fail($sformatf("lane 3 tributary %0d counts %0d WRONG_NUM, expected %0d", t, obs_cnt[3][t][8], exp_wrong[3][t]));
    final_checks(4'hF, 4'hF, 4'hF);
  endtask

  // Read every counter word of every lane and expect zero
  task automatic expect_counters_zero(string when);
    logic [31:0] low;
    logic [31:0] high;
    int          nonzero = 0;
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 84; t++) begin
        apb_read(a_evt_cnt(k, t), low);
        apb_read(A_CNT_HIGH, high);
        read_at[k][t] = cycle;
        if ({high, low} !== 64'h0) begin
          nonzero++;
          fail($sformatf("%s: counter of lane %0d tributary %0d reads %h, expected zero", when, k, t, {high, low}));
        end
      end
    progress($sformatf("%s: 336 counter words read, %0d not zero", when, nonzero));
  endtask

  // presetn low for one pclk cycle while a counter read waits, then a write
  // and a read back of ADD_EN[1][2] at once. Lane 1 is TU-12, so the word
  // names no tributary of its traffic.
  task automatic presetn_pulse(int k, int t, int after, int offset_ns, logic [19:0] pattern, inout int cut);
    logic [31:0] first;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    logic        error;
    logic        was_cut;
    int          waits;
    longint      unread [6];
    for (int f = 0; f < 6; f++)
      unread[f] = longint'(exp_cnt[k][t][f]) - obs_cnt[k][t][f];

    // Cut the counter read
    fork
      u_apb.transfer(1'b0, a_evt_cnt(k, t), 32'h0, first, error, waits);
      begin
        wait (u_apb.in_access);
        repeat (after) @(posedge pclk);
        #(offset_ns) presetn = 1'b0;
        @(posedge pclk);
        #(offset_ns) presetn = 1'b1;
      end
    join
    was_cut = u_apb.aborted;
    if (was_cut)
      cut++;

    // Write and read back at once
    u_apb.transfer(1'b1, a_add_en(1, 2), {12'h0, pattern}, value, error, waits);
    if (error !== 1'b0)
      fail($sformatf("write of ADD_EN[1][2] right after a presetn pulse ended with PSLVERR %b", error));
    add_en_reg[1][83:64] = pattern;
    apb_read(a_add_en(1, 2), value);
    if (value !== {12'h0, pattern})
      fail($sformatf("ADD_EN[1][2] reads %08h right after a presetn pulse, %05h was written", value, pattern));

    // The cut read was carried out once or not at all
    apb_read(a_evt_cnt(k, t), low);
    apb_read(A_CNT_HIGH, high);
    read_at[k][t] = cycle;
    if ({high, low} == 64'h0 && unread[0] != 0)
      $display("[%0t] presetn %0d pclk into the read, +%0d ns: the read was carried out", $time, after, offset_ns);
    else if ({high, low} !== {unread[5][3:0], unread[4][3:0], unread[3][7:0], unread[2][7:0], unread[1][7:0], unread[0][11:0]})
      fail($sformatf("counter of lane %0d tributary %0d reads %h after a presetn pulse, expected zero or the unread count",
                     k, t, {high, low}));
    else
      $display("[%0t] presetn %0d pclk into the read, +%0d ns: the read was %s", $time, after, offset_ns,
               was_cut ? "not carried out" : "answered before the pulse");
    for (int f = 0; f < 6; f++)
      obs_cnt[k][t][f] = exp_cnt[k][t][f];
  endtask

  // presetn alone, ADD_EN written in a lane soft reset, counters after every core reset
  task automatic run_review_apb();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    longint         events;
    logic [31:0]    status;
    int             cut = 0;
    watchdog_cycles = 9 * MF;
    set_lane(0, 1'b0, 120, 0, 0);
    set_lane(1, 1'b0, 500, 0, 0);
    set_lane(2, 1'b1, 10, 250, 500);
    set_lane(3, 1'b1, 300, 0, 600);
    for (int k = 0; k < 4; k++)
      spread(k, 300);
    for (int t = 0; t < 84; t++)
      cfg_kind[0][t] = K_BIP2;
    adds[0] = every(0, 1, 63);
    adds[1] = every(0, 1, 63);
    adds[1][5] = 1'b0;
    adds[2] = every(0, 2, 84);
    adds[3] = every(1, 2, 84);

    // Counters after the power-on reset
    power_on_reset();
    expect_counters_zero("after the power-on reset");
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(17);
    start = cycle;
    wait_until_cycle(start + 2 * MF + MF / 2);
    cfg_bip[0] = 1'b1;
    clear_counters(4'h1);
    progress("BIP-2 errors on lane 0, counters cleared");

    // presetn pulses from the first access cycle of a counter read to beyond
    // its answer, at six offsets within the pclk cycle
    for (int i = 0; i < 60; i++) begin
      wait_quiet(4'h1, 2500);
      presetn_pulse(0, 2 + i, i / 6, 1 + 3 * (i % 6), 20'h5A5A5 ^ 20'(i * 20'h01111), cut);
    end
    if (cut < 30)
      fail($sformatf("only %0d of 60 presetn pulses met a counter read in flight", cut));
    progress($sformatf("60 presetn pulses checked, %0d met a read in flight", cut));

    // ADD_EN of tributary 5 written while lane 1 is in soft reset
    wait_quiet(4'h2, 3000);
    write_lane_ctrl(1, 1'b1, 1'b0, 1'b1);
    drop_restart[1] = 1'b1;
    adds[1][5] = 1'b1;
    write_add_en(1, adds[1]);
    apb_expect(a_add_en(1, 0), adds[1][31:0]);
    write_lane_ctrl(1, 1'b1, 1'b0, 1'b1);
    apb_expect(a_lane_ctrl(1), 32'h5);
    progress("lane 1 in soft reset, tributary 5 add-enabled");
    answers_ignored(1, cycle + 7 * 100);
    wait_cycles(7 * 600);
    watch_lane = 1;
    watch_trib = 5;
    write_lane_ctrl(1, 1'b0, 1'b0, 1'b1);
    drop_restart[1] = 1'b0;

    // Answers between the release and STATUS.READY
    answers_ignored(1, cycle + 4);
    wait_cycles(64);
    apb_read(A_STATUS, status);
    if (status[1] !== 1'b0)
      fail("lane 1 was ready before the answers placed after its release had passed");
    progress("answers placed in the soft reset and the sweep of lane 1");
    wait_ready(4'h2, 1'b0);
    progress("lane 1 out of soft reset");
    wait_cycles(MF + MF / 2);
    if (watch_v1_replaced == 0)
      fail("lane 1 tributary 5, add-enabled in soft reset, had no V1 byte replaced since the release");
    progress($sformatf("lane 1 tributary 5: %0d V1 bytes replaced since the release", watch_v1_replaced));

    for (int k = 0; k < 4; k++)
      rules[k] = rules_clean();
    check_counters(4'hF, rules, test);
    final_checks(4'b1101, 4'hF, 4'b1101);

    // Counts since the last read are lost in a core reset
    wait_cycles(MF / 2);
    wait_quiet(4'h1, 3000);
    events = 0;
    for (int t = 0; t < 63; t++)
      events += longint'(exp_cnt[0][t][0]) - obs_cnt[0][t][0];
    if (events == 0)
      fail("lane 0 has no BIP count to lose in the core reset");
    progress($sformatf("core reset with %0d BIP errors counted and unread", events));
    @(posedge pclk);
    #7 rst_core_n = 1'b0;
    core_reset_taken();
    wait_cycles(60);
    @(posedge pclk);
    #2 rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_release = cycle;
    for (int k = 0; k < 4; k++)
      released_at[k] = cycle;
    wait_ready(4'hF, 1'b1);
    expect_counters_zero("after the core reset");
  endtask

  // Start wrong answers for a lane's chosen tributary at a byte of its multiframe
  task automatic order_wrong(int k, int pos, int n);
    int x;
    x = dut_mode[k] ? fr_wrong_trib[k] / 28 : 0;
    while (src_mf_pos[k][x] != pos)
      @(posedge clk_core);
    fr_wrong_orders[k] += n;
  endtask

  // Several wrong answers in each of three multiframes of lane 1 tributary 9
  task automatic wrong_spaced_answers();
    order_wrong(1, 1500, 1);
    order_wrong(1, 5000, 1);
    order_wrong(1, 1500, 1);
    order_wrong(1, 4000, 1);
    order_wrong(1, 7000, 1);
    order_wrong(1, 3000, 2);
  endtask

  // A lasting fault: every visit of lane 3 tributary 20 answered wrongly
  // from byte 1500 of one multiframe to byte 1500 three multiframes later
  task automatic wrong_lasting_answers();
    wrong_spaced[3] = 1'b0;
    order_wrong(3, 1500, 1000000);
    for (int m = 0; m < 3; m++) begin
      wait_cycles(7 * 2000);
      order_wrong(3, 1500, 0);
    end
    fr_wrong_orders[3] = fr_wrong_given[3];
  endtask

  function automatic void add_case(int k, int t, string what, int expected, longint visit, bit need_request = 1'b0);
    wrong_case_t c;
    c.lane = k;
    c.trib = t;
    c.what = what;
    c.expected = expected;
    c.visit = visit;
    c.requested = 1'b0;
    c.need_request = need_request;
    wrong_cases.push_back(c);
  endfunction

  // The first unused tributary with a visit d slots before a V1 byte that
  // closes between earliest and latest. V1 bytes after moved_from come
  // moved_bytes lane bytes later.
  function automatic int find_v1_visit(int k, int d, longint earliest, longint latest, logic [83:0] used,
                                       longint moved_from, int moved_bytes, output longint closing);
    int n;
    n = tributaries(k);
    for (int j = 1; j < 8; j++)
      for (int t = 0; t < n; t++) begin
        longint visit;
        if (used[t] || v1_at[k][t] < 0)
          continue;
        closing = v1_at[k][t] + j * 7 * MF_BYTES;
        if (moved_from >= 0 && closing > moved_from)
          closing += 7 * moved_bytes;
        visit = closing - 7 * d + 9;
        if (closing < earliest || closing > latest || modulo(visit - cal_origin[k] - 7 * t, 7 * n) != 0)
          continue;
        return t;
      end
    return -1;
  endfunction

  // Wrong answers a quarter multiframe before the V1 byte that closes
  // multiframe m and at the visit d slots before that V1 byte. The second is
  // counted in m + 1 when its answer phase is at or after the V1 byte (d up
  // to 2), through the forwarding of wrong_seen for d = 0 to 2.
  task automatic wrong_around_v1(int k, int d, longint earliest, longint latest, inout logic [83:0] used,
                                 output bit found, input longint moved_from = -1, input int moved_bytes = 0);
    int     n;
    int     t;
    longint closing;
    longint visit;
    string  moved = "";
    n = tributaries(k);
    t = find_v1_visit(k, d, earliest, latest, used, moved_from, moved_bytes, closing);
    found = (t >= 0);
    if (!found) begin
      progress($sformatf("lane %0d: no tributary has a visit %0d slots before a V1 byte in the run", k, d));
      return;
    end
    visit = closing - 7 * d + 9;
    used[t] = 1'b1;
    v1_planned[k][t] = closing;
    place_answer(k, visit_before(k, t, closing - 7 * MF_BYTES / 4) + 6, 1'b1, (t + 1) % n);
    place_answer(k, visit + 6, 1'b1, (t + 1) % n);
    add_case(k, t, $sformatf("a wrong answer inside a multiframe and one %0d slots before its V1 byte", d),
             (d <= 2) ? 2 : 1, visit);
    if (moved_from >= 0 && closing > moved_from)
      moved = ", after the VC-4 moved";
    progress($sformatf("lane %0d tributary %0d: wrong answers planned, the second %0d slots before its V1 byte%s",
                       k, t, d, moved));
  endtask

  // The records that the search from d = -1 to 3 reaches on a lane, as a
  // mask of d = 0 to 2, with the V1 bytes after moved_from moved by a number
  // of bytes
  function automatic logic [2:0] records_reached(int k, longint earliest, longint latest, logic [83:0] used,
                                                 longint moved_from, int moved_bytes);
    logic [2:0] reached = '0;
    for (int d = -1; d <= 3; d++) begin
      longint closing;
      int     t;
      t = find_v1_visit(k, d, earliest, latest, used, moved_from, moved_bytes, closing);
      if (t < 0)
        continue;
      used[t] = 1'b1;
      if (d >= 0 && d <= 2)
        reached[d] = 1'b1;
    end
    return reached;
  endfunction

  // An answer in the answer phase of a visit that made no request, with the
  // tributary's own number
  task automatic wrong_unrequested(int k, longint first, longint deadline, inout logic [83:0] used);
    for (int t = 0; t < tributaries(k); t++) begin
      if (used[t])
        continue;
      used[t] = 1'b1;
      place_answer(k, visit_before(k, t, first) + 7 * tributaries(k) + 6, 1'b1, t, t, deadline);
      add_case(k, t, "an answer without a request", 1, -1);
      return;
    end
  endtask

  // An answer offset from the answer phase of a visit of t, whose own answer
  // is withheld. It is charged to the next answer phase: t for an early
  // offset, t + 1 for a late one.
  task automatic wrong_off_phase(int k, int offset, longint first, inout logic [83:0] used);
    int     n;
    n = tributaries(k);
    for (int t = 0; t < n; t++) begin
      longint answer;
      int     charged;
      if (used[t] || used[(t + 1) % n])
        continue;
      used[t] = 1'b1;
      used[(t + 1) % n] = 1'b1;
      answer = visit_before(k, t, first) + 7 * n + 6;
      charged = (offset < 0) ? t : (t + 1) % n;
      place_answer(k, answer + offset, 1'b1, charged);
      place_answer(k, (offset < 0) ? answer : answer + 7, 1'b0, 0);
      add_case(k, charged, $sformatf("an answer %0d cycles off the answer phase of tributary %0d", offset, t),
               1, -1);
      return;
    end
  endtask

  // A stray answer before each of three answer phases of one tributary, whose
  // own answers the framer gives. Offsets from 1 to 6 are taken as before the
  // next answer phase. Keep the three visits away from the tributary's V1
  // bytes, so that the multiframe counts once and the bytes the framer gives
  // must all reach the sink.
  task automatic stray_then_answer(int k, int offset, longint first, inout logic [83:0] used);
    int n;
    n = tributaries(k);
    for (int t = 0; t < n; t++) begin
      longint answer;
      int     charged;
      if (used[t] || used[(t + 1) % n])
        continue;
      used[t] = 1'b1;
      used[(t + 1) % n] = 1'b1;
      charged = (offset < 0) ? t : (t + 1) % n;
      answer = visit_before(k, charged, first) + 7 * n + 6;
      while (modulo(answer - v1_at[k][charged], 7 * MF_BYTES) < 7 * 500
             || modulo(answer - v1_at[k][charged], 7 * MF_BYTES) > 7 * (MF_BYTES - 500) - 21 * n)
        answer += 7 * n;
      for (int i = 0; i < 3; i++) begin
        place_answer(k, answer + 7 * n * i + ((offset < 0) ? offset : offset - 7), 1'b1, charged);
        kept_answers.push_back('{k, charged, answer + 7 * n * i});
      end
      add_case(k, charged, $sformatf("stray answers %0d cycles off the answer phases of tributary %0d, its own answers kept",
                                     offset, t), 1, -1);
      return;
    end
  endtask

  // Add-enable a tributary soon after its V1 byte and answer one of its
  // requests wrongly before the next, which closes the multiframe before the
  // tributary becomes active
  task automatic wrong_before_active(int k, int t);
    logic [83:0] add;
    longint      closing;
    longint      visit;
    while (v1_at[k][t] < 0 || cycle - v1_at[k][t] < 7 * 300 || cycle - v1_at[k][t] > 7 * 2000)
      @(posedge clk_core);
    closing = v1_at[k][t] + 7 * MF_BYTES;
    add = add_en_reg[k];
    add[t] = 1'b1;
    write_add_en(k, add);
    visit = visit_before(k, t, cycle) + 14 * tributaries(k);
    if (visit + 6 > closing - 7 * 500)
      fail($sformatf("lane %0d tributary %0d: no visit left before its first active V1 byte", k, t));
    v1_planned[k][t] = closing;
    place_answer(k, visit + 6, 1'b1, (t + 1) % tributaries(k));
    add_case(k, t, "a wrong answer after its add enable and before its first V1 byte", 1, visit, 1'b1);
    progress($sformatf("lane %0d tributary %0d add-enabled, wrong answer planned before its first V1 byte", k, t));
  endtask

  // Answers in every phase of a slot, which a lane in soft reset or sweep must ignore
  task automatic answers_ignored(int k, longint from);
    for (int i = 0; i < 7; i++)
      place_answer(k, from + 8 * i, 1'b1, i, -1, 0, 1'b0);
  endtask

  // Discards around V1 bytes, answers without a request and answers out of
  // phase on lanes 1 and 3, and one answer to a tributary that lane 0 does not add
  task automatic wrong_placed_answers(longint start);
    logic [83:0] used [4];
    longint      first;
    longint      latest;
    longint      latest_moved;
    longint      moved_from;
    int          moved_frame;
    int          moved_bytes;
    first = cycle + 7 * 600;
    latest = start + 6 * MF;

    // On a TU-12 lane the offset of a V1 byte from its tributary's visit moves
    // by 18 slots per multiframe and by 20 per step of M - K, so modulo 9 it
    // takes only five values, and one multiframe never has two that differ
    // by 1 or 2. Hold the VC-4 of lane 1 back before VC frame 14, 18 or 22
    // by the fewest bytes, in steps of 3 as a new AU-4 pointer does, with
    // which the V1 bytes before and after the move reach d = 0, 1 and 2. Its
    // V1 bytes may close up to multiframe 6, whose count is read at 7.25. At
    // pointer 0 its VC-4 row 0 lies in one STM-1 row, so every later V1 byte
    // comes exactly that many bytes later.
    latest_moved = start + 6 * MF + MF / 8;
    moved_from = -1;
    moved_frame = 0;
    moved_bytes = 0;
    used[1] = '0;
    used[1][fr_wrong_trib[1]] = 1'b1;
    for (int h = 3; h <= 60 && moved_bytes == 0; h += 3)
      for (int m = 3; m <= 5 && moved_bytes == 0; m++)
        if (records_reached(1, first + 7 * MF_BYTES / 4, latest_moved, used[1], start + m * MF + MF / 2, h)
            == 3'b111) begin
          moved_bytes = h;
          moved_frame = 4 * m + 2;
          moved_from = start + m * MF + MF / 2;
        end
    if (moved_bytes == 0)
      fail("lane 1: no move of its VC-4 up to 60 bytes reaches the records d = 0, 1 and 2");
    cfg_hold_frame[1][0] = moved_frame;
    cfg_hold_bytes[1][0] = moved_bytes;
    -> load_settings;
    progress($sformatf("lane 1: VC-4 held back %0d bytes before VC frame %0d", moved_bytes, moved_frame));

    for (int k = 1; k < 4; k += 2) begin
      logic [2:0] forwarded = '0;
      used[k] = '0;
      used[k][fr_wrong_trib[k]] = 1'b1;
      for (int d = -1; d <= 3; d++) begin
        bit found;
        if (k == 1)
          wrong_around_v1(k, d, first + 7 * MF_BYTES / 4, latest_moved, used[k], found, moved_from, moved_bytes);
        else
          wrong_around_v1(k, d, first + 7 * MF_BYTES / 4, latest, used[k], found);
        if (found && d >= 0 && d <= 2)
          forwarded[d] = 1'b1;
        if (!found && k == 3)
          fail($sformatf("lane 3: no wrong answer %0d slots before a V1 byte", d));
      end
      if (forwarded != 3'b111)
        fail($sformatf("lane %0d: wrong answers reach the request records d = 0 to 2 only as %b", k, forwarded));
      wrong_unrequested(k, first, latest, used[k]);
    end

    // Every phase but the answer phase, on one lane or the other
    wrong_off_phase(1, -6, first, used[1]);
    wrong_off_phase(1, -4, first + 7 * 2000, used[1]);
    wrong_off_phase(1, -1, first + 7 * 4000, used[1]);
    wrong_off_phase(1, 1, first + 7 * 6000, used[1]);
    wrong_off_phase(1, 2, first + 7 * 8000, used[1]);
    wrong_off_phase(3, -5, first, used[3]);
    wrong_off_phase(3, -3, first + 7 * 3000, used[3]);
    wrong_off_phase(3, -2, first + 7 * 6000, used[3]);
    stray_then_answer(1, -3, first + 7 * 1000, used[1]);
    stray_then_answer(1, 1, first + 7 * 5000, used[1]);

    // Older request records on the TU-12 lane 0, where its calendar phase has them
    used[0] = ~every(0, 2, 63);
    used[0][9] = 1'b1;
    for (int d = 1; d <= 2; d++) begin
      bit found;
      wrong_around_v1(0, d, first + 7 * MF_BYTES / 4, latest, used[0], found);
    end

    place_answer(0, visit_before(0, 7, first) + 7 * 63 + 6, 1'b1, 7);
    add_case(0, 7, "an answer to a tributary that is not added", 0, -1);
    progress($sformatf("%0d answers placed or planned on the add buses", placements.size()));
  endtask

  // WRONG_NUM of the placed cases against the rule for each
  task automatic check_placed_answers();
    int requested = 0;
    foreach (wrong_cases[i]) begin
      wrong_case_t c;
      string       visit;
      c = wrong_cases[i];
      visit = "";
      if (c.visit >= 0)
        visit = c.requested ? ", requested" : ", not requested";
      progress($sformatf("lane %0d tributary %0d, %s%s: WRONG_NUM %0d, expected %0d", c.lane, c.trib, c.what,
                         visit, obs_cnt[c.lane][c.trib][8], c.expected));
      if (obs_cnt[c.lane][c.trib][8] != c.expected)
        fail($sformatf("lane %0d tributary %0d counts %0d WRONG_NUM after %s, expected %0d",
                       c.lane, c.trib, obs_cnt[c.lane][c.trib][8], c.what, c.expected));
      if (exp_wrong[c.lane][c.trib] != c.expected)
        fail($sformatf("lane %0d tributary %0d: the bench's count of %0d multiframes differs from the case's %0d",
                       c.lane, c.trib, exp_wrong[c.lane][c.trib], c.expected));
      if (c.need_request && !c.requested)
        fail($sformatf("lane %0d tributary %0d: no request at the visit of %s", c.lane, c.trib, c.what));
      if (c.requested)
        requested++;
    end
    foreach (kept_answers[i])
      if (kept_taken[kept_answers[i].lane][kept_answers[i].trib] == 0) begin
        fail($sformatf("lane %0d tributary %0d: the framer answered none of its visits that followed a stray answer",
                       kept_answers[i].lane, kept_answers[i].trib));
        kept_taken[kept_answers[i].lane][kept_answers[i].trib] = -1;
      end
    if (placements.size() != 0 || discards.size() != 0)
      fail($sformatf("%0d placed answers not given and %0d discards not closed at the counter read",
                     placements.size(), discards.size()));
    progress($sformatf("%0d placed cases checked, %0d answers placed, %0d of their visits had a request",
                       wrong_cases.size(), placed[0] + placed[1] + placed[3], requested));
  endtask

  // Two events of one kind in one multiframe, and two V5 bytes in one record
  task automatic run_review_events();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    int             doubles [4];
    watchdog_cycles = 10 * MF;
    set_lane(0, 1'b0, 200, 0, 0);
    set_lane(1, 1'b0, 0, 0, 0);
    set_lane(2, 1'b1, 50, 400, 700);
    set_lane(3, 1'b1, 100, 100, 100);
    for (int k = 0; k < 4; k++)
      spread(k, 300);

    // V5 at the first byte after V1 (TU-12 105, VT1.5 78), then one decrement
    for (int k = 0; k < 4; k += 2)
      for (int t = 0; t < 84; t++) begin
        cfg_kind[k][t] = (t % 3 == 1) ? K_DECBIP : K_BIP2;
        if (t % 3 == 1)
          cfg_ptr[k][t] = cfg_mode[k] ? 78 : 105;
      end
    adds[0] = every(0, 2, 63);
    adds[1] = every(0, 1, 63);
    adds[2] = '0;
    adds[3] = every(0, 1, 84);
    fr_wrong_trib[1] = 9;
    fr_wrong_trib[3] = 20;

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(29);
    start = cycle;
    wait_until_cycle(start + 2 * MF + MF / 2);
    wait_quiet(4'hF, 1000);
    for (int k = 0; k < 4; k += 2) begin
      cfg_events[k] = 1'b1;
      cfg_bip[k] = 1'b1;
    end
    clear_counters(4'hF);
    progress("BIP-2 errors and decrements on lanes 0 and 2, counters cleared");

    wrong_placed_answers(start);
    fork
      wrong_spaced_answers();
      wrong_lasting_answers();
      wrong_before_active(0, 9);
    join
    progress($sformatf("wrong answers given: lane 1 %0d in %0d multiframes, lane 3 %0d in %0d multiframes",
                       fr_wrong_given[1], wrong_multiframes[1], fr_wrong_given[3], wrong_multiframes[3]));
    if (wrong_multiframes[1] != 3 || fr_wrong_given[1] != 7)
      fail("lane 1: the framer did not give seven wrong answers in three multiframes");
    if (wrong_multiframes[3] != 4)
      fail("lane 3: the lasting fault did not span four multiframes");

    wait_until_cycle(start + 7 * MF + MF / 4);
    for (int k = 0; k < 4; k++)
      rules[k] = rules_clean();
    rules[0].wrong_zero = 1'b0;
    rules[1].wrong_zero = 1'b0;
    rules[3].wrong_zero = 1'b0;
    rules[3].add_slip_zero = 1'b0;
    check_counters(4'hF, rules, test);

    // WRONG_NUM counts each multiframe with wrong answers once
    check_placed_answers();
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < tributaries(k); t++) begin
        longint expected;
        expected = (t == fr_wrong_trib[k]) ? wrong_multiframes[k] : exp_wrong[k][t];
        if (obs_cnt[k][t][8] != expected)
          fail($sformatf("lane %0d tributary %0d counts %0d WRONG_NUM, expected %0d", k, t, obs_cnt[k][t][8], expected));
        if (t != fr_wrong_trib[k] && obs_cnt[k][t][7] != 0)
          fail($sformatf("lane %0d tributary %0d counts %0d ADD_SLIP with its framer inside the mapping range",
                         k, t, obs_cnt[k][t][7]));
      end

    // Records with four BIP-2 errors were made and counted
    for (int k = 0; k < 4; k += 2) begin
      doubles[k] = 0;
      for (int t = 0; t < tributaries(k); t++)
        if (rec_bip_max[k][t] >= 4)
          doubles[k]++;
      if (doubles[k] == 0)
        fail($sformatf("lane %0d: no record with two V5 bytes", k));
      progress($sformatf("lane %0d: %0d tributaries had a record of four BIP-2 errors", k, doubles[k]));
    end
    final_checks(4'hF, 4'b0111, 4'hF);
  endtask

  // Lane 0 plays the reference model's stream
  task automatic run_model();
    string       lane_file = "tests/cases/model_tu12_lane.hex";
    string       expect_file = "tests/cases/model_tu12_expect.txt";
    logic [83:0] adds [4];
    int          fd;
    int          counts [63][6];
    string       payload [63];
    string       line;
    longint      start;
    watchdog_cycles = 11 * MF;

    // Both files must be there
    fd = $fopen(lane_file, "r");
    if (fd == 0) begin
      fail($sformatf("missing file %s", lane_file));
      return;
    end
    $fclose(fd);
    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      fail($sformatf("missing file %s", expect_file));
      return;
    end
    for (int t = 0; t < 63; t++) begin
      payload[t] = "";
      for (int f = 0; f < 6; f++)
        counts[t][f] = -1;
    end
    while ($fgets(line, fd)) begin
      int  t;
      int  c [6];
      string word;
      string bits;
      if ($sscanf(line, "counts %d %d %d %d %d %d %d", t, c[0], c[1], c[2], c[3], c[4], c[5]) == 7 && t < 63)
        for (int f = 0; f < 6; f++)
          counts[t][f] = c[f];
      else if ($sscanf(line, "payload %d %s", t, bits) == 2 && t < 63)
        payload[t] = bits;
    end
    $fclose(fd);
    for (int t = 0; t < 63; t++)
      if (counts[t][0] < 0 || payload[t].len() == 0)
        fail($sformatf("%s has no counts or payload for tributary %0d", expect_file, t));
    $readmemh(lane_file, model_words);

    set_lane(0, 1'b0, 0, 0, 0);
    set_lane(1, 1'b0, 100, 0, 0);
    set_lane(2, 1'b0, 400, 0, 0);
    set_lane(3, 1'b0, 700, 0, 0);
    for (int k = 0; k < 4; k++) begin
      spread(k, 200);
      adds[k] = '0;
    end
    power_on_reset();
    program_lanes(4'b0000, adds);
    model_on = 1'b1;
    model_bits_on = 1'b1;
    loose[0] = 1'b1;
    start_traffic(0);
    start = cycle;

    // Clear once the stream's multiframe 3 has started
    while (model_line < 1128 + 3 * MF_BYTES + 400)
      @(posedge clk_core);
    clear_counters(4'h1);
    progress("model stream in multiframe 3, counters cleared");
    // Dropped bits after the stream's end come from a store that no longer fills
    while (model_line < 77760)
      @(posedge clk_core);
    model_bits_on = 1'b0;
    wait_cycles(100);
    progress("model stream ended");

    for (int t = 0; t < 63; t++) begin
      string names [6] = '{"BIP", "PTR_INC", "PTR_DEC", "NDF", "LOP", "AIS"};
      read_counter(0, t, 1'b1);
      for (int f = 0; f < 6; f++)
        if (obs_cnt[0][t][f] != longint'(counts[t][f]))
          fail($sformatf("model: tributary %0d counts %0d %s, the model expects %0d", t, obs_cnt[0][t][f], names[f], counts[t][f]));
    end
    for (int t = 0; t < 63; t++)
      check_model_payload(t, payload[t]);
    progress("model payload compared");
    final_checks(4'b1110, 4'b0000, 4'b1110);
  endtask

  // The dropped bits must run contiguously along the model's payload
  function automatic void check_model_payload(int t, string hex);
    logic        expected [8192];
    logic        dropped [8192];
    int          n;
    int          m;
    int          drop_at = 0;
    int          payload_at = 0;
    bit          found = 1'b0;
    logic [63:0] first_dropped;
    logic [63:0] first_payload;
    m = 0;
    for (int i = 0; i < hex.len() && m + 4 <= 8192; i++) begin
      logic [3:0] nibble;
      byte        c;
      c = hex[i];
      nibble = (c >= "a") ? 4'(c - "a" + 10) : (c >= "A") ? 4'(c - "A" + 10) : 4'(c - "0");
      for (int b = 3; b >= 0; b--) begin
        expected[m] = nibble[b];
        m++;
      end
    end
    n = 8 * model_count[t];
    for (int i = 0; i < n; i++)
      dropped[i] = model_bytes[t][i / 8][7 - i % 8];
    if (n < 2000) begin
      fail($sformatf("model: tributary %0d dropped only %0d bits", t, n));
      if (n < 64)
        return;
    end

    // Find the first dropped bits in the payload, or the payload's first bits in the drop stream
    for (int p = 0; p + 64 <= m && !found; p++) begin
      bit same = 1'b1;
      for (int i = 0; i < 64 && same; i++)
        same = (dropped[i] === expected[p + i]);
      if (same) begin
        found = 1'b1;
        payload_at = p;
      end
    end
    for (int p = 1; p + 64 <= n && !found; p++) begin
      bit same = 1'b1;
      for (int i = 0; i < 64 && same; i++)
        same = (dropped[p + i] === expected[i]);
      if (same) begin
        found = 1'b1;
        drop_at = p;
      end
    end
    for (int i = 0; i < 64; i++) begin
      first_dropped[63 - i] = dropped[i];
      first_payload[63 - i] = expected[i];
    end
    if (!found) begin
      fail($sformatf("model: the dropped bits of tributary %0d (from %h) do not overlap its payload (from %h)",
                     t, first_dropped, first_payload));
      return;
    end
    if (t == 0)
      $display("model: tributary 0 aligned at dropped bit %0d and payload bit %0d", drop_at, payload_at);
    for (int i = 0; drop_at + i < n && payload_at + i < m; i++)
      if (dropped[drop_at + i] !== expected[payload_at + i]) begin
        fail($sformatf("model: tributary %0d dropped bit %0d differs from payload bit %0d",
                       t, drop_at + i, payload_at + i));
        return;
      end
    if (drop_at > 0)
      fail($sformatf("model: tributary %0d dropped %0d bits ahead of the model's payload", t, drop_at));
  endfunction

  // Saturation of the narrowest counter fields
  localparam int SAT_MAX = 48;
  localparam int SAT_LOP = 4;
  localparam int SAT_AIS = 5;
  localparam int SAT_ADD_SLIP = 7;
  localparam int SAT_WRONG = 8;
  int          sat_count = 0;
  int          sat_lane [SAT_MAX];
  int          sat_trib [SAT_MAX];
  int          sat_field [SAT_MAX];
  int          sat_stage [SAT_MAX];
  int          sat_model [SAT_MAX][6];
  int          sat_marker [SAT_MAX];

  function automatic longint field_ones(int f);
    int widths [9] = '{12, 8, 8, 8, 4, 4, 8, 6, 6};
    return (64'd1 << widths[f]) - 1;
  endfunction

  function automatic void sat_add(int k, int t, int f);
    if (sat_count == SAT_MAX) begin
      fail("too many saturation targets");
      return;
    end
    sat_lane[sat_count] = k;
    sat_trib[sat_count] = t;
    sat_field[sat_count] = f;
    sat_stage[sat_count] = 0;
    sat_count++;
  endfunction

  function automatic int sat_marker_now(int i);
    int k;
    k = sat_lane[i];
    return marker_count[k][dut_mode[k] ? sat_trib[i] / 28 : 0];
  endfunction

  // Events of the target's field since its last read, by the bench's count
  function automatic longint sat_events(int i);
    if (sat_field[i] >= 6)
      return longint'(sat_marker_now(i) - sat_marker[i]);
    return longint'(exp_cnt[sat_lane[i]][sat_trib[i]][sat_field[i]] - sat_model[i][sat_field[i]]);
  endfunction

  function automatic void sat_mark(int i);
    for (int f = 0; f < 6; f++)
      sat_model[i][f] = exp_cnt[sat_lane[i]][sat_trib[i]][f];
    sat_marker[i] = sat_marker_now(i);
  endfunction

  // Read a target's word and compare every field with the bench's count, held at all ones
  task automatic sat_read(int i, string label);
    string  names [9] = '{"BIP", "PTR_INC", "PTR_DEC", "NDF", "LOP", "AIS", "DROP_SLIP", "ADD_SLIP", "WRONG_NUM"};
    int     k;
    int     t;
    longint earlier [9];
    longint word [9];
    longint expected [9];
    k = sat_lane[i];
    t = sat_trib[i];
    for (int f = 0; f < 6; f++)
      expected[f] = longint'(exp_cnt[k][t][f] - sat_model[i][f]);
    expected[6] = 0;
    expected[8] = (sat_field[i] == SAT_WRONG) ? longint'(sat_marker_now(i) - sat_marker[i]) : 0;

    // With every answer discarded the add store is empty and slips in every multiframe
    expected[7] = expected[8];
    for (int f = 0; f < 9; f++) begin
      if (expected[f] > field_ones(f))
        expected[f] = field_ones(f);
      earlier[f] = obs_cnt[k][t][f];
    end
    read_counter(k, t, 1'b1);
    for (int f = 0; f < 9; f++)
      word[f] = obs_cnt[k][t][f] - earlier[f];
    $display("[%0t] %s: lane %0d tributary %0d reads %s %0d after %0d events, ADD_SLIP %0d",
             $time, label, k, t, names[sat_field[i]], word[sat_field[i]], sat_events(i), word[SAT_ADD_SLIP]);
    for (int f = 0; f < 9; f++) begin
      // Drop slips are left out
      if (f == 6)
        continue;
      if (word[f] != expected[f])
        fail($sformatf("%s: lane %0d tributary %0d reads %0d %s, expected %0d",
                       label, k, t, word[f], names[f], expected[f]));
    end
    for (int f = 0; f < 6; f++)
      obs_cnt[k][t][f] = exp_cnt[k][t][f];
    obs_cnt[k][t][SAT_WRONG] = 0;
    obs_cnt[k][t][SAT_ADD_SLIP] = 0;
    sat_mark(i);
  endtask

  // Fill AIS and LOP (4 bits) on lanes 0 and 2 and WRONG_NUM (6 bits) on
  // lanes 1 and 3, read them held at all ones after three more events,
  // then read again after two events to see the clear on read
  task automatic run_saturation();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    int             done;
    watchdog_cycles = 360 * MF;
    set_lane(0, 1'b0, 120, 0, 0);
    set_lane(1, 1'b0, 700, 0, 0);
    set_lane(2, 1'b1, 30, 350, 650);
    set_lane(3, 1'b1, 500, 200, 10);
    for (int k = 0; k < 4; k++)
      spread(k, 300);
    for (int k = 0; k < 4; k += 2)
      for (int t = 0; t < (cfg_mode[k] ? 84 : 63); t++)
        if (t % 8 == 1 || t % 8 == 2) begin
          cfg_kind[k][t] = (t % 8 == 1) ? K_AIS : K_LOP;
          sat_add(k, t, (t % 8 == 1) ? SAT_AIS : SAT_LOP);
        end
    adds[0] = '0;
    adds[1] = every(0, 1, 63);
    adds[2] = '0;
    adds[3] = every(0, 1, 84);
    fr_wrong_trib[1] = 9;
    fr_wrong_trib[3] = 20;
    sat_add(1, 9, SAT_WRONG);
    sat_add(3, 20, SAT_WRONG);

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(23);
    start = cycle;

    // Start the events, clear the counters and take the bench's counts from there
    wait_until_cycle(start + 2 * MF + MF / 2);
    wait_quiet(4'hF, 1000);
    cfg_events[0] = 1'b1;
    cfg_events[2] = 1'b1;
    for (int k = 1; k < 4; k += 2) begin
      wrong_spaced[k] = 1'b0;
      fr_wrong_orders[k] = 1000000000;
    end
    clear_counters(4'hF);
    for (int i = 0; i < sat_count; i++)
      sat_mark(i);
    progress($sformatf("AIS and LOP on lanes 0 and 2, every answer of lane 1 tributary 9 and lane 3 tributary 20 wrong, %0d fields followed",
                       sat_count));

    // Read each field three events past all ones, then two events later
    done = 0;
    while (done < sat_count) begin
      wait_cycles(MF);
      for (int k = 0; k < 4; k++) begin
        logic due = 1'b0;
        for (int i = 0; i < sat_count; i++)
          if (sat_lane[i] == k && sat_stage[i] < 2
              && sat_events(i) >= ((sat_stage[i] == 0) ? field_ones(sat_field[i]) + 3 : 2))
            due = 1'b1;
        if (!due)
          continue;
        wait_quiet(4'b1 << k, 1700);
        for (int i = 0; i < sat_count; i++)
          if (sat_lane[i] == k && sat_stage[i] < 2
              && sat_events(i) >= ((sat_stage[i] == 0) ? field_ones(sat_field[i]) + 3 : 2)) begin
            sat_read(i, (sat_stage[i] == 0) ? "saturated" : "after the clear");
            sat_stage[i]++;
            if (sat_stage[i] == 2)
              done++;
          end
      end
      progress($sformatf("%0d of %0d fields read saturated and cleared, counts since the last read: %0d LOP, %0d AIS, %0d WRONG_NUM",
                         done, sat_count, sat_events(1), sat_events(0), sat_events(sat_count - 1)));
    end

    // Every other counter exact, and the faulted tributaries counted nowhere else
    for (int k = 0; k < 4; k++)
      rules[k] = rules_clean();
    for (int k = 1; k < 4; k += 2) begin
      rules[k].wrong_zero = 1'b0;
      rules[k].add_slip_zero = 1'b0;
    end
    check_counters(4'hF, rules, test);

    // The run may end in an AIS or LOP period, so only static tributaries must be locked there
    final_checks(4'hF, 4'b0101, 4'b1010);
    for (int k = 0; k < 4; k += 2)
      for (int t = 0; t < tributaries(k); t++)
        if (cfg_kind[k][t] == K_STATIC && !drop_lock[k][t])
          fail($sformatf("lane %0d: static tributary %0d is not locked to its dropped PRBS at the end", k, t));
  endtask

  // NOMINAL of the leak accumulator, measured on the drop bus. The bench
  // follows every visit as the workload check does, once for each NOMINAL
  // offset from -RATE_SPAN to +RATE_SPAN units, and drops an offset when no
  // starting fill and credit agree with it.
  localparam int RATE_SPAN = 4;
  localparam int RATE_N = 2 * RATE_SPAN + 1;
  longint      rate_cycle = 0;
  logic        rate_on [4];
  longint      rate_from [4];
  longint      rate_base [4];
  logic [83:0] rate_started [4];
  int          rate_fill [4][84];
  longint      rate_bits_in [4][84];
  longint      rate_bits_out [4][84];
  longint      rate_visits [4][84];
  int          rate_left [4][84][RATE_N];
  longint      rate_gone [4][84][RATE_N];
  int          rate_f0 [4][84][RATE_N][LOOP_F0];
  longint      rate_lo [4][84][RATE_N][LOOP_F0];
  longint      rate_hi [4][84][RATE_N][LOOP_F0];

  initial
    for (int k = 0; k < 4; k++)
      rate_on[k] = 1'b0;

  function automatic void rate_visit(int k, int t, logic sent);
    if (!rate_started[k][t]) begin
      if (!sent)
        return;
      rate_started[k][t] = 1'b1;
      rate_fill[k][t] = 0;
      rate_bits_in[k][t] = 0;
      rate_bits_out[k][t] = 0;
      rate_visits[k][t] = 0;
      for (int j = 0; j < RATE_N; j++) begin
        rate_left[k][t][j] = store_bits + 1;
        rate_gone[k][t][j] = -1;
        for (int h = 0; h <= store_bits; h++) begin
          rate_f0[k][t][j][h] = h;
          rate_lo[k][t][j][h] = 0;
          rate_hi[k][t][j][h] = LOOP_MAX;
        end
      end
    end
    rate_visits[k][t]++;
    for (int j = 0; j < RATE_N; j++) begin
      longint nominal;
      int     alive = 0;
      if (rate_left[k][t][j] == 0)
        continue;
      nominal = (dut_mode[k] ? 64'd437230 : 64'd434965) + longint'(j - RATE_SPAN);
      for (int i = 0; i < rate_left[k][t][j]; i++) begin
        longint lo;
        longint hi;
        lo = rate_lo[k][t][j][i];
        hi = rate_hi[k][t][j][i];
        if (credit_step(rate_f0[k][t][j][i] + rate_fill[k][t], nominal, sent, lo, hi)) begin
          rate_f0[k][t][j][alive] = rate_f0[k][t][j][i];
          rate_lo[k][t][j][alive] = lo;
          rate_hi[k][t][j][alive] = hi;
          alive++;
        end
      end
      rate_left[k][t][j] = alive;
      if (alive == 0)
        rate_gone[k][t][j] = rate_visits[k][t];
    end
    if (sent) begin
      rate_fill[k][t] -= 8;
      rate_bits_out[k][t] += 8;
    end
  endfunction

  // Follow the visits with the same timing as the workload check. The block
  // counts its own cycles from time 0, as the bench's cycle count does, so
  // that it does not depend on the order in which the edge's blocks run.
  always @(posedge clk_core) begin
    rate_cycle++;
    for (int k = 0; k < 4; k++) begin
      int slot;
      int t;
      if (!rate_on[k] || rate_cycle < rate_from[k] || rst_core_n !== 1'b1)
        continue;
      slot = int'((rate_cycle - LOOP_TAKEN) % 64);
      if (loop_byte_at[k][slot] == rate_cycle - LOOP_TAKEN && rate_started[k][loop_byte_trib[k][slot]]) begin
        rate_fill[k][loop_byte_trib[k][slot]] += loop_byte_bits[k][slot];
        rate_bits_in[k][loop_byte_trib[k][slot]] += loop_byte_bits[k][slot];
      end
      if (rate_base[k] < 0) begin
        if (trib_drop_valid[k] !== 1'b1)
          continue;
        rate_base[k] = rate_cycle - 7 * longint'(trib_drop_num[7*k+:7]);
      end
      if (modulo(rate_cycle - rate_base[k], 7) != 0)
        continue;
      t = int'(modulo(rate_cycle - rate_base[k], 7 * tributaries(k)) / 7);
      rate_visit(k, t, trib_drop_valid[k] === 1'b1);
    end
  end

  function automatic void rate_start(logic [3:0] lanes, longint from);
    for (int k = 0; k < 4; k++)
      if (lanes[k]) begin
        rate_on[k] = 1'b1;
        rate_from[k] = from;
        rate_base[k] = -1;
        rate_started[k] = '0;
      end
  endfunction

  // Widest NOMINAL offset that a tributary still allows, -1 when it allows none
  function automatic int rate_widest(int k, int t);
    int widest = -1;
    for (int j = 0; j < RATE_N; j++) begin
      int offset;
      offset = (j >= RATE_SPAN) ? j - RATE_SPAN : RATE_SPAN - j;
      if (rate_left[k][t][j] != 0 && offset > widest)
        widest = offset;
    end
    return widest;
  endfunction

  function automatic void rate_progress();
    for (int k = 0; k < 4; k++) begin
      int     resolved = 0;
      int     widest = 0;
      longint visits = 0;
      if (!rate_on[k])
        continue;
      for (int t = 0; t < tributaries(k); t++) begin
        if (!rate_started[k][t]) begin
          widest = RATE_SPAN;
          continue;
        end
        visits = rate_visits[k][t];
        if (rate_widest(k, t) == 0)
          resolved++;
        if (rate_widest(k, t) > widest)
          widest = rate_widest(k, t);
      end
      $display("[%0t] lane %0d: %0d visits, %0d of %0d tributaries allow NOMINAL alone, widest offset allowed %0d",
               $time, k, visits, resolved, tributaries(k), widest);
    end
  endfunction

  // Fail a tributary that rejects NOMINAL or still allows an offset of
  // resolve units or more, and give the offsets that each lane allows
  function automatic void rate_report(int resolve);
    int widest_all = 0;
    for (int k = 0; k < 4; k++) begin
      int     bad = 0;
      int     loose_count = 0;
      longint latest [RATE_SPAN + 1];
      int     slowest [RATE_SPAN + 1];
      logic   kept [RATE_SPAN + 1];
      longint drift = 0;
      longint bits = 0;
      logic [RATE_N-1:0] allowed = '1;
      for (int d = 0; d <= RATE_SPAN; d++) begin
        latest[d] = 0;
        slowest[d] = 0;
        kept[d] = 1'b0;
      end
      for (int t = 0; t < tributaries(k); t++) begin
        logic [RATE_N-1:0] here = '0;
        if (!rate_started[k][t]) begin
          fail($sformatf("lane %0d tributary %0d: no byte dropped, NOMINAL not measured", k, t));
          widest_all = RATE_SPAN + 1;
          continue;
        end
        for (int j = 0; j < RATE_N; j++)
          here[j] = rate_left[k][t][j] != 0;
        allowed &= here;
        if (!here[RATE_SPAN]) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("lane %0d tributary %0d: the drop bytes reject NOMINAL, offsets allowed %b (-%0d to +%0d)",
                           k, t, here, RATE_SPAN, RATE_SPAN));
        end else if (rate_widest(k, t) >= resolve) begin
          loose_count++;
          if (loose_count <= 4)
            fail($sformatf("lane %0d tributary %0d: still allows a NOMINAL offset of %0d units after %0d visits",
                           k, t, rate_widest(k, t), rate_visits[k][t]));
        end
        if (rate_widest(k, t) > widest_all || rate_widest(k, t) < 0)
          widest_all = (rate_widest(k, t) < 0) ? RATE_SPAN + 1 : rate_widest(k, t);
        for (int j = 0; j < RATE_N; j++) begin
          int offset;
          offset = (j >= RATE_SPAN) ? j - RATE_SPAN : RATE_SPAN - j;
          if (rate_gone[k][t][j] < 0)
            kept[offset] = 1'b1;
          else if (rate_gone[k][t][j] > latest[offset]) begin
            latest[offset] = rate_gone[k][t][j];
            slowest[offset] = t;
          end
        end
        if (rate_bits_in[k][t] - rate_bits_out[k][t] > drift || rate_bits_out[k][t] - rate_bits_in[k][t] > drift)
          drift = (rate_bits_in[k][t] > rate_bits_out[k][t]) ? rate_bits_in[k][t] - rate_bits_out[k][t]
                                                               : rate_bits_out[k][t] - rate_bits_in[k][t];
        bits += rate_bits_in[k][t];
      end
      if (bad > 4)
        fail($sformatf("lane %0d: %0d tributaries in all reject NOMINAL", k, bad));
      if (loose_count > 4)
        fail($sformatf("lane %0d: %0d tributaries in all still allow an offset of %0d units", k, loose_count, resolve));
      $display("[%0t] lane %0d: %0d tributaries reject NOMINAL, %0d others still allow an offset of %0d units or more",
               $time, k, bad, loose_count, resolve);
      $display("[%0t] lane %0d: NOMINAL offsets allowed by every tributary %b (-%0d to +%0d)",
               $time, k, allowed, RATE_SPAN, RATE_SPAN);
      for (int d = 1; d <= RATE_SPAN; d++)
        if (kept[d])
          $display("[%0t] lane %0d: an offset of %0d units is still allowed", $time, k, d);
        else
          $display("[%0t] lane %0d: offsets of %0d units rejected by visit %0d at the latest (multiframe %.1f, tributary %0d at %0d ppm)",
                   $time, k, d, latest[d], real'(latest[d]) * real'(tributaries(k)) / real'(MF_BYTES),
                   slowest[d], cfg_ppm[k][slowest[d]]);
      $display("[%0t] lane %0d: %0d payload bits in, bits out within %0d of them on every tributary",
               $time, k, bits, drift);
    end
    $display("FIGURE drop_nominal_offset_allowed_units %0d", widest_all);
  endfunction

  // Drop timing across pointer steps. The checker holds a tributary that
  // takes steps to the specification's bound around a smooth clock at its
  // mean rate, which each step moves by one VC byte (Drop path, Pointer
  // steps), and the others to the 32 bits of the interface.
  event        fetch_timing;
  real         timing_static [4];
  int          timing_static_trib [4];
  int          timing_static_count [4];
  real         timing_step [4];
  int          timing_step_trib [4];
  int          timing_step_count [4];
  real         timing_bound_static;
  real         timing_bound_step [4];

  function automatic logic takes_steps(int kind);
    return kind == K_INCDEC || kind == K_FAST || kind == K_SLOW || kind == K_RUSH || kind == K_DECBIP;
  endfunction

  // Mean VC bytes per multiframe that a kind's pointer steps add
  function automatic real step_bytes(int kind);
    case (kind)
      K_FAST:   return 0.25;
      K_SLOW:   return -0.25;
      K_RUSH:   return -0.125;
      K_DECBIP: return 0.125;
      default:  return 0.0;
    endcase
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_timing
    always @(load_settings)
      for (int t = 0; t < 84; t++) begin
        g_lane[k].u_drop.stepping[t] = takes_steps(cfg_kind[k][t]);
        g_lane[k].u_drop.step_bytes[t] = step_bytes(cfg_kind[k][t]);
      end

    always @(fetch_timing) begin
      timing_static[k] = g_lane[k].u_drop.static_worst;
      timing_static_trib[k] = g_lane[k].u_drop.static_worst_trib;
      timing_static_count[k] = g_lane[k].u_drop.static_measured;
      timing_step[k] = g_lane[k].u_drop.step_worst;
      timing_step_trib[k] = g_lane[k].u_drop.step_worst_trib;
      timing_step_count[k] = g_lane[k].u_drop.step_measured;
      timing_bound_step[k] = g_lane[k].u_drop.across_steps();
      if (k == 0)
        timing_bound_static = g_lane[k].u_drop.BETWEEN_STEPS;
    end
  end

  // Print the widest drop timing of each lane, and of the run with steps
  task automatic timing_report(bit figure = 1'b1);
    real worst = 0.0;
    -> fetch_timing;
    #1;
    for (int k = 0; k < 4; k++) begin
      $display("[%0t] lane %0d: drop timing within %.1f bits of a smooth clock on %0d static tributaries (tributary %0d), bound %.0f",
               $time, k, timing_static[k], timing_static_count[k], timing_static_trib[k], timing_bound_static);
      if (timing_step_count[k] > 0)
        $display("[%0t] lane %0d: drop timing within %.1f bits on %0d tributaries with pointer steps (tributary %0d), bound %.1f",
                 $time, k, timing_step[k], timing_step_count[k], timing_step_trib[k], timing_bound_step[k]);
      if (timing_step[k] > worst)
        worst = timing_step[k];
    end
    if (figure)
      $display("FIGURE drop_step_timing_bits %.1f", worst);
  endtask

  // Long drop run: static tributaries at -900 to +900 ppm on all four lanes,
  // NOMINAL measured on every dropped tributary
  task automatic run_drop_rate();
    logic [83:0]    adds [4];
    counter_rules_t rules [4];
    longint         start;
    int             multiframes = 160;
    int             resolve = 1;
    int             with_adds = 0;
    int             with_ndf = 0;
    void'($value$plusargs("multiframes=%d", multiframes));
    void'($value$plusargs("resolve=%d", resolve));
    void'($value$plusargs("adds=%d", with_adds));
    void'($value$plusargs("ndf=%d", with_ndf));
    watchdog_cycles = longint'(multiframes + 4) * MF;
    set_lane(0, 1'b0, 0, 0, 0);
    set_lane(1, 1'b0, 782, 0, 0);
    set_lane(2, 1'b1, 0, 391, 782);
    set_lane(3, 1'b1, 100, 100, 100);
    for (int k = 0; k < 4; k++) begin
      spread(k, 900);
      rate_check[k] = every(0, 1, cfg_mode[k] ? 84 : 63);
      adds[k] = '0;
    end

    // Pointer steps on three of every eight tributaries of lanes 1 and 3. Their
    // drop timing is measured from multiframe 8, after the first step of each.
    for (int k = 1; k < 4; k += 2)
      for (int t = 0; t < 84; t++) begin
        case (t % 8)
          1: cfg_kind[k][t] = K_INCDEC;
          3: cfg_kind[k][t] = K_FAST;
          5: cfg_kind[k][t] = K_SLOW;
          default: ;
        endcase
        if (cfg_kind[k][t] != K_STATIC)
          rate_check[k][t] = 1'b0;
      end

    // Added tributaries on every lane, with the framer as in the workload
    if (with_adds != 0)
      workload_adds(adds);

    // New pointers by NDF on every fourth tributary of lanes 0 and 2, a few
    // bytes ahead on some and back on others and returning four multiframes
    // later. The interface promises no drop timing across a new pointer, so
    // these are left out of the timing check.
    if (with_ndf != 0)
      for (int k = 0; k < 4; k += 2)
        for (int t = 2; t < tributaries(k); t += 4) begin
          cfg_kind[k][t] = K_JUMP;
          cfg_jump[k][t] = ((t % 8 == 2) ? 1 : -1) * (cfg_mode[k] ? 2 : 3);
          rate_check[k][t] = 1'b0;
        end

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(13);
    start = cycle;
    loop_start(4'hF, start + MF);
    rate_start(4'hF, start + MF);
    progress($sformatf("NOMINAL followed from multiframe 1 to %0d", multiframes));
    wait_until_cycle(start + 2 * MF + MF / 2);
    wait_quiet((with_ndf != 0) ? 4'hF : 4'hA, 1000);
    cfg_events[1] = 1'b1;
    cfg_events[3] = 1'b1;
    progress("pointer steps on lanes 1 and 3");
    if (with_ndf != 0) begin
      cfg_events[0] = 1'b1;
      cfg_events[2] = 1'b1;
      progress("new pointers by NDF on lanes 0 and 2");
    end
    if (with_adds != 0)
      progress("tributaries added on all four lanes");
    wait_until_cycle(start + 8 * MF);
    for (int k = 1; k < 4; k += 2)
      for (int t = 0; t < tributaries(k); t++)
        if (takes_steps(cfg_kind[k][t]))
          rate_check[k][t] = 1'b1;
    progress("drop timing of the tributaries with pointer steps measured from here");
    for (int m = 16; m < multiframes; m += 16) begin
      wait_until_cycle(start + longint'(m) * MF);
      rate_progress();
    end
    wait_until_cycle(start + longint'(multiframes) * MF);
    rate_progress();
    rate_report(resolve);
    loop_report();
    timing_report();

    // No tributary may slip, pointer steps and new pointers included
    for (int k = 0; k < 4; k++) begin
      rules[k] = rules_clean();
      rules[k].drop_slip_exact = 1'b1;
    end
    check_counters(4'hF, rules, test);
    final_checks(4'hF, 4'hF, 4'hF);
  endtask

  // Drop store overflow aimed at one tributary. By the specification's
  // Overflow bound only an SPE cut short before a decrement's V3 byte can
  // reach C + 37, so the run needs a store below 89 bits. The VC-4 of lane 1
  // is cut 21 bytes short at the end of the V2 frame of the multiframe in
  // which the target decrements, as a new AU-4 pointer 7 steps back does.
  // The target's last byte of that frame and its V3 byte, which carries VC
  // data, then reach the store 60 lane bytes apart with no visit between.
  // Its pointer puts the 31st and 32nd data bytes of a sub-frame in those two
  // bytes, where its fill is highest. The cut removes the last byte of the
  // frame of every tributary with t mod 3 = 2, so these carry AIS, and the
  // other tributaries' pointers put their R byte there. At this run's
  // calendar phase only tributaries with K - M = -1 or 2 get no visit in the
  // 51 or 60 lane bytes between the two, and tributary 7 is one of them.
  localparam int OVF_LANE = 1;
  localparam int OVF_TRIB = 7;
  localparam int OVF_CUT = 21;
  localparam int OVF_AU = 0;

  logic   ovf_armed = 1'b0;
  longint ovf_cycle = 0;
  longint ovf_last = -1;
  longint ovf_v3 = -1;

  // The target's lane bytes around the cut. The block counts its own cycles
  // from time 0, as the bench's cycle count does.
  always @(posedge clk_core) begin
    ovf_cycle++;
    if (ovf_armed && traffic_on && sdh_in_strobe === 1'b1 && src_trib[OVF_LANE] == OVF_TRIB) begin
      if (src_tu_frame[OVF_LANE] == 1)
        ovf_last = ovf_cycle;
      else if (src_tu_frame[OVF_LANE] == 2 && src_tu_index[OVF_LANE] == 0 && ovf_v3 < 0
               && g_lane[OVF_LANE].u_source.cut_done[0])
        ovf_v3 = ovf_cycle;
    end
  end

  // The target's overflow after cycle from, as the drop specification's Event
  // record counts it: DROP_SLIP for the multiframe that its next V1 byte
  // closes and none for the next, and one break of its dropped PRBS-15 within
  // that record with none elsewhere on the lane
  task automatic overflow_record(longint from);
    longint v1;
    longint counted [2];
    longint closes;
    int     breaks = 0;
    int     stray = 0;

    // DROP_SLIP for the multiframe that the next V1 byte closes, and none in the next
    v1 = v1_at[OVF_LANE][OVF_TRIB];
    while (v1_at[OVF_LANE][OVF_TRIB] == v1)
      @(posedge clk_core);
    closes = v1_at[OVF_LANE][OVF_TRIB];
    wait_until_cycle(closes + 7 * 200);
    counted[0] = obs_cnt[OVF_LANE][OVF_TRIB][6];
    read_counter(OVF_LANE, OVF_TRIB, 1'b1);
    counted[0] = obs_cnt[OVF_LANE][OVF_TRIB][6] - counted[0];
    while (v1_at[OVF_LANE][OVF_TRIB] == closes)
      @(posedge clk_core);
    wait_until_cycle(v1_at[OVF_LANE][OVF_TRIB] + 7 * 200);
    counted[1] = obs_cnt[OVF_LANE][OVF_TRIB][6];
    read_counter(OVF_LANE, OVF_TRIB, 1'b1);
    counted[1] = obs_cnt[OVF_LANE][OVF_TRIB][6] - counted[1];
    progress($sformatf("lane %0d tributary %0d: DROP_SLIP %0d for the multiframe of the overflow, %0d for the next (expected 1 and 0)",
                       OVF_LANE, OVF_TRIB, counted[0], counted[1]));
    if (counted[0] != 1 || counted[1] != 0)
      fail($sformatf("%s: tributary %0d counts DROP_SLIP %0d and %0d around the overflow, expected 1 and 0",
                     test, OVF_TRIB, counted[0], counted[1]));

    // One break of the dropped PRBS-15, in the target alone and within its record
    foreach (uf_breaks[i])
      if (uf_breaks[i].trib == OVF_TRIB && uf_breaks[i].at > from && uf_breaks[i].at < closes + 18)
        breaks++;
      else begin
        stray++;
        fail($sformatf("%s: lane %0d tributary %0d breaks its dropped PRBS-15 at cycle %0d, outside the target's record from %0d to %0d",
                       test, OVF_LANE, uf_breaks[i].trib, uf_breaks[i].at, from, closes + 18));
      end
    progress($sformatf("lane %0d: %0d breaks of the dropped PRBS-15 in tributary %0d within its record, %0d elsewhere",
                       OVF_LANE, breaks, OVF_TRIB, stray));
    if (breaks != 1)
      fail($sformatf("%s: %0d breaks of tributary %0d's dropped PRBS-15 within its record, expected one", test,
                     breaks, OVF_TRIB));
  endtask

  // Lanes and traffic of the overflow runs. On lane 1 the tributaries that
  // lose a byte to the cut carry AIS, the others have their R byte there,
  // and the target decrements in the fourth multiframe after the events are on.
  task automatic overflow_traffic(int target_pointer, output logic [83:0] dropped, output longint start);
    logic [83:0] adds [4];
    set_lane(0, 1'b0, 100, 0, 0);
    set_lane(1, 1'b0, OVF_AU, 0, 0);
    set_lane(2, 1'b1, 0, 200, 400);
    set_lane(3, 1'b1, 300, 300, 300);
    for (int k = 0; k < 4; k++) begin
      spread(k, 300);
      rate_check[k] = every(0, 1, cfg_mode[k] ? 84 : 63);
      adds[k] = '0;
    end

    dropped = '0;
    for (int t = 0; t < 63; t++) begin
      cfg_ptr[1][t] = 35 * (t % 4);
      if (t % 3 == 2) begin
        cfg_kind[1][t] = K_AIS_ALL;
        rate_check[1][t] = 1'b0;
      end else
        dropped[t] = 1'b1;
    end
    cfg_ptr[1][OVF_TRIB] = target_pointer;
    cfg_kind[1][OVF_TRIB] = K_DECBIP;
    rate_check[1][OVF_TRIB] = 1'b0;
    cfg_cut_trib[1][0] = OVF_TRIB;
    cfg_cut_bytes[1][0] = OVF_CUT;

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(29);
    start = cycle;
    loop_start(4'hF, start + MF);

    // Turn the events on
    wait_until_cycle(start + 2 * MF + MF / 2);
    wait_quiet(4'hF, 1000);
    cfg_events[1] = 1'b1;
    clear_counters(4'hF);
  endtask

  // Counters, fills and locks at the end of the overflow runs
  task automatic overflow_end(longint start, logic [83:0] dropped, counter_rules_t rules [4], logic [3:0] steady);
    wait_until_cycle(start + 9 * MF);
    check_counters(4'hF, rules, test);
    loop_report(steady);
    for (int t = 0; t < 63; t++)
      if (dropped[t] && !drop_lock[OVF_LANE][t])
        fail($sformatf("lane %0d tributary %0d never locked to its dropped PRBS", OVF_LANE, t));
    final_checks(4'hF, 4'hF, 4'b1101);
  endtask

  task automatic run_overflow();
    logic [83:0]    dropped;
    counter_rules_t rules [4];
    longint         start;
    longint         visit;
    int             fill;
    watchdog_cycles = 11 * MF;
    if (store_bits >= 89) begin
      fail($sformatf("overflow: no input can overflow a %0d-bit drop store (the specification's Overflow bound, C + 37 = %0d bits), so the run needs +store_bits below 89",
                     store_bits, loop_c + 37));
      return;
    end
    overflow_traffic(35 * (OVF_TRIB % 4) + 2, dropped, start);
    uf_start(OVF_LANE, dropped);
    ovf_armed = 1'b1;
    progress($sformatf("lane %0d tributary %0d decrements in the fourth multiframe from here, with a cut SPE before its V3 byte",
                       OVF_LANE, OVF_TRIB));
    for (int k = 0; k < 4; k++) begin
      rules[k] = rules_clean();
      rules[k].drop_slip_exact = 1'b1;
    end

    // The aim: the visit that takes the last byte before the cut takes V3 too
    while (ovf_v3 < 0 && cycle < start + 9 * MF)
      @(posedge clk_core);
    if (ovf_v3 < 0 || loop_base[OVF_LANE] < 0) begin
      fail("overflow: the cut SPE or the target's V3 byte never came");
      return;
    end
    visit = ovf_last + LOOP_TAKEN + modulo(loop_base[OVF_LANE] + 7 * OVF_TRIB - ovf_last - LOOP_TAKEN, 7 * 63);
    wait_until_cycle(ovf_v3 + LOOP_TAKEN + 1);
    fill = loop_f0[OVF_LANE][OVF_TRIB][0] + loop_fill[OVF_LANE][OVF_TRIB];
    progress($sformatf("lane %0d tributary %0d: last byte before the cut at cycle %0d, V3 at %0d, next visit's byte at %0d, fill %0d bits with V3 (C + %0d) in a %0d-bit store",
                       OVF_LANE, OVF_TRIB, ovf_last, ovf_v3, visit, fill, fill - loop_c, store_bits));
    if (visit < ovf_v3 + LOOP_TAKEN)
      fail($sformatf("overflow: a visit of tributary %0d takes its last byte before the cut without its V3 byte", OVF_TRIB));
    if (loop_left[OVF_LANE][OVF_TRIB] != 1 || loop_failed[OVF_LANE][OVF_TRIB] || fill <= store_bits)
      fail($sformatf("overflow: the leak accumulator does not put tributary %0d above %0d bits with its V3 byte",
                     OVF_TRIB, store_bits));

    // The target's fill leaves the accumulator's count at the overflow
    loop_failed[OVF_LANE][OVF_TRIB] = 1'b1;
    exp_drop_slip[OVF_LANE][OVF_TRIB] = 1;

    overflow_record(ovf_v3);

    overflow_end(start, dropped, rules, 4'b1101);
  endtask

  // Drop store overflow at a tributary's start. A tributary starts with no
  // credit, so by the drop specification's Desynchronizer its first byte
  // leaves at the second visit after the one that sets running, and until
  // then the store keeps every bit written since its V5 byte. With ENABLE
  // raised in the V3 frame before the target's decrement multiframe, the
  // target is dropped from its next V1 byte and writes from its V5 byte, which
  // pointer 26 puts 8 bytes before V3. The cut SPE of run overflow then brings
  // its 7th and 8th data bytes (V2 frame byte 35 and V3) to one visit, so the
  // store holds 8 data bytes, 64 bits, when V3 is written.
  localparam int START_PTR = 26;

  logic   start_armed = 1'b0;
  logic   start_disabled = 1'b0;
  logic   start_enabled = 1'b0;
  logic   start_full = 1'b0;
  longint start_cycle = 0;
  int     start_bytes_off = 0;
  longint start_v5 = -1;
  longint start_dropped = -1;
  int     start_fill = 0;

  // The target's lane bytes from its V5 byte to V3, and its first dropped
  // byte, on a cycle count of the block's own, as for run overflow
  always @(posedge clk_core) begin
    start_cycle++;
    if (start_armed && traffic_on && sdh_in_strobe === 1'b1 && src_trib[OVF_LANE] == OVF_TRIB) begin
      if (start_disabled)
        start_bytes_off++;
      else if (start_enabled && src_tu_frame[OVF_LANE] == 1 && src_tu_index[OVF_LANE] == START_PTR + 1 && start_v5 < 0)
        start_v5 = start_cycle;
      if (start_v5 >= 0 && !start_full) begin
        start_fill += src_trib_bits[OVF_LANE];
        start_full = src_tu_frame[OVF_LANE] == 2 && src_tu_index[OVF_LANE] == 0;
      end
    end
    if (start_enabled && start_dropped < 0 && trib_drop_valid[OVF_LANE] === 1'b1
        && int'(trib_drop_num[7*OVF_LANE+:7]) == OVF_TRIB)
      start_dropped = start_cycle;
  end

  task automatic run_start_overflow();
    logic [83:0]    dropped;
    counter_rules_t rules [4];
    longint         start;
    longint         visit;
    watchdog_cycles = 11 * MF;
    if (store_bits >= 64) begin
      fail($sformatf("start_overflow: the aimed start holds 64 bits at its V3 byte, which a %0d-bit drop store keeps, so the run needs +store_bits below 64",
                     store_bits));
      return;
    end
    overflow_traffic(START_PTR, dropped, start);
    ovf_armed = 1'b1;
    for (int k = 0; k < 4; k++) begin
      rules[k] = rules_clean();
      rules[k].drop_slip_exact = 1'b1;
    end

    // ENABLE low for 100 slots in the V3 frame of the multiframe before
    while (g_lane[OVF_LANE].u_source.mf_count[OVF_TRIB] < 3
           || !(sdh_in_strobe === 1'b1 && src_trib[OVF_LANE] == OVF_TRIB && src_tu_frame[OVF_LANE] == 2))
      @(posedge clk_core);
    progress($sformatf("lane %0d tributary %0d decrements in the next multiframe, ENABLE of lane %0d low for 100 slots",
                       OVF_LANE, OVF_TRIB, OVF_LANE));
    start_armed = 1'b1;
    loop_on[OVF_LANE] = 1'b0;

    // Write LANE_CTRL without write_lane_ctrl, which restarts the source's
    // receiver model on a disabled lane. The demapper keeps its pointers while
    // the lane is disabled, and the target's decrement must be counted. The
    // window holds no V1 or V2 byte and no event of lane 1.
    apb_write(a_lane_ctrl(OVF_LANE), {29'h0, 1'b0, cfg_mode[OVF_LANE], 1'b0});
    start_disabled = 1'b1;
    wait_cycles(7 * 100);

    // Restart what follows the dropped streams of lane 1, then raise ENABLE
    drop_restart[OVF_LANE] = 1'b1;
    @(posedge clk_core);
    drop_restart[OVF_LANE] = 1'b0;
    loop_start(4'b0010, cycle);
    uf_start(OVF_LANE, dropped);
    start_disabled = 1'b0;
    start_enabled = 1'b1;
    apb_write(a_lane_ctrl(OVF_LANE), {29'h0, 1'b1, cfg_mode[OVF_LANE], 1'b0});
    if (start_bytes_off == 0)
      fail($sformatf("start_overflow: no byte of tributary %0d passed while ENABLE was low", OVF_TRIB));

    // The aim: no byte sent before the visit that takes V3, which takes the last byte before the cut too
    while (ovf_v3 < 0 && cycle < start + 9 * MF)
      @(posedge clk_core);
    if (ovf_v3 < 0 || start_v5 < 0 || loop_base[OVF_LANE] < 0) begin
      fail("start_overflow: the target's V5 byte, the cut SPE or its V3 byte never came");
      return;
    end
    visit = ovf_last + LOOP_TAKEN + modulo(loop_base[OVF_LANE] + 7 * OVF_TRIB - ovf_last - LOOP_TAKEN, 7 * 63);
    wait_until_cycle(visit + 1);
    progress($sformatf("lane %0d tributary %0d: V5 byte at cycle %0d, last byte before the cut at %0d, V3 at %0d, first byte dropped at %0d, %0d bits written with V3 (C + %0d) in a %0d-bit store",
                       OVF_LANE, OVF_TRIB, start_v5, ovf_last, ovf_v3, start_dropped, start_fill, start_fill - loop_c, store_bits));
    if (visit < ovf_v3 + LOOP_TAKEN)
      fail($sformatf("start_overflow: a visit of tributary %0d takes its last byte before the cut without its V3 byte", OVF_TRIB));
    if (start_dropped >= 0 && start_dropped < visit)
      fail($sformatf("start_overflow: tributary %0d dropped a byte at cycle %0d, before the visit that takes V3", OVF_TRIB,
                     start_dropped));
    if (start_fill <= store_bits)
      fail($sformatf("start_overflow: tributary %0d holds only %0d bits with its V3 byte", OVF_TRIB, start_fill));
    exp_drop_slip[OVF_LANE][OVF_TRIB] = 1;

    overflow_record(ovf_v3);

    overflow_end(start, dropped, rules, 4'hF);
  endtask


  // Exact drop streams. Each dropped bit of a watched tributary must be the
  // next bit of the far end's PRBS-15, where the only bits allowed to be
  // missing are those that the source mapped into the bytes of a cut SPE.
  // The place of a stream in the sequence comes from its first 15 bits, and
  // again after every break.
  localparam int PRBS_PERIOD = 32767;

  logic [14:0] prbs_state [PRBS_PERIOD];
  int          prbs_place [32768];
  logic [83:0] exact_watch [4] = '{default: '0};
  int          exact_loaded [4][84];
  logic [14:0] exact_history [4][84];
  longint      exact_next [4][84];
  longint      exact_first [4][84];
  longint      exact_bits [4][84];
  longint      exact_skipped [4][84];
  int          exact_breaks [4][84];
  longint      exact_broke_at [4][84];
  int          exact_notes [4];
  int          exact_shown [4];

  // Rises of ENABLE that the exact streams are held to: the cycle from which
  // the lane sees the rise, and for each tributary the source's bit count at
  // its first V1 byte whose slot ends at or after that cycle, and at the
  // first V5 byte after its first V1 byte whose slot starts after it
  longint      rise_land [4] = '{default: -1};
  longint      rise_low [4][84];
  longint      rise_high [4][84];
  longint      rise_v1_at [4][84];
  logic        rise_started [4][84];
  int          rise_good [4];

  initial begin
    logic [14:0] s;
    s = 15'h0001;
    for (int i = 0; i < PRBS_PERIOD; i++) begin
      prbs_state[i] = s;
      prbs_place[s] = i;
      s = {s[13:0], s[14] ^ s[13]};
    end
  end

  // Watch the lanes in the mask from their next dropped bit on
  function automatic void exact_start(logic [3:0] lanes);
    for (int k = 0; k < 4; k++) begin
      if (!lanes[k])
        continue;
      exact_watch[k] = '0;
      for (int t = 0; t < tributaries(k); t++)
        exact_watch[k][t] = 1'b1;
      exact_notes[k] = 0;
      exact_shown[k] = 0;
      rise_good[k] = 0;
      for (int t = 0; t < 84; t++) begin
        exact_loaded[k][t] = 0;
        exact_next[k][t] = 0;
        exact_first[k][t] = -1;
        exact_bits[k][t] = 0;
        exact_skipped[k][t] = 0;
        exact_breaks[k][t] = 0;
        rise_low[k][t] = -1;
        rise_high[k][t] = -1;
        rise_v1_at[k][t] = -1;
        rise_started[k][t] = 1'b0;
      end
    end
  endfunction

  // Give the first failures of each lane in full and count the others
  function automatic void exact_fail(int k, string text);
    if (exact_shown[k] < 6)
      fail(text);
    else begin
      errors++;
      unshown++;
    end
    exact_shown[k]++;
  endfunction

  // The place of a stream is known: hold its first bits after a rise to
  // the V1 byte and the V5 byte that bound them
  function automatic void exact_found(int k, int t, longint first);
    if (exact_first[k][t] >= 0) begin
      if (exact_notes[k] < 12)
        $display("[%0t] lane %0d tributary %0d: dropped stream resumes at bit %0d of the far end's payload, %0d bits on from the break",
                 $time, k, t, first, first - exact_broke_at[k][t]);
      exact_notes[k]++;
      return;
    end
    exact_first[k][t] = first;
    if (rise_land[k] < 0)
      return;
    if (rise_low[k][t] < 0)
      exact_fail(k, $sformatf("lane %0d tributary %0d: the first bits dropped after ENABLE rose at cycle %0d are bits %0d to %0d of its payload, dropped before its next V1 byte",
                     k, t, rise_land[k], first, first + 14));
    else if (first <= rise_low[k][t])
      exact_fail(k, $sformatf("lane %0d tributary %0d: the first bits dropped after ENABLE rose at cycle %0d are bits %0d to %0d of its payload, received before its V1 byte of cycle %0d (bits from %0d on)",
                     k, t, rise_land[k], first, first + 14, rise_v1_at[k][t], rise_low[k][t] + 1));
    else if (rise_high[k][t] >= 0 && first > rise_high[k][t] + 1)
      exact_fail(k, $sformatf("lane %0d tributary %0d: the first bit dropped after ENABLE rose at cycle %0d is bit %0d of its payload, after bit %0d, the first after the V5 byte that follows its V1 byte",
                     k, t, rise_land[k], first, rise_high[k][t] + 1));
    else
      rise_good[k]++;
  endfunction

  function automatic void exact_break(int k, int t, longint n);
    exact_breaks[k][t]++;
    exact_broke_at[k][t] = n;
    if (exact_breaks[k][t] == 1)
      exact_fail(k, $sformatf("lane %0d tributary %0d: dropped bit at cycle %0d is not bit %0d of the far end's payload, %0d bits in order before it",
                     k, t, cycle, n, exact_bits[k][t]));
  endfunction

  // One dropped bit of a watched tributary. made is the source's count of
  // the tributary's bits so far, which tells the place within the period.
  function automatic void exact_bit(int k, int t, logic b, logic [14:0] seed, longint made, longint lost_from,
                                    longint lost_to);
    longint n;
    logic   expected;
    exact_history[k][t] = {exact_history[k][t][13:0], b};
    if (exact_next[k][t] == 0) begin
      exact_loaded[k][t]++;
      if (exact_loaded[k][t] < 15 || exact_history[k][t] == '0)
        return;
      n = modulo(longint'(prbs_place[exact_history[k][t]]) - longint'(prbs_place[seed]), PRBS_PERIOD);
      n = made - modulo(made - n, PRBS_PERIOD);
      exact_found(k, t, n - 14);
      exact_next[k][t] = n + 1;
      return;
    end

    // Step over the bits of the bytes cut
    n = exact_next[k][t];
    if (n >= lost_from && n <= lost_to) begin
      exact_skipped[k][t] += lost_to - lost_from + 1;
      n = lost_to + 1;
    end
    expected = prbs_state[int'(modulo(longint'(prbs_place[seed]) + n, PRBS_PERIOD))][0];
    if (b !== expected) begin
      exact_break(k, t, n);
      exact_next[k][t] = 0;
      exact_loaded[k][t] = 1;
      return;
    end
    exact_bits[k][t]++;
    exact_next[k][t] = n + 1;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_exact
    always @(posedge clk_core) begin
      int t;
      if (exact_watch[k] != '0 && trib_drop_valid[k] === 1'b1 && !$isunknown(trib_drop_num[7*k+:7])) begin
        t = int'(trib_drop_num[7*k+:7]);
        if (t < 84 && exact_watch[k][t])
          for (int i = 7; i >= 0; i--)
            exact_bit(k, t, trib_drop_data[8*k+i], g_lane[k].u_source.seed[t], g_lane[k].u_source.made[t],
                      g_lane[k].u_source.lost_from[t], g_lane[k].u_source.lost_to[t]);
      end
    end
  end

  // Note the V1 and V5 bytes that bound the first bits after a rise
  function automatic void rise_note(int k);
    int t;
    t = src_trib[k];
    if (rise_land[k] < 0 || t < 0)
      return;
    if (src_trib_v1[k]) begin
      if (rise_low[k][t] < 0 && cycle + 6 >= rise_land[k]) begin
        rise_low[k][t] = src_trib_made[k];
        rise_v1_at[k][t] = cycle;
      end
      if (cycle > rise_land[k])
        rise_started[k][t] = 1'b1;
    end else if (src_trib_v5[k] && rise_started[k][t] && rise_high[k][t] < 0) begin
      rise_high[k][t] = src_trib_made[k];
    end
  endfunction

  // Every watched tributary of the lanes in the mask: no break, bits
  // checked, and the bytes cut stepped over where the source lost bits
  task automatic exact_report(logic [3:0] lanes, logic need_skip);
    for (int k = 0; k < 4; k++) begin
      longint bits = 0;
      int     broken = 0;
      int     unseen = 0;
      int     skipped = 0;
      int     lost = 0;
      if (!lanes[k])
        continue;
      for (int t = 0; t < tributaries(k); t++) begin
        bits += exact_bits[k][t];
        if (exact_breaks[k][t] != 0)
          broken++;
        if (exact_first[k][t] < 0) begin
          unseen++;
          fail($sformatf("lane %0d tributary %0d: no dropped stream found to check", k, t));
        end
        if (lost_range(k, t) > 0) begin
          lost++;
          if (exact_skipped[k][t] > 0)
            skipped++;
          else if (need_skip)
            fail($sformatf("lane %0d tributary %0d: the check never reached its %0d lost bits", k, t, lost_range(k, t)));
        end
      end
      if (broken != 0)
        fail($sformatf("lane %0d: dropped streams broke on %0d tributaries", k, broken));
      progress($sformatf("lane %0d: %0d dropped bits checked exactly, %0d tributaries broke, %0d unchecked, %0d of %0d tributaries that lost bits stepped over them",
                         k, bits, broken, unseen, skipped, lost));
    end
  endtask

  function automatic longint lost_range(int k, int t);
    longint from;
    longint to;
    case (k)
      0: {from, to} = {g_lane[0].u_source.lost_from[t], g_lane[0].u_source.lost_to[t]};
      1: {from, to} = {g_lane[1].u_source.lost_from[t], g_lane[1].u_source.lost_to[t]};
      2: {from, to} = {g_lane[2].u_source.lost_from[t], g_lane[2].u_source.lost_to[t]};
      default: {from, to} = {g_lane[3].u_source.lost_from[t], g_lane[3].u_source.lost_to[t]};
    endcase
    return (from < 0) ? 0 : to - from + 1;
  endfunction

  function automatic int lost_v1_count(int k, int v);
    case (k)
      0: return g_lane[0].u_source.lost_v1[v];
      1: return g_lane[1].u_source.lost_v1[v];
      2: return g_lane[2].u_source.lost_v1[v];
      default: return g_lane[3].u_source.lost_v1[v];
    endcase
  endfunction

  function automatic int lost_v5(int k, int v);
    case (k)
      0: return g_lane[0].u_source.lost_v5[v];
      1: return g_lane[1].u_source.lost_v5[v];
      2: return g_lane[2].u_source.lost_v5[v];
      default: return g_lane[3].u_source.lost_v5[v];
    endcase
  endfunction

  // Start the traffic of a run whose tributaries take their first pointer
  // by NDF enabled. The design counts that NDF in LOP (drop specification,
  // Demapper), where the receiver model does not, so the counters of the
  // lanes in the mask are cleared once the V1 bytes of multiframe 1 have
  // counted it. No tributary is added.
  task automatic start_after_ndf(logic [3:0] modes, int phase_shift, logic [3:0] lanes, output longint start);
    logic [83:0] adds [4];
    for (int k = 0; k < 4; k++) begin
      cfg_ndf_first[k] = 1'b1;
      adds[k] = '0;
    end
    power_on_reset();
    program_lanes(modes, adds);
    start_traffic(phase_shift);
    start = cycle;
    wait_until_cycle(start + MF + MF / 8);
    clear_counters(lanes);
    progress("counters cleared");
  endtask

  // An SPE cut short by an early J1 byte, on a TU-12 lane and on one STS-1
  // of a VT1.5 lane, and a later cut of the V2 frame after a justification
  // on another TU-12 SPE and STS-1
  task automatic run_vc_cut();
    counter_rules_t rules [4];
    longint         start;
    longint         expected_bip;
    int             cut_frame = 10;
    int             base;
    int             step_trib [2][8];
    int             step_lane [2] = '{0, 3};
    int             first_cut_v5;
    watchdog_cycles = 8 * MF;
    set_lane(0, 1'b0, 0, 0, 0);
    set_lane(1, 1'b0, 300, 0, 0);
    set_lane(2, 1'b1, 0, 200, 400);
    set_lane(3, 1'b1, 100, 100, 100);
    for (int k = 0; k < 4; k++) begin
      spread(k, 300);
      rate_check[k] = '0;
    end

    // The VC-4 of lane 0 ends after TU byte 26 of tributary 0 in VC frame
    // 10, the V3 frame of multiframe 2, so tributary 0 loses bytes 27 to 35
    // and every other tributary bytes 26 to 35. +cut_frame=N moves the cut
    // to another frame. The pointers that would put V5 among the bytes cut
    // are moved back by 20.
    void'($value$plusargs("cut_frame=%d", cut_frame));
    base = 35 * ((cut_frame + 3) % 4) - 1;
    cfg_ptr[0][0] = 84;
    for (int t = 1; t < 63; t++)
      if (cfg_ptr[0][t] >= base + 24 && cfg_ptr[0][t] <= base + 37)
        cfg_ptr[0][t] = (cfg_ptr[0][t] + 120) % 140;
    cfg_cut_frame[0][0] = cut_frame;
    cfg_cut_at[0][0] = trib_spe_pos(1'b0, 0, 6, 2) + 1;

    // STS-1 1 of lane 2 ends after TU byte 19 of tributary 28
    base = 26 * ((cut_frame + 3) % 4) - 1;
    for (int t = 28; t < 56; t++)
      if (cfg_ptr[2][t] >= base + 17 && cfg_ptr[2][t] <= base + 28)
        cfg_ptr[2][t] = (cfg_ptr[2][t] + 84) % 104;
    cfg_cut_frame[2][1] = cut_frame;
    cfg_cut_at[2][1] = trib_spe_pos(1'b1, 28, 6, 1) + 1;

    // Justify eight tributaries of lane 0 and of STS-1 0 of lane 3 in
    // multiframe 3, the first that takes a step after the NDF of multiframe
    // 0, and cut both SPEs right after the J1 byte of VC frame 17. Every
    // tributary there loses its whole V2 frame of multiframe 4, and with it
    // the V5 byte of pointers up to 34 (TU-12) or 25 (VT1.5). The pointers
    // put V3 or the byte after it among the data bytes, or V5 right after V3
    // once the step is made.
    step_trib[0] = '{1, 2, 3, 4, 22, 23, 24, 25};
    step_trib[1] = '{1, 2, 3, 4, 9, 10, 11, 12};
    for (int i = 0; i < 2; i++) begin
      int k = step_lane[i];
      cfg_events[k] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        int t = step_trib[i][j];
        cfg_kind[k][t] = (j % 2 == 0) ? K_FAST : K_SLOW;
        cfg_ptr[k][t] = (j % 4 < 2) ? 10 : cfg_mode[k] ? 28 - j % 4 : 37 - j % 4;
      end
    end
    cfg_later_cut_frame[0][0] = 17;
    cfg_later_cut_at[0][0] = 1;
    cfg_cut_frame[3][0] = 17;
    cfg_cut_at[3][0] = 1;

    // Every tributary is dropped from multiframe 1 or 2
    start_after_ndf(4'b1100, 3, 4'hF, start);
    wait_until_cycle(start + 2 * MF);
    exact_start(4'hF);
    progress("exact drop streams watched on every lane");

    // The first cut of lane 0 loses no V5 byte
    wait_markers(0, 0, 5);
    first_cut_v5 = lost_v5(0, 0);

    // The V1 bytes of multiframe 5 close multiframe 4, and BIP-2 of every
    // V5 byte after the cuts has counted by then
    for (int k = 0; k < 4; k++)
      for (int x = 0; x < vc_count(k); x++)
        wait_markers(k, x, 6);
    wait_cycles(7 * 400);
    for (int k = 0; k < 4; k++) begin
      rules[k] = rules_clean();
      rules[k].drop_slip_exact = 1'b1;
    end
    expected_bip = 0;
    for (int t = 0; t < 84; t++)
      expected_bip += exp_cnt[0][t][0] + exp_cnt[2][t][0];
    progress($sformatf("the receiver model counts %0d BIP-2 errors from the bytes cut on lanes 0 and 2", expected_bip));
    if (expected_bip == 0)
      fail("vc_cut: the bytes cut gave no BIP-2 error to check");
    if (first_cut_v5 != 0)
      fail($sformatf("vc_cut: lane 0 lost %0d V5 bytes in the cut of VC frame %0d", first_cut_v5, cut_frame));
    if (lost_v5(2, 1) != 0)
      fail($sformatf("vc_cut: lane 2 lost %0d V5 bytes in the cut", lost_v5(2, 1)));
    progress($sformatf("the cuts of V2 frames lost %0d V5 bytes on lane 0 and %0d on lane 3",
                       lost_v5(0, 0) - first_cut_v5, lost_v5(3, 0)));
    check_counters(4'hF, rules, test);
    exact_report(4'hF, 1'b1);

    // Name the outcome of every justified tributary
    for (int i = 0; i < 2; i++) begin
      int k = step_lane[i];
      for (int j = 0; j < 8; j++) begin
        int t = step_trib[i][j];
        progress($sformatf("lane %0d tributary %0d (%s from %0d, V2 byte cut after it): %0d bits in order, %0d breaks, BIP %0d counted, %0d expected",
                           k, t, (j % 2 == 0) ? "decrement" : "increment", cfg_ptr[k][t], exact_bits[k][t],
                           exact_breaks[k][t], obs_cnt[k][t][0], exp_cnt[k][t][0]));
        if (exp_cnt[k][t][j % 2 == 0 ? 2 : 1] != 1)
          fail($sformatf("lane %0d tributary %0d: the receiver model counts no pointer step", k, t));
      end
    end
    for (int k = 0; k < 4; k++)
      gap_allowed[k] = '1;
    final_checks(4'hF, 4'hF, 4'hF);
  endtask

  // The slot of the V1 byte of tributary t of lane k in the first
  // multiframe in which the cycle d before it comes at or after not_before
  function automatic longint v1_slot_after(int k, int t, int d, longint not_before);
    longint v1;
    v1 = v1_at[k][t];
    if (v1 < 0)
      return -1;
    while (v1 - d < not_before)
      v1 += 7 * MF_BYTES;
    return v1;
  endfunction

  // Raise ENABLE of lane k so that the lane sees it about d cycles before
  // the slot of the V1 byte of tributary t at cycle v1
  task automatic rise_before_v1(int k, int t, int d, longint v1);
    longint target;
    aim_t   a;
    bit     found = 1'b0;
    if (v1 < 0) begin
      fail($sformatf("lane %0d: no V1 byte of tributary %0d to aim ENABLE at", k, t));
      return;
    end
    target = v1 - d;
    wait_until_cycle(target - 300);
    @(posedge pclk);
    for (int j = 3; j < 400 && !found; j++) begin
      a = aim_from(pclk_edge_at + PCLK_NS * j);
      found = a.clear && a.land <= target && a.land > target - 3;
    end
    if (!found) begin
      fail($sformatf("lane %0d: no pclk edge lands ENABLE %0d cycles before the V1 byte of tributary %0d", k, d, t));
      return;
    end
    exact_start(4'b1 << k);
    rise_land[k] = a.land;
    write_lane_ctrl(k, 1'b0, dut_mode[k], 1'b1, a.setup_end, a.land);
    aim_rises[a.phase]++;
    progress($sformatf("lane %0d: ENABLE rises, seen from cycle %0d (phase %0d), %0d cycles before the slot of the V1 byte of tributary %0d",
                       k, a.land, a.phase, v1 - a.land, t));
  endtask

  // Whether the byte after V1 of a TU-12 at pointer p holds eight payload bits
  function automatic bit data_after_v1(int p);
    int position = (105 - p + 140) % 140;
    return position % 35 >= 3 && position % 35 <= 33;
  endfunction

  // Raise ENABLE of lane k in phase 1 to 3 of the slot of the V1 byte of
  // tributary trib at cycle v1, before the activity decision of that byte,
  // and check that the byte after V1 comes in the slot of the first visit
  // after the rise
  task automatic rise_in_v1_slot(int k, int trib, longint v1, output bit risen);
    aim_t a;
    risen = 1'b0;
    @(posedge pclk);
    for (int j = 3; j < 400 && !risen; j++) begin
      a = aim_from(pclk_edge_at + PCLK_NS * j);
      risen = a.clear && a.slot == v1 && a.phase >= 1 && a.phase <= 3;
    end
    if (!risen) begin
      fail($sformatf("lane %0d: no pclk edge lands ENABLE in the slot of cycle %0d before its activity decision", k, v1));
      return;
    end
    exact_start(4'b1 << k);
    rise_land[k] = a.land;
    write_lane_ctrl(k, 1'b0, dut_mode[k], 1'b1, a.setup_end, a.land);
    aim_rises[a.phase]++;
    progress($sformatf("lane %0d: ENABLE rises, seen from cycle %0d (phase %0d) in the slot of the V1 byte of tributary %0d",
                       k, a.land, a.phase, trib));

    // The byte after V1 meets the first visit after the rise
    while (cycle < v1 + 7 * 62 || slot_phase != 0)
      @(posedge clk_core);
    if (src_trib[k] != trib || src_tu_index[k] != 1)
      fail($sformatf("lane %0d tributary %0d: the byte after V1 is not in the slot of cycle %0d, the first visit after the rise (cycle %0d, tributary %0d byte %0d)",
                     k, trib, v1 + 7 * 63, cycle, src_trib[k], src_tu_index[k]));
  endtask

  // Drop ENABLE of lane k for a few slots and raise it again in the slot of a
  // V1 byte that is also its tributary's calendar slot, between from and to.
  // No byte of that tributary passes while ENABLE is low, so its drop must
  // go on from the first payload bit after the V1 byte (interface document,
  // TU pointer and VC byte positions), which lies in the next byte.
  task automatic rise_in_v1_visit(int k, longint from, longint to);
    longint drop_base = -1;
    longint v1 = -1;
    int     trib = -1;
    bit     risen;
    int     n = 7 * tributaries(k);
    while (drop_base < 0) begin
      @(posedge clk_core);
      if (trib_drop_valid[k] === 1'b1)
        drop_base = cycle - 7 * longint'(trib_drop_num[7*k+:7]);
    end

    // The drop byte of a slot's visit leaves DROP_DELAY - 1 cycles after
    // the cycle at which the bench notes the slot's lane byte
    for (int j = 0; j < 8 && trib < 0; j++)
      for (int t = 0; t < tributaries(k) && trib < 0; t++) begin
        longint c = v1_at[k][t] + j * 7 * MF_BYTES;
        if (v1_at[k][t] < 0 || c < from || c > to || !data_after_v1(cfg_ptr[k][t]))
          continue;
        if (modulo(c + DROP_DELAY - 1 - drop_base - 7 * t, n) == 0) begin
          trib = t;
          v1 = c;
        end
      end
    if (trib < 0) begin
      fail($sformatf("lane %0d: no V1 byte in its calendar slot between cycles %0d and %0d", k, from, to));
      return;
    end

    gap_allowed[k] = '1;
    wait_until_cycle(v1 - 7 * 40);
    write_lane_ctrl(k, 1'b0, dut_mode[k], 1'b0);
    progress($sformatf("lane %0d: ENABLE falls for a few slots before the V1 byte of tributary %0d (pointer %0d), in its calendar slot at cycle %0d",
                       k, trib, cfg_ptr[k][trib], v1));
    rise_in_v1_slot(k, trib, v1, risen);
    if (!risen)
      return;
    wait_cycles(7 * 63 * 15);
    if (rise_v1_at[k][trib] != v1)
      fail($sformatf("lane %0d tributary %0d: V1 byte noted at cycle %0d, the bench aimed at %0d", k, trib,
                     rise_v1_at[k][trib], v1));
    else if (exact_first[k][trib] < 0)
      fail($sformatf("lane %0d tributary %0d: nothing dropped after ENABLE rose in the slot of its V1 byte", k, trib));
    else if (exact_first[k][trib] != rise_low[k][trib] + 1)
      fail($sformatf("lane %0d tributary %0d: the first bit dropped after ENABLE rose in the slot of its V1 byte and visit is bit %0d of its payload, expected bit %0d, the first after that V1 byte",
                     k, trib, exact_first[k][trib], rise_low[k][trib] + 1));
    else
      progress($sformatf("lane %0d tributary %0d: dropped again from bit %0d, the first after its V1 byte, %0d bits in order",
                         k, trib, exact_first[k][trib], exact_bits[k][trib]));
    if (exact_breaks[k][trib] != 0)
      fail($sformatf("lane %0d tributary %0d: the dropped stream broke after the rise in the slot of its V1 byte", k, trib));
  endtask

  // ENABLE raised again shortly before V1 bytes: the first bits dropped are
  // those received after each tributary's next V1 byte
  task automatic run_enable_rise();
    counter_rules_t rules [4];
    longint         start;
    longint         fall;
    longint         last;
    longint         v1 [4];
    logic [3:0]     risen = '0;
    int             rise_trib [4] = '{0, 0, 0, 28};
    int             rise_cycles [4] = '{2, 600, 100, 250};
    watchdog_cycles = 8 * MF;
    set_lane(0, 1'b0, 0, 0, 0);
    set_lane(1, 1'b0, 393, 0, 0);
    set_lane(2, 1'b1, 200, 460, 720);
    set_lane(3, 1'b1, 700, 550, 350);
    for (int k = 0; k < 4; k++) begin
      spread(k, 300);
      rate_check[k] = '0;
      rx_keep[k] = 1'b1;
    end

    // +rise_cycles=N aims every lane N cycles before its V1 byte
    if ($value$plusargs("rise_cycles=%d", rise_cycles[0]))
      rise_cycles = '{rise_cycles[0], rise_cycles[0], rise_cycles[0], rise_cycles[0]};

    start_after_ndf(4'b1100, 5, 4'hF, start);
    wait_until_cycle(start + 2 * MF);
    for (int k = 0; k < 4; k++) begin
      if (k == 1)
        continue;
      gap_allowed[k] = '1;
      write_lane_ctrl(k, 1'b0, dut_mode[k], 1'b0);
    end
    fall = cycle;
    progress("ENABLE falls on lanes 0, 2 and 3");

    // Lane 1 first takes a short fall and a rise in the slot of a V1 byte
    // and visit, and then falls with the others
    rise_in_v1_visit(1, fall, fall + MF / 3);
    write_lane_ctrl(1, 1'b0, dut_mode[1], 1'b0);
    progress("ENABLE falls on lane 1");

    // Half a multiframe later, each lane rises before a V1 byte, the lanes in
    // the order of their V1 bytes and at least 600 cycles apart
    last = fall + MF / 2;
    for (int i = 0; i < 4; i++) begin
      int k = -1;
      for (int j = 0; j < 4; j++)
        if (!risen[j]) begin
          v1[j] = v1_slot_after(j, rise_trib[j], rise_cycles[j], last);
          if (k < 0 || v1[j] < v1[k])
            k = j;
        end
      rise_before_v1(k, rise_trib[k], rise_cycles[k], v1[k]);
      risen[k] = 1'b1;
      last = rise_land[k] + 600;
    end
    aim_report();

    // Every tributary takes up its drop after its next V1 byte, and a slip
    // from a wrong start counts by the V1 byte after that
    wait_until_cycle(last + 2 * MF + MF / 8);
    for (int k = 0; k < 4; k++) begin
      rules[k] = rules_clean();
      rules[k].drop_slip_exact = 1'b1;
    end
    check_counters(4'hF, rules, test);
    exact_report(4'hF, 1'b0);
    for (int k = 0; k < 4; k++) begin
      string offsets = "";
      int    low = 1 << 30;
      int    high = -1;
      for (int t = 0; t < tributaries(k); t++) begin
        int d;
        if (rise_v1_at[k][t] < 0)
          continue;
        d = int'(rise_v1_at[k][t] - rise_land[k]);
        if (d < low)
          low = d;
        if (d > high)
          high = d;
      end
      progress($sformatf("lane %0d: %0d of %0d tributaries started with a bit between their V1 byte and the V5 byte after it, V1 slots %0d to %0d cycles after the rise",
                         k, rise_good[k], tributaries(k), low, high));
      if (rise_good[k] != tributaries(k))
        fail($sformatf("lane %0d: %0d tributaries did not start right after the rise", k, tributaries(k) - rise_good[k]));
    end
    final_checks(4'hF, 4'hF, 4'hF);
  endtask

  // Rises of ENABLE in the slot of a V1 byte after a fall that also takes
  // the visit 63 slots before it (enable_rise_full). The store then holds
  // every bit written since the tributary's last visit before the fall when
  // the byte after V1 meets the first visit after the rise.
  typedef struct {
    int     lane;
    int     trib;
    longint v1;
    longint fall;
    longint rise;
    longint next_bit;
    longint written;
    int     fill;
    int     passed;
  } full_event_t;

  full_event_t full_events [$];
  int          full_trib [4] = '{-1, -1, -1, -1};
  logic        full_past_v1 [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint      full_v5_made [4] = '{-1, -1, -1, -1};

  // Note the source's bit count at the first V5 byte after the V1 byte of
  // each lane's aimed tributary
  always @(posedge clk_core)
    for (int k = 0; k < 4; k++)
      if (full_trib[k] >= 0 && traffic_on && sdh_in_strobe === 1'b1 && src_trib[k] == full_trib[k]) begin
        if (src_trib_v1[k])
          full_past_v1[k] = 1'b1;
        else if (src_trib_v5[k] && full_past_v1[k] && full_v5_made[k] < 0)
          full_v5_made[k] = src_trib_made[k];
      end

  // Payload bits that the source has mapped into tributary t of lane k
  function automatic longint source_made(int k, int t);
    case (k)
      0: return g_lane[0].u_source.made[t];
      1: return g_lane[1].u_source.made[t];
      2: return g_lane[2].u_source.made[t];
      default: return g_lane[3].u_source.made[t];
    endcase
  endfunction

  // Whether a pclk edge from the next one on lands ENABLE in phase 1 to 3 of
  // the slot of cycle v1, as rise_in_v1_slot needs
  function automatic bit v1_slot_aimable(longint v1);
    for (int j = 1; j < 1000; j++) begin
      aim_t a;
      a = aim_from(pclk_edge_at + PCLK_NS * j);
      if (a.land > v1 + 3)
        return 1'b0;
      if (a.clear && a.slot == v1 && a.phase >= 1 && a.phase <= 3)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Take ENABLE of lane k down and up again around the first V1 row after
  // not_before. The candidates are the tributaries with a pointer from
  // lowest to lowest + 4 whose V1 byte falls in their own calendar slot, in
  // a slot where a pclk edge can land the rise, and whose byte after V1 is a
  // data byte 63 slots later. In the order of their V1 bytes, the bench
  // takes the first whose store, once its byte before V1 has arrived, holds
  // enough bits for the byte after V1 to exceed STORE_BITS, or else the
  // last. ENABLE falls after that byte and before the calendar decides the
  // visit 63 slots before V1, and rises in the slot of the V1 byte, so the
  // visits of both slots are skipped and no byte of the tributary arrives
  // while ENABLE is low.
  task automatic fall_before_v1_visit(int k, longint not_before, int lowest);
    longint drop_base = -1;
    longint v1 [63];
    longint prior [63];
    longint earliest = -1;
    int     candidates [$];
    int     unaimable = 0;
    int     n = 7 * tributaries(k);
    int     passed = 0;
    int     trib = -1;
    int     fill = 0;
    longint next_bit = 0;
    longint written = 0;
    aim_t   a;
    bit     found = 1'b0;
    bit     risen;

    // Find the calendar from the drop bus
    while (drop_base < 0) begin
      @(posedge clk_core);
      if (trib_drop_valid[k] === 1'b1)
        drop_base = cycle - 7 * longint'(trib_drop_num[7*k+:7]);
    end
    for (int t = 0; t < 63; t++) begin
      v1[t] = v1_slot_after(k, t, 0, not_before);
      if (v1[t] >= 0 && (earliest < 0 || v1[t] < earliest))
        earliest = v1[t];
    end
    if (earliest < 0) begin
      fail($sformatf("lane %0d: no V1 byte after cycle %0d to aim ENABLE at", k, not_before));
      return;
    end

    // Foresee the bytes around each V1 byte of the row from the last frame
    wait_until_cycle(earliest - 7 * 150);
    for (int t = 0; t < 63; t++) begin
      int trib_seen;
      int frame;
      int index;
      if (v1[t] < 0 || v1[t] > earliest + 7 * 70 || cfg_ptr[k][t] < lowest || cfg_ptr[k][t] > lowest + 4
          || !data_after_v1(cfg_ptr[k][t]) || modulo(v1[t] + DROP_DELAY - 1 - drop_base - 7 * t, n) != 0)
        continue;
      if (!foresee(k, v1[t] + 7 * 63, trib_seen, frame, index) || trib_seen != t || frame != 0 || index != 1)
        continue;
      prior[t] = -1;
      for (int gap = 72; gap <= 81 && prior[t] < 0; gap += 9)
        if (foresee(k, v1[t] - 7 * gap, trib_seen, frame, index) && trib_seen == t && frame == 3 && index == 35)
          prior[t] = v1[t] - 7 * gap;
      if (prior[t] < 0)
        continue;
      if (!v1_slot_aimable(v1[t])) begin
        unaimable++;
        continue;
      end
      candidates.push_back(t);
    end
    candidates.sort() with (v1[item]);
    if (candidates.size() == 0) begin
      fail($sformatf("lane %0d: no V1 byte with a pointer from %0d to %0d in its calendar slot and a data byte 63 slots after it, from cycle %0d",
                     k, lowest, lowest + 4, earliest));
      return;
    end
    progress($sformatf("lane %0d: %0d tributaries with pointers from %0d to %0d have their V1 byte in their calendar slot and a data byte 63 slots later, from cycle %0d, and %0d more have no pclk edge for the rise",
                       k, candidates.size(), lowest, lowest + 4, v1[candidates[0]], unaimable));

    // Take the first candidate whose byte after V1 would overflow the store
    foreach (candidates[i]) begin
      int t = candidates[i];
      int r = int'((prior[t] / 7) % FRAME_BYTES);
      wait_until_cycle(prior[t] + 2);
      if (ring_at[k][r] != prior[t] || ring_trib[k][r] != t || ring_index[k][r] != 35) begin
        fail($sformatf("lane %0d tributary %0d: the byte of cycle %0d is not its last byte before V1, as the bench foresaw",
                       k, t, prior[t]));
        continue;
      end
      if (exact_next[k][t] == 0 || exact_breaks[k][t] != 0) begin
        passed++;
        progress($sformatf("lane %0d tributary %0d passed over, its dropped stream is not placed", k, t));
        continue;
      end
      written = source_made(k, t);
      next_bit = exact_next[k][t];
      fill = int'(written - next_bit + 1);
      if (fill + 8 > store_bits || i == candidates.size() - 1) begin
        trib = t;
        break;
      end
      passed++;
      progress($sformatf("lane %0d tributary %0d passed over, %0d bits stored after its byte before V1 (C + %0d)",
                         k, t, fill, fill - loop_c));
    end
    if (trib < 0) begin
      fail($sformatf("lane %0d: no candidate left to aim ENABLE at", k));
      return;
    end

    // Fall after the byte before V1, in time to skip the visit 63 slots before V1
    @(posedge pclk);
    for (int j = 3; j < 60 && !found; j++) begin
      a = aim_from(pclk_edge_at + PCLK_NS * j);
      found = a.clear && a.land >= prior[trib] + 5 && a.land <= v1[trib] - 7 * 63 - 1;
    end
    if (!found) begin
      fail($sformatf("lane %0d: no pclk edge lands ENABLE between cycles %0d and %0d", k, prior[trib] + 5,
                     v1[trib] - 7 * 63 - 1));
      return;
    end
    gap_allowed[k] = '1;
    full_trib[k] = trib;
    full_past_v1[k] = 1'b0;
    full_v5_made[k] = -1;
    aim_last_request[k] = a.slot + REQUEST_DELAY;
    aim_first_request[k] = 64'h7FFF_FFFF_FFFF;
    write_lane_ctrl(k, 1'b0, dut_mode[k], 1'b0, a.setup_end, a.land);
    aim_falls[a.phase]++;
    progress($sformatf("lane %0d: ENABLE falls, seen from cycle %0d (phase %0d), %0d slots before the V1 byte of tributary %0d (pointer %0d) at cycle %0d, its byte before V1 at %0d, %0d bits stored (C + %0d)",
                       k, a.land, a.phase, (v1[trib] - a.slot) / 7, trib, cfg_ptr[k][trib], v1[trib], prior[trib],
                       fill, fill - loop_c));

    // Rise in the slot of the V1 byte
    aim_first_request[k] = v1[trib] + 7 + REQUEST_DELAY;
    rise_in_v1_slot(k, trib, v1[trib], risen);
    if (!risen)
      return;
    full_events.push_back('{k, trib, v1[trib], a.land, rise_land[k], next_bit, written, fill, passed});
  endtask

  // Each aimed tributary starts after its V1 byte, or after the next V5
  // byte, with no bit stored before the fall, no break and no DROP_SLIP.
  // Return how many events held enough bits to overflow the store with the
  // byte after V1 against the read pointer of the last visit before the fall.
  task automatic judge_full_events(output int reached);
    reached = 0;
    foreach (full_events[i]) begin
      full_event_t e;
      int          k;
      int          t;
      longint      first;
      longint      after_v1;
      longint      after_v5;
      string       outcome;
      e = full_events[i];
      k = e.lane;
      t = e.trib;
      first = exact_first[k][t];
      after_v1 = rise_low[k][t] + 1;
      after_v5 = full_v5_made[k] + 1;
      if (e.fill + 8 > store_bits)
        reached++;
      if (rise_v1_at[k][t] != e.v1)
        fail($sformatf("lane %0d tributary %0d: V1 byte noted at cycle %0d, the bench aimed at %0d", k, t,
                       rise_v1_at[k][t], e.v1));
      if (rise_low[k][t] != e.written)
        fail($sformatf("lane %0d tributary %0d: payload bits %0d to %0d arrived between its byte before V1 and its V1 byte",
                       k, t, e.written + 1, rise_low[k][t]));
      if (full_v5_made[k] < 0)
        fail($sformatf("lane %0d tributary %0d: no V5 byte came after its aimed V1 byte", k, t));

      // Name where the drop took up again
      if (first < 0)
        outcome = "nothing dropped";
      else if (first == after_v1)
        outcome = "the first bit after its V1 byte";
      else if (first == after_v5)
        outcome = "the first bit after the next V5 byte";
      else if (first < e.next_bit)
        outcome = $sformatf("%0d bits before its V1 byte, received before the fall, and %0d of them dropped before it too",
                            e.written + 1 - first, e.next_bit - first);
      else if (first <= e.written)
        outcome = $sformatf("%0d bits before its V1 byte, received before the fall", e.written + 1 - first);
      else
        outcome = "neither bit that the interface allows";
      progress($sformatf("lane %0d tributary %0d (pointer %0d, %0d passed over): V1 byte at cycle %0d, ENABLE low from cycle %0d to %0d, read pointer at bit %0d, %0d bits written, fill %0d (C + %0d); dropped again from bit %0d, %s (after V1 %0d, after V5 %0d), %0d breaks, DROP_SLIP %0d",
                         k, t, cfg_ptr[k][t], e.passed, e.v1, e.fall, e.rise, e.next_bit, e.written, e.fill,
                         e.fill - loop_c, first, outcome, after_v1, after_v5, exact_breaks[k][t],
                         obs_cnt[k][t][6]));
      if (first < 0)
        fail($sformatf("lane %0d tributary %0d: nothing dropped after ENABLE rose in the slot of its V1 byte", k, t));
      else if (first != after_v1 && first != after_v5)
        fail($sformatf("lane %0d tributary %0d: the first bit dropped after ENABLE rose in the slot of its V1 byte is bit %0d of its payload, expected bit %0d (after V1) or %0d (after the next V5 byte); %s",
                       k, t, first, after_v1, after_v5, outcome));
      if (exact_breaks[k][t] != 0)
        fail($sformatf("lane %0d tributary %0d: the dropped stream broke %0d times after the rise in the slot of its V1 byte",
                       k, t, exact_breaks[k][t]));
    end
  endtask

  // ENABLE of each lane falls about 70 slots before a V1 byte that is also
  // its tributary's calendar slot and rises in that slot
  task automatic run_enable_rise_full();
    counter_rules_t rules [4];
    longint         start;
    int             au [4] = '{615, 15, 198, 381};
    int             lowest [4] = '{2, 72, 107, 37};
    int             reached;
    watchdog_cycles = 7 * MF;

    // All lanes TU-12, pointers 2 to 6, 37 to 41, 72 to 76 and 107 to 111,
    // which put a data byte after V1 at the end of a long run of them. The
    // AU-4 pointers bring 21 V1 bytes of each lane into their calendar
    // slots in multiframe 4, in rows 567 slots apart. Near nominal rate the
    // store holds only C + 11 or C + 12 bits after the byte before V1, and
    // each bit that a tributary gains on NOMINAL after its drop starts adds
    // about one. The rate offsets are therefore the source's limit, one bit
    // per multiframe either way, and the rows come three multiframes after
    // the drop starts, which brings the even tributaries to C + 14.
    for (int k = 0; k < 4; k++) begin
      set_lane(k, 1'b0, au[k], 0, 0);
      spread(k, 300);
      for (int t = 0; t < 63; t++) begin
        cfg_ptr[k][t] = 35 * (t % 4) + 2 + t % 5;
        cfg_ppm[k][t] = (t % 2 == 0) ? 977 : -977;
      end
      rate_check[k] = '0;
      rx_keep[k] = 1'b1;
    end
    start_after_ndf(4'b0000, 9, 4'hF, start);
    wait_until_cycle(start + MF + MF / 4);
    exact_start(4'hF);
    progress("exact drop streams watched on every lane");

    // One event per lane, in the order of their V1 rows, each lane on its own pointers
    for (int k = 0; k < 4; k++)
      fall_before_v1_visit(k, start + 4 * MF, lowest[k]);
    aim_report();

    // The V1 bytes of multiframe 5 close the records of the events
    wait_until_cycle(start + 5 * MF + MF / 4);
    for (int k = 0; k < 4; k++) begin
      rules[k] = rules_clean();
      rules[k].drop_slip_exact = 1'b1;
    end
    check_counters(4'hF, rules, test);

    // The last tributaries take up their drop after the V5 bytes of multiframe 5
    wait_until_cycle(start + 6 * MF + MF / 8);
    exact_report(4'hF, 1'b0);
    judge_full_events(reached);
    progress($sformatf("%0d of %0d aimed tributaries held enough bits for the byte after V1 to exceed %0d bits against the read pointer from before the fall",
                       reached, full_events.size(), store_bits));
    if (full_events.size() != 4)
      fail($sformatf("enable_rise_full: %0d of 4 lanes took their aimed fall and rise", full_events.size()));

    // The store holds at most C + 29 bits with the byte before V1 (the
    // specification's Overflow bound), so from 89 bits on the byte after V1
    // can't exceed it and only the starts are held
    if (store_bits >= 89)
      progress($sformatf("a %0d-bit store can't overflow with the byte after V1 (C + 29 + 8 = %0d bits at most), so this depth holds the starts alone",
                         store_bits, loop_c + 37));
    else if (reached == 0)
      fail("enable_rise_full: no aimed tributary held enough bits for the byte after V1 to overflow its store against the read pointer from before the fall");
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("lane %0d: %0d of %0d tributaries started with a bit between their V1 byte and the V5 byte after it",
                         k, rise_good[k], tributaries(k)));
      if (rise_good[k] != tributaries(k))
        fail($sformatf("lane %0d: %0d tributaries did not start right after the rise", k, tributaries(k) - rise_good[k]));
    end
    final_checks(4'hF, 4'hF, 4'hF);
  endtask

  // Runs of NDF enabled and of invalid pointers after ITU-T G.783, annex D:
  // eight NDF enabled in a row enter LOP, and the run of equal new values
  // restarts when LOP is entered
  task automatic run_pointer_runs();
    counter_rules_t rules [4];
    longint         start;
    int             bytes_then [4][84];
    int             lost_v1_lane [4] = '{0, 1, 1, 1};
    int             lost_v1_trib [4] = '{62, 3, 7, 11};
    watchdog_cycles = 16 * MF;
    set_lane(0, 1'b0, 0, 0, 0);
    set_lane(1, 1'b1, 0, 300, 600);
    set_lane(2, 1'b0, 500, 0, 0);
    set_lane(3, 1'b1, 100, 400, 700);
    for (int k = 0; k < 4; k++) begin
      spread(k, 300);
      cfg_events[k] = 1'b1;
      for (int t = 0; t < 84; t++) begin
        if (t % 8 == 1)
          cfg_kind[k][t] = K_NDF_RUN;
        else if (t % 8 == 5)
          cfg_kind[k][t] = K_INV_RUN;
      end
      rate_check[k] = '0;
    end

    // Seven NDF enabled in a row on tributary 62 of lane 0 and on tributaries
    // 3, 7 and 11 of lane 1, and the V1 byte after them cut away in VC frame
    // 36, the V1 frame of multiframe 9. The cut takes the V1 bytes of no
    // other tributary of t mod 8 = 1 or 5, whose V1 bytes come earlier in
    // row 0. A pointer word without its V1 byte counts as invalid, which ends
    // the run of NDF enabled one short of LOP.
    foreach (lost_v1_trib[i]) begin
      cfg_kind[lost_v1_lane[i]][lost_v1_trib[i]] = K_NDF_SEVEN;
      cfg_ptr[lost_v1_lane[i]][lost_v1_trib[i]] = 20;
    end
    cfg_cut_frame[0][0] = 36;
    cfg_cut_at[0][0] = trib_spe_pos(1'b0, 62, 0, 0);
    cfg_cut_frame[1][0] = 36;
    cfg_cut_at[1][0] = trib_spe_pos(1'b1, 3, 0, 0);
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 84; t++)
        rate_check[k][t] = cfg_kind[k][t] == K_STATIC && k >= 2;

    start_after_ndf(4'b1010, 7, 4'hF, start);

    // The receiver model leaves LOP at the V2 byte of the twelfth multiframe
    // after the first (invalid pointers) or of the thirteenth (NDF), and the
    // tributaries are dropped again from the next V1 byte
    for (int k = 0; k < 4; k++)
      for (int x = 0; x < vc_count(k); x++)
        wait_markers(k, x, 13);
    wait_cycles(MF / 4);
    -> fetch_counts;
    #1;
    bytes_then = drop_trib_bytes;
    progress("every tributary is out of LOP by the receiver model");
    for (int k = 0; k < 4; k++)
      for (int x = 0; x < vc_count(k); x++)
        wait_markers(k, x, 14);
    wait_cycles(MF / 2);
    -> fetch_counts;
    #1;
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < tributaries(k); t++) begin
        if (cfg_kind[k][t] == K_NDF_RUN && (exp_cnt[k][t][3] != 7 || exp_cnt[k][t][4] != 1))
          fail($sformatf("lane %0d tributary %0d: the receiver model counts %0d NDF and %0d LOP for eight NDF enabled in a row, expected 7 and 1",
                         k, t, exp_cnt[k][t][3], exp_cnt[k][t][4]));
        if (cfg_kind[k][t] == K_INV_RUN && (exp_cnt[k][t][3] != 0 || exp_cnt[k][t][4] != 1))
          fail($sformatf("lane %0d tributary %0d: the receiver model counts %0d NDF and %0d LOP for six invalid pointers and a new value, expected 0 and 1",
                         k, t, exp_cnt[k][t][3], exp_cnt[k][t][4]));
        if (cfg_kind[k][t] == K_NDF_SEVEN && (exp_cnt[k][t][3] != 7 || exp_cnt[k][t][4] != 0))
          fail($sformatf("lane %0d tributary %0d: the receiver model counts %0d NDF and %0d LOP for seven NDF enabled and a lost V1 byte, expected 7 and 0",
                         k, t, exp_cnt[k][t][3], exp_cnt[k][t][4]));
        if (cfg_kind[k][t] != K_STATIC && drop_trib_bytes[k][t] == bytes_then[k][t])
          fail($sformatf("lane %0d tributary %0d: not dropped again after the receiver model left LOP (kind %0d)",
                         k, t, cfg_kind[k][t]));
      end
    for (int k = 0; k < 4; k++)
      rules[k] = rules_clean();
    check_counters(4'hF, rules, test);
    for (int k = 0; k < 4; k++)
      for (int t = 1; t < 6; t += 4)
        progress($sformatf("lane %0d tributary %0d (%s): NDF %0d and LOP %0d counted, %0d and %0d expected", k, t,
                           pick(t == 1, "eight NDF enabled", "six invalid, then a new value"), obs_cnt[k][t][3],
                           obs_cnt[k][t][4], exp_cnt[k][t][3], exp_cnt[k][t][4]));
    foreach (lost_v1_trib[i]) begin
      int k = lost_v1_lane[i];
      int t = lost_v1_trib[i];
      progress($sformatf("lane %0d tributary %0d (seven NDF enabled, then V1 byte cut): NDF %0d and LOP %0d counted, %0d and %0d expected",
                         k, t, obs_cnt[k][t][3], obs_cnt[k][t][4], exp_cnt[k][t][3], exp_cnt[k][t][4]));
    end
    if (lost_v1_count(0, 0) != 1 || lost_v1_count(1, 0) != 7)
      fail($sformatf("pointer_runs: the cut took %0d V1 bytes on lane 0 and %0d on lane 1, expected 1 and 7",
                     lost_v1_count(0, 0), lost_v1_count(1, 0)));

    // The bytes cut break every dropped stream of both SPEs once
    gap_allowed[0] = '1;
    gap_allowed[1] = '1;
    final_checks(4'hF, 4'hF, 4'hF);
  endtask

  // First failure of the pass-through check
  function automatic void pass_failed(int k);
    if (pass_first_at < 0) begin
      pass_first_at = cycle;
      pass_first_lane = k;
    end
  endfunction

  // First failure of the leak accumulator follower on each lane
  function automatic void loop_failed_at(int k, int t, string what);
    if (loop_first_at[k] < 0) begin
      loop_first_at[k] = cycle;
      loop_first_trib[k] = t;
      loop_first_what[k] = what;
    end
  endfunction

  // A failed restart check, counted by kind with its first occurrence
  // Failures at the end of the run give the cycle of their first occurrence,
  // and each failure counts to the last stop before it.
  function automatic void rs_note(int id, int k, int t, string text, longint at = -1);
    if (rs_fails[id] == 0)
      rs_first_text[id] = text;
    rs_fails[id]++;
    if (k >= 0 && k < 4 && rs_first_at[id][k] < 0) begin
      rs_first_at[id][k] = (at >= 0) ? at : cycle;
      rs_first_trib[id][k] = t;
      rs_first_restart[id][k] = (at < 0) ? rs_stopped : rs_stop_before(at);
    end
    fail(text);
  endfunction

  // The last stop decided before a cycle, -1 before the first
  longint      rs_stop_at [RS_STOPS];

  function automatic int rs_stop_before(longint at);
    int i = -1;
    for (int j = 0; j <= rs_stopped; j++)
      if (rs_stop_at[j] < at)
        i = j;
    return i;
  endfunction

  function automatic string pick(bit c, string a, string b);
    return c ? a : b;
  endfunction

  function automatic string rs_check_name(int id);
    case (id)
      RC_REQ_STOP:   return "no request from the visit after s1 to that of r + 1";
      RC_DROP_STOP:  return "no drop byte from the visit after s1 to that of r + 1";
      RC_REQ_LAST:   return "last request before the stop: visit of s1, T1, answered with a byte in the stop";
      RC_REQ_FIRST:  return "first request after the restart: visit of r + 1, T1 + 1";
      RC_DROP_LAST:  return "last drop byte before the stop: visit of s1, T1";
      RC_DROP_FIRST: return "first drop byte after the restart: visit of r + 1, T1 + 1";
      RC_REQ_CAL:    return "requests on the calendar carried across the stops";
      RC_DROP_CAL:   return "drop bytes on the calendar carried across the stops";
      RC_DROP_BITS:  return "dropped bits: no error, no resync, every tributary locked";
      RC_FOLLOWER:   return "drop timing: leak accumulator follower, stops cut out";
      RC_COUNTERS:   return "event counters zero after the restarts";
      RC_READS:      return "counter reads in flight at the restarts";
      RC_ADD_BITS:   return "added tributaries: no bit or format error";
      RC_PASS:       return "pass-through: every byte after 10 cycles, replaced bytes right";
      default:       return "?";
    endcase
  endfunction

  // Whether the visit of tributary t of lane k that comes after the strobe
  // about to be sampled at c0 surely sends a byte, by every fill and credit
  // that the leak accumulator follower still allows, counting only the lane
  // bytes sampled up to c0. More bits only raise the credit.
  function automatic bit rs_sure(int k, int t, longint c0);
    longint nominal;
    int     extra = 0;
    if (!loop_on[k] || loop_base[k] < 0 || !loop_started[k][t] || loop_failed[k][t] || loop_left[k][t] < 1)
      return 1'b0;
    nominal = dut_mode[k] ? 64'd437230 : 64'd434965;
    for (int i = 0; i < 64; i++)
      if (loop_byte_at[k][i] > cycle - LOOP_TAKEN && loop_byte_at[k][i] < c0 && loop_byte_trib[k][i] == t)
        extra += loop_byte_bits[k][i];
    if (src_trib[k] == t)
      extra += src_trib_bits[k];
    for (int i = 0; i < loop_left[k][t]; i++) begin
      int fill;
      fill = loop_f0[k][t][i] + loop_fill[k][t] + extra;
      if (fill < 8 || fill > 2 * store_bits)
        return 1'b0;
      if (loop_limit(loop_lo[k][t][i] + nominal + longint'(fill - loop_c) * 4096) < LOOP_DUE)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The visits of s1 and r + 1 for a last strobe sampled at c0, and whether
  // each surely sends a byte by what the follower knows now. Their last
  // visits before came more than a calendar round earlier, so the answer
  // for a later candidate can only get surer as its bytes come.
  function automatic int rs_candidate(longint c0, output int t1 [4], output int t2 [4], output logic [3:0] sure1,
                                      output logic [3:0] sure2);
    for (int k = 0; k < 4; k++) begin
      int n;
      n = tributaries(k);
      t1[k] = int'(modulo(c0 + RS_REQ - rs_req_origin[k], 7 * n) / 7);
      t2[k] = (t1[k] + 1) % n;
      sure1[k] = rs_sure(k, t1[k], c0);
      sure2[k] = rs_sure(k, t2[k], c0);
    end
    return $countones({sure1, sure2});
  endfunction

  // A candidate last strobe of the search, sampled at c0. At the first
  // candidate the bench takes the one whose visits of s1 and r + 1 surely
  // send a byte on the most lanes, the first of them on a tie, and stops
  // after it.
  longint      rs_target = -1;

  function automatic void rs_consider(longint c0);
    int         t1 [4];
    int         t2 [4];
    logic [3:0] sure1;
    logic [3:0] sure2;
    if (c0 == rs_search_from) begin
      int best = -1;
      for (longint c = rs_search_from; c <= rs_search_to; c += 7) begin
        int count;
        count = rs_candidate(c, t1, t2, sure1, sure2);
        if (count > best) begin
          best = count;
          rs_target = c;
        end
      end
    end
    if (c0 < rs_target)
      return;
    void'(rs_candidate(c0, t1, t2, sure1, sure2));
    rs_boundaries(rs_index - 1);
    rs_search_from = -1;
    rs_search_to = -1;
    rs_stopped = rs_index;
    rs_stop_at[rs_index] = c0;
    rs_c0 = c0;
    rs_new = c0 + rs_gap;
    rs_pause_from = c0 + 1;
    rs_pause_left = rs_gap - 7;
    rs_markers = marker_count;
    for (int k = 0; k < 4; k++) begin
      rs_t1[k] = t1[k];
      rs_t2[k] = t2[k];
      rs_req_last[k] = add_en_reg[k][t1[k]];
      rs_req_first[k] = add_en_reg[k][t2[k]];
      rs_drop_last[k] = sure1[k];
      rs_drop_first[k] = sure2[k];
      rs_required += int'(rs_req_last[k]) + int'(rs_req_first[k]) + int'(sure1[k]) + int'(sure2[k]);
      rs_first_req_at[k] = -1;
      rs_first_drop_at[k] = -1;
    end
    $display("[%0t] restart %0d: last strobe at cycle %0d, first new strobe at %0d (%0d cycles later, in phase %0d of the old slot count, %0d cycles without a strobe)",
             $time, rs_index, rs_c0, rs_new, rs_gap, int'(modulo(rs_gap, 7)), rs_gap - 1);
    for (int k = 0; k < 4; k++)
      $display("[%0t] restart %0d lane %0d: s1 visits %0d (request %s, byte %s), r + 1 visits %0d (request %s, byte %s)",
               $time, rs_index, k, t1[k], pick(rs_req_last[k], "required", "none"), pick(sure1[k], "sure", "not sure"),
               t2[k], pick(rs_req_first[k], "required", "none"), pick(sure2[k], "sure", "not sure"));
  endfunction

  // Once per cycle in the restart run: the tributary buses around each stop
  function automatic void follow_restart();
    longint shift;
    if (!rs_on)
      return;
    if (u_apb.in_access && !rs_apb_busy)
      rs_apb_from = cycle;
    if (!u_apb.in_access && rs_apb_busy)
      rs_apb_to = cycle;
    rs_apb_busy = u_apb.in_access;
    if (rst_core_n !== 1'b1)
      return;
    for (int k = 0; k < 4; k++) begin
      int     n;
      logic   req;
      logic   drop;
      int     rt;
      int     dt;
      int     first;
      longint last_req;
      longint last_drop;
      n = tributaries(k);
      req = trib_add_req[k] === 1'b1;
      drop = trib_drop_valid[k] === 1'b1;
      rt = int'(trib_add_req_num[7*k+:7]);
      dt = int'(trib_drop_num[7*k+:7]);
      if (req && rs_req_origin[k] < 0) begin
        rs_req_origin[k] = modulo(cycle - 7 * rt, 7 * n);
        rs_drop_origin[k] = modulo(rs_req_origin[k] + DROP_DELAY - REQUEST_DELAY, 7 * n);
      end

      // Nothing during a stop, and everything else on the calendar carried across the stops
      if (req) begin
        if (rs_c0 >= 0 && cycle > rs_c0 + RS_REQ && cycle < rs_new + RS_REQ + (rs_bad == 4 ? 7 : 0))
          rs_note(RC_REQ_STOP, k, rt, $sformatf("lane %0d requests tributary %0d at cycle %0d, after the visit of s1 (cycle %0d) and before that of r + 1 (%0d)",
                                                 k, rt, cycle, rs_c0 + RS_REQ, rs_new + RS_REQ));
        else if (modulo(cycle - rs_req_origin[k] - 7 * rt, 7 * n) != 0)
          rs_note(RC_REQ_CAL, k, rt, $sformatf("lane %0d requests tributary %0d at cycle %0d, where the calendar carried across the stops has %s",
                                                k, rt, cycle, pick(modulo(cycle - rs_req_origin[k], 7) != 0, "no visit",
                                                $sformatf("the visit of %0d", modulo(cycle - rs_req_origin[k], 7 * n) / 7))));
        if (rs_c0 < 0 || cycle <= rs_c0 + RS_REQ) begin
          rs_last_req_at[k] = cycle;
          rs_last_req_trib[k] = rt;
        end else if (cycle >= rs_new + RS_REQ && rs_first_req_at[k] < 0) begin
          rs_first_req_at[k] = cycle;
          rs_first_req_trib[k] = rt;
        end
      end
      if (drop && rs_drop_origin[k] >= 0) begin
        if (rs_c0 >= 0 && cycle > rs_c0 + RS_DROP && cycle < rs_new + RS_DROP)
          rs_note(RC_DROP_STOP, k, dt, $sformatf("lane %0d drops tributary %0d at cycle %0d, after the byte of the visit of s1 (cycle %0d) and before that of r + 1 (%0d)",
                                                  k, dt, cycle, rs_c0 + RS_DROP, rs_new + RS_DROP));
        else if (modulo(cycle - rs_drop_origin[k] - 7 * dt, 7 * n) != 0)
          rs_note(RC_DROP_CAL, k, dt, $sformatf("lane %0d drops tributary %0d at cycle %0d, where the calendar carried across the stops has %s",
                                                 k, dt, cycle, pick(modulo(cycle - rs_drop_origin[k], 7) != 0, "no visit",
                                                 $sformatf("the byte of %0d", modulo(cycle - rs_drop_origin[k], 7 * n) / 7))));
        if (rs_c0 < 0 || cycle <= rs_c0 + RS_DROP) begin
          rs_last_drop_at[k] = cycle;
          rs_last_drop_trib[k] = dt;
        end else if (cycle >= rs_new + RS_DROP && rs_first_drop_at[k] < 0) begin
          rs_first_drop_at[k] = cycle;
          rs_first_drop_trib[k] = dt;
        end
      end

      // The visits of s1 and r + 1, exactly where the bench made them certain
      if (rs_c0 < 0)
        continue;
      first = (rs_t2[k] + (rs_bad == 1 ? 1 : 0)) % n;
      last_req = rs_c0 + RS_REQ - (rs_bad == 3 ? 7 : 0);
      last_drop = rs_c0 + RS_DROP - (rs_bad == 3 ? 7 : 0);
      if (cycle == last_req && rs_req_last[k] && !(req && rt == rs_t1[k]))
        rs_note(RC_REQ_LAST, k, rs_t1[k], $sformatf("lane %0d: no request for tributary %0d at cycle %0d, the visit of s1 before the stop of restart %0d (%s)",
                                                     k, rs_t1[k], cycle, rs_index, pick(req, $sformatf("request for %0d", rt), "no request")));
      // The framer answers that request in the stop, with a byte, since its answers were withheld before
      if (cycle == last_req + 6 && rs_req_last[k] && !(trib_add_valid[k] === 1'b1 && int'(trib_add_num[7*k+:7]) == rs_t1[k]))
        rs_note(RC_REQ_LAST, k, rs_t1[k], $sformatf("lane %0d: no answer with a byte for tributary %0d at cycle %0d, six cycles after the request of s1 before the stop of restart %0d",
                                                     k, rs_t1[k], cycle, rs_index));
      if (cycle == rs_new + RS_REQ && rs_req_first[k] && !(req && rt == first))
        rs_note(RC_REQ_FIRST, k, first, $sformatf("lane %0d: no request for tributary %0d at cycle %0d, the visit of r + 1 after restart %0d (%s)",
                                                   k, first, cycle, rs_index, pick(req, $sformatf("request for %0d", rt), "no request")));
      if (cycle == last_drop && rs_drop_last[k] && !(drop && dt == rs_t1[k]))
        rs_note(RC_DROP_LAST, k, rs_t1[k], $sformatf("lane %0d: no drop byte of tributary %0d at cycle %0d, the visit of s1 before the stop of restart %0d (%s)",
                                                      k, rs_t1[k], cycle, rs_index, pick(drop, $sformatf("byte of %0d", dt), "no byte")));
      if (cycle == rs_new + RS_DROP && rs_drop_first[k] && !(drop && dt == first))
        rs_note(RC_DROP_FIRST, k, first, $sformatf("lane %0d: no drop byte of tributary %0d at cycle %0d, the visit of r + 1 after restart %0d (%s)",
                                                    k, first, cycle, rs_index, pick(drop, $sformatf("byte of %0d", dt), "no byte")));
    end

    // Carry the calendar across the stop: the visit of r + 1 comes
    // rs_new - rs_c0 - 7 cycles later than the slot after s1 would have
    if (rs_c0 < 0)
      return;
    shift = rs_new - rs_c0 - 7 + (rs_bad == 2 ? 7 : 0);
    if (cycle == rs_c0 + RS_REQ + 1)
      for (int k = 0; k < 4; k++) begin
        longint n7;
        n7 = 7 * tributaries(k);
        if (rs_req_origin[k] >= 0)
          rs_req_origin[k] = modulo(rs_req_origin[k] + shift, n7);
        if (request_origin[k] >= 0)
          request_origin[k] = modulo(request_origin[k] + shift, n7);
        if (cal_origin[k] >= 0)
          cal_origin[k] = modulo(cal_origin[k] + shift, n7);
      end
    if (cycle == rs_c0 + RS_DROP + 1)
      for (int k = 0; k < 4; k++) begin
        if (rs_drop_origin[k] >= 0)
          rs_drop_origin[k] = modulo(rs_drop_origin[k] + shift, 7 * tributaries(k));
        if (loop_base[k] >= 0)
          loop_base[k] += shift;
      end
  endfunction

  function automatic string counter_fields(logic [63:0] word);
    return $sformatf("BIP %0d PTR_INC %0d PTR_DEC %0d NDF %0d LOP %0d AIS %0d DROP_SLIP %0d ADD_SLIP %0d WRONG_NUM %0d",
                     word[11:0], word[19:12], word[27:20], word[35:28], word[39:36], word[43:40], word[51:44],
                     word[57:52], word[63:58]);
  endfunction

  // Read every counter word of every lane, and hold it to zero if asked
  task automatic rs_read_all(bit expect_zero, logic [3:0] lanes, string label);
    int     nonzero = 0;
    int     words = 0;
    longint fields [9];
    for (int f = 0; f < 9; f++)
      fields[f] = 0;
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < tributaries(k) && lanes[k]; t++) begin
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] word;
        apb_read(a_evt_cnt(k, t), low);
        apb_read(A_CNT_HIGH, high);
        word = {high, low};
        words++;
        fields[0] += word[11:0];
        fields[1] += word[19:12];
        fields[2] += word[27:20];
        fields[3] += word[35:28];
        fields[4] += word[39:36];
        fields[5] += word[43:40];
        fields[6] += word[51:44];
        fields[7] += word[57:52];
        fields[8] += word[63:58];
        if (expect_zero && word != 64'h0) begin
          nonzero++;
          rs_note(RC_COUNTERS, k, t, $sformatf("%s: lane %0d tributary %0d counts %s", label, k, t, counter_fields(word)));
        end
      end
    progress($sformatf("counters of lanes %b %s: %0d words read, %0d not zero, totals BIP %0d PTR_INC %0d PTR_DEC %0d NDF %0d LOP %0d AIS %0d DROP_SLIP %0d ADD_SLIP %0d WRONG_NUM %0d",
                       lanes, label, words, nonzero, fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6],
                       fields[7], fields[8]));
  endtask

  // A window of RS_WINDOW slots on the current grid, far enough ahead for
  // the withheld rounds of every lane, whose tributaries no earlier window used on
  // any lane, so that no add store is drained twice. Returns the strobe
  // cycle of its first slot.
  function automatic longint rs_window();
    longint first;
    first = strobe_at + 7 * (RS_WITHHELD_TU12 * 63 + 4);
    for (int m = 0; m < 252; m++) begin
      longint s0;
      bit     free = 1'b1;
      s0 = first + 7 * m;
      for (int k = 0; k < 4; k++)
        for (int u = 0; u < RS_WINDOW; u++)
          if (rs_used[k][modulo(s0 + 7 * u + REQUEST_DELAY - rs_req_origin[k], 7 * tributaries(k)) / 7])
            free = 1'b0;
      if (!free)
        continue;
      for (int k = 0; k < 4; k++)
        for (int u = 0; u < RS_WINDOW; u++)
          rs_used[k][modulo(s0 + 7 * u + REQUEST_DELAY - rs_req_origin[k], 7 * tributaries(k)) / 7] = 1'b1;
      return s0;
    end
    fail("restart: no window of tributaries unused by earlier stops");
    return first;
  endfunction

  // One stop and restart in phase k of the old slot count. The strobe-free
  // stretch is the interface's minimum of 68,040 cycles plus the aim, so the
  // first new strobe comes 68,041 to 68,047 cycles after the last old one.
  task automatic restart_one(int i, int k, inout int in_progress);
    longint window;
    int     l;
    int     t;
    logic [31:0] low;
    logic [31:0] high;
    logic        error;
    int          waits;
    longint      from;
    longint      to;
    rs_index = i;
    rs_phase = k;
    rs_gap = 68041 + modulo(k - 1, 7);
    window = rs_window();
    for (int m = 0; m < 4; m++)
      for (int j = 1; j <= (dut_mode[m] ? RS_WITHHELD_VT15 : RS_WITHHELD_TU12); j++)
        for (int u = 0; u < RS_WINDOW; u++)
          place_answer(m, window + 7 * u - 7 * j * tributaries(m) + REQUEST_DELAY + 6, 1'b0, 0, -1, 0, 1'b0);
    rs_search_from = window - 7;
    rs_search_to = window - 7 + 7 * (RS_WINDOW - 2);
    while (rs_search_to >= 0)
      @(posedge clk_core);

    // Clear the counters in the first stop, after the NDF of the first multiframe was counted
    if (i == 0)
      rs_read_all(1'b0, 4'hF, "cleared in the first stop");

    // A counter read of lane 0 or 2, which time the counter units, in flight
    // at the restart. The read reaches its counter unit about nine cycles
    // after the access starts. At the restarts in phases 2 and 3 it is aimed
    // at the phase-2 cycle just before the phase jumps back to 1, so that the
    // read and its clear meet the jump (Event counter units).
    l = (i % 2 == 0) ? 0 : 2;
    t = (rs_bad == 5) ? 84 : rs_t1[l];
    wait_until_cycle(rs_new - ((k == 2) ? 11 : (k == 3) ? 12 : (k == 4) ? 13 : 8) + ((rs_bad == 6) ? 40 : 0));
    u_apb.transfer(1'b0, a_evt_cnt(l, t), 32'h0, low, error, waits);
    repeat (2) @(posedge clk_core);
    from = rs_apb_from;
    to = rs_apb_to;
    high = 32'h0;
    if (error === 1'b0)
      u_apb.transfer(1'b0, A_CNT_HIGH, 32'h0, high, error, waits);
    if (error !== 1'b0 || {high, low} !== 64'h0)
      rs_note(RC_READS, l, t, $sformatf("restart %0d: the read of lane %0d tributary %0d in access cycles %0d to %0d ends with PSLVERR %b and %s",
                                         i, l, t, from, to, error, counter_fields({high, low})));
    progress($sformatf("restart %0d (phase %0d): counter read of lane %0d tributary %0d in access cycles from %0d to %0d, restart strobe at %0d%s",
                       i, k, l, t, from, to, rs_new, pick(from <= rs_new && to >= rs_new, ", in flight", "")));
    if (from <= rs_new && to >= rs_new)
      in_progress++;

    // The visits of r + 1 and the calendar carried across the stop
    wait_until_cycle(rs_new + RS_DROP + 1);
  endtask

  // The last request and drop byte before the stop, and the first after the restart, on each lane
  function automatic void rs_boundaries(int i);
    if (i < 0)
      return;
    for (int k = 0; k < 4; k++)
      $display("[%0t] restart %0d lane %0d: last request at %0d (tributary %0d), last byte at %0d (%0d); first request at %0d (%0d), first byte at %0d (%0d)",
               $time, i, k, rs_last_req_at[k], rs_last_req_trib[k], rs_last_drop_at[k], rs_last_drop_trib[k],
               rs_first_req_at[k], rs_first_req_trib[k], rs_first_drop_at[k], rs_first_drop_trib[k]);
  endfunction

  // The first bit error and loss of lock of a lane's drop checker
  function automatic void drop_firsts(int k, output longint error_at, output int error_trib, output longint resync_at,
                                      output int resync_trib);
    case (k)
      0: {error_at, error_trib, resync_at, resync_trib} = {g_lane[0].u_drop.first_error_at, g_lane[0].u_drop.first_error_trib,
                                                           g_lane[0].u_drop.first_resync_at, g_lane[0].u_drop.first_resync_trib};
      1: {error_at, error_trib, resync_at, resync_trib} = {g_lane[1].u_drop.first_error_at, g_lane[1].u_drop.first_error_trib,
                                                           g_lane[1].u_drop.first_resync_at, g_lane[1].u_drop.first_resync_trib};
      2: {error_at, error_trib, resync_at, resync_trib} = {g_lane[2].u_drop.first_error_at, g_lane[2].u_drop.first_error_trib,
                                                           g_lane[2].u_drop.first_resync_at, g_lane[2].u_drop.first_resync_trib};
      default: {error_at, error_trib, resync_at, resync_trib} = {g_lane[3].u_drop.first_error_at, g_lane[3].u_drop.first_error_trib,
                                                                 g_lane[3].u_drop.first_resync_at, g_lane[3].u_drop.first_resync_trib};
    endcase
  endfunction

  // The first payload and format errors of a lane's sink
  function automatic void sink_firsts(int k, output longint error_at, output int error_trib, output longint format_at,
                                      output int format_trib);
    case (k)
      0: {error_at, error_trib, format_at, format_trib} = {g_lane[0].u_sink.first_error_at, g_lane[0].u_sink.first_error_trib,
                                                           g_lane[0].u_sink.first_format_at, g_lane[0].u_sink.first_format_trib};
      1: {error_at, error_trib, format_at, format_trib} = {g_lane[1].u_sink.first_error_at, g_lane[1].u_sink.first_error_trib,
                                                           g_lane[1].u_sink.first_format_at, g_lane[1].u_sink.first_format_trib};
      2: {error_at, error_trib, format_at, format_trib} = {g_lane[2].u_sink.first_error_at, g_lane[2].u_sink.first_error_trib,
                                                           g_lane[2].u_sink.first_format_at, g_lane[2].u_sink.first_format_trib};
      default: {error_at, error_trib, format_at, format_trib} = {g_lane[3].u_sink.first_error_at, g_lane[3].u_sink.first_error_trib,
                                                                 g_lane[3].u_sink.first_format_at, g_lane[3].u_sink.first_format_trib};
    endcase
  endfunction

  // Stops and restarts of the strobe in every phase of the old slot count
  task automatic run_restart();
    logic [83:0] adds [4];
    longint      start;
    int          order [RS_STOPS] = '{5, 6, 0, 1, 2, 3, 4};
    int          in_progress = 0;
    watchdog_cycles = 11 * MF;
    void'($value$plusargs("restart_bad=%d", rs_bad));

    // AU-4 and STS-1 pointers that bring every J1 byte within 200 lane bytes
    // of the start (522 puts it on the first byte of the SPE), so that every
    // lane's multiframes start together and the one that holds the restarts
    // closes soon after them
    set_lane(0, 1'b0, 522, 0, 0);
    set_lane(1, 1'b0, 560, 0, 0);
    set_lane(2, 1'b1, 522, 550, 580);
    set_lane(3, 1'b1, 540, 540, 540);
    for (int k = 0; k < 4; k++) begin
      spread(k, 900);
      cfg_ndf_first[k] = 1'b1;
      cfg_sink_skip[k] = 1;
      rs_req_origin[k] = -1;
      rs_drop_origin[k] = -1;
      rs_used[k] = '0;
      rs_last_req_at[k] = -1;
      rs_last_drop_at[k] = -1;
      rs_first_req_at[k] = -1;
      rs_first_drop_at[k] = -1;
    end
    for (int i = 0; i < RS_CHECKS; i++) begin
      rs_fails[i] = 0;
      for (int k = 0; k < 4; k++)
        rs_first_at[i][k] = -1;
    end
    workload_adds(adds);
    cfg_c_noise = '{1'b0, 1'b1, 1'b0, 1'b1};

    // The framers keep their streams through a stop, as a framer bank whose
    // E1 and DS1 lines run on does, so that no store loses its bits in hand
    g_lane[0].u_framer.idle_cycles = 20 * MF;
    g_lane[1].u_framer.idle_cycles = 20 * MF;
    g_lane[2].u_framer.idle_cycles = 20 * MF;
    g_lane[3].u_framer.idle_cycles = 20 * MF;

    power_on_reset();
    program_lanes({cfg_mode[3], cfg_mode[2], cfg_mode[1], cfg_mode[0]}, adds);
    start_traffic(0);
    start = cycle;
    rs_on = 1'b1;
    loop_start(4'hF, start);

    // Every tributary dropped, locked and followed, and the NDF records of
    // the first multiframe made. The stops then begin RS_FIRST_STOP cycles
    // into the traffic at the earliest, which gives the leak accumulator
    // follower more visits to narrow its credits and still ends the seven
    // stops before the V1 bytes of the third multiframe.
    forever begin
      bit ready = 1'b1;
      wait_cycles(7 * 84);
      if (cycle - start < RS_FIRST_STOP)
        continue;
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < tributaries(k); t++)
          if (!drop_lock[k][t] || !loop_started[k][t])
            ready = 1'b0;
        for (int x = 0; x < vc_count(k); x++)
          if (marker_count[k][x] < 2 || src_mf_pos[k][x] < 400)
            ready = 1'b0;
      end
      if (ready)
        break;
      if (cycle > start + 3 * MF) begin
        fail("restart: the tributaries are not all dropped, locked and followed after three multiframes");
        break;
      end
    end
    progress($sformatf("every tributary dropped, locked and followed, %0d cycles after the traffic started", cycle - start));

    for (int i = 0; i < RS_STOPS; i++)
      restart_one(i, order[i], in_progress);

    // Every tributary's next V1 byte closes the multiframe of the last stop.
    // Read each lane's counters once its V1 bytes have passed.
    begin
      logic [3:0] read = '0;
      while (read != 4'hF) begin
        @(posedge clk_core);
        for (int k = 0; k < 4; k++) begin
          bit passed = !read[k];
          for (int x = 0; x < vc_count(k); x++)
            if (marker_count[k][x] <= rs_markers[k][x] || src_mf_pos[k][x] < 400)
              passed = 1'b0;
          if (passed) begin
            rs_read_all(1'b1, 4'b1 << k, "after the restarts");
            read[k] = 1'b1;
          end
        end
      end
    end
    rs_boundaries(rs_index);
    if (in_progress == 0)
      fail("restart: no restart came while a counter read was in flight");
    restart_report();
  endtask

  // The end of the restart run: strict drop bits, the follower, the added
  // tributaries, and a table of the restart checks with their first failures
  task automatic restart_report();
    -> fetch_counts;
    #1;
    for (int k = 0; k < 4; k++) begin
      longint error_at;
      int     error_trib;
      longint resync_at;
      int     resync_trib;
      int     unlocked = 0;
      int     failed = 0;
      int     started = 0;
      drop_firsts(k, error_at, error_trib, resync_at, resync_trib);
      for (int t = 0; t < tributaries(k); t++) begin
        if (!drop_lock[k][t])
          unlocked++;
        if (loop_failed[k][t])
          failed++;
        if (loop_started[k][t])
          started++;
      end
      $display("[%0t] lane %0d: %0d dropped bit errors, first at cycle %0d (tributary %0d), %0d resyncs, first at %0d (tributary %0d), %0d tributaries unlocked",
               $time, k, drop_errors[k], error_at, error_trib, drop_resyncs[k], resync_at, resync_trib, unlocked);
      if (drop_errors[k] != 0 || drop_resyncs[k] != 0 || unlocked != 0)
        rs_note(RC_DROP_BITS, k, error_trib, $sformatf("lane %0d: %0d dropped bit errors (first at cycle %0d, tributary %0d), %0d resyncs (first at %0d, tributary %0d), %0d tributaries unlocked at the end",
                                                       k, drop_errors[k], error_at, error_trib, drop_resyncs[k], resync_at, resync_trib,
                                                       unlocked), (error_at >= 0) ? error_at : resync_at);
      $display("[%0t] lane %0d: leak accumulator followed over %0d visits, %0d of %0d tributaries, %0d failed",
               $time, k, loop_visits[k], started, tributaries(k), failed);
      if (!loop_on[k] || failed != 0 || started != tributaries(k))
        rs_note(RC_FOLLOWER, k, loop_first_trib[k], $sformatf("lane %0d: %0d of %0d tributaries followed, %0d left the leak accumulator, %s, first failure at cycle %0d, tributary %0d: %s",
                                                              k, started, tributaries(k), failed,
                                                              pick(loop_on[k], "followed to the end", "no longer followed"),
                                                              loop_first_at[k], loop_first_trib[k], loop_first_what[k]), loop_first_at[k]);
    end
    for (int k = 0; k < 4; k++) begin
      longint error_at;
      int     error_trib;
      longint format_at;
      int     format_trib;
      sink_firsts(k, error_at, error_trib, format_at, format_trib);
      if (sink_errors[k] != 0 || sink_format[k] != 0 || sink_bits[k] == 0)
        rs_note(RC_ADD_BITS, k, error_trib, $sformatf("lane %0d: %0d added bits checked, %0d bit errors (first at cycle %0d, tributary %0d), %0d format errors (first at %0d, tributary %0d)",
                                                      k, sink_bits[k], sink_errors[k], error_at, error_trib, sink_format[k], format_at,
                                                      format_trib), (error_at >= 0) ? error_at : format_at);
    end
    if (pass_first_at >= 0)
      rs_note(RC_PASS, pass_first_lane, -1, $sformatf("pass-through failed first at cycle %0d on lane %0d", pass_first_at,
                                                       pass_first_lane), pass_first_at);
    final_checks(4'hF, 4'hF, 4'hF);
    $display("[%0t] restart: %0d stops, %0d visits at the boundaries held exactly (required requests and sure bytes)",
             $time, RS_STOPS, rs_required);
    for (int id = 0; id < RS_CHECKS; id++)
      if (rs_fails[id] == 0)
        $display("RESTART CHECK %-2d pass: %s", id, rs_check_name(id));
      else begin
        string lanes;
        lanes = "";
        for (int k = 0; k < 4; k++)
          if (rs_first_at[id][k] >= 0)
            lanes = {lanes, $sformatf("; lane %0d first at cycle %0d, restart %0d, tributary %0d", k, rs_first_at[id][k],
                                      rs_first_restart[id][k], rs_first_trib[id][k])};
        $display("RESTART CHECK %-2d FAIL: %s: %0d failures%s; first: %s", id, rs_check_name(id), rs_fails[id], lanes,
                 rs_first_text[id]);
      end
  endtask

endmodule
