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

**Status: not signed off.** The design is placed and meets setup at the slow
corner with ideal clocks. The clock tree, routing, GDS and the full sign-off
run are not done yet, so the targets below that need them are open.

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | at least 1000 symbols per 1,000 clk_h cycles | 1000 | `function`, sign-off bench, `6d5048e` |
| testbench on the RTL | every run passes | 12 of 12 | `function`, `6d5048e` |
| line and branch coverage | 90% | passed | `function`, `6d5048e` |
| setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | WNS 0 in both modes | clk_1x +28 ps, clk_h +152 ps, clk_q +705 ps, clk_ring +600 ps (func, ideal clocks, placed) | `place-12taps`, `6d5048e` |
| hold at SS and FF, 10 ps uncertainty | 0 | not measured (no clock tree) | |
| insertion delay, port to sink | clk_1x 350 ps, clk_h and clk_q 420 ps | not measured (no clock tree) | |
| skew within each domain and across clk_1x, clk_h, clk_q | 80 ps | not measured (no clock tree) | |
| SLVT share | at most 35% of instances | 6.6% (3,749 of 56,825) | `place-12taps`, `6d5048e` |
| static IR drop | 3% per rail | not measured (not routed) | |
| placed instances | about 50,000 | 56,825 before the clock tree (EQ_TAPS 12) | `place-12taps`, `6d5048e` |
| starting utilization | 54% | 53.5% (core 185.76 x 92.88 um, die 190.08 x 97.20 um) | `place-12taps`, `6d5048e` |
| band utilization after placement | at most 60% | west 55.9%, centre 53.8%, east 43.1% | `place-12taps`, `6d5048e` |
| equivalence of the placed netlist with the RTL | proved | proved | `place-12taps`, `6d5048e` |

`runs/` holds the table of runs and a record of each run that decided
something.

## Building

`make` rebuilds everything from the committed files into `build/`:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap, global placement, chain stitching, repair |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | sign-off's early checks on the placed design |
| `make function` | sign-off's bench, coverage and mutant checks on the RTL |
| `make unit` | the unit testbenches |
| `make ci` | all of the above, as CI runs it |

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`.

The project needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, place-and-route, simulation and equivalence
tools that `tools/README.rst` lists with their versions. Everything that
names those four tools is in `tools/`.

## Documents

- `doc/specification.rst`: the arithmetic, clocking, crossings and memories,
  with the unit chapters `doc/unit_frontend.rst`, `doc/unit_detector.rst`,
  `doc/unit_adapt.rst` and the reference model's `doc/unit_model.rst`.
- `doc/interface.rst`: ports, formatter and ADC timing, the register ring and
  its register map, resets.
- `doc/floorplan.rst`: outline, bands, macros, pins and power grid.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/verification.rst`: the testbench's runs and what each covers.
