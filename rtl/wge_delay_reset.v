// ============================================================================
// wge_delay_reset.v  Control pipeline of one or more stages, cleared
// ============================================================================

module wge_delay_reset #(
    parameter WIDTH  = 1,
    parameter STAGES = 1
) (
    input              clk,
    input              rst_n,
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
                if (!rst_n) begin
                    value <= {WIDTH{1'b0}};
                end else begin
                    value <= tap[k];
                end
            end

            assign tap[k+1] = value;
        end
    endgenerate

    assign q = tap[STAGES];

endmodule
