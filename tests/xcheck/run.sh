#!/usr/bin/env bash
# four-state check of the top's control outputs after reset, in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
out=${OUT:-build/xcheck}
mkdir -p "$out"
iverilog -g2012 -o "$out/xcheck.vvp" -s vrf_xcheck_tb \
  "$rtl_dir"/*.sv sim/*.sv "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/xcheck/vrf_xcheck_tb.sv > "$out/compile.log" 2>&1 || { tail "$out/compile.log"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || { tail "$out/run.log"; exit 1; }
tail -n 3 "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log"
