#!/usr/bin/env bash
set -euo pipefail
build=${BUILD:-build}
root=$(pwd)

# the checker of the installed tools, the only delay_check.sh under tools/
checkers=(tools/*/delay_check.sh)
if [ ${#checkers[@]} -ne 1 ] || [ ! -x "${checkers[0]}" ]; then
  echo "prove.sh: expected one tools/*/delay_check.sh" >&2
  exit 1
fi
checker=${checkers[0]}

# stage, depth, word width and banks, as rtl/azeq_fft.sv sets them
stages=(
  "stage3 32 32 4"
  "stage4 16 34 4"
  "stage5 8 36 2"
)

# words: name depth width banks candidate_folder
prove() {
  local folder=$build/azeq_chan/equiv-delay/$1
  mkdir -p "$folder"
  printf -- '-G DEPTH=%s\n-G WIDTH=%s\n%s\n%s\n' "$2" "$3" \
    "$root/rtl/azeq_clock_gate.sv" "$root/equiv/delay/delay_shift.sv" > "$folder/golden.f"
  printf -- '-G DEPTH=%s\n-G WIDTH=%s\n-G BANKS=%s\n%s\n%s\n%s\n' "$2" "$3" "$4" \
    "$5/azeq_clock_gate.sv" "$5/azeq_fft_delay.sv" "$root/equiv/delay/delay_banked.sv" > "$folder/candidate.f"
  echo "== $1: DEPTH=$2 WIDTH=$3 BANKS=$4, sources from $5"
  "$checker" "$folder" delay_shift delay_banked | tee "$folder/result.txt"
}

# faulty copies, each to be reported unequal
if [ "${1:-}" = fault ]; then
  failed=0
  for patch in equiv/delay/faults/*.patch; do
    name=$(basename "$patch" .patch)
    mkdir -p "$build/azeq_chan/equiv-delay/faults/$name"
    # patch writes through no symbolic link, and the build folder may be one
    copy=$(realpath "$build/azeq_chan/equiv-delay/faults/$name")
    cp rtl/azeq_clock_gate.sv rtl/azeq_fft_delay.sv "$copy/"
    patch -s -d "$copy" -p1 < "$patch"
    for stage in "${stages[@]}"; do
      read -r label depth width banks <<< "$stage"
      prove "$name-$label" "$depth" "$width" "$banks" "$copy" || true
      if ! grep -q '^delay check: unequal' "$build/azeq_chan/equiv-delay/$name-$label/result.txt"; then
        echo "$name on $label was not reported unequal" >&2
        failed=1
      fi
    done
  done
  if [ $failed -eq 0 ]; then
    echo "every faulty copy is reported unequal, as it must be"
  fi
  exit $failed
fi

# banked delay against shift register
failed=0
for stage in "${stages[@]}"; do
  read -r label depth width banks <<< "$stage"
  prove "$label" "$depth" "$width" "$banks" "$root/rtl" || failed=1
done
exit $failed
