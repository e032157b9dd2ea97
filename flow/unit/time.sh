#!/bin/bash
# timing of a unit synthesized by flow/unit/run.sh. usage: flow/unit/time.sh
# NAME [UNIT [SDC]], with the unit's own constraints unless SDC is given
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
unit=${2:-book}
work=$root/build/unit/$name
top=$(sed -n 's/^export DESIGN_NAME = //p' "$root/flow/unit/$unit.mk")
export ISQ_UNIT_NETLIST=$work/results/asap7/$top/base/1_2_yosys.v
export ISQ_UNIT_TOP=$top
export ISQ_UNIT_SDC=${3:-$root/flow/unit/$unit.sdc}

# timed twice: with the buffers of ABC, and with them replaced by buffer trees
# of gain 4 as the flow's placement would rebuild them
ISQ_UNIT_REPORT=$work/timing.rpt \
  openroad -no_splash -threads 1 -exit "$root/flow/unit/time.tcl" > "$work/time.log"
ISQ_UNIT_GAIN=4 ISQ_UNIT_REPORT=$work/timing-gain.rpt \
  openroad -no_splash -threads 1 -exit "$root/flow/unit/time.tcl" > "$work/time-gain.log"
grep -h "^cells\|slack\|^from" "$work/time.log" "$work/time-gain.log"
