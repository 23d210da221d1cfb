#!/usr/bin/env bash
# Each unit is compared inside a wrapper with the release's ports: the release RTL in one, and
# the new RTL with its new inputs held and its new outputs left open in the other. "fault" runs
# the CORDIC with its offset held at 1, which must not prove.
set -euo pipefail
release=${RELEASE:-bd21585}
build=${BUILD:-build}
prover=${UNIT_PROVER:-tools/eqcheck/unit_top_prove.sh}

# words: unit parameters files..
prove() {
  local unit=$1
  local parameters=$2
  shift 2
  local folder=$build/azeq_top/equiv-units/$unit
  local golden=()
  local candidate=()
  mkdir -p "$folder/release"
  for file in "$@"; do
    git show "$release:rtl/$file" > "$folder/release/$file"
    golden+=("$folder/release/$file")
    candidate+=("rtl/$file")
  done
  golden+=("equiv/top/${unit}_release.sv")
  candidate+=("equiv/top/${unit}_held.sv")
  echo "== $unit against $release${parameters:+, with $parameters}"
  "$prover" "${unit}_unit" "$folder/work" "${golden[*]}" "${candidate[*]}" "$parameters"
}

if [ "${1:-}" = fault ]; then
  if prove cordic "OFFSET=1" azeq_clock_gate.sv azeq_fit_cordic.sv; then
    echo "the fault case proved equal" >&2
    exit 1
  fi
  echo "the fault case is not equal, as it must be"
  exit 0
fi

failed=0
prove cordic "" azeq_clock_gate.sv azeq_fit_cordic.sv || failed=1
prove cross_sum "" azeq_clock_gate.sv azeq_fit_cross_sum.sv || failed=1
exit $failed
