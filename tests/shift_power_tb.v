// ============================================================================
// shift_power_tb.v  Random scan shift with an activity window
// ============================================================================

`timescale 1ns/1ps

module shift_power_tb;

    parameter CHAINS = 4;

    localparam PERIOD = 10.0;

    // ========================================================================
    // Design
    // ========================================================================

    reg                clk     = 1'b0;
    reg                scan_en = 1'b1;
    reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;

`ifdef WGE_TOP
    wire ring_clk = clk;

    // Ports other than the clocks and scan hold still, as a tester holds
    // its primary inputs through a load
    wge_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .act_tvalid     (1'b0),
        .act_tready     (),
        .act_tdata      (16'd0),
        .act_tlast      (1'b0),
        .grad_tvalid    (1'b0),
        .grad_tready    (),
        .grad_tdata     (192'd0),
        .grad_tlast     (1'b0),
        .rd_tvalid      (),
        .rd_tready      (1'b0),
        .rd_tdata       (),
        .rd_tlast       (),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (44'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .ring_id        (2'd0),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    reg          rst_n        = 1'b1;
    reg          act_w_valid  = 1'b0;
    reg  [15:0]  act_w_data   = 16'd0;
    reg          grad_n_valid = 1'b0;
    reg  [47:0]  grad_n_data  = 48'd0;
    reg          grad_n_first = 1'b0;
    reg          grad_n_last  = 1'b0;
    reg          grad_n_end   = 1'b0;
    reg          sum_w_valid  = 1'b0;
    reg  [31:0]  sum_w_data   = 32'd0;
    reg          sum_w_last   = 1'b0;

    wge_tile dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .act_w_valid  (act_w_valid),
        .act_w_data   (act_w_data),
        .act_e_valid  (),
        .act_e_data   (),
        .grad_n_valid (grad_n_valid),
        .grad_n_data  (grad_n_data),
        .grad_n_first (grad_n_first),
        .grad_n_last  (grad_n_last),
        .grad_n_end   (grad_n_end),
        .grad_s_valid (),
        .grad_s_data  (),
        .grad_s_first (),
        .grad_s_last  (),
        .grad_s_end   (),
        .sum_w_valid  (sum_w_valid),
        .sum_w_data   (sum_w_data),
        .sum_w_last   (sum_w_last),
        .sum_e_valid  (),
        .sum_e_data   (),
        .sum_e_last   (),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`endif

    always #(PERIOD / 2.0) clk = ~clk;

`ifdef WGE_TOP
    // ========================================================================
    // Tile fill
    // ========================================================================

    // Each tile is fed at its own scan_in while the chains fill, so that the
    // fill takes the longest of the top's own chains and one tile, not four
    // tiles in a row. The window sees the chains as wired. The force is
    // given again each cycle, since Icarus holds the value that a forced
    // part-select had when the force was made.
    reg [47:0] tile_fill = 48'd0;
    reg        filling   = 1'b0;

    task hold_tiles;
        begin
            force dut.u_tile_r0_c0.scan_in = tile_fill[3:0];
            force dut.u_tile_r0_c1.scan_in = tile_fill[7:4];
            force dut.u_tile_r0_c2.scan_in = tile_fill[11:8];
            force dut.u_tile_r0_c3.scan_in = tile_fill[15:12];
            force dut.u_tile_r1_c0.scan_in = tile_fill[19:16];
            force dut.u_tile_r1_c1.scan_in = tile_fill[23:20];
            force dut.u_tile_r1_c2.scan_in = tile_fill[27:24];
            force dut.u_tile_r1_c3.scan_in = tile_fill[31:28];
            force dut.u_tile_r2_c0.scan_in = tile_fill[35:32];
            force dut.u_tile_r2_c1.scan_in = tile_fill[39:36];
            force dut.u_tile_r2_c2.scan_in = tile_fill[43:40];
            force dut.u_tile_r2_c3.scan_in = tile_fill[47:44];
        end
    endtask

    task free_tiles;
        begin
            release dut.u_tile_r0_c0.scan_in;
            release dut.u_tile_r0_c1.scan_in;
            release dut.u_tile_r0_c2.scan_in;
            release dut.u_tile_r0_c3.scan_in;
            release dut.u_tile_r1_c0.scan_in;
            release dut.u_tile_r1_c1.scan_in;
            release dut.u_tile_r1_c2.scan_in;
            release dut.u_tile_r1_c3.scan_in;
            release dut.u_tile_r2_c0.scan_in;
            release dut.u_tile_r2_c1.scan_in;
            release dut.u_tile_r2_c2.scan_in;
            release dut.u_tile_r2_c3.scan_in;
        end
    endtask
`endif

    // ========================================================================
    // Random data
    // ========================================================================

    reg [63:0] state = 64'h9E37_79B9_7F4A_7C15;

    task step;
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
        end
    endtask

    task drive;
        integer chain;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                step;
                scan_in[chain] = state[0];
            end
`ifdef WGE_TOP
            step;
            tile_fill = state[47:0];
            if (filling)
                hold_tiles;
`else
            // Inside the top every neighbour drives these ports from flops
            // that shift random data, so alone they change every cycle too
            step;
            rst_n        = state[0];
            act_w_valid  = state[1];
            grad_n_valid = state[2];
            grad_n_first = state[3];
            grad_n_last  = state[4];
            grad_n_end   = state[5];
            sum_w_valid  = state[6];
            sum_w_last   = state[7];
            act_w_data   = state[23:8];
            sum_w_data   = state[55:24];
            step;
            grad_n_data  = state[47:0];
`endif
        end
    endtask

    // ========================================================================
    // Shift, then the window
    // ========================================================================

    reg [8*1024:1] vcd_file;
    integer        warm_up;
    integer        window;
    integer        dump_tile;
    integer        edge_count;
    integer        unknown;
    realtime       window_start;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) begin
            $display("shift_power: FAIL, no +vcd file given");
            $finish;
        end
        if (!$value$plusargs("warm_up=%d", warm_up) || !$value$plusargs("window=%d", window)) begin
            $display("shift_power: FAIL, +warm_up and +window are needed");
            $finish;
        end
        if (!$value$plusargs("dump_tile=%d", dump_tile))
            dump_tile = 0;

`ifdef WGE_TOP
        filling = 1'b1;
`endif
        drive;
        for (edge_count = 1; edge_count <= warm_up; edge_count = edge_count + 1) begin
            @(negedge clk);
            drive;
            if (edge_count % 500 == 0) begin
                $display("shift_power: %0d of %0d cycles to fill the chains", edge_count, warm_up);
                $fflush;
            end
        end

`ifdef WGE_TOP
        filling = 1'b0;
        free_tiles;
`endif

        // The window opens half a period before a rising edge, so that it
        // holds whole cycles. The timer matches pins, not nets, so the dump
        // reaches the ports of each cell and stops above the cell models'
        // insides. In the top that level holds the tiles' nets, and their
        // cells' pins only for the one tile asked for, which is named first
        // because a scope is dumped once.
        $dumpfile(vcd_file);
`ifdef WGE_TOP
        if (dump_tile)
            $dumpvars(2, dut.u_tile_r1_c1);
`endif
        $dumpvars(2, dut);
        window_start = $realtime;
        unknown = 0;
        for (edge_count = 1; edge_count <= window; edge_count = edge_count + 1) begin
            @(negedge clk);
            if (^scan_out === 1'bx)
                unknown = unknown + 1;
            drive;
        end
        $dumpflush;

        $display("shift_power: window %0.1f to %0.1f ns, %0d cycles at %0.1f ns after %0d to fill the chains",
                 window_start, $realtime, window, PERIOD, warm_up);
        $display("shift_power: cycles with an unknown scan_out in the window %0d", unknown);
        $finish;
    end

endmodule
