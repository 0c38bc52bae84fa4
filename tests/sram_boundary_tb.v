// ============================================================================
// sram_boundary_tb.v  SRAM access at the end of scan and first cycles
// ============================================================================

`timescale 1ns/1ps

module sram_boundary_tb;

    localparam       TEST           = "sram_boundary";
    localparam [3:0] FIRST_CHANNEL  = 4'd2;
    localparam [3:0] SECOND_CHANNEL = 4'd3;

    `include "sram_bench.vh"

    // ========================================================================
    // Outputs in reset
    // ========================================================================

    reg     reset_watch   = 1'b0;
    integer reset_samples = 0;
    integer reset_outputs = 0;

    always @(posedge bench_clk) begin
        if (reset_watch) begin
            reset_samples = reset_samples + 1;
            if (act_tready !== 1'b0 || grad_tready !== 1'b0 || rd_tvalid !== 1'b0) begin
                reset_outputs = reset_outputs + 1;
                if (reset_outputs <= 3)
                    $display("[%0t] in reset: act_tready %b grad_tready %b rd_tvalid %b", $realtime,
                             act_tready, grad_tready, rd_tvalid);
            end
        end
    end

    // The watched window and the reset check end once the core has left
    // reset, on its fourth rising edge after the release
    reg release_watch = 1'b0;

    always @(posedge release_watch) begin
        repeat (4) @(posedge bench_clk);
        @(negedge bench_clk);
        reset_watch = 1'b0;
        window      = 1'b0;
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    real    before_latency;
    real    after_latency;
    real    pass_time;
    reg     first_accepted;
    integer reference_errors;
    integer first_errors;
    integer second_errors;
    integer hits;

    initial begin
        read_inputs;
        power_on;

        // Pass and readout before the scan
        run_pass(0, FIRST_CHANNEL);
        before_latency = start_latency;
        start_readout(FIRST_CHANNEL, FIRST_CHANNEL);
        collect(WORDS);
        reference_errors = word_errors(0, 0);
        rd_tready = 1'b0;
        $display("[%0t] pass started %0.1f cycles after its command, readout done", $realtime, before_latency);
        $fflush;

        // One load by the pattern rules, watched from its last shift edge
        set_mode(1'b0);
        @(negedge bench_clk);
        scan_en   = 1'b1;
        rst_n     = 1'b0;
        mark_last = 1'b1;
        scan_load(0, 1'b0);
        check_load(0);
        scan_en = 1'b0;
        $display("[%0t] load done, scan_en low", $realtime);
        $fflush;

        // The first edge with scan_en low resets the core, and the outputs
        // stay low from the next until the core leaves reset
        @(negedge bench_clk);
        reset_watch = 1'b1;
        @(negedge bench_clk);
        set_mode(1'b1);
        repeat (RESET_HOLD) @(posedge bench_clk);
        @(negedge bench_ring);
        rst_n = 1'b1;

        // The streams offer their first beats from the release on, and the
        // pass command goes on the fourth rising ring edge
        release_watch = 1'b1;
        start_streams(1);
        repeat (3) @(posedge bench_ring);
        send_command(pass_command(SECOND_CHANNEL), 1, first_accepted);
        pass_time = command_time;
        if (!first_accepted)
            $display("[%0t] pass command on the fourth ring edge refused", $realtime);
        start_readout(FIRST_CHANNEL, SECOND_CHANNEL);
        finish_streams;
        after_latency = (act_first_time - pass_time) / (2.0 * CORE_HALF);
        collect(2 * WORDS);
        first_errors  = word_errors(0, 0);
        second_errors = word_errors(WORDS, 1);
        if (first_errors != 0)
            show_word_errors(0, 0);
        if (second_errors != 0)
            show_word_errors(WORDS, 1);

        // ====================================================================
        // Verdict
        // ====================================================================

        if (act_sent != PIXELS || grad_sent != PIXELS) begin
            $display("pass after reset took %0d activation and %0d gradient beats, not %0d", act_sent, grad_sent, PIXELS);
            errors = errors + 1;
        end
        if (act_first_time < pass_time || grad_first_time < pass_time) begin
            $display("pass after reset took a beat before its command");
            errors = errors + 1;
        end
        if (after_latency > before_latency + 1.5 || after_latency < before_latency - 1.5) begin
            $display("pass after reset started %0.1f cycles after its command, %0.1f before the scan",
                     after_latency, before_latency);
            errors = errors + 1;
        end

        report_enables;
        hits = 0;
        for (macro = 0; macro < MACROS; macro = macro + 1)
            hits = hits + window_hits[macro];
        $display("watched edges %0d, from the last shift edge until the core left reset", window_edges);
        $display("first beat %0.1f cycles after the command, %0.1f before the scan", after_latency, before_latency);
        $display("pass command on the fourth ring edge accepted: %b", first_accepted);
        $display("outputs in reset: %0d of %0d samples not low", reset_outputs, reset_samples);
        $display("readout: channel %0d %0d words differ (%0d before the scan), channel %0d %0d differ",
                 FIRST_CHANNEL, first_errors, reference_errors, SECOND_CHANNEL, second_errors);
        $display("load checks failed %0d, other errors %0d", load_errors, errors);

        if (hits == 0 && first_accepted && reset_outputs == 0 && reset_samples > 0 && first_errors == 0
                && second_errors == 0 && reference_errors == 0 && load_errors == 0 && errors == 0)
            $display("%0s: PASS, no access at %0d watched edges, first beat and readout taken after reset",
                     TEST, window_edges);
        else
            $display("%0s: FAIL, %0d accesses at watched edges (%0d, %0d, %0d, %0d, %0d), %0d + %0d words wrong, %0d other errors",
                     TEST, hits, window_hits[0], window_hits[1], window_hits[2], window_hits[3], window_hits[4],
                     first_errors, second_errors,
                     reference_errors + load_errors + errors + reset_outputs + !first_accepted);
        $finish;
    end

endmodule
