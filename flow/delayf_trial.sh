#!/bin/sh
# Place, route and pack the DELAYF trial: delayf_trial.sh OUT_DIR [tied]
set -eu
out=${1:-build/delayf-trial}
case_dir=tests/cases/flow
rm -rf "$out"
mkdir -p "$out"

# the tied copy drives the control pins with constants, which the check must reject
cp "$case_dir/delayf_trial.v" "$out/trial.v"
if [ "${2:-}" = tied ]; then
  sed -i 's/\.LOADN(l), \.MOVE(m), \.DIRECTION(d)/.LOADN(1'"'"'b1), .MOVE(1'"'"'b0), .DIRECTION(1'"'"'b0)/' "$out/trial.v"
  ! grep -q 'MOVE(m)' "$out/trial.v"
fi

yosys -q -l "$out/synth.log" -p "
  read_verilog $out/trial.v
  synth_ecp5 -nowidelut -top delayf_trial -json $out/trial.json
"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$out/trial.json" --lpf "$case_dir/delayf_trial.lpf" \
  --placer static --seed 1 --log "$out/pnr.log" \
  --write "$out/routed.json" --textcfg "$out/trial.config" > /dev/null 2>&1

ecppack "$out/trial.config" "$out/trial.bit"

python3 flow/delayf_check.py "$out/routed.json" "$out/trial.config"
