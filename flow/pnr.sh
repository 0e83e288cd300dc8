#!/bin/sh
# Place, route and pack the image on one seed: pnr.sh OUT_DIR SEED
set -u
out=${1:-build/top}
seed=${2:-1}
run="$out/seed$seed"
rm -rf "$run"
mkdir -p "$run"

# optional floorplan, a nextpnr pre-place script
floorplan=""
if [ -n "${FLOORPLAN:-}" ]; then
  floorplan="--pre-place $FLOORPLAN"
fi

# nextpnr exits non-zero when a clock fails. The seed is still packed and
# checked, and the summary judges it from the status and the reports.
status=0
NET_DELAYS="$run/net_delays.json" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$out/nvmeof.json" --lpf constraints/nvmeof.lpf \
  --placer static --seed "$seed" $floorplan --post-route flow/net_delays.py \
  --report "$run/report.json" --detailed-timing-report \
  --write "$run/routed.json" \
  --textcfg "$run/nvmeof.config" --log "$run/pnr.log" > /dev/null 2>&1 || status=$?
echo "$status" > "$run/nextpnr.status"

status=0
ecppack --compress "$run/nvmeof.config" "$run/nvmeof.bit" || status=$?
echo "$status" > "$run/ecppack.status"

status=0
python3 scripts/check_cdc.py --routed "$run/report.json" > "$run/cdc_routed.txt" 2>&1 || status=$?
echo "$status" > "$run/cdc_routed.status"

python3 scripts/placement_png.py "$run/routed.json" "$run/placement.png"
