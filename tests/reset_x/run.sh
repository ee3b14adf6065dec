#!/bin/sh
# Four-state reset check of the top level, with its own negative control.
#
# The testbench starts every register at X, holds both resets for four cfg_clk
# cycles and checks that every tready, pnl_tvalid, pnl_tlast, pnl_tuser and
# reg_ack is 0 or 1 from the fourth cfg_clk edge of reset on. The same bench
# run with +sample_before_reset starts checking at time zero, before the
# resets can have reached the port registers, and must fail. If that run
# passes, the check cannot see X and this script fails.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/reset_x
mkdir -p "$build"

filelist=$build/files.f
{
  echo "$root/rtl/mvi_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/mvi_pkg.sv$'
  ls "$root"/tb/models/*.v
  echo "$root/tests/reset_x/reset_x_tb.sv"
} > "$filelist"

status=0
"$root/tools/sim_reset_x.sh" "$filelist" reset_x_tb 1 > "$build/check.log" 2>&1 || status=$?
cat "$build/check.log"
if [ $status -ne 0 ] || ! grep -q '^PASS reset_x_tb' "$build/check.log"; then
  echo "reset_x: FAIL"
  exit 1
fi

status=0
"$root/tools/sim_reset_x.sh" "$filelist" reset_x_tb 1 +sample_before_reset > "$build/negative.log" 2>&1 || status=$?
if [ $status -eq 0 ] || grep -q '^PASS reset_x_tb' "$build/negative.log"; then
  cat "$build/negative.log"
  echo "reset_x: FAIL, the run that samples before reset passed"
  exit 1
fi
echo "negative control: the run that samples before reset failed as it must ($(grep -c '^FAIL' "$build/negative.log") unknown values listed)"
echo "reset_x: PASS"
