// SPE position tracker

module position_tracker (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       mode,
    input  logic [1:0] sts,
    input  logic       step,
    input  logic       byte_j1,
    input  logic       byte_v1,
    input  logic [1:0] h4_bits,
    output logic       next_tributary,
    output logic [6:0] next_trib,
    output logic [5:0] next_index,
    output logic [1:0] frame,
    output logic       known,
    output logic       lom
);

    logic [3:0] row;
    logic [8:0] column;
    logic [2:0] count_a;
    logic [2:0] count_b;
    logic [1:0] count_c;
    logic [1:0] count_q;
    logic [1:0] agree;
    logic [8:0] last_column;
    logic [2:0] last_a;
    logic [2:0] last_b;
    logic [1:0] last_c;
    logic       tributary_column;
    logic       h4_byte;
    logic [1:0] h4_expected;
    logic [6:0] trib_tu;
    logic [6:0] trib_vt;
    logic [5:0] index_tu;
    logic [5:0] index_vt;

    // sizes of the two structures
    assign last_column = mode ? 9'd86 : 9'd260;
    assign last_a = mode ? 3'd6 : 3'd2;
    assign last_b = mode ? 3'd3 : 3'd6;
    assign last_c = mode ? 2'd0 : 2'd2;

    assign tributary_column = mode ? (column != 9'd0 && column != 9'd29 && column != 9'd58) : (column >= 9'd9);
    assign h4_byte = (row == 4'd5) && (column == 9'd0);
    assign h4_expected = frame + 2'd1;

    // advance through the SPE
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            row <= 4'd0;
            column <= 9'd0;
            count_a <= 3'd0;
            count_b <= 3'd0;
            count_c <= 2'd0;
            count_q <= 2'd0;
        end else if (step) begin
            if (byte_j1) begin
                row <= 4'd0;
                column <= 9'd1;
                count_a <= 3'd0;
                count_b <= 3'd0;
                count_c <= 2'd0;
                count_q <= 2'd0;
            end else if (column >= last_column) begin
                column <= 9'd0;
                count_a <= 3'd0;
                count_b <= 3'd0;
                count_c <= 2'd0;
                count_q <= 2'd0;
                if (row >= 4'd8) begin
                    row <= 4'd0;
                end else begin
                    row <= row + 4'd1;
                end
            end else begin
                column <= column + 9'd1;
                if (tributary_column) begin
                    if (count_a != last_a) begin
                        count_a <= count_a + 3'd1;
                    end else begin
                        count_a <= 3'd0;
                        if (count_b != last_b) begin
                            count_b <= count_b + 3'd1;
                        end else begin
                            count_b <= 3'd0;
                            if (count_c != last_c) begin
                                count_c <= count_c + 2'd1;
                            end else begin
                                count_c <= 2'd0;
                                count_q <= count_q + 2'd1;
                            end
                        end
                    end
                end
            end
        end
    end

    // frame of the multiframe, set by v1 alone
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 2'd0;
            known <= 1'b0;
        end else if (step && byte_j1) begin
            if (byte_v1) begin
                frame <= 2'd0;
                known <= 1'b1;
            end else begin
                frame <= frame + 2'd1;
            end
        end
    end

    // loss of multiframe from H4
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lom <= 1'b0;
            agree <= 2'd0;
        end else if (step && !byte_j1 && h4_byte && known) begin
            if (h4_bits != h4_expected) begin
                lom <= 1'b1;
                agree <= 2'd0;
            end else if (lom) begin
                agree <= agree + 2'd1;
                if (agree == 2'd3) begin
                    lom <= 1'b0;
                end
            end
        end
    end

    // number the next byte while the slot runs
    assign trib_tu = 7'd21 * {4'd0, count_a} + 7'd3 * {4'd0, count_b} + {5'd0, count_c};
    assign trib_vt = 7'd28 * {5'd0, sts} + 7'd4 * {4'd0, count_a} + {4'd0, count_b};
    assign index_tu = 6'd4 * {2'd0, row} + {4'd0, count_q};
    assign index_vt = 6'd3 * {2'd0, row} + {4'd0, count_q};

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            next_tributary <= 1'b0;
            next_trib <= 7'd0;
            next_index <= 6'd0;
        end else begin
            next_tributary <= tributary_column;
            next_trib <= mode ? trib_vt : trib_tu;
            next_index <= mode ? index_vt : index_tu;
        end
    end

endmodule
