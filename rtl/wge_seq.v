// ============================================================================
// wge_seq.v  Sequencer, command take-over and slot launch
// ============================================================================

module wge_seq (
    input             clk,
    input             rst_n,
    input             scan_en,

    // command crossing
    input             cmd_available,
    input      [31:7] cmd_word,
    output            cmd_take,

    // stream ports
    output reg        port_start,
    output     [8:0]  port_last_column,
    output     [9:0]  port_last_row,
    output reg        last_ok,
    input             act_done,
    input             act_error,
    input             grad_done,
    input             grad_token,
    input             grad_error,

    // activation buffer head
    input             act_valid,
    input      [15:0] act_data,
    output            act_pop,

    // slot bundle
    output reg        slot_valid,
    output reg [15:0] slot_pixel,
    output reg        slot_first_row,
    output reg        slot_read,
    output reg        slot_high,
    output reg        slot_odd,
    output reg        slot_ce,
    output reg        slot_we,
    output reg [7:0]  slot_address,
    output reg        slot_grad,
    output reg        slot_first,
    output reg        slot_last,
    output reg        slot_end,

    // fold
    output reg        fold_load,
    output     [3:0]  fold_channel,
    output            fold_overwrite,
    input             fold_done,

    // readout
    output reg        readout_start,
    output     [3:0]  readout_first,
    output     [3:0]  readout_last,
    input             readout_done,

    // status
    output reg [18:0] status
);

    // ------------------------------------------------------------------------
    // Inputs from the far strips
    // ------------------------------------------------------------------------

    reg grad_done_q;
    reg grad_token_q;
    reg grad_error_q;
    reg fold_done_q;
    reg readout_done_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            grad_done_q    <= 1'b0;
            grad_token_q   <= 1'b0;
            grad_error_q   <= 1'b0;
            fold_done_q    <= 1'b0;
            readout_done_q <= 1'b0;
        end else begin
            grad_done_q    <= grad_done;
            grad_token_q   <= grad_token;
            grad_error_q   <= grad_error;
            fold_done_q    <= fold_done;
            readout_done_q <= readout_done;
        end
    end

    // ------------------------------------------------------------------------
    // Command take-over
    // ------------------------------------------------------------------------

    reg act_open;
    reg grad_open;
    reg slot_pending;
    reg tail_busy;
    reg readout_waiting;
    reg readout_running;
    reg slot_active;

    wire is_pass      = ~cmd_word[31];
    wire port_busy    = act_open | grad_open | slot_pending;
    wire readout_held = readout_waiting | readout_running;
    wire take_pass    = cmd_available & is_pass & ~port_busy;
    wire take_readout = cmd_available & ~is_pass & ~port_busy & ~readout_held;

    assign cmd_take = take_pass | take_readout;

    // pass and readout command registers
    wire        pass_clk;
    wire        readout_clk;
    wire [23:0] port_command;

    wge_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (take_pass),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    wge_register #(.WIDTH(24)) u_pass_command (
        .clk (pass_clk),
        .d   (cmd_word[30:7]),
        .q   (port_command)
    );

    wge_clock_gate u_readout_gate (
        .clk         (clk),
        .enable      (take_readout),
        .test_enable (scan_en),
        .gated_clk   (readout_clk)
    );

    wge_register #(.WIDTH(8)) u_readout_command (
        .clk (readout_clk),
        .d   (cmd_word[29:22]),
        .q   ({readout_first, readout_last})
    );

    assign port_last_column = port_command[18:10];
    assign port_last_row    = port_command[9:0];

    // ------------------------------------------------------------------------
    // Pass and readout state
    // ------------------------------------------------------------------------

    wire act_open_next        = take_pass | (act_open & ~act_done);
    wire grad_open_next       = take_pass | (grad_open & ~grad_done_q);
    wire ports_closing        = (act_open | grad_open) & ~act_open_next & ~grad_open_next;
    wire tail_busy_next       = ports_closing | (tail_busy & ~fold_done_q);
    wire readout_go           = readout_waiting & ~tail_busy;
    wire readout_waiting_next = take_readout | (readout_waiting & ~readout_go);
    wire readout_running_next = readout_go | (readout_running & ~readout_done_q);
    wire slot_load            = slot_pending & ~slot_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_start      <= 1'b0;
            act_open        <= 1'b0;
            grad_open       <= 1'b0;
            slot_pending    <= 1'b0;
            tail_busy       <= 1'b0;
            readout_waiting <= 1'b0;
            readout_running <= 1'b0;
            readout_start   <= 1'b0;
            last_ok         <= 1'b0;
        end else begin
            port_start      <= take_pass;
            act_open        <= act_open_next;
            grad_open       <= grad_open_next;
            slot_pending    <= take_pass | (slot_pending & ~slot_load);
            tail_busy       <= tail_busy_next;
            readout_waiting <= readout_waiting_next;
            readout_running <= readout_running_next;
            readout_start   <= readout_go;
            last_ok         <= ~tail_busy_next & ~readout_waiting_next & ~readout_running_next;
        end
    end

    // ------------------------------------------------------------------------
    // Slot side command
    // ------------------------------------------------------------------------

    wire        slot_clk;
    wire [34:0] slot_command;

    wge_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    wge_register #(.WIDTH(35)) u_slot_command (
        .clk (slot_clk),
        .d   ({port_command, {1'b0, port_last_row} + 11'd2}),
        .q   (slot_command)
    );

    assign fold_overwrite = slot_command[34];
    assign fold_channel   = slot_command[33:30];

    wire [8:0]  last_column = slot_command[29:21];
    wire [9:0]  last_row    = slot_command[20:11];
    wire [10:0] end_row     = slot_command[10:0];

    // ------------------------------------------------------------------------
    // Slot launch
    // ------------------------------------------------------------------------

    reg  [10:0] row;
    reg  [8:0]  column;
    reg         grad_started;
    reg  [3:0]  since_end;
    reg  [2:0]  tokens;

    wire need_act   = (row <= {1'b0, last_row});
    wire need_grad  = (row[10:1] != 10'd0) | (row[0] & (column != 9'd0));
    wire at_end     = (row == end_row);
    wire first_grad = need_grad & ~grad_started;
    wire gap_done   = (since_end == 4'd15);
    wire odd_last   = ~last_column[0] & (column == last_column);
    wire have_grad  = (tokens != 3'd0) | grad_token_q;

    wire launch = slot_active
                & (~need_act | act_valid)
                & (~need_grad | have_grad)
                & (~first_grad | gap_done);

    wire launch_grad = launch & need_grad;

    assign act_pop = launch & need_act;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_active  <= 1'b0;
            row          <= 11'd0;
            column       <= 9'd0;
            grad_started <= 1'b0;
            since_end    <= 4'd15;
            tokens       <= 3'd0;
        end else begin
            tokens <= tokens + {2'd0, grad_token_q} - {2'd0, launch_grad};

            if (slot_load) begin
                slot_active  <= 1'b1;
                row          <= 11'd0;
                column       <= 9'd0;
                grad_started <= 1'b0;
            end else if (launch) begin
                if (at_end) begin
                    slot_active <= 1'b0;
                end
                if (column == last_column) begin
                    column <= 9'd0;
                    row    <= row + 11'd1;
                end else begin
                    column <= column + 9'd1;
                end
                if (need_grad) begin
                    grad_started <= 1'b1;
                end
            end

            // The tile needs 16 cycles between passes for its combine.
            if (launch & at_end) begin
                since_end <= 4'd0;
            end else if (!gap_done) begin
                since_end <= since_end + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot bundle
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_ce    <= 1'b0;
            slot_we    <= 1'b0;
            slot_grad  <= 1'b0;
            fold_load  <= 1'b0;
        end else begin
            slot_valid <= launch;
            slot_ce    <= launch & ~odd_last;
            slot_we    <= launch & column[0];
            slot_grad  <= launch_grad;
            fold_load  <= launch & at_end;
        end
    end

    always @(posedge clk) begin
        slot_pixel     <= need_act ? act_data : 16'd0;
        slot_first_row <= (row == 11'd0);
        slot_read      <= ~column[0] & ~odd_last;
        slot_high      <= column[0];
        slot_odd       <= odd_last;
        slot_address   <= column[8:1];
        slot_first     <= (column == 9'd1) | (last_column == 9'd0);
        slot_last      <= (column == 9'd0);
        slot_end       <= at_end;
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    reg [7:0] passes;
    reg [7:0] readouts;

    wire busy = act_open | grad_open | slot_pending | slot_active | tail_busy | readout_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            passes   <= 8'd0;
            readouts <= 8'd0;
            status   <= 19'd0;
        end else begin
            passes   <= passes + {7'd0, fold_done_q};
            readouts <= readouts + {7'd0, readout_done_q};
            status   <= {busy, grad_error_q, act_error, readouts, passes};
        end
    end

endmodule
