#!/usr/bin/env bash
set -euo pipefail
build=${BUILD:-build}
release=${RELEASE:-763a0aa}
root=$(pwd)

level=delay
fault=0
equal=0
for word in "$@"; do
  case $word in
    release) level=release ;;
    fault) fault=1 ;;
    equal) equal=1 ;;
    *) echo "prove.sh: unknown word $word" >&2; exit 1 ;;
  esac
done

# the checker of the installed tools, the only delay_check.sh under tools/
checkers=(tools/*/delay_check.sh)
if [ ${#checkers[@]} -ne 1 ] || [ ! -x "${checkers[0]}" ]; then
  echo "prove.sh: expected one tools/*/delay_check.sh" >&2
  exit 1
fi
checker=${checkers[0]}

# instance, STAGE, IN_WIDTH, OUT_WIDTH, SHIFT, ROTATE, POSITION_WIDTH and BANKS of each banked stage
stage_list=$(python3 equiv/delay/stages.py rtl/azeq_fft.sv)
mapfile -t stages <<< "$stage_list"

work=$build/azeq_chan/equiv-delay
mkdir -p "$work"
work=$(realpath "$work")

# the stage of the release, for the comparison of whole stages
if [ $level = release ]; then
  mkdir -p "$work/release"
  for file in azeq_clock_gate.sv azeq_fft_butterfly.sv azeq_fft_stage.sv; do
    git show "$release:rtl/$file" > "$work/release/$file"
  done
fi

# words: name candidate_folder instance stage in_width out_width shift rotate position_width banks
prove() {
  local folder=$work/$1
  local sources=$2
  local stage=$4
  local banks=${10}
  mkdir -p "$folder"
  if [ $level = delay ]; then
    # depth and word width as the stage derives them
    local depth=$((2 ** (8 - stage)))
    local store=$(($5 > $6 ? $5 : $6))
    local width=$((2 * store + 2))
    printf -- '-G DEPTH=%s\n-G WIDTH=%s\n%s\n%s\n' "$depth" "$width" \
      "$root/rtl/azeq_clock_gate.sv" "$root/equiv/delay/delay_shift.sv" > "$folder/golden.f"
    printf -- '-G DEPTH=%s\n-G WIDTH=%s\n-G BANKS=%s\n%s\n%s\n%s\n' "$depth" "$width" "$banks" \
      "$sources/azeq_clock_gate.sv" "$sources/azeq_fft_delay.sv" "$root/equiv/delay/delay_banked.sv" \
      > "$folder/candidate.f"
    echo "== $1: DEPTH=$depth WIDTH=$width BANKS=$banks, sources from $sources"
    "$checker" "$folder" delay_shift delay_banked | tee "$folder/result.txt"
  else
    local parameters
    parameters=$(printf -- '-G STAGE=%s\n-G IN_WIDTH=%s\n-G OUT_WIDTH=%s\n-G SHIFT=%s\n-G ROTATE=%s\n-G POSITION_WIDTH=%s' \
      "$4" "$5" "$6" "$7" "$8" "$9")
    printf -- '%s\n' "$parameters" "$work/release/azeq_clock_gate.sv" "$work/release/azeq_fft_butterfly.sv" \
      "$work/release/azeq_fft_stage.sv" "$root/equiv/delay/stage_release.sv" > "$folder/golden.f"
    printf -- '%s\n' "$parameters" "-G BANKS=$banks" \
      "$sources/azeq_clock_gate.sv" "$root/rtl/azeq_fft_butterfly.sv" "$sources/azeq_fft_delay.sv" \
      "$root/rtl/azeq_fft_stage.sv" "$root/equiv/delay/stage_banked.sv" > "$folder/candidate.f"
    echo "== $1: $3 of $release against BANKS=$banks, sources from $sources"
    local status=0
    "$checker" "$folder" stage_release stage_banked | tee "$folder/result.txt" || status=$?
    # the open tools stand in where the checker ends without a verdict
    if [ $status -ge 2 ] && [ $status -ne 6 ]; then
      status=0
      equiv/delay/pdr.sh "$folder/pdr" "$work/release" "$sources" "${@:4}" | tee -a "$folder/result.txt" || status=$?
    fi
    return $status
  fi
}

prefix=
if [ $level = release ]; then
  prefix=release-
fi

# copy of the RTL with one patch
patched_copy() {
  local copy=$work/faults/$(basename "$1" .patch)
  mkdir -p "$copy"
  cp rtl/azeq_clock_gate.sv rtl/azeq_fft_delay.sv "$copy/" || return 1
  patch -s -d "$copy" -p1 < "$1" || return 1
  echo "$copy"
}

# words: label expected, where expected is equal or unequal
expect() {
  if ! grep -q "^delay check\( by PDR\)\?: $2" "$work/$1/result.txt"; then
    echo "$1 was not reported $2" >&2
    failed=1
  fi
}

# words: folder of patches, verdict that each patched copy must get on every stage
prove_patches() {
  local patch name copy line label
  local -a values
  for patch in "$1"/*.patch; do
    name=$(basename "$patch" .patch)
    copy=$(patched_copy "$patch")
    for line in "${stages[@]}"; do
      read -r -a values <<< "$line"
      label=$prefix$name-stage${values[1]}
      prove "$label" "$copy" "${values[@]}" || true
      expect "$label" "$2"
    done
  done
}

if [ $fault -eq 1 ]; then
  failed=0

  # faulty copies, each to be reported unequal
  prove_patches equiv/delay/faults unequal

  # The RTL as it is, with the reset released at a clock edge. The banks then shift at that edge,
  # so the proof is seen to rest on the release inside the cycle.
  export RESET_RELEASE=at_edge
  for line in "${stages[@]}"; do
    read -r -a values <<< "$line"
    label=${prefix}release_at_edge-stage${values[1]}
    prove "$label" "$root/rtl" "${values[@]}" || true
    expect "$label" unequal
  done
  unset RESET_RELEASE

  # the open tools on the faulty copies of the last stage, which they prove in place of the checker
  if [ $level = release ]; then
    read -r -a values <<< "${stages[-1]}"
    for patch in equiv/delay/faults/*.patch; do
      name=$(basename "$patch" .patch)
      label=pdr-$name-stage${values[1]}
      mkdir -p "$work/$label"
      echo "== $label"
      equiv/delay/pdr.sh "$work/$label/pdr" "$work/release" "$work/faults/$name" "${values[@]:1}" \
        | tee "$work/$label/result.txt" || true
      expect "$label" unequal
    done
  fi

  if [ $failed -eq 0 ]; then
    echo "every faulty copy is reported unequal, as it must be"
  fi
  exit $failed
fi

# copies that must be proved equal
if [ $equal -eq 1 ]; then
  failed=0
  prove_patches equiv/delay/equal equal
  if [ $failed -eq 0 ]; then
    echo "every copy of equiv/delay/equal is proved equal, as it must be"
  fi
  exit $failed
fi

# banked against shift register
failed=0
for line in "${stages[@]}"; do
  read -r -a values <<< "$line"
  prove "${prefix}stage${values[1]}" "$root/rtl" "${values[@]}" || failed=1
done
exit $failed
