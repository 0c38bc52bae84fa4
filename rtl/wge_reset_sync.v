// ============================================================================
// wge_reset_sync.v  Reset synchronizer with regional copies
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
    reg value;

    always @(posedge clk) begin
        sample <= async_rst_n;
        value  <= sample;
    end

    // With several regions, each region takes a copy one cycle after the
    // synchronizer, so that the synchronizer's first stage feeds one flop
    // and each region's reset net starts at a flop beside it. The keep
    // attribute stops synthesis from merging the copies.
    genvar k;
    generate
        if (COPIES == 1) begin : single
            assign rst_n = value;
        end else begin : regional
            for (k = 0; k < COPIES; k = k + 1) begin : copy
                reg region;

                (* keep *)
                always @(posedge clk) begin
                    region <= value;
                end

                assign rst_n[k] = region;
            end
        end
    endgenerate

endmodule
