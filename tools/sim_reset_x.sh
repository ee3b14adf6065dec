#!/bin/sh
# Runs a testbench in the four-state simulator with every register starting at X.
# Usage: sim_reset_x.sh FILELIST TOP [SEED] [PLUSARG...]
# Exits non-zero on an $error, a failed assertion or a failure to build.
set -e
filelist=$1
top=$2
seed=${3:-1}
shift 3 2>/dev/null || shift $#
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" "$@"
