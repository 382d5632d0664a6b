// Scan shift bench: a marked 0011 pattern through every chain

`timescale 1ns / 1ps

// scan_chains.svh and scan_design.svh come from tests/scan/scan_chains.py:
// the chains' traced lengths and the design's instance, with test_mode and
// scan_en held high, the resets held inactive and every other input low.
module scan_shift_tb;
  `include "scan_chains.svh"

  localparam realtime PERIOD = 40.0;
  localparam int LEAD = 40;
  localparam int MARK = 12;
  localparam int TAIL = 44;
  localparam int PATTERN_BITS = LEAD + MARK + TAIL;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_design.svh"

  // Bit of chain's pattern: 0011 walking, then 11111 0, the chain's number
  // in five bits and 0, then 0011 again.
  function automatic logic pattern_bit(int chain, int position);
    int offset;
    if (position < LEAD) return position % 4 >= 2;
    offset = position - LEAD;
    if (offset < 5) return 1'b1;
    if (offset == 5) return 1'b0;
    if (offset < 11) return 1'((chain >> (10 - offset)) & 1);
    if (offset == 11) return 1'b0;
    return (position - LEAD - MARK) % 4 >= 2;
  endfunction

  int longest;
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic first_value [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      if (TRACED[chain] && LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    $display("scan_shift_tb: %0d chains, longest %0d, pattern of %0d bits, shift period %0.1f ns",
             CHAINS, longest, PATTERN_BITS, PERIOD);
  end

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Drive pattern bit n before rising edge n+1, and sample scan_out just
  // before each rising edge: after n edges a chain of length L shows bit n-L.
  initial begin : shift
    int edges;
    logic expected;
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, 0);
    forever begin
      @(posedge shift_clock);
      edges++;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edges < PATTERN_BITS ? pattern_bit(chain, edges) : 1'b0;
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!TRACED[chain]) continue;
        if (edges >= LENGTH[chain] && edges < LENGTH[chain] + PATTERN_BITS) begin
          expected = pattern_bit(chain, edges - LENGTH[chain]) ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (first_bad[chain] < 0) begin
              first_bad[chain] = edges - LENGTH[chain];
              first_value[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
      end
      if (edges % 200 == 0) $display("scan_shift_tb: %0d shift cycles at %0t", edges, $time);
      if (edges >= longest + PATTERN_BITS) break;
    end
    report();
    $finish;
  end

  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain]) continue;
      if (mismatches[chain] == 0) begin
        passed++;
        $display("chain %0d: length %0d, passed", chain, LENGTH[chain]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, FAILED: %0d of %0d bits wrong, first is bit %0d, read %b",
                 chain, LENGTH[chain], mismatches[chain], PATTERN_BITS, first_bad[chain],
                 first_value[chain]);
      end
    end
    $display("scan_shift_tb: %0d passed, %0d failed in simulation", passed, failed);
  endtask
endmodule
