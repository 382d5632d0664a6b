#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail

top=$1
netlist=$2
hints=$3
work=$4
shift 4
threads=${EQUIV_THREADS:-4}
clocks=${EQUIV_CLOCKS:-clk_core}
boxes=${EQUIV_BLACKBOXES:-}
wall=${EQUIV_WALL:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
here=$(pwd -P)

# eqcheck refuses links and inputs beside its job, so work in the real folder
# with every input one folder below
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equivalence: $top, $netlist against the RTL in $work"

# write the reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
for box in $boxes; do
  lib_args+=(--blackbox "$box")
done
rtl=()
for file in "$@"; do
  rtl+=("$here/$file")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

# take scan_out off a copy of the netlist as well: the port becomes a wire
perl -0777 -pe 's/(\bmodule\s+\S+\s*\([^;]*?)\s*,\s*scan_out\b/$1/s;
  s/^(\s*)output\s+(\[\d+:0\]\s*)?scan_out\s*;/$1wire $2scan_out;/m' \
  "$here/$netlist" > "$work/in/net.v"
if grep -qE '^[[:space:]]*output .*scan_out' "$work/in/net.v"; then
  echo "equivalence: scan_out is still an output of the netlist copy" >&2
  exit 4
fi
if [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
fi

# An x that the findings name may take any value; anything else must match.
golden_x=free
if grep -qwE '^(x|undriven|full_case|parallel_case)' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the reference holds x (see in/findings.txt), so golden_x is dont_care"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@CLOCKS@|${clock_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  "$here/tools/eqcheck/job.yaml.in" > "$work/job.yaml"
if [ ! -d "$work/in/hints" ]; then
  sed -i '/^hints:/d' "$work/job.yaml"
fi

# With two clocks the checker's pulse guard can't follow the crossings, which
# the sign-off's crossing check covers instead.
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: $top proved equal" ;;
  1) echo "equivalence: $top NOT equal, see $work/eqcheck.log" ;;
  2) echo "equivalence: $top undecided, which is no pass" ;;
  *) echo "equivalence: $top could not be checked (exit $status)" ;;
esac
exit $status
