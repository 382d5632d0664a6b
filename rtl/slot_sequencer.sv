// Slot sequencer

module slot_sequencer (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic [2:0] phase,
    input  logic       cfg_lane_mode,
    input  logic [7:0] byte_data,
    input  logic       byte_spe,
    input  logic       byte_j1,
    input  logic       byte_v1,
    input  logic       byte_strobe,
    output logic       seq_tu,
    output logic [6:0] seq_trib,
    output logic [1:0] seq_frame,
    output logic [5:0] seq_index,
    output logic [7:0] seq_data,
    output logic       evt_lom
);

    logic       decide;
    logic [1:0] sts_last;
    logic [1:0] sts;
    logic [3:0] low_run;
    logic       restart;
    logic       aligned;
    logic       sts_valid;
    logic [2:0] step;
    logic [2:0] next_tributary;
    logic [6:0] next_trib [3];
    logic [5:0] next_index [3];
    logic [1:0] frame [3];
    logic [2:0] known;
    logic [2:0] lom;
    logic       chosen_tributary;
    logic       chosen_known;
    logic [6:0] chosen_trib;
    logic [1:0] chosen_frame;
    logic [5:0] chosen_index;

    assign decide = (phase == 3'd1) && byte_strobe;

    // STS-1 of the byte in VT1.5 mode, restarted after the nine overhead bytes
    assign restart = byte_spe && (low_run == 4'd9);

    always_comb begin
        if (!cfg_lane_mode) begin
            sts = 2'd0;
        end else if (restart) begin
            sts = 2'd0;
        end else if (sts_last == 2'd2) begin
            sts = 2'd0;
        end else begin
            sts = sts_last + 2'd1;
        end
    end

    // Attribute no byte to an STS-1 until the count has restarted once after
    // reset, or a J1 byte could start the wrong tracker for a whole frame.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
        end else if (decide && restart) begin
            aligned <= 1'b1;
        end
    end

    assign sts_valid = !cfg_lane_mode || aligned || restart;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            sts_last <= 2'd0;
            low_run <= 4'd0;
        end else if (decide) begin
            sts_last <= sts;
            if (byte_spe) begin
                low_run <= 4'd0;
            end else if (low_run != 4'd10) begin
                low_run <= low_run + 4'd1;
            end
        end
    end

    // one tracker per SPE
    for (genvar s = 0; s < 3; s++) begin : g_tracker
        assign step[s] = decide && byte_spe && sts_valid && (sts == s);

        position_tracker u_tracker (
            .clk_core       (clk_core),
            .rst_n          (rst_n),
            .mode           (cfg_lane_mode),
            .sts            (2'(s)),
            .step           (step[s]),
            .byte_j1        (byte_j1),
            .byte_v1        (byte_v1),
            .h4_bits        (byte_data[1:0]),
            .next_tributary (next_tributary[s]),
            .next_trib      (next_trib[s]),
            .next_index     (next_index[s]),
            .frame          (frame[s]),
            .known          (known[s]),
            .lom            (lom[s])
        );
    end

    // pick the tracker of the byte's STS-1
    always_comb begin
        case (sts)
            2'd1: begin
                chosen_tributary = next_tributary[1];
                chosen_known = known[1];
                chosen_trib = next_trib[1];
                chosen_frame = frame[1];
                chosen_index = next_index[1];
            end
            2'd2: begin
                chosen_tributary = next_tributary[2];
                chosen_known = known[2];
                chosen_trib = next_trib[2];
                chosen_frame = frame[2];
                chosen_index = next_index[2];
            end
            default: begin
                chosen_tributary = next_tributary[0];
                chosen_known = known[0];
                chosen_trib = next_trib[0];
                chosen_frame = frame[0];
                chosen_index = next_index[0];
            end
        endcase
    end

    // name the byte at the end of phase 1
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            seq_tu <= 1'b0;
            seq_trib <= 7'd0;
            seq_frame <= 2'd0;
            seq_index <= 6'd0;
            seq_data <= 8'd0;
        end else if (phase == 3'd1) begin
            seq_tu <= byte_strobe && byte_spe && !byte_j1 && sts_valid && chosen_tributary && chosen_known;
            seq_trib <= chosen_trib;
            seq_frame <= chosen_frame;
            seq_index <= chosen_index;
            seq_data <= byte_data;
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            evt_lom <= 1'b0;
        end else begin
            evt_lom <= cfg_lane_mode ? (|lom) : lom[0];
        end
    end

endmodule
