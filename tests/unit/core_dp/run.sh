#!/bin/sh
# ============================================================================
# run.sh  Build and run the core data-path unit tests
# ============================================================================

# Each unit runs on good vectors, which must pass, and on vectors with one
# wrong expected value, which must fail, so that every check is seen to work.

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/core_dp/unit}
PYTHON=${PYTHON:-python3}
UNITS=${*:-txbuf mapper eq demap demap3}
STATUS=0

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
sources() {
  case $1 in
    txbuf)  echo "rtl/txbuf.sv rtl/lib/sram_256x64.sv tb/models/fakeram_256x64.v" ;;
    mapper) echo "rtl/mapper.sv rtl/lib/sram_256x32.sv tb/models/fakeram7_256x32.v" ;;
    eq)     echo "rtl/equalizer.sv rtl/eq_mult.sv rtl/eq_ramp.sv rtl/fft_twiddle_rom.sv rtl/lib/sram_256x64.sv tb/models/fakeram_256x64.v" ;;
    demap*) echo "rtl/demapper.sv rtl/demap_square.sv" ;;
  esac
}

# demap3 is the demapper with a DFT read latency of 3
bench() {
  case $1 in
    demap3) echo "demap -GREAD_LATENCY=3" ;;
    *)      echo "$1" ;;
  esac
}

# ----------------------------------------------------------------------------
# Build, generate, run
# ----------------------------------------------------------------------------
for unit in $UNITS; do
  work=$BUILD/$unit
  mkdir -p "$work"
  set -- $(bench "$unit")
  tb=$1
  shift
  files=$(for f in $(sources "$unit"); do echo "$ROOT/$f"; done)
  if ! (cd "$work" && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
          -j 2 --top-module "${tb}_tb" -Mdir obj "$@" $files \
          "$ROOT/tests/unit/core_dp/${tb}_tb.sv" > build.log 2>&1); then
    echo "$unit: FAIL (build, see $work/build.log)"
    STATUS=1
    continue
  fi
  for kind in good wrong; do
    flag=""
    [ "$kind" = wrong ] && flag="--corrupt"
    if ! $PYTHON "$ROOT/tests/unit/core_dp/gen_vectors.py" "$tb" "$work/$kind" $flag; then
      echo "$unit: FAIL (vector generation)"
      STATUS=1
      continue
    fi
    "$work/obj/V${tb}_tb" +vectors="$work/$kind" > "$work/$kind.log" 2>&1
    result=$?
    if [ "$kind" = good ] && [ $result -eq 0 ] && grep -q PASS "$work/$kind.log"; then
      echo "$unit: PASS ($(grep PASS "$work/$kind.log"))"
    elif [ "$kind" = wrong ] && [ $result -ne 0 ] && grep -q expected "$work/$kind.log"; then
      echo "$unit: wrong vector detected as expected"
    else
      echo "$unit: FAIL ($kind vectors, see $work/$kind.log)"
      STATUS=1
    fi
  done
done
exit $STATUS
