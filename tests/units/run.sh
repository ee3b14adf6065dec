#!/bin/sh
# Builds and runs one unit testbench in Verilator: run.sh stream_in | regs_cdc
set -e
bench=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/units/$bench

case $bench in
  stream_in) sources="$root/rtl/mvi_stream_in.sv" ;;
  regs_cdc)  sources="$root/rtl/mvi_sync.sv $root/rtl/mvi_reset_sync.sv $root/rtl/mvi_regs.sv $root/rtl/mvi_config_sync.sv" ;;
  *) echo "unknown bench $bench" >&2; exit 2 ;;
esac

mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -CFLAGS -O1 --build-jobs 4 --top-module ${bench}_tb -Mdir "$build" \
  $sources "$root/tests/units/${bench}_tb.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
"$build/V${bench}_tb" > "$build/run.log" 2>&1 || { cat "$build/run.log"; exit 1; }
cat "$build/run.log"
grep -q "^PASS ${bench}_tb" "$build/run.log"
