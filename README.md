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

![placed layout](runs/place.png)

The picture is the placed design before the clock tree (run `place-12taps`):
survivor RAMs on the north edge of the centre band, level-history RAMs and
the FIFO RAM to the north-east, delay-line RAMs on the south edge, ADC pins
west, formatter pins east, ring, scan and reset pins south.

**Status.** The routed block gave SIGNOFF PASS in sign-off run `signoff-4`
(28 checks passed, none open, on commit `14451c7`), and the project's own
checks pass on it. The RTL is frozen at EQ_TAPS 12 with the outline below.
Two figures stand apart from the plan: the block has about 54,800 placed
instances against the planned 50,000, at the smallest accepted tap count,
because the level tracker's exact 32-sample window costs about 16,600 cells;
and the sign-off tool reports a `clock_skew_ns` figure of 102 ps, which none
of its checks bounds and whose basis this project has not traced, while the
project's script measures the requirement's skew (late arrivals, over
register pairs that exchange data) at 28 ps or less.

## Targets and results

Figures of sign-off run `signoff-4` on commit `14451c7` unless the row names
another run.

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff-4` |
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | `signoff-4` (bench) |
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty, both modes | 0 | +36.2 ps (func), +962.5 ps (shift) | `signoff-4` |
| hold at SS and FF, 10 ps uncertainty, both modes | 0 | +8.1 ps (shift, FF), +9.5 ps (func, FF), +28.2 ps (func, SS) | `signoff-4` |
| insertion delay, port to sink, SS | clk_1x 350 ps, clk_h and clk_q 420 ps | clk_1x 216-228 ps, clk_h 215-239 ps, clk_q 213-241 ps (FF: 133-153 ps) | `signoff-4`, `make clock-report` |
| skew within each domain, SS | 80 ps | clk_1x 11.4, clk_h 23.8, clk_q 28.1 ps (project script, late arrivals) | `signoff-4`, `make clock-report` |
| skew between clk_1x, clk_h, clk_q at flops that exchange data, SS | 80 ps | at most 18.6 ps (clk_h to clk_q, 148 paths) | `signoff-4`, `make clock-report` |
| skew, sign-off figure | (no bar) | 102 ps (`clock_skew_ns`, the tool's own figure) | `signoff-4` |
| port registers against the mean arrival | sign-off's bar | passed; `port_skew_ns` 88 ps | `signoff-4` |
| SLVT share | at most 35% of instances | 5.6% (3,050 of 54,829, fill and taps aside) | `signoff-4` build, stage report |
| static IR drop | 3% per rail | 2.12% (14.9 mV), with the register files at their stated power (estimate) | `signoff-4` |
| crossings among clk_1x, clk_h, clk_q | single cycle, no exception | all six relations single-cycle, no exception, positive slack at SS and FF | `make crossing-table` on `signoff-4`'s build |
| DRC, LVS | clean | 0 violations (38,083 markers in rules that stock blocks break, not judged); LVS passed | `signoff-4` |
| line and branch coverage | 90% | 96.5% and 96.2% | `signoff-4` |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 85% | `signoff-4` |
| placed instances | about 50,000 | 54,825 placed cells, fill and taps aside (49,710 synthesized; EQ_TAPS 12, the minimum) | `signoff-4` |
| starting utilization, outline | 54%, 2:1 | 53.5%; core 185.76 x 92.88 um, die 190.08 x 97.20 um (18,476 um²) | `place-12taps` |
| power on the workload, TT | (no limit) | 44.1 mW, of which 32.8 mW the register files at their stated power | `signoff-4` |
| scan shift through every chain | passes | 8 chains, 8,757 flops, pass on the final netlist | `make scan-shift` on `signoff-4`'s build |
| no control output unknown after reset (four states) | passes | pass | `make four-state` |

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
| `make views` | abstract LEF, Liberty (SS, FF), SPEF, netlist and SDC of the block |
| `make crossing-table`, `make clock-report` | the crossing table and the insertion and skew figures |
| `make check-floorplan`, `make scan-shift`, `make four-state` | the project's own floorplan, scan and reset checks |
| `make equiv`, `make early` | the placed netlist against the RTL; sign-off's early checks |
| `make function`, `make unit` | sign-off's bench, coverage and mutant checks; the unit testbenches |
| `make signoff` | the routed block through the sign-off command and the project's own checks |
| `make ci` | what CI runs |

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci` (about 15 minutes).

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
