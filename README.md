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

![routed layout](runs/signoff-6/layout.png)

The picture is the routed block of release 1.0 (sign-off run `signoff-6`,
drawn by `make image-final`): survivor register files on the north edge of
the centre band, level-history and FIFO register files to the north-east,
delay-line register files on the south edge, ADC pins west, formatter pins
east, ring, scan and reset pins south.

## Release 1.0

Release 1.0 gives the figures of commit `32d8eaf`, whose RTL, constraints,
layout scripts and sign-off configuration it releases; later commits change
only documents, run records and tests that no build reads. Sign-off run
`signoff-6` recorded those figures. Run `signoff-7` rebuilt every stage from
an empty build folder in a fresh checkout of `32d8eaf` and gave SIGNOFF PASS,
with the record check passing against `runs/signoff.csv`, the six planted
faults caught, and every layout file equal to `signoff-6`'s. Run `release-1`,
`signoff run signoff/zanzibar_prml.toml --release` on that same build, gave
SIGNOFF PASS with nothing open.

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

Figures of sign-off run `signoff-6` (build of commit `32d8eaf`) unless the
row names another run. `make clock-report`, `make crossing-table`,
`make scan-shift` and the other project checks ran on the same build, and
again in `signoff-7` with the same results.

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release`: SIGNOFF PASS, nothing open | `signoff-7`, `release-1` |
| outline goal | die area at most 18,476 um² | 18,475.8 um² (190.08 x 97.20 um) | `signoff-6` |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | `signoff-6` (bench) |
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty, both modes | 0 | +32.1 ps (func), +962.9 ps (shift) | `signoff-6` |
| hold at SS, TT and FF, 10 ps uncertainty, both modes | 0 | +9.1 ps (shift, FF), +10.1 ps (func, FF), +28.5 ps (func, SS) | `signoff-6` |
| insertion delay, port to sink, SS | clk_1x 350 ps, clk_h and clk_q 420 ps | clk_1x 218.9-225.5 ps, clk_h 214.4-240.6 ps, clk_q 216.0-243.1 ps (FF: 132.4-154.8 ps) | `make clock-report` on the final SPEF |
| skew within each domain, SS | 80 ps | clk_1x 6.6, clk_h 26.2, clk_q 27.1 ps | `make clock-report` on the final SPEF |
| skew between clk_1x, clk_h, clk_q at flops that exchange data, SS | 80 ps | at most 17.9 ps (clk_h to clk_q, 148 paths) | `make clock-report` on the final SPEF |
| skew, sign-off figure | (no bar) | 106.5 ps, clk_scan in shift mode between branches that exchange no data (see below) | `signoff-6` |
| port registers against the mean arrival | sign-off's bar | passed; `port_skew_ns` 87.3 ps | `signoff-6` |
| SLVT share | at most 35% of instances | 6.0% (3,301 of 54,944, fill and taps aside) | `signoff-6` build, stage report |
| static IR drop | 3% per rail | 2.12% (14.9 mV) on the basis below (estimate) | `signoff-6` |
| crossings among clk_1x, clk_h, clk_q | single cycle, no exception | all six relations single-cycle, no exception; worst setup +484.3 ps (SS), worst hold +16.4 ps (FF) | `make crossing-table` |
| DRC, LVS | clean | 0 violations in the 40 of 200 windows that each run draws (37,915 markers in 19 rules that stock blocks break, not judged); LVS passed | `signoff-6`, `signoff-7`, `release-1` |
| line and branch coverage | 90% | 96.3% and 95.9% | `signoff-6` |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 90% (18 of 20) | `signoff-6` |
| placed instances | about 50,000 | 54,935 placed cells, fill and taps aside (49,750 synthesized; EQ_TAPS 12, the minimum) | `signoff-6` |
| starting utilization, outline | 54%, 2:1 | 53.5%; core 185.76 x 92.88 um, die 190.08 x 97.20 um | `place-12taps` |
| power on the workload, TT | (no limit) | 44.06 mW on the basis below | `signoff-6` |
| scan shift through every chain | passes | 8 chains, 8,757 flops, pass on the final netlist | `make scan-shift` |
| no control output unknown after reset (four states) | passes | pass | `make four-state` |
| reset from random register values | passes | seeds 1 to 8 pass | `make random-init` |
| clk_q phase after div_sync, formatter port | first clk_q rise on k_s + 8 for every counter value | pass on the RTL and the routed netlist, at zero delay and with SDF at SS and FF | `make div-sync` |
| formatter port at the SoC with the integration notes' lines | positive slack | every port positive at SS and FF on both test tops | `make soc-port` |
| planted faults of the project's own checks | each caught | 6 of 6 | `signoff-7` (faults) |

**Power and IR basis.** The 44.06 mW are 11.2 mW of standard cells and
32.8 mW of register files. The register files' share is their own Liberty
power at TT on the workload's activity (20.8 mW, nearly all clock-pin
internal power: 2.75 mW for each clk_h register file and 1.44 mW for each
clk_q one) plus the figures that the specification states for IR (1.5 mW for
each of the six clk_h register files and 1.0 mW for each of the three clk_q
ones, 12 mW), which the sign-off command adds on top. The IR analysis gives
every register file both parts (4.25 and 2.44 mW), every standard cell its
workload power, at 0.7 V, with ideal supplies on the block's M8 straps (eight
VDD and nine VSS pin shapes). No SRAM power model exists, so power and drop
are estimates.

**Sign-off skew figure.** `clock_skew_ns` is the spread of clk_scan's
arrival over every sink in shift mode at SS: 140.7 ps at
`u_ring.u_node.data_high[6]` on the clk_ring branch against 247.1 ps at
`u_levels.g_wait[0].u_deltas.store[16][14]` on the clk_q branch. In shift mode
each chain stays on one functional clock branch (the scan shift check fails
otherwise) and scan_en selects the scan input, so the two branches exchange
no data. In functional mode the same report gives spreads of 5.3 ps (clk_1x),
18.1 ps (clk_h), 22.7 ps (clk_q) and 3.3 ps (clk_ring) at SS over the
registers, and the project's script gives the requirement's figures above.

## Open

- Size: 54,935 placed instances against the planned 50,000, at the smallest
  accepted EQ_TAPS of 12. The level tracker's exact 32-sample window costs
  about 16,600 cells against a 4,300 estimate.
- The locked limits plan 100,000 cells while the requirements plan about
  50,000; nothing fails under it.
- Six mutants survive (3, 18, 20, 29, 90 and 101), each argued in
  `doc/verification.rst` as not visible at the ports.
- Power and IR rest on the stated register-file figures.

`runs/` holds the table of runs, the records of the runs that decided
something, and `runs/signoff.csv`, the figures that sign-off compares later
runs against.

## Building

`make` rebuilds everything from the committed files into `build/`:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitching, repair |
| `make cts`, `make groute` | clock tree, hold at SS and FF, global routing |
| `make route`, `make finish`, `make gds` | detailed routing with its repairs, fill, final netlist and SPEF, GDS |
| `make views` | the hand-off folder: LEF, netlist, Liberty and SPEF (SS, FF), SDC of both modes at each corner, the crossing tables and the GDS, then its check (`make check-views` alone) |
| `make crossing-table`, `make clock-report` | the crossing table and the insertion and skew figures |
| `make check-floorplan`, `make scan-shift`, `make four-state` | the project's own floorplan, scan and reset checks |
| `make random-init`, `make div-sync`, `make soc-port` | the reset from random register values; the clk_q phase after div_sync on the RTL and the routed netlist; the formatter port's SoC constraints at a test top |
| `make equiv`, `make early` | the placed netlist against the RTL; sign-off's early checks |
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
