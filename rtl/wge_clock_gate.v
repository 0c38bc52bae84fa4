// ============================================================================
// wge_clock_gate.v  Integrated clock gate on the kit ICG cell
// ============================================================================

module wge_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx1_ASAP7_75t_R gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
