#!/usr/bin/env bash
# words: top work golden_sources candidate_sources parameters
set -euo pipefail
top=$1
work=$2
golden=$3
candidate=$4
parameters=$5

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved work folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

parameter_flags=()
for pair in $parameters; do
  parameter_flags+=(-G "$pair")
done

# reference from the release RTL, netlist from the new RTL with registers by their RTL names
$synth ref --top "$top" --lib "$library" --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
  $golden > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
$synth --top "$top" "${parameter_flags[@]}" --lib "$library" \
  --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" --lef "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" \
  --registers keep --same-polarity --threads 2 --stages "$work/in/stages" -o "$work/in/netlist.v" \
  $candidate > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"
fi

sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|'$library'|" -e "s|@GOLDEN_X@|$golden_x|" \
  tools/eqcheck/unit_top_job.yaml > "$work/job.yaml"

cd "$work"
status=0
$equiv --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference' run.log || tail -20 run.log
exit $status
