#!/usr/bin/env bash
# words: work release_folder candidate_folder stage in_width out_width shift rotate position_width banks
# Exit 0 proved, 1 a counterexample, 2 for anything else.
set -euo pipefail
work=$1
release=$2
candidate=$3
root=$(pwd)

parameters="-G STAGE=$4 -G IN_WIDTH=$5 -G OUT_WIDTH=$6 -G SHIFT=$7 -G ROTATE=$8 -G POSITION_WIDTH=$9"
mkdir -p "$work"

# Both stages are flattened and renamed before they meet, since they share module names. Every
# flip-flop and latch runs on the formal clock (multiclock), so the kit gate's latch is modelled
# as such. A flip-flop of this model never takes the edge at which its clear ends, so the reset
# is always released inside the cycle, as sign-off's recovery and removal checks keep it.
cat > "$work/stage.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top stage_release $parameters gate_model.sv release/azeq_clock_gate.sv release/azeq_fft_butterfly.sv release/azeq_fft_stage.sv stage_release.sv
hierarchy -top stage_release
flatten
rename stage_release golden
design -stash golden
read_slang --top stage_banked $parameters -G BANKS=${10} gate_model.sv candidate/azeq_clock_gate.sv candidate/azeq_fft_butterfly.sv candidate/azeq_fft_delay.sv candidate/azeq_fft_stage.sv stage_banked.sv
hierarchy -top stage_banked
flatten
rename stage_banked candidate
design -copy-from golden -as golden golden
read_verilog -formal -sv stage_miter.sv
chparam -set IN_WIDTH $5 -set OUT_WIDTH $6 -set ROTATE $8 -set POSITION_WIDTH $9 stage_miter
prep -top stage_miter

[files]
gate_model.sv $root/equiv/delay/gate_model.sv
stage_release.sv $root/equiv/delay/stage_release.sv
stage_banked.sv $root/equiv/delay/stage_banked.sv
stage_miter.sv $root/equiv/delay/stage_miter.sv
release/azeq_clock_gate.sv $release/azeq_clock_gate.sv
release/azeq_fft_butterfly.sv $release/azeq_fft_butterfly.sv
release/azeq_fft_stage.sv $release/azeq_fft_stage.sv
candidate/azeq_clock_gate.sv $candidate/azeq_clock_gate.sv
candidate/azeq_fft_butterfly.sv $root/rtl/azeq_fft_butterfly.sv
candidate/azeq_fft_delay.sv $candidate/azeq_fft_delay.sv
candidate/azeq_fft_stage.sv $root/rtl/azeq_fft_stage.sv
SBY

start=$SECONDS
status=0
timeout "${PDR_SECONDS:-900}" sby -f "$work/stage.sby" > "$work/sby.log" 2>&1 || status=$?
grep -E 'Proved|Property|summary: engine|DONE' "$work/sby.log" || tail -n 20 "$work/sby.log"
case "$status $(tail -n 1 "$work/sby.log")" in
  "0 "*"DONE (PASS, rc=0)") verdict=equal ;;
  *"DONE (FAIL, rc=2)") verdict=unequal ;;
  *) verdict=undecided ;;
esac
echo "delay check by PDR: $verdict, after $((SECONDS - start)) s"
case $verdict in
  equal) exit 0 ;;
  unequal) exit 1 ;;
  *) exit 2 ;;
esac
