#!/bin/sh
# Build the render path bench and run its cases; exit 1 unless every case passes.
# With RENDER_ONLY=NAME, only the first build and its case NAME are run.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/render}
only=${RENDER_ONLY:-}
mkdir -p "$out"

# The second build swaps the crossbar for a bank model that refuses grants at random.
sources="$root/rtl/mvi_pkg.sv $root/rtl/mvi_row_crossbar.sv $root/rtl/mvi_row_writer.sv \
  $root/rtl/mvi_vector_fetch.sv $root/rtl/mvi_lane.sv $root/rtl/mvi_panel_out.sv \
  $root/rtl/mvi_sram_256x128.sv $root/rtl/mvi_clock_gate.sv \
  $root/tb/models/fakeram_256x128.v $root/tb/models/ICGx1_ASAP7_75t_R.v $root/tests/units/render_tb.sv"
variants="0 1"
[ -n "$only" ] && variants=0
for variant in $variants; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    --top-module render_tb -GCONTENDED=$variant -Mdir "$out/obj$variant" -o render_tb \
    $sources > "$out/build$variant.log" 2>&1 || { echo "FAIL build, see $out/build$variant.log"; exit 1; }
done

failed=0
ran=0
run() {
  name=$1
  shift
  binary=$1
  shift
  if [ -n "$only" ]; then
    [ "$name" = "$only" ] || return 0
    [ "$binary" = obj0 ] || { echo "FAIL $name needs the second build"; failed=1; return 0; }
  fi
  ran=$((ran + 1))
  "$out/$binary/render_tb" "$@" > "$out/$name.log" 2>&1
  if grep -q "^PASS render_tb" "$out/$name.log"; then
    echo "pass $name $(grep '^FIGURE' "$out/$name.log" | cut -d' ' -f2-3)"
  else
    echo "FAIL $name, see $out/$name.log"
    failed=1
  fi
}

# Throughput at full width
run rate_zero      obj0 +w64=30 +h8=2 +profile=0 +picture=0
run rate_uniform   obj0 +w64=30 +h8=2 +profile=1 +picture=1

# Fields, slants and clamps
run occlusion      obj0 +w64=30 +h8=2 +profile=3 +slant=3
run wide_disparity obj0 +w64=30 +h8=2 +profile=4 +slant=5 +picture=4
run no_field       obj0 +w64=8 +h8=2 +profile=3 +field_valid=0 +slant=2
run small_stalls   obj0 +w64=5 +h8=5 +profile=3 +slant=7 +stall_panel=50 +stall_stream=30 +stall_field=50 +frames=2
run narrow         obj0 +w64=1 +h8=9 +profile=2 +slant=6 +frames=3 +stall_panel=20
run gates_open     obj0 +w64=4 +h8=2 +profile=3 +gates_open=1

# Core reset in mid-frame, frame start in the first cycle after it
run reset_line0    obj0 +w64=30 +h8=2 +profile=3 +reset_at=700
run reset_line4    obj0 +w64=30 +h8=2 +profile=3 +reset_at=20000 +stall_field=30

# Line CRCs of the reference model
for case in workload_zero workload_uniform112 step ramp_edges pad_rows coarse_rows resize; do
  run "case_$case" obj0 +case="$root/tests/cases/$case"
done

# Requests held back at random in the bank model
run contended_light  obj1 +w64=8 +h8=2 +profile=3 +slant=3 +stall_banks=30
run contended_heavy  obj1 +w64=4 +h8=3 +profile=4 +slant=6 +stall_banks=70 +stall_panel=30 +frames=2

# Rows delivered at the render row limit of the integration notes
run step_row_limit obj0 +case="$root/tests/cases/step" +row_period=9120

if [ -n "$only" ] && [ $ran -ne 1 ]; then
  echo "FAIL no case $only"
  failed=1
fi
exit $failed
