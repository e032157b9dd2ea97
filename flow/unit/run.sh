#!/bin/bash
# synthesis of one unit with the flow's own script and settings, then timing
# at the slow corner. usage: flow/unit/run.sh NAME [UNIT], where UNIT is book
# (the default), replay, scoreboard, dispatch or due, after flow/unit/UNIT.mk
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
unit=${2:-book}
work=$root/build/unit/$name
mkdir -p "$work"

# the flow's dont-use list, from flow/flow.mk
ulimit -v 6000000
make -j1 --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
  DESIGN_CONFIG="$root/flow/unit/$unit.mk" WORK_HOME="$work" NUM_CORES=1 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  do-yosys-canonicalize do-yosys

"$root/flow/unit/time.sh" "$name" "$unit"
