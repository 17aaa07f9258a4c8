#!/usr/bin/env bash
# Four-state Icarus run of cdr_top from unknown flops: every output known after reset.
# With --bad the resets are never asserted, and the check must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/fourstate
mkdir -p "$out"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cells" || { echo "fourstate: missing $cells"; exit 1; }

plusargs=()
if [ "${1:-}" = "--bad" ]; then
    plusargs+=(+skip_reset)
fi

iverilog -g2012 -o "$out/sim.vvp" -s cdr_top_fourstate_tb \
    rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv \
    checks/cdr_top_fourstate_tb.sv checks/tie_models.v "$cells" 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
timeout 600 vvp -n "$out/sim.vvp" "${plusargs[@]}" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
