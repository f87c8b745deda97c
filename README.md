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

![routed layout](runs/signoff-8/layout.png)

The picture is the routed block of release 1.0 (sign-off run `signoff-8`,
drawn by `make image-final`): survivor register files on the north edge of
the centre band, level-history and FIFO register files to the north-east,
delay-line register files on the south edge, ADC pins west, formatter pins
east, ring, scan and reset pins south.

## Release 1.0

Release 1.0 gives the figures of commit `e6168d1`, whose RTL, constraints,
layout scripts, checks and sign-off configuration it releases. Later commits
change only documents, run records, the project's own open items and two
test scripts of the SoC and div_sync runs, whose outputs stayed the same. Sign-off run `signoff-8` recorded
those figures on the layout of commit `9dfb885` (the same layout inputs).
Run `signoff-9` rebuilt every stage from an empty build folder in a fresh
checkout of `e6168d1` and gave SIGNOFF PASS, with the record check passing
against `runs/signoff.csv`, the six planted faults caught, and every layout
file equal to `signoff-8`'s. Run `release-2`,
`signoff run signoff/zanzibar_prml.toml --release` on that same build, gave
SIGNOFF PASS with nothing open.

An earlier candidate (runs `signoff-6`, `signoff-7` and `release-1`) passed
as well, but a DRC draw of other windows (`--seed 2`) then found three
violations of V0.M1.AUX.3 where the router had drawn M1 beside cell pins.
Signal routing now starts at M2, and the same draw passes on the new layout
(`runs/signoff.rst`).

The hand-off is the folder that `make views` writes, `build/flow/views/`:

| file | content |
|---|---|
| `zanzibar_prml.gds` | layout, the register files as empty cells |
| `zanzibar_prml.lef` | abstract: outline, pins, M8 supply straps, blockages |
| `zanzibar_prml.v` | netlist without fillers and taps |
| `zanzibar_prml_SS.lib`, `zanzibar_prml_FF.lib` | functional timing models |
| `zanzibar_prml_SS.spef`, `zanzibar_prml_FF.spef` | extracted parasitics |
| `zanzibar_prml_func_SS.sdc`, `zanzibar_prml_func_FF.sdc` | functional constraints, port budgets resolved |
| `zanzibar_prml_shift_SS.sdc`, `zanzibar_prml_shift_FF.sdc` | shift constraints, scan budgets resolved |
| `crossing_table_SS.rst`, `crossing_table_FF.rst` | the crossing table of clk_1x, clk_h and clk_q |

`doc/integration.rst` gives the SoC-level constraints of the formatter port,
the clock insertion that the models hold, and the IR budget.

## Targets and results

Figures of sign-off run `signoff-8` (layout of commit `9dfb885`, RTL
unchanged since `0b23772`) unless the row names another run. `make
clock-report`, `make crossing-table`, `make scan-shift` and the other project
checks ran on the same build, and again in `signoff-9`.

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; `--release`: SIGNOFF PASS, nothing open | `signoff-9`, `release-2` (`e6168d1`) |
| outline goal | die area at most 18,476 um² | 18,475.8 um² (190.08 x 97.20 um) | `signoff-8` |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | `signoff-8` (bench) |
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty, both modes | 0 | +32.7 ps (func), +959.1 ps (shift) | `signoff-8` |
| hold at SS, TT and FF, 10 ps uncertainty, both modes | 0 | +10.7 ps (func and shift, FF), +29.5 ps (SS) | `signoff-8` |
| insertion delay, port to sink, SS | clk_1x 350 ps, clk_h and clk_q 420 ps | clk_1x 219.9-229.4 ps, clk_h 220.7-243.3 ps, clk_q 222.3-245.1 ps (FF: 135.7-158.3 ps) | `make clock-report` on the final SPEF |
| skew within each domain, SS | 80 ps | clk_1x 9.5, clk_h 22.6, clk_q 22.8 ps | `make clock-report` on the final SPEF |
| skew between clk_1x, clk_h, clk_q at flops that exchange data, SS | 80 ps | at most 21.7 ps (clk_q to clk_h, 640 paths) | `make clock-report` on the final SPEF |
| skew, sign-off figure | (no bar) | 107.1 ps, clk_scan in shift mode between clock branches, which chains cross only through lock-up latches (see below) | `signoff-8` |
| port registers against the mean arrival | sign-off's bar | passed; `port_skew_ns` 91.1 ps | `signoff-8` |
| SLVT share | at most 35% of instances | 6.7% (3,687 of 54,799, fill and taps aside) | `signoff-8` build, stage report |
| static IR drop | 3% per rail | 2.12% (14.9 mV) on the basis below (estimate) | `signoff-8` |
| crossings among clk_1x, clk_h, clk_q | single cycle, no exception | all six relations single-cycle, no exception; worst setup +501.2 ps (SS), worst hold +17.3 ps (FF) | `make crossing-table` |
| DRC, LVS | clean | 0 violations in each run's draw of 40 of 200 windows, and in the draws of seeds 2 to 9 (37,954 markers of the default draw in rules that stock blocks break, not judged); LVS passed | `signoff-8`, and `--only drc --seed 2` to `9` on its build (`9dfb885`) |
| line and branch coverage | 90% | 96.3% and 95.9% | `signoff-8` |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 90% (18 of 20) | `signoff-8` |
| placed instances | about 50,000 | 54,790 placed cells, fill and taps aside (49,750 synthesized; EQ_TAPS 12, the minimum); 9.6% over, open | `signoff-8` |
| starting utilization, outline | 54%, 2:1 | 53.5%; core 185.76 x 92.88 um, die 190.08 x 97.20 um | `place-12taps` (`6d5048e`) |
| power on the workload, TT | (no limit) | 43.97 mW on the basis below | `signoff-8` |
| scan shift through every chain | passes | 8 chains, 8,757 flops, pass on the final netlist | `make scan-shift` |
| no control output unknown after reset (four states) | passes | pass | `make four-state` |
| reset from random register values | passes | seeds 1 to 8 pass | `make random-init` |
| clk_q phase after div_sync, formatter port | first clk_q rise on k_s + 8 for every counter value | pass on the RTL and the routed netlist, at zero delay and with SDF at SS and FF | `make div-sync` |
| formatter port at the SoC with the integration notes' lines | positive slack | every port positive at SS and FF on both test tops | `make soc-port` |
| planted faults of the project's own checks | each caught | 6 of 6 | `signoff-9`, `release-2` (`e6168d1`) |

**Power and IR basis.** The 43.97 mW are 11.1 mW of standard cells and
32.8 mW of register files. The register files' share is their own Liberty
power at TT on the workload's activity (20.8 mW, nearly all clock-pin
internal power: about 2.75 mW for each clk_h register file and 1.44 mW for
each clk_q one) plus the figures that the specification states for IR
(1.5 mW for each of the six clk_h register files and 1.0 mW for each of the
three clk_q ones, 12 mW), which the sign-off command adds on top. The IR
analysis gives every register file both parts, every standard cell its
workload power, at 0.7 V, with ideal supplies on the block's M8 straps
(eight VDD and nine VSS pin shapes). No SRAM power model exists, so power and
drop are estimates.

**Sign-off skew figure.** `clock_skew_ns` is the spread of clk_scan's
arrival over every sink in shift mode at SS: 148.3 ps at
`u_ring.snap_hit[0]` on the clk_ring branch against 255.4 ps at
`u_levels.level_sum[24][10]` on the clk_q branch. In shift mode scan_en
selects the scan input, and a chain passes from one branch to another only
through a lock-up latch on the launching branch, which holds the bit for half
a shift period (the floorplan and scan shift checks fail a change of branch
without one), so the spread takes no hold margin from the chains. In
functional mode the same report gives spreads of 9.0 ps (clk_1x), 11.3 ps
(clk_h), 20.6 ps (clk_q) and 3.4 ps (clk_ring) at SS over the registers, and
the project's script gives the requirement's figures above.

## Closed and open

Every target of the table is met on the released build but the planned
size, which is 9.6% over (open, below), and signoff/pending
holds no row of the sign-off configuration. Two items of the project's own
stand there, with their figures, under the name `plan`, which the sign-off
command does not read: the block's size against the plan and the DRC window
coverage.

- Size: 54,790 placed instances against the planned 50,000, at the smallest
  accepted EQ_TAPS of 12. The level tracker's exact 32-sample window costs
  about 16,600 cells against a 4,300 estimate.
- The locked limits plan 100,000 cells while the requirements plan about
  50,000; nothing fails under it.
- Six mutants survive (3, 18, 20, 29, 90 and 101), each argued in
  `doc/verification.rst` as not visible at the ports.
- Power and IR rest on the stated register-file figures.
- DRC is judged on sampled windows: each sign-off run draws 40 of the
  die's 200, and the layout passed the default draw and the draws of seeds 2
  to 9, which overlap. How much of the die they cover together was not
  counted, and the whole die has not been checked in one run.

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
| `make equiv`, `make early` | the placed netlist against the RTL; sign-off's early checks |
| `make breakdown` | cell count and area of the synthesized, placed and final netlists by unit, kind and origin |
| `make function`, `make unit` | sign-off's bench, coverage and mutant checks; the unit testbenches |
| `make signoff` | rebuilds what changed, runs the block through the sign-off command, then the project's own checks |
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
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/verification.rst`: the testbench's runs and what each covers.
