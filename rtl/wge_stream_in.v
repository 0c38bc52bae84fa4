// ============================================================================
// wge_stream_in.v  Stream input buffer with per-pass beat count
// ============================================================================

module wge_stream_in #(
    parameter WIDTH = 16,
    parameter DEPTH = 2,
    parameter GAP   = 0
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    // stream port
    input                  tvalid,
    output reg             tready,
    input      [WIDTH-1:0] tdata,
    input                  tlast,

    // pass control
    input                  start,
    input      [8:0]       last_column,
    input      [9:0]       last_row,
    input                  last_ok,
    output reg             done,
    output reg             error,
    output                 beat,

    // buffer head
    output                 head_valid,
    output     [WIDTH-1:0] head_data,
    input                  pop
);

    function integer count_width;
        input integer limit;
        integer value;
        begin
            count_width = 1;
            for (value = 2; value <= limit; value = value * 2) begin
                count_width = count_width + 1;
            end
        end
    endfunction

    localparam COUNT = count_width(DEPTH);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // Every port input lands in a flop with no logic in front of it. A beat
    // is therefore seen one cycle after it transfers, and taken marks the
    // cycles in which tready was high.
    reg              port_valid;
    reg              taken;
    wire             port_clk;
    wire             port_last;
    wire [WIDTH-1:0] port_data;

    always @(posedge clk) begin
        port_valid <= tvalid;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 1'b0;
        end else begin
            taken <= tready;
        end
    end

    wge_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (tready),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    wge_register #(.WIDTH(WIDTH + 1)) u_port (
        .clk (port_clk),
        .d   ({tlast, tdata}),
        .q   ({port_last, port_data})
    );

    assign beat = port_valid & taken;

    // ------------------------------------------------------------------------
    // Beat count of the current pass
    // ------------------------------------------------------------------------

    reg       active;
    reg [8:0] column;
    reg [9:0] row;

    wire at_last = (row == last_row) & (column == last_column);

    reg       active_next;
    reg [8:0] column_next;
    reg [9:0] row_next;

    always @(*) begin
        active_next = active;
        column_next = column;
        row_next    = row;
        if (start) begin
            active_next = 1'b1;
            column_next = 9'd0;
            row_next    = 10'd0;
        end else if (beat) begin
            if (at_last) begin
                active_next = 1'b0;
            end
            if (column == last_column) begin
                column_next = 9'd0;
                row_next    = row + 10'd1;
            end else begin
                column_next = column + 9'd1;
            end
        end
    end

    // the next beat to arrive is the last one, or the one before it
    wire last_next   = (row_next == last_row) & (column_next == last_column);
    wire before_last = ((row_next == last_row) & (column_next + 9'd1 == last_column)) |
                       ((row_next + 10'd1 == last_row) & (column_next == last_column) & (last_column == 9'd0));

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            column <= 9'd0;
            row    <= 10'd0;
            done   <= 1'b0;
            error  <= 1'b0;
        end else begin
            active <= active_next;
            column <= column_next;
            row    <= row_next;
            done   <= beat & at_last;
            if (beat & (port_last ^ at_last)) begin
                error <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gap after the last beat of a pass
    // ------------------------------------------------------------------------

    wire gap_open;

    generate
        if (GAP > 2) begin : gap
            localparam integer     SINCE      = count_width(GAP - 2);
            localparam integer     LAST_SINCE = GAP - 2;
            localparam [SINCE-1:0] LIMIT      = LAST_SINCE[SINCE-1:0];

            // Cycles since the last beat of the previous pass was seen,
            // saturating. That beat transferred a cycle before it was seen,
            // so the count stops at GAP - 2.
            reg  [SINCE-1:0] since;
            wire [SINCE-1:0] since_next = (beat & at_last) ? {SINCE{1'b0}} :
                                          (since == LIMIT)  ? LIMIT : since + 1'b1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    since <= LIMIT;
                end else begin
                    since <= since_next;
                end
            end

            // The first beat of a pass may arrive once the gap has passed.
            wire first_next = (row_next == 10'd0) & (column_next == 9'd0);

            assign gap_open = ~first_next | (since_next == LIMIT);
        end else begin : no_gap
            assign gap_open = 1'b1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Buffer entries
    // ------------------------------------------------------------------------

    reg  [COUNT-1:0] count;
    reg  [DEPTH-1:0] write_select;
    reg  [DEPTH-1:0] read_select;
    wire [WIDTH-1:0] merged [0:DEPTH];

    assign merged[0] = {WIDTH{1'b0}};

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : entry
            wire             entry_clk;
            wire [WIDTH-1:0] value;

            wge_clock_gate u_gate (
                .clk         (clk),
                .enable      (beat & write_select[k]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            wge_register #(.WIDTH(WIDTH)) u_data (
                .clk (entry_clk),
                .d   (port_data),
                .q   (value)
            );

            assign merged[k+1] = merged[k] | (value & {WIDTH{read_select[k]}});
        end
    endgenerate

    wire [COUNT-1:0] count_next = count + {{(COUNT-1){1'b0}}, beat} - {{(COUNT-1){1'b0}}, pop};

    // tvalid is seen a cycle late, so every cycle with tready high may carry
    // a beat. The next tready leaves room for that beat and one more. It is
    // also held low when the beat that it would admit could be the last one
    // before last_ok, or could come after the last one.
    wire [COUNT:0] booked     = {1'b0, count_next} + {{COUNT{1'b0}}, tready};
    wire           room       = (booked < DEPTH);
    wire           last_safe  = last_ok ? ~(tready & last_next) : ~last_next & ~(tready & before_last);
    wire           ready_next = active_next & room & last_safe & gap_open;

    always @(posedge clk) begin
        if (!rst_n) begin
            tready       <= 1'b0;
            count        <= {COUNT{1'b0}};
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            tready <= ready_next;
            count  <= count_next;
            if (beat) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
        end
    end

    assign head_valid = (count != {COUNT{1'b0}});
    assign head_data  = merged[DEPTH];

endmodule
