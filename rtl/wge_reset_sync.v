// ============================================================================
// wge_reset_sync.v  Reset synchronizer, two flops
// ============================================================================

module wge_reset_sync #(
    parameter COPIES = 1
) (
    input               clk,
    input               async_rst_n,
    output [COPIES-1:0] rst_n
);

    // The first flop samples the raw reset. ASAP7 has no scan flop with an
    // asynchronous reset, so assertion is synchronous as well.
    reg sample;

    always @(posedge clk) begin
        sample <= async_rst_n;
    end

    // The second stage is built once for each region that it resets, so that
    // each region's reset net starts at a flop of its own. A third stage would
    // move the reset one edge later than the ports allow. The keep attribute
    // stops synthesis from merging the copies.
    genvar k;
    generate
        for (k = 0; k < COPIES; k = k + 1) begin : copy
            reg value;

            (* keep *)
            always @(posedge clk) begin
                value <= sample;
            end

            assign rst_n[k] = value;
        end
    endgenerate

endmodule
