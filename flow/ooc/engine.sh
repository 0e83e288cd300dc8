#!/bin/sh
# Out-of-context synthesis and timing of the context engine: engine.sh [OUT_DIR] [SEED]
set -eu
out=${1:-build/engine/ooc}
seed=${2:-1}
mkdir -p "$out"
export TMPDIR=/tmp

# The engine sits in a ring of flip-flops, so that the paths from its inputs
# and to its outputs are timed too. The ring adds no logic level.
yosys -q -l "$out/synth.log" -p "
  read_verilog -Irtl/common rtl/common/secded72_enc.v rtl/engine/ctx_ram.v rtl/engine/ctx_arbiter.v rtl/engine/ctx_syndrome.v rtl/engine/ctx_correct.v rtl/engine/ctx_engine.v flow/ooc/engine_ring.v
  synth_ecp5 -nowidelut -top ctx_engine_ring -json $out/ctx_engine.json
  tee -o $out/stat.txt stat
"

# core_clk is 93.75 MHz, and the unit is closed at 125 MHz for margin
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$out/ctx_engine.json" --out-of-context \
  --placer static --freq 125 --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log"
