#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Four-state check of the top RTL in Icarus
# ============================================================================

set -euo pipefail

out=${FOUR_STATE_OUT:-build/checks/four_state}
rtl=${FOUR_STATE_RTL:-rtl}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seq_models=$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

for tool in iverilog vvp; do
    if ! command -v $tool >/dev/null; then
        echo "four_state: FAIL, $tool is not installed"
        exit 1
    fi
done
if [ ! -f "$seq_models" ]; then
    echo "four_state: FAIL, kit model $seq_models is missing"
    exit 1
fi

# Compile

# Icarus takes about a quarter of an hour to elaborate the twelve tiles'
# generate blocks, so the image is kept until a source changes. The kit file
# is read as a library, so only the ICG cell is elaborated. Its asynchronous
# set and reset flops draw "sorry" notes from Icarus, which stay in the log.
image=$out/four_state.vvp
sources=(tests/four_state_tb.v "$rtl"/*.v models/*.v)
listing=$(printf '%s\n' "${sources[@]}" "$seq_models")
stale=0
[ -f "$image" ] || stale=1
[ "$listing" = "$(cat "$out/sources.txt" 2>/dev/null)" ] || stale=1
for source in "${sources[@]}" "$seq_models"; do
    if [ "$source" -nt "$image" ]; then
        stale=1
    fi
done
if [ $stale -eq 1 ]; then
    rm -f "$image"
    echo "$listing" > "$out/sources.txt"
    if ! iverilog -g2005 -o "$image" "${sources[@]}" -l "$seq_models" > "$out/compile.log" 2>&1; then
        tail -20 "$out/compile.log"
        echo "four_state: FAIL, iverilog stopped, see $out/compile.log"
        exit 1
    fi
fi

# Run

status=0
timeout 600 vvp -n "$image" > "$out/simulation.log" 2>&1 || status=$?
grep -v '^VCD\|\$finish called' "$out/simulation.log" | tail -20
if [ $status -ne 0 ]; then
    echo "four_state: FAIL, vvp ended with status $status"
    exit 1
fi
if ! grep -q '^four_state: PASS' "$out/simulation.log"; then
    grep -q '^four_state: ' "$out/simulation.log" || echo "four_state: FAIL, no verdict in $out/simulation.log"
    exit 1
fi
