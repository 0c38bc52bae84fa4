// ============================================================================
// wge_fold.v  Fold of the tile drains into the gradient store
// ============================================================================

module wge_fold (
    input              clk,
    input              rst_n,
    input              scan_en,

    // fold command, loaded with the last position of a pass
    input              fold_load,
    input      [3:0]   fold_channel,
    input              fold_overwrite,
    output reg         fold_done,

    // drains of tile column 3, row r in bits 32r+31:32r
    input      [2:0]   drain_valid,
    input      [95:0]  drain_data,
    input      [2:0]   drain_last,

    // readout requests
    input              read_valid,
    input      [1:0]   read_row,
    input      [7:0]   read_address,
    output     [191:0] store_word,

    // store macros, kernel row r in slice r
    output reg [2:0]   store_ce,
    output reg [2:0]   store_we,
    output reg [23:0]  store_address,
    output     [191:0] store_write_data,
    input      [191:0] store_read_data
);

    localparam [31:0] NEGATIVE_ZERO = 32'h8000_0000;

    // ------------------------------------------------------------------------
    // Fold command register
    // ------------------------------------------------------------------------

    // The next pass latches its own command before this fold ends, so the
    // fold keeps a copy of the channel and mode.
    wire       command_clk;
    wire [7:0] base;
    wire       overwrite;
    reg        start;

    wge_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (fold_load),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    wge_register #(.WIDTH(9)) u_command (
        .clk (command_clk),
        .d   ({fold_overwrite, {fold_channel, 4'd0} + {3'd0, fold_channel, 1'b0}}),
        .q   ({overwrite, base})
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= fold_load;
        end
    end

    // ------------------------------------------------------------------------
    // Fold lanes, one per store macro
    // ------------------------------------------------------------------------

    wire [2:0] lane_done;
    reg  [2:0] finished;

    genvar row;
    generate
        for (row = 0; row < 3; row = row + 1) begin : lane

            // drain capture
            reg        capture_valid;
            reg        capture_last;
            reg [31:0] capture_data;
            reg        odd_word;

            always @(posedge clk) begin
                if (!rst_n) begin
                    capture_valid <= 1'b0;
                    capture_last  <= 1'b0;
                    odd_word      <= 1'b0;
                end else begin
                    capture_valid <= drain_valid[row];
                    capture_last  <= drain_valid[row] & drain_last[row];
                    if (start) begin
                        odd_word <= 1'b0;
                    end else if (capture_valid) begin
                        odd_word <= ~odd_word;
                    end
                end
            end

            always @(posedge clk) begin
                capture_data <= drain_data[32*row +: 32];
            end

            // An even word reads the stored pair. Overwrite passes need no read.
            wire read_request = capture_valid & ~odd_word & ~overwrite;

            // align the drain with the stored pair
            reg        valid_1;
            reg        valid_2;
            reg        valid_3;
            reg        odd_1;
            reg        odd_2;
            reg        odd_3;
            reg        last_1;
            reg        last_2;
            reg        last_3;
            reg [31:0] data_1;
            reg [31:0] data_2;
            reg [31:0] data_3;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_1 <= 1'b0;
                    valid_2 <= 1'b0;
                    valid_3 <= 1'b0;
                end else begin
                    valid_1 <= capture_valid;
                    valid_2 <= valid_1;
                    valid_3 <= valid_2;
                end
            end

            always @(posedge clk) begin
                odd_1  <= odd_word;
                odd_2  <= odd_1;
                odd_3  <= odd_2;
                last_1 <= capture_last;
                last_2 <= last_1;
                last_3 <= last_2;
                data_1 <= capture_data;
                data_2 <= data_1;
                data_3 <= data_2;
            end

            // stored pair, also the readout data
            reg         read_done;
            wire        pair_clk;
            wire [63:0] pair;

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_done <= 1'b0;
                end else begin
                    read_done <= store_ce[row] & ~store_we[row];
                end
            end

            wge_clock_gate u_pair_gate (
                .clk         (clk),
                .enable      (read_done),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            wge_register #(.WIDTH(64)) u_pair (
                .clk (pair_clk),
                .d   (store_read_data[64*row +: 64]),
                .q   (pair)
            );

            assign store_word[64*row +: 64] = pair;

            // Adding -0.0 returns every value unchanged, both zeros and NaN
            // included, so an overwrite pass runs through the same adder.
            wire [31:0] stored  = odd_3 ? pair[63:32] : pair[31:0];
            wire [31:0] operand = overwrite ? NEGATIVE_ZERO : stored;
            wire [31:0] sum;

            wge_fp_add u_add (
                .clk     (clk),
                .advance (1'b1),
                .a       (data_3),
                .b       (operand),
                .sum     (sum)
            );

            // tags beside the adder stages
            reg [2:0] tag_1;
            reg [2:0] tag_2;
            reg [2:0] tag_3;
            reg [1:0] tag_4;

            always @(posedge clk) begin
                if (!rst_n) begin
                    tag_1 <= 3'd0;
                    tag_2 <= 3'd0;
                    tag_3 <= 3'd0;
                    tag_4 <= 2'd0;
                end else begin
                    tag_1 <= {valid_3, odd_3, last_3};
                    tag_2 <= tag_1;
                    tag_3 <= tag_2;
                    tag_4 <= tag_3[2:1];
                end
            end

            // even sum held for the write of the pair
            wire        hold_clk;
            wire [31:0] hold;

            wge_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (tag_4[1] & ~tag_4[0]),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            wge_register #(.WIDTH(32)) u_hold (
                .clk (hold_clk),
                .d   (sum),
                .q   (hold)
            );

            // The odd sum leaves the adder in the cycle of the write, so the
            // macro takes both halves straight from registers.
            wire write_request = tag_3[2] & tag_3[1];

            // A gap in the drain can put a write on the edge of an even
            // word's read. The read wins because its data is due three cycles
            // later, and the write goes out one cycle late with the odd sum
            // kept aside. No access can follow in that cycle, because reads
            // and writes each come at most every other cycle.
            reg         postponed;
            reg         postponed_last;
            reg         write_late;
            wire        late_clk;
            wire [31:0] late_sum;
            wire        write_issue = (write_request & ~read_request) | postponed;
            wire        write_last  = postponed ? postponed_last : tag_3[0];

            always @(posedge clk) begin
                if (!rst_n) begin
                    postponed  <= 1'b0;
                    write_late <= 1'b0;
                end else begin
                    postponed  <= write_request & read_request;
                    write_late <= postponed;
                end
            end

            always @(posedge clk) begin
                postponed_last <= tag_3[0];
            end

            wge_clock_gate u_late_gate (
                .clk         (clk),
                .enable      (postponed),
                .test_enable (scan_en),
                .gated_clk   (late_clk)
            );

            wge_register #(.WIDTH(32)) u_late (
                .clk (late_clk),
                .d   (sum),
                .q   (late_sum)
            );

            assign store_write_data[64*row +: 64] = {write_late ? late_sum : sum, hold};
            assign lane_done[row]                 = write_issue & write_last;

            // store port
            reg  [7:0] read_pointer;
            reg  [7:0] write_pointer;
            wire       readout_hit = read_valid & (read_row == row);

            always @(posedge clk) begin
                if (start) begin
                    read_pointer  <= base;
                    write_pointer <= base;
                end else begin
                    if (capture_valid & ~odd_word) begin
                        read_pointer <= read_pointer + 8'd1;
                    end
                    if (write_issue) begin
                        write_pointer <= write_pointer + 8'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    store_ce[row] <= 1'b0;
                    store_we[row] <= 1'b0;
                end else begin
                    store_ce[row] <= read_request | write_issue | readout_hit;
                    store_we[row] <= write_issue;
                end
            end

            always @(posedge clk) begin
                if (write_issue) begin
                    store_address[8*row +: 8] <= write_pointer;
                end else if (read_request) begin
                    store_address[8*row +: 8] <= read_pointer;
                end else begin
                    store_address[8*row +: 8] <= read_address;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fold done
    // ------------------------------------------------------------------------

    wire [2:0] finished_next = finished | lane_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            finished  <= 3'd0;
            fold_done <= 1'b0;
        end else begin
            fold_done <= &finished_next;
            if (&finished_next) begin
                finished <= 3'd0;
            end else begin
                finished <= finished_next;
            end
        end
    end

endmodule
