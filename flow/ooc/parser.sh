#!/bin/sh
# Out-of-context timing of the request parser (core_clk, aim 125 MHz): parser.sh [SEED]
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SEED=${1:-1}
OUT=$ROOT/build/parser/ooc/seed$SEED
mkdir -p "$OUT"
export TMPDIR=/tmp

yosys -q -l "$OUT/parser_yosys.log" -p "
  read_verilog $ROOT/rtl/common/crc32_update.v $ROOT/rtl/parser/rx_parser.v;
  synth_ecp5 -nowidelut -top rx_parser -json $OUT/rx_parser.json;
  tee -o $OUT/rx_parser_stat.txt stat"

nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static \
  --seed "$SEED" --json "$OUT/rx_parser.json" --freq 125 \
  --report "$OUT/rx_parser_report.json" --detailed-timing-report -l "$OUT/rx_parser_pnr.log"
