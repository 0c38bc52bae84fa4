// ============================================================================
// sram_retention_tb.v  Store contents kept through loads, captures and reset
// ============================================================================

`timescale 1ns/1ps

module sram_retention_tb;

    localparam       TEST    = "sram_retention";
    localparam [3:0] CHANNEL = 4'd5;
    localparam       LOADS   = 3;

    `include "sram_bench.vh"

    // ========================================================================
    // Reset latency
    // ========================================================================

    // Rising edges of each flop's own clock from a change of rst_n until the
    // flop holds its new state, for entry into reset and for release
    integer entry_edges   [0:TARGETS-1];
    integer release_edges [0:TARGETS-1];
    integer latency_errors = 0;
    integer core_edges     = 0;
    integer ring_edges     = 0;

    always @(posedge bench_clk)
        core_edges = core_edges + 1;

    always @(posedge bench_ring)
        ring_edges = ring_edges + 1;

    // Watches 50 core cycles, some five ring cycles, after a change of rst_n
    task watch_latency;
        input   entering;
        integer core_start;
        integer ring_start;
        integer elapsed;
        integer cycle;
        integer k;
        reg     in_reset;
        begin
            core_start = core_edges;
            ring_start = ring_edges;
            for (cycle = 0; cycle < 50; cycle = cycle + 1) begin
                @(negedge bench_clk);
                for (k = 0; k < TARGETS; k = k + 1) begin
                    in_reset = ~target_qn[k] === target_reset[k];
                    elapsed  = target_ring[k] ? ring_edges - ring_start : core_edges - core_start;
                    if (entering && in_reset && entry_edges[k] < 0)
                        entry_edges[k] = elapsed;
                    if (!entering && !in_reset && release_edges[k] < 0)
                        release_edges[k] = elapsed;
                end
            end
        end
    endtask

    // rst_n changes on a falling edge of both clocks' sources, so that the
    // first edge counted is the first rising edge after the change
    task measure_reset;
        integer k;
        integer want;
        begin
            for (k = 0; k < TARGETS; k = k + 1) begin
                entry_edges[k]   = -1;
                release_edges[k] = -1;
            end
            @(negedge bench_ring);
            @(negedge bench_clk);
            rst_n = 1'b0;
            watch_latency(1'b1);
            @(negedge bench_ring);
            @(negedge bench_clk);
            rst_n = 1'b1;
            watch_latency(1'b0);

            $display("flop                                  clock     role  entry  release");
            for (k = 0; k < TARGETS; k = k + 1) begin
                // A role's number is its documented count of edges. A flop
                // of ring_rst_n alone never enters reset here.
                if (target_role[k] != ROLE_ENABLE) begin
                    want = target_core[k] ? target_role[k] : -1;
                    $display("%-36s  %8s  %4d  %5d  %7d", target_name(k), target_ring[k] ? "ring_clk" : "clk",
                             target_role[k], entry_edges[k], release_edges[k]);
                    if (entry_edges[k] != want || (target_core[k] && release_edges[k] != want)) begin
                        latency_errors = latency_errors + 1;
                        $display("  expected %0d edges", want);
                    end
                end
            end
            $fflush;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    reg [63:0] first_readout [0:WORDS-1];
    integer    reference_errors;
    integer    differing;
    integer    load;
    integer    index;

    initial begin
        read_inputs;
        power_on;
        repeat (20) @(posedge bench_clk);
        measure_reset;
        repeat (3) @(posedge bench_ring);

        // Overwrite pass and first readout
        run_pass(0, CHANNEL);
        start_readout(CHANNEL, CHANNEL);
        collect(WORDS);
        reference_errors = word_errors(0, 0);
        if (reference_errors != 0) begin
            $display("[%0t] first readout differs from the pass in %0d words", $realtime, reference_errors);
            show_word_errors(0, 0);
        end
        for (index = 0; index < WORDS; index = index + 1)
            first_readout[index] = words[index];
        rd_tready = 1'b0;
        $display("[%0t] first readout done, %0d words", $realtime, word_count);
        $fflush;

        // Random loads with the enables held, each with one capture
        set_mode(1'b0);
        @(negedge bench_clk);
        scan_en = 1'b1;
        for (load = 0; load < LOADS - 1; load = load + 1) begin
            scan_load(load, 1'b0);
            check_load(load);
            capture;
            $display("[%0t] load %0d and its capture done", $realtime, load);
            $fflush;
        end

        // Last load, with rst_n low before scan_en falls
        rst_n = 1'b0;
        scan_load(LOADS - 1, 1'b0);
        check_load(LOADS - 1);
        scan_en = 1'b0;
        window  = 1'b1;
        $display("[%0t] last load done", $realtime);
        $fflush;

        // Reset and second readout
        repeat (2) @(negedge bench_clk);
        set_mode(1'b1);
        repeat (RESET_HOLD) @(posedge bench_clk);
        @(negedge bench_ring);
        rst_n = 1'b1;
        repeat (4) @(posedge bench_clk);
        window = 1'b0;
        repeat (3) @(posedge bench_ring);
        start_readout(CHANNEL, CHANNEL);
        collect(WORDS);
        differing = 0;
        for (index = 0; index < WORDS; index = index + 1)
            if (words[index] !== first_readout[index]) begin
                differing = differing + 1;
                if (differing <= 4)
                    $display("  word %0d: %h, first readout %h", index, words[index], first_readout[index]);
            end

        // ====================================================================
        // Verdict
        // ====================================================================

        report_enables;
        $display("first readout against the pass: %0d words differ", reference_errors);
        $display("second readout against the first: %0d of %0d words differ", differing, WORDS);
        $display("load checks failed %0d, reset latencies off %0d, other errors %0d",
                 load_errors, latency_errors, errors);
        if (differing == 0 && reference_errors == 0 && load_errors == 0 && latency_errors == 0 && errors == 0)
            $display("%0s: PASS, %0d words of channel %0d kept through %0d loads, %0d captures and a reset",
                     TEST, WORDS, CHANNEL, LOADS, LOADS - 1);
        else
            $display("%0s: FAIL, %0d of %0d words changed, %0d wrong before the loads, %0d load, %0d latency and %0d other errors",
                     TEST, differing, WORDS, reference_errors, load_errors, latency_errors, errors);
        $finish;
    end

endmodule
