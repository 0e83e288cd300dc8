#!/bin/sh
# Out-of-context timing of one receive link: link_rx.sh [SEED ...]
set -eu
cd "$(dirname "$0")/../.."
seeds=${*:-1 2 3}
out=build/link_rx/ooc
mkdir -p $out
export TMPDIR=/tmp
status=0

# nextpnr packs DELAYF and IDDRX2F only next to real pins, and the edge clock
# primitives only on the edge network, so a copy of link_rx_phy takes fabric
# stand-ins and its word clock logic runs straight from rx_clk. The stand-in
# delay cell folds its controls into the data so that the steppers stay.
sed -e 's/\<ECLKSYNCB\>/standin_eclksyncb/' -e 's/\<CLKDIVF\>/standin_clkdivf/' \
    -e 's/\<DELAYF\>/standin_delayf/' -e 's/\<IDDRX2F\>/standin_iddrx2f/' \
    rtl/link/link_rx_phy.v > $out/link_rx_phy.v
cat > $out/pins_standin.v <<'V'
module standin_eclksyncb (input ECLKI, input STOP, output ECLKO);
  assign ECLKO = ECLKI;
endmodule
module standin_clkdivf #(parameter DIV = "2.0") (input CLKI, input RST, input ALIGNWD, output CDIVX);
  assign CDIVX = CLKI;
endmodule
module standin_delayf #(parameter DEL_MODE = "USER_DEFINED") (
  input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG
);
  assign Z = A ^ (LOADN & MOVE & DIRECTION);
  assign CFLAG = 1'b0;
endmodule
module standin_iddrx2f (
  input D, input SCLK, input ECLK, input RST, input ALIGNWD, output reg Q0, output reg Q1, output reg Q2, output reg Q3
);
  reg [2:0] earlier;
  always @(posedge SCLK) begin
    earlier <= {D, earlier[2:1]};
    {Q3, Q2, Q1, Q0} <= {D, earlier};
  end
endmodule
V

sources="rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/async_fifo.v rtl/common/fifo_reset.v"
sources="$sources $out/link_rx_phy.v rtl/link/link_rx_word.v rtl/link/link_rx_test.v"
sources="$sources rtl/link/link_rx_delay.v rtl/link/link_rx_prbs.v $out/pins_standin.v"

yosys -q -l $out/link_rx_synth.log -p "
  read_verilog -Irtl/common $sources
  synth_ecp5 -nowidelut -top link_rx_phy -json $out/link_rx_phy.json
  tee -o $out/link_rx_stat.txt stat
"

# word clock 150 MHz closed at 200 MHz, core_clk 93.75 MHz at 125 MHz; the
# last two lines of each log are the routed figures
cat > $out/clocks.py <<'PY'
ctx.addClock("rx_clk", 200)
ctx.addClock("core_clk", 125)
ctx.addClock("mgmt_clk", 25)
PY

pids=""
for seed in $seeds; do
  timeout 40m nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed $seed --json $out/link_rx_phy.json --pre-pack $out/clocks.py \
    --report $out/link_rx_report_seed$seed.json --detailed-timing-report \
    --log $out/link_rx_pnr_seed$seed.log > /dev/null 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait $pid || status=1
done

for seed in $seeds; do
  lines=$(grep "Max frequency for clock" $out/link_rx_pnr_seed$seed.log 2>/dev/null | tail -2)
  if [ -z "$lines" ]; then
    echo "seed $seed: no result"
    status=1
  else
    echo "$lines" | sed "s/^[A-Za-z]*: /seed $seed: /"
  fi
done

exit $status
