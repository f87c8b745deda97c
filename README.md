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

## Release 2.0 (in progress, not signed off)

Release 2.0 is the next base-layer release. On main, `rtl/` already carries the
fixes of findings F1 to F4 (formerly release 1.2's patch), with the testbench
that checks them (`tb/`), and release 1.2's metal-only change has left main
(rebuild it from commit `fc01c28`). Bench, coverage and mutants pass on this RTL
(run function-20 at `d9c45cd`, survivors 3, 18, 20, 29, 90, 100), and CI passed
at `0247082` (run ci-20); `runs/release-2.0.rst` has both and layout-20-base, a
layout of this RTL through release 1.1's flow sessions that is not signed off.
The flow's shift-mode hold sessions now read the clock gate timing that passes
clk_scan with the test enable high (`flow/libs.tcl`), and the final stage times
the routed block in both modes at SS and FF; these changes have not yet been
run. No release 2.0 layout has been signed off: the figures and sections below
are those of releases 1.1 and 1.2. Open items of release 2.0 stand in
`signoff/pending` (plan:release_2_0_layout, plan:clock_plan, plan:shift_flow);
the documents in `doc/` still describe F1 to F4 as release 1.2's patch.


![routed layout](runs/release-1.2/layout.png)

The picture is the routed block of release 1.2 (`make image-final` on the
layout of sign-off run `eco-1`), which has the cells and placement of release
1.1: survivor register files on the north edge of the centre band,
level-history and FIFO register files to the north-east, delay-line register
files on the south edge, ADC pins west, formatter pins east, ring, scan and
reset pins south.

## Release 1.2

Release 1.2 is release 1.1's routed block with a functional change made in
metal alone, on release 1.1's base layers and with its spare cells. It gives
the figures of commit `2a88b35`. A functional review of release 1.1 found
five cases, F1 to F5 in `doc/design_review.rst`. The change fixes F1 to F4, and F5 is a correction of
`doc/interface.rst`. Release 1.1's RTL, testbench and layout scripts stay as
they are, so `make` still rebuilds release 1.1's routed database exactly. The
change is a script on that database (`eco/metal.tcl`), and its RTL and test
changes are patches in `eco/` that `make eco-src` applies to copies.

| finding | failing case in release 1.1 | release 1.2 | test |
|---|---|---|---|
| F1 | A TARGET write in the first ring frame after reset lands during the level fill, so the first levels keep the old target and the rest take the new one | clk_q writes, TARGET and clk_q snapshots are refused until the fill has ended | `ring` run |
| F2 | After a clk_q reset the port offers about 195 pairs decided against cleared levels (383 wrong symbols in the `soft_q` run) | pairs are offered from the tracker's first pair on (clk_q edge 198 after the release) | `soft_q` run |
| F3 | A frame whose byte 0 arrives on the last edge of the ring reset is parsed from byte 1, and a read of LEVEL[32] writes 0x0000 to CTRL | that frame is skipped to its end and not passed on | `ring` run |
| F4 | FIFO_HIGH reads 323 beside FIFO_LEVEL 324 | the high-water mark takes the occupancy after the edge | `div_sync` run |
| F5 | the interface states 512 cycles of `fmt_ready` low | 508 cycles, with the reason | document only |

The checks of the release 1.2 testbench (`eco/tb.patch`) fail on release
1.1's RTL, synthesized netlist and routed netlist in exactly the `ring`,
`soft_q` and `div_sync` runs (`make eco-bench-base`), and pass on release
1.2 (`runs/eco_bench.rst`). Each of the four fixes taken out of the patched
RTL is caught by the bench (planted faults of `signoff/zanzibar_prml_eco.toml`).

The change uses ten spare gates, eight of group `spare_g21` for F3 and two of
`spare_g23` for F1 and F2, and moves 29 pins of the FIFO high-water
comparator onto the occupancy's next value for F4. 494 spare gates are left,
in 42 whole groups. Masks changed: M1, V1, M2, V2, M3, V3, M4, V4 and M5, and
V5 and M6 at one via that the clk_q reset net loses. Unchanged: every base
layer, V0, V6, M7, V7, M8, V8 and M9 (`runs/eco.rst`).

| figure | release 1.1 (`signoff-11`) | release 1.2 (`eco-1`) |
|---|---|---|
| cells added, removed, resized, moved | (the start) | 0, 0, 0, 0 |
| nets rerouted | (the start) | 54 |
| placed cells, fill, taps and spare cells aside | 49,013 | 49,013 |
| standard-cell area | 7,645.4 um² | 7,645.4 um² |
| synthesized cells (`files.synth`) | 44,921 | 44,560, the patched RTL through the same script |
| power on the workload, TT | 42.82 mW | 42.72 mW |
| worst setup, SS | +25.5 ps | +25.6 ps |
| worst hold | +4.6 ps (shift, FF) | +4.6 ps (shift, FF) |
| wire length | 315,649 um | 315,848 um |
| coverage, lines and branches | 96.3%, 95.9% | 97.7%, 97.7% |
| mutants caught | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |

Sign-off run `eco-1` (`signoff run signoff/zanzibar_prml_eco.toml --record`
on the layout of commit `e6bea9d`) gave SIGNOFF PASS with 30 checks, the
frozen check included, and caught its five planted faults. Run `signoff-13`
was `make signoff` in a fresh checkout of `2a88b35` with an empty build
(47 minutes): it rebuilt release 1.1 with every layout file equal to
`signoff-12`'s and signed it off with the record check (SIGNOFF PASS, nine
faults), applied the change with every layout file equal to `eco-1`'s and
signed it off with its own record (`eco-2`: SIGNOFF PASS, 31 checks), and
passed the project's checks on both layouts. The default DRC draw and seeds 1
to 12 checked all 12 windows that hold the change's wiring, with no violation
(`runs/drc_windows_eco.rst`). Run `release-5`,
`signoff run signoff/zanzibar_prml_eco.toml --release` on that build, gave
SIGNOFF PASS with nothing open, as did run `release-6` for release 1.1
(`signoff run signoff/zanzibar_prml.toml --release`), and CI (`bash .ci/run`, empty HOME, fresh
clone) passed at commit `81d3ff7` in 10 min 51 s and at `5841fe6` in
10 min 11 s. Later commits change
documents, run records, the project's own pending rows and CI's package list.

Both releases rebuild from a checkout of this commit with an empty `build/`:
`make signoff` rebuilds release 1.1 and signs it off against its record,
applies the change and signs release 1.2 off against its own, and runs the
project's checks on both layouts.

    make signoff
    signoff run signoff/zanzibar_prml.toml --release
    signoff run signoff/zanzibar_prml_eco.toml --release

Release 1.1 alone rebuilds from its own commit in the same way
(`git worktree add ../zanzibar-prml-1.1 31be9a9`, then `make signoff` and the
first `--release` line there), and release 1.0 as its section below says. The
hand-off of release 1.2 is `build/eco/flow/views/`, with the files of the
table under Hand-off.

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
`release-2`, `runs/signoff.rst`). Its RTL, testbench and limits are those of
release 1.1, so it still passes the lock check, and it rebuilds from its
commit alone, in a checkout of its own with an empty `build/`:

    git worktree add ../zanzibar-prml-1.0 e6168d1
    cd ../zanzibar-prml-1.0
    make signoff
    signoff run signoff/zanzibar_prml.toml --release

Run `rebuild-1.0` did so in a fresh worktree of `e6168d1`: every layout file
and the GDS came out equal to release 1.0's, and the `--release` run gave
SIGNOFF PASS with nothing open (`runs/signoff.rst`). Its figures are in the
first column above.

## Hand-off

The hand-off of release 1.2 is the folder that `make eco-views` writes,
`build/eco/flow/views/`, and that of release 1.1 is `build/flow/views/`
(`make views`). Each holds:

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

`doc/integration.rst` gives the SoC-level constraints of the formatter port,
the clock insertion that the models hold, and the IR budget. The spare cells
for a metal-only change are listed in `doc/floorplan.rst`.

## Targets and results

Figures of release 1.2: sign-off run `eco-1` on the layout of commit
`e6bea9d`, and the project's checks on the same layout (`make eco-checks`,
`make check-floorplan-eco`), unless the row names another run. Release 1.1's
figures are in `runs/signoff.rst` and in its section above.

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, the frozen check included; 31 with the record check; `--release`: SIGNOFF PASS, nothing open | `eco-1`, `eco-2`, `release-5` (`2a88b35`) |
| metal-only change | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; base layers, V0, V6 to M9, pins, outline, clock tree and the netlist outside the change unchanged; 54 nets rerouted | `eco-1` (frozen check) |
| outline goal | die area at most 18,476 um² | 18,475.8 um² (190.08 x 97.20 um) | `eco-1` |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | `eco-1` (bench) |
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty, both modes | 0 | +25.6 ps (func), +959.2 ps (shift) | `eco-1` |
| hold at SS, TT and FF, 10 ps uncertainty, both modes | 0 | +4.6 ps (shift, FF), +8.4 ps (func, FF), +17.1 ps (SS) | `eco-1` |
| insertion delay, port to sink, SS | clk_1x 350 ps, clk_h and clk_q 420 ps | clk_1x 222.0-244.8 ps, clk_h 207.0-254.9 ps, clk_q 211.0-250.8 ps (FF: 131.1-160.7 ps) | `make clock-report` on the final SPEF |
| skew within each domain, SS | 80 ps | clk_1x 22.8, clk_h 47.9, clk_q 39.8 ps | `make clock-report` on the final SPEF |
| skew between clk_1x, clk_h, clk_q at flops that exchange data, SS | 80 ps | at most 17.4 ps (clk_h to clk_q, 158 paths) | `make clock-report` on the final SPEF |
| skew, sign-off figure | (no bar) | 117.0 ps, clk_scan in shift mode between clock branches, which chains cross only through lock-up latches (see below) | `eco-1` |
| port registers against the mean arrival | sign-off's bar | passed; `port_skew_ns` 97.8 ps | `eco-1` |
| SLVT share | at most 35% of instances | 9.3% (4,636 of 49,610, fill and taps aside) | the change's stage report |
| static IR drop | 3% per rail | 2.12% (14.9 mV) on the basis below (estimate) | `eco-1` |
| crossings among clk_1x, clk_h, clk_q | single cycle, no exception | all six relations single-cycle, no exception; worst setup +419.9 ps (SS), worst hold +16.2 ps (FF); the lock-up latch path of chain 1 listed apart | `make crossing-table` |
| DRC, LVS | clean | 0 violations in the default draw and seeds 1 to 12 (158 of 200 windows), which checked all 12 windows that hold the change's wiring; every other window is release 1.1's (below); LVS passed | `eco-1`, `eco-drc` (`runs/drc_windows_eco.rst`) |
| equivalence | the final netlist equals the patched RTL | sign-off's `equiv` (against the patched RTL's synthesis) and `rtl` checks passed; `make equiv-eco` proved the synthesis against the patched RTL | `eco-1`, `equiv-18` |
| line and branch coverage | 90% | 97.7% and 97.7% | `eco-1` |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 90% (18 of 20) | `eco-1` |
| placed instances | about 50,000 | 49,013 placed cells, fill, taps and spare cells aside, as in release 1.1 (44,560 synthesized from the patched RTL; EQ_TAPS 12) | `eco-1`, `make breakdown` |
| spare cells | about 1% of the instances, in groups | 42 groups of 12 gates and 2 ties; 10 gates in use, 494 left | `make check-floorplan-eco` |
| scan chains | balanced | 1,094 to 1,095 flops, three lock-up latches | `make check-floorplan-eco` |
| timing models against the flat block | never more slack | every port at least 1.68 ps below at SS and FF (setup), 4.73 ps (hold) | `make eco-views` |
| starting utilization, outline | 54%, 2:1 | 53.5%; core 185.76 x 92.88 um, die 190.08 x 97.20 um | `place-12taps` (`6d5048e`) |
| power on the workload, TT | (no limit) | 42.72 mW on the basis below | `eco-1` |
| scan shift through every chain | passes | 8 chains, 8,757 flops and 3 lock-up latches, pass on the final netlist | `make scan-shift` |
| no control output unknown after reset (four states) | passes | pass (release 1.2 testbench) | `make four-state` |
| reset from random register values | passes | seeds 1 to 8 pass (release 1.2 testbench) | `make random-init` |
| clk_q phase after div_sync, formatter port | first clk_q rise on k_s + 8 for every counter value | pass on the RTL and the routed netlist, at zero delay and with SDF at SS and FF (the test's release 1.2 copy) | `make div-sync` |
| formatter port at the SoC with the integration notes' lines | positive slack | every port positive at SS and FF on both test tops | `make soc-port` |
| planted faults of the project's own checks | each caught | 5 of 5 for release 1.2, 9 of 9 for release 1.1 | `eco-2`, `signoff-13` |

**Power and IR basis.** The 42.72 mW are 9.9 mW of standard cells and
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
arrival over every sink in shift mode at SS, from 115.6 ps at
`u_ring.u_node.out_valid` on the clk_ring branch to about 233 ps on the clk_h
and clk_q branches. In shift mode scan_en selects the scan input, and a chain
passes from one branch to another only through a lock-up latch on the
launching branch, which holds the bit for half a shift period (the floorplan
and scan shift checks fail a change of branch without one), so the spread
takes no hold margin from the chains. The requirement's figures, within each
domain and between domains at flops that exchange data, are those of the
project's script above.

## Closed and open

Every target of the table is met on release 1.2's layout, and signoff/pending
holds no row of either sign-off configuration. Two items of the project's own
stand there under the name `plan`, which the sign-off command does not read,
each with a `tool:` reason.

- DRC windows: the sign-off command checks 40 of the die's 200 windows a run
  and draws them weighted by cell count, so seeded draws reach the sparse
  windows between the register files only rarely. On release 1.1, 21 draws
  reached 167 of the 200 windows, all clean, and the other 33 were checked
  only by `make drc-rest`, the project's own run of the kit flow's deck
  (`runs/drc_windows.rst`). The change itself touches 12 windows, which
  `make drc-windows-eco` lists against the draws on release 1.2
  (`runs/eco.rst`).
- Equivalence against the RTL: the equivalence checker reads a synthesized
  clock gate as an enable only where its clock comes from a clock input
  through buffers, inverters and clock gates, and traces that before it
  applies the job's constants, so the test clock mux in front of every gate
  left the job undecided. `make equiv-gate-case` shows it on a one-gate case
  (`tests/equiv_gate`). `make equiv-rtl` and `make equiv-eco` hold
  `scan_mode` at 0 and fold the two muxes into buffers of their functional
  clocks, and prove both releases' synthesized netlists against their RTL in
  about 16 s (`runs/equivalence_gate.rst`). Scan mode rests on
  `make equiv-layout`, the scan shift and sign-off.
- F1 changes what software sees: after rst_n and after a clk_q soft reset,
  clk_q writes and clk_q snapshots are refused for up to 600 ns, until the
  level fill has ended, and software reads SNAP[10] or retries on a refused
  reply (`doc/interface.rst`). The release 1.2 testbench writes ADAPT once
  SNAP shows clk_q free.
- Shift-mode hold has the least margin (+4.6 ps at FF, `scan_in[7]` into the
  clk_q branch). The layout stages of release 1.1 time shift mode with the
  kit's clock gate models, which pass no clock with the test enable held
  high, so they repair no hold behind the gates. The change's own timing
  (`make eco-timing`) sees every register in both modes and found no
  violation. Running release 1.1's shift sessions on the SEQ copies of
  `make worst-paths` is left for the next base-layer release, because that
  release's layout must still rebuild exactly.
- Six mutants survive on release 1.2's RTL (3, 18, 20, 29, 90 and 100 of its
  draw), the same changes as on release 1.1, each argued in
  `doc/verification.rst`. No mutant of the draw lies in the changed lines;
  the planted faults that take each fix out show that the bench catches it.
- The locked cells bar of 100,000 is a ceiling at twice the planned 50,000,
  and `make breakdown` measures the planned size, so that row is closed.
- Power and IR rest on the stated register-file figures.

`runs/` holds the table of runs, the records of the runs that decided
something, and `runs/signoff.csv`, the figures that sign-off compares later
runs against.

## Building

`make` rebuilds everything from the committed files into `build/`:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitching, spare cells, repair |
| `make cts`, `make groute` | clock tree, hold at SS and FF, global routing |
| `make route`, `make finish`, `make gds` | detailed routing with its repairs, fill, final netlist and SPEF, GDS |
| `make views` | the hand-off folder: LEF, netlist, Liberty and SPEF (SS, FF), SDC of both modes at each corner, the crossing tables and the GDS, then its check, which also holds each model's port slacks against the flat block's (`make check-views` alone) |
| `make crossing-table`, `make clock-report` | the crossing table and the insertion and skew figures |
| `make worst-paths` | the worst setup path of each path group at SS and the worst hold path at FF in both modes, with depth, cell and wire delay and skew (`build/flow/reports/worst_paths.rst`); it stops when a register sees no clock |
| `make check-floorplan`, `make scan-shift`, `make four-state` | the project's own floorplan, scan and reset checks |
| `make random-init`, `make div-sync`, `make soc-port` | the reset from random register values; the clk_q phase after div_sync on the RTL and the routed netlist; the formatter port's SoC constraints at a test top |
| `make equiv-layout`, `make equiv-rtl`, `make equiv` | the placed netlist against the synthesized one; the synthesized netlist against the RTL; both |
| `make early` | sign-off's early checks |
| `make breakdown` | cell count and area of the synthesized, placed and final netlists by unit, kind and origin |
| `make function`, `make unit` | sign-off's bench, coverage and mutant checks; the unit testbenches |
| `make signoff` | rebuilds what changed, runs release 1.1 through the sign-off command and the project's own checks, then does the same for release 1.2 (`make signoff-eco`) |
| `make eco-src`, `make eco` | the patched RTL and testbench in copies, their synthesis, and the metal-only change on release 1.1's routed database (`build/eco/`) |
| `make signoff-eco`, `make eco-checks` | release 1.2 through the sign-off command (`signoff/zanzibar_prml_eco.toml`), then its views, floorplan, timing, scan, reset, div_sync, formatter port and unit checks |
| `make eco-timing`, `make check-floorplan-eco` | the change's own timing on every register in both modes at SS and FF; the floorplan check on the routed layout, with the spare cells in use and left |
| `make eco-wiring`, `make drc-windows-eco` | the nets whose wiring the change touched, and the DRC windows that hold it against the draws on release 1.2 |
| `make eco-bench-base`, `make function-eco`, `make unit-eco`, `make equiv-eco` | the release 1.2 testbench on release 1.1 (it must fail in exactly the runs of F1 to F4); its bench, coverage and mutants; the unit benches; the equivalence of the patched RTL and its synthesis |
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
- `doc/verification.rst`: the testbench's runs and what each covers, and the
  release 1.2 testbench.
- `eco/`: release 1.2's change: the script on the routed database
  (`metal.tcl`) and the patches to the RTL, the testbench and two of the
  project's tests. `runs/eco.rst` records the change and its routing trials.
