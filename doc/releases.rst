Releases
========

A release of Zanzibar-PRML is one commit of the project, and its figures are
those of the sign-off runs on the layout that the commit builds. Each release
rebuilds from its own commit in a checkout of its own, with the commands that
the README gives under "Rebuilding a release". The runs named here are listed
in ``runs/README.rst``, with their records in ``runs/``.

Release 5.0
-----------

Release 5.0 recovers power. Each register-file wrapper now clocks the macro's
``rclk`` and ``wclk`` through a clock gate of its own, enabled by that port's
``ren`` or ``wen`` of the same cycle, with ``scan_en`` as the test enable as
at the divider gates (``a2f99dc``). The kit's register-file Liberty charges
every clock-pin edge, enabled or not, and release 4.0 tied both pins to the
domain clock, so a port that was idle on a cycle still paid for it. On the
workload the survivor files are read on half their cycles and written on a
quarter, the delay-line files the other way round, and the history files and
the FIFO on 82% to 96% (``make rf-clocks``, run ``rfclk-50``). No port,
register, cycle, latency or memory size changed, and the locked testbench
passes on the RTL and on every netlist.

The clock stage takes the 18 gates off the clock before the tree is built,
then hangs each on its domain's tree with a clock buffer between the gate and
the pin, at the level and buffer size that put the pin at its domain's mean
(``b5fe0e3``, ``doc/clock_tree.rst``). Both outlines were laid out anew from
the one synthesized netlist, closed at 0.9 ns with the flow's existing
stages, and the block's two middle survivor files now stand 4.32 um apart,
which clears the router's warning of release 3.0's back-to-back pair. The
record run ``signoff-50`` ran at ``466f6c4`` on the layouts of run
``layout-50``, built at ``b5fe0e3``, and release 5.0 was not rebuilt from a
fresh clone as a release run, so no release commit is named for it.

Power on the workload fell by 23.8% at each grade, to 32.75 mW at 1.0 ns and
36.25 mW at 0.9 ns on the block (42.99 and 47.59 mW before), and by 24.3% to
32.58 and 36.06 mW on the derivative (43.05 and 47.66 mW). The register
files' own Liberty power halved (20.84 to 10.51 mW at 1.0 ns), the standard
cells drew 0.09 mW more for the new gates and buffers (10.24 mW), and the
stated register-file figures of the limits (12.00 mW at 1.0 ns, 13.38 mW at
0.9 ns) are added unchanged. **The register-file part of the saving rests on
the kit's placeholder register-file Liberty, which gives all three sizes one
clock-edge energy (1.345 pJ), because no SRAM power model exists.** In steady
operation, with tracking and LMS on (samples 8,000 to 40,000,
``make power-window``, run ``pw-50``), the block draws 34.44 mW at 1.0 ns
against release 4.0's 44.45 mW, 22.5% less. The standard cells were searched
from the power report, and the candidates found there (about 1.4 mW at
1.0 ns, mostly enabled registers that synthesis left without a clock gate)
are recorded but not yet changed (``runs/release-5.0.rst``, Standard cells).

Release 5.0 figures
~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off runs with the record check in run
``signoff-50`` (``make signoff SIGNOFF_ARGS=--record`` at ``466f6c4``, both
outlines and all four configurations) and from the project's checks of the
same run unless the row names another run, and ``layout-50``, ``power-50``,
``rfclk-50``, ``pw-50``, ``equiv-50`` and ``drc-50`` are on the layouts built
at ``b5fe0e3``, whose layout scripts and RTL ``466f6c4`` keeps.

.. list-table:: Block (190.08 x 97.20 um)
   :header-rows: 1

   * - target
     - limit
     - 1.0 ns
     - 0.9 ns
     - run
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, faults 11 of 11
     - SIGNOFF PASS, 28 checks
     - ``signoff-50``
   * - power on the workload, TT
     - at most 34.39 mW (1.0 ns), 38.07 mW (0.9 ns)
     - 32.75 mW (-23.8%)
     - 36.25 mW (-23.8%)
     - ``signoff-50``
   * - power split: standard cells (clock network, registers, combinational), register files' Liberty, stated
     -
     - 10.24 (2.22, 3.96, 4.06), 10.51, 12.00 mW
     - 11.35 (2.46, 4.39, 4.50), 11.53, 13.38 mW
     - ``make power-split``
   * - power in steady operation, samples 8,000 to 40,000
     -
     - 34.44 mW (-22.5%)
     - 38.22 mW (-22.5%)
     - ``pw-50`` (``make power-window``)
   * - throughput
     - at least 1000 symbols per 1,000 clk_h cycles
     - 1000
     - 1000
     - bench
   * - setup at SS, func / shift
     - 0; at 1.0 ns at least +36.4 ps
     - +116.9 / +966.8 ps
     - +19.9 / +966.8 ps
     - ``signoff-50``
   * - hold at FF, func / shift
     - at least +4.6 ps
     - +9.5 / +9.5 ps
     - +9.5 / +9.5 ps
     - ``signoff-50``
   * - hold at SS, both modes
     - 0
     - +27.8 ps
     - +27.8 ps
     - ``signoff-50``
   * - insertion, SS, min to max (skew)
     - clk_1x 350 ps, clk_h and clk_q 420 ps; skew 80 ps
     - clk_1x 223.7-236.7 (13.1), clk_h 224.7-257.2 (32.4), clk_q 224.1-248.2 (24.1) ps
     - the same tree
     - ``make clock-report``
   * - insertion, FF, min to max (skew)
     -
     - clk_1x 135.8-147.9 (12.1), clk_h 141.7-159.1 (17.4), clk_q 138.8-153.9 (15.0) ps
     - the same tree
     - ``make clock-report``
   * - clock plan, with the 18 register-file pins
     - each domain within 20 ps of its mean at SS and FF, means within 40 ps
     - met; SS within -15.9/+16.5 ps, FF within 8.9 ps; pins -9.6 to +0.4 ps at SS
     - the same tree
     - ``make clock-report``
   * - SLVT share
     - at most 35%
     - 13.0% (6,584 of 50,538)
     - the same
     - final stage report
   * - static IR drop, worst rail
     - 3% per rail
     - 0.95% (6.7 mV), leaving the SoC 2.05%
     - 1.05% (7.4 mV), leaving 1.95%
     - ``signoff-50``
   * - standard-cell area
     -
     - 7,797.4 um²
     - the same
     - ``signoff-50``
   * - placed cells / synthesized cells
     - within 2% of 50,397 plus the gates and buffers
     - 50,529 (+0.26%) / 45,354
     - the same
     - ``signoff-50``
   * - wire length
     - beside 317,575 um
     - 313,630 um (-1.2%)
     - the same
     - ``signoff-50``
   * - band utilization after placement
     - at most 60% each
     - west 54.0%, centre 53.1%, east 39.0%
     - the same
     - ``make check-floorplan``
   * - spare cells, scan chains
     - about 1% in groups across the bands; balanced within one flop
     - 42 groups, 588 cells (14 / 19 / 9); 8 chains of 1,094 to 1,095 flops, 3 lock-up latches
     - the same
     - ``make check-floorplan``
   * - line and branch coverage; mutants, all / control
     - 90%; 85% of 30, 70% of 20
     - 97.7%, 97.7%; 26 of 30, 18 of 20
     - the same
     - ``signoff-50``
   * - equivalence
     - the final netlist equals the RTL
     - sign-off's ``equiv`` and ``rtl`` passed; ``make equiv`` proved
     - passed
     - ``signoff-50``, ``equiv-50``
   * - register-file clock edges
     - only on enabled cycles, every enabled cycle clocked
     - pass on the RTL and the routed netlist, 18 pins
     - period-independent
     - ``rfclk-50``
   * - DRC, LVS
     - clean
     - sign-off's 40 windows clean, LVS passed; the other 160 windows: ``make drc-rest`` fails on 33 GATE.S.1 markers (open)
     - the same layout
     - ``signoff-50``, ``drc-50``

.. list-table:: North-south derivative (97.20 x 190.08 um)
   :header-rows: 1

   * - target
     - limit
     - 1.0 ns
     - 0.9 ns
     - run
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, faults 14 of 14
     - SIGNOFF PASS, 28 checks
     - ``signoff-50``
   * - power on the workload, TT
     - at most 34.39 mW (1.0 ns), 38.07 mW (0.9 ns)
     - 32.58 mW (-24.3%)
     - 36.06 mW (-24.3%)
     - ``signoff-50``
   * - power split: standard cells (clock network, registers, combinational), register files' Liberty, stated
     -
     - 10.06 (2.09, 3.96, 4.01), 10.51, 12.00 mW
     - 11.15 (2.31, 4.39, 4.44), 11.53, 13.38 mW
     - ``make power-split``
   * - power in steady operation, samples 8,000 to 40,000
     -
     - 34.29 mW
     - 38.04 mW
     - ``pw-50``
   * - throughput
     - at least 1000 symbols per 1,000 clk_h cycles
     - 1000
     - 1000
     - bench
   * - setup at SS, func / shift
     - 0; at 1.0 ns at least +36.4 ps
     - +122.7 / +938.1 ps
     - +25.7 / +938.1 ps
     - ``signoff-50``
   * - hold at FF, func / shift
     - at least +4.6 ps
     - +9.4 / +9.4 ps
     - +9.4 / +9.4 ps
     - ``signoff-50``
   * - hold at SS, both modes
     - 0
     - +29.6 ps
     - +29.6 ps
     - ``signoff-50``
   * - insertion, SS, min to max (skew)
     - clk_1x 350 ps, clk_h and clk_q 420 ps; skew 80 ps
     - clk_1x 237.2-256.9 (19.7), clk_h 235.6-260.2 (24.6), clk_q 241.2-261.2 (20.0) ps
     - the same tree
     - ``make OUTLINE=ns clock-report``
   * - insertion, FF, min to max (skew)
     -
     - clk_1x 146.0-158.0 (12.1), clk_h 145.6-162.4 (16.9), clk_q 147.6-160.6 (13.1) ps
     - the same tree
     - ``make OUTLINE=ns clock-report``
   * - clock plan, with the 18 register-file pins
     - each domain within 20 ps of its mean at SS and FF, means within 40 ps
     - met; SS within -11.8/+12.7 ps, FF within 9.4 ps
     - the same tree
     - ``make OUTLINE=ns clock-report``
   * - SLVT share
     - at most 35%
     - 11.3% (5,674 of 50,335)
     - the same
     - final stage report
   * - static IR drop, worst rail
     - 3% per rail
     - 1.01% (7.1 mV), leaving the SoC 1.99%
     - 1.12% (7.8 mV), leaving 1.88%
     - ``signoff-50``
   * - standard-cell area
     -
     - 7,758.6 um²
     - the same
     - ``signoff-50``
   * - placed cells / synthesized cells
     - within 2% of 50,061 plus the gates and buffers
     - 50,326 (+0.53%) / 45,354
     - the same
     - ``signoff-50``
   * - wire length
     - beside 309,241 um
     - 311,178 um (+0.6%)
     - the same
     - ``signoff-50``
   * - band utilization after placement
     - at most 60% each
     - south 49.4%, centre 56.1%, north 39.3%
     - the same
     - ``make OUTLINE=ns check-floorplan``
   * - spare cells, scan chains
     - about 1% in groups across the bands; balanced within one flop
     - 42 groups, 588 cells (14 / 19 / 9); 8 chains of 1,094 to 1,095 flops, 3 lock-up latches
     - the same
     - ``make OUTLINE=ns check-floorplan``
   * - line and branch coverage; mutants, all / control
     - 90%; 85% of 30, 70% of 20
     - 97.7%, 97.7%; 26 of 30, 18 of 20
     - the same
     - ``signoff-50``
   * - equivalence
     - the final netlist equals the RTL
     - sign-off's ``equiv`` and ``rtl`` passed; ``make OUTLINE=ns equiv-layout`` proved
     - passed
     - ``signoff-50``, ``equiv-50``
   * - register-file clock edges
     - only on enabled cycles, every enabled cycle clocked
     - pass on the routed netlist, 18 pins
     - period-independent
     - ``rfclk-50``
   * - DRC, LVS
     - clean
     - sign-off's 40 windows clean, LVS passed; the other 160 windows: ``make OUTLINE=ns drc-rest`` fails on 1 GATE.ACTIVE.S.4 marker (open)
     - the same layout
     - ``signoff-50``, ``drc-50``

Release 4.0
-----------

Release 4.0 adds the north-south derivative ``zanzibar_prml_ns`` for an SoC
that sets its four channels side by side along the row of analog front ends,
with the AFE on the south edge and the formatter beyond the north edge. It is
release 3.0's RTL, testbench, top module, constraints, scan plan, clock plan
and spare-cell rule, laid out again in the 1:2 outline with the pins moved,
closed at 0.9 ns and signed off under ``signoff/zanzibar_prml_ns.toml``
(1.0 ns) and ``signoff/zanzibar_prml_ns_fast.toml`` (0.9 ns). The block stays
as released: one set of flow scripts builds both outlines, each from the
figures of its settings file (``flow/outline_block.tcl``,
``flow/outline_ns.tcl``), in its own build folder from one synthesized
netlist, and the block's GDS comes out byte for byte (``da9ec22551f5``). The
release is commit ``7aba3d9``, rebuilt from a fresh clone in run ``signoff-42``
(as ``0ea8504`` was in ``signoff-41``, with the same figures), and the
derivative's layout is that of ``f7af806`` (GDS ``0efe41c57ff1``).

The derivative's survivor register files stand on the east edge beside the
ACS, the delay-line pair on the west edge between its writer and its reader,
and the level-history pair and the FIFO on the north edge. The main buses
move onto the vertical layers (M5 and M7 carry 47% and 145% more wire), and
the total wire is 2.6% shorter than the block's. The first layout met both
grades, so no closure step was added. Its register files were placed again
once the power grid was seen to leave vias out beside them
(``runs/release-4.0.rst``).

Release 4.0 figures
~~~~~~~~~~~~~~~~~~~


The derivative's figures come from its sign-off runs with the record check
on layout-40, ``signoff-40-ns`` (``signoff/zanzibar_prml_ns.toml``, 1.0 ns,
at ``2d05079``, with the planted faults of ``e3b2b03``) and ``signoff-40-ns-fast``
(``signoff/zanzibar_prml_ns_fast.toml``, 0.9 ns, at ``6a90fa2``), and from the
project's checks in run ``signoff-41`` (``make signoff SIGNOFF_ARGS=--release``
in a fresh clone of ``0ea8504`` with an empty build, which rebuilt both
layouts) unless the row names another run. The block's are release 3.0's, as
``doc/releases.rst`` gives them with their runs; its layout is unchanged. The
derivative's limits are the block's with its own outline.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - derivative at 1.0 ns
     - derivative at 0.9 ns
     - block 3.0 at 1.0 ns
     - block 3.0 at 0.9 ns
     - run (derivative)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks with faults 14 of 14; 30 with the record check; ``--release`` SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 28 checks; 29 with the record check; ``--release`` SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks; ``--release`` SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks; ``--release`` SIGNOFF PASS, 29 checks
     - ``signoff-40-ns``, ``signoff-40-ns-fast``, ``signoff-41``, ``signoff-42``
   * - outline goals
     - die area at most 18,476 um²; width and height at most 97.20 x 190.08 um (derivative), 190.08 x 97.20 um (block)
     - 18,475.8 um², 97.20 x 190.08 um
     - the same
     - 18,475.8 um², 190.08 x 97.20 um
     - the same
     - ``signoff-40-ns``; ``outline-swap-40``
   * - throughput
     - at least 1000 symbols per 1,000 clk_h cycles
     - 1000
     - 1000
     - 1000
     - 1000
     - both (bench)
   * - setup at SS, func / shift
     - 0; at 1.0 ns at least +36.4 ps
     - +123.8 / +960.6 ps
     - +26.8 / +960.6 ps
     - +117.8 / +957.9 ps
     - +20.8 / +957.9 ps
     - both
   * - hold at FF, func / shift
     - at least +4.6 ps
     - +8.7 / +8.7 ps
     - +8.7 / +8.7 ps
     - +9.5 / +7.6 ps
     - +9.5 / +7.6 ps
     - both
   * - hold at SS, both modes
     - 0
     - +25.4 ps
     - +25.4 ps
     - +27.3 ps
     - +27.3 ps
     - both
   * - insertion, SS, min to max
     - clk_1x 350 ps, clk_h and clk_q 420 ps
     - clk_1x 225.2-238.8, clk_h 221.8-245.4, clk_q 227.7-244.4 ps
     - the same tree
     - clk_1x 238.6-255.7, clk_h 231.6-259.5, clk_q 229.9-256.5 ps
     - the same tree
     - ``clock-40`` (``make OUTLINE=ns clock-report``)
   * - insertion, FF, min to max
     - 
     - clk_1x 138.6-148.7, clk_h 136.3-153.6, clk_q 140.3-155.0 ps
     - the same tree
     - clk_1x 144.9-158.7, clk_h 143.0-160.3, clk_q 141.4-157.0 ps
     - the same tree
     - ``clock-40``
   * - skew within each domain, SS / FF
     - 80 ps
     - clk_1x 13.6 / 10.1, clk_h 23.7 / 17.3, clk_q 16.8 / 14.6 ps
     - the same tree
     - clk_1x 17.2 / 13.8, clk_h 28.0 / 17.2, clk_q 26.6 / 15.6 ps
     - the same tree
     - ``clock-40``
   * - clock plan, each domain about its mean
     - 20 ps at SS and FF
     - SS clk_1x +9.0/-4.6, clk_h +8.3/-15.4, clk_q +8.8/-8.0 ps; FF within 12.4 ps
     - the same tree
     - SS within 15.8 ps, FF within 9.6 ps
     - the same tree
     - ``clock-40``
   * - skew between domains at exchanging flops, SS
     - 80 ps; plan: means within 40 ps
     - at most 17.9 ps (clk_1x to clk_h); means within 7.5 ps
     - the same tree
     - 17.9 ps; 7.4 ps
     - the same tree
     - ``clock-40``
   * - skew, sign-off figure
     - (no bar)
     - 113.9 ps (clk_scan between branches)
     - the same
     - 120.7 ps
     - the same
     - ``signoff-40-ns``
   * - SLVT share
     - at most 35% of instances
     - 12.3% (6,172 of 50,070)
     - the same
     - 12.4%
     - the same
     - ``layout-40`` (final stage report)
   * - static IR drop, worst rail
     - 3% per rail
     - VSS 1.64% (11.5 mV), leaving the SoC 1.36%
     - VSS 1.82% (12.7 mV), leaving 1.18%
     - VDD 2.12%, leaving 0.88%
     - VDD 2.35%, leaving 0.65%
     - both
   * - power on the workload, TT
     - within 5% of release 3.0's block at each grade
     - 43.05 mW (+0.15% on 42.99)
     - 47.66 mW (+0.15% on 47.59)
     - 42.99 mW
     - 47.59 mW
     - both
   * - standard-cell area
     - 
     - 7,752.8 um²
     - the same
     - 7,779.5 um²
     - the same
     - ``signoff-40-ns``
   * - placed cells / synthesized cells
     - within 2% of 50,397
     - 50,061 (-0.7%) / 45,189
     - the same
     - 50,397 / 45,189
     - the same
     - ``signoff-40-ns``
   * - wire length
     - reported beside 317,575 um
     - 309,241 um (-2.6%), M5 and M7 up, M4 and M6 down
     - the same
     - 317,575 um
     - the same
     - ``signoff-40-ns``
   * - band utilization after placement
     - at most 60% each
     - south 49.7%, centre 56.4%, north 38.2%
     - the same
     - west 54.2%, centre 52.6%, east 39.5%
     - the same
     - ``layout-40`` (``make check-floorplan``)
   * - spare cells, scan chains
     - about 1% in groups across the bands; balanced within one flop
     - 42 groups, 588 cells (14 / 19 / 9 groups up the bands); 8 chains of 1,094 to 1,095 flops, 3 lock-up latches
     - the same
     - 42 groups, 588 cells; 1,094 to 1,095 flops
     - the same
     - ``layout-40``
   * - crossings among clk_1x, clk_h, clk_q
     - single cycle, no exception
     - five relations with paths, all single-cycle; worst setup +533.8 ps (clk_q to clk_1x, SS), hold +18.7 ps (clk_h to clk_q, FF)
     - +436.8 ps, +18.7 ps
     - worst setup +483.5 ps, hold +15.7 ps
     - +386.5 ps, +15.7 ps
     - ``signoff-41`` (``make crossing-table``)
   * - DRC, LVS
     - clean
     - 170 of 200 windows clean in 21 draws, the other 30 by the project's deck run; LVS passed
     - the same layout
     - 171 of 200 windows clean, the other 29 by the project's deck run; LVS passed
     - the same
     - ``signoff-41``, ``drc-40``
   * - equivalence
     - the final netlist equals the RTL
     - sign-off's ``equiv`` and ``rtl`` checks passed; ``make OUTLINE=ns equiv-layout`` on the derivative's placed netlist proved (``equiv-layout-41``)
     - passed
     - passed
     - passed
     - both, ``equiv-layout-41``, ``ci-41``
   * - line and branch coverage
     - 90%
     - 97.7% and 97.7%
     - 97.7% and 97.7%
     - 97.7% and 97.7%
     - 97.7% and 97.7%
     - both
   * - mutants, all / control
     - 85% of 30, 70% of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - both
   * - timing models against the flat block
     - never more slack
     - at least 1.78 ps (SS) and 2.33 ps (FF) below for setup, 3.67 and 5.29 ps for hold
     - the same under the grade's SDC
     - at least 3.43 ps (SS) and 3.78 ps (FF) below for setup, 7.16 and 4.75 ps for hold
     - the same
     - ``signoff-41`` (``make OUTLINE=ns views``)
   * - scan shift, four-state reset, random start (seeds 1 to 8)
     - pass
     - pass (8 chains, 8,757 flops and 3 lock-up latches, every bit); pass; pass
     - period-independent
     - pass; pass; pass
     - period-independent
     - ``signoff-41``
   * - clk_q phase after div_sync
     - pass at each period
     - pass (RTL, routed netlist, and with SDF at SS and FF)
     - pass (the same four runs)
     - pass
     - pass
     - ``signoff-41`` (``make OUTLINE=ns div-sync``)
   * - formatter port at the SoC
     - positive slack
     - pass at clk_q 4.0 ns (SS and FF)
     - pass at clk_q 3.6 ns
     - pass
     - pass at clk_q 3.6 ns
     - ``signoff-41`` (``make OUTLINE=ns soc-port``)
   * - worst paths
     - a clock at every register
     - 8,803 pins
     - the same
     - 8,803 pins
     - the same
     - ``signoff-41`` (``make OUTLINE=ns worst-paths``)
   * - planted faults
     - each caught
     - 14 of 14 (the derivative's floorplan rules, lock-up latch, swapped scan inputs)
     - (run under the 1.0 ns configuration)
     - 9 of 9
     - (under the 1.0 ns configuration)
     - ``signoff-40-ns``


Runs and commits: ``layout-40``, ``signoff-40-ns-a``, ``clock-40`` and
``hold-path-40`` are on the layout of ``f7af806``; ``signoff-40-ns-fast`` ran at
``6a90fa2``, ``signoff-40-ns`` at ``2d05079``, ``outline-swap-40`` at ``91493fd``,
``signoff-41``, ``equiv-layout-41``, ``eqgate-41`` and ``drc-40`` at ``0ea8504``,
``ci-41`` at ``c9f0d0f``, ``signoff-42`` at the release commit ``7aba3d9`` and
``ci-42`` at ``6740077``. ``signoff-42`` rebuilt the same two layouts and gave every
sign-off figure of the table again (its four ``report.json`` files equal
signoff-41's), and with them the clock report at SS and FF, the bands, spare
groups and chains of the floorplan check and the SLVT count of the final
stage, each equal to the figures above (``runs/release-4.0.rst``). The
block's runs and commits are in ``doc/releases.rst``, and every run has its
row in ``runs/README.rst``.

Release 3.0
-----------

Release 3.0 adds a speed grade at clk_1x 0.9 ns (1.11 GHz, 1.67 Gb/s) to the
block at 1.0 ns. Both are one layout, closed at 0.9 ns and signed off twice:
under ``signoff/zanzibar_prml.toml`` at the block's 1.0 ns and under
``signoff/zanzibar_prml_fast.toml`` at 0.9 ns, whose design file
``design_fast.json`` gives the testbench, the gate-level runs, the mutants and
the power workload their 0.9 ns clock. The RTL and the testbench are release
2.0's. The release is commit ``df2310e``, and its layout that of commit
``a981450`` (GDS ``da9ec22551f5``), which no later commit changes. The constraints read
clk_1x's period and setup uncertainty as mode variables, and the flow is
driven by the 0.9 ns constraints at every stage.

On release 2.0's layout the grade failed 151 setup endpoints (run
``slack-30-before``). Driving synthesis and every layout stage by the 0.9 ns
constraints shortened them inside their stages, by shallower mapping,
sizing and Vt choice, with no RTL change and no stage added. The
``u_surv_ram`` rows are the clk_h write data of the survivor register files,
the others are clk_1x endpoints.

.. list-table::
   :header-rows: 1

   * - unit
     - failing at 0.9 ns on 2.0
     - worst on 2.0
     - failing on 3.0
     - worst of the same endpoints on 3.0
   * - ``u_frontend.u_fir``
     - 58
     - -60.6 ps
     - 0
     - +38.8 ps
   * - ``u_timing.u_filter``
     - 24
     - -52.5 ps
     - 0
     - +25.3 ps
   * - ``u_timing.u_nco``
     - 20
     - -49.7 ps
     - 0
     - +29.5 ps
   * - ``u_timing.u_interp``
     - 18
     - -60.6 ps
     - 0
     - +35.7 ps
   * - ``u_frontend.u_trim``
     - 11
     - -57.3 ps
     - 0
     - +44.0 ps
   * - ``u_timing.u_detect``
     - 7
     - -55.9 ps
     - 0
     - +20.8 ps
   * - ``u_timing.u_slicer``
     - 5
     - -45.7 ps
     - 0
     - +35.5 ps
   * - ``u_detector.u_surv_ram0``
     - 2
     - -10.5 ps
     - 0
     - +248.1 ps
   * - ``u_detector.u_surv_ram1``
     - 2
     - -18.8 ps
     - 0
     - +246.2 ps
   * - ``u_detector.u_surv_ram2``
     - 2
     - -18.8 ps
     - 0
     - +228.5 ps
   * - ``u_detector.u_surv_ram3``
     - 2
     - -20.9 ps
     - 0
     - +231.8 ps
   * - all
     - 151
     - -60.6 ps
     - 0
     - +20.8 ps


``runs/release-3.0/endpoints.rst`` (``make endpoint-table``) gives the table and
``runs/release-3.0.rst`` the paths behind it.

Figures
~~~~~~~

Release 3.0's figures come from the sign-off runs with the record check on the
layout of ``a981450``, ``signoff-30-block`` (``signoff/zanzibar_prml.toml``,
1.0 ns, configuration of ``f0571b3``) and ``signoff-30-fast``
(``signoff/zanzibar_prml_fast.toml``, 0.9 ns, at ``6823e3e``), and from the
project's checks in run ``signoff-31`` (``make signoff`` in a fresh checkout of
``df2310e`` with an empty build, which rebuilt the same layout), unless the
row names another run. ``drc-30`` ran on signoff-30-block's build, ``release-8``
on signoff-31's, and ``ci-30`` on a fresh clone of ``be87bca``. Release 2.0's
figures are from ``signoff-20`` (layout of ``bc27e92``) and ``signoff-21``
(``bec0aa4``), as ``doc/releases.rst`` gives them. The limits are the block's, and the grade's differ
only in its periods and setup uncertainty.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 3.0 at 1.0 ns
     - 3.0 at 0.9 ns
     - 2.0 at 1.0 ns
     - run (3.0)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks; 30 with the record check; ``--release`` SIGNOFF PASS, nothing open
     - SIGNOFF PASS, 28 checks; 29 with the record check; ``--release`` SIGNOFF PASS, nothing open
     - SIGNOFF PASS; ``--release`` nothing open
     - ``signoff-30-block``, ``signoff-30-fast``, ``signoff-31``, ``release-8``
   * - outline goal
     - die area at most 18,476 um²
     - 18,475.8 um² (190.08 x 97.20 um)
     - the same
     - the same
     - ``signoff-30-block``
   * - throughput
     - at least 1000 symbols per 1,000 clk_h cycles
     - 1000
     - 1000
     - 1000
     - both (bench)
   * - setup at SS, func / shift
     - 0; at 1.0 ns at least release 2.0's +36.4 ps
     - +117.8 / +957.9 ps
     - +20.8 / +957.9 ps
     - +36.4 / +960.2 ps
     - both
   * - hold at FF, func / shift
     - 0; at least +4.6 ps
     - +9.5 / +7.6 ps
     - +9.5 / +7.6 ps
     - +9.4 / +9.5 ps
     - both
   * - hold at SS, both modes
     - 0
     - +27.3 ps
     - +27.3 ps
     - +27.2 ps
     - both
   * - insertion, SS, min to max
     - clk_1x 350 ps, clk_h and clk_q 420 ps
     - clk_1x 238.6-255.7, clk_h 231.6-259.5, clk_q 229.9-256.5 ps
     - the same tree
     - clk_1x 214.9-236.2, clk_h 218.1-251.2, clk_q 210.3-244.4 ps
     - ``signoff-31`` (``make clock-report``)
   * - insertion, FF, min to max
     - 
     - clk_1x 144.9-158.7, clk_h 143.0-160.3, clk_q 141.4-157.0 ps
     - the same tree
     - clk_1x 129.5-144.2, clk_h 133.4-160.2, clk_q 133.8-153.1 ps
     - ``signoff-31``
   * - skew within each domain, SS / FF
     - 80 ps
     - clk_1x 17.2 / 13.8, clk_h 28.0 / 17.2, clk_q 26.6 / 15.6 ps
     - the same tree
     - 21.3 / 14.7, 33.1 / 26.8, 34.1 / 19.3 ps
     - ``signoff-31``
   * - clock plan, each domain about its mean, SS / FF
     - 20 ps
     - SS clk_1x +11.4/-5.8, clk_h +12.4/-15.5, clk_q +15.8/-10.9 ps; FF within 9.6 ps
     - the same tree
     - SS within 18.6 ps, FF within 13.8 ps
     - ``signoff-31``
   * - skew between domains at exchanging flops, SS
     - 80 ps; plan: means within 40 ps
     - at most 17.9 ps (clk_h to clk_q); means within 7.4 ps
     - the same tree
     - 35.5 ps; 17.2 ps
     - ``signoff-31``
   * - skew, sign-off figure
     - (no bar)
     - 120.7 ps (clk_scan between branches, chains cross only through lock-up latches)
     - the same
     - 113.8 ps
     - ``signoff-30-block``
   * - port registers against the mean arrival
     - sign-off's bar
     - passed, ``port_skew_ns`` 101.7 ps
     - passed
     - passed, 90.6 ps
     - both
   * - SLVT share
     - at most 35% of instances
     - 12.4% (6,242 of 50,406)
     - the same
     - 9.0%
     - ``signoff-31`` (final stage report)
   * - static IR drop, VDD
     - 3% per rail
     - 2.12% (14.9 mV)
     - 2.35% (16.4 mV)
     - 2.12% (14.9 mV)
     - both
   * - power on the workload, TT
     - 1.0 ns: within 5% of 42.77 mW
     - 42.99 mW (+0.5%)
     - 47.59 mW
     - 42.77 mW
     - both
   * - standard-cell area
     - 
     - 7,779.5 um²
     - the same
     - 7,676.0 um²
     - ``signoff-30-block``
   * - placed cells (fill and taps aside) / synthesized cells
     - about 50,000
     - 50,397 with 588 spare cells / 45,189
     - the same
     - 49,595 / 44,560
     - ``signoff-30-block``
   * - wire length
     - 
     - 317,575 um
     - the same
     - 310,727 um
     - ``signoff-30-block``
   * - crossings among clk_1x, clk_h, clk_q
     - single cycle, no exception
     - five relations with paths, all single-cycle, no exception; worst setup +483.5 ps (clk_q to clk_1x, SS), worst hold +15.7 ps (clk_1x to clk_h, FF)
     - the same relations; worst setup +386.5 ps (clk_q to clk_1x, SS), worst hold +15.7 ps
     - worst setup +400.6 ps, hold +17.7 ps
     - ``signoff-31`` (``make crossing-table``)
   * - DRC, LVS
     - clean
     - 0 violations in the default draw and seeds 1 to 20 (171 of 200 windows); the other 29 windows checked only by the project's run of the kit deck, no marker of a judged rule (``runs/drc_windows_30.rst``); LVS passed
     - the same layout
     - 0 in 167 windows, LVS passed
     - ``signoff-30-block``, ``drc-30``
   * - equivalence
     - the final netlist equals the RTL
     - sign-off's ``equiv`` and ``rtl`` checks passed; ``make equiv-rtl`` proves the synthesized netlist against the RTL in CI
     - passed
     - passed
     - both, ``ci-30``
   * - line and branch coverage
     - 90%
     - 97.7% and 97.7%
     - 97.7% and 97.7%
     - 97.7% and 97.7%
     - both
   * - mutants, all / control
     - 85% of 30, 70% of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - both
   * - timing models against the flat block
     - never more slack
     - every port at least 3.43 ps (SS) and 3.78 ps (FF) below for setup, 7.16 ps and 4.75 ps for hold
     - the same under the grade's SDC
     - 2.99 ps (setup), 4.40 ps (hold)
     - ``signoff-31`` (``make views``)
   * - spare cells, scan chains
     - about 1% in groups; balanced
     - 42 groups, 588 cells, in the three bands in proportion to their logic; 8 chains of 1,094 to 1,095 flops, 3 lock-up latches
     - the same
     - 588 cells; 1,094 to 1,095 flops
     - ``signoff-31`` (``make check-floorplan``)
   * - scan shift, four-state reset, random start (seeds 1 to 8)
     - pass
     - pass (8 chains, 8,757 flops); pass; pass
     - period-independent
     - pass
     - ``signoff-31``
   * - clk_q phase after div_sync, formatter port
     - pass at each period
     - pass on the RTL and the routed netlist, zero delay and SDF at SS and FF
     - the same at 0.9 ns
     - pass at 1.0 ns
     - ``signoff-31`` (``make div-sync``)
   * - formatter port at the SoC
     - positive slack
     - every port positive at SS and FF on both test tops, and the flat block's own port slacks positive
     - the same at clk_q 3.6 ns
     - pass
     - ``signoff-31`` (``make soc-port``)
   * - worst paths
     - a clock at every register
     - a rising edge at all 8,803 register clock pins in both modes at SS and FF
     - the same
     - 8,803 pins
     - ``signoff-31`` (``make worst-paths``)
   * - planted faults of the project's own checks
     - each caught
     - 9 of 9
     - (run under the block's configuration)
     - 9 of 9
     - ``signoff-30-block``

Release 2.0
-----------

Release 2.0 is a base-layer release at commit ``bec0aa4``. Its figures are
those of sign-off run ``signoff-20`` on the layout of commit ``bc27e92``, which
``make signoff`` rebuilt from an empty build in a fresh checkout of ``bec0aa4``
(run ``signoff-21``). Later commits change documents, run records, the
project's own pending rows and one comment of the div_sync test, and none of
them is an input of the layout or of sign-off's checks. ``make div-sync``
passed again after that comment (run ``div-sync-20`` at ``28b52e1``).

Its RTL carries the fixes of findings F1 to F4 of the review of release 1.1
(``doc/design_review.rst``), which release 1.2 made in metal on release 1.1's
base layers. The testbench checks them in its ``ring``, ``soft_q`` and
``div_sync`` runs. Against release 1.1 the layout flow changes in two places.

- Shift-mode timing. The sessions that time or repair shift mode (hold after
  the tree, after global routing and after detailed routing, and the final
  reports) read the SEQ libraries through ``flow/libs.tcl``, with the clock
  gate copies of ``scripts/icg_liberty.py`` that sign-off and
  ``make worst-paths`` time with. Every stage report counts the endpoints that
  its session times for hold: 18,755 in shift mode and 18,797 in functional
  mode at every stage, sign-off's counts. The flow's timer passed the clock
  through a gate with its test enable high with the kit's libraries too, so
  release 1.1's sessions already timed the registers behind the 309 gates,
  and the copies changed no repair (run ``layout-20-shift``,
  ``runs/release-2.0.rst``). The flow's worst shift hold at FF on the routed
  block is +9.2 ps, sign-off's +9.5 ps.
- Clock trees inside the clock plan. After the tree is built, each register
  file leaf takes the tree level and buffer size that keep its domain closest
  to its mean, and a flop leaf more than 15 ps from the mean takes the buffer
  size nearest it (``flow/cts.tcl``). Every domain now lies within 20 ps of its
  mean at SS and FF, where release 1.1 had clk_h 29.2 ps and clk_q 26.4 ps
  below theirs, and ``make clock-report`` fails a layout outside the plan
  (run ``clock-20``).

The outline, the pins and their order, the macro places, the constraints,
the scan plan, the power grid and the spare cells (``flow/spares.tcl``) are
release 1.1's. Release 1.2's metal-only change (``eco/``,
``signoff/zanzibar_prml_eco.toml``) belongs to release 1.1's base layers and is
no longer on main; it rebuilds from its own commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.2
     - release 1.1
   * - runs, commit of the layout
     - ``signoff-20``, ``signoff-21``, ``release-7`` (``bc27e92``)
     - ``eco-1``, ``eco-2``, ``release-5`` (``e6bea9d``)
     - ``signoff-11``, ``signoff-12``, ``release-3`` (``75255f6``)
   * - sign-off
     - SIGNOFF PASS, record included; ``--release`` nothing open
     - SIGNOFF PASS; ``--release`` nothing open
     - SIGNOFF PASS; ``--release`` nothing open
   * - worst setup, SS, func / shift
     - +36.4 ps / +960.2 ps
     - +25.6 ps / +959.2 ps
     - +25.5 ps / +959.2 ps
   * - worst hold, func FF / shift FF
     - +9.4 ps / +9.5 ps
     - +8.4 ps / +4.6 ps
     - +8.5 ps / +4.6 ps
   * - worst hold, SS (both modes)
     - +27.2 ps
     - +17.1 ps
     - +19.9 ps (shift)
   * - clk_1x insertion SS, min / mean / max, skew
     - 214.9 / 223.2 / 236.2, 21.3 ps
     - as release 1.1 (tree unchanged)
     - 222.0 / 231.9 / 244.8, 22.8 ps
   * - clk_h insertion SS
     - 218.1 / 234.6 / 251.2, 33.1 ps
     - as release 1.1
     - 207.0 / 236.2 / 254.9, 47.9 ps
   * - clk_q insertion SS
     - 210.3 / 228.9 / 244.4, 34.1 ps
     - as release 1.1
     - 211.0 / 237.3 / 250.8, 39.8 ps
   * - clk_1x insertion FF
     - 129.5 / 135.7 / 144.2, 14.7 ps
     - as release 1.1
     - 137.7 / 144.3 / 153.1, 15.4 ps
   * - clk_h insertion FF
     - 133.4 / 147.1 / 160.2, 26.8 ps
     - as release 1.1
     - 131.2 / 145.9 / 159.5, 28.4 ps
   * - clk_q insertion FF
     - 133.8 / 142.9 / 153.1, 19.3 ps
     - as release 1.1
     - 131.1 / 147.1 / 160.7, 29.6 ps
   * - farthest sink from its domain's mean, SS (plan 20 ps)
     - clk_h +16.7 / -16.4, clk_q +15.4 / -18.6, clk_1x +13.0 / -8.3 ps
     - as release 1.1
     - clk_h +18.7 / -29.2, clk_q +13.5 / -26.4, clk_1x +12.9 / -9.9 ps
   * - domains' means at exchanging registers, SS (plan 40 ps)
     - within 17.2 ps
     - as release 1.1
     - within 6.3 ps
   * - power on the workload, TT
     - 42.77 mW
     - 42.72 mW
     - 42.82 mW
   * - standard-cell area
     - 7,676.0 um²
     - 7,645.4 um²
     - 7,645.4 um²
   * - placed cells, spares included (fill, taps aside)
     - 49,595
     - 49,601
     - 49,601
   * - synthesized cells
     - 44,560
     - 44,560
     - 44,921
   * - spare cells
     - 42 groups, 504 gates and 84 ties, all free
     - 10 gates in use, 494 free
     - 42 groups, 504 gates and 84 ties
   * - wire length
     - 310,727 um
     - 315,848 um
     - 315,649 um
   * - SLVT share (fill and taps aside)
     - 9.0% (4,476 of 49,604)
     - 9.3%
     - 9.3% (4,636 of 49,610)
   * - static IR drop
     - 2.12% (14.9 mV)
     - 2.12% (14.9 mV)
     - 2.12% (14.8 mV)
   * - lines, branches covered
     - 97.7%, 97.7%
     - 97.7%, 97.7%
     - 96.3%, 95.9%
   * - mutants caught, all / control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Release 2.0's clock figures are ``make clock-report`` on the final SPEF, and
its SLVT share is the final stage report, both in run ``signoff-21``
(``bec0aa4``). Release 1.1's clock figures, IR drop and slack in both modes
come from run ``rebuild-1.1``, which rebuilt release 1.1 in a worktree of
``31be9a9`` (GDS ``c03387488fd4``, equal to that of ``signoff-11``) and ran the
current clock report and sign-off's power, IR and slack checks on it. Release
1.2 changed no clock net or cell of release 1.1, so its tree's figures are
release 1.1's. Power is 0.1% above release 1.2's. The worst paths of each mode
and corner are in ``runs/release-2.0/signoff-20.txt`` and ``make worst-paths``.

Targets and results
~~~~~~~~~~~~~~~~~~~

The targets of release 2.0 were met by sign-off run ``signoff-20`` on the
layout of commit ``bc27e92`` and by the project's checks in run ``signoff-21``
(``make signoff`` in a fresh checkout of ``bec0aa4``, which rebuilt the same
layout), unless the row names another run. Releases 1.1 and 1.2 are in their
sections below and in ``runs/signoff.rst`` and ``runs/eco.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - run
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed; 30 with the record check; ``--release``: SIGNOFF PASS, 30 checks, nothing open
     - ``signoff-20``, ``signoff-21``, ``release-7``
   * - outline goal
     - die area at most 18,476 um²
     - 18,475.8 um² (190.08 x 97.20 um)
     - ``signoff-20``
   * - throughput
     - at least 1000 symbols per 1,000 clk_h cycles
     - 1000
     - ``signoff-20`` (bench)
   * - setup at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty, both modes
     - 0
     - +36.4 ps (func), +960.2 ps (shift)
     - ``signoff-20``
   * - hold at SS, TT and FF, 10 ps uncertainty, both modes
     - 0
     - +9.4 ps (func, FF), +9.5 ps (shift, FF), +27.2 ps (SS)
     - ``signoff-20``
   * - insertion delay, port to sink, SS
     - clk_1x 350 ps, clk_h and clk_q 420 ps
     - clk_1x 214.9-236.2 ps, clk_h 218.1-251.2 ps, clk_q 210.3-244.4 ps (FF: 129.5-160.2 ps)
     - ``signoff-21`` (``make clock-report`` on the final SPEF)
   * - skew within each domain, SS
     - 80 ps
     - clk_1x 21.3, clk_h 33.1, clk_q 34.1 ps
     - ``signoff-21`` (``make clock-report``)
   * - clock plan: each domain about its mean, SS and FF
     - 20 ps
     - SS: clk_1x +13.0/-8.3, clk_h +16.7/-16.4, clk_q +15.4/-18.6 ps; FF: at most 13.8 ps
     - ``signoff-21`` (``make clock-report``)
   * - skew between clk_1x, clk_h, clk_q at flops that exchange data, SS
     - 80 ps; plan: means within 40 ps
     - at most 35.5 ps on any path (clk_h to clk_q); means within 17.2 ps
     - ``signoff-21`` (``make clock-report``)
   * - skew, sign-off figure
     - (no bar)
     - 113.8 ps, clk_scan in shift mode between clock branches, which chains cross only through lock-up latches (see below)
     - ``signoff-20``
   * - port registers against the mean arrival
     - sign-off's bar
     - passed; ``port_skew_ns`` 90.6 ps
     - ``signoff-20``
   * - SLVT share
     - at most 35% of instances
     - 9.0% (4,476 of 49,604, fill and taps aside)
     - ``signoff-21`` (final stage report)
   * - static IR drop
     - 3% per rail
     - 2.12% (14.9 mV) on the basis below (estimate)
     - ``signoff-20``
   * - crossings among clk_1x, clk_h, clk_q
     - single cycle, no exception
     - five relations with paths, all single-cycle, no exception; worst setup +400.6 ps (clk_q to clk_1x, SS), worst hold +17.7 ps (clk_1x to clk_q, FF); the lock-up latch path of chain 1 listed apart
     - ``signoff-21`` (``make crossing-table``)
   * - DRC, LVS
     - clean
     - 0 violations in the default draw and seeds 1 to 20 (167 of 200 windows); the other 33 windows checked only by the project's run of the kit deck, with no marker of a judged rule (``runs/drc_windows_20.rst``); LVS passed
     - ``signoff-20``, ``drc-20``
   * - equivalence
     - the final netlist equals the RTL
     - sign-off's ``equiv`` and ``rtl`` checks passed; ``make equiv-rtl`` proves the synthesized netlist against the RTL in CI
     - ``signoff-20``, ``ci-22``
   * - line and branch coverage
     - 90%
     - 97.7% and 97.7%
     - ``signoff-20``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 86.7% (26 of 30) and 90% (18 of 20)
     - ``signoff-20``
   * - placed instances
     - about 50,000
     - 49,595 placed cells with the 588 spare cells, fill and taps aside (44,560 synthesized; EQ_TAPS 12)
     - ``signoff-20``
   * - spare cells
     - about 1% of the instances, in groups
     - 42 groups of 12 gates and 2 ties, 588 cells, in the three bands in proportion to their logic
     - ``signoff-21`` (``make check-floorplan``)
   * - scan chains
     - balanced
     - 1,094 to 1,095 flops, three lock-up latches
     - ``signoff-21`` (``make check-floorplan``)
   * - timing models against the flat block
     - never more slack
     - every port at least 2.99 ps below at SS and FF (setup), 4.40 ps (hold)
     - ``signoff-21`` (``make views``)
   * - starting utilization, outline
     - 54%, 2:1
     - 53.5%; core 185.76 x 92.88 um, die 190.08 x 97.20 um
     - ``place-12taps`` (``6d5048e``)
   * - power on the workload, TT
     - within 2% of release 1.2's 42.72 mW
     - 42.77 mW on the basis below
     - ``signoff-20``
   * - scan shift through every chain
     - passes
     - 8 chains, 8,757 flops and 3 lock-up latches, pass on the final netlist
     - ``signoff-21`` (``make scan-shift``)
   * - no control output unknown after reset (four states)
     - passes
     - pass
     - ``signoff-21`` (``make four-state``)
   * - reset from random register values
     - passes
     - seeds 1 to 8 pass
     - ``signoff-21`` (``make random-init``)
   * - clk_q phase after div_sync, formatter port
     - first clk_q rise on k_s + 8 for every counter value
     - pass on the RTL and the routed netlist, at zero delay and with SDF at SS and FF
     - ``signoff-21`` (``make div-sync``)
   * - formatter port at the SoC with the integration notes' lines
     - positive slack
     - every port positive at SS and FF on both test tops, and the flat block's own port slacks positive
     - ``signoff-21`` (``make soc-port``)
   * - worst paths
     - a clock at every register
     - a rising edge at all 8,803 register clock pins in both modes at SS and FF
     - ``worst-paths-20`` (``make worst-paths`` on signoff-20's build, ``7b6a3dc``)
   * - planted faults of the project's own checks
     - each caught
     - 9 of 9
     - ``signoff-20``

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

**Sign-off skew figure.** ``clock_skew_ns`` is the spread of clk_scan's
arrival over every sink in shift mode at SS, 113.8 ps, from 116.3 ps at
``u_ring.u_node.read_low[3]`` on the clk_ring branch to about 230 ps at the
latest sink. In shift mode scan_en selects the scan input, and a chain
passes from one branch to another only through a lock-up latch on the
launching branch, which holds the bit for half a shift period (the floorplan
and scan shift checks fail a change of branch without one), so the spread
takes no hold margin from the chains. The requirement's figures, within each
domain and between domains at flops that exchange data, and the clock plan's
are those of ``make clock-report``.

Release 1.2
-----------

Release 1.2 (commit ``fc01c28``, figures of ``2a88b35``) was release 1.1's
routed block with a functional change made in metal alone, on release 1.1's
base layers and with its spare cells. A functional review of release 1.1
found five cases, F1 to F5 in ``doc/design_review.rst``. The change fixed F1 to
F4, and F5 was a correction of ``doc/interface.rst``. At that commit release
1.1's RTL, testbench and layout scripts stayed as they were, the change was a
script on the routed database (``eco/metal.tcl``), and its RTL and test
changes were patches in ``eco/`` that ``make eco-src`` applied to copies.
Release 2.0 carries the same RTL change in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case in release 1.1
     - fix
     - test
   * - F1
     - A TARGET write in the first ring frame after reset lands during the level fill, so the first levels keep the old target and the rest take the new one
     - clk_q writes, TARGET and clk_q snapshots are refused until the fill has ended
     - ``ring`` run
   * - F2
     - After a clk_q reset the port offers about 195 pairs decided against cleared levels (383 wrong symbols in the ``soft_q`` run)
     - pairs are offered from the tracker's first pair on (clk_q edge 198 after the release)
     - ``soft_q`` run
   * - F3
     - A frame whose byte 0 arrives on the last edge of the ring reset is parsed from byte 1, and a read of LEVEL[32] writes 0x0000 to CTRL
     - that frame is skipped to its end and not passed on
     - ``ring`` run
   * - F4
     - FIFO_HIGH reads 323 beside FIFO_LEVEL 324
     - the high-water mark takes the occupancy after the edge
     - ``div_sync`` run
   * - F5
     - the interface states 512 cycles of ``fmt_ready`` low
     - 508 cycles, with the reason
     - document only

The release 1.2 testbench, which is now the locked one, failed on release
1.1's RTL, synthesized netlist and routed netlist in exactly the ``ring``,
``soft_q`` and ``div_sync`` runs and passed on release 1.2
(``runs/eco_bench.rst``). The change used ten spare gates, eight of group
``spare_g21`` for F3 and two of ``spare_g23`` for F1 and F2, and moved 29
pins of the FIFO high-water comparator onto the occupancy's next value for
F4.
Masks changed: M1, V1, M2, V2, M3, V3, M4, V4 and M5, and V5 and M6 at one
via that the clk_q reset net lost. Unchanged: every base layer, V0, V6, M7,
V7, M8, V8 and M9 (``runs/eco.rst``).

Sign-off run ``eco-1`` (``signoff run signoff/zanzibar_prml_eco.toml --record``
on the layout of commit ``e6bea9d``) gave SIGNOFF PASS with 30 checks, the
frozen check included (cells added, removed, resized and moved 0, 54 nets
rerouted), and caught its five planted faults. Run ``signoff-13`` was
``make signoff`` in a fresh checkout of ``2a88b35`` with an empty build: it
rebuilt release 1.1 and signed it off with the record check, applied the
change and signed it off with its own record (``eco-2``: SIGNOFF PASS, 31
checks), and passed the project's checks on both layouts. The default DRC
draw and seeds 1 to 12 checked all 12 windows that held the change's wiring,
with no violation (``runs/drc_windows_eco.rst``). Runs ``release-5`` and
``release-6`` (``--release`` for release 1.2 and release 1.1) gave SIGNOFF PASS
with nothing open.

Release 1.1
-----------

Release 1.1 gives the figures of commit ``31be9a9``. Its function is that of
release 1.0: the RTL and the testbench are unchanged, and the testbench
passes bit for bit on the RTL and on the final netlist (sign-off's bench and
gate-level runs). It recovers the area that release 1.0 spent over the plan,
designs spare cells into the layout, and mends the hand-off.

- Synthesis puts 309 clock gates (ICGx2, test enable on ``scan_en``) in place
  of the hold multiplexers of 3,625 register bits, and timing-driven
  placement no longer keeps its own buffers. The block places 49,013 cells
  (fill, taps and spare cells aside) against 54,790 in release 1.0
  (``runs/area_recovery.rst``, ``runs/breakdown-1.1.rst``).
- 42 groups of spare gates, 504 gates with 84 tie cells, named ``spare_*``,
  fixed in place and kept out of repair (``doc/floorplan.rst``).
- The eight scan chains hold 1,094 or 1,095 flops (243 to 1,327 before), with
  three lock-up latches where a chain changes clock branch.
- The SS and FF timing models carry the derates and the spread of clock
  insertion that the port budgets assume, and the view check holds every
  port of each model to no more slack than the flat block
  (``doc/integration.rst``, ``runs/views.rst``).
- The clk_scan port buffer is an SLVT BUFx4, like the tree it drives.
- New reports: ``make breakdown``, ``make worst-paths``,
  ``make drc-windows`` and ``make drc-rest`` (``runs/worst_paths.rst``, ``runs/drc_windows.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``signoff-8``)
     - release 1.1 (``signoff-11``)
   * - synthesized cells, register files aside
     - 49,750
     - 44,921
   * - placed cells, fill, taps and spare cells aside
     - 54,790
     - 49,013
   * - spare cells with their ties
     - none
     - 588
   * - standard-cell area
     - 8,061.1 um²
     - 7,645.4 um² (7,599.5 um² without spares)
   * - power on the workload, TT
     - 43.97 mW
     - 42.82 mW
   * - worst setup, SS
     - +32.7 ps
     - +25.5 ps
   * - worst hold, FF
     - +10.7 ps
     - +4.6 ps (shift)
   * - scan chain lengths
     - 243 to 1,327
     - 1,094 to 1,095

Sign-off run ``signoff-11`` recorded these figures (``--record``) on the build
of commit ``75255f6``. Run ``signoff-12`` rebuilt every stage from an empty
build folder in a fresh checkout of ``31be9a9`` and gave SIGNOFF PASS with
the record check, and run ``release-3``,
``signoff run signoff/zanzibar_prml.toml --release`` on that build, gave
SIGNOFF PASS with nothing open. Later commits add the DRC coverage scripts
(``make drc-windows``, ``make drc-rest``) and change only documents, run records
and the project's own items in ``signoff/pending``, none of them an input of
the layout or of sign-off's checks. Run ``release-4`` repeated the
``--release`` run at commit ``7c15dc3`` on the same build (SIGNOFF PASS,
nothing open), and CI (``bash .ci/run``) passed on a fresh clone of that
commit with an empty HOME.

Release 1.0
-----------

Release 1.0 is commit ``e6168d1`` (runs ``signoff-8``, ``signoff-9`` and
``release-2``, ``runs/signoff.rst``). Its RTL, testbench and limits were
those of release 1.1, and it rebuilds from its commit alone, in a checkout
of its own with an empty ``build/``. The lock check there fails on the testbench file,
as the README explains under "Rebuilding a release". ::

   git worktree add ../zanzibar-prml-1.0 e6168d1
   cd ../zanzibar-prml-1.0
   make signoff
   signoff run signoff/zanzibar_prml.toml --release

Run ``rebuild-1.0`` did so in a fresh worktree of ``e6168d1``: every layout file
and the GDS came out equal to release 1.0's, and the ``--release`` run gave
SIGNOFF PASS with nothing open (``runs/signoff.rst``). Its figures are in the
first column of the table of `Release 1.1`_.
