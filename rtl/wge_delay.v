// ============================================================================
// wge_delay.v  Data pipeline of one or more stages, no reset
// ============================================================================

module wge_delay #(
    parameter WIDTH  = 1,
    parameter STAGES = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    wire [WIDTH-1:0] tap [0:STAGES];

    assign tap[0] = d;

    genvar k;
    generate
        for (k = 0; k < STAGES; k = k + 1) begin : stage
            reg [WIDTH-1:0] value;

            always @(posedge clk) begin
                value <= tap[k];
            end

            assign tap[k+1] = value;
        end
    endgenerate

    assign q = tap[STAGES];

endmodule
