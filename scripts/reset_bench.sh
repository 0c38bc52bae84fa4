#!/usr/bin/env bash
# ============================================================================
# reset_bench.sh  Reset bench with its probes on the RTL
# ============================================================================

# The reset bench's request toggle assertion and its synchronizer skew reach
# inside wge_top, which sign-off's mutant runs on a flattened netlist cannot
# build, so the three runs with the probes are built here against the RTL's
# hierarchy. RESET_BENCH_RTL names the RTL folder.
set -euo pipefail

rtl=${RESET_BENCH_RTL:-build/wge_top_eco/rtl}
out=${RESET_BENCH_OUT:-build/checks/reset_bench}
runs="edges ring_short ring_skew"

fail() {
    echo "reset_bench: FAIL, $1"
    exit 1
}

command -v verilator >/dev/null || fail "verilator is not installed"
for file in model/wge_model.sv tests/wge_reset_cmd_tb.sv models/fakeram7_256x32.v models/fakeram_256x64.v \
            "$rtl/wge_top.v" "$rtl/wge_cmd_cdc.v"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# The kit's clock gate as a latch that opens while CLK is low
cat > "$out/clock_gate.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;
endmodule
MODEL

# Build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -DWGE_RESET_PROBES -j 4 --top-module wge_reset_cmd_tb --Mdir "$out/obj" -o bench \
        -Imodel "$out/clock_gate.v" models/fakeram7_256x32.v models/fakeram_256x64.v "$rtl"/*.v \
        model/wge_model.sv tests/wge_reset_cmd_tb.sv > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "the bench does not build, see $out/build.log"
fi

# Runs
status=0
for run in $runs; do
    if ! timeout 600 "$out/obj/bench" +test=$run > "$out/$run.log" 2>&1; then
        true
    fi
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$run.log" | tail -1 || true)
    grep -E '^(short|skew|edge|ring reset|total)' "$out/$run.log" | tail -12 || true
    if [ "$verdict" = "BENCH PASS" ]; then
        echo "reset_bench: $run PASS"
    else
        echo "reset_bench: $run FAIL (${verdict:-no verdict}), see $out/$run.log"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "reset_bench: PASS, $runs on $rtl"
else
    echo "reset_bench: FAIL on $rtl"
fi
exit $status
