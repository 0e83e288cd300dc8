# DELAYF on a link receive pin

Before the receive lanes move from DELAYG to DELAYF, we placed, routed and
packed a trial with nextpnr-ecp5 0.11.1 and ecppack: link 0's forwarded
clock on its PCLKT6_0 pair (R7) and lanes 0 and 1 (U6, R4), each through a
`DELAYF` in `ECLK_CENTERED` mode into an `IDDRX2F`, with `LOADN`, `MOVE` and
`DIRECTION` driven by fabric flip-flops on the word clock and `CFLAG` read
back into fabric. The source and pins are in `tests/cases/flow`, and
`make delayf-trial` runs it (also in `make ci`).

Result, seed 1, `--placer static`:

```
Info: Max frequency for clock '$glbnet$sclk': 578.70 MHz (PASS at 150.01 MHz)
delayf trial: 2 DELAYF placed, LOADN, MOVE, DIRECTION and CFLAG routed, preset 11 taps, packed
```

Both cells land in the input IOLOGIC of their pins (X0/Y50 IOLOGICC and
X0/Y53 IOLOGICA). The routed nets reach `JLOADNC_IOLOGIC`, `JMOVEC_IOLOGIC`
and `JDIRECTIONC_IOLOGIC` from slice outputs, `LOADNMUX` is set to `LOADN`,
and the bank's `DEL_VALUE` is 0001011 (11 taps), the same word that a
`DELAYG` in `ECLK_CENTERED` mode gives in the same trial. An untouched
`DELAYF` therefore configures exactly as the release 1.1 `DELAYG`.

The check itself was seen to fail: a copy with the three control pins tied
off (`flow/delayf_trial.sh` with `tied`) routes them to `$PACKER_VCC_NET` and
`$PACKER_GND_NET`, and `flow/delayf_check.py` rejects all six pins.

Not checked here: the tap size (assumed 45.8 ps, as for DELAYG), the
direction sense of `DIRECTION` and the edge of `MOVE` on silicon, and
timing from the control flip-flops to the cell, which nextpnr does not
report.
