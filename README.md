# Zanzibar-PRML

Zanzibar-PRML is one read channel of an archival optical drive SoC: an
8-level partial-response maximum-likelihood detector in ASAP7. It takes two
8-bit ADC samples per symbol on clk_1x, trims and equalizes them with a
12-tap adaptive FIR, recovers symbol timing with a Farrow interpolator and a
decision-feedback Mueller and Müller loop, detects the symbols with an
8-state Viterbi detector on clk_h, tracks the 64 expected branch levels and
adapts the equalizer on clk_q, and hands two symbols with their
reliabilities to the formatter on every clk_q cycle. clk_1x runs at 1.0 GHz
for the block and at 1.11 GHz for its 0.9 ns speed grade, with clk_h and
clk_q at 500 and 250 MHz or at 556 and 278 MHz. clk_h and clk_q are divided
on the block by clock gates at one clock root, and each register-file port is
clocked through a gate of its own only on the cycles that it is enabled. The
block is one flat level with nine register-file macros, and it is laid out in two outlines of the
same area: the block (190.08 x 97.20 um, data west to east) and the
north-south derivative (97.20 x 190.08 um, data south to north).

<img src="runs/release-5.1/layout.png" alt="routed layout of the block" width="600">

The picture is the routed block of release 5.1 (`make image-final`, run
`layout-51`). Survivor register files sit on the north edge of the centre
band, level-history and FIFO register files to the north-east and delay-line
register files on the south edge. ADC pins are west, formatter pins east, and
ring, scan and reset pins south. The derivative's picture is in
`doc/floorplan.rst` (North-south derivative).

## Release 5.1

Release 5.1 mends three RTL defects of release 5.0 (`81072ef`).
`ring_out_valid` is gated by the ring reset, so it falls as soon as rst_n is
asserted and is low at power-up before the first clk_ring edge, and a frame
cut by rst_n can no longer end in a write at the next channel. The trim
registers its gain beside `offset * gain`, so every sample is trimmed with
one TRIM value. The slicer registers `h0` and `h1` with their multiples on
one edge and forms `q` from the taps that its decision used, so the
thresholds and `q` of a symbol come from one TARGET value. Each mend has a
unit test that fails on release 5.0's RTL (`make unit`, run `rtl-51`). No
port, data-path latency, memory size or limit changed, and a TRIM or TARGET
write now reaches the trim and the slicer one clk_1x edge after the copy
loads it.

The final stage now fails when SLVT cells exceed 35% of the instances, and
`make signoff` runs `make vt-share` on both outlines, with a planted fault
that swaps half the cells to SLVT (`b14d13b`, run `vt-51`). Both outlines
were laid out anew from the one synthesized netlist and closed at 0.9 ns
with the flow's stages (run `layout-51`). Every window of the DRC grid of both
outlines is clean, in seven sign-off draws and the project's deck run on the
rest (run `drc-51`).

Release 5.1 is commit `f8a34c9`. `make signoff SIGNOFF_ARGS=--release` in a
fresh clone of it with an empty build (run `signoff-52`, 117 min 29 s)
rebuilt both GDS byte for byte and passed as release runs under all four
configurations (30, 29, 30 and 29 checks, the record check among them), with
every project check passed on both layouts. Release 5.0's section and
figures, and release 4.0's, are in `doc/releases.rst`.

## Targets and results

The figures come from the sign-off runs with the record check in run
`signoff-51` (`make signoff SIGNOFF_ARGS=--record` at `731c51b` on the
layouts of run `layout-51`, both outlines and all four configurations) and
from the project's checks of the same run, unless the row names another run.
Release 5.0's are those of `signoff-50`, as `doc/releases.rst` gives them.
Power is split by `make power-split` on each run, and its register-file part
rests on the kit's placeholder register-file Liberty.

The block (190.08 x 97.20 um):

| target | limit | 5.1 at 1.0 ns | 5.1 at 0.9 ns | 5.0 at 1.0 ns | 5.0 at 0.9 ns | run (5.1) |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, faults 12 of 12; 30 as a release run | SIGNOFF PASS, 28 checks; 29 as a release run | SIGNOFF PASS, 29 checks, faults 11 of 11 | SIGNOFF PASS, 28 checks | `signoff-51`, `signoff-52` |
| power on the workload, TT | at most 34.39 mW (1.0 ns), 38.07 mW (0.9 ns) | 32.846 mW | 36.355 mW | 32.75 mW (-23.8%) | 36.25 mW (-23.8%) | `signoff-51` |
| power split: standard cells (clock network, registers, combinational), register files' Liberty, stated |  | 10.34 (2.16, 4.05, 4.13), 10.51, 12.00 mW | 11.45 (2.39, 4.49, 4.57), 11.53, 13.38 mW | 10.24 (2.22, 3.96, 4.06), 10.51, 12.00 mW | 11.35 (2.46, 4.39, 4.50), 11.53, 13.38 mW | `make power-split` |
| power in steady operation, samples 8,000 to 40,000 |  | 34.55 mW | 38.34 mW | 34.44 mW (-22.5%) | 38.22 mW (-22.5%) | `pw-51` (`make power-window`) |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | 1000 | 1000 | 1000 | bench |
| setup at SS, func / shift | 0; at 1.0 ns at least +36.4 ps | +116.9 / +962.6 ps | +19.9 / +962.6 ps | +116.9 / +966.8 ps | +19.9 / +966.8 ps | `signoff-51` |
| hold at FF, func / shift | 0, with 10 ps hold uncertainty | +9.1 / +9.1 ps | +9.1 / +9.1 ps | +9.5 / +9.5 ps | +9.5 / +9.5 ps | `signoff-51` |
| hold at SS, both modes | 0 | +27.6 ps | +27.6 ps | +27.8 ps | +27.8 ps | `signoff-51` |
| insertion, SS, min to max (skew) | clk_1x 350 ps, clk_h and clk_q 420 ps; skew 80 ps | clk_1x 227.1-244.0 (16.9), clk_h 226.4-251.1 (24.7), clk_q 225.3-255.1 (29.7) ps | the same tree | clk_1x 223.7-236.7 (13.1), clk_h 224.7-257.2 (32.4), clk_q 224.1-248.2 (24.1) ps | the same tree | `make clock-report` |
| insertion, FF, min to max (skew) |  | clk_1x 139.6-148.1 (8.5), clk_h 142.1-156.1 (14.0), clk_q 137.4-160.8 (23.4) ps | the same tree | clk_1x 135.8-147.9 (12.1), clk_h 141.7-159.1 (17.4), clk_q 138.8-153.9 (15.0) ps | the same tree | `make clock-report` |
| clock plan, with the 18 register-file pins | each domain within 20 ps of its mean at SS and FF, means within 40 ps | met; SS within -14.3/+15.4 ps, FF within 12.3 ps; pins -5.3 to +10.9 ps at SS | the same tree | met; SS within -15.9/+16.5 ps, FF within 8.9 ps; pins -9.6 to +0.4 ps at SS | the same tree | `make clock-report` |
| SLVT share | at most 35% | 15.6% (7,899 of 50,655) | the same | 13.0% (6,584 of 50,538) | the same | `make vt-share` |
| static IR drop, worst rail | 3% per rail | 0.95% (6.7 mV), leaving the SoC 2.05% | 1.05% (7.4 mV), leaving 1.95% | 0.95% (6.7 mV), leaving the SoC 2.05% | 1.05% (7.4 mV), leaving 1.95% | `signoff-51` |
| standard-cell area |  | 7,784.5 um² | the same | 7,797.4 um² | the same | `signoff-51` |
| placed cells / synthesized cells | within 2% of 50,397 plus the gates and buffers | 50,646 (+0.49%) / 44,781 | the same | 50,529 (+0.26%) / 45,354 | the same | `signoff-51` |
| wire length | beside 317,575 um | 310,155 um (-2.3%) | the same | 313,630 um (-1.2%) | the same | `signoff-51` |
| band utilization after placement | at most 60% each | west 53.6%, centre 52.2%, east 39.9% | the same | west 54.0%, centre 53.1%, east 39.0% | the same | `make check-floorplan` |
| spare cells, scan chains | about 1% in groups across the bands; balanced within one flop | 42 groups, 588 cells (14 / 19 / 9); 8 chains of 1,099 to 1,100 flops, 3 lock-up latches | the same | 42 groups, 588 cells (14 / 19 / 9); 8 chains of 1,094 to 1,095 flops, 3 lock-up latches | the same | `make check-floorplan` |
| line and branch coverage; mutants, all / control | 90%; 85% of 30, 70% of 20 | 97.7%, 97.7%; 26 of 30, 18 of 20 | the same | 97.7%, 97.7%; 26 of 30, 18 of 20 | the same | `signoff-51` |
| equivalence | the final netlist equals the RTL | sign-off's `equiv` and `rtl` passed; `make equiv-layout` proved | passed | sign-off's `equiv` and `rtl` passed; `make equiv` proved | passed | `signoff-51`, `equiv-51` |
| register-file clock edges | only on enabled cycles, every enabled cycle clocked | pass on the RTL and the routed netlist, 18 pins | period-independent | pass on the RTL and the routed netlist, 18 pins | period-independent | `rfclk-51` |
| DRC, LVS | clean | 141 of 200 windows clean in 7 draws, the other 59 clean by `make drc-rest`; LVS passed | the same layout | sign-off's 40 windows clean, LVS passed; the other 160 windows: `make drc-rest` fails on 33 GATE.S.1 markers (open) | the same layout | `signoff-51`, `drc-51` |

The north-south derivative (97.20 x 190.08 um):

| target | limit | 5.1 at 1.0 ns | 5.1 at 0.9 ns | 5.0 at 1.0 ns | 5.0 at 0.9 ns | run (5.1) |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, faults 15 of 15; 30 as a release run | SIGNOFF PASS, 28 checks; 29 as a release run | SIGNOFF PASS, 29 checks, faults 14 of 14 | SIGNOFF PASS, 28 checks | `signoff-51`, `signoff-52` |
| power on the workload, TT | at most 34.39 mW (1.0 ns), 38.07 mW (0.9 ns) | 32.711 mW | 36.205 mW | 32.58 mW (-24.3%) | 36.06 mW (-24.3%) | `signoff-51` |
| power split: standard cells (clock network, registers, combinational), register files' Liberty, stated |  | 10.20 (1.98, 4.07, 4.15), 10.51, 12.00 mW | 11.29 (2.19, 4.51, 4.60), 11.53, 13.38 mW | 10.06 (2.09, 3.96, 4.01), 10.51, 12.00 mW | 11.15 (2.31, 4.39, 4.44), 11.53, 13.38 mW | `make power-split` |
| power in steady operation, samples 8,000 to 40,000 |  | 34.41 mW | 38.18 mW | 34.29 mW | 38.04 mW | `pw-51` |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | 1000 | 1000 | 1000 | bench |
| setup at SS, func / shift | 0; at 1.0 ns at least +36.4 ps | +128.1 / +962.0 ps | +31.1 / +962.0 ps | +122.7 / +938.1 ps | +25.7 / +938.1 ps | `signoff-51` |
| hold at FF, func / shift | 0, with 10 ps hold uncertainty | +2.5 / +9.7 ps | +2.5 / +9.7 ps | +9.4 / +9.4 ps | +9.4 / +9.4 ps | `signoff-51` |
| hold at SS, both modes | 0 | +20.9 ps | +20.9 ps | +29.6 ps | +29.6 ps | `signoff-51` |
| insertion, SS, min to max (skew) | clk_1x 350 ps, clk_h and clk_q 420 ps; skew 80 ps | clk_1x 223.6-248.1 (24.5), clk_h 227.7-258.6 (30.9), clk_q 231.6-252.7 (21.1) ps | the same tree | clk_1x 237.2-256.9 (19.7), clk_h 235.6-260.2 (24.6), clk_q 241.2-261.2 (20.0) ps | the same tree | `make OUTLINE=ns clock-report` |
| insertion, FF, min to max (skew) |  | clk_1x 136.4-152.3 (15.9), clk_h 143.2-158.2 (15.0), clk_q 141.8-156.0 (14.2) ps | the same tree | clk_1x 146.0-158.0 (12.1), clk_h 145.6-162.4 (16.9), clk_q 147.6-160.6 (13.1) ps | the same tree | `make OUTLINE=ns clock-report` |
| clock plan, with the 18 register-file pins | each domain within 20 ps of its mean at SS and FF, means within 40 ps | met; SS within -16.2/+14.7 ps, FF within 8.8 ps; pins -11.9 to +12.9 ps at SS | the same tree | met; SS within -11.8/+12.7 ps, FF within 9.4 ps | the same tree | `make OUTLINE=ns clock-report` |
| SLVT share | at most 35% | 14.7% (7,453 of 50,575) | the same | 11.3% (5,674 of 50,335) | the same | `make OUTLINE=ns vt-share` |
| static IR drop, worst rail | 3% per rail | 1.01% (7.1 mV), leaving the SoC 1.99% | 1.12% (7.8 mV), leaving 1.88% | 1.01% (7.1 mV), leaving the SoC 1.99% | 1.12% (7.8 mV), leaving 1.88% | `signoff-51` |
| standard-cell area |  | 7,796.6 um² | the same | 7,758.6 um² | the same | `signoff-51` |
| placed cells / synthesized cells | within 2% of 50,061 plus the gates and buffers | 50,566 (+1.01%) / 44,781 | the same | 50,326 (+0.53%) / 45,354 | the same | `signoff-51` |
| wire length | beside 309,241 um | 308,775 um (-0.2%) | the same | 311,178 um (+0.6%) | the same | `signoff-51` |
| band utilization after placement | at most 60% each | south 49.7%, centre 55.8%, north 39.8% | the same | south 49.4%, centre 56.1%, north 39.3% | the same | `make OUTLINE=ns check-floorplan` |
| spare cells, scan chains | about 1% in groups across the bands; balanced within one flop | 42 groups, 588 cells (14 / 19 / 9); 8 chains of 1,099 to 1,100 flops, 3 lock-up latches | the same | 42 groups, 588 cells (14 / 19 / 9); 8 chains of 1,094 to 1,095 flops, 3 lock-up latches | the same | `make OUTLINE=ns check-floorplan` |
| line and branch coverage; mutants, all / control | 90%; 85% of 30, 70% of 20 | 97.7%, 97.7%; 26 of 30, 18 of 20 | the same | 97.7%, 97.7%; 26 of 30, 18 of 20 | the same | `signoff-51` |
| equivalence | the final netlist equals the RTL | sign-off's `equiv` and `rtl` passed; `make OUTLINE=ns equiv-layout` proved | passed | sign-off's `equiv` and `rtl` passed; `make OUTLINE=ns equiv-layout` proved | passed | `signoff-51`, `equiv-51` |
| register-file clock edges | only on enabled cycles, every enabled cycle clocked | pass on the routed netlist, 18 pins | period-independent | pass on the routed netlist, 18 pins | period-independent | `rfclk-51` |
| DRC, LVS | clean | 141 of 200 windows clean in 7 draws, the other 59 clean by `make OUTLINE=ns drc-rest`; LVS passed | the same layout | sign-off's 40 windows clean, LVS passed; the other 160 windows: `make OUTLINE=ns drc-rest` fails on 1 GATE.ACTIVE.S.4 marker (open) | the same layout | `signoff-51`, `drc-51` |

Runs and commits: `layout-51`, `vt-51`, `equiv-51`, `rfclk-51`, `pw-51`,
`hold-path-51` and `drc-51` are on the layouts that `b14d13b` builds (the
RTL of `81072ef`, the flow of `b14d13b`), `signoff-51` ran at `731c51b`,
which adds documents only, and wrote the record committed in `f8a34c9`.
`signoff-52` ran in a fresh clone of `f8a34c9`, and `ci-52` at `932659e`.
Every run has its row in `runs/README.rst`, and
`runs/release-5.1.rst` is the record.

## Rebuilding a release

Every release rebuilds from its own commit, in a checkout of its own with an
empty `build/`:

| release | commit | rebuild |
|---|---|---|
| 5.1 | `f8a34c9` | `make signoff SIGNOFF_ARGS=--release` (both outlines, all four configurations as release runs with the record check; run `signoff-52`) |
| 5.0 | none | not rebuilt as a release run; its record run `signoff-50` ran at `466f6c4` in the working build |
| 4.0 | `7aba3d9` | `make signoff SIGNOFF_ARGS=--release` (both outlines, all four configurations as release runs with the record check) |
| 3.0 | `df2310e` | `make signoff` (both configurations), then `signoff run signoff/zanzibar_prml.toml --release` and `signoff run signoff/zanzibar_prml_fast.toml --release` |
| 2.0 | `bec0aa4` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |
| 1.2 | `fc01c28` | `make signoff`, then `signoff run signoff/zanzibar_prml_eco.toml --release` |
| 1.1 | `31be9a9` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |
| 1.0 | `e6168d1` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |

For example:

    git worktree add ../zanzibar-prml-1.1 31be9a9
    cd ../zanzibar-prml-1.1
    make signoff

The lock holds the power goal of release 5.0 in all four limits files, the
derivative's limits and each outline's die width and height from release 4.0
on, the 0.9 ns grade's limits from release 3.0 on,
and the testbench of release 1.2 (release 1.1's with the checks of F1 to
F4), so the sign-off command's lock check fails in the checkouts of the older
releases. At `7aba3d9` (release 4.0, run `lock-50`)
`signoff run signoff/zanzibar_prml.toml --only lock` reports
`FAIL lock 2 of 3 items passed` with
`4 of 41 locked files are missing or changed: signoff/zanzibar_prml.limits.toml, signoff/zanzibar_prml_fast.limits.toml, signoff/zanzibar_prml_ns.limits.toml, signoff/zanzibar_prml_ns_fast.limits.toml`,
and release 4.0's layouts fail the power goal under all four configurations
(run `power-40`, `runs/release-5.0.rst`); its other checks are recorded in
`runs/release-4.0.rst`. At `df2310e` (release 3.0, run `lock-40`) it reports
`4 of 41 locked files are missing or changed: signoff/zanzibar_prml.limits.toml, signoff/zanzibar_prml_fast.limits.toml, signoff/zanzibar_prml_ns.limits.toml, signoff/zanzibar_prml_ns_fast.limits.toml`,
and release 3.0's other checks are recorded in `runs/release-3.0.rst`.
Before release 4.0's lock (run `lock-30`), `signoff run signoff/zanzibar_prml.toml --only lock` reports
`FAIL lock 2 of 3 items passed` with
`1 of 39 locked files are missing or changed: signoff/zanzibar_prml_fast.limits.toml`
at `bec0aa4`, and with
`2 of 39 locked files are missing or changed: signoff/zanzibar_prml_fast.limits.toml, tb/zanzibar_prml_tb.sv`
at `fc01c28`, `31be9a9` and `e6168d1` (at `fc01c28`,
`signoff/zanzibar_prml_eco.toml` reports `1 of 2 items passed` with the same
files, and that its limits are its own). Every other check of those
releases is as their records give (`runs/release-2.0.rst`,
`runs/signoff.rst`, `runs/eco.rst`), and run `rebuild-1.1` rebuilt release
1.1's GDS byte for byte.

## Hand-off

The hand-off is the folder that `make views` writes, `build/flow/views/`.
The layout, abstract, netlist, timing models and parasitics do not depend on
the period and are handed off once. The constraints and the crossing tables
are written for each grade, and the 0.9 ns grade's carry `fast` after the
base name. The grades differ only in clk_1x's period and setup uncertainty,
which the constraints read as the mode variables `CLK_1X_PERIOD` and
`CLK_1X_SETUP_UNCERTAINTY` (1000 and 30 ps for the block, 900 and 27 ps for
the grade).

| file | content |
|---|---|
| `zanzibar_prml.gds` | layout, the register files as empty cells |
| `zanzibar_prml.lef` | abstract: outline, pins, M8 supply straps, blockages |
| `zanzibar_prml.v` | netlist without fillers and taps |
| `zanzibar_prml_SS.lib`, `zanzibar_prml_FF.lib` | functional timing models, never more slack than the flat block |
| `zanzibar_prml_SS.spef`, `zanzibar_prml_FF.spef` | extracted parasitics |
| `zanzibar_prml_func_SS.sdc`, `zanzibar_prml_func_FF.sdc` | functional constraints of the block, port budgets resolved |
| `zanzibar_prml_shift_SS.sdc`, `zanzibar_prml_shift_FF.sdc` | shift constraints of the block, scan budgets resolved |
| `zanzibar_prml_fast_func_SS.sdc`, `zanzibar_prml_fast_func_FF.sdc` | functional constraints of the 0.9 ns grade |
| `zanzibar_prml_fast_shift_SS.sdc`, `zanzibar_prml_fast_shift_FF.sdc` | shift constraints of the 0.9 ns grade |
| `crossing_table_SS.rst`, `crossing_table_FF.rst` | the crossing table of clk_1x, clk_h and clk_q, block |
| `crossing_table_fast_SS.rst`, `crossing_table_fast_FF.rst` | the same for the 0.9 ns grade |

The north-south derivative hands off its own folder, `build/flow_ns/views/`
(`make OUTLINE=ns views`), with the same files named after
`zanzibar_prml_ns` and `crossing_table_ns` (`zanzibar_prml_ns.lef`,
`zanzibar_prml_ns_fast_func_SS.sdc`, `crossing_table_ns_fast_SS.rst`). The
cell in its LEF, Liberty, netlist and GDS keeps the name `zanzibar_prml`,
because an SoC takes one outline. The view check takes each pin's edge from
the outline's pin regions in `flow/outline_<name>.tcl`.

`doc/integration.rst` gives the SoC-level constraints of the formatter port,
the clock insertion that the models hold, and the IR budget of each grade.
The spare cells for a metal-only change are listed in `doc/floorplan.rst`.

## Closed and open

Every sign-off target of the tables is met under all four configurations,
the power goal among them, and `signoff/pending` holds no row of any
configuration. The project's own items stand there under the name `plan`,
which the sign-off command does not read.

- Standard cells (`plan:standard_cell_power`). Release 5.0's power report
  points at about 1.4 mW of standard-cell power at 1.0 ns that could be cut
  at its cause, mostly enabled registers that synthesis left with their hold
  multiplexers and no clock gate (`runs/release-5.0.rst`, Standard cells).
  None of it was changed, and why synthesis left those registers ungated is
  not known.
- The register-file saving rests on the kit's placeholder register-file
  Liberty, with one clock-edge energy and one leakage for all three sizes.
  In steady operation the history files are enabled on nearly every cycle,
  and over samples 8,000 to 40,000 the block draws 34.55 and 38.34 mW and
  the derivative 34.41 and 38.18 mW, 0.02 to 0.27 mW above the figures of
  the goals, which are set on the whole workload.
- DRC windows (`plan:drc_windows`, `tool:`). The sign-off command checks 40
  of the die's 200 windows a run, drawn weighted by cell count. On release
  5.1's layouts seven draws (the default and seeds 1 to 6) checked 141
  windows of each outline, all clean, and the project's run of the kit deck
  on the other 59 (`make drc-rest`, learning the rules that sign-off passes
  from those draws) found no marker of a judged rule on either (run
  `drc-51`). The whole grid rests on the project's deck run for those
  windows, not on the sign-off command.
- Equivalence against the RTL (`tool:`). The equivalence checker reads a
  synthesized clock gate as an enable only where its clock comes from a
  clock input through buffers, inverters and clock gates, traced before the
  job's constants apply, so the test clock mux in front of every gate leaves
  the job undecided (`make equiv-gate-case`, run `eqgate-30`, and again
  with the same version at releases 5.0 and 5.1, runs `equiv-50` and
  `equiv-51`).
  `make equiv-rtl` holds `scan_mode` at 0, folds the two muxes into buffers
  of their functional clocks and proves the synthesized netlist, with the
  register-file gates, against the RTL (`runs/equivalence_gate.rst`). Scan
  mode rests on `make equiv-layout` on each outline's placed netlist, the
  scan shift and sign-off.
- Hold. The worst hold at FF is +9.1 ps on the block and +2.5 ps on the
  derivative (func mode, the ADC input `adc_data[1]` to the trim's port
  register through one hold buffer, run `hold-path-51`), with the 10 ps hold
  uncertainty already taken off.
- The formatter's ready input keeps +985.7 ps at the block's port (SS,
  1.0 ns) and +1,156.2 ps at the derivative's, since it also enables the
  FIFO's read gate. The derivative's FIFO reads span 34.0 um against the
  block's 18.0 um (`make bus-lengths`), since register files are never
  flipped. The port passes
  at the SoC's test top at both clk_q periods (`signoff-51`).
- The SoC grid's share of the 3% rail limit is 1.95% for the block at
  0.9 ns and 1.88% for the derivative (`doc/integration.rst`), so a grid
  sized for the block no longer serves the derivative at 0.9 ns.
- F1 changes what software sees. After rst_n and after a clk_q soft reset,
  clk_q writes and clk_q snapshots are refused for up to 600 ns, until the
  level fill has ended. Software reads SNAP[10] or retries on a refused
  reply (`doc/interface.rst`).
- Six mutants survive on the RTL (3, 18, 20, 29, 90 and 100 of the draw),
  the same changes as on releases 1.1 to 5.0 and under all four
  configurations, each argued in `doc/verification.rst`.
- The locked cells bar of 100,000 is a ceiling at twice the planned 50,000,
  and `make breakdown` measures the planned size.
- Power and IR rest on the stated register-file figures as well.

`runs/` holds the table of runs, the records of the runs that decided
something, and `runs/signoff.csv`, the figures that sign-off compares later
runs against, release 5.1's under all four configurations (`signoff-51`).
The `zanzibar_prml_eco` rows are release 1.2's record, which no
configuration on main reads.

## Building

`make` rebuilds everything from the committed files into `build/`: the
layout, hand-off and floorplan check of the block (`build/flow/`) and of the
north-south derivative (`build/flow_ns/`), each to its end whatever the other
gave. Every other target works on one outline, the block unless
`OUTLINE=ns` is given, and keeps that outline's results apart: the
derivative's scan shift, div_sync and formatter port runs go to
`build/scan_ns/`, `build/div_sync_ns/` and `build/soc_port_ns/`, its worst-path
tables and crossing tables to `build/flow_ns/reports/`, and its DRC window
records to `build/signoff/drc_windows_ns.rst` and `drc_rest_ns.rst`. Both
layouts are closed at clk_1x 0.9 ns.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitching, spare cells, repair |
| `make cts`, `make groute` | clock tree, hold at SS and FF, global routing |
| `make route`, `make finish`, `make gds` | detailed routing with its repairs, fill, final netlist and SPEF, GDS |
| `make views` | the hand-off folder: LEF, netlist, Liberty and SPEF (SS, FF), SDC of both modes at each corner and grade, the crossing tables and the GDS, then its check under each grade, which also holds each model's port slacks against the flat block's and the SDC to the grade's clk_1x period and uncertainty (`make check-views` alone) |
| `make crossing-table`, `make clock-report` | the crossing tables at SS and FF under both grades; the insertion and skew figures and the clock plan check (fails a layout outside the plan or the limits) |
| `make worst-paths` | the worst setup path of each path group at SS and the worst hold path at FF in both modes, with depth, cell and wire delay and skew, one table a grade (`build/flow/reports/worst_paths.rst`, `worst_paths_fast.rst`); it stops when a register sees no clock |
| `make hold-path` | the worst hold path of one mode and corner (`HOLD_MODE`, `HOLD_CORNER`, shift and FF by default) cell by cell, hold buffers marked, with the clock arrival at its launch and capture ends and the hold requirement; `HOLD_FROM` and `HOLD_TO` narrow it to a port, pin or instance, and `HOLD_NETLIST` and `HOLD_SPEF` point it at another layout |
| `make check-floorplan`, `make scan-shift`, `make four-state` | the project's own floorplan, scan and reset checks |
| `make random-init`, `make div-sync`, `make soc-port` | the reset from random register values; the clk_q phase after div_sync on the RTL and the routed netlist, at clk_1x 1.0 and 0.9 ns (runs `rtl`, `netlist`, `netlist_SS`, `netlist_FF` and `rtl_fast`, `netlist_fast`, `netlist_fast_SS`, `netlist_fast_FF`); the formatter port's SoC constraints at a test top, at both grades' clk_q periods |
| `make equiv-layout`, `make equiv-rtl`, `make equiv` | the placed netlist against the synthesized one; the synthesized netlist against the RTL; both |
| `make early` | sign-off's early checks under both configurations |
| `make endpoint-table ENDPOINTS_BEFORE=...` | the setup endpoints that fail in one sign-off timing table, by unit, with their slack in another (`ENDPOINTS_AFTER`, by default the 0.9 ns grade's func SS table) |
| `make bus-lengths` | the distance that each main bus of the outline's placed DEF spans (level copy, coefficients, delay-line, survivor, history and FIFO traffic) |
| `make breakdown` | cell count and area of the synthesized, placed and final netlists by unit, kind and origin |
| `make power-split SPLIT_RUN=build/signoff/<configuration>` | one sign-off run's power split into standard cells by group and unit, the register files' Liberty power by instance and the stated figures, failing unless they add up to its report (`$(BUILD)/reports/power_split_<configuration>.rst`) |
| `make power-window` | the routed netlist's power at TT from its own activity under the workload, over samples 8,000 to 40,000 and over the whole run, split as above; `POWER_GRADE=fast` for 0.9 ns (`$(BUILD)/reports/power_window.rst`, `power_window_fast.rst`) |
| `make rf-clocks` | the clock edges at the 18 register-file clock pins against their ports' enabled cycles, on the RTL and the routed netlist under the workload (`build/rf_clocks/`) |
| `make vt-share` | the SLVT share of the outline's final DEF, fill and taps aside, against the 35% target; the final stage fails past it too |
| `make function`, `make unit` | sign-off's bench, coverage and mutant checks; the unit testbenches |
| `make signoff` | for each outline in turn (`make OUTLINE=ns signoff-outline` for one): rebuilds what changed, the views, crossing tables and floorplan check, runs the routed layout through the sign-off command under the 1.0 ns configuration and then the 0.9 ns one, one run at a time, then the clock report at SS and FF (failing a layout outside the clock plan), the scan shift on the routed netlist, div_sync, formatter port, worst-path and SLVT share checks; then the four-state and random-start checks of the RTL once. Every step runs whatever an earlier one gave, the failed ones are named at the end, and any failure makes the exit status nonzero |
| `make outline-swap` | review H1: `signoff run --only placement,goals -v` under every configuration on each outline's placed DEF (`-D layout_def=`), with sign-off's die area, width and height lines; the outlines have the same area, so only the width or height tells them apart |
| `make equiv-gate-case` | the one-gate case of the equivalence checker's limit on clock gates |
| `make drc-windows` | which of the die's DRC windows the outline's default sign-off run and its seeded DRC draws in `build/signoff/` have checked (`drc_seedN` for the block, `drc_ns_seedN` for the derivative) |
| `make drc-rest` | runs the kit's DRC deck on the windows that no draw checked and judges every rule that passing draws never showed (`build/signoff/drc_rest.rst`) |
| `make ci` | what CI runs: bench, coverage and mutants, the unit benches, the random-start reset and the RTL equivalence once; then for each outline placement, the floorplan check, the placed netlist's equivalence and the early checks under both of its configurations |

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` (19 min 11 s in run `ci-52`, beside a release run, and 12 min
27 s in `ci-42` on release 4.0's record commit `6740077`). A release is checked with
`make signoff SIGNOFF_ARGS=--release`, which makes every sign-off run a
release run.

The project needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence
tools that `tools/README.rst` lists with their versions. Everything that names
those four tools is in `tools/`.

## Documents

- `doc/specification.rst`: arithmetic, clocking, crossings, memories and the
  RTL freeze, with the unit chapters `doc/unit_frontend.rst`,
  `doc/unit_detector.rst`, `doc/unit_adapt.rst` and `doc/unit_model.rst`
- `doc/interface.rst`: ports, formatter and ADC timing, register map, resets
- `doc/floorplan.rst`, `doc/clock_tree.rst`: outline, macros, pins, power grid, clocks
- `doc/integration.rst`: hand-off views, clock insertion, crossings, IR budget
- `doc/design_review.rst`: review findings with the test or run for each
- `doc/verification.rst`: the testbench's runs and what each covers
- `doc/releases.rst`: releases 1.0 to 5.0, their changes, figures and runs
