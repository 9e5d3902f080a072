#!/bin/bash
# ============================================================================
# gate_sim.sh  Gate-level scan and reset simulations in poppy
# ============================================================================
# usage: gate_sim.sh scan|xcheck|occ [NETLIST]
# NETLIST defaults to build/flow/final.v. GATESIM_BUILD names the build folder
# (default build/gatesim), GATE_CORE_PERIOD_PS the core_clk period in ps
# (default 888.8; the benches take a grade's period only). Exit 0 only on a
# run that prints its PASS line and the period asked for.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
check=${1:-}
netlist=${2:-build/flow/final.v}
build=${GATESIM_BUILD:-build/gatesim}
period=${GATE_CORE_PERIOD_PS:-888.8}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
chains=$(sed -n 's/.*localparam *int *SCAN_CHAINS *= *\([0-9]*\).*/\1/p' rtl/julier_pkg.sv)

fail() {
  echo "GATESIM FAIL $check: $*"
  exit 1
}

case "$check" in
  scan)   bench=scan_shift_tb ;;
  xcheck) bench=reset_x_tb ;;
  occ)    bench=occ_pulse_tb ;;
  *)      echo "usage: $0 scan|xcheck|occ [NETLIST]"; exit 2 ;;
esac
[[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "core_clk period '$period' is not a number of ps"
[ -n "$chains" ] || fail "no SCAN_CHAINS in rtl/julier_pkg.sv"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$stdcell" ] || fail "no cell models in $stdcell"
command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$build"

# ============================================================================
# Cell models
# ============================================================================
# The kit's models exist for the R flavour only. The L and SL cells share
# their functions, so each module is repeated under those names; the UDPs
# are guarded by the kit's own ifdefs and are defined once.
cells=$build/asap7_cells.v
{
  for flavour in R L SL; do
    for file in "$stdcell"/asap7sc7p5t_*.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
    done
    echo "module TAPCELL_ASAP7_75t_$flavour; endmodule"
  done
} > "$cells" || fail "cell models not written"

# ============================================================================
# Netlist and chains
# ============================================================================
work_netlist=$build/$check.netlist.v
cp "$netlist" "$work_netlist" || fail "netlist not copied"
if [ "$check" = scan ]; then
  python3 tests/gate/scan_trace.py "$work_netlist" --chains "$chains" \
    --include "$build/scan_chains.svh" --report "$build/scan_chains.txt" \
    || fail "chain trace, see $build/scan_chains.txt"
  [ -n "${CHAIN_TABLE:-}" ] && cp "$CHAIN_TABLE" "$build/scan_chains.svh"
fi
if [ "$check" = occ ]; then
  python3 tests/gate/clock_trace.py "$work_netlist" --root '\u_ring_clk_mux.u_mux' \
    --also '\u_ring.' --also '\u_ring_rst_sync.' --name ring \
    --include "$build/ring_clock.svh" --report "$build/ring_clock.txt" \
    || fail "ring clock trace, see $build/ring_clock.txt"
fi

# ============================================================================
# Simulation
# ============================================================================
files=$build/$check.f
{
  echo "$cells"
  ls tb/models/fakeram*.v
  echo "$work_netlist"
  echo "tests/gate/$bench.sv"
} > "$files"

log=$build/$check.log
begin=$(date +%s)
timeout "${GATESIM_TIMEOUT:-1200}" \
  poppy sim --threads 2 --build-threads 2 -nospecify --timescale 1ps/1ps \
  +incdir+"$build" -f "$files" --top "$bench" --seed 1 \
  +core_period_ps="$period" > "$log" 2>&1
code=$?
end=$(date +%s)
grep -E "^(NOTE|ERROR|CHAIN|OUTPUT|CAPTURE|RING)" "$log" | head -120
echo "run time $((end - begin)) s, exit $code, log $log"
[ "$code" -eq 124 ] && fail "time-out"
[ "$code" -eq 0 ] || fail "simulator exit $code"
grep -q "^GATESIM PASS" "$log" || fail "no pass line"

# The period that ran must be the one asked for; a line that does not read
# as a number, inf and nan among them, fails
notes=$(grep -c "^NOTE core_clk period" "$log")
[ "$notes" -eq 1 ] || fail "$notes lines of the core_clk period in $log"
ran=$(sed -n 's/^NOTE core_clk period \(.*\) ps$/\1/p' "$log")
[[ "$ran" =~ ^[0-9]+\.[0-9]$ ]] || fail "core_clk period line unread: $(grep "^NOTE core_clk period" "$log")"
awk -v ran="$ran" -v asked="$period" 'BEGIN { exit !(ran - asked < 0.05 && asked - ran < 0.05) }' \
  || fail "core_clk ran at $ran ps, $period ps asked for"
grep -E "^GATESIM PASS" "$log"
