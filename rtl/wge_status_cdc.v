// ============================================================================
// wge_status_cdc.v  Status crossing from the core to the ring
// ============================================================================

module wge_status_cdc (
    input             scan_en,

    // core end
    input             clk,
    input             rst_n,
    input      [18:0] status,

    // ring end
    input             ring_clk,
    input             ring_rst_n,
    output reg        valid,
    output     [18:0] copy
);

    // ------------------------------------------------------------------------
    // Core end
    // ------------------------------------------------------------------------

    reg         request;
    reg         sent;
    reg         acknowledge;
    wire        acknowledge_sync;
    wire        held_clk;
    wire [18:0] held;

    // After a reset of either side the status is sent again, and later only
    // when it differs from the copy that the ring end has acknowledged.
    wire idle = (request == acknowledge_sync);
    wire send = idle & (~sent | (status != held));

    wge_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    wge_register #(.WIDTH(19)) u_held (
        .clk (held_clk),
        .d   (status),
        .q   (held)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
            sent    <= 1'b0;
        end else if (send) begin
            request <= ~request;
            sent    <= 1'b1;
        end
    end

    wge_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    // Ring end
    // ------------------------------------------------------------------------

    wire request_sync;
    wire arrive = request_sync ^ acknowledge;
    wire copy_clk;

    wge_sync u_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            acknowledge <= 1'b0;
            valid       <= 1'b0;
        end else if (arrive) begin
            acknowledge <= ~acknowledge;
            valid       <= 1'b1;
        end
    end

    wge_clock_gate u_copy_gate (
        .clk         (ring_clk),
        .enable      (arrive),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    wge_register #(.WIDTH(19)) u_copy (
        .clk (copy_clk),
        .d   (held),
        .q   (copy)
    );

endmodule
