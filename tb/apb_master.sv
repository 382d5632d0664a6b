// APB3 master

`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 400;

  int  accesses = 0;
  int  timeouts = 0;
  int  last_wait = 0;
  real longest_ns = 0.0;
  bit  busy = 1'b0;
  bit  aborted = 1'b0;
  bit  reset_seen = 1'b0;
  bit  first_after_reset = 1'b0;
  real first_after_reset_ns = 0.0;

  // High from the first access cycle until the answer is taken
  bit  in_access = 1'b0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // Leave the bus at once when presetn falls, as a master in reset does
  always @(negedge presetn) begin
    reset_seen = 1'b1;
    first_after_reset = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  end

  // Run one transfer; wait_cycles counts the access cycles, 1 when the slave answers at once
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output int wait_cycles);
    realtime start;
    while (busy)
      @(posedge pclk);
    busy = 1'b1;
    aborted = 1'b0;
    @(posedge pclk);
    while (presetn !== 1'b1)
      @(posedge pclk);
    reset_seen = 1'b0;
    paddr <= address;
    pwrite <= write;
    pwdata <= write ? wdata : 32'h0;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    in_access = 1'b1;
    start = $realtime;
    wait_cycles = 0;
    rdata = 'x;
    error = 1'b1;
    forever begin
      @(posedge pclk);
      wait_cycles++;
      if (presetn !== 1'b1 || reset_seen) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      if (wait_cycles >= TIMEOUT_CYCLES) begin
        timeouts++;
        $display("apb_master: no PREADY within %0d cycles at 0x%03h", TIMEOUT_CYCLES, address);
        break;
      end
    end
    in_access = 1'b0;

    // The first access after presetn also waits for the one that the reset cut
    if (!aborted && first_after_reset) begin
      first_after_reset = 1'b0;
      if ($realtime - start > first_after_reset_ns)
        first_after_reset_ns = $realtime - start;
    end else if (!aborted && $realtime - start > longest_ns)
      longest_ns = $realtime - start;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    accesses++;
    last_wait = wait_cycles;
    busy = 1'b0;
  endtask

endmodule
