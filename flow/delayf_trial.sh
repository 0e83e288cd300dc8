#!/bin/sh
# Place, route and pack the DELAYF trial: delayf_trial.sh OUT_DIR [TOP]
set -eu
out=${1:-build/delayf-trial}
top=${2:-delayf_trial}
case_dir=tests/cases/flow
rm -rf "$out"
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
  read_verilog $case_dir/$top.v
  synth_ecp5 -nowidelut -top $top -json $out/trial.json
"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$out/trial.json" --lpf "$case_dir/delayf_trial.lpf" \
  --placer static --seed 1 --log "$out/pnr.log" \
  --write "$out/routed.json" --textcfg "$out/trial.config" > /dev/null 2>&1

ecppack "$out/trial.config" "$out/trial.bit"

python3 flow/delayf_check.py "$out/routed.json" "$out/trial.config"
