#!/bin/sh
# Out-of-context timing of the MAC receive and transmit paths: mac.sh [SEED]
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SEED=${1:-1}
OUT=$ROOT/build/mac/ooc/seed$SEED
mkdir -p "$OUT"
export TMPDIR=/tmp
COMMON="$ROOT/rtl/common/sync_bit.v $ROOT/rtl/common/reset_sync.v $ROOT/rtl/common/crc32_update.v $ROOT/rtl/common/fifo_reset.v"

# nextpnr packs DELAYG, IDDRX1F and ODDRX1F only next to real pins, which an
# out-of-context run lacks, so the pin wrappers are swapped for fabric flops
cat > "$OUT/pins_standin.v" <<'V'
module rgmii_rx_io (
  input rgmii_rxc, input rgmii_rx_ctl, input [3:0] rgmii_rxd, output rx_clk,
  output reg [3:0] rxd_rise, output reg [3:0] rxd_fall, output reg ctl_rise, output reg ctl_fall
);
  assign rx_clk = rgmii_rxc;
  reg [4:0] low;
  always @(negedge rx_clk) low <= {rgmii_rx_ctl, rgmii_rxd};
  always @(posedge rx_clk) begin
    {ctl_rise, rxd_rise} <= {rgmii_rx_ctl, rgmii_rxd};
    {ctl_fall, rxd_fall} <= low;
  end
endmodule
module rgmii_tx_io (
  input tx_clk, input [3:0] txd_rise, input [3:0] txd_fall, input ctl_rise, input ctl_fall,
  output rgmii_txc, output rgmii_tx_ctl, output [3:0] rgmii_txd
);
  reg [4:0] high;
  reg [4:0] low;
  always @(posedge tx_clk) begin
    high <= {ctl_rise, txd_rise};
    low  <= {ctl_fall, txd_fall};
  end
  assign {rgmii_tx_ctl, rgmii_txd} = high ^ low;
  assign rgmii_txc = 1'b0;
endmodule
V

# receive: rx_clk logic (aim 167 MHz) with the frame FIFO read and the
# parser in core_clk (aim 125 MHz)
RX="$ROOT/rtl/mac/frame_fifo.v $ROOT/rtl/mac/mac_rx.v $OUT/pins_standin.v"
RX="$RX $ROOT/rtl/parser/rx_parser.v $ROOT/rtl/mac/port_rx.v"
yosys -q -l "$OUT/port_rx_yosys.log" -p "
  read_verilog $COMMON $RX;
  synth_ecp5 -nowidelut -top port_rx -json $OUT/port_rx.json;
  tee -o $OUT/port_rx_stat.txt stat"

cat > "$OUT/port_rx_clocks.py" <<'PY'
ctx.addClock("rgmii_rxc", 167)
ctx.addClock("core_clk", 125)
PY
nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static \
  --seed "$SEED" --json "$OUT/port_rx.json" --pre-pack "$OUT/port_rx_clocks.py" \
  --report "$OUT/port_rx_report.json" --detailed-timing-report -l "$OUT/port_rx_pnr.log"

# transmit: tx_clk (aim 167 MHz) and the core_clk write side (aim 125 MHz)
TX="$ROOT/rtl/common/async_fifo.v $ROOT/rtl/mac/frame_fifo.v $ROOT/rtl/mac/mac_tx.v"
TX="$TX $OUT/pins_standin.v $ROOT/rtl/mac/port_tx.v"
yosys -q -l "$OUT/port_tx_yosys.log" -p "
  read_verilog $COMMON $TX;
  synth_ecp5 -nowidelut -top port_tx -json $OUT/port_tx.json;
  tee -o $OUT/port_tx_stat.txt stat"

cat > "$OUT/port_tx_clocks.py" <<'PY'
ctx.addClock("tx_clk", 167)
ctx.addClock("core_clk", 125)
PY
nextpnr-ecp5 --85k --speed 8 --package CABGA756 --out-of-context --placer static \
  --seed "$SEED" --json "$OUT/port_tx.json" --pre-pack "$OUT/port_tx_clocks.py" \
  --report "$OUT/port_tx_report.json" --detailed-timing-report -l "$OUT/port_tx_pnr.log"

# Pin wrappers alone, placed on bank 0 pins picked for this check only, to
# show that DELAYG, IDDRX1F and ODDRX1F pack and which delay nextpnr sets
cat > "$OUT/pins_check.v" <<'V'
module pins_check (
  input rgmii_rxc, input rgmii_rx_ctl, input [3:0] rgmii_rxd, input tx_clk,
  output rgmii_txc, output rgmii_tx_ctl, output [3:0] rgmii_txd
);
  wire rx_clk;
  wire [3:0] rxd_rise, rxd_fall;
  wire ctl_rise, ctl_fall;
  rgmii_rx_io rx (.rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rx_clk(rx_clk), .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .ctl_rise(ctl_rise), .ctl_fall(ctl_fall));
  reg [9:0] held;
  always @(posedge rx_clk) held <= {ctl_fall, ctl_rise, rxd_fall, rxd_rise};
  reg [9:0] moved;
  always @(posedge tx_clk) moved <= held;
  rgmii_tx_io tx (.tx_clk(tx_clk), .txd_rise(moved[3:0]), .txd_fall(moved[7:4]),
    .ctl_rise(moved[8]), .ctl_fall(moved[9]),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd));
endmodule
V
cat > "$OUT/pins_check.lpf" <<'L'
LOCATE COMP "rgmii_rxc" SITE "C17";
LOCATE COMP "rgmii_rx_ctl" SITE "A2";
LOCATE COMP "rgmii_rxd[0]" SITE "A3";
LOCATE COMP "rgmii_rxd[1]" SITE "A4";
LOCATE COMP "rgmii_rxd[2]" SITE "A5";
LOCATE COMP "rgmii_rxd[3]" SITE "D7";
LOCATE COMP "tx_clk" SITE "A17";
LOCATE COMP "rgmii_txc" SITE "C7";
LOCATE COMP "rgmii_tx_ctl" SITE "B7";
LOCATE COMP "rgmii_txd[0]" SITE "A7";
LOCATE COMP "rgmii_txd[1]" SITE "F8";
LOCATE COMP "rgmii_txd[2]" SITE "E8";
LOCATE COMP "rgmii_txd[3]" SITE "D8";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "tx_clk" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
FREQUENCY PORT "tx_clk" 125 MHZ;
L
yosys -q -l "$OUT/pins_check_yosys.log" -p "
  read_verilog $ROOT/rtl/mac/rgmii_rx_io.v $ROOT/rtl/mac/rgmii_tx_io.v $OUT/pins_check.v;
  synth_ecp5 -nowidelut -top pins_check -json $OUT/pins_check.json"

nextpnr-ecp5 --85k --speed 8 --package CABGA756 --placer static \
  --json "$OUT/pins_check.json" --lpf "$OUT/pins_check.lpf" \
  --textcfg "$OUT/pins_check.config" -l "$OUT/pins_check_pnr.log"

# every receive input must carry the 59-tap delay
test "$(grep -c 'DELAY.DEL_VALUE 0111011' "$OUT/pins_check.config")" -eq 5
