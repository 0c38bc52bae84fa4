// ============================================================================
// wge_fp_add.v  FP32 adder, four pipeline stages
// ============================================================================

module wge_fp_add (
    input         clk,
    input         advance,
    input  [31:0] a,
    input  [31:0] b,
    output [31:0] sum
);

    // ------------------------------------------------------------------------
    // Stage 1: classify, order by magnitude, align
    // ------------------------------------------------------------------------

    wire [7:0] a_exponent = a[30:23];
    wire [7:0] b_exponent = b[30:23];
    wire       a_zero     = (a_exponent == 8'd0);
    wire       b_zero     = (b_exponent == 8'd0);
    wire       a_top      = (a_exponent == 8'hff);
    wire       b_top      = (b_exponent == 8'hff);
    wire       a_nan      = a_top & (a[22:0] != 23'd0);
    wire       b_nan      = b_top & (b[22:0] != 23'd0);
    wire       a_inf      = a_top & (a[22:0] == 23'd0);
    wire       b_inf      = b_top & (b[22:0] == 23'd0);
    wire       subtract   = a[31] ^ b[31];

    // subnormal operands read as zero
    wire [23:0] a_significand = {~a_zero, a_zero ? 23'd0 : a[22:0]};
    wire [23:0] b_significand = {~b_zero, b_zero ? 23'd0 : b[22:0]};

    // The compare reads the raw fields. A subnormal can only win against
    // another zero, and the sum of two zeros follows the signs alone.
    wire       a_larger;
    wire [7:0] a_lead;
    wire [7:0] b_lead;

    wge_prefix_add #(.WIDTH(31)) compare (
        .a         (a[30:0]),
        .b         (~b[30:0]),
        .carry_in  (1'b1),
        .sum       (),
        .carry_out (a_larger)
    );

    wge_prefix_add #(.WIDTH(8)) a_minus_b (
        .a         (a_exponent),
        .b         (~b_exponent),
        .carry_in  (1'b1),
        .sum       (a_lead),
        .carry_out ()
    );

    wge_prefix_add #(.WIDTH(8)) b_minus_a (
        .a         (b_exponent),
        .b         (~a_exponent),
        .carry_in  (1'b1),
        .sum       (b_lead),
        .carry_out ()
    );

    // Each operand is aligned as if it were the smaller one, so both shifts
    // run beside the compare. Shifts past 31 saturate, since the operand then
    // only sets sticky.
    wire [4:0]  a_shift   = (b_lead[7:5] != 3'd0) ? 5'd31 : b_lead[4:0];
    wire [4:0]  b_shift   = (a_lead[7:5] != 3'd0) ? 5'd31 : a_lead[4:0];
    wire [54:0] a_shifted = {a_significand, 31'd0} >> a_shift;
    wire [54:0] b_shifted = {b_significand, 31'd0} >> b_shift;
    wire [26:0] a_aligned = {a_shifted[54:29], a_shifted[28:0] != 29'd0};
    wire [26:0] b_aligned = {b_shifted[54:29], b_shifted[28:0] != 29'd0};

    wire [23:0] big_significand = a_larger ? a_significand : b_significand;
    wire [26:0] aligned         = a_larger ? b_aligned : a_aligned;
    wire [7:0]  big_exponent    = a_larger ? a_exponent : b_exponent;
    wire        big_sign        = a_larger ? a[31] : b[31];

    wire        is_nan  = a_nan | b_nan | (a_inf & b_inf & subtract);
    wire        is_inf  = a_inf | b_inf;

    reg  [23:0] big_1;
    reg  [26:0] aligned_1;
    reg  [7:0]  exponent_1;
    reg         sign_1;
    reg         subtract_1;
    reg         nan_1;
    reg         inf_1;

    always @(posedge clk) begin
        if (advance) begin
            big_1      <= big_significand;
            aligned_1  <= aligned;
            exponent_1 <= big_exponent;
            sign_1     <= big_sign;
            subtract_1 <= subtract;
            nan_1      <= is_nan;
            inf_1      <= is_inf;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: add or subtract magnitudes
    // ------------------------------------------------------------------------

    // The larger magnitude is on the left, so a difference is never negative.
    wire [27:0] addend = subtract_1 ? ~{1'b0, aligned_1} : {1'b0, aligned_1};
    wire [27:0] total;

    wge_prefix_add #(.WIDTH(28)) magnitude (
        .a         ({1'b0, big_1, 3'd0}),
        .b         (addend),
        .carry_in  (subtract_1),
        .sum       (total),
        .carry_out ()
    );

    reg  [27:0] total_2;
    reg  [7:0]  exponent_2;
    reg         sign_2;
    reg         subtract_2;
    reg         nan_2;
    reg         inf_2;

    always @(posedge clk) begin
        if (advance) begin
            total_2    <= total;
            exponent_2 <= exponent_1;
            sign_2     <= sign_1;
            subtract_2 <= subtract_1;
            nan_2      <= nan_1;
            inf_2      <= inf_1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: leading-zero count and normalise
    // ------------------------------------------------------------------------

    wire [31:0] level_0 = {total_2, 4'd0};
    wire        zero_16 = (level_0[31:16] == 16'd0);
    wire [31:0] level_1 = zero_16 ? {level_0[15:0], 16'd0} : level_0;
    wire        zero_8  = (level_1[31:24] == 8'd0);
    wire [31:0] level_2 = zero_8 ? {level_1[23:0], 8'd0} : level_1;
    wire        zero_4  = (level_2[31:28] == 4'd0);
    wire [31:0] level_3 = zero_4 ? {level_2[27:0], 4'd0} : level_2;
    wire        zero_2  = (level_3[31:30] == 2'd0);
    wire [31:0] level_4 = zero_2 ? {level_3[29:0], 2'd0} : level_3;
    wire        zero_1  = ~level_4[31];
    wire [31:0] level_5 = zero_1 ? {level_4[30:0], 1'b0} : level_4;

    wire [4:0]  leading = {zero_16, zero_8, zero_4, zero_2, zero_1};
    wire        empty   = (total_2 == 28'd0);

    // exponent bases for the round stage, one for each rounding carry
    wire [9:0]  exponent_plus_1;
    wire [9:0]  exponent_plus_2;

    wge_prefix_add #(.WIDTH(10)) even_base (
        .a         ({2'b00, exponent_2}),
        .b         (10'd1),
        .carry_in  (1'b0),
        .sum       (exponent_plus_1),
        .carry_out ()
    );

    wge_prefix_add #(.WIDTH(10)) carry_base (
        .a         ({2'b00, exponent_2}),
        .b         (10'd2),
        .carry_in  (1'b0),
        .sum       (exponent_plus_2),
        .carry_out ()
    );

    reg  [23:0] significand_3;
    reg         guard_3;
    reg         sticky_3;
    reg  [4:0]  leading_3;
    reg  [9:0]  exponent_even_3;
    reg  [9:0]  exponent_carry_3;
    reg         sign_3;
    reg         empty_3;
    reg         subtract_3;
    reg         nan_3;
    reg         inf_3;

    always @(posedge clk) begin
        if (advance) begin
            significand_3    <= level_5[31:8];
            guard_3          <= level_5[7];
            sticky_3         <= level_5[6:4] != 3'd0;
            leading_3        <= leading;
            exponent_even_3  <= exponent_plus_1;
            exponent_carry_3 <= exponent_plus_2;
            sign_3           <= sign_2;
            empty_3          <= empty;
            subtract_3       <= subtract_2;
            nan_3            <= nan_2;
            inf_3            <= inf_2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: round to nearest even, exponent, pack
    // ------------------------------------------------------------------------

    wire        round_up = guard_3 & (sticky_3 | significand_3[0]);
    wire [23:0] rounded;
    wire        round_carry;

    wge_prefix_add #(.WIDTH(24)) increment (
        .a         (significand_3),
        .b         (24'd0),
        .carry_in  (round_up),
        .sum       (rounded),
        .carry_out (round_carry)
    );

    // Both exponents are formed ahead of the rounding carry.
    wire [9:0]  exponent_even;
    wire [9:0]  exponent_carry;

    wge_prefix_add #(.WIDTH(10)) even_minus_leading (
        .a         (exponent_even_3),
        .b         (~{5'd0, leading_3}),
        .carry_in  (1'b1),
        .sum       (exponent_even),
        .carry_out ()
    );

    wge_prefix_add #(.WIDTH(10)) carry_minus_leading (
        .a         (exponent_carry_3),
        .b         (~{5'd0, leading_3}),
        .carry_in  (1'b1),
        .sum       (exponent_carry),
        .carry_out ()
    );

    wire        overflow_even  = ~exponent_even[9] & (exponent_even[8] | (exponent_even[7:0] == 8'hff));
    wire        overflow_carry = ~exponent_carry[9] & (exponent_carry[8] | (exponent_carry[7:0] == 8'hff));
    wire        flush_even     = exponent_even[9] | (exponent_even == 10'd0);
    wire        flush_carry    = exponent_carry[9] | (exponent_carry == 10'd0);

    wire [7:0]  exponent = round_carry ? exponent_carry[7:0] : exponent_even[7:0];
    wire        overflow = round_carry ? overflow_carry : overflow_even;
    wire        flush    = round_carry ? flush_carry : flush_even;

    // An exact zero is negative only when both operands were negative zeros.
    wire [31:0] result = nan_3            ? 32'h7fc00000 :
                         inf_3 | overflow ? {sign_3, 8'hff, 23'd0} :
                         empty_3          ? {sign_3 & ~subtract_3, 31'd0} :
                         flush            ? {sign_3, 31'd0} :
                                            {sign_3, exponent, rounded[22:0]};

    reg  [31:0] sum_4;

    always @(posedge clk) begin
        if (advance) begin
            sum_4 <= result;
        end
    end

    assign sum = sum_4;

endmodule
