// APB interface

module apb_interface (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        request,
    output logic [9:0]  hold_address,
    output logic [31:0] hold_write_data,
    output logic        hold_write,
    input  logic        acknowledge,
    input  logic [31:0] core_read_data,
    input  logic        core_error,
    input  logic        counters_ready
);

    logic apb_rst_n;
    logic acknowledge_synced;
    logic core_ok;
    logic flushed;
    logic raise;
    logic answer;
    logic refuse;
    logic hold_clk;
    logic answer_clk;

    // release presetn on pclk
    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    // These two synchronizers have no reset, because a reset from either
    // domain would change their outputs inside the setup window of pclk
    // registers outside that reset. Their inputs are reset on clk_core, and
    // they settle two edges after power-on while both resets are held.
    sync_2ff u_acknowledge_sync (
        .clk      (pclk),
        .rst_n    (1'b1),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    sync_2ff u_ready_sync (
        .clk      (pclk),
        .rst_n    (1'b1),
        .data_in  (counters_ready),
        .data_out (core_ok)
    );

    // Start, answer or refuse the access. PENABLE is not needed, because
    // every access starts from PSEL and PREADY comes from a register.
    assign raise = apb_psel & ~apb_pready & ~request & ~acknowledge_synced & core_ok & flushed;
    assign answer = request & acknowledge_synced & flushed;
    assign refuse = apb_psel & ~apb_pready & ~core_ok;

    // The request has no reset, so that presetn never breaks a handshake
    // under way. It falls with its acknowledge, or two edges into a core
    // reset, and is low three edges after power-on.
    always_ff @(posedge pclk) begin
        request <= raise | (request & ~acknowledge_synced & core_ok);
    end

    // wait out the access in flight at presetn
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            flushed <= 1'b0;
        end else if (!request && !acknowledge_synced) begin
            flushed <= 1'b1;
        end
    end

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= answer | refuse;
            apb_pslverr <= refuse | (answer & core_error);
        end
    end

    // Follow the bus while the request is low. The gate takes no term that
    // presetn resets, so the request never rises without its access held.
    clock_gate u_hold_gate (
        .clk       (pclk),
        .enable    (~request),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_address <= apb_paddr[11:2];
        hold_write_data <= apb_pwdata;
        hold_write <= apb_pwrite;
    end

    // take the read data with the acknowledge
    clock_gate u_answer_gate (
        .clk       (pclk),
        .enable    (answer),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_prdata <= 32'd0;
        end else begin
            apb_prdata <= core_read_data;
        end
    end

endmodule
