// ============================================================================
// wge_grad_entry.v  Gradient entry registers and column skew
// ============================================================================

module wge_grad_entry #(
    parameter FEED_STAGES = 5
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    // pass control from the sequencer
    input          port_start,
    input  [8:0]   port_last_column,
    input  [9:0]   port_last_row,
    input          port_last_ok,
    output reg     start,
    output [8:0]   last_column,
    output [9:0]   last_row,
    output reg     last_ok,

    // slot bundle from the sequencer
    input          slot_grad,
    input          slot_first,
    input          slot_last,
    input          slot_end,
    output reg     pop,
    input  [191:0] head_data,

    // tile row 0 feeds, column c in bits 48c+47:48c
    output [3:0]   grad_valid,
    output [191:0] grad_data,
    output [3:0]   grad_first,
    output [3:0]   grad_last,
    output [3:0]   grad_end
);

    // ------------------------------------------------------------------------
    // Control from the west strip
    // ------------------------------------------------------------------------

    wire size_clk;

    wge_clock_gate u_size_gate (
        .clk         (clk),
        .enable      (port_start),
        .test_enable (scan_en),
        .gated_clk   (size_clk)
    );

    wge_register #(.WIDTH(19)) u_size (
        .clk (size_clk),
        .d   ({port_last_column, port_last_row}),
        .q   ({last_column, last_row})
    );

    reg entry_first;
    reg entry_last;
    reg entry_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            start   <= 1'b0;
            last_ok <= 1'b0;
            pop     <= 1'b0;
        end else begin
            start   <= port_start;
            last_ok <= port_last_ok;
            pop     <= slot_grad;
        end
    end

    always @(posedge clk) begin
        entry_first <= slot_first;
        entry_last  <= slot_last;
        entry_end   <= slot_end;
    end

    // ------------------------------------------------------------------------
    // Entry register
    // ------------------------------------------------------------------------

    wire         entry_clk;
    wire [191:0] entry_data;
    reg          entry_valid;
    reg          entry_first_q;
    reg          entry_last_q;
    reg          entry_end_q;

    wge_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    wge_register #(.WIDTH(192)) u_entry (
        .clk (entry_clk),
        .d   (head_data),
        .q   (entry_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= pop;
        end
    end

    always @(posedge clk) begin
        entry_first_q <= entry_first;
        entry_last_q  <= entry_last;
        entry_end_q   <= entry_end;
    end

    // ------------------------------------------------------------------------
    // Column skew
    // ------------------------------------------------------------------------

    // Column c is held c cycles longer than column 0, so tile (r, c) sees its
    // gradient in the same cycle as its activation.
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : skew
            wge_delay_reset #(.WIDTH(1), .STAGES(FEED_STAGES + column)) u_valid (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (entry_valid),
                .q     (grad_valid[column])
            );

            wge_delay #(.WIDTH(51), .STAGES(FEED_STAGES + column)) u_data (
                .clk (clk),
                .d   ({entry_first_q, entry_last_q, entry_end_q, entry_data[48*column +: 48]}),
                .q   ({grad_first[column], grad_last[column], grad_end[column], grad_data[48*column +: 48]})
            );
        end
    endgenerate

endmodule
