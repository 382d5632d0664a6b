// APB answer that sees the core only through synchronizers

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule

module sync_2ff (
    input  logic clk,
    input  logic rst_n,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            data_out <= 1'b0;
        end else begin
            first_stage <= data_in;
            data_out <= first_stage;
        end
    end

endmodule

module sync_2ff_plain (
    input  logic clk,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;

    always_ff @(posedge clk) begin
        first_stage <= data_in;
        data_out <= first_stage;
    end

endmodule

module rdc_good (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        apb_psel,
    input  logic        acknowledge,
    input  logic [7:0]  core_read_data,
    output logic [7:0]  apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        busy
);

    logic       core_rst_n;
    logic       apb_rst_n;
    logic       core_rst_pclk_n;
    logic       both_rst_n;
    logic       counters_ready;
    logic       core_ready;
    logic       core_seen;
    logic       core_seen_synced;
    logic       answer;
    logic       refuse;
    logic [7:0] held_data;
    logic       answer_clk;

    // core side
    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            counters_ready <= 1'b0;
        end else begin
            counters_ready <= 1'b1;
        end
    end

    // APB resets
    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    reset_sync u_core_reset_pclk (
        .clk       (pclk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_pclk_n)
    );

    assign both_rst_n = apb_rst_n & core_rst_pclk_n;

    // core state without asynchronous reset
    sync_2ff_plain u_ready_sync (
        .clk      (pclk),
        .data_in  (counters_ready),
        .data_out (core_ready)
    );

    // a core-reset flag, taken into the presetn domain by a synchronizer
    always_ff @(posedge pclk or negedge core_rst_pclk_n) begin
        if (!core_rst_pclk_n) begin
            core_seen <= 1'b0;
        end else begin
            core_seen <= core_ready;
        end
    end

    sync_2ff u_seen_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .data_in  (core_seen),
        .data_out (core_seen_synced)
    );

    // reset by both, so it may read the core-reset flag
    always_ff @(posedge pclk or negedge both_rst_n) begin
        if (!both_rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= apb_psel & core_seen;
        end
    end

    // answer on presetn alone
    assign answer = apb_psel & ~apb_pready & core_ready & acknowledge;
    assign refuse = apb_psel & ~apb_pready & ~core_seen_synced;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= answer | refuse;
            apb_pslverr <= refuse;
        end
    end

    // read data through a gated clock
    always_ff @(posedge pclk) begin
        held_data <= core_read_data;
    end

    sg13g2_slgcp_1 u_answer_gate (
        .CLK  (pclk),
        .GATE (answer),
        .SCE  (scan_en),
        .GCLK (answer_clk)
    );

    always_ff @(posedge answer_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_prdata <= 8'd0;
        end else begin
            apb_prdata <= held_data;
        end
    end

endmodule
