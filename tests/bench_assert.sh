#!/bin/sh
# Runs every run of the top bench with the RTL's assertions compiled in, which
# the sign-off bench build leaves out; exits 1 on any failed run.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/tests/bench_assert}
python=${PYTHON:-/usr/bin/python3}
cd "$root" || exit 1
mkdir -p "$out"

files=$($python -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + ['tb/models/' + m + '.v' for m in d['macros']] + ['tb/models/ICGx1_ASAP7_75t_R.v'] + d['bench']['files']))")
runs=$($python -c "import json; d = json.load(open('design.json')); print(' '.join(p.replace('+test=', '') for p in d['bench']['plusargs']))")
period=$($python -c "import json; d = json.load(open('design.json')); print(d['clocks'][0]['period_ns'])")

if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module mvi_tb -Mdir "$out/obj" -o mvi_tb $files > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "bench_assert: FAIL, build"
  exit 1
fi

for run in $runs; do
  "$out/obj/mvi_tb" +test=$run +period_ns=$period > "$out/$run.log" 2>&1 &
done
wait

failed=0
for run in $runs; do
  last=$(grep -v '^- ' "$out/$run.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$out/$run.log"; then
    echo "pass $run"
  else
    grep 'FAIL\|%Error\|Assertion' "$out/$run.log" | head -n 5
    echo "FAIL $run, see $out/$run.log"
    failed=1
  fi
done
exit $failed
