// ============================================================================
// wge_elem.v  Product accumulation loop and end-of-pass combine
// ============================================================================

module wge_elem (
    input         clk,
    input         rst_n,
    input         test_enable,
    input         in_valid,
    input         in_end,
    input  [15:0] tap,
    input  [15:0] gradient,
    output        result_valid,
    output [31:0] result
);

    // ------------------------------------------------------------------------
    // Product
    // ------------------------------------------------------------------------

    wire [31:0] product;

    wge_fp_mul multiplier (
        .clk     (clk),
        .a       (tap),
        .b       (gradient),
        .product (product)
    );

    // flags beside the multiplier stages
    reg valid_1;
    reg end_1;
    reg valid_2;
    reg end_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            end_1   <= 1'b0;
            valid_2 <= 1'b0;
            end_2   <= 1'b0;
        end else begin
            valid_1 <= in_valid;
            end_1   <= in_valid & in_end;
            valid_2 <= valid_1;
            end_2   <= end_1;
        end
    end

    // ------------------------------------------------------------------------
    // Loop control
    // ------------------------------------------------------------------------

    // Steps 0 to 3 of the combine bring the partial sums out of the adder, and
    // the first sum of each pair waits in a hold register for its partner. The
    // two pair sums are added at step 7, and the result leaves the adder in the
    // cycle after step 10.
    reg  [1:0] slot;
    reg  [3:0] filled;
    reg        combining;
    reg  [3:0] step;
    reg  [1:0] held;
    reg        done;

    wire       accept     = ~combining & valid_2;
    wire       gather     = combining & (step[3:2] == 2'b00);
    wire       pair       = slot[1];
    wire       pair_store = gather & ~held[pair];
    wire       last_step  = combining & (step == 4'd10);

    // The first pair sum leaves the adder at step 5 when the pass ended on an
    // even slot, and at step 6 otherwise. The second always leaves at step 7.
    wire       pair_catch = combining & (step == (slot[0] ? 4'd6 : 4'd5));

    // next state
    wire [3:0] step_next      = combining ? step + 4'd1 : 4'd0;
    wire [1:0] slot_next      = last_step ? 2'd0 : (gather | accept) ? slot + 2'd1 : slot;
    wire [3:0] filled_next    = last_step                     ? 4'd0 :
                                (combining & (step == 4'd3))  ? 4'b1111 :
                                accept                        ? filled | (4'd1 << slot) :
                                                                filled;
    wire [1:0] held_next      = last_step ? 2'd0 : pair_store ? held | (2'd1 << pair) : held;
    wire       combining_next = combining ? ~last_step : accept & end_2;

    // Adder input selects are registered a cycle ahead to keep them off the
    // loop path.
    wire       gather_next = combining_next & (step_next[3:2] == 2'b00);
    wire       pair_next   = slot_next[1];
    wire       issue_next  = (gather_next & held_next[pair_next]) | (combining_next & (step_next == 4'd7));
    wire       live_next   = filled_next[slot_next];

    reg        take_hold;
    reg        take_high;
    reg        operand_live;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot         <= 2'd0;
            filled       <= 4'd0;
            combining    <= 1'b0;
            step         <= 4'd0;
            held         <= 2'd0;
            done         <= 1'b0;
            take_hold    <= 1'b0;
            take_high    <= 1'b0;
            operand_live <= 1'b0;
        end else begin
            slot         <= slot_next;
            filled       <= filled_next;
            combining    <= combining_next;
            step         <= step_next;
            held         <= held_next;
            done         <= last_step;
            take_hold    <= issue_next;
            take_high    <= issue_next & gather_next & pair_next;
            operand_live <= live_next;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulation loop
    // ------------------------------------------------------------------------

    // A partial sum that has not yet received a product reads as +0.0, which
    // also masks whatever the pipeline holds from the previous pass.
    wire [31:0] sum;
    wire [31:0] operand = sum & {32{operand_live}};

    wire [31:0] hold_low;
    wire [31:0] hold_high;

    // adder inputs
    wire [31:0] partner = take_high ? hold_high : hold_low;
    wire [31:0] addend  = take_hold ? partner : product;
    wire        advance = valid_2 | combining;

    wire        loop_clk;

    wge_clock_gate loop_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (loop_clk)
    );

    wge_fp_add adder (
        .clk     (loop_clk),
        .advance (1'b1),
        .a       (addend),
        .b       (operand),
        .sum     (sum)
    );

    // ------------------------------------------------------------------------
    // Combine holds
    // ------------------------------------------------------------------------

    wire hold_low_load  = (pair_store & ~pair) | pair_catch;
    wire hold_high_load = pair_store & pair;
    wire hold_low_clk;
    wire hold_high_clk;

    wge_clock_gate hold_low_gate (
        .clk         (clk),
        .enable      (hold_low_load),
        .test_enable (test_enable),
        .gated_clk   (hold_low_clk)
    );

    wge_clock_gate hold_high_gate (
        .clk         (clk),
        .enable      (hold_high_load),
        .test_enable (test_enable),
        .gated_clk   (hold_high_clk)
    );

    wge_register #(.WIDTH(32)) hold_low_register (
        .clk (hold_low_clk),
        .d   (operand),
        .q   (hold_low)
    );

    wge_register #(.WIDTH(32)) hold_high_register (
        .clk (hold_high_clk),
        .d   (operand),
        .q   (hold_high)
    );

    assign result_valid = done;
    assign result       = sum;

endmodule
