// ============================================================================
// wge_prefix_add.v  Kogge-Stone adder with carry in and out
// ============================================================================

module wge_prefix_add #(
    parameter WIDTH = 8
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum,
    output             carry_out
);

    function integer level_count;
        input integer width;
        integer span;
        begin
            level_count = 0;
            for (span = 1; span < width; span = span * 2) begin
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(WIDTH);

    // level l of the tree occupies bits [l*WIDTH +: WIDTH]
    wire [(LEVELS+1)*WIDTH-1:0] generates;
    wire [(LEVELS+1)*WIDTH-1:0] propagates;

    wire [WIDTH-1:0] half_sum = a ^ b;

    // carry in folded into bit 0
    assign generates[WIDTH-1:0]  = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
    assign propagates[WIDTH-1:0] = half_sum;

    // The tree is spelled out because plain + operators of this width came
    // out of synthesis as ripple chains.
    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : tree
            for (position = 0; position < WIDTH; position = position + 1) begin : column
                localparam HERE = level * WIDTH + position;
                localparam LEFT = HERE - (1 << level);
                if (position >= (1 << level)) begin : combine
                    assign generates[HERE+WIDTH]  = generates[HERE] | (propagates[HERE] & generates[LEFT]);
                    assign propagates[HERE+WIDTH] = propagates[HERE] & propagates[LEFT];
                end else begin : pass
                    assign generates[HERE+WIDTH]  = generates[HERE];
                    assign propagates[HERE+WIDTH] = propagates[HERE];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carries = generates[LEVELS*WIDTH +: WIDTH];

    assign sum       = half_sum ^ {carries[WIDTH-2:0], carry_in};
    assign carry_out = carries[WIDTH-1];

endmodule
