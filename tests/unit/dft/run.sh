#!/bin/sh
# ============================================================================
# run.sh  Build and run the DFT engine unit test in Verilator
# ============================================================================
# Usage: tests/unit/dft/run.sh [--corrupt | --misuse]
#   --corrupt flips one expected bit; the run must then fail.
#   --misuse breaks each rule that an engine assertion states, one run
#   each, and passes only when every run stops on its assertion.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/dft/unit"
mkdir -p "$out"

mode=${1:-}
if [ "$mode" = "--misuse" ]; then
  python3 "$root/tests/unit/dft/dft_vectors.py" --out "$out/vectors.txt"
else
  python3 "$root/tests/unit/dft/dft_vectors.py" --out "$out/vectors.txt" "$@"
fi

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module dft_engine_tb -Mdir "$out/obj" \
  "$root/tb/models/fakeram_256x64.v" \
  "$root/rtl/lib/sram_256x64.sv" \
  "$root/rtl/dft_pass_table.sv" \
  "$root/rtl/dft_const_mult.sv" \
  "$root/rtl/dft_quarter_table.sv" \
  "$root/rtl/dft_kernel.sv" \
  "$root/rtl/dft_twiddle.sv" \
  "$root/rtl/dft_engine.sv" \
  "$root/tests/unit/dft/dft_engine_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -n 40 "$out/build.log"; exit 1; }

if [ "$mode" = "--misuse" ]; then
  # name and the message its assertion prints
  for pair in "start_busy:start while busy" \
              "load_busy:load while the transform" \
              "read_busy:result read while the transform" \
              "bad_m:unsupported M" \
              "overrun:output buffer overrun" \
              "stray_write:write outside a transform"; do
    name=${pair%%:*}
    message=${pair#*:}
    if "$out/obj/Vdft_engine_tb" +vectors="$out/vectors.txt" +misuse="$name" > "$out/misuse_$name.log" 2>&1; then
      echo "FAIL: misuse $name ran to the end"
      exit 1
    fi
    if ! grep -q "dft_engine: $message" "$out/misuse_$name.log"; then
      echo "FAIL: misuse $name stopped without its assertion"
      tail -n 5 "$out/misuse_$name.log"
      exit 1
    fi
    echo "misuse $name: stopped by its assertion"
  done
  echo "PASS: every assertion fired on its misuse"
  exit 0
fi

"$out/obj/Vdft_engine_tb" +vectors="$out/vectors.txt" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
