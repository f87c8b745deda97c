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
with nine register-file macros, and it is laid out in two outlines of the
same area: the block (190.08 x 97.20 um, data west to east) and the
north-south derivative (97.20 x 190.08 um, data south to north).

<img src="runs/release-3.0/layout.png" alt="routed layout of the block" width="600">

The picture is the routed block (`make image-final` on the layout of run
`signoff-30-fast`, which release 4.0 rebuilds byte for byte). Survivor
register files sit on the north edge of the centre band, level-history and
FIFO register files to the north-east and delay-line register files on the
south edge. ADC pins are west, formatter pins east, and ring, scan and reset
pins south. The derivative's picture is in `doc/floorplan.rst` (North-south
derivative).

## Release 4.0

Release 4.0 adds the north-south derivative `zanzibar_prml_ns` for an SoC
that sets its four channels side by side along the row of analog front ends,
with the AFE on the south edge and the formatter beyond the north edge. It is
release 3.0's RTL, testbench, top module, constraints, scan plan, clock plan
and spare-cell rule, laid out again in the 1:2 outline with the pins moved,
closed at 0.9 ns and signed off under `signoff/zanzibar_prml_ns.toml`
(1.0 ns) and `signoff/zanzibar_prml_ns_fast.toml` (0.9 ns). The block stays
as released: one set of flow scripts builds both outlines, each from the
figures of its settings file (`flow/outline_block.tcl`,
`flow/outline_ns.tcl`), in its own build folder from one synthesized
netlist, and the block's GDS comes out byte for byte (`da9ec22551f5`). The
release is commit `7aba3d9`, rebuilt from a fresh clone in run `signoff-42`
(as `0ea8504` was in `signoff-41`, with the same figures), and the
derivative's layout is that of `f7af806` (GDS `0efe41c57ff1`).

The derivative's survivor register files stand on the east edge beside the
ACS, the delay-line pair on the west edge between its writer and its reader,
and the level-history pair and the FIFO on the north edge. The main buses
move onto the vertical layers (M5 and M7 carry 47% and 145% more wire), and
the total wire is 2.6% shorter than the block's. The first layout met both
grades, so no closure step was added. Its register files were placed again
once the power grid was seen to leave vias out beside them
(`runs/release-4.0.rst`).

## Targets and results

The derivative's figures come from its sign-off runs with the record check
on layout-40, `signoff-40-ns` (`signoff/zanzibar_prml_ns.toml`, 1.0 ns,
at `2d05079`, with the planted faults of `e3b2b03`) and `signoff-40-ns-fast`
(`signoff/zanzibar_prml_ns_fast.toml`, 0.9 ns, at `6a90fa2`), and from the
project's checks in run `signoff-41` (`make signoff SIGNOFF_ARGS=--release`
in a fresh clone of `0ea8504` with an empty build, which rebuilt both
layouts) unless the row names another run. The block's are release 3.0's, as
`doc/releases.rst` gives them with their runs; its layout is unchanged. The
derivative's limits are the block's with its own outline.

| target | limit | derivative at 1.0 ns | derivative at 0.9 ns | block 3.0 at 1.0 ns | block 3.0 at 0.9 ns | run (derivative) |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks with faults 14 of 14; 30 with the record check; `--release` SIGNOFF PASS, 30 checks | SIGNOFF PASS, 28 checks; 29 with the record check; `--release` SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 29 checks | `signoff-40-ns`, `signoff-40-ns-fast`, `signoff-41`, `signoff-42` |
| outline goals | die area at most 18,476 um²; width and height at most 97.20 x 190.08 um (derivative), 190.08 x 97.20 um (block) | 18,475.8 um², 97.20 x 190.08 um | the same | 18,475.8 um², 190.08 x 97.20 um | the same | `signoff-40-ns`; `outline-swap-40` |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | 1000 | 1000 | 1000 | both (bench) |
| setup at SS, func / shift | 0; at 1.0 ns at least +36.4 ps | +123.8 / +960.6 ps | +26.8 / +960.6 ps | +117.8 / +957.9 ps | +20.8 / +957.9 ps | both |
| hold at FF, func / shift | at least +4.6 ps | +8.7 / +8.7 ps | +8.7 / +8.7 ps | +9.5 / +7.6 ps | +9.5 / +7.6 ps | both |
| hold at SS, both modes | 0 | +25.4 ps | +25.4 ps | +27.3 ps | +27.3 ps | both |
| insertion, SS, min to max | clk_1x 350 ps, clk_h and clk_q 420 ps | clk_1x 225.2-238.8, clk_h 221.8-245.4, clk_q 227.7-244.4 ps | the same tree | clk_1x 238.6-255.7, clk_h 231.6-259.5, clk_q 229.9-256.5 ps | the same tree | `clock-40` (`make OUTLINE=ns clock-report`) |
| insertion, FF, min to max | | clk_1x 138.6-148.7, clk_h 136.3-153.6, clk_q 140.3-155.0 ps | the same tree | clk_1x 144.9-158.7, clk_h 143.0-160.3, clk_q 141.4-157.0 ps | the same tree | `clock-40` |
| skew within each domain, SS / FF | 80 ps | clk_1x 13.6 / 10.1, clk_h 23.7 / 17.3, clk_q 16.8 / 14.6 ps | the same tree | clk_1x 17.2 / 13.8, clk_h 28.0 / 17.2, clk_q 26.6 / 15.6 ps | the same tree | `clock-40` |
| clock plan, each domain about its mean | 20 ps at SS and FF | SS clk_1x +9.0/-4.6, clk_h +8.3/-15.4, clk_q +8.8/-8.0 ps; FF within 12.4 ps | the same tree | SS within 15.8 ps, FF within 9.6 ps | the same tree | `clock-40` |
| skew between domains at exchanging flops, SS | 80 ps; plan: means within 40 ps | at most 17.9 ps (clk_1x to clk_h); means within 7.5 ps | the same tree | 17.9 ps; 7.4 ps | the same tree | `clock-40` |
| skew, sign-off figure | (no bar) | 113.9 ps (clk_scan between branches) | the same | 120.7 ps | the same | `signoff-40-ns` |
| SLVT share | at most 35% of instances | 12.3% (6,172 of 50,070) | the same | 12.4% | the same | `layout-40` (final stage report) |
| static IR drop, worst rail | 3% per rail | VSS 1.64% (11.5 mV), leaving the SoC 1.36% | VSS 1.82% (12.7 mV), leaving 1.18% | VDD 2.12%, leaving 0.88% | VDD 2.35%, leaving 0.65% | both |
| power on the workload, TT | within 5% of release 3.0's block at each grade | 43.05 mW (+0.15% on 42.99) | 47.66 mW (+0.15% on 47.59) | 42.99 mW | 47.59 mW | both |
| standard-cell area | | 7,752.8 um² | the same | 7,779.5 um² | the same | `signoff-40-ns` |
| placed cells / synthesized cells | within 2% of 50,397 | 50,061 (-0.7%) / 45,189 | the same | 50,397 / 45,189 | the same | `signoff-40-ns` |
| wire length | reported beside 317,575 um | 309,241 um (-2.6%), M5 and M7 up, M4 and M6 down | the same | 317,575 um | the same | `signoff-40-ns` |
| band utilization after placement | at most 60% each | south 49.7%, centre 56.4%, north 38.2% | the same | west 54.2%, centre 52.6%, east 39.5% | the same | `layout-40` (`make check-floorplan`) |
| spare cells, scan chains | about 1% in groups across the bands; balanced within one flop | 42 groups, 588 cells (14 / 19 / 9 groups up the bands); 8 chains of 1,094 to 1,095 flops, 3 lock-up latches | the same | 42 groups, 588 cells; 1,094 to 1,095 flops | the same | `layout-40` |
| crossings among clk_1x, clk_h, clk_q | single cycle, no exception | five relations with paths, all single-cycle; worst setup +533.8 ps (clk_q to clk_1x, SS), hold +18.7 ps (clk_h to clk_q, FF) | +436.8 ps, +18.7 ps | worst setup +483.5 ps, hold +15.7 ps | +386.5 ps, +15.7 ps | `signoff-41` (`make crossing-table`) |
| DRC, LVS | clean | 170 of 200 windows clean in 21 draws, the other 30 by the project's deck run; LVS passed | the same layout | 171 of 200 windows clean, the other 29 by the project's deck run; LVS passed | the same | `signoff-41`, `drc-40` |
| equivalence | the final netlist equals the RTL | sign-off's `equiv` and `rtl` checks passed; `make OUTLINE=ns equiv-layout` on the derivative's placed netlist proved (`equiv-layout-41`) | passed | passed | passed | both, `equiv-layout-41`, `ci-41` |
| line and branch coverage | 90% | 97.7% and 97.7% | 97.7% and 97.7% | 97.7% and 97.7% | 97.7% and 97.7% | both |
| mutants, all / control | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | both |
| timing models against the flat block | never more slack | at least 1.78 ps (SS) and 2.33 ps (FF) below for setup, 3.67 and 5.29 ps for hold | the same under the grade's SDC | at least 3.43 ps (SS) and 3.78 ps (FF) below for setup, 7.16 and 4.75 ps for hold | the same | `signoff-41` (`make OUTLINE=ns views`) |
| scan shift, four-state reset, random start (seeds 1 to 8) | pass | pass (8 chains, 8,757 flops and 3 lock-up latches, every bit); pass; pass | period-independent | pass; pass; pass | period-independent | `signoff-41` |
| clk_q phase after div_sync | pass at each period | pass (RTL, routed netlist, and with SDF at SS and FF) | pass (the same four runs) | pass | pass | `signoff-41` (`make OUTLINE=ns div-sync`) |
| formatter port at the SoC | positive slack | pass at clk_q 4.0 ns (SS and FF) | pass at clk_q 3.6 ns | pass | pass at clk_q 3.6 ns | `signoff-41` (`make OUTLINE=ns soc-port`) |
| worst paths | a clock at every register | 8,803 pins | the same | 8,803 pins | the same | `signoff-41` (`make OUTLINE=ns worst-paths`) |
| planted faults | each caught | 14 of 14 (the derivative's floorplan rules, lock-up latch, swapped scan inputs) | (run under the 1.0 ns configuration) | 9 of 9 | (under the 1.0 ns configuration) | `signoff-40-ns` |

Runs and commits: `layout-40`, `signoff-40-ns-a`, `clock-40` and
`hold-path-40` are on the layout of `f7af806`; `signoff-40-ns-fast` ran at
`6a90fa2`, `signoff-40-ns` at `2d05079`, `outline-swap-40` at `91493fd`,
`signoff-41`, `equiv-layout-41`, `eqgate-41` and `drc-40` at `0ea8504`,
`ci-41` at `c9f0d0f`, `signoff-42` at the release commit `7aba3d9` and
`ci-42` at `6740077`. `signoff-42` rebuilt the same two layouts and gave every
sign-off figure of the table again (its four `report.json` files equal
signoff-41's), and with them the clock report at SS and FF, the bands, spare
groups and chains of the floorplan check and the SLVT count of the final
stage, each equal to the figures above (`runs/release-4.0.rst`). The
block's runs and commits are in `doc/releases.rst`, and every run has its
row in `runs/README.rst`.

## Rebuilding a release

Every release rebuilds from its own commit, in a checkout of its own with an
empty `build/`:

| release | commit | rebuild |
|---|---|---|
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

The lock holds the derivative's limits and each outline's die width and
height from release 4.0 on, the 0.9 ns grade's limits from release 3.0 on,
and the testbench of release 1.2 (release 1.1's with the checks of F1 to
F4), so the sign-off command's lock check fails in the checkouts of the older
releases. At `df2310e` (release 3.0, run `lock-40`) it reports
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

Every target of the table is met on the derivative's layout under both of
its configurations, and `signoff/pending` holds no row of any configuration.
The project's own items stand there under the name `plan`, which the
sign-off command does not read.

- DRC windows (`tool:`). The sign-off command checks 40 of the die's 200
  windows a run, drawn weighted by cell count, so seeded draws rarely reach
  the sparse windows beside the register files. On the derivative the
  default draw of `signoff-41` and seeds 1 to 20 reached 170 windows, all
  clean, and the project's run of the kit deck on the other 30 found no
  marker of a judged rule (`runs/drc_windows_40.rst`, run `drc-40`); on the
  block they reached 171 and left 29 (`runs/drc_windows_30.rst`). Those
  windows rest on the project's check, not on sign-off.
- Equivalence against the RTL (`tool:`). The equivalence checker reads a
  synthesized clock gate as an enable only where its clock comes from a
  clock input through buffers, inverters and clock gates, traced before the
  job's constants apply, so the test clock mux in front of every gate leaves
  the job undecided (`make equiv-gate-case`, run `eqgate-30`, and again
  with the same version at release 4.0, run `eqgate-41`).
  `make equiv-rtl` holds `scan_mode` at 0, folds the two muxes into buffers
  of their functional clocks and proves the synthesized netlist against the
  RTL (`runs/equivalence_gate.rst`). Scan mode rests on `make equiv-layout`
  on each outline's placed netlist, the scan shift and sign-off.
- Hold. The derivative's worst hold is +8.7 ps in both modes at FF, a shift
  path inside the level queue with no hold cell, whose capture clock comes
  through another leaf of the clk_q tree 27.6 ps after its launch clock. The
  block's +7.6 ps (`scan_in[2]` into the first flop of chain 2) comes from
  that flop's clock leaf, two tree buffers deeper than on release 2.0, which
  sets its capture clock 23.0 ps behind the input delay's reference pin,
  against 15.0 ps (`runs/release-4.0.rst`, Hold readings). Both lie above
  the +4.6 ps floor.
- The derivative's FIFO reads span 34.5 um, twice the block's 17.8 um,
  because the FIFO's read-data pins lie at the foot of its pin side and the
  formatter pins on the north edge. Register files are never flipped, so
  this stands. The ready input keeps +1,019.5 ps at the flat block's port (SS,
  1.0 ns) against the block's +1,362.8 ps, and the port passes at the SoC's test
  top at both clk_q periods (`signoff-41`).
- The block's two middle survivor register files stand back to back
  (88.96 + 6.08 = 95.04 um), as release 3.0 placed them. From detailed
  routing on, the router warns that their obstructions meet and that it does
  not mark all of it (`tools/log_excerpts.rst`). Sign-off's DRC and macro
  checks pass on the block; the block's layout is kept byte for byte, so
  this stands as `plan:block_survivor_abutment` in `signoff/pending`, and
  the derivative keeps 4.80 um between its survivor files.
- The SoC grid's share of the 3% rail limit is 0.65% for the block at
  0.9 ns and 1.18% for the derivative (`doc/integration.rst`). A grid
  sized for the block serves the derivative.
- F1 changes what software sees. After rst_n and after a clk_q soft reset,
  clk_q writes and clk_q snapshots are refused for up to 600 ns, until the
  level fill has ended. Software reads SNAP[10] or retries on a refused
  reply (`doc/interface.rst`).
- Six mutants survive on the RTL (3, 18, 20, 29, 90 and 100 of the draw),
  the same changes as on releases 1.1 to 3.0 and under all four
  configurations, each argued in `doc/verification.rst`.
- The locked cells bar of 100,000 is a ceiling at twice the planned 50,000,
  and `make breakdown` measures the planned size.
- Power and IR rest on the stated register-file figures.
- The first record run of the derivative at 1.0 ns failed two planted faults
  whose expected lines held the figures of the first register file places
  (`signoff-40-ns-a`). The lines now name the failing rule, and the run was
  repeated (`signoff-40-ns`).

`runs/` holds the table of runs, the records of the runs that decided
something, and `runs/signoff.csv`, the figures that sign-off compares later
runs against: release 3.0's under both of the block's configurations and
release 4.0's under both of the derivative's. The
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
| `make bus-lengths` | the distance that each main bus of the outline's placed DEF spans (level copy, coefficients, delay-line, survivor, history and FIFO traffic) |
| `make breakdown` | cell count and area of the synthesized, placed and final netlists by unit, kind and origin |
| `make function`, `make unit` | sign-off's bench, coverage and mutant checks; the unit testbenches |
| `make signoff` | for each outline in turn (`make OUTLINE=ns signoff-outline` for one): rebuilds what changed, the views, crossing tables and floorplan check, runs the routed layout through the sign-off command under the 1.0 ns configuration and then the 0.9 ns one, one run at a time, then the clock report at SS and FF (failing a layout outside the clock plan), the scan shift on the routed netlist, div_sync, formatter port and worst-path checks; then the four-state and random-start checks of the RTL once. Every step runs whatever an earlier one gave, the failed ones are named at the end, and any failure makes the exit status nonzero |
| `make outline-swap` | review H1: `signoff run --only placement,goals -v` under every configuration on each outline's placed DEF (`-D layout_def=`), with sign-off's die area, width and height lines; the outlines have the same area, so only the width or height tells them apart |
| `make equiv-gate-case` | the one-gate case of the equivalence checker's limit on clock gates |
| `make drc-windows` | which of the die's DRC windows the outline's default sign-off run and its seeded DRC draws in `build/signoff/` have checked (`drc_seedN` for the block, `drc_ns_seedN` for the derivative) |
| `make drc-rest` | runs the kit's DRC deck on the windows that no draw checked and judges every rule that passing draws never showed (`build/signoff/drc_rest.rst`) |
| `make ci` | what CI runs: bench, coverage and mutants, the unit benches, the random-start reset and the RTL equivalence once; then for each outline placement, the floorplan check, the placed netlist's equivalence and the early checks under both of its configurations |

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` (13 min 24 s in run `ci-41`, 12 min 27 s in `ci-42` on the
release's record commit `6740077`). A release is checked with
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
- `doc/releases.rst`: releases 1.0 to 3.0, their changes, figures and runs
