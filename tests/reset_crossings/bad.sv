// APB ready taken from a core-reset synchronizer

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

module rdc_bad (
    input  logic clk_core,
    input  logic rst_core_n,
    input  logic pclk,
    input  logic presetn,
    input  logic test_mode,
    input  logic apb_psel,
    input  logic acknowledge,
    output logic apb_pready,
    output logic apb_pslverr
);

    logic core_rst_n;
    logic apb_rst_n;
    logic core_rst_pclk_n;
    logic counters_ready;
    logic core_ready;
    logic answer;
    logic refuse;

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

    // APB side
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

    sync_2ff u_ready_sync (
        .clk      (pclk),
        .rst_n    (core_rst_pclk_n),
        .data_in  (counters_ready),
        .data_out (core_ready)
    );

    // rst_core_n clears core_ready at once, inside the setup window of these two
    assign answer = apb_psel & ~apb_pready & core_ready & acknowledge;
    assign refuse = apb_psel & ~apb_pready & ~core_ready;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= answer | refuse;
            apb_pslverr <= refuse;
        end
    end

endmodule
