# Zanzibar-PRML

Zanzibar-PRML is one read channel of an archival optical drive SoC: an
8-level partial-response maximum-likelihood detector in ASAP7. It takes two
8-bit ADC samples per symbol on clk_1x (1.0 GHz), trims and equalizes them
with a 12-tap adaptive FIR, recovers symbol timing with a Farrow interpolator
and a decision-feedback Mueller and Müller loop, detects the symbols with an
8-state Viterbi detector on clk_h (500 MHz), tracks the 64 expected branch
levels and adapts the equalizer on clk_q (250 MHz), and hands two symbols
with their reliabilities to the formatter on every clk_q cycle. clk_h and
clk_q are divided on the block by clock gates at one clock root. The block is
one flat level with nine register-file macros.

![routed layout](runs/release-2.0/layout.png)

The picture is the routed block of release 2.0 (`make image-final` on the
layout of sign-off run `signoff-20`): survivor register files on the north
edge of the centre band, level-history and FIFO register files to the
north-east, delay-line register files on the south edge, ADC pins west,
formatter pins east, ring, scan and reset pins south. Outline, pins and macro
places are those of release 1.1.

## Release 2.0

Release 2.0 is the block's next base-layer release, at commit `bec0aa4`. Its
figures are those of sign-off run `signoff-20` on the layout of commit
`bc27e92`, which `make signoff` rebuilt from an empty build in a fresh
checkout of `bec0aa4` (run `signoff-21`). Later commits change documents, run
records, the project's own pending rows and one comment of the div_sync test
(`make div-sync` passed again after it, run `div-sync-20` at `28b52e1`); none of them is an input of the layout
or of sign-off's checks. The RTL in `rtl/` carries the fixes
of findings F1 to F4 of the review of release 1.1 (`doc/design_review.rst`),
which release 1.2 made in metal on release 1.1's base layers, and `tb/` is
the testbench that checks them (its `ring`, `soft_q` and `div_sync` runs).
Against release 1.1 the layout flow changes in two places.

- Shift-mode timing. The sessions that time or repair shift mode (hold after
  the tree, after global routing and after detailed routing, and the final
  reports) read the SEQ libraries through `flow/libs.tcl`, with the clock
  gate copies of `scripts/icg_liberty.py` that sign-off and
  `make worst-paths` time with. Every stage report counts the endpoints that
  its session times for hold: 18,755 in shift mode and 18,797 in functional
  mode at every stage, sign-off's counts. The flow's timer passed the clock
  through a gate with its test enable high with the kit's libraries too, so
  release 1.1's sessions already timed the registers behind the 309 gates,
  and the copies changed no repair (run `layout-20-shift`,
  `runs/release-2.0.rst`). The flow's worst shift hold at FF on the routed
  block is +9.2 ps, sign-off's +9.5 ps.
- Clock trees inside the clock plan. After the tree is built, each register
  file leaf takes the tree level and buffer size that keep its domain closest
  to its mean, and a flop leaf more than 15 ps from the mean takes the buffer
  size nearest it (`flow/cts.tcl`). Every domain now lies within 20 ps of its
  mean at SS and FF, where release 1.1 had clk_h 29.2 ps and clk_q 26.4 ps
  below theirs, and `make clock-report` fails a layout outside the plan
  (run `clock-20`).

The outline, the pins and their order, the macro places, the constraints,
the scan plan, the power grid and the spare cells (`flow/spares.tcl`) are
release 1.1's. Release 1.2's metal-only change (`eco/`,
`signoff/zanzibar_prml_eco.toml`) belongs to release 1.1's base layers and is
no longer on main; it rebuilds from its own commit.

| figure | release 2.0 | release 1.2 | release 1.1 |
|---|---|---|---|
| runs, commit of the layout | `signoff-20`, `signoff-21`, `release-7` (`bc27e92`) | `eco-1`, `eco-2`, `release-5` (`e6bea9d`) | `signoff-11`, `signoff-12`, `release-3` (`75255f6`) |
| sign-off | SIGNOFF PASS, record included; `--release` nothing open | SIGNOFF PASS; `--release` nothing open | SIGNOFF PASS; `--release` nothing open |
| worst setup, SS, func / shift | +36.4 ps / +960.2 ps | +25.6 ps / +959.2 ps | +25.5 ps / +959.2 ps |
| worst hold, func FF / shift FF | +9.4 ps / +9.5 ps | +8.4 ps / +4.6 ps | +8.5 ps / +4.6 ps |
| worst hold, SS (both modes) | +27.2 ps | +17.1 ps | +19.9 ps (shift) |
| clk_1x insertion SS, min / mean / max, skew | 214.9 / 223.2 / 236.2, 21.3 ps | as release 1.1 (tree unchanged) | 222.0 / 231.9 / 244.8, 22.8 ps |
| clk_h insertion SS | 218.1 / 234.6 / 251.2, 33.1 ps | as release 1.1 | 207.0 / 236.2 / 254.9, 47.9 ps |
| clk_q insertion SS | 210.3 / 228.9 / 244.4, 34.1 ps | as release 1.1 | 211.0 / 237.3 / 250.8, 39.8 ps |
| clk_1x insertion FF | 129.5 / 135.7 / 144.2, 14.7 ps | as release 1.1 | 137.7 / 144.3 / 153.1, 15.4 ps |
| clk_h insertion FF | 133.4 / 147.1 / 160.2, 26.8 ps | as release 1.1 | 131.2 / 145.9 / 159.5, 28.4 ps |
| clk_q insertion FF | 133.8 / 142.9 / 153.1, 19.3 ps | as release 1.1 | 131.1 / 147.1 / 160.7, 29.6 ps |
| farthest sink from its domain's mean, SS (plan 20 ps) | clk_h +16.7 / -16.4, clk_q +15.4 / -18.6, clk_1x +13.0 / -8.3 ps | as release 1.1 | clk_h +18.7 / -29.2, clk_q +13.5 / -26.4, clk_1x +12.9 / -9.9 ps |
| domains' means at exchanging registers, SS (plan 40 ps) | within 17.2 ps | as release 1.1 | within 6.3 ps |
| power on the workload, TT | 42.77 mW | 42.72 mW | 42.82 mW |
| standard-cell area | 7,676.0 um² | 7,645.4 um² | 7,645.4 um² |
| placed cells, spares included (fill, taps aside) | 49,595 | 49,601 | 49,601 |
| synthesized cells | 44,560 | 44,560 | 44,921 |
| spare cells | 42 groups, 504 gates and 84 ties, all free | 10 gates in use, 494 free | 42 groups, 504 gates and 84 ties |
| wire length | 310,727 um | 315,848 um | 315,649 um |
| SLVT share (fill and taps aside) | 9.0% (4,476 of 49,604) | 9.3% | 9.3% (4,636 of 49,610) |
| static IR drop | 2.12% (14.9 mV) | 2.12% (14.9 mV) | 2.12% (14.8 mV) |
| lines, branches covered | 97.7%, 97.7% | 97.7%, 97.7% | 96.3%, 95.9% |
| mutants caught, all / control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |

Release 2.0's clock figures are `make clock-report` on the final SPEF and its
SLVT share is the final stage report, both in run `signoff-21` (`bec0aa4`). Release 1.1's clock figures, IR drop
and slack in both modes come from run `rebuild-1.1`, which rebuilt release 1.1 in a
worktree of `31be9a9` (GDS `c03387488fd4`, equal to `signoff-11`'s) and ran
the current clock report and sign-off's power, IR and slack checks on it.
Release 1.2 changed no clock net or cell of release 1.1, so its tree's figures
are release 1.1's. Power is 0.1% above release 1.2's. The worst paths of each mode and corner
are in `runs/release-2.0/signoff-20.txt` and `make worst-paths`.

## Rebuilding a release

Every release rebuilds from its own commit, in a checkout of its own with an
empty `build/`:

| release | commit | rebuild |
|---|---|---|
| 2.0 | `bec0aa4` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |
| 1.2 | `fc01c28` | `make signoff`, then `signoff run signoff/zanzibar_prml_eco.toml --release` |
| 1.1 | `31be9a9` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |
| 1.0 | `e6168d1` | `make signoff`, then `signoff run signoff/zanzibar_prml.toml --release` |

For example:

    git worktree add ../zanzibar-prml-1.1 31be9a9
    cd ../zanzibar-prml-1.1
    make signoff

The locked testbench is now release 1.2's (release 1.1's with the checks of
F1 to F4), so the sign-off command's lock check fails in the checkouts of the
older releases. `signoff run signoff/zanzibar_prml.toml --only lock` reports
`FAIL lock 2 of 3 items passed` with
`fail files: 1 of 38 locked files are missing or changed: tb/zanzibar_prml_tb.sv`
at `31be9a9` and at `fc01c28` (at `fc01c28`,
`signoff/zanzibar_prml_eco.toml` reports `1 of 2 items passed` with the same
file, and that its limits are its own), and the same at `e6168d1`. Every other
check of those releases is as their records give (`runs/signoff.rst`,
`runs/eco.rst`); run `rebuild-1.1` rebuilt release 1.1's GDS byte for byte on
the current machine.

## Release 1.2

Release 1.2 (commit `fc01c28`, figures of `2a88b35`) was release 1.1's
routed block with a functional change made in metal alone, on release 1.1's
base layers and with its spare cells. A functional review of release 1.1
found five cases, F1 to F5 in `doc/design_review.rst`. The change fixed F1 to
F4, and F5 was a correction of `doc/interface.rst`. At that commit release
1.1's RTL, testbench and layout scripts stayed as they were, the change was a
script on the routed database (`eco/metal.tcl`), and its RTL and test
changes were patches in `eco/` that `make eco-src` applied to copies.
Release 2.0 carries the same RTL change in `rtl/`.

| finding | failing case in release 1.1 | fix | test |
|---|---|---|---|
| F1 | A TARGET write in the first ring frame after reset lands during the level fill, so the first levels keep the old target and the rest take the new one | clk_q writes, TARGET and clk_q snapshots are refused until the fill has ended | `ring` run |
| F2 | After a clk_q reset the port offers about 195 pairs decided against cleared levels (383 wrong symbols in the `soft_q` run) | pairs are offered from the tracker's first pair on (clk_q edge 198 after the release) | `soft_q` run |
| F3 | A frame whose byte 0 arrives on the last edge of the ring reset is parsed from byte 1, and a read of LEVEL[32] writes 0x0000 to CTRL | that frame is skipped to its end and not passed on | `ring` run |
| F4 | FIFO_HIGH reads 323 beside FIFO_LEVEL 324 | the high-water mark takes the occupancy after the edge | `div_sync` run |
| F5 | the interface states 512 cycles of `fmt_ready` low | 508 cycles, with the reason | document only |

The release 1.2 testbench, which is now the locked one, failed on release
1.1's RTL, synthesized netlist and routed netlist in exactly the `ring`,
`soft_q` and `div_sync` runs and passed on release 1.2
(`runs/eco_bench.rst`). The change used ten spare gates, eight of group
`spare_g21` for F3 and two of `spare_g23` for F1 and F2, and moved 29 pins of
the FIFO high-water comparator onto the occupancy's next value for F4.
Masks changed: M1, V1, M2, V2, M3, V3, M4, V4 and M5, and V5 and M6 at one
via that the clk_q reset net lost. Unchanged: every base layer, V0, V6, M7,
V7, M8, V8 and M9 (`runs/eco.rst`).

Sign-off run `eco-1` (`signoff run signoff/zanzibar_prml_eco.toml --record`
on the layout of commit `e6bea9d`) gave SIGNOFF PASS with 30 checks, the
frozen check included (cells added, removed, resized and moved 0, 54 nets
rerouted), and caught its five planted faults. Run `signoff-13` was
`make signoff` in a fresh checkout of `2a88b35` with an empty build: it
rebuilt release 1.1 and signed it off with the record check, applied the
change and signed it off with its own record (`eco-2`: SIGNOFF PASS, 31
checks), and passed the project's checks on both layouts. The default DRC
draw and seeds 1 to 12 checked all 12 windows that held the change's wiring,
with no violation (`runs/drc_windows_eco.rst`). Runs `release-5` and
`release-6` (`--release` for release 1.2 and release 1.1) gave SIGNOFF PASS
with nothing open.

## Release 1.1

Release 1.1 gives the figures of commit `31be9a9`. Its function is that of
release 1.0: the RTL and the testbench are unchanged, and the testbench
passes bit for bit on the RTL and on the final netlist (sign-off's bench and
gate-level runs). It recovers the area that release 1.0 spent over the plan,
designs spare cells into the layout, and mends the hand-off.

- Synthesis puts 309 clock gates (ICGx2, test enable on `scan_en`) in place
  of the hold multiplexers of 3,625 register bits, and timing-driven
  placement no longer keeps its own buffers. The block places 49,013 cells
  (fill, taps and spare cells aside) against 54,790 in release 1.0
  (`runs/area_recovery.rst`, `runs/breakdown-1.1.rst`).
- 42 groups of spare gates, 504 gates with 84 tie cells, named `spare_*`,
  fixed in place and kept out of repair (`doc/floorplan.rst`).
- The eight scan chains hold 1,094 or 1,095 flops (243 to 1,327 before), with
  three lock-up latches where a chain changes clock branch.
- The SS and FF timing models carry the derates and the spread of clock
  insertion that the port budgets assume, and the view check holds every
  port of each model to no more slack than the flat block
  (`doc/integration.rst`, `runs/views.rst`).
- The clk_scan port buffer is an SLVT BUFx4, like the tree it drives.
- New reports: `make breakdown`, `make worst-paths`, `make drc-windows` and
  `make drc-rest` (`runs/worst_paths.rst`, `runs/drc_windows.rst`).

| figure | release 1.0 (`signoff-8`) | release 1.1 (`signoff-11`) |
|---|---|---|
| synthesized cells, register files aside | 49,750 | 44,921 |
| placed cells, fill, taps and spare cells aside | 54,790 | 49,013 |
| spare cells with their ties | none | 588 |
| standard-cell area | 8,061.1 um² | 7,645.4 um² (7,599.5 um² without spares) |
| power on the workload, TT | 43.97 mW | 42.82 mW |
| worst setup, SS | +32.7 ps | +25.5 ps |
| worst hold, FF | +10.7 ps | +4.6 ps (shift) |
| scan chain lengths | 243 to 1,327 | 1,094 to 1,095 |

Sign-off run `signoff-11` recorded these figures (`--record`) on the build
of commit `75255f6`. Run `signoff-12` rebuilt every stage from an empty
build folder in a fresh checkout of `31be9a9` and gave SIGNOFF PASS with
the record check, and run `release-3`,
`signoff run signoff/zanzibar_prml.toml --release` on that build, gave
SIGNOFF PASS with nothing open. Later commits add the DRC coverage scripts
(`make drc-windows`, `make drc-rest`) and change only documents, run records
and the project's own items in signoff/pending, none of them an input of the
layout or of sign-off's checks; run `release-4` repeated the `--release` run
at commit `7c15dc3` on the same build (SIGNOFF PASS, nothing open), and CI
(`bash .ci/run`) passed on a fresh clone of that commit with an empty HOME.

## Release 1.0

Release 1.0 is commit `e6168d1` (runs `signoff-8`, `signoff-9` and
`release-2`, `runs/signoff.rst`). Its RTL, testbench and limits were those of
release 1.1, and it rebuilds from its commit alone, in a checkout of its own
with an empty `build/` (the lock check there fails on the testbench file, as
under Rebuilding a release):

    git worktree add ../zanzibar-prml-1.0 e6168d1
    cd ../zanzibar-prml-1.0
    make signoff
    signoff run signoff/zanzibar_prml.toml --release

Run `rebuild-1.0` did so in a fresh worktree of `e6168d1`: every layout file
and the GDS came out equal to release 1.0's, and the `--release` run gave
SIGNOFF PASS with nothing open (`runs/signoff.rst`). Its figures are in the
first column above.

## Hand-off

The hand-off of release 2.0 is the folder that `make views` writes,
`build/flow/views/`. It holds:

| file | content |
|---|---|
| `zanzibar_prml.gds` | layout, the register files as empty cells |
| `zanzibar_prml.lef` | abstract: outline, pins, M8 supply straps, blockages |
| `zanzibar_prml.v` | netlist without fillers and taps |
| `zanzibar_prml_SS.lib`, `zanzibar_prml_FF.lib` | functional timing models, never more slack than the flat block |
| `zanzibar_prml_SS.spef`, `zanzibar_prml_FF.spef` | extracted parasitics |
| `zanzibar_prml_func_SS.sdc`, `zanzibar_prml_func_FF.sdc` | functional constraints, port budgets resolved |
| `zanzibar_prml_shift_SS.sdc`, `zanzibar_prml_shift_FF.sdc` | shift constraints, scan budgets resolved |
| `crossing_table_SS.rst`, `crossing_table_FF.rst` | the crossing table of clk_1x, clk_h and clk_q |
| `zanzibar_prml_fast_func_SS.sdc`, `zanzibar_prml_fast_func_FF.sdc` | functional constraints of the 0.9 ns grade |
| `zanzibar_prml_fast_shift_SS.sdc`, `zanzibar_prml_fast_shift_FF.sdc` | shift constraints of the 0.9 ns grade |
| `crossing_table_fast_SS.rst`, `crossing_table_fast_FF.rst` | the crossing table of the 0.9 ns grade |

Release 3.0 adds a speed grade at clk_1x 0.9 ns to the block at 1.0 ns. Both
are one layout, closed at 0.9 ns, and each grade is signed off under its own
configuration (`signoff/zanzibar_prml.toml` for the block,
`signoff/zanzibar_prml_fast.toml` for the grade). The grades differ only in
clk_1x's period and setup uncertainty, which the constraints read as the mode
variables `CLK_1X_PERIOD` and `CLK_1X_SETUP_UNCERTAINTY` (1000 and 30 ps for
the block, 900 and 27 ps for the grade). The layout, abstract, netlist,
timing models and parasitics do not depend on the period and are handed off
once. The constraints and the crossing tables are written for each grade,
and the files of the 0.9 ns grade carry `fast` after the base name. The
project's checks follow the same naming for their own reports and runs.

`doc/integration.rst` gives the SoC-level constraints of the formatter port,
the clock insertion that the models hold, and the IR budget. The spare cells
for a metal-only change are listed in `doc/floorplan.rst`.

## Targets and results

Figures of release 2.0: sign-off run `signoff-20` on the layout of commit
`bc27e92`, and the project's checks in run `signoff-21` (`make signoff` in a
fresh checkout of `bec0aa4`, which rebuilt the same layout), unless the row
names another run. Releases 1.1 and 1.2 are in their sections above and in
`runs/signoff.rst` and `runs/eco.rst`.

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; 30 with the record check; `--release`: SIGNOFF PASS, 30 checks, nothing open | `signoff-20`, `signoff-21`, `release-7` |
| outline goal | die area at most 18,476 um² | 18,475.8 um² (190.08 x 97.20 um) | `signoff-20` |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | `signoff-20` (bench) |
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty, both modes | 0 | +36.4 ps (func), +960.2 ps (shift) | `signoff-20` |
| hold at SS, TT and FF, 10 ps uncertainty, both modes | 0 | +9.4 ps (func, FF), +9.5 ps (shift, FF), +27.2 ps (SS) | `signoff-20` |
| insertion delay, port to sink, SS | clk_1x 350 ps, clk_h and clk_q 420 ps | clk_1x 214.9-236.2 ps, clk_h 218.1-251.2 ps, clk_q 210.3-244.4 ps (FF: 129.5-160.2 ps) | `signoff-21` (`make clock-report` on the final SPEF) |
| skew within each domain, SS | 80 ps | clk_1x 21.3, clk_h 33.1, clk_q 34.1 ps | `signoff-21` (`make clock-report`) |
| clock plan: each domain about its mean, SS and FF | 20 ps | SS: clk_1x +13.0/-8.3, clk_h +16.7/-16.4, clk_q +15.4/-18.6 ps; FF: at most 13.8 ps | `signoff-21` (`make clock-report`) |
| skew between clk_1x, clk_h, clk_q at flops that exchange data, SS | 80 ps; plan: means within 40 ps | at most 35.5 ps on any path (clk_h to clk_q); means within 17.2 ps | `signoff-21` (`make clock-report`) |
| skew, sign-off figure | (no bar) | 113.8 ps, clk_scan in shift mode between clock branches, which chains cross only through lock-up latches (see below) | `signoff-20` |
| port registers against the mean arrival | sign-off's bar | passed; `port_skew_ns` 90.6 ps | `signoff-20` |
| SLVT share | at most 35% of instances | 9.0% (4,476 of 49,604, fill and taps aside) | `signoff-21` (final stage report) |
| static IR drop | 3% per rail | 2.12% (14.9 mV) on the basis below (estimate) | `signoff-20` |
| crossings among clk_1x, clk_h, clk_q | single cycle, no exception | five relations with paths, all single-cycle, no exception; worst setup +400.6 ps (clk_q to clk_1x, SS), worst hold +17.7 ps (clk_1x to clk_q, FF); the lock-up latch path of chain 1 listed apart | `signoff-21` (`make crossing-table`) |
| DRC, LVS | clean | 0 violations in the default draw and seeds 1 to 20 (167 of 200 windows); the other 33 windows checked only by the project's run of the kit deck, with no marker of a judged rule (`runs/drc_windows_20.rst`); LVS passed | `signoff-20`, `drc-20` |
| equivalence | the final netlist equals the RTL | sign-off's `equiv` and `rtl` checks passed; `make equiv-rtl` proves the synthesized netlist against the RTL in CI | `signoff-20`, `ci-22` |
| line and branch coverage | 90% | 97.7% and 97.7% | `signoff-20` |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 90% (18 of 20) | `signoff-20` |
| placed instances | about 50,000 | 49,595 placed cells with the 588 spare cells, fill and taps aside (44,560 synthesized; EQ_TAPS 12) | `signoff-20` |
| spare cells | about 1% of the instances, in groups | 42 groups of 12 gates and 2 ties, 588 cells, in the three bands in proportion to their logic | `signoff-21` (`make check-floorplan`) |
| scan chains | balanced | 1,094 to 1,095 flops, three lock-up latches | `signoff-21` (`make check-floorplan`) |
| timing models against the flat block | never more slack | every port at least 2.99 ps below at SS and FF (setup), 4.40 ps (hold) | `signoff-21` (`make views`) |
| starting utilization, outline | 54%, 2:1 | 53.5%; core 185.76 x 92.88 um, die 190.08 x 97.20 um | `place-12taps` (`6d5048e`) |
| power on the workload, TT | within 2% of release 1.2's 42.72 mW | 42.77 mW on the basis below | `signoff-20` |
| scan shift through every chain | passes | 8 chains, 8,757 flops and 3 lock-up latches, pass on the final netlist | `signoff-21` (`make scan-shift`) |
| no control output unknown after reset (four states) | passes | pass | `signoff-21` (`make four-state`) |
| reset from random register values | passes | seeds 1 to 8 pass | `signoff-21` (`make random-init`) |
| clk_q phase after div_sync, formatter port | first clk_q rise on k_s + 8 for every counter value | pass on the RTL and the routed netlist, at zero delay and with SDF at SS and FF | `signoff-21` (`make div-sync`) |
| formatter port at the SoC with the integration notes' lines | positive slack | every port positive at SS and FF on both test tops, and the flat block's own port slacks positive | `signoff-21` (`make soc-port`) |
| worst paths | a clock at every register | a rising edge at all 8,803 register clock pins in both modes at SS and FF | `worst-paths-20` (`make worst-paths` on signoff-20's build, `7b6a3dc`) |
| planted faults of the project's own checks | each caught | 9 of 9 | `signoff-20` |

**Power and IR basis.** The 42.77 mW are 9.9 mW of standard cells and
32.8 mW of register files. The register files' share is their own Liberty
power at TT on the workload's activity (20.8 mW, nearly all clock-pin
internal power) plus the figures that the specification states for IR
(1.5 mW for each of the six clk_h register files and 1.0 mW for each of the
three clk_q ones, 12 mW), which the sign-off command adds on top. The IR
analysis gives every register file both parts, every standard cell its
workload power, at 0.7 V, with ideal supplies on the block's M8 straps
(eight VDD and nine VSS pin shapes). No SRAM power model exists, so power and
drop are estimates.

**Sign-off skew figure.** `clock_skew_ns` is the spread of clk_scan's
arrival over every sink in shift mode at SS, 113.8 ps, from 116.3 ps at
`u_ring.u_node.read_low[3]` on the clk_ring branch to about 230 ps at the
latest sink. In shift mode scan_en selects the scan input, and a chain
passes from one branch to another only through a lock-up latch on the
launching branch, which holds the bit for half a shift period (the floorplan
and scan shift checks fail a change of branch without one), so the spread
takes no hold margin from the chains. The requirement's figures, within each
domain and between domains at flops that exchange data, and the clock plan's
are those of `make clock-report`.

## Closed and open

Every target of the table is met on release 2.0's layout, and signoff/pending
holds no row of the sign-off configuration. Items of the project's own stand
there under the name `plan`, which the sign-off command does not read.

- DRC windows (`tool:`): the sign-off command checks 40 of the die's 200
  windows a run and draws them weighted by cell count, so seeded draws reach
  the sparse windows between the register files only rarely. On release
  2.0 the default draw and seeds 1 to 20 reached 167 of the 200 windows, all
  clean, and the other 33 were checked only by `make drc-rest`, the
  project's own run of the kit flow's deck, which found no marker of a
  judged rule (`runs/drc_windows_20.rst`).
- Equivalence against the RTL (`tool:`): the equivalence checker reads a
  synthesized clock gate as an enable only where its clock comes from a
  clock input through buffers, inverters and clock gates, and traces that
  before it applies the job's constants, so the test clock mux in front of
  every gate left the job undecided. `make equiv-gate-case` shows it on a
  one-gate case (`tests/equiv_gate`). `make equiv-rtl` holds `scan_mode` at
  0, folds the two muxes into buffers of their functional clocks and proves
  the synthesized netlist against the RTL (`runs/equivalence_gate.rst`).
  Scan mode rests on `make equiv-layout`, the scan shift and sign-off.
- F1 changes what software sees: after rst_n and after a clk_q soft reset,
  clk_q writes and clk_q snapshots are refused for up to 600 ns, until the
  level fill has ended, and software reads SNAP[10] or retries on a refused
  reply (`doc/interface.rst`).
- The register-file leaves are balanced against their whole domain, so the
  earliest clk_h and clk_q sinks are now register files (218.1 and 210.3 ps
  at SS), and the spread between domains at exchanging registers grew to
  35.5 ps on one clk_h to clk_q path (17.4 ps in release 1.1), within the
  80 ps limit and with the domains' means 11.4 ps apart.
- Six mutants survive on release 2.0's RTL (3, 18, 20, 29, 90 and 100 of its
  draw), the same changes as on releases 1.1 and 1.2, each argued in
  `doc/verification.rst`.
- The locked cells bar of 100,000 is a ceiling at twice the planned 50,000,
  and `make breakdown` measures the planned size.
- Power and IR rest on the stated register-file figures.

`runs/` holds the table of runs, the records of the runs that decided
something, and `runs/signoff.csv`, the figures that sign-off compares later
runs against (release 2.0's; the `zanzibar_prml_eco` rows are release 1.2's
record, which no configuration on main reads).

## Building

`make` rebuilds everything from the committed files into `build/`:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitching, spare cells, repair |
| `make cts`, `make groute` | clock tree, hold at SS and FF, global routing |
| `make route`, `make finish`, `make gds` | detailed routing with its repairs, fill, final netlist and SPEF, GDS |
| `make views` | the hand-off folder: LEF, netlist, Liberty and SPEF (SS, FF), SDC of both modes at each corner and grade, the crossing tables and the GDS, then its check under each grade, which also holds each model's port slacks against the flat block's and the SDC to the grade's clk_1x period and uncertainty (`make check-views` alone) |
| `make crossing-table`, `make clock-report` | the crossing tables at SS and FF under both grades; the insertion and skew figures and the clock plan check (fails a layout outside the plan or the limits) |
| `make worst-paths` | the worst setup path of each path group at SS and the worst hold path at FF in both modes, with depth, cell and wire delay and skew, one table a grade (`build/flow/reports/worst_paths.rst`, `worst_paths_fast.rst`); it stops when a register sees no clock |
| `make check-floorplan`, `make scan-shift`, `make four-state` | the project's own floorplan, scan and reset checks |
| `make random-init`, `make div-sync`, `make soc-port` | the reset from random register values; the clk_q phase after div_sync on the RTL and the routed netlist, at clk_1x 1.0 and 0.9 ns (runs `rtl`, `netlist`, `netlist_SS`, `netlist_FF` and `rtl_fast`, `netlist_fast`, `netlist_fast_SS`, `netlist_fast_FF`); the formatter port's SoC constraints at a test top, at both grades' clk_q periods |
| `make equiv-layout`, `make equiv-rtl`, `make equiv` | the placed netlist against the synthesized one; the synthesized netlist against the RTL; both |
| `make early` | sign-off's early checks under both configurations |
| `make breakdown` | cell count and area of the synthesized, placed and final netlists by unit, kind and origin |
| `make function`, `make unit` | sign-off's bench, coverage and mutant checks; the unit testbenches |
| `make signoff` | rebuilds what changed, runs the routed block through the sign-off command under the block's configuration and then the grade's, one run at a time, then the clock report at SS and FF (failing a layout outside the clock plan), the scan shift, four-state, random-start, div_sync, formatter port and worst-path checks |
| `make equiv-gate-case` | the one-gate case of the equivalence checker's limit on clock gates |
| `make drc-windows` | which of the die's DRC windows the default sign-off run and the seeded DRC draws in `build/signoff/` have checked |
| `make drc-rest` | runs the kit's DRC deck on the windows that no draw checked and judges every rule that passing draws never showed (`build/signoff/drc_rest.rst`) |
| `make ci` | what CI runs |

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` (about 10 to 15 minutes). A release is checked with
`signoff run signoff/zanzibar_prml.toml --release` after `make signoff`.

The project needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence
tools that `tools/README.rst` lists with their versions. Everything that
names those four tools is in `tools/`.

## Documents

- `doc/specification.rst`: the arithmetic, clocking, crossings, memories and
  the RTL freeze, with the unit chapters `doc/unit_frontend.rst`,
  `doc/unit_detector.rst`, `doc/unit_adapt.rst` and the reference model's
  `doc/unit_model.rst`.
- `doc/interface.rst`: ports, formatter and ADC timing, the register ring and
  its register map, resets.
- `doc/floorplan.rst` and `doc/clock_tree.rst`: outline, bands, macros, pins,
  power grid and the clock structure.
- `doc/integration.rst`: the hand-off views, clock insertion, the crossing
  table and the IR budget for chip integration.
- `doc/design_review.rst`: the review findings, those of the review of
  release 1.1 included, and the test or run for each.
- `doc/verification.rst`: the testbench's runs and what each covers, the
  checks of F1 to F4 among them.
