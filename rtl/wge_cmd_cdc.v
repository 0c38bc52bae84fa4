// ============================================================================
// wge_cmd_cdc.v  Command crossing from the ring to the core
// ============================================================================

module wge_cmd_cdc (
    input         scan_en,

    // ring end
    input         ring_clk,
    input         ring_rst_n,
    input         load,
    input  [31:7] load_word,
    output        ready,
    output        pending,

    // core end
    input         clk,
    input         rst_n,
    input         take,
    output        available,
    output [31:7] word
);

    // ------------------------------------------------------------------------
    // Ring end
    // ------------------------------------------------------------------------

    reg  request;
    reg  acknowledge;
    wire acknowledge_sync;
    wire request_sync;
    wire held_clk;

    // The held word has no reset. A reset of either side clears both toggles,
    // so a word left here is never taken.
    wge_clock_gate u_held_gate (
        .clk         (ring_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    wge_register #(.WIDTH(25)) u_held (
        .clk (held_clk),
        .d   (load_word),
        .q   (word)
    );

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (load) begin
            request <= ~request;
        end
    end

    assign pending = request ^ acknowledge_sync;
    assign ready   = ring_rst_n & ~pending;

    // ------------------------------------------------------------------------
    // Core end
    // ------------------------------------------------------------------------

    wge_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (take) begin
            acknowledge <= ~acknowledge;
        end
    end

    assign available = request_sync ^ acknowledge;

    wge_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

endmodule
