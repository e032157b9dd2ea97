#!/bin/bash
# Cell count and area per module, for sizing the RTL between flow runs.
# Hierarchical yosys synthesis with ABC in its default (area) mode on the
# kit's RVT cells at the slow corner, flip-flops mapped to the kit's DFFs.
# It is an estimate for comparing RTL versions, not a flow result: the flow
# maps for speed and adds buffers and repair.
# usage: scripts/unit_area.sh OUTDIR [TOP]
set -euo pipefail
out=${1:?usage: unit_area.sh OUTDIR [TOP]}
top=${2:-isq}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out/lib"
libdir=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/lib/NLDM
libs=()
for f in "$libdir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_*.lib* "$libdir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*; do
  [ -e "$f" ] || { echo "unit_area: missing library $f" >&2; exit 1; }
  b=$(basename "$f" .gz)
  if [[ $f == *.gz ]]; then zcat "$f" > "$out/lib/$b"; else cp "$f" "$out/lib/$b"; fi
  libs+=("$out/lib/$b")
done
icg="$out/lib/seq_lvt.lib"
zcat "$libdir"/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib* > "$icg" 2>/dev/null || cat "$libdir"/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib > "$icg"
largs=""; for l in "${libs[@]}"; do largs="$largs -liberty $l"; done
files="$root/rtl/isq_pkg.sv $(ls "$root"/rtl/*.sv | grep -v isq_pkg.sv | tr '\n' ' ')"
cat > "$out/unit_area.ys" <<YS
read_liberty -lib $icg
read_liberty -lib $libdir/fakeregfile_64x64.lib
read_slang $files --top $top --keep-hierarchy
hierarchy -top $top
synth -top $top -run :fine
chformal -remove
delete t:\$print
synth -top $top -noabc -run fine:
dfflibmap $largs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*
abc $largs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean -purge
tee -o $out/stat.txt stat $largs -top $top
YS
yosys -q -l "$out/yosys.log" -s "$out/unit_area.ys" > /dev/null
awk '/^=== /{m=$2} /cells$/ && m!="" && $1 ~ /^[0-9]+$/ {print m, $1} /Chip area for module/ {print "  area", $NF}' "$out/stat.txt" > "$out/summary.txt" || true
cat "$out/summary.txt"
