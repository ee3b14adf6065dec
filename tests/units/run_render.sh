#!/bin/sh
# Build the render path bench and run its cases; exit 1 unless every case passes.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/render}
mkdir -p "$out"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --top-module render_tb -Mdir "$out/obj" -o render_tb \
  "$root/rtl/mvi_pkg.sv" "$root/rtl/mvi_row_crossbar.sv" "$root/rtl/mvi_row_writer.sv" \
  "$root/rtl/mvi_vector_fetch.sv" "$root/rtl/mvi_lane.sv" "$root/rtl/mvi_panel_out.sv" \
  "$root/rtl/mvi_sram_256x128.sv" "$root/rtl/mvi_clock_gate.sv" \
  "$root/tb/models/fakeram_256x128.v" "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/units/render_tb.sv" > "$out/build.log" 2>&1 || { echo "FAIL build, see $out/build.log"; exit 1; }

failed=0
run() {
  name=$1
  shift
  "$out/obj/render_tb" "$@" > "$out/$name.log" 2>&1
  if grep -q "^PASS render_tb" "$out/$name.log"; then
    echo "pass $name $(grep '^FIGURE' "$out/$name.log" | cut -d' ' -f2-3)"
  else
    echo "FAIL $name, see $out/$name.log"
    failed=1
  fi
}

# Throughput at full width
run rate_zero      +w64=30 +h8=2 +profile=0 +picture=0
run rate_uniform   +w64=30 +h8=2 +profile=1 +picture=1

# Fields, slants and clamps
run occlusion      +w64=30 +h8=2 +profile=3 +slant=3
run wide_disparity +w64=30 +h8=2 +profile=4 +slant=5 +picture=4
run no_field       +w64=8 +h8=2 +profile=3 +field_valid=0 +slant=2
run small_stalls   +w64=5 +h8=5 +profile=3 +slant=7 +stall_panel=50 +stall_stream=30 +stall_field=50 +frames=2
run narrow         +w64=1 +h8=9 +profile=2 +slant=6 +frames=3 +stall_panel=20
run gates_open     +w64=4 +h8=2 +profile=3 +gates_open=1

# Core reset in mid-frame, frame start in the first cycle after it
run reset_line0    +w64=30 +h8=2 +profile=3 +reset_at=700
run reset_line4    +w64=30 +h8=2 +profile=3 +reset_at=20000 +stall_field=30

# Line CRCs of the reference model
for case in workload_zero workload_uniform112 step ramp_edges pad_rows coarse_rows resize; do
  run "case_$case" +case="$root/tests/cases/$case"
done

# Rows delivered at the render row limit of the integration notes
run step_row_limit +case="$root/tests/cases/step" +row_period=9120

exit $failed
