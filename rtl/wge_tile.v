// ============================================================================
// wge_tile.v  Weight-gradient tile, three taps by LANES lanes
// ============================================================================

module wge_tile #(
    parameter LANES = 3
) (
    input                 clk,
    input                 rst_n,
    input                 act_w_valid,
    input  [15:0]         act_w_data,
    output                act_e_valid,
    output [15:0]         act_e_data,
    input                 grad_n_valid,
    input  [16*LANES-1:0] grad_n_data,
    input                 grad_n_first,
    input                 grad_n_last,
    input                 grad_n_end,
    output                grad_s_valid,
    output [16*LANES-1:0] grad_s_data,
    output                grad_s_first,
    output                grad_s_last,
    output                grad_s_end,
    input                 sum_w_valid,
    input  [31:0]         sum_w_data,
    input                 sum_w_last,
    output                sum_e_valid,
    output [31:0]         sum_e_data,
    output                sum_e_last,
    input                 scan_en,
    input  [3:0]          scan_in,
    output [3:0]          scan_out
);

    localparam WORDS = 3 * LANES;

    function integer count_width;
        input integer limit;
        integer value;
        begin
            count_width = 1;
            for (value = 2; value < limit; value = value * 2) begin
                count_width = count_width + 1;
            end
        end
    endfunction

    localparam             COUNT     = count_width(WORDS);
    localparam [COUNT-1:0] LAST_WORD = WORDS - 1;

    // ------------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------------

    // The reset port lands in one flop like every other hop, so its fan-out to
    // the nine elements starts at a register and not at the channel
    reg local_reset;

    always @(posedge clk) begin
        local_reset <= !rst_n;
    end

    // ------------------------------------------------------------------------
    // Input hops
    // ------------------------------------------------------------------------

    reg                act_valid;
    reg [15:0]         act_data;
    reg                grad_valid;
    reg [16*LANES-1:0] grad_data;
    reg                grad_first;
    reg                grad_last;
    reg                grad_end;
    reg                west_valid;
    reg [31:0]         west_data;
    reg                west_last;

    always @(posedge clk) begin
        if (local_reset) begin
            act_valid  <= 1'b0;
            grad_valid <= 1'b0;
            grad_first <= 1'b0;
            grad_last  <= 1'b0;
            grad_end   <= 1'b0;
            west_valid <= 1'b0;
            west_last  <= 1'b0;
        end else begin
            act_valid  <= act_w_valid;
            grad_valid <= grad_n_valid;
            grad_first <= grad_n_first;
            grad_last  <= grad_n_last;
            grad_end   <= grad_n_end;
            west_valid <= sum_w_valid;
            west_last  <= sum_w_last;
        end
    end

    always @(posedge clk) begin
        act_data  <= act_w_data;
        grad_data <= grad_n_data;
        west_data <= sum_w_data;
    end

    // ------------------------------------------------------------------------
    // Activation window
    // ------------------------------------------------------------------------

    wire        window_clk;
    wire [15:0] left_pixel;
    wire [15:0] center_pixel;

    wge_clock_gate window_gate (
        .clk         (clk),
        .enable      (act_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    wge_register #(.WIDTH(32)) window (
        .clk (window_clk),
        .d   ({center_pixel, act_data}),
        .q   ({left_pixel, center_pixel})
    );

    // edge columns
    wire [15:0] tap_left  = grad_first ? 16'd0 : left_pixel;
    wire [15:0] tap_right = grad_last ? 16'd0 : act_data;
    wire [47:0] taps      = {tap_right, center_pixel, tap_left};

    // ------------------------------------------------------------------------
    // Elements
    // ------------------------------------------------------------------------

    // drain word j = kx * LANES + lane
    wire [WORDS-1:0]    result_valid;
    wire [32*WORDS-1:0] results;

    genvar kx;
    genvar lane;
    generate
        for (kx = 0; kx < 3; kx = kx + 1) begin : kernel
            for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
                wge_elem element (
                    .clk          (clk),
                    .rst_n        (!local_reset),
                    .test_enable  (scan_en),
                    .in_valid     (grad_valid),
                    .in_end       (grad_end),
                    .tap          (taps[16*kx +: 16]),
                    .gradient     (grad_data[16*lane +: 16]),
                    .result_valid (result_valid[kx*LANES+lane]),
                    .result       (results[32*(kx*LANES+lane) +: 32])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------

    // Every element runs the same schedule, and the first one's valid loads
    // all words.
    wire             load = result_valid[0];
    reg              own_ready;
    reg              west_done;
    reg  [COUNT-1:0] sent;

    wire send      = own_ready & west_done;
    wire send_last = send & (sent == LAST_WORD);

    // A load may share its edge with the last word out, so it wins over the clear.
    always @(posedge clk) begin
        if (local_reset) begin
            own_ready <= 1'b0;
            west_done <= 1'b0;
            sent      <= {COUNT{1'b0}};
        end else begin
            own_ready <= load | (own_ready & ~send_last);
            west_done <= west_last | (west_done & ~send_last);
            if (send_last) begin
                sent <= {COUNT{1'b0}};
            end else if (send) begin
                sent <= sent + 1'b1;
            end
        end
    end

    wire                drain_clk;
    wire [32*WORDS-1:0] drain;
    wire [32*WORDS-1:0] drain_shifted = {drain[32*WORDS-1 -: 32], drain[32*WORDS-1:32]};

    wge_clock_gate drain_gate (
        .clk         (clk),
        .enable      (load | send),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    wge_register #(.WIDTH(32*WORDS)) drain_words (
        .clk (drain_clk),
        .d   (load ? results : drain_shifted),
        .q   (drain)
    );

    // ------------------------------------------------------------------------
    // Output hops
    // ------------------------------------------------------------------------

    reg        east_valid;
    reg [31:0] east_data;
    reg        east_last;

    always @(posedge clk) begin
        if (local_reset) begin
            east_valid <= 1'b0;
            east_last  <= 1'b0;
        end else begin
            east_valid <= send | west_valid;
            east_last  <= send_last;
        end
    end

    always @(posedge clk) begin
        east_data <= send ? drain[31:0] : west_data;
    end

    assign act_e_valid  = act_valid;
    assign act_e_data   = act_data;
    assign grad_s_valid = grad_valid;
    assign grad_s_data  = grad_data;
    assign grad_s_first = grad_first;
    assign grad_s_last  = grad_last;
    assign grad_s_end   = grad_end;
    assign sum_e_valid  = east_valid;
    assign sum_e_data   = east_data;
    assign sum_e_last   = east_last;

    // scan chains are stitched after synthesis
    assign scan_out = 4'd0;

endmodule
