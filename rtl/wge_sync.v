// ============================================================================
// wge_sync.v  Two-flop synchronizer for one level
// ============================================================================

module wge_sync (
    input      clk,
    input      rst_n,
    input      d,
    output reg q
);

    reg sample;

    always @(posedge clk) begin
        if (!rst_n) begin
            sample <= 1'b0;
            q      <= 1'b0;
        end else begin
            sample <= d;
            q      <= sample;
        end
    end

endmodule
