#!/usr/bin/env bash
# words: work clock golden_top candidate_top
# The work folder holds golden.f and candidate.f, each a list of -G parameters and sources.
set -euo pipefail
work=$1
clock=$2
golden_top=$3
candidate_top=$4

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath "$work")
rm -rf "$work/in" "$work/run"
mkdir -p "$work/in" "$work/run"

$synth ref --top "$golden_top" --lib "$library" --findings "$work/in/golden.findings" \
  -o "$work/in/golden.v" -f "$work/golden.f" > "$work/golden.log" 2>&1 \
  || { tail -20 "$work/golden.log"; exit 1; }

# the candidate is synthesized as the partition's flow does, registers by their RTL names
$synth --top "$candidate_top" --lib "$library" --same-polarity --registers keep --stages "$work/in/stages" \
  -o "$work/in/candidate.v" -f "$work/candidate.f" > "$work/candidate.log" 2>&1 \
  || { tail -20 "$work/candidate.log"; exit 1; }

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/golden.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/golden.findings"
fi

sed -e "s|@GOLDEN@|$golden_top|" -e "s|@CANDIDATE@|$candidate_top|" -e "s|@LIBERTY@|'$library'|" \
    -e "s|@CLOCK@|'$clock'|" -e "s|@GOLDEN_X@|$golden_x|" \
    tools/eqcheck/unit_chan_job.yaml > "$work/run/job.yaml"
mv "$work/in" "$work/run/in"

cd "$work/run"
status=0
$equiv --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference|refused' run.log || tail -20 run.log
exit $status
