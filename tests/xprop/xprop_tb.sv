// Four-state check: no control output of asarum_map is unknown after reset

`timescale 1ns / 1ps

// Every input is driven to a known value from time 0. Both resets are held
// for 20 cycles of their clock and released. Cycle 0 is the first clk_core
// cycle after rst_core_n's release (presetn follows some 30 cycles later);
// from then to the end each control output is sampled just before every
// clk_core edge and must be 0 or 1. Data outputs are checked only in cycles
// that their valid or request bit qualifies.
module xprop_tb;
  localparam realtime CORE_PERIOD = 7.348;
  localparam realtime APB_PERIOD = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM = 0;
  localparam int RUN_CYCLES = 1000;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  logic [31:0] sdh_in_data = '0;
  logic [3:0] sdh_in_spe = '0;
  logic [3:0] sdh_in_j1 = '0;
  logic [3:0] sdh_in_v1 = '0;
  logic sdh_in_strobe = 1'b0;
  logic [31:0] trib_add_data = '0;
  logic [27:0] trib_add_num = '0;
  logic [3:0] trib_add_valid = '0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;

  wire [31:0] sdh_out_data;
  wire [3:0] sdh_out_spe;
  wire [3:0] sdh_out_j1;
  wire [3:0] sdh_out_v1;
  wire sdh_out_strobe;
  wire [31:0] trib_drop_data;
  wire [27:0] trib_drop_num;
  wire [3:0] trib_drop_valid;
  wire [3:0] trib_add_req;
  wire [27:0] trib_add_req_num;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [18:0] scan_out;

  asarum_map level (
    .sdh_in_data(sdh_in_data), .sdh_in_spe(sdh_in_spe), .sdh_in_j1(sdh_in_j1),
    .sdh_in_v1(sdh_in_v1), .sdh_in_strobe(sdh_in_strobe),
    .sdh_out_data(sdh_out_data), .sdh_out_spe(sdh_out_spe), .sdh_out_j1(sdh_out_j1),
    .sdh_out_v1(sdh_out_v1), .sdh_out_strobe(sdh_out_strobe),
    .trib_drop_data(trib_drop_data), .trib_drop_num(trib_drop_num),
    .trib_drop_valid(trib_drop_valid), .trib_add_req(trib_add_req),
    .trib_add_req_num(trib_add_req_num), .trib_add_data(trib_add_data),
    .trib_add_num(trib_add_num), .trib_add_valid(trib_add_valid),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .pclk(pclk), .presetn(presetn), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(19'b0), .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // control outputs, by name
  localparam int SIGNALS = 8;
  localparam string NAMES [SIGNALS] = '{"sdh_out_strobe", "sdh_out_spe", "sdh_out_j1", "sdh_out_v1",
                                         "trib_drop_valid", "trib_add_req", "apb_pready", "apb_pslverr"};
  function automatic logic [3:0] control(int index);
    case (index)
      0: return {3'b0, sdh_out_strobe};
      1: return sdh_out_spe;
      2: return sdh_out_j1;
      3: return sdh_out_v1;
      4: return trib_drop_valid;
      5: return trib_add_req;
      6: return {3'b0, apb_pready};
      7: return {3'b0, apb_pslverr};
      default: return 'x;
    endcase
  endfunction

  int cycle = -1;
  int unknown [SIGNALS];
  int first_unknown [SIGNALS];
  int qualified_unknown = 0;
  int qualified_checks = 0;
  int first_qualified = -1;
  string qualified_name = "";
  bit released = 1'b0;

  // Resets: asserted from time 0, released after 20 cycles of each clock.
  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    #1 presetn = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    @(posedge clk_core);
    released = 1'b1;
    wait (presetn === 1'b1);
    $display("xprop_tb: presetn released in cycle %0d", cycle);
  end

  // Lane traffic: a strobe in one cycle of seven, bytes from an LFSR, the
  // VC-4 on every byte, j1 and v1 on the first strobed byte.
  logic [31:0] lfsr = 32'hACE1_1234;
  int strobes = 0;
  always @(posedge clk_core) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (rst_core_n && cycle >= 0 && cycle % 7 == 3) begin
      sdh_in_strobe <= 1'b1;
      sdh_in_data <= lfsr;
      sdh_in_spe <= 4'hF;
      sdh_in_j1 <= strobes == 2 ? 4'hF : 4'h0;
      sdh_in_v1 <= strobes == 2 ? 4'hF : 4'h0;
      strobes <= strobes + 1;
    end else begin
      sdh_in_strobe <= 1'b0;
    end
    trib_add_data <= lfsr;
    trib_add_num <= lfsr[27:0];
    for (int lane = 0; lane < 4; lane++) trib_add_valid[lane] <= trib_add_req[lane] === 1'b1;
  end

  // APB: one access, answered or given up after 100 pclk cycles.
  logic apb_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    $display("xprop_tb: APB %s 0x%03h: ready %b after %0d cycles, error %b, read 0x%08h",
             write ? "write" : "read", address, apb_pready, waited, apb_pslverr, apb_prdata);
    apb_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    wait (presetn === 1'b1);
    // Read ID until the core is out of reset and its counter sweeps are done.
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, 12'h000, 32'h0);
      if (apb_error === 1'b0) break;
      repeat (10) @(posedge pclk);
    end
    apb_access(1'b1, 12'h010, 32'h4);
    apb_access(1'b1, 12'h014, 32'h6);
    apb_access(1'b1, 12'h040, 32'hFFFF_FFFF);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0);
    apb_access(1'b1, 12'h000, 32'h1);
    apb_access(1'b0, 12'h800, 32'h0);
  end

  // Sample just before each clk_core edge.
  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    wait (released);
    $display("xprop_tb: checking from cycle %0d after rst_core_n's release for %0d cycles",
             CHECK_FROM, RUN_CYCLES);
    cycle = 0;
    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
      #(CORE_PERIOD - 0.1);
      if (cycle >= CHECK_FROM) begin
        for (int index = 0; index < SIGNALS; index++) begin
          if ($isunknown(control(index))) begin
            if (first_unknown[index] < 0) first_unknown[index] = cycle;
            unknown[index]++;
          end
        end
        check_qualified();
      end
      if (cycle % 100 == 0) $display("xprop_tb: cycle %0d", cycle);
      cycle++;
    end
    report();
    $finish;
  end

  // Data outputs in the cycles that qualify them.
  task automatic check_qualified();
    for (int lane = 0; lane < 4; lane++) begin
      if (trib_drop_valid[lane] === 1'b1) begin
        qualified_checks++;
        if ($isunknown({trib_drop_data[8*lane +: 8], trib_drop_num[7*lane +: 7]}))
          qualified_fault($sformatf("trib_drop_data/num of lane %0d", lane));
      end
      if (trib_add_req[lane] === 1'b1) begin
        qualified_checks++;
        if ($isunknown(trib_add_req_num[7*lane +: 7]))
          qualified_fault($sformatf("trib_add_req_num of lane %0d", lane));
      end
    end
    if (sdh_out_strobe === 1'b1) begin
      qualified_checks++;
      if ($isunknown(sdh_out_data)) qualified_fault("sdh_out_data");
    end
    if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0) begin
      qualified_checks++;
      if ($isunknown(apb_prdata)) qualified_fault("apb_prdata");
    end
  endtask

  task automatic qualified_fault(string name);
    if (first_qualified < 0) begin
      first_qualified = cycle;
      qualified_name = name;
    end
    qualified_unknown++;
  endtask

  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] == 0) begin
        passed++;
        $display("%s: known in all %0d cycles, passed", NAMES[index], RUN_CYCLES - CHECK_FROM);
      end else begin
        failed++;
        $error("%s: FAILED: x or z in %0d cycles, first in cycle %0d", NAMES[index], unknown[index],
               first_unknown[index]);
      end
    end
    if (qualified_unknown == 0) begin
      passed++;
      $display("qualified data outputs: known in all %0d qualified samples, passed", qualified_checks);
    end else begin
      failed++;
      $error("qualified data outputs: FAILED: x or z in %0d of %0d samples, first %s in cycle %0d",
             qualified_unknown, qualified_checks, qualified_name, first_qualified);
    end
    $display("xprop_tb: %0d passed, %0d failed", passed, failed);
  endtask
endmodule
