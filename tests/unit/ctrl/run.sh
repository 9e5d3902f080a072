#!/bin/bash
# ============================================================================
# run.sh  Build and run the control unit tests in Verilator
# ============================================================================
# usage: run.sh [test ..] [-- plusargs ..]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ctrl/unit}
mkdir -p "$build"

tests=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  tests+=("$1")
  shift
done
[ $# -gt 0 ] && shift
[ ${#tests[@]} -eq 0 ] && tests=(fifo occ ring slot)

sources="$root/rtl/julier_pkg.sv
$root/rtl/lib/sync_2ff.sv
$root/rtl/lib/rst_sync.sv
$root/rtl/lib/peer_rst_sync.sv
$root/rtl/lib/clk_mux.sv
$root/rtl/lib/clk_gate.sv
$root/rtl/lib/req_ack_source.sv
$root/rtl/lib/req_ack_sink.sv
$root/rtl/async_fifo.sv
$root/rtl/occ.sv
$root/rtl/ring_node.sv
$root/rtl/reg_file.sv
$root/rtl/slot_seq.sv
$root/rtl/slot_seq_smp.sv
$root/tb/models/ICGx1_ASAP7_75t_R.v
$root/tb/models/INVx1_ASAP7_75t_R.v
$root/tb/models/AO22x2_ASAP7_75t_R.v"

passed=0
failed=0
for name in "${tests[@]}"; do
  out=$build/$name
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
       --x-assign unique --x-initial unique -j 2 --top-module ${name}_tb -Mdir "$out" \
       $sources "$root/tests/unit/ctrl/${name}_tb.sv" > "$out.build.log" 2>&1; then
    echo "FAIL $name: build, see $out.build.log"
    failed=$((failed + 1))
    continue
  fi

  # Two seeds of the random start state and traffic
  for seed in 1 2; do
    log=$out.seed$seed.log
    "$out/V${name}_tb" +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q "^1 passed, 0 failed" "$log"; then
      echo "PASS $name seed $seed: $(grep -E '^(FIFO|OCC|RING|SLOT) ' "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL $name seed $seed, see $log"
      grep -m 5 ERROR "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
