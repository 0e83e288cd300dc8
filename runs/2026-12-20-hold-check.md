# Hold check of the routed image

## Cause

Until now the place-and-route summary read setup figures from nextpnr's
report file and nothing else, and the known issues listed hold as
unchecked. nextpnr 0.11.1 does compute hold (min-delay) slack after routing,
but the report file has no hold section. The log gets a line
`N Hold/min time violations (showing 10 worst paths):`, followed by one
`Hold/min time violation for ...` block a path, and only when N is not zero.
A clean log therefore looks exactly like a log from a run that never
checked hold.

## Fix

`scripts/timing_summary.py` now reads hold from the log, after the
`Routing complete.` line, and counts a missing hold line as zero only after
it has found that line in the log of a planted case. `make full` routes the
case every time (`flow/hold_case.sh`, about 3 s) before the seeds are
summarized, and the summary fails when the case shows no violation.

The case is `tests/cases/flow/hold_gated_clock.v`. A middle register is
clocked by `clk & enable`, so its clock leaves the global network through a
LUT and fabric routing, and runs several nanoseconds behind `clk`. nextpnr
reports it as follows (bffc9c5, seed 1):

    Info: 1 Hold/min time violations (showing 10 worst paths):

    ERROR: Hold/min time violation for path 'posedge gated_clk' -> 'posedge clk$TRELLIS_IO_IN':
    Info:   clk-skew -4.70 -4.88 Net  (64,50) -> (65,50)
    Info:   clk-to-q  0.33 -4.55 Source middle_TRELLIS_FF_Q.Q
    Info:    routing  0.52 -4.03 Net middle (64,50) -> (65,50)
    Info:       hold -0.23 -4.27 Source last_TRELLIS_FF_Q.M

Note that nextpnr flags the path out of the late-clocked register, not the
path into it. It applies the clock skew only between clocks that it relates
through logic, so the case shows that the line can appear and how it is
written. It does not show that every hold risk of the image is caught.

The summary also fails on a missing report, log or status file, a log
without `Routing complete.` or the closing `Program finished normally.`, a
hold count that disagrees with the listed paths, a clock timed at nextpnr's
default 12 MHz (a lost constraint), a failed `ecppack` and a failed routed
crossing check. Every seed is printed before the verdict.

## Result on the netlist of 0b68759

The four seeds below are nextpnr runs of the netlist of 0b68759 with
`--timing-allow-fail`, made outside `make full`. We packed each one and ran
the routed crossing check on its report, then passed them to the summary.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 93.76 | 91.95 | 91.01 | 91.41 | 95.47 |
| tx_clk | 125 | 148.50 | 162.50 | 166.06 | 166.67 |
| rgmii_rxc[0..7], lowest | 125 | 158.55 | 142.94 | 143.33 | 150.04 |
| link transmit word clocks, lower | 150.01 | 165.84 | 191.50 | 179.86 | 163.75 |
| link receive word clocks, lower | 150.01 | 215.89 | 225.68 | 221.19 | 205.13 |
| clk25 (mgmt_clk) | 25 | 155.35 | 147.23 | 140.86 | 145.50 |
| Hold violations after routing | | 0 | 0 | 0 | 0 |
| Routed crossing check | | pass | pass | 1 over | 1 over |
| Packed with ecppack | | yes | yes | yes | yes |
| nextpnr wall time | | 82 min | 71 min | 89 min | 66 min |

No seed reports a hold violation, and the planted case shows the line in
the same nextpnr, so we read these as zero. Seed 4 meets every clock, setup
and hold. Seeds 1 to 3 miss core_clk by 0.21 to 0.32 ns, on paths into the
engine's source choice (seeds 1 and 3, 10.9 ns, from the history locations
and a way syndrome) and on link 0's free-list read (seed 2, 11.0 ns). The summary ends with
`timing: 0 of 4 seeds meet every clock, setup and hold`, because seeds 3 and
4 also fail the routed crossing check:

    $glbnet$core_clk -> $glbnet$queues_and_links.link[1].receive.sclk: 7.32 ns,
      period 6.67 ns, OVER one destination period, from core_reset.rst_n_TRELLIS_FF_Q
      to queues_and_links.link[1].receive.monitor_reset.stages_TRELLIS_FF_Q_1

This is the core reset entering the asynchronous reset of link 1's monitor
synchronizer. The crossing check bounds it like a data crossing. Whether an
asynchronous reset into a synchronizer needs that bound is for the clock
plan to say, and the check was left as it is. Seed 1, the committed seed, does not meet the release rule.

## Seen to fail

| Input | Verdict |
|---|---|
| log of the planted case | 1 hold violation found, case passes |
| clean log given as the planted case | `NO hold violation reported`, exit 1 |
| no planted case given | fails, a missing hold line proves nothing |
| a routed log of the planted case as a seed | 1 hold violation, exit 1 |
| report removed | `cannot read`, exit 1 |
| log cut before `Routing complete.` | exit 1 |
| a 64-bit shift register asked for 1,500 MHz | setup miss at 1,030.93 MHz, exit 1 |
| constraint edited to 12 MHz in the report | lost constraint, exit 1 |

## Not checked

`make full` itself has not been run end to end on this change. The seeds
above were not routed by `flow/pnr.sh`, and their nextpnr exit status is
that of a run with `--timing-allow-fail`, which stays 0 on a timing miss.
nextpnr reports hold at one speed grade and one corner, with no
common-path pessimism removal.
