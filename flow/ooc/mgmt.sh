#!/bin/sh
# Out-of-context synthesis and place-and-route of the management block: mgmt.sh [SEED]
set -e
cd "$(dirname "$0")/../.."
seed=${1:-1}
out=build/mgmt/ooc/seed$seed
mkdir -p $out

TMPDIR=/tmp yosys -q -l $out/yosys.log -p "
  read_verilog rtl/common/sync_bit.v rtl/mgmt/mgmt_handshake.v rtl/mgmt/mgmt_spi.v
  read_verilog rtl/mgmt/mgmt_mdio.v rtl/mgmt/mgmt_ram.v rtl/mgmt/mgmt_regs.v
  read_verilog rtl/mgmt/mgmt_core.v rtl/mgmt/mgmt_stats.v rtl/mgmt/mgmt.v
  synth_ecp5 -nowidelut -top mgmt -json $out/mgmt.json
  tee -o $out/stat.txt stat"

# core side at 125 MHz (core_clk is 93.75 MHz), management side at 33 MHz
# (mgmt_clk is 25 MHz)
cat > $out/clocks.py <<'PY'
ctx.addClock("core_clk", 125)
ctx.addClock("mgmt_clk", 33.3)
PY

nextpnr-ecp5 --85k --package CABGA756 --out-of-context --placer static \
  --json $out/mgmt.json --pre-pack $out/clocks.py --seed $seed \
  --report $out/report.json --detailed-timing-report --log $out/nextpnr.log
