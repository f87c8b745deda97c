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
on the block by clock gates at one clock root. The block is one flat level
with nine register-file macros.

<img src="runs/release-3.0/layout.png" alt="routed layout of release 3.0" width="600">

The picture is the routed block (`make image-final` on the layout of run
`signoff-30-fast`). Survivor register files sit on the north edge of the
centre band, level-history and FIFO register files to the north-east and
delay-line register files on the south edge. ADC pins are west, formatter
pins east, and ring, scan and reset pins south. Outline, pins, macro places,
power grid and scan plan are release 2.0's, and the 42 spare-cell groups are
placed anew on the new placement.

## Release 3.0

Release 3.0 adds a speed grade at clk_1x 0.9 ns (1.11 GHz, 1.67 Gb/s) to the
block at 1.0 ns. Both are one layout, closed at 0.9 ns and signed off twice:
under `signoff/zanzibar_prml.toml` at the block's 1.0 ns and under
`signoff/zanzibar_prml_fast.toml` at 0.9 ns, whose design file
`design_fast.json` gives the testbench, the gate-level runs, the mutants and
the power workload their 0.9 ns clock. The RTL and the testbench are release
2.0's. The release is commit `df2310e`, and its layout that of commit
`a981450` (GDS `da9ec22551f5`), which no later commit changes. The constraints read
clk_1x's period and setup uncertainty as mode variables, and the flow is
driven by the 0.9 ns constraints at every stage.

On release 2.0's layout the grade failed 151 setup endpoints (run
`slack-30-before`). Driving synthesis and every layout stage by the 0.9 ns
constraints shortened them inside their stages, by shallower mapping,
sizing and Vt choice, with no RTL change and no stage added. The
`u_surv_ram` rows are the clk_h write data of the survivor register files,
the others are clk_1x endpoints.

| unit | failing at 0.9 ns on 2.0 | worst on 2.0 | failing on 3.0 | worst of the same endpoints on 3.0 |
|---|---|---|---|---|
| `u_frontend.u_fir` | 58 | -60.6 ps | 0 | +38.8 ps |
| `u_timing.u_filter` | 24 | -52.5 ps | 0 | +25.3 ps |
| `u_timing.u_nco` | 20 | -49.7 ps | 0 | +29.5 ps |
| `u_timing.u_interp` | 18 | -60.6 ps | 0 | +35.7 ps |
| `u_frontend.u_trim` | 11 | -57.3 ps | 0 | +44.0 ps |
| `u_timing.u_detect` | 7 | -55.9 ps | 0 | +20.8 ps |
| `u_timing.u_slicer` | 5 | -45.7 ps | 0 | +35.5 ps |
| `u_detector.u_surv_ram0` | 2 | -10.5 ps | 0 | +248.1 ps |
| `u_detector.u_surv_ram1` | 2 | -18.8 ps | 0 | +246.2 ps |
| `u_detector.u_surv_ram2` | 2 | -18.8 ps | 0 | +228.5 ps |
| `u_detector.u_surv_ram3` | 2 | -20.9 ps | 0 | +231.8 ps |
| all | 151 | -60.6 ps | 0 | +20.8 ps |

`runs/release-3.0/endpoints.rst` (`make endpoint-table`) gives the table and
`runs/release-3.0.rst` the paths behind it.

## Targets and results

Release 3.0's figures come from the sign-off runs with the record check on the
layout of `a981450`, `signoff-30-block` (`signoff/zanzibar_prml.toml`,
1.0 ns, configuration of `f0571b3`) and `signoff-30-fast`
(`signoff/zanzibar_prml_fast.toml`, 0.9 ns, at `6823e3e`), and from the
project's checks in run `signoff-31` (`make signoff` in a fresh checkout of
`df2310e` with an empty build, which rebuilt the same layout), unless the
row names another run. `drc-30` ran on signoff-30-block's build, `release-8`
on signoff-31's, and `ci-30` on a fresh clone of `be87bca`. Release 2.0's
figures are from `signoff-20` (layout of `bc27e92`) and `signoff-21`
(`bec0aa4`), as `doc/releases.rst` gives them. The limits are the block's, and the grade's differ
only in its periods and setup uncertainty.

| target | limit | 3.0 at 1.0 ns | 3.0 at 0.9 ns | 2.0 at 1.0 ns | run (3.0) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the record check; `--release` SIGNOFF PASS, nothing open | SIGNOFF PASS, 28 checks; 29 with the record check; `--release` SIGNOFF PASS, nothing open | SIGNOFF PASS; `--release` nothing open | `signoff-30-block`, `signoff-30-fast`, `signoff-31`, `release-8` |
| outline goal | die area at most 18,476 um² | 18,475.8 um² (190.08 x 97.20 um) | the same | the same | `signoff-30-block` |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | 1000 | 1000 | both (bench) |
| setup at SS, func / shift | 0; at 1.0 ns at least release 2.0's +36.4 ps | +117.8 / +957.9 ps | +20.8 / +957.9 ps | +36.4 / +960.2 ps | both |
| hold at FF, func / shift | 0; at least +4.6 ps | +9.5 / +7.6 ps | +9.5 / +7.6 ps | +9.4 / +9.5 ps | both |
| hold at SS, both modes | 0 | +27.3 ps | +27.3 ps | +27.2 ps | both |
| insertion, SS, min to max | clk_1x 350 ps, clk_h and clk_q 420 ps | clk_1x 238.6-255.7, clk_h 231.6-259.5, clk_q 229.9-256.5 ps | the same tree | clk_1x 214.9-236.2, clk_h 218.1-251.2, clk_q 210.3-244.4 ps | `signoff-31` (`make clock-report`) |
| insertion, FF, min to max | | clk_1x 144.9-158.7, clk_h 143.0-160.3, clk_q 141.4-157.0 ps | the same tree | clk_1x 129.5-144.2, clk_h 133.4-160.2, clk_q 133.8-153.1 ps | `signoff-31` |
| skew within each domain, SS / FF | 80 ps | clk_1x 17.2 / 13.8, clk_h 28.0 / 17.2, clk_q 26.6 / 15.6 ps | the same tree | 21.3 / 14.7, 33.1 / 26.8, 34.1 / 19.3 ps | `signoff-31` |
| clock plan, each domain about its mean, SS / FF | 20 ps | SS clk_1x +11.4/-5.8, clk_h +12.4/-15.5, clk_q +15.8/-10.9 ps; FF within 9.6 ps | the same tree | SS within 18.6 ps, FF within 13.8 ps | `signoff-31` |
| skew between domains at exchanging flops, SS | 80 ps; plan: means within 40 ps | at most 17.9 ps (clk_h to clk_q); means within 7.4 ps | the same tree | 35.5 ps; 17.2 ps | `signoff-31` |
| skew, sign-off figure | (no bar) | 120.7 ps (clk_scan between branches, chains cross only through lock-up latches) | the same | 113.8 ps | `signoff-30-block` |
| port registers against the mean arrival | sign-off's bar | passed, `port_skew_ns` 101.7 ps | passed | passed, 90.6 ps | both |
| SLVT share | at most 35% of instances | 12.4% (6,242 of 50,406) | the same | 9.0% | `signoff-31` (final stage report) |
| static IR drop, VDD | 3% per rail | 2.12% (14.9 mV) | 2.35% (16.4 mV) | 2.12% (14.9 mV) | both |
| power on the workload, TT | 1.0 ns: within 5% of 42.77 mW | 42.99 mW (+0.5%) | 47.59 mW | 42.77 mW | both |
| standard-cell area | | 7,779.5 um² | the same | 7,676.0 um² | `signoff-30-block` |
| placed cells (fill and taps aside) / synthesized cells | about 50,000 | 50,397 with 588 spare cells / 45,189 | the same | 49,595 / 44,560 | `signoff-30-block` |
| wire length | | 317,575 um | the same | 310,727 um | `signoff-30-block` |
| crossings among clk_1x, clk_h, clk_q | single cycle, no exception | five relations with paths, all single-cycle, no exception; worst setup +483.5 ps (clk_q to clk_1x, SS), worst hold +15.7 ps (clk_1x to clk_h, FF) | the same relations; worst setup +386.5 ps (clk_q to clk_1x, SS), worst hold +15.7 ps | worst setup +400.6 ps, hold +17.7 ps | `signoff-31` (`make crossing-table`) |
| DRC, LVS | clean | 0 violations in the default draw and seeds 1 to 20 (171 of 200 windows); the other 29 windows checked only by the project's run of the kit deck, no marker of a judged rule (`runs/drc_windows_30.rst`); LVS passed | the same layout | 0 in 167 windows, LVS passed | `signoff-30-block`, `drc-30` |
| equivalence | the final netlist equals the RTL | sign-off's `equiv` and `rtl` checks passed; `make equiv-rtl` proves the synthesized netlist against the RTL in CI | passed | passed | both, `ci-30` |
| line and branch coverage | 90% | 97.7% and 97.7% | 97.7% and 97.7% | 97.7% and 97.7% | both |
| mutants, all / control | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | both |
| timing models against the flat block | never more slack | every port at least 3.43 ps (SS) and 3.78 ps (FF) below for setup, 7.16 ps and 4.75 ps for hold | the same under the grade's SDC | 2.99 ps (setup), 4.40 ps (hold) | `signoff-31` (`make views`) |
| spare cells, scan chains | about 1% in groups; balanced | 42 groups, 588 cells, in the three bands in proportion to their logic; 8 chains of 1,094 to 1,095 flops, 3 lock-up latches | the same | 588 cells; 1,094 to 1,095 flops | `signoff-31` (`make check-floorplan`) |
| scan shift, four-state reset, random start (seeds 1 to 8) | pass | pass (8 chains, 8,757 flops); pass; pass | period-independent | pass | `signoff-31` |
| clk_q phase after div_sync, formatter port | pass at each period | pass on the RTL and the routed netlist, zero delay and SDF at SS and FF | the same at 0.9 ns | pass at 1.0 ns | `signoff-31` (`make div-sync`) |
| formatter port at the SoC | positive slack | every port positive at SS and FF on both test tops, and the flat block's own port slacks positive | the same at clk_q 3.6 ns | pass | `signoff-31` (`make soc-port`) |
| worst paths | a clock at every register | a rising edge at all 8,803 register clock pins in both modes at SS and FF | the same | 8,803 pins | `signoff-31` (`make worst-paths`) |
| planted faults of the project's own checks | each caught | 9 of 9 | (run under the block's configuration) | 9 of 9 | `signoff-30-block` |

## Rebuilding a release

Every release rebuilds from its own commit, in a checkout of its own with an
empty `build/`:

| release | commit | rebuild |
|---|---|---|
| 3.0 | `df2310e` | `make signoff` (both configurations), then `signoff run signoff/zanzibar_prml.toml --release` and `signoff run signoff/zanzibar_prml_fast.toml --release` |
| 2.0 | `bec0aa4` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |
| 1.2 | `fc01c28` | `make signoff`, then `signoff run signoff/zanzibar_prml_eco.toml --release` |
| 1.1 | `31be9a9` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |
| 1.0 | `e6168d1` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |

For example:

    git worktree add ../zanzibar-prml-1.1 31be9a9
    cd ../zanzibar-prml-1.1
    make signoff

The lock holds the 0.9 ns grade's limits from release 3.0 on, and the
testbench of release 1.2 (release 1.1's with the checks of F1 to F4), so the
sign-off command's lock check fails in the checkouts of the older releases
(run `lock-30`). `signoff run signoff/zanzibar_prml.toml --only lock` reports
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

Every target of the table is met on release 3.0's layout under both
configurations, and `signoff/pending` holds no row of either. The project's
own items stand there under the name `plan`, which the sign-off command does
not read.

- DRC windows (`tool:`). The sign-off command checks 40 of the die's 200
  windows a run, drawn weighted by cell count, so seeded draws rarely reach
  the sparse windows between the register files. On release 3.0 the default
  draw and seeds 1 to 20 reached 171 windows, all clean. The other 29 were
  checked only by `make drc-rest`, the project's own run of the kit flow's
  deck, which found no marker of a judged rule (`runs/drc_windows_30.rst`).
- Equivalence against the RTL (`tool:`). The equivalence checker reads a
  synthesized clock gate as an enable only where its clock comes from a
  clock input through buffers, inverters and clock gates, traced before the
  job's constants apply, so the test clock mux in front of every gate leaves
  the job undecided. `make equiv-gate-case` still shows it (run `eqgate-30`:
  inconclusive as synthesized, equivalent with the mux folded).
  `make equiv-rtl` holds `scan_mode` at 0, folds the two muxes into buffers
  of their functional clocks and proves the synthesized netlist against the
  RTL (`runs/equivalence_gate.rst`). Scan mode rests on `make equiv-layout`,
  the scan shift and sign-off.
- The worst hold is +7.6 ps (shift, FF, `scan_in[2]` into a FIR partial-sum
  scan input), 1.9 ps less than release 2.0's and above the release's
  +4.6 ps floor. The cause was not traced.
- The SoC grid's share of the 3% rail limit is 0.65% at the 0.9 ns grade,
  against 0.88% at 1.0 ns (`doc/integration.rst`). A grid sized for release
  2.0 reaches 3.23% at the grade.
- F1 changes what software sees. After rst_n and after a clk_q soft reset,
  clk_q writes and clk_q snapshots are refused for up to 600 ns, until the
  level fill has ended. Software reads SNAP[10] or retries on a refused
  reply (`doc/interface.rst`).
- Six mutants survive on the RTL (3, 18, 20, 29, 90 and 100 of the draw),
  the same changes as on releases 1.1 to 2.0 and under both configurations,
  each argued in `doc/verification.rst`.
- The locked cells bar of 100,000 is a ceiling at twice the planned 50,000,
  and `make breakdown` measures the planned size.
- Power and IR rest on the stated register-file figures.
- The swapped-scan-inputs fault takes its two flops from the stitched
  chains, the first flops of chains 2 and 5 traced from `scan_in[2]` and
  `scan_in[5]`, so its line `scan_in[2] arrives at scan_out[5]` holds on
  any placement. It named two flops before, and its line followed the
  stitching (`scan_out[6]` on release 3.0, `scan_out[7]` before).

`runs/` holds the table of runs, the records of the runs that decided
something, and `runs/signoff.csv`, the figures that sign-off compares later
runs against: release 3.0's under both configurations. The
`zanzibar_prml_eco` rows are release 1.2's record, which no configuration on
main reads.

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
| `make breakdown` | cell count and area of the synthesized, placed and final netlists by unit, kind and origin |
| `make function`, `make unit` | sign-off's bench, coverage and mutant checks; the unit testbenches |
| `make signoff` | for each outline in turn (`make OUTLINE=ns signoff-outline` for one): rebuilds what changed, the views, crossing tables and floorplan check, runs the routed layout through the sign-off command under the 1.0 ns configuration and then the 0.9 ns one, one run at a time, then the clock report at SS and FF (failing a layout outside the clock plan), the scan shift on the routed netlist, div_sync, formatter port and worst-path checks; then the four-state and random-start checks of the RTL once. Every step runs whatever an earlier one gave, the failed ones are named at the end, and any failure makes the exit status nonzero |
| `make outline-swap` | review H1: `signoff run --only placement,goals -v` under every configuration on each outline's placed DEF (`-D layout_def=`), with sign-off's die area, width and height lines; the outlines have the same area, so only the width or height tells them apart |
| `make equiv-gate-case` | the one-gate case of the equivalence checker's limit on clock gates |
| `make drc-windows` | which of the die's DRC windows the outline's default sign-off run and its seeded DRC draws in `build/signoff/` have checked (`drc_seedN` for the block, `drc_ns_seedN` for the derivative) |
| `make drc-rest` | runs the kit's DRC deck on the windows that no draw checked and judges every rule that passing draws never showed (`build/signoff/drc_rest.rst`) |
| `make ci` | what CI runs: bench, coverage and mutants, the unit benches, the random-start reset and the RTL equivalence once; then for each outline placement, the floorplan check, the placed netlist's equivalence and the early checks under both of its configurations; then the outline swap |

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` (about 10 to 15 minutes). A release is checked with
`signoff run signoff/zanzibar_prml.toml --release` after `make signoff`.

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
- `doc/releases.rst`: releases 1.0 to 2.0, their changes, figures and runs
