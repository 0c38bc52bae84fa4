// ============================================================================
// scan_shift_tb.v  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    parameter CHAINS = 4;

    localparam PERIOD = 10.0;
    localparam MARKER = 64;

    // ========================================================================
    // Design
    // ========================================================================

    reg                clk     = 1'b0;
    reg                scan_en = 1'b1;
    reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;

`ifdef WGE_TOP
    wire ring_clk = clk;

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
    wge_tile dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .act_w_valid  (1'b0),
        .act_w_data   (16'd0),
        .act_e_valid  (),
        .act_e_data   (),
        .grad_n_valid (1'b0),
        .grad_n_data  (48'd0),
        .grad_n_first (1'b0),
        .grad_n_last  (1'b0),
        .grad_n_end   (1'b0),
        .grad_s_valid (),
        .grad_s_data  (),
        .grad_s_first (),
        .grad_s_last  (),
        .grad_s_end   (),
        .sum_w_valid  (1'b0),
        .sum_w_data   (32'd0),
        .sum_w_last   (1'b0),
        .sum_e_valid  (),
        .sum_e_data   (),
        .sum_e_last   (),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`endif

    // Both clocks of the top share the shift period and phase, because no
    // chain mixes them
    always #(PERIOD / 2.0) clk = ~clk;

    // ========================================================================
    // Chain lengths and stimulus
    // ========================================================================

    reg [31:0]     length [0:CHAINS-1];
    reg [63:0]     marker [0:CHAINS-1];
    reg [8*1024:1] lengths_file;
    integer        longest;
    integer        last_edge;

    // Each chain takes its own 64-bit marker, then ones. The flops start
    // unknown, so the first known bit at scan_out gives the chain's length.
    function stream;
        input integer chain;
        input integer slot;
        begin
            if (slot < MARKER)
                stream = marker[chain][slot];
            else
                stream = 1'b1;
        end
    endfunction

    // Markers from a 16-bit LFSR, seeded per chain
    task make_markers;
        integer   chain;
        integer   bit_index;
        reg [15:0] lfsr;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr = 16'hACE1 ^ (chain * 16'h1D35 + 16'h0101);
                for (bit_index = 0; bit_index < MARKER; bit_index = bit_index + 1) begin
                    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                    marker[chain][bit_index] = lfsr[0];
                end
                marker[chain][MARKER - 1] = 1'b0;
            end
        end
    endtask

    // ========================================================================
    // Shift and compare
    // ========================================================================

    integer compared   [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_miss [0:CHAINS-1];
    integer measured   [0:CHAINS-1];

    integer chain;
    integer edge_count;
    integer failed;
    reg     expected;
    reg     observed;

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("scan_shift: FAIL, no +lengths file given");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            length[chain] = 32'bx;
        $readmemh(lengths_file, length);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^length[chain] === 1'bx || length[chain] == 0) begin
                $display("scan_shift: FAIL, no length for chain %0d in %0s", chain, lengths_file);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_miss[chain] = -1;
            measured[chain]   = -1;
        end
        last_edge = longest + MARKER + 8;
        make_markers;

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            scan_in[chain] = stream(chain, 0);

        // After rising edge e the last stage holds the bit driven for edge
        // e - length + 1, inverted once per stage
        for (edge_count = 1; edge_count <= last_edge; edge_count = edge_count + 1) begin
            @(posedge clk);
            #(PERIOD / 4.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed = scan_out[chain];

                if (measured[chain] < 0 && (observed === 1'b0 || observed === 1'b1))
                    measured[chain] = edge_count;

                if (edge_count >= length[chain]) begin
                    expected = stream(chain, edge_count - length[chain]) ^ length[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (observed !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_miss[chain] < 0)
                            first_miss[chain] = edge_count;
                    end
                end

                scan_in[chain] = stream(chain, edge_count);
            end
        end

        // ====================================================================
        // Verdict
        // ====================================================================

        failed = 0;
        $display("chain  length  measured  compared  mismatches  first_miss");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("%5d  %6d  %8d  %8d  %10d  %10d", chain, length[chain], measured[chain],
                     compared[chain], mismatches[chain], first_miss[chain]);
            if (mismatches[chain] != 0 || compared[chain] == 0 || measured[chain] != length[chain])
                failed = failed + 1;
        end
        if (failed == 0)
            $display("scan_shift: PASS, %0d chains, %0d shift cycles", CHAINS, last_edge);
        else
            $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
