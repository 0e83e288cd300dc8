#!/bin/sh
# Synthesize the whole image for the LFE5U-85F: synth.sh OUT_DIR
set -eu
out=${1:-build/top}
mkdir -p "$out"
. flow/sources.sh
export TMPDIR=/tmp

synthesize() {
  yosys -q -l "$out/synth.log" -p "
    $1
    read_verilog -Irtl/common $RTL_SOURCES
    synth_ecp5 -nowidelut -top nvmeof_top -json $out/nvmeof.json
    tee -o $out/synth_stat.txt stat
  "
}

abc_failed() {
  grep -E "^Warning: ABC: execution of command .* failed|^ABC: .*Assertion .* failed" "$out/synth.log"
}

synthesize ""

# Yosys only warns when ABC aborts inside a step and keeps the mapping it
# had. ABC's &mfs step has aborted on some netlists of this design, so the
# run is repeated once with the default ABC9 script less &mfs, and fails if
# ABC aborts again.
rm -f "$out/abc_without_mfs"
if abc_failed; then
  mv "$out/synth.log" "$out/synth_abc_abort.log"
  echo "synth.sh: ABC aborted, synthesizing again without &mfs (see $out/synth_abc_abort.log)" >&2
  synthesize 'scratchpad -set abc9.script "+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v"'
  touch "$out/abc_without_mfs"
  if abc_failed; then
    echo "synth.sh: ABC failed inside synthesis, see $out/synth.log" >&2
    exit 1
  fi
fi
