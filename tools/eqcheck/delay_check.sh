#!/usr/bin/env bash
# words: work golden_top candidate_top
# The work folder holds golden.f and candidate.f, each a list of -G parameters and sources.
# Exit 0 equal, 1 a reported difference, 6 when a design could not be read or synthesized, and
# the checker's own status of 2 or more (or 2) for anything else. RESET_RELEASE is inside_cycle
# (the default, as sign-off times the reset) or at_edge.
set -euo pipefail
work=$1
golden_top=$2
candidate_top=$3

synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

case ${RESET_RELEASE:-inside_cycle} in
  inside_cycle) race=hold ;;
  at_edge) race=free ;;
  *) echo "delay_check.sh: unknown RESET_RELEASE $RESET_RELEASE" >&2; exit 6 ;;
esac

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath "$work")
rm -rf "$work/in" "$work/run"
mkdir -p "$work/in" "$work/run"

$synth ref --top "$golden_top" --lib "$library" --findings "$work/in/golden.findings" \
  -o "$work/in/golden.v" -f "$work/golden.f" > "$work/golden.log" 2>&1 \
  || { tail -20 "$work/golden.log"; exit 6; }

# The clock gates of the RTL are kit cells, which synthesis keeps.
$synth --top "$candidate_top" --lib "$library" --same-polarity --registers keep --threads 4 \
  -o "$work/in/candidate.v" -f "$work/candidate.f" > "$work/candidate.log" 2>&1 \
  || { tail -20 "$work/candidate.log"; exit 6; }
gates=$(grep -c '^ *sg13g2_slgcp_1 ' "$work/in/candidate.v" || true)
echo "clock gates in the candidate: $gates"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/golden.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/golden.findings"
fi

sed -e "s|@GOLDEN@|$golden_top|" -e "s|@CANDIDATE@|$candidate_top|" -e "s|@LIBERTY@|'$library'|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@RACE@|$race|" tools/eqcheck/delay_job.yaml > "$work/run/job.yaml"
mv "$work/in" "$work/run/in"

cd "$work/run"
status=0
start=$SECONDS
$equiv --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference' run.log || tail -20 run.log
# the exit status counts only where the report agrees with it
reported=$(python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
print(report["verdict"], report["exit_code"], report["comparison"]["differences_found"])' report.json 2> /dev/null || echo none)
# a pass under race hold must name it among its let-offs
if [ $race = hold ] && [ $status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT.*race: hold' run.log; then
  reported="$reported without race hold"
fi
case "$status $reported" in
  "0 EQUIVALENT 0 0") verdict=equal ;;
  "1 NOT-EQUIVALENT 1 "[1-9]*) verdict=unequal ;;
  *) verdict=undecided ;;
esac
echo "delay check: $verdict, exit $status after $((SECONDS - start)) s"
case $verdict in
  equal) exit 0 ;;
  unequal) exit 1 ;;
  *) exit $((status > 1 ? status : 2)) ;;
esac
