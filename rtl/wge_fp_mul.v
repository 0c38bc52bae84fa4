// ============================================================================
// wge_fp_mul.v  BF16 by BF16 multiplier, FP32 product, two stages
// ============================================================================

module wge_fp_mul (
    input         clk,
    input  [15:0] a,
    input  [15:0] b,
    output [31:0] product
);

    function [15:0] majority;
        input [15:0] x;
        input [15:0] y;
        input [15:0] z;
        begin
            majority = (x & y) | (x & z) | (y & z);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: decode, partial products, carry-save tree
    // ------------------------------------------------------------------------

    // operand classes, subnormals flushed
    wire [7:0] a_exponent = a[14:7];
    wire [7:0] b_exponent = b[14:7];
    wire       a_zero     = (a_exponent == 8'd0);
    wire       b_zero     = (b_exponent == 8'd0);
    wire       a_top      = (a_exponent == 8'hff);
    wire       b_top      = (b_exponent == 8'hff);
    wire       a_nan      = a_top & (a[6:0] != 7'd0);
    wire       b_nan      = b_top & (b[6:0] != 7'd0);
    wire       a_inf      = a_top & (a[6:0] == 7'd0);
    wire       b_inf      = b_top & (b[6:0] == 7'd0);

    wire is_nan  = a_nan | b_nan | (a_zero & b_inf) | (a_inf & b_zero);
    wire is_inf  = a_inf | b_inf;
    wire is_zero = a_zero | b_zero;

    // Exponent sum with both biases still in, so a product in [1, 2) has the
    // biased exponent exponent_sum - 127, and one in [2, 4) one more.
    wire [8:0] exponent_sum;

    wge_prefix_add #(.WIDTH(9)) exponent_adder (
        .a         ({1'b0, a_exponent}),
        .b         ({1'b0, b_exponent}),
        .carry_in  (1'b0),
        .sum       (exponent_sum),
        .carry_out ()
    );

    wire huge       = (exponent_sum >= 9'd382);
    wire huge_carry = (exponent_sum >= 9'd381);
    wire tiny       = (exponent_sum <= 9'd127);
    wire tiny_carry = (exponent_sum <= 9'd126);

    // partial products
    wire [7:0] a_significand = {1'b1, a[6:0]};
    wire [7:0] b_significand = {1'b1, b[6:0]};

    wire [15:0] partial [0:7];

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : rows
            assign partial[row] = {8'd0, a_significand & {8{b_significand[row]}}} << row;
        end
    endgenerate

    // 8 rows to 2 in four levels of 3:2 compressors
    wire [15:0] sum_a   = partial[0] ^ partial[1] ^ partial[2];
    wire [15:0] carry_a = majority(partial[0], partial[1], partial[2]) << 1;
    wire [15:0] sum_b   = partial[3] ^ partial[4] ^ partial[5];
    wire [15:0] carry_b = majority(partial[3], partial[4], partial[5]) << 1;

    wire [15:0] sum_c   = sum_a ^ carry_a ^ sum_b;
    wire [15:0] carry_c = majority(sum_a, carry_a, sum_b) << 1;
    wire [15:0] sum_d   = carry_b ^ partial[6] ^ partial[7];
    wire [15:0] carry_d = majority(carry_b, partial[6], partial[7]) << 1;

    wire [15:0] sum_e   = sum_c ^ carry_c ^ sum_d;
    wire [15:0] carry_e = majority(sum_c, carry_c, sum_d) << 1;

    wire [15:0] sum_f   = sum_e ^ carry_e ^ carry_d;
    wire [15:0] carry_f = majority(sum_e, carry_e, carry_d) << 1;

    reg [15:0] sum_1;
    reg [15:0] carry_1;
    reg [7:0]  exponent_1;
    reg        sign_1;
    reg        nan_1;
    reg        inf_1;
    reg        zero_1;
    reg        huge_1;
    reg        huge_carry_1;
    reg        tiny_1;
    reg        tiny_carry_1;

    always @(posedge clk) begin
        sum_1        <= sum_f;
        carry_1      <= carry_f;
        exponent_1   <= exponent_sum[7:0];
        sign_1       <= a[15] ^ b[15];
        nan_1        <= is_nan;
        inf_1        <= is_inf;
        zero_1       <= is_zero;
        huge_1       <= huge;
        huge_carry_1 <= huge_carry;
        tiny_1       <= tiny;
        tiny_carry_1 <= tiny_carry;
    end

    // ------------------------------------------------------------------------
    // Stage 2: carry-propagate add, normalise, pack
    // ------------------------------------------------------------------------

    wire [15:0] significand;
    wire [7:0]  biased_low;
    wire [7:0]  biased_high;

    wge_prefix_add #(.WIDTH(16)) significand_adder (
        .a         (sum_1),
        .b         (carry_1),
        .carry_in  (1'b0),
        .sum       (significand),
        .carry_out ()
    );

    // subtract the bias modulo 256, once more for a product in [2, 4)
    wge_prefix_add #(.WIDTH(8)) unbias_low (
        .a         (exponent_1),
        .b         (8'd129),
        .carry_in  (1'b0),
        .sum       (biased_low),
        .carry_out ()
    );

    wge_prefix_add #(.WIDTH(8)) unbias_high (
        .a         (exponent_1),
        .b         (8'd130),
        .carry_in  (1'b0),
        .sum       (biased_high),
        .carry_out ()
    );

    wire        carry_out = significand[15];

    wire [22:0] fraction = carry_out ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};
    wire [7:0]  biased   = carry_out ? biased_high : biased_low;
    wire        overflow = carry_out ? huge_carry_1 : huge_1;
    wire        flush    = carry_out ? tiny_carry_1 : tiny_1;

    wire [31:0] result = nan_1             ? 32'h7fc00000 :
                         inf_1 | overflow  ? {sign_1, 8'hff, 23'd0} :
                         zero_1 | flush    ? {sign_1, 31'd0} :
                                             {sign_1, biased, fraction};

    reg [31:0] product_2;

    always @(posedge clk) begin
        product_2 <= result;
    end

    assign product = product_2;

endmodule
