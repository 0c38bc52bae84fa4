// ============================================================================
// sram_shift_tb.v  SRAM chip enables stay low through a scan load
// ============================================================================

`timescale 1ns/1ps

module sram_shift_tb;

    localparam TEST = "sram_shift";

    `include "sram_bench.vh"

    // ========================================================================
    // Enable flop activity
    // ========================================================================

    // The check means something only if the enable flops carry both values
    // while ce_in stays low
    reg seen_low  [0:TARGETS-1];
    reg seen_high [0:TARGETS-1];

    initial begin : clear_seen
        integer k;
        for (k = 0; k < TARGETS; k = k + 1) begin
            seen_low[k]  = 1'b0;
            seen_high[k] = 1'b0;
        end
    end

    always @(posedge bench_clk) begin : watch_enables
        integer k;
        if (scan_en === 1'b1) begin
            for (k = 0; k < TARGETS; k = k + 1) begin
                if (target_role[k] == ROLE_ENABLE && ~target_qn[k] === 1'b0)
                    seen_low[k] = 1'b1;
                if (target_role[k] == ROLE_ENABLE && ~target_qn[k] === 1'b1)
                    seen_high[k] = 1'b1;
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    integer chain;
    integer k;
    integer chain_failures;
    integer idle_enables;
    integer violations;

    initial begin
        read_inputs;
        functional = 1'b0;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        @(negedge bench_clk);
        scan_en = 1'b1;

        scan_load(0, 1'b1);

        // ====================================================================
        // Verdict
        // ====================================================================

        chain_failures = 0;
        $display("chain  length  compared  mismatches");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("%5d  %6d  %8d  %10d", chain, length[chain], compared[chain], mismatches[chain]);
            if (compared[chain] == 0 || mismatches[chain] != 0)
                chain_failures = chain_failures + 1;
        end

        idle_enables = 0;
        for (k = 0; k < TARGETS; k = k + 1) begin
            if (target_role[k] == ROLE_ENABLE) begin
                $display("enable flop %0s carried 0: %b, 1: %b", target_name(k), seen_low[k], seen_high[k]);
                if (!seen_low[k] || !seen_high[k])
                    idle_enables = idle_enables + 1;
            end
        end

        report_enables;
        violations = 0;
        for (macro = 0; macro < MACROS; macro = macro + 1)
            violations = violations + shift_ones[macro] + shift_unknown[macro];

        if (violations == 0 && chain_failures == 0 && idle_enables == 0)
            $display("%0s: PASS, ce_in low at all %0d shift edges of %0d macros, %0d chains intact",
                     TEST, shift_edges, MACROS, CHAINS);
        else
            $display("%0s: FAIL, %0d shift edges with ce_in not low (%0d, %0d, %0d, %0d, %0d), %0d chains broken, %0d enable flops idle",
                     TEST, violations,
                     shift_ones[0] + shift_unknown[0], shift_ones[1] + shift_unknown[1],
                     shift_ones[2] + shift_unknown[2], shift_ones[3] + shift_unknown[3],
                     shift_ones[4] + shift_unknown[4], chain_failures, idle_enables);
        $finish;
    end

endmodule
