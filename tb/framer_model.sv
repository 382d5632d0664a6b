// Framer bank model

module framer_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic [83:0] enabled,
  input  var int      ppm_even,
  input  var int      ppm_odd,
  input  logic        wrong_num,
  input  var int      wrong_trib,
  input  var int      wrong_orders,
  input  logic        place,
  input  logic        place_valid,
  input  logic [6:0]  place_num,
  input  var real     clk_period_ns,
  input  logic        add_req,
  input  logic [6:0]  add_req_num,
  output logic        add_valid,
  output logic [6:0]  add_num,
  output logic [7:0]  add_data,
  output int          wrong_answers,
  output int          wrong_given
);

  // Requests sampled at one edge are answered five edges later, which puts the
  // answer on the pins exactly six cycles after the request.
  localparam int STAGES = 5;

  // A tributary without a request for one frame (17,010 cycles) is taken as
  // stopped, and its source restarts with no backlog at the next request.
  // A backlog built up while a tributary is not add-enabled would otherwise
  // keep the add store full and hide the tributary's rate. The bench
  // lengthens the limit where a held SPE stops the requests of a full store.
  longint idle_cycles = 17010;

  localparam int WRONG_SPACING = 5;
  localparam logic [7:0] WRONG_DATA = 8'hC3;

  logic [14:0] prbs_state [84];
  real         credit [84];
  longint      last_update [84];
  longint      last_request [84];
  bit          running [84];

  logic        stage_req [STAGES];
  logic [6:0]  stage_num [STAGES];
  longint      cycle;
  longint      previous_req_cycle;
  int          refused;
  bit          period_reported;
  int          requested;
  int          tributary_count;
  logic        answer_valid;
  logic [6:0]  answer_number;
  logic [7:0]  answer_data;

  // Seed each stream from its tributary number
  function automatic logic [14:0] seed(logic [6:0] tributary);
    return 15'h7FFF ^ (15'(tributary) * 15'd389);
  endfunction

  // Find the bits produced per cycle at the tributary's own rate
  function automatic real bits_per_cycle(int tributary);
    real line_rate;
    int  ppm;
    line_rate = (mode === 1'b1) ? 1.544e6 : 2.048e6;
    ppm = (tributary % 2 == 0) ? ppm_even : ppm_odd;
    return line_rate * (1.0 + real'(ppm) * 1.0e-6) * clk_period_ns * 1.0e-9;
  endfunction

  // Take the next eight bits of a PRBS-15 stream (x^15 + x^14 + 1), earliest in bit 7
  function automatic logic [7:0] next_byte(int tributary);
    logic [14:0] state;
    logic [7:0]  value;
    state = prbs_state[tributary];
    for (int i = 7; i >= 0; i--) begin
      value[i] = state[14] ^ state[13];
      state = {state[13:0], value[i]};
    end
    prbs_state[tributary] = state;
    return value;
  endfunction

  // Bring a source up to the current cycle
  function automatic void advance(int tributary);
    if (!running[tributary] || cycle - last_request[tributary] > idle_cycles) begin
      running[tributary] = 1'b1;
      credit[tributary] = 0.0;
      last_update[tributary] = cycle;
    end
    credit[tributary] += real'(cycle - last_update[tributary]) * bits_per_cycle(tributary);
    last_update[tributary] = cycle;
    last_request[tributary] = cycle;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int t = 0; t < 84; t++) begin
        prbs_state[t] = seed(7'(t));
        credit[t] = 0.0;
        last_update[t] = 0;
        last_request[t] = 0;
        running[t] = 1'b0;
      end
      for (int s = 0; s < STAGES; s++) begin
        stage_req[s] = 1'b0;
        stage_num[s] = '0;
      end
      cycle = 0;
      previous_req_cycle = -100;
      refused = 0;
      period_reported = 1'b0;
      add_valid <= 1'b0;
      add_num <= '0;
      add_data <= '0;
      wrong_answers <= 0;
      wrong_given <= 0;
    end else begin
      cycle++;

      // Answer the oldest request
      answer_valid = 1'b0;
      answer_number = '0;
      answer_data = '0;

      // Put the bench's own answer on the bus instead of this cycle's. A request
      // due now is left unanswered, and its stream keeps its credit.
      if (place === 1'b1) begin
        answer_valid = place_valid;
        answer_number = place_num;
        answer_data = WRONG_DATA;
      end else if (stage_req[STAGES-1]) begin
        requested = int'(stage_num[STAGES-1]);
        answer_number = stage_num[STAGES-1];
        tributary_count = (mode === 1'b1) ? 84 : 63;
        if (clk_period_ns <= 0.0 && !period_reported) begin
          $error("%m: clk_period_ns is %f, so no tributary produces bits", clk_period_ns);
          period_reported = 1'b1;
        end
        // Answer the bench's chosen tributary with another number while it
        // has orders left. Its stream keeps its credit, as for a refusal.
        if (requested < 84 && requested == wrong_trib && wrong_given < wrong_orders) begin
          advance(requested);
          answer_number = 7'((requested + 1) % tributary_count);
          answer_data = WRONG_DATA;
          answer_valid = 1'b1;
          wrong_given <= wrong_given + 1;
          wrong_answers <= wrong_answers + 1;
        end else if (requested < 84) begin
          advance(requested);
          if (credit[requested] >= 8.0) begin
            credit[requested] -= 8.0;
            answer_data = next_byte(requested);
            answer_valid = 1'b1;
          end
        end

        // Give every fifth refused request a byte with another number. Wrong
        // answers only replace refusals, so they take nothing from a stream and
        // the tributary keeps its rate.
        if (!answer_valid && wrong_num === 1'b1) begin
          refused++;
          if (refused % WRONG_SPACING == 0) begin
            answer_number = 7'((requested + (1 << (wrong_answers % 6))) % tributary_count);
            answer_data = WRONG_DATA;
            answer_valid = 1'b1;
            wrong_answers <= wrong_answers + 1;
          end
        end
      end
      add_valid <= answer_valid;
      add_num <= answer_valid ? answer_number : '0;
      add_data <= answer_valid ? answer_data : '0;

      // Shift the request pipeline
      for (int s = STAGES - 1; s > 0; s--) begin
        stage_req[s] = stage_req[s-1];
        stage_num[s] = stage_num[s-1];
      end
      stage_req[0] = (add_req === 1'b1);
      stage_num[0] = add_req_num;

      // Check the request against the add bus rules
      if (add_req === 1'b1) begin
        tributary_count = (mode === 1'b1) ? 84 : 63;
        if (cycle - previous_req_cycle < 7)
          $error("%m: request for tributary %0d only %0d cycles after the previous one",
                 add_req_num, cycle - previous_req_cycle);
        if (int'(add_req_num) >= tributary_count)
          $error("%m: request for tributary %0d, which the lane mode does not have", add_req_num);
        else if (enabled[add_req_num] !== 1'b1)
          $error("%m: request for tributary %0d, which is not add-enabled", add_req_num);
        previous_req_cycle = cycle;
      end
    end
  end

endmodule
