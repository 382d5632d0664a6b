// Event counter saturation

module counter_tb;

  localparam int RECORDS = 1100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_strobe = 1'b0;
  logic [1:0]  evt_valid = '0;
  logic [13:0] evt_trib = '0;
  logic [5:0]  evt_bip = '0;
  logic [1:0]  evt_flag = '0;
  logic        counter_request = 1'b0;
  logic [7:0]  counter_address = '0;
  logic        counter_done;
  logic [63:0] counter_word;
  logic        ready;
  int          failures = 0;
  int          checks = 0;

  event_counter_unit dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .lane_strobe     (lane_strobe),
    .evt_valid       (evt_valid),
    .evt_trib        (evt_trib),
    .evt_bip         (evt_bip),
    .evt_ptr_inc     (evt_flag),
    .evt_ptr_dec     (evt_flag),
    .evt_ndf         (evt_flag),
    .evt_lop         (evt_flag),
    .evt_ais         (evt_flag),
    .evt_drop_slip   (evt_flag),
    .evt_add_slip    (evt_flag),
    .evt_wrong_num   (evt_flag),
    .counter_request (counter_request),
    .counter_address (counter_address),
    .counter_done    (counter_done),
    .counter_word    (counter_word),
    .ready           (ready)
  );

  always #3.674 clk = ~clk;

  // strobe every seventh cycle, as the lane does
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    lane_strobe <= (cycle % 7 == 6);
  end

  // Send one record of lane 0, tributary 5, with every event and 4 BIP-2
  // errors, in the phase that the partition drives it.
  task automatic send_record();
    @(posedge clk iff dut.phase == 3'd2);
    evt_valid <= 2'b01;
    evt_trib <= 14'd5;
    evt_bip <= 6'd4;
    evt_flag <= 2'b01;
    @(posedge clk);
    evt_valid <= '0;
    evt_bip <= '0;
    evt_flag <= '0;
  endtask

  task automatic read_counter(output logic [63:0] word);
    @(posedge clk);
    counter_address <= 8'd5;
    counter_request <= 1'b1;
    @(posedge clk iff counter_done);
    word = counter_word;
    counter_request <= 1'b0;
    repeat (14) @(posedge clk);
  endtask

  function automatic logic [63:0] expected(int records);
    return {6'(records > 63 ? 63 : records), 6'(records > 63 ? 63 : records),
            8'(records > 255 ? 255 : records), 4'(records > 15 ? 15 : records),
            4'(records > 15 ? 15 : records), 8'(records > 255 ? 255 : records),
            8'(records > 255 ? 255 : records), 8'(records > 255 ? 255 : records),
            12'(4 * records > 4095 ? 4095 : 4 * records)};
  endfunction

  task automatic check(string name, logic [63:0] word, logic [63:0] want);
    checks++;
    if (word !== want) begin
      failures++;
      $display("counter_tb: FAIL %s: counter word %016h, expected %016h", name, word, want);
    end else begin
      $display("counter_tb: passed %s: %016h", name, word);
    end
  endtask

  initial begin
    logic [63:0] word;

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk iff ready);

    // a few records count exactly
    for (int i = 0; i < 10; i++) send_record();
    read_counter(word);
    check("10 records", word, expected(10));

    // the read cleared the word
    read_counter(word);
    check("cleared on read", word, expected(0));

    // enough records to fill the widest field
    for (int i = 0; i < RECORDS; i++) send_record();
    read_counter(word);
    check($sformatf("%0d records, every field at all ones", RECORDS), word, expected(RECORDS));

    $display("counter_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("COUNTER PASS");
    end else begin
      $display("COUNTER FAIL");
      $error("the counter unit failed %0d checks", failures);
    end
    $finish;
  end

endmodule
