// ============================================================================
// wge_model.sv  Bit-exact reference model of the engine
// ============================================================================

package wge_model;

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
    localparam int          OUTPUTS       = 12;
    localparam int          STORE_WORDS   = 18;
    localparam int          READOUT_WORDS = 54;

    // The arithmetic functions carry a no_inline_task pragma. Without it
    // every caller gets its own copy, and a bench with many passes takes
    // many minutes to compile.

    // ------------------------------------------------------------------------
    // Operand classes
    // ------------------------------------------------------------------------

    function automatic logic [15:0] bf16_flush(input logic [15:0] value);
        if (value[14:7] == 8'd0)
            return {value[15], 15'd0};
        return value;
    endfunction

    function automatic logic [31:0] fp32_flush(input logic [31:0] value);
        if (value[30:23] == 8'd0)
            return {value[31], 31'd0};
        return value;
    endfunction

    function automatic bit fp32_is_nan(input logic [31:0] value);
        return value[30:23] == 8'hFF && value[22:0] != 23'd0;
    endfunction

    function automatic bit fp32_is_inf(input logic [31:0] value);
        return value[30:23] == 8'hFF && value[22:0] == 23'd0;
    endfunction

    function automatic bit fp32_is_zero(input logic [31:0] value);
        return value[30:0] == 31'd0;
    endfunction

    // ------------------------------------------------------------------------
    // BF16 x BF16 product
    // ------------------------------------------------------------------------

    function automatic logic [31:0] bf16_mul(input logic [15:0] act, input logic [15:0] grad);
        /*verilator no_inline_task*/
        logic [15:0] a;
        logic [15:0] g;
        logic        sign;
        logic [15:0] mantissa;
        logic [22:0] fraction;
        int          exponent;

        a    = bf16_flush(act);
        g    = bf16_flush(grad);
        sign = a[15] ^ g[15];

        // specials
        if ((a[14:7] == 8'hFF && a[6:0] != 7'd0) || (g[14:7] == 8'hFF && g[6:0] != 7'd0))
            return CANONICAL_NAN;
        if (a[14:7] == 8'hFF || g[14:7] == 8'hFF) begin
            if (a[14:0] == 15'd0 || g[14:0] == 15'd0)
                return CANONICAL_NAN;
            return {sign, 8'hFF, 23'd0};
        end
        if (a[14:0] == 15'd0 || g[14:0] == 15'd0)
            return {sign, 31'd0};

        // The 16-bit mantissa product always fits in 24 bits, so no rounding is needed.
        mantissa = {8'd0, 1'b1, a[6:0]} * {8'd0, 1'b1, g[6:0]};
        exponent = int'(a[14:7]) + int'(g[14:7]) - 127;
        if (mantissa[15]) begin
            exponent = exponent + 1;
            fraction = {mantissa[14:0], 8'd0};
        end else begin
            fraction = {mantissa[13:0], 9'd0};
        end

        // range
        if (exponent <= 0)
            return {sign, 31'd0};
        if (exponent >= 255)
            return {sign, 8'hFF, 23'd0};
        return {sign, exponent[7:0], fraction};
    endfunction

    // ------------------------------------------------------------------------
    // FP32 sum, nearest even, flush to zero
    // ------------------------------------------------------------------------

    function automatic logic [31:0] fp32_add(input logic [31:0] left, input logic [31:0] right);
        /*verilator no_inline_task*/
        logic [31:0]  a;
        logic [31:0]  b;
        logic [31:0]  swap;
        logic [127:0] greater;
        logic [127:0] lesser;
        logic [127:0] sum;
        logic [127:0] remainder;
        logic [127:0] half;
        logic [24:0]  mantissa;
        int           distance;
        int           top;
        int           shift;
        int           exponent;

        a = fp32_flush(left);
        b = fp32_flush(right);

        // specials
        if (fp32_is_nan(a) || fp32_is_nan(b))
            return CANONICAL_NAN;
        if (fp32_is_inf(a) && fp32_is_inf(b))
            return (a[31] == b[31]) ? a : CANONICAL_NAN;
        if (fp32_is_inf(a))
            return a;
        if (fp32_is_inf(b))
            return b;
        if (fp32_is_zero(a) && fp32_is_zero(b))
            return {a[31] & b[31], 31'd0};
        if (fp32_is_zero(a))
            return b;
        if (fp32_is_zero(b))
            return a;

        // order by magnitude
        if (b[30:0] > a[30:0]) begin
            swap = a;
            a    = b;
            b    = swap;
        end

        // An operand more than 64 binades below the other cannot move the rounded result.
        distance = int'(a[30:23]) - int'(b[30:23]);
        if (distance > 64)
            return a;

        // exact aligned sum
        greater = {104'd0, 1'b1, a[22:0]} << 64;
        lesser  = ({104'd0, 1'b1, b[22:0]} << 64) >> distance;
        if (a[31] == b[31])
            sum = greater + lesser;
        else
            sum = greater - lesser;
        if (sum == 128'd0)
            return 32'h0000_0000;

        // normalize
        top = 0;
        for (int bit_index = 88; bit_index >= 0; bit_index--) begin
            if (sum[bit_index]) begin
                top = bit_index;
                break;
            end
        end
        exponent = int'(a[30:23]) + top - 87;
        shift    = top - 23;

        // round to nearest even
        mantissa  = 25'(sum >> shift);
        remainder = sum & ((128'd1 << shift) - 128'd1);
        half      = 128'd1 << (shift - 1);
        if (remainder > half || (remainder == half && mantissa[0]))
            mantissa = mantissa + 25'd1;
        if (mantissa[24]) begin
            mantissa = mantissa >> 1;
            exponent = exponent + 1;
        end

        // range
        if (exponent >= 255)
            return {a[31], 8'hFF, 23'd0};
        if (exponent <= 0)
            return {a[31], 31'd0};
        return {a[31], exponent[7:0], mantissa[22:0]};
    endfunction

    // ------------------------------------------------------------------------
    // One element over one pass
    // ------------------------------------------------------------------------

    function automatic logic [15:0] padded_pixel(input logic [15:0] act[], input int width,
                                                 input int height, input int y, input int x);
        if (y < 0 || y >= height || x < 0 || x >= width)
            return 16'h0000;
        return act[y * width + x];
    endfunction

    function automatic logic [31:0] element_pass(input logic [15:0] act[], input logic [191:0] grad[],
                                                 input int width, input int height,
                                                 input int output_channel, input int ky, input int kx);
        /*verilator no_inline_task*/
        logic [31:0] partial [4];
        logic [15:0] pixel;
        logic [15:0] gradient;
        int          position;

        for (int lane = 0; lane < 4; lane++)
            partial[lane] = 32'h0000_0000;

        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
                position = y * width + x;
                pixel    = padded_pixel(act, width, height, y + ky - 1, x + kx - 1);
                gradient = grad[position][16 * output_channel +: 16];
                partial[position % 4] = fp32_add(partial[position % 4], bf16_mul(pixel, gradient));
            end
        end

        return fp32_add(fp32_add(partial[0], partial[1]), fp32_add(partial[2], partial[3]));
    endfunction

    // ------------------------------------------------------------------------
    // Store words and update
    // ------------------------------------------------------------------------

    // Result v of a kernel row comes from tile column v / 9, kernel column
    // (v / 3) mod 3 and lane v mod 3. Word w holds results 2w and 2w + 1.
    function automatic int result_output(input int result);
        return 3 * (result / 9) + result % 3;
    endfunction

    function automatic int result_column(input int result);
        return (result / 3) % 3;
    endfunction

    function automatic int store_address(input int channel, input int word);
        return channel * STORE_WORDS + word;
    endfunction

    function automatic logic [63:0] pass_word(input logic [15:0] act[], input logic [191:0] grad[],
                                              input int width, input int height,
                                              input int ky, input int word);
        /*verilator no_inline_task*/
        logic [31:0] low;
        logic [31:0] high;

        low  = element_pass(act, grad, width, height, result_output(2 * word), ky, result_column(2 * word));
        high = element_pass(act, grad, width, height, result_output(2 * word + 1), ky, result_column(2 * word + 1));
        return {high, low};
    endfunction

    function automatic logic [31:0] store_update(input logic [31:0] stored, input logic [31:0] result,
                                                 input bit overwrite);
        if (overwrite)
            return result;
        return fp32_add(stored, result);
    endfunction

    function automatic logic [63:0] store_word_update(input logic [63:0] stored, input logic [63:0] result,
                                                      input bit overwrite);
        /*verilator no_inline_task*/
        return {store_update(stored[63:32], result[63:32], overwrite),
                store_update(stored[31:0], result[31:0], overwrite)};
    endfunction

    // ------------------------------------------------------------------------
    // Readout order
    // ------------------------------------------------------------------------

    function automatic int readout_length(input int first, input int last);
        return READOUT_WORDS * (last - first + 1);
    endfunction

    function automatic int readout_channel(input int first, input int index);
        return first + index / READOUT_WORDS;
    endfunction

    function automatic int readout_row(input int index);
        return (index % READOUT_WORDS) / STORE_WORDS;
    endfunction

    function automatic int readout_word(input int index);
        return index % STORE_WORDS;
    endfunction

endpackage
