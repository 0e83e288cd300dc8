#!/bin/sh
# Synthesize the whole image for the LFE5U-85F: synth.sh OUT_DIR
set -eu
out=${1:-build/top}
mkdir -p "$out"
. flow/sources.sh
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "
  read_verilog -Irtl/common $RTL_SOURCES
  synth_ecp5 -nowidelut -top nvmeof_top -json $out/nvmeof.json
  tee -o $out/synth_stat.txt stat
"

# Yosys only warns when ABC aborts inside a step and keeps the mapping it had,
# so the run is failed here.
if grep -E "^Warning: ABC: execution of command .* failed|^ABC: .*Assertion .* failed" "$out/synth.log"; then
  echo "synth.sh: ABC failed inside synthesis, see $out/synth.log" >&2
  exit 1
fi
