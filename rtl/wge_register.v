// ============================================================================
// wge_register.v  Data register for a gated clock branch
// ============================================================================

module wge_register #(
    parameter WIDTH = 32
) (
    input                  clk,
    input      [WIDTH-1:0] d,
    output reg [WIDTH-1:0] q
);

    always @(posedge clk) begin
        q <= d;
    end

endmodule
