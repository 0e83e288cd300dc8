#!/bin/sh
# Place and route the hold planted case: hold_case.sh OUT_DIR
set -eu
out=${1:-build/hold-case}
case_dir=tests/cases/flow
rm -rf "$out"
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
  read_verilog $case_dir/hold_gated_clock.v
  synth_ecp5 -nowidelut -top hold_gated_clock -json $out/hold_gated_clock.json
"

# nextpnr exits non-zero on the hold violation this case exists to show, so
# its status is kept for the summary instead of stopping here
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$out/hold_gated_clock.json" --lpf "$case_dir/hold_gated_clock.lpf" \
  --placer static --seed 1 --log "$out/pnr.log" > /dev/null 2>&1 || status=$?
echo "$status" > "$out/nextpnr.status"
