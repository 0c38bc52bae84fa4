// ============================================================================
// wge_linebuf.v  Line buffer control, one row of delay
// ============================================================================

module wge_linebuf (
    input             clk,
    input             rst_n,
    input             scan_en,

    // slot in
    input             in_valid,
    input      [15:0] in_pixel,
    input             in_first_row,
    input             in_read,
    input             in_high,
    input             in_odd,
    input             in_ce,
    input             in_we,
    input      [7:0]  in_address,

    // macro port
    output            ram_ce,
    output            ram_we,
    output     [7:0]  ram_address,
    output     [31:0] ram_write_data,
    input      [31:0] ram_read_data,

    // slot out, three cycles later
    output reg        out_valid,
    output reg [15:0] out_pixel,
    output reg        out_first_row,
    output reg        out_read,
    output reg        out_high,
    output reg        out_odd,
    output reg        out_ce,
    output reg        out_we,
    output reg [7:0]  out_address
);

    // ------------------------------------------------------------------------
    // Macro access
    // ------------------------------------------------------------------------

    // Even columns read the pair of the row above, odd columns write the pair
    // of this row. The last pixel of an odd row never reaches the macro.
    wire        low_clk;
    wire [15:0] low_pixel;

    wge_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (in_valid & in_read),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    wge_register #(.WIDTH(16)) u_low_pixel (
        .clk (low_clk),
        .d   (in_pixel),
        .q   (low_pixel)
    );

    assign ram_ce         = in_ce;
    assign ram_we         = in_we;
    assign ram_address    = in_address;
    assign ram_write_data = {in_pixel, low_pixel};

    // ------------------------------------------------------------------------
    // Slot pipeline
    // ------------------------------------------------------------------------

    reg        valid_1;
    reg        read_1;
    reg        valid_2;
    reg        ce_1;
    reg        we_1;
    reg        ce_2;
    reg        we_2;
    reg [15:0] pixel_1;
    reg [15:0] pixel_2;
    reg        first_row_1;
    reg        first_row_2;
    reg        high_1;
    reg        high_2;
    reg        odd_1;
    reg        odd_2;
    reg        read_2;
    reg [7:0]  address_1;
    reg [7:0]  address_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            read_1    <= 1'b0;
            ce_1      <= 1'b0;
            ce_2      <= 1'b0;
            we_1      <= 1'b0;
            we_2      <= 1'b0;
            out_valid <= 1'b0;
            out_ce    <= 1'b0;
            out_we    <= 1'b0;
        end else begin
            valid_1   <= in_valid;
            valid_2   <= valid_1;
            read_1    <= in_valid & in_read;
            ce_1      <= in_ce;
            ce_2      <= ce_1;
            we_1      <= in_we;
            we_2      <= we_1;
            out_valid <= valid_2;
            out_ce    <= ce_2;
            out_we    <= we_2;
        end
    end

    always @(posedge clk) begin
        pixel_1       <= in_pixel;
        pixel_2       <= pixel_1;
        first_row_1   <= in_first_row;
        first_row_2   <= first_row_1;
        high_1        <= in_high;
        high_2        <= high_1;
        odd_1         <= in_odd;
        odd_2         <= odd_1;
        read_2        <= read_1;
        address_1     <= in_address;
        address_2     <= address_1;
        out_first_row <= first_row_2;
        out_read      <= read_2;
        out_high      <= high_2;
        out_odd       <= odd_2;
        out_address   <= address_2;
    end

    // ------------------------------------------------------------------------
    // Read pair and odd pixel
    // ------------------------------------------------------------------------

    wire        pair_clk;
    wire [31:0] pair;

    wge_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (read_1),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    wge_register #(.WIDTH(32)) u_pair (
        .clk (pair_clk),
        .d   (ram_read_data),
        .q   (pair)
    );

    wire        odd_clk;
    wire [15:0] odd_pixel;

    wge_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (valid_2 & odd_2),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    wge_register #(.WIDTH(16)) u_odd_pixel (
        .clk (odd_clk),
        .d   (pixel_2),
        .q   (odd_pixel)
    );

    // ------------------------------------------------------------------------
    // Output pixel
    // ------------------------------------------------------------------------

    // The first row of a pass reads what an earlier pass left, so it is
    // replaced by the zero padding row.
    always @(posedge clk) begin
        if (first_row_2) begin
            out_pixel <= 16'd0;
        end else if (odd_2) begin
            out_pixel <= odd_pixel;
        end else if (high_2) begin
            out_pixel <= pair[31:16];
        end else begin
            out_pixel <= pair[15:0];
        end
    end

endmodule
