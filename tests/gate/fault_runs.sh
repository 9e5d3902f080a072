#!/bin/bash
# ============================================================================
# fault_runs.sh  Gate checks run on faulty netlists, each must fail
# ============================================================================
# usage: fault_runs.sh [NETLIST]   (default build/flow/final.v)
# The faults name instances and pins, never nets, of the netlist; a netlist
# that lacks one stops the run here rather than passing.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/flow/final.v}
faults=${GATESIM_BUILD:-build/gatesim}/faults
mkdir -p "$faults"
faults=$(cd "$faults" && pwd)

unexpected=0

# expect_fail NAME CHECK NETLIST: the check must end in GATESIM FAIL
expect_fail() {
  local name=$1 check=$2 input=$3
  GATESIM_BUILD=$faults/$name tools/gate_sim.sh "$check" "$input" > "$faults/$name.out" 2>&1
  local code=$?
  local verdict
  verdict=$(grep -E "^GATESIM (PASS|FAIL)" "$faults/$name.out" | tail -1)
  if [ "$code" -ne 0 ] && [[ "$verdict" == "GATESIM FAIL"* ]]; then
    echo "failed as expected  $name: $verdict"
    grep -m 2 "^ERROR" "$faults/$name.out" | sed 's/^/    /'
  else
    echo "NOT FAILED          $name: exit $code, ${verdict:-no verdict}"
    unexpected=$((unexpected + 1))
  fi
}

# edit NAME INSTANCE PIN NET: a copy of the netlist with one pin moved
edit() {
  python3 tests/gate/netlist_edit.py "$netlist" "$faults/$1.v" --connect "$2" "$3" "$4" \
    > "$faults/$1.edit" 2>&1 || { cat "$faults/$1.edit"; exit 1; }
}

# ============================================================================
# Scan faults
# ============================================================================
# Link broken: one chain flop takes its scan input from a constant
edit scan_link '\u_demap.axis_value[2][15]$_DFFE_PP_' SI "1'b0"
expect_fail scan_link scan "$faults/scan_link.v"

# Chains crossed between the core and sample domains
python3 tests/gate/netlist_edit.py "$netlist" "$faults/scan_cross.v" \
  --swap '\u_demap.cap_x[22]$_DFFE_PP_' '\u_window.window_low[16]$_DFFE_PP_' SI \
  > "$faults/scan_cross.edit" 2>&1 || { cat "$faults/scan_cross.edit"; exit 1; }
expect_fail scan_cross scan "$faults/scan_cross.v"

# One core chain flop clocked straight from core_clk
edit scan_clock '\u_demap.cap_x[22]$_DFFE_PP_' CLK core_clk
expect_fail scan_clock scan "$faults/scan_clock.v"

# Core controller never passes scan_clk in shift
edit scan_core_shift '\u_occ_core.u_shift_mux.u_mux' B2 "1'b0"
expect_fail scan_core_shift scan "$faults/scan_core_shift.v"

# No capture pulse from the sample domain's controller
edit scan_smp_pulse '\u_occ_smp.u_pulse_gate.u_icg' ENA "1'b0"
expect_fail scan_smp_pulse scan "$faults/scan_smp_pulse.v"

# Chain table one flop too long for chain 3
GATESIM_BUILD=$faults/trace tools/gate_sim.sh scan "$netlist" > /dev/null 2>&1
sed 's/^\(localparam int CHAIN_LENGTH \[TRACED_CHAINS\] = .{[0-9]*, [0-9]*, [0-9]*, \)\([0-9]*\)/\1\2+1/' \
  "$faults/trace/scan_chains.svh" > "$faults/scan_table.svh"
CHAIN_TABLE=$faults/scan_table.svh expect_fail scan_table scan "$netlist"

# ============================================================================
# Reset faults
# ============================================================================
# m_axis_tvalid register loses its reset and loads its own complement
edit x_tvalid '\u_demap.m_axis_tvalid$_SDFFE_PP0P_' D =QN
expect_fail x_tvalid xcheck "$faults/x_tvalid.v"

# cnv_tx_en register likewise
edit x_tx_en '\u_cnv.cnv_tx_en$_DFF_P_' D =QN
expect_fail x_tx_en xcheck "$faults/x_tx_en.v"

# ============================================================================
# Clock controller faults
# ============================================================================
# Core pulse gate always open: capture runs the core clock freely
edit occ_core_open '\u_occ_core.u_pulse_gate.u_icg' ENA "1'b1"
expect_fail occ_core_open occ "$faults/occ_core_open.v"

# Sample pulse gate never opens
edit occ_smp_shut '\u_occ_smp.u_pulse_gate.u_icg' ENA "1'b0"
expect_fail occ_smp_shut occ "$faults/occ_smp_shut.v"

# ============================================================================
# Ring clock faults
# ============================================================================
# Ring clock mux select held low: ring_clk alone clocks the ring domain in
# test mode
python3 tests/gate/netlist_edit.py "$netlist" "$faults/ring_select.v" \
  --connect '\u_ring_clk_mux.u_mux' A2 "1'b1" --connect '\u_ring_clk_mux.u_mux' B2 "1'b0" \
  > "$faults/ring_select.edit" 2>&1 || { cat "$faults/ring_select.edit"; exit 1; }
expect_fail ring_select occ "$faults/ring_select.v"

# ring_clk side of the mux always open: both clocks reach the ring domain in
# test mode
edit ring_leak '\u_ring_clk_mux.u_mux' A2 "1'b1"
expect_fail ring_leak occ "$faults/ring_leak.v"

# Ring clock mux select held high: scan_clk clocks the ring domain in
# functional mode
python3 tests/gate/netlist_edit.py "$netlist" "$faults/ring_scan.v" \
  --connect '\u_ring_clk_mux.u_mux' A2 "1'b0" --connect '\u_ring_clk_mux.u_mux' B2 "1'b1" \
  > "$faults/ring_scan.edit" 2>&1 || { cat "$faults/ring_scan.edit"; exit 1; }
expect_fail ring_scan occ "$faults/ring_scan.v"

# One ring node flop clocked straight from ring_clk
edit ring_flop '\u_ring.pipe1_valid$_SDFF_PP0_' CLK ring_clk
expect_fail ring_flop occ "$faults/ring_flop.v"

# Ring clock tree reaches a data pin, which the clock trace refuses
edit ring_data '\u_ring.pipe1_valid$_SDFF_PP0_' D =CLK
expect_fail ring_data occ "$faults/ring_data.v"

# ============================================================================
# Core period
# ============================================================================
# A period of neither grade, and one that is not a number
GATE_CORE_PERIOD_PS=850 expect_fail period_other occ "$netlist"
GATE_CORE_PERIOD_PS=inf expect_fail period_text occ "$netlist"

# ============================================================================
# Missing input
# ============================================================================
expect_fail missing_netlist scan "$faults/absent.v"
expect_fail missing_netlist_x xcheck "$faults/absent.v"
expect_fail missing_netlist_occ occ "$faults/absent.v"

echo "$unexpected faults not caught"
[ "$unexpected" -eq 0 ]
