// White-box probe of the drop context around a restarted strobe
//
// Diagnostic output only, for +test=restart. This file is not in
// tb_files.f nor in design.json, because the sign-off's bench must not reach
// inside the design and its netlists have none of these names. Build it in
// with make bench-run RUN=restart LONG_EXTRA=tb/restart_probe.sv and turn
// it on with +probe_context=1 (LONG_ARGS=+probe_context=1). It changes no
// signal and no verdict of the bench.
//
// At each restart of lane_in_strobe (a strobe more than seven cycles after
// the one before) the probe prints the partition's slot phase and calendar
// in the strobe's cycle and keeps a copy of word B of every tributary from
// the drop context SRAM. It then prints the first two word B writes of the
// desynchronizer (phase 4, the fields of its own visit): the read pointer,
// credit, running and slip toggle that it writes, against the tributary's
// own word B and that of the tributary before it in the calendar, both as
// they stood at the restart.

`timescale 1ns/1ps

`define RESTART_PROBE_LANE(K) \
  always @(posedge tb_asarum_map.clk_core) if (on) begin : g_probe_lane``K \
    longint cycle; \
    cycle = bench_cycle(); \
    if (tb_asarum_map.dut.u_lane``K.lane_in_strobe === 1'b1) begin \
      if (cycle - last_strobe[K] > 7 && last_strobe[K] > 0) begin \
        writes[K] = 0; \
        restarts[K]++; \
        for (int t = 0; t < 84; t++) \
          snapshot[K][t] = tb_asarum_map.dut.u_lane``K.u_drop_context.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[128 + t]; \
        $display("PROBE lane %0d restart %0d at cycle %0d: slot phase %0d in the strobe's cycle, calendar %0d valid %b, desynchronizer visit %0d valid %b", \
                 K, restarts[K], cycle, tb_asarum_map.dut.u_lane``K.u_slot_timer.phase, \
                 tb_asarum_map.dut.u_lane``K.u_calendar.cal_trib, tb_asarum_map.dut.u_lane``K.u_calendar.cal_valid, \
                 tb_asarum_map.dut.u_lane``K.u_desynchronizer.visit_trib, tb_asarum_map.dut.u_lane``K.u_desynchronizer.visit); \
      end \
      last_strobe[K] = cycle; \
    end \
    if (writes[K] < 2 && tb_asarum_map.dut.u_lane``K.u_desynchronizer.phase == 3'd4 \
        && tb_asarum_map.dut.u_lane``K.u_desynchronizer.write_pending === 1'b1) begin \
      int t; \
      int n; \
      int prior; \
      logic [29:0] f; \
      t = int'(tb_asarum_map.dut.u_lane``K.u_desynchronizer.cal_write_trib); \
      n = tb_asarum_map.dut.u_lane``K.lane_mode ? 84 : 63; \
      prior = (t + n - 1) % n; \
      f = tb_asarum_map.dut.u_lane``K.u_desynchronizer.context_fields; \
      writes[K]++; \
      $display("PROBE lane %0d restart %0d cycle %0d: word B write %0d of tributary %0d: read pointer %0d, credit %0d, running %b, slip toggle %b", \
               K, restarts[K], cycle, writes[K], t, f[7:0], f[27:8], f[28], f[29]); \
      $display("PROBE lane %0d restart %0d cycle %0d:   its own word B at the restart:      read pointer %0d, credit %0d, running %b, slip toggle %b, write pointer %0d", \
               K, restarts[K], cycle, snapshot[K][t][18:11], snapshot[K][t][38:19], snapshot[K][t][39], \
               snapshot[K][t][40], snapshot[K][t][7:0]); \
      $display("PROBE lane %0d restart %0d cycle %0d:   tributary %0d's word B at the restart: read pointer %0d, credit %0d, running %b, slip toggle %b, write pointer %0d", \
               K, restarts[K], cycle, prior, snapshot[K][prior][18:11], snapshot[K][prior][38:19], \
               snapshot[K][prior][39], snapshot[K][prior][40], snapshot[K][prior][7:0]); \
    end \
  end

module restart_probe;
  bit          on = 1'b0;
  longint      last_strobe [4] = '{0, 0, 0, 0};
  int          writes [4] = '{2, 2, 2, 2};
  int          restarts [4] = '{-1, -1, -1, -1};
  logic [63:0] snapshot [4][84];

  initial begin
    int value;
    if ($value$plusargs("probe_context=%d", value))
      on = (value != 0);
    if (on)
      $display("PROBE drop context probe on, lanes 0 to 3");
  end

  // The bench's cycle count at a clk_core edge, whether or not the bench's
  // block of the edge has counted it yet
  function automatic longint bench_cycle();
    return tb_asarum_map.cycle + ((tb_asarum_map.core_edge_at == $realtime) ? 0 : 1);
  endfunction

  // The counter units around each restart: the cycles in which a counter
  // read was requested, with the unit's phase and its read, clear and done,
  // from 20 cycles before the strobe at the partitions to 20 after
  longint      unit_strobe = 0;
  longint      unit_restart = -1;
  longint      unit_at [$];
  string       unit_note [$];

  `define RESTART_PROBE_UNIT(U, NAME) \
    if (tb_asarum_map.dut.U.counter_request === 1'b1 || tb_asarum_map.dut.U.clear_pending === 1'b1 \
        || tb_asarum_map.dut.U.counter_done === 1'b1) begin \
      unit_at.push_back(cycle); \
      unit_note.push_back($sformatf("%s p%0d%s%s%s", NAME, tb_asarum_map.dut.U.phase, \
                                    tb_asarum_map.dut.U.apb_read ? " read" : "", \
                                    tb_asarum_map.dut.U.clear_pending ? " clear" : "", \
                                    tb_asarum_map.dut.U.counter_done ? " done" : "")); \
      if (unit_at.size() > 64) begin \
        void'(unit_at.pop_front()); \
        void'(unit_note.pop_front()); \
      end \
    end

  always @(posedge tb_asarum_map.clk_core) if (on) begin
    longint cycle;
    cycle = bench_cycle();
    if (tb_asarum_map.dut.u_lane0.lane_in_strobe === 1'b1) begin
      if (cycle - unit_strobe > 7 && unit_strobe > 0)
        unit_restart = cycle;
      unit_strobe = cycle;
    end
    `RESTART_PROBE_UNIT(u_counter_a, "A")
    `RESTART_PROBE_UNIT(u_counter_b, "B")
    if (unit_restart >= 0 && cycle == unit_restart + 20) begin
      string text;
      text = "";
      foreach (unit_at[i])
        if (unit_at[i] >= unit_restart - 20)
          text = {text, $sformatf(" %0d: %s;", unit_at[i] - unit_restart, unit_note[i])};
      $display("PROBE counter units around the restart strobe of cycle %0d at the partitions (cycle from it: unit, phase, access):%s",
               unit_restart, (text == "") ? " no counter read" : text);
      unit_restart = -1;
      unit_at.delete();
      unit_note.delete();
    end
  end

  `RESTART_PROBE_LANE(0)
  `RESTART_PROBE_LANE(1)
  `RESTART_PROBE_LANE(2)
  `RESTART_PROBE_LANE(3)
endmodule

bind tb_asarum_map restart_probe u_restart_probe ();

`undef RESTART_PROBE_LANE
`undef RESTART_PROBE_UNIT
