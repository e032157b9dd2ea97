#!/bin/bash
# synthesis of the booking block with the flow's own script and settings,
# then timing at the slow corner. usage: flow/unit/run.sh NAME
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
work=$root/build/unit/$name
mkdir -p "$work"

# the flow's dont-use list, from flow/flow.mk
ulimit -v 6000000
make -j1 --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
  DESIGN_CONFIG="$root/flow/unit/book.mk" WORK_HOME="$work" NUM_CORES=3 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  do-yosys-canonicalize do-yosys

# timed twice: with the buffers of ABC, and with them replaced by buffer trees
# of gain 4 as the flow's placement would rebuild them
export ISQ_UNIT_NETLIST=$work/results/asap7/isq_book/base/1_2_yosys.v
ISQ_UNIT_REPORT=$work/timing.rpt \
  openroad -no_splash -threads 3 -exit "$root/flow/unit/time.tcl" > "$work/time.log"
ISQ_UNIT_GAIN=4 ISQ_UNIT_REPORT=$work/timing-gain.rpt \
  openroad -no_splash -threads 3 -exit "$root/flow/unit/time.tcl" > "$work/time-gain.log"
grep -h "^cells\|slack\|^from" "$work/time.log" "$work/time-gain.log"
