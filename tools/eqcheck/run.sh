#!/usr/bin/env bash
# words: top clocks netlist stages work sources..
set -euo pipefail
top=$1
clocks=$2
netlist=$3
stages=$4
work=$5
shift 5

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved work folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# reference without the scan outputs
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
$synth ref --top "$top" "${library_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

python3 tools/eqcheck/drop_outputs.py "$top" scan_out < "$netlist" > "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Unknown values in the RTL let the netlist take any value there, and the job must say so.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"
fi

liberty=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|^golden_x: .*|golden_x: $golden_x|" tools/eqcheck/job.yaml > "$work/job.yaml"

cd "$work"
status=0
$equiv --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference' run.log || tail -20 run.log
exit $status
