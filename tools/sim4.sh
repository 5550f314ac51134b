#!/usr/bin/env bash
# Four-state simulation
#
# tools/sim4.sh FILELIST TOP [SEED] [PLUSARGS...]
# Compiles the sources of FILELIST and runs TOP in Poppy, in four states. Exits
# non-zero on a failed build, an $error or a failed assertion.

set -u

if ! command -v poppy > /dev/null; then
  echo "sim4: poppy is not installed" >&2
  exit 2
fi

filelist=$1
top=$2
seed=${3:-1}
shift 3 2> /dev/null || shift $#

exec poppy sim -f "$filelist" --timescale 1ns/1ps --top "$top" --seed "$seed" "$@"
