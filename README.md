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

<img src="runs/release-2.0/layout.png" alt="routed layout of release 2.0" width="600">

The picture is release 2.0's routed block (`make image-final` on the layout
of sign-off run `signoff-20`). Survivor register files sit on the north edge
of the centre band, level-history and FIFO register files to the north-east
and delay-line register files on the south edge. ADC pins are west, formatter
pins east, and ring, scan and reset pins south. Outline, pins and macro
places are those of release 1.1.

## Release 3.0

Release 3.0 adds the 0.9 ns speed grade on one layout that is signed off
under both configurations (`signoff/zanzibar_prml.toml` at clk_1x 1.0 ns,
`signoff/zanzibar_prml_fast.toml` at 0.9 ns), and its results go beside
release 2.0's in the targets table below.

## Targets and results

The figures are release 2.0's, from sign-off run `signoff-20` on the layout of
commit `bc27e92` and the project's checks in run `signoff-21` (`make signoff`
in a fresh checkout of `bec0aa4`, which rebuilt the same layout), unless the
row names another run. Earlier releases are in `doc/releases.rst`.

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

Power and IR drop are estimates, because no SRAM power model exists. The
42.77 mW are 9.9 mW of standard cells and 32.8 mW of register files (their
Liberty power at TT on the workload, 20.8 mW, plus the 12 mW that the
specification states for IR). The sign-off skew figure takes no hold margin,
because a chain changes clock branch only through a lock-up latch.
`doc/releases.rst` gives both bases in full.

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
at `31be9a9`, at `fc01c28` and at `e6168d1`. At `fc01c28`,
`signoff/zanzibar_prml_eco.toml` reports `1 of 2 items passed` with the same
file, and that its limits are its own. Every other check of those releases is
as their records give (`runs/signoff.rst`, `runs/eco.rst`), and run
`rebuild-1.1` rebuilt release 1.1's GDS byte for byte on the current machine.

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

`doc/integration.rst` gives the SoC-level constraints of the formatter port,
the clock insertion that the models hold, and the IR budget of each grade.
The spare cells for a metal-only change are listed in `doc/floorplan.rst`.

## Closed and open

Every target of the table is met on release 2.0's layout, and
`signoff/pending` holds no row of either sign-off configuration. The
project's own items stand there under the name `plan`, which the sign-off
command does not read.

- DRC windows (`tool:`). The sign-off command checks 40 of the die's 200
  windows a run, drawn weighted by cell count, so seeded draws rarely reach
  the sparse windows between the register files. On release 2.0 the default
  draw and seeds 1 to 20 reached 167 windows, all clean. The other 33 were
  checked only by `make drc-rest`, the project's own run of the kit flow's
  deck, which found no marker of a judged rule (`runs/drc_windows_20.rst`).
- Equivalence against the RTL (`tool:`). The equivalence checker reads a
  synthesized clock gate as an enable only where its clock comes from a
  clock input through buffers, inverters and clock gates, traced before the
  job's constants apply, so the test clock mux in front of every gate left
  the job undecided (`make equiv-gate-case`, `tests/equiv_gate`).
  `make equiv-rtl` holds `scan_mode` at 0, folds the two muxes into buffers
  of their functional clocks and proves the synthesized netlist against the
  RTL (`runs/equivalence_gate.rst`). Scan mode rests on `make equiv-layout`,
  the scan shift and sign-off.
- F1 changes what software sees. After rst_n and after a clk_q soft reset,
  clk_q writes and clk_q snapshots are refused for up to 600 ns, until the
  level fill has ended. Software reads SNAP[10] or retries on a refused
  reply (`doc/interface.rst`).
- Register-file leaves are balanced against their whole domain, so the
  earliest clk_h and clk_q sinks are register files (218.1 and 210.3 ps at
  SS). The spread between domains at exchanging registers grew to 35.5 ps on
  one clk_h to clk_q path (17.4 ps in release 1.1), within the 80 ps limit,
  with the domains' means 11.4 ps apart.
- Six mutants survive on release 2.0's RTL (3, 18, 20, 29, 90 and 100 of its
  draw), the same changes as on releases 1.1 and 1.2, each argued in
  `doc/verification.rst`.
- The locked cells bar of 100,000 is a ceiling at twice the planned 50,000,
  and `make breakdown` measures the planned size.
- Power and IR rest on the stated register-file figures.

`runs/` holds the table of runs, the records of the runs that decided
something, and `runs/signoff.csv`, the figures that sign-off compares later
runs against. These are release 2.0's, and the `zanzibar_prml_eco` rows are
release 1.2's record, which no configuration on main reads.

## Building

`make` rebuilds everything from the committed files into `build/`. The layout
is closed at clk_1x 0.9 ns.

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
