#!/bin/sh
# Out-of-context synthesis and timing of one response builder: resp.sh [SEED ...]
set -eu
cd "$(dirname "$0")/../.."
out=build/resp/ooc
mkdir -p $out
export TMPDIR=/tmp
[ $# -eq 0 ] && set -- 1 2 3

yosys -q -l $out/synth.log -p "
  read_verilog rtl/common/crc32_update.v rtl/resp/resp_owed.v rtl/resp/resp_builder.v
  synth_ecp5 -nowidelut -top resp_builder -json $out/resp_builder.json
  tee -o $out/stat.txt stat
"

# core_clk is 93.75 MHz, closed at 125 MHz for margin; the seeds run side by side
pids=""
for seed in "$@"; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --placer static --freq 125 --seed $seed \
    --json $out/resp_builder.json \
    --report $out/report_seed$seed.json --detailed-timing-report \
    --log $out/pnr_seed$seed.log > /dev/null 2>&1 &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait $pid || status=1
done
grep -H "Max frequency" $out/pnr_seed*.log || status=1
exit $status
