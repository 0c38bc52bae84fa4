// ============================================================================
// wge_cmd_cdc.v  Command crossing from the ring to the core
// ============================================================================

module wge_cmd_cdc (
    input         scan_en,

    // ring end
    input         ring_clk,
    input         ring_rst_n,
    input         node_rst_n,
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
    // so a word left here is never taken, except the one command that the
    // ring end keeps through a core reset (below).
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

    // The ring end learns of a reset only through its synchronizer, two
    // ring_clk edges after the reset falls, while the core end, on the faster
    // clk, has already cleared its acknowledge. A command loaded at either of
    // those two edges was answered 1 after the reset began. On a core reset
    // alone the ring end keeps such a command: it sets its request toggle to
    // 1 against the cleared acknowledge, so that the core takes the command
    // once it leaves reset. Any other command, and every command on a ring
    // reset, is dropped.
    reg load_last;
    reg keep;

    always @(posedge ring_clk) begin
        load_last <= load;
    end

    always @(posedge ring_clk) begin
        if (!node_rst_n) begin
            keep <= 1'b0;
        end else if (ring_rst_n) begin
            keep <= load | load_last;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request <= keep;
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
