#!/bin/sh
# Out-of-context synthesis and timing of the backend: backend.sh [SEED ...]
set -eu
cd "$(dirname "$0")/../.."
seeds=${*:-1 2 3}
out=build/backend/ooc
mkdir -p $out
export TMPDIR=/tmp
status=0

common="rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/async_fifo.v rtl/common/fifo_reset.v rtl/common/crc32_update.v"
common="$common rtl/common/secded72_enc.v rtl/common/secded72_dec.v"
core="rtl/queue/backend_core.v rtl/queue/queue_list.v rtl/queue/queue_pool.v"
core="$core rtl/link/link_core.v rtl/link/link_crc8.v rtl/link/link_crc_step.v"

# synthesis, core_clk part inside its harness and word clock parts
yosys -q -l $out/backend_core_synth.log -p "
  read_verilog -Irtl/common $common $core
  read_verilog -sv flow/ooc/backend_harness.v
  synth_ecp5 -nowidelut -top backend_harness -json $out/backend_core.json
  tee -o $out/backend_core_stat.txt stat
"

# A loop variable driven from two always blocks shows up only as this warning.
if grep -q "conflicting drivers" $out/backend_core_synth.log; then
  echo "backend_core: conflicting drivers in the synthesis log"
  status=1
fi

for unit in link_tx_word link_rx_word; do
  yosys -q -l $out/${unit}_synth.log -p "
    read_verilog rtl/link/$unit.v
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json
    tee -o $out/${unit}_stat.txt stat
  "
done

# Place and route, every seed side by side. A static placement that has not
# converged after 40 minutes will not, so the run is stopped and counts as a
# miss. core_clk is 93.75 MHz closed at 125 MHz, the word clocks 150 MHz at
# 200 MHz.
pnr() {
  timeout 40m nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --placer static --freq $2 --seed $3 \
    --json $out/$1.json \
    --report $out/$1_report_seed$3.json --detailed-timing-report \
    --log $out/$1_pnr_seed$3.log > /dev/null 2>&1
}

for unit in backend_core:125 link_tx_word:200 link_rx_word:200; do
  pids=""
  for seed in $seeds; do
    pnr ${unit%:*} ${unit#*:} $seed &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait $pid || status=1
  done
done

for unit in backend_core link_tx_word link_rx_word; do
  for seed in $seeds; do
    log=$out/${unit}_pnr_seed$seed.log
    line=$(grep "Max frequency for clock" $log 2>/dev/null | tail -1 | sed 's/.*clock //')
    echo "$unit seed $seed: ${line:-no result}"
  done
done

exit $status
