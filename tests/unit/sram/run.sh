#!/bin/sh
# ============================================================================
# run.sh  Build and run the SRAM wrapper unit test in Verilator
# ============================================================================
# Usage: tests/unit/sram/run.sh [+corrupt]
#   +corrupt inverts one expected bit; the run must then fail.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/sram/unit"
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module sram_tb --Mdir "$out/obj" -o sram_tb \
  "$root/rtl/lib/sram_256x128.sv" "$root/rtl/lib/sram_256x64.sv" "$root/rtl/lib/sram_256x32.sv" \
  "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram7_256x32.v" \
  "$root/tests/unit/sram/sram_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/sram_tb" "$@" > "$out/run.log" 2>&1 || true
grep -E '^(PASS|FAIL|ERROR)' "$out/run.log" | head -5
grep -q '^PASS sram' "$out/run.log"
