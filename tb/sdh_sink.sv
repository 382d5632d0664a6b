// SDH lane sink

module sdh_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic [83:0] added,
  input  logic        unsure,
  input  logic [7:0]  data,
  input  logic        spe,
  input  logic        j1,
  input  logic        v1,
  input  logic        strobe,
  output int          checked_bits,
  output int          bit_errors,
  output int          format_errors,
  output int          added_multiframes
);

  typedef enum logic [1:0] {IDLE, WAITING, ACTIVE} track_t;

  // Skip the payload of the first two whole multiframes after a tributary is
  // taken up. The add store fills during them, and its bits are not promised
  // to be correct before it has filled once.
  localparam int SKIPPED_MULTIFRAMES = 2;

  localparam int MESSAGE_LIMIT = 12;

  // Lane framing
  logic        mode_seen;
  logic [83:0] added_seen;
  int          low_run;
  int          interleave;
  int          spe_count [3];
  int          frame_phase [3];

  // Tributary state
  track_t      track [84];
  int          vc_index [84];
  int          vc_bytes [84];
  logic [7:0]  parity [84];
  logic [2:0]  c1_votes [84];
  logic [2:0]  c2_votes [84];
  logic [14:0] reference [84];
  int          sync_bits [84];
  int          messages;
  string       instance_name;

  // Payload bit errors per tributary, and the cycle of the last one counted
  // from time 0 as the bench counts its cycles
  longint      cycles = 0;
  int          trib_errors [84];
  longint      last_error_at [84];

  function automatic void report(string text);
    if (messages < MESSAGE_LIMIT)
      $display("%s: %s", instance_name, text);
    else if (messages == MESSAGE_LIMIT)
      $display("%s: further errors are counted without a message", instance_name);
    messages++;
  endfunction

  function automatic void format_error(int tributary, string what, logic [7:0] value, logic [7:0] expected);
    format_errors++;
    report($sformatf("tributary %0d %s: 0x%02h, expected 0x%02h", tributary, what, value, expected));
  endfunction

  function automatic logic majority(logic [2:0] votes);
    return (votes[0] & votes[1]) | (votes[0] & votes[2]) | (votes[1] & votes[2]);
  endfunction

  function automatic void clear_framing();
    low_run = 0;
    interleave = -1;
    for (int s = 0; s < 3; s++) begin
      spe_count[s] = -1;
      frame_phase[s] = -1;
    end
  endfunction

  // Wait for the next V1 byte of every tributary that is being checked
  function automatic void rearm(int first, int last);
    for (int t = first; t <= last; t++)
      if (track[t] != IDLE)
        track[t] = WAITING;
  endfunction

  // Follow the multiframe phase at a J1 byte
  function automatic void start_frame(int sts);
    logic moved;
    moved = frame_phase[sts] >= 0 && ((v1 === 1'b1) != (frame_phase[sts] == 3));

    // Drop the phase when v1 comes early or late, and take it up again at the next v1
    if (moved) begin
      if (mode_seen === 1'b1) begin
        $display("%s: v1 moved on STS-1 %0d, its tributaries wait for the next v1", instance_name, sts);
        rearm(28 * sts, 28 * sts + 27);
      end else begin
        $display("%s: v1 moved, tributaries wait for the next v1", instance_name);
        rearm(0, 62);
      end
    end
    if (v1 === 1'b1)
      frame_phase[sts] = 0;
    else if (moved || frame_phase[sts] < 0)
      frame_phase[sts] = -1;
    else
      frame_phase[sts] = frame_phase[sts] + 1;
  endfunction

  // Compare one payload bit with the tributary's own PRBS-15
  function automatic void check_bit(int tributary, logic value);
    logic expected;
    if (sync_bits[tributary] < 15) begin
      reference[tributary] = {reference[tributary][13:0], value};
      sync_bits[tributary]++;

      // An all-zero lock would pass a stream of zeros, so count it and sync again
      if (sync_bits[tributary] == 15 && reference[tributary] === 15'h0000) begin
        checked_bits += 15;
        bit_errors += 15;
        sync_bits[tributary] = 0;
        report($sformatf("tributary %0d: 15 zero bits at PRBS sync, counted as errors", tributary));
      end
      return;
    end
    expected = reference[tributary][14] ^ reference[tributary][13];
    reference[tributary] = {reference[tributary][13:0], expected};
    checked_bits++;
    if (value !== expected) begin
      bit_errors++;
      trib_errors[tributary]++;
      last_error_at[tributary] = cycles;

      // Format the text only where it is printed, because a slipping add
      // store can break thousands of bits
      if (messages < MESSAGE_LIMIT)
        report($sformatf("tributary %0d: payload bit is %b, expected %b", tributary, value, expected));
      else
        report("");
    end
  endfunction

  // Close the previous VC multiframe and open the next at V5
  function automatic void start_multiframe(int tributary);
    int         size;
    logic [1:0] bip;
    size = (mode_seen === 1'b1) ? 104 : 140;
    if (vc_index[tributary] >= 0) begin
      bip = {^(parity[tributary] & 8'hAA), ^(parity[tributary] & 8'h55)};
      if (vc_bytes[tributary] != size)
        format_error(tributary, "byte count of the multiframe", 8'(vc_bytes[tributary]), 8'(size));
      else if (data[7:6] !== bip)
        format_error(tributary, "BIP-2 of V5", {6'h00, data[7:6]}, {6'h00, bip});
      if (vc_index[tributary] >= SKIPPED_MULTIFRAMES)
        added_multiframes++;
    end
    if (vc_index[tributary] < 1000000)
      vc_index[tributary]++;
    vc_bytes[tributary] = 1;
    parity[tributary] = data;
    c1_votes[tributary] = 3'b000;
    c2_votes[tributary] = 3'b000;
    if (data[5:0] !== 6'b000100)
      format_error(tributary, "V5 bits 3 to 8", {2'b00, data[5:0]}, 8'h04);
  endfunction

  // Check one VC byte after V5
  function automatic void check_vc_byte(int tributary, int offset);
    int         size;
    int         sub_frame;
    int         index;
    logic [7:0] zero_bits;
    logic [7:0] payload_bits;
    logic       s1_data;
    logic       s2_data;

    size = (mode_seen === 1'b1) ? 26 : 35;
    sub_frame = offset / size;
    index = offset % size;
    vc_bytes[tributary]++;
    parity[tributary] ^= data;

    // Collect the C1 and C2 votes
    if (index == 1 && sub_frame > 0) begin
      c1_votes[tributary][sub_frame-1] = data[7];
      c2_votes[tributary][sub_frame-1] = data[6];
      if (sub_frame == 3) begin
        if (c1_votes[tributary] !== 3'b000 && c1_votes[tributary] !== 3'b111)
          format_error(tributary, "C1 bits", {5'h00, c1_votes[tributary]}, 8'h07);
        if (c2_votes[tributary] !== 3'b000 && c2_votes[tributary] !== 3'b111)
          format_error(tributary, "C2 bits", {5'h00, c2_votes[tributary]}, 8'h00);
      end
    end
    s1_data = !majority(c1_votes[tributary]);
    s2_data = !majority(c2_votes[tributary]);

    // Mark fixed stuff, overhead and payload bits
    zero_bits = 8'h00;
    payload_bits = 8'hFF;
    if (mode_seen !== 1'b1) begin
      if (index == 0 || index == 34 || (index == 1 && sub_frame == 0)) begin
        zero_bits = 8'hFF;
        payload_bits = 8'h00;
      end else if (index == 1) begin
        zero_bits = (sub_frame == 3) ? 8'h3E : 8'h3F;
        payload_bits = (sub_frame == 3 && s1_data) ? 8'h01 : 8'h00;
      end else if (index == 2 && sub_frame == 3) begin
        payload_bits = s2_data ? 8'hFF : 8'h7F;
      end
    end else begin
      if (index == 0) begin
        zero_bits = 8'hFF;
        payload_bits = 8'h00;
      end else if (index == 1 && sub_frame == 0) begin
        zero_bits = 8'hFD;
        payload_bits = 8'h02;
      end else if (index == 1 && sub_frame < 3) begin
        zero_bits = 8'h3D;
        payload_bits = 8'h02;
      end else if (index == 1) begin
        zero_bits = 8'h39;
        payload_bits = {5'h00, s1_data, s2_data, 1'b0};
      end
    end

    if ((data & zero_bits) !== 8'h00)
      format_error(tributary, $sformatf("fixed byte %0d of sub-frame %0d", index, sub_frame + 1),
                   data & zero_bits, 8'h00);

    // Pass the payload bits in transmission order
    if (vc_index[tributary] >= SKIPPED_MULTIFRAMES)
      for (int i = 7; i >= 0; i--)
        if (payload_bits[i])
          check_bit(tributary, data[i]);
  endfunction

  // Handle one TU byte of a tributary
  function automatic void tributary_byte(int tributary, int tu_byte, int phase);
    logic [7:0] expected;
    int         offset;

    if (track[tributary] == IDLE)
      return;

    // A byte that may or may not be replaced ends the check until the next V1
    if (unsure === 1'b1) begin
      track[tributary] = WAITING;
      return;
    end

    // Check V1 to V4
    if (tu_byte == 0) begin
      if (phase == 0 && track[tributary] == WAITING) begin
        track[tributary] = ACTIVE;
        vc_index[tributary] = -1;
        vc_bytes[tributary] = 0;
        sync_bits[tributary] = 0;
      end
      if (track[tributary] == ACTIVE) begin
        expected = 8'h00;
        if (phase == 0)
          expected = (mode_seen === 1'b1) ? 8'h6C : 8'h68;
        if (data !== expected)
          format_error(tributary, $sformatf("V%0d", phase + 1), data, expected);
      end
      return;
    end

    if (track[tributary] != ACTIVE)
      return;

    // Place the byte in the VC, V5 being the byte after V2
    offset = ((phase + 3) % 4) * ((mode_seen === 1'b1) ? 26 : 35) + tu_byte - 1;
    if (offset == 0)
      start_multiframe(tributary);
    else if (vc_index[tributary] >= 0)
      check_vc_byte(tributary, offset);
  endfunction

  // Name the TU-12 of a VC-4 byte
  function automatic void tu12_byte(int row, int column);
    int tug3;
    int tug3_column;
    int tug2;
    int tug2_column;
    if (column < 3)
      return;
    tug3 = (column - 3) % 3;
    tug3_column = (column - 3) / 3;
    if (tug3_column < 2)
      return;
    tug2 = (tug3_column - 2) % 7;
    tug2_column = (tug3_column - 2) / 7;
    tributary_byte(21 * tug3 + 3 * tug2 + tug2_column % 3, 4 * row + tug2_column / 3, frame_phase[0]);
  endfunction

  // Name the VT1.5 of an STS-1 SPE byte
  function automatic void vt15_byte(int sts, int row, int column);
    int x;
    int group_column;
    if (column == 0 || column == 29 || column == 58)
      return;
    x = column - 1 - ((column > 29) ? 1 : 0) - ((column > 58) ? 1 : 0);
    group_column = x / 7;
    tributary_byte(28 * sts + 4 * (x % 7) + group_column % 4, 3 * row + group_column / 4, frame_phase[sts]);
  endfunction

  always @(posedge clk) begin
    cycles++;
    if (rst_n !== 1'b1) begin
      instance_name = $sformatf("%m");
      clear_framing();
      mode_seen = mode;
      added_seen = '0;
      for (int t = 0; t < 84; t++) begin
        track[t] = IDLE;
        vc_index[t] = -1;
        vc_bytes[t] = 0;
        parity[t] = '0;
        c1_votes[t] = '0;
        c2_votes[t] = '0;
        reference[t] = '0;
        sync_bits[t] = 0;
        trib_errors[t] = 0;
        last_error_at[t] = -1;
      end
      messages = 0;
      checked_bits = 0;
      bit_errors = 0;
      format_errors = 0;
      added_multiframes = 0;
    end else if (strobe === 1'b1) begin

      // Start over on a mode change
      if (mode !== mode_seen) begin
        clear_framing();
        rearm(0, 83);
        mode_seen = mode;
      end

      // Follow the add enables
      if (added !== added_seen) begin
        for (int t = 0; t < 84; t++)
          if (added[t] !== added_seen[t])
            track[t] = (added[t] === 1'b1) ? WAITING : IDLE;
        added_seen = added;
      end

      if (mode_seen !== 1'b1) begin

        // Count VC-4 bytes from J1
        if (spe === 1'b1) begin
          if (j1 === 1'b1) begin
            start_frame(0);
            spe_count[0] = 0;
          end else if (spe_count[0] >= 0 && spe_count[0] < 2349) begin
            spe_count[0]++;
          end
          if (spe_count[0] >= 0 && spe_count[0] < 2349 && frame_phase[0] >= 0)
            tu12_byte(spe_count[0] / 261, spe_count[0] % 261);
        end

      end else begin

        // Find the STS-1 interleave from the runs of nine overhead bytes
        if (spe === 1'b1 && low_run == 9)
          interleave = 0;
        else if (interleave >= 0)
          interleave = (interleave + 1) % 3;
        low_run = (spe === 1'b1) ? 0 : low_run + 1;

        // Count each STS-1 SPE from its own J1
        if (spe === 1'b1 && interleave >= 0) begin
          if (j1 === 1'b1) begin
            start_frame(interleave);
            spe_count[interleave] = 0;
          end else if (spe_count[interleave] >= 0 && spe_count[interleave] < 783) begin
            spe_count[interleave]++;
          end
          if (spe_count[interleave] >= 0 && spe_count[interleave] < 783 && frame_phase[interleave] >= 0)
            vt15_byte(interleave, spe_count[interleave] / 87, spe_count[interleave] % 87);
        end

      end
    end
  end

endmodule
