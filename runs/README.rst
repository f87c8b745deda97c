Runs
====

One row for each run that reached a stage. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty.
Before the clock tree they are taken with ideal clocks. Area is the
standard-cell area after the stage, without the macros' 1,719 um².

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS setup (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - place-16taps
     - before ``9e97b92``
     - placement and repair
     - +46.0 (clk_1x)
     - 0
     - not run
     - not run
     - not run
     - 7,640 (synthesis)
     - ``place.rst``
   * - place-12taps
     - ``6d5048e``
     - placement and repair
     - +28.3 (clk_1x)
     - 0
     - not run
     - not run
     - not run
     - 7,926
     - ``place.rst``
   * - cts-12taps
     - ``6d5048e`` (RTL), clock stages of ``97cbcf3``
     - clock tree, hold at SS and FF, global route
     - +17.3 (clk_1x, global route)
     - 0
     - +10.3 ps at FF (clk_1x)
     - 0
     - not run
     - not recorded
     - ``cts.rst``
   * - route-1
     - ``be9cd90``
     - detailed route, finish, GDS
     - +43.3 (clk_1x, extracted)
     - 0
     - +9.7 ps at FF (shift)
     - 0
     - 0 router markers
     - 8,030
     - ``signoff.rst``
   * - signoff-1
     - ``be9cd90``
     - whole sign-off, both modes, SS, TT, FF
     - +46.9 (func SS)
     - 0
     - +9.5 ps at FF
     - 0
     - 0 (18,731 stock markers)
     - 8,030
     - ``signoff.rst``
   * - signoff-2
     - ``5174ae2``
     - whole sign-off, both modes, SS, TT, FF
     - +36.2 (func SS)
     - 0
     - +8.1 ps at FF
     - 0
     - 0
     - 8,064
     - ``signoff.rst``
   * - signoff-4
     - ``14451c7``
     - whole sign-off, both modes, SS, TT, FF: SIGNOFF PASS
     - +36.2 (func SS)
     - 0
     - +8.1 ps at FF
     - 0
     - 0 (38,083 stock markers)
     - 8,064
     - ``signoff.rst``
   * - signoff-5
     - ``918945e``
     - ``make signoff`` from an empty build in a fresh clone: SIGNOFF PASS, record passed, figures equal to signoff-4
     - +36.2 (func SS)
     - 0
     - +8.1 ps at FF
     - 0
     - 0 (38,083 stock markers)
     - 8,064
     - ``signoff.rst``
   * - signoff-6
     - ``0b23772`` (RTL, flow), bench of ``2891061``
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +32.1 (func SS)
     - 0
     - +9.1 ps at FF
     - 0
     - 0 (37,915 stock markers)
     - 8,067
     - ``signoff.rst``
   * - signoff-7
     - ``32d8eaf``
     - ``make signoff`` from an empty build in a fresh clone: SIGNOFF PASS, record and faults passed
     - +32.1 (func SS)
     - 0
     - +9.1 ps at FF
     - 0
     - 0 (37,915 stock markers)
     - 8,067
     - ``signoff.rst``
   * - release-1
     - ``32d8eaf``
     - ``--release`` on signoff-7's build: SIGNOFF PASS, nothing open; a later DRC draw (seed 2) found 3 violations of V0.M1.AUX.3 in this layout
     - +32.1 (func SS)
     - 0
     - +9.1 ps at FF
     - 0
     - 0 (37,915 stock markers)
     - 8,067
     - ``signoff.rst``
   * - refactor-gds
     - ``8626c0a`` (flow procs and router hooks)
     - ``make gds`` against signoff-5's build: every saved DEF, the final netlist and SPEF equal, GDS byte-identical
     - as signoff-5 (same layout)
     - as signoff-5
     - not run
     - as signoff-5
     - not run
     - as signoff-5
     - ``signoff.rst`` (signoff-5)
   * - drc-seed2-old
     - ``32d8eaf``
     - ``--only drc --seed 2`` on signoff-7's build: FAIL, 3 violations of V0.M1.AUX.3
     - not run
     - not run
     - not run
     - not run
     - 3 violations
     - 8,067
     - ``signoff.rst`` (DRC draw with seed 2)
   * - signoff-8
     - ``9dfb885`` (signal routing from M2)
     - whole sign-off with ``--record``: layout checks passed, the fault check failed on two clean runs (scan trace stopped at a CKINVDC cell, fixed in ``a109211``)
     - +32.7 (func SS)
     - 0
     - +10.7 ps at FF
     - 0
     - 0 (37,954 stock markers); seeds 2 to 9 also 0
     - 8,061
     - ``signoff.rst``
   * - signoff-9
     - ``e6168d1``
     - ``make signoff`` from an empty build in a fresh clone: SIGNOFF PASS, record and faults passed
     - +32.7 (func SS)
     - 0
     - +10.7 ps at FF
     - 0
     - 0 (37,954 stock markers)
     - 8,061
     - ``signoff.rst``
   * - release-2
     - ``e6168d1``
     - ``--release`` on signoff-9's build: SIGNOFF PASS, nothing open
     - +32.7 (func SS)
     - 0
     - +10.7 ps at FF
     - 0
     - 0 (37,954 stock markers)
     - 8,061
     - ``signoff.rst``
   * - area-1
     - ``e6168d1`` databases, repair without rebuilt cones
     - placement and repair
     - -34.7 (after placement)
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - ``area_recovery.rst``
   * - area-2
     - ``e6168d1``, the small ``xp`` sizes freed in synthesis
     - synthesis (not placed)
     - -577 (synthesis estimate)
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - ``area_recovery.rst``
   * - area-3
     - ``e6168d1`` RTL, clock gates in place of hold multiplexers (434 ICGx1)
     - placement and repair
     - +19.4 (after placement)
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - ``area_recovery.rst``
   * - area-4
     - as area-3, timing-driven placement keeping none of its buffers
     - placement and repair
     - +17.5 (after placement)
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - ``area_recovery.rst``
   * - signoff-10
     - ``623755d`` (release 1.1 layout)
     - whole sign-off: record failed on release 1.0's figures, and two planted faults (the clean run of views_scan_budget, the message of swapped_scan_inputs), mended in ``623755d``
     - +25.5 (func SS)
     - 0
     - +4.6 ps at FF (shift)
     - 0
     - 0 (40,872 stock markers)
     - 7,645
     - ``signoff.rst``
   * - signoff-11
     - ``75255f6`` (layout of ``623755d``)
     - whole sign-off with ``--record`` on signoff-10's build: SIGNOFF PASS, faults passed
     - +25.5 (func SS)
     - 0
     - +4.6 ps at FF (shift)
     - 0
     - 0 (40,872 stock markers)
     - 7,645
     - ``signoff.rst``
   * - signoff-12
     - ``31be9a9``, fresh checkout, empty build
     - ``make signoff``: every stage rebuilt, SIGNOFF PASS with the record check, nine faults caught, layout files equal to signoff-11's
     - +25.5 (func SS)
     - 0
     - +4.6 ps at FF (shift)
     - 0
     - 0 (40,872 stock markers)
     - 7,645
     - ``signoff.rst``
   * - release-3
     - ``31be9a9``, signoff-12's build
     - ``--release``: SIGNOFF PASS, nothing open
     - +25.5 (func SS)
     - 0
     - +4.6 ps at FF (shift)
     - 0
     - 0
     - 7,645
     - ``signoff.rst``
   * - release-4
     - ``7c15dc3``, signoff-12's build
     - ``--release``: SIGNOFF PASS, nothing open
     - +25.5 (func SS)
     - 0
     - +4.6 ps at FF (shift)
     - 0
     - 0
     - 7,645
     - ``signoff.rst``
   * - rebuild-1.0
     - ``e6168d1``, fresh worktree, empty build
     - ``make signoff``, then ``--release``: SIGNOFF PASS, nothing open; layout and GDS equal to release 1.0's
     - +32.7 (func SS)
     - 0
     - +10.7 ps at FF
     - 0
     - 0
     - 8,061
     - ``signoff.rst``
   * - drc-1.1
     - signoff-11's build
     - ``--only drc --seed N`` for N = 1 to 20, and ``make drc-rest`` on the 33 windows that no draw reached
     - not timed
     - not timed
     - not timed
     - not run
     - 0 in every draw (167 windows), no judged marker in the other 33
     - 7,645
     - ``drc_windows.rst``
   * - eco-trial-1 to eco-trial-5
     - release 1.1's routed database (``signoff-12``'s layout)
     - the metal-only change routed five ways: 50, 48, not finished (66,630 markers), 48 and 54 nets rerouted; the fifth, kept, changes M1 to M5 and V1 to V4 and one V5 via
     - +20.4 (clk_1x, flow timer)
     - 0
     - +28.2 ps at SS (flow timer)
     - 0
     - 0 router violations
     - 7,645
     - ``eco.rst``
   * - eco-1
     - release 1.2's layout (commit ``e6bea9d``)
     - ``signoff run signoff/zanzibar_prml_eco.toml --record``: SIGNOFF PASS, 30 checks, frozen check passed, five faults caught
     - +25.6 (func SS)
     - 0
     - +4.6 ps at FF (shift)
     - 0
     - 0 (40,872 stock markers)
     - 7,645
     - ``eco.rst``
   * - signoff-13, eco-2
     - ``2a88b35``, fresh checkout, empty build
     - ``make signoff`` in 47 min 18 s: release 1.1 rebuilt with every layout file equal to signoff-12's, SIGNOFF PASS with the record check and nine faults; the change applied with its layout equal to eco-1's, SIGNOFF PASS with 31 checks, its record included, and five faults; the project's checks passed on both layouts
     - +25.5 and +25.6 (func SS)
     - 0
     - +4.6 ps at FF (shift), both
     - 0
     - 0 (40,872 stock markers), both
     - 7,645
     - ``eco.rst``
   * - release-5
     - signoff-13's build
     - ``signoff run signoff/zanzibar_prml_eco.toml --release``: SIGNOFF PASS, 31 checks, nothing open, 12 min 18 s
     - +25.6 (func SS)
     - 0
     - +4.6 ps at FF (shift)
     - 0
     - 0 (40,872 stock markers)
     - 7,645
     - ``release-1.2/release-5.txt``
   * - release-6
     - signoff-13's build
     - ``signoff run signoff/zanzibar_prml.toml --release``: release 1.1 rebuilt by commit ``2a88b35``, SIGNOFF PASS, 30 checks, nothing open
     - +25.5 (func SS)
     - 0
     - +4.6 ps at FF (shift)
     - 0
     - 0 (40,872 stock markers)
     - 7,645
     - this row
   * - eco-drc
     - eco-2's layout
     - ``--only drc --seed N`` for N = 1 to 12: no violation, and with eco-1's draw all 12 windows that hold the change's wiring checked
     - not timed
     - not timed
     - not timed
     - not run
     - 0 in every draw (158 windows)
     - 7,645
     - ``drc_windows_eco.rst``

   * - layout-20-base
     - ``0247082`` (release 2.0 RTL, release 1.1's flow sessions)
     - final database, not signed off
     - +39.8 (clk_1x)
     - 0
     - +8.9 ps at FF (flow timer), every register timed in shift mode (see layout-20-shift)
     - 0 after the router
     - 0 router violations
     - 7,758
     - ``release-2.0.rst``
   * - layout-20-shift
     - ``4c0d348``
     - final database, both modes timed at SS and FF
     - +39.8 (clk_1x)
     - 0
     - shift FF +8.9 ps, 18,755 endpoints at every stage (sign-off's count); the database equals layout-20-base's
     - 0 after the router
     - 0 router violations
     - 7,758
     - ``release-2.0.rst``
   * - clock-20 trials
     - ``4c0d348`` with one clock tree setting changed each
     - final database
     - +33.0 (``-no_timing``), +23.9 (``-max_skew 52``), stopped at global route (``-max_skew 20``, clk_h skew 81.6), +39.8 (evening out at 20 ps)
     - 0
     - not compared
     - 0 after the router
     - not run
     - not kept
     - ``release-2.0.rst``
   * - signoff-20
     - ``bc27e92`` (register file and outlying leaves balanced to the domain mean)
     - sign-off with ``--record``: SIGNOFF PASS, 29 checks, nine faults caught
     - +36.4 (sign-off, func SS); flow +29.4
     - 0
     - +9.4 ps func FF, +9.5 ps shift FF (sign-off); flow shift FF +9.2 ps
     - 0 after the router
     - 0 violations in the default draw
     - 7,676
     - ``release-2.0.rst``, ``release-2.0/signoff-20.txt``
   * - rebuild-1.1
     - worktree of ``31be9a9`` (release 1.1)
     - final database and GDS, equal to signoff-11's (GDS ``c03387488fd4``); sign-off ``--only power,ir`` and ``--only slack``; the current clock report on it
     - +25.5 (sign-off)
     - 0
     - +4.6 ps shift FF
     - not compared
     - not run
     - 7,645
     - ``release-2.0.rst``
   * - layout-30
     - ``a981450``
     - ``make gds`` from an empty build, every stage driven by the 0.9 ns constraints; final database and GDS ``da9ec22551f5``, rebuilt byte for byte at ``6823e3e`` and in signoff-31
     - +15.3 (clk_1x, flow, 0.9 ns); +20.8 and +117.8 (sign-off, 0.9 and 1.0 ns)
     - 0
     - +7.6 ps shift FF (sign-off)
     - first routes 479 tracks short on 394 edges, cleared
     - 0 (router); sign-off drc pass
     - 7,779
     - ``release-3.0.rst``
   * - block-40
     - ``fbe16f2``
     - ``make gds`` of the block from an empty build with the outline's figures read from ``flow/outline_block.tcl``: GDS ``da9ec22551f5``, release 3.0's byte for byte
     - as layout-30
     - 0
     - as layout-30
     - none
     - as layout-30
     - 7,779
     - ``release-4.0.rst``
   * - layout-40-first
     - ``e30bca2``
     - the derivative's first register file places, ``make OUTLINE=ns gds``; ``signoff/zanzibar_prml_ns_fast.toml`` passed every check but the record; the power grid left vias out beside the survivor and delay-line files, so the places were changed
     - +29.7 (clk_1x, flow, 0.9 ns); +34.9 (sign-off, 0.9 ns)
     - 0
     - +9.5 ps (sign-off)
     - none
     - 0 (router); sign-off drc pass
     - 7,714
     - ``release-4.0.rst``
   * - layout-40
     - ``f7af806``
     - the derivative, ``make OUTLINE=ns gds``: power grid with no via left out, GDS ``0efe41c57ff1``, rebuilt byte for byte in signoff-41
     - +21.5 (clk_1x, flow, 0.9 ns); +26.8 and +123.8 (sign-off, 0.9 and 1.0 ns)
     - 0
     - +8.7 ps func and shift FF (sign-off)
     - none
     - 0 (router); sign-off drc pass
     - 7,753
     - ``release-4.0.rst``

The simulation and timing runs beside them:

.. list-table::
   :header-rows: 1

   * - run
     - build
     - result
     - record
   * - div-sync-1
     - signoff-4's build (commit ``918945e``)
     - pass on the RTL and the routed netlist, zero delay and SDF at SS and FF
     - ``div_sync.rst``
   * - div-sync-2
     - signoff-7's build (commit ``32d8eaf``)
     - pass on the RTL and the routed netlist, zero delay and SDF at SS and FF
     - ``div_sync.rst``
   * - soc-port-1
     - signoff-4's build
     - every formatter port slack positive at SS and FF
     - ``soc_port.rst``
   * - soc-port-2
     - signoff-7's build
     - every formatter port slack positive at SS and FF
     - ``soc_port.rst``
   * - div-sync-3
     - signoff-9's build (commit ``e6168d1``)
     - pass on the RTL and the routed netlist, zero delay and SDF at SS and FF
     - ``div_sync.rst``
   * - soc-port-3
     - signoff-9's build
     - every formatter port slack positive at SS and FF
     - ``soc_port.rst``
   * - breakdown-1.1
     - signoff-11's build (layout of ``623755d``)
     - ``make breakdown``: the synthesized, placed and final netlists by unit, kind and origin (49,610 final instances)
     - ``breakdown-1.1.rst``
   * - worst-paths-1
     - the 1.0 build (commit ``e6168d1``)
     - worst func setup +29.1 ps (clk_1x) and shift setup +7198.5 ps at SS, hold +10.9 ps in both modes at FF, all 8,800 registers timed in both modes
     - ``worst_paths.rst``
   * - breakdown-1.0
     - the release 1.0 build (commit ``e6168d1``)
     - 49,759 synthesized and 54,799 final cells by unit, kind and origin; 7,379 cells added in layout
     - ``breakdown-1.0.rst``
   * - worst-paths-2
     - signoff-12's build (commit ``31be9a9``)
     - worst func setup +20.6 ps (clk_1x) at SS and hold +2.2 ps (shift) and +7.4 ps (func) at FF on the views SPEF, all 8,803 register clock pins timed in both modes
     - ``worst_paths.rst``
   * - equiv-1 to equiv-10, equiv-rtl
     - the release 1.1 synthesis
     - placed against synthesized netlist proved; synthesized netlist against the RTL undecided in every register mode tried
     - ``equivalence.rst``
   * - views-1 to views-3
     - release 1.0 views, corrected views on the 1.0 layout, release 1.1 views (signoff-12's build)
     - the model check fails on 1.0's views at 99 port slacks (rst_n +182.17 ps setup at SS) and passes on the corrected ones
     - ``views.rst``
   * - refactor-2
     - signoff-12's build, commits ``f618f4a`` to ``bbb2793``
     - report scripts sharing their table, library and marker code: crossing tables, worst paths, soc-port and drc-windows unchanged, drc-rest unchanged but its run times, nine faults caught
     - this row and the commit message
   * - eco-bench, eco-bench-base
     - ``make eco-src`` with ``eco/tb.patch`` (commit ``a8f39a3``)
     - the release 1.2 testbench passes all twelve runs on the patched RTL in 13.8 s; on release 1.1's RTL, synthesized and routed netlists it fails in ring, soft_q and div_sync only (``make eco-bench-base``)
     - ``eco_bench.rst``
   * - gate-1 to gate-11, equiv-11 to equiv-19, equiv-gate-case
     - a one-gate case, release 1.1's synthesis (``r2``'s build) and release 1.2's synthesis
     - the test clock mux hides the synthesized clock gates from the checker; with the muxes folded and scan_mode at 0, release 1.1's synthesized netlist is proved against the RTL in 18 s (equiv-15) and release 1.2's against the patched RTL in 17 s (equiv-18), a changed gate and a changed mux are refused; ``make equiv-gate-case`` undecided with release 1.1's job and proved with the fold
     - ``equivalence_gate.rst``
   * - function-20, ci-20
     - ``d9c45cd`` and ``0247082``
     - lock, design, bench, coverage and mutants pass on the release 2.0 RTL (survivors 3, 18, 20, 29, 90, 100); CI exit 0
     - ``release-2.0.rst``
   * - so-slack-20
     - layout-20-shift's build (``4c0d348``)
     - ``--only slack,clocks``: pass; shift hold +27.7 ps (SS) and +9.2 ps (FF), 18,755 shift and 18,797 functional endpoints timed for hold, the flow's counts
     - ``release-2.0.rst``
   * - lock-1.0, lock-1.1, lock-1.2
     - worktrees of ``e6168d1``, ``31be9a9`` and ``fc01c28``
     - ``--only lock`` fails on ``tb/zanzibar_prml_tb.sv`` alone, the locked testbench being release 1.2's
     - ``release-2.0.rst``
   * - signoff-21
     - fresh clone of ``bec0aa4``, empty build
     - ``make signoff``: SIGNOFF PASS with the record check, every project check passed, layout files equal to signoff-20's
     - ``release-2.0.rst``, ``release-2.0/signoff-21.txt``
   * - release-7
     - signoff-21's build
     - ``--release``: SIGNOFF PASS, 30 checks, nothing open
     - ``release-2.0.rst``, ``release-2.0/release-7.txt``
   * - ci-21, ci-22, ci-23
     - fresh clones of ``b6a672c``, ``63c662a`` and ``6bfa747``, empty HOME
     - ``bash .ci/run``: exit 0 in 7 min 9 s at ``63c662a`` and in 6 min 53 s at ``6bfa747`` (function, unit, random-init, place, floorplan check, both equivalence jobs proved, early checks); ci-21 also exited 0 but its log was interleaved with an aborted run's in the same folder, so it is not counted
     - this row
   * - drc-20
     - signoff-20's build (GDS ``f14570e9ee46``)
     - ``--only drc --seed N`` for N = 1 to 20: no violation; with the default draw 167 of 200 windows; ``make drc-rest`` on the other 33: no marker of a judged rule
     - ``drc_windows_20.rst``
   * - worst-paths-20
     - signoff-20's build, scripts of ``7b6a3dc``
     - ``make worst-paths``: a rising clock edge at all 8,803 register clock pins in both modes at SS and FF; worst setup +30.2 ps (clk_1x FIR product, SS), worst hold +9.2 ps (FF, both modes)
     - ``release-2.0.rst``
   * - div-sync-20
     - signoff-20's build, ``28b52e1`` (the test's comment changed)
     - ``make div-sync``: pass on the RTL and the routed netlist, zero delay and SDF at SS and FF
     - this row
   * - slack-30-before
     - signoff-20's build (release 2.0, GDS ``f14570e9ee46``), configuration of ``a981450``
     - ``signoff/zanzibar_prml_fast.toml --only slack``: setup -60.6 ps, 151 endpoints failing at 0.9 ns (143 clk_1x, 8 clk_h), hold +9.4 ps
     - ``release-3.0.rst``, ``release-3.0/endpoints.rst``
   * - so-slack-30-fast, so-slack-30-block, power-30-fast, power-30-block
     - layout-30
     - ``--only slack`` and ``--only power,ir`` under both configurations: setup +20.8 ps (0.9 ns) and +117.8 ps (1.0 ns), hold +7.6 ps, 47.59 mW and 2.35% at 0.9 ns, 42.99 mW and 2.12% at 1.0 ns
     - ``release-3.0.rst``
   * - clock-30, paths-30
     - layout-30
     - ``make clock-report`` at SS and FF: plan met, limits met; worst path to each unit's failing endpoint of slack-30-before on both layouts, one timing session a layout
     - ``release-3.0.rst``
   * - signoff-30-fast
     - layout-30, ``6823e3e``
     - ``signoff/zanzibar_prml_fast.toml --record``: SIGNOFF PASS, 28 checks, bench and power at 0.9 ns
     - ``release-3.0.rst``, ``release-3.0/signoff-30-fast.txt``
   * - signoff-30-block
     - layout-30, ``3730e82`` then ``f0571b3``
     - ``signoff/zanzibar_prml.toml --record``: SIGNOFF FAIL on one planted fault's expected line, corrected in ``f0571b3``; then SIGNOFF PASS, 29 checks, faults 9 of 9
     - ``release-3.0.rst``, ``release-3.0/signoff-30-block.txt``
   * - views-30
     - layout-30, ``3730e82``
     - ``make views crossing-table check-floorplan``: both grades' views and crossing tables pass
     - ``release-3.0.rst``
   * - drc-30
     - layout-30 (GDS ``da9ec22551f5``)
     - ``--only drc --seed N`` for N = 1 to 20: no violation; with the default draw 171 of 200 windows; ``make drc-rest`` on the other 29: no marker of a judged rule
     - ``drc_windows_30.rst``
   * - eqgate-30
     - ``57c940e``
     - ``make equiv-gate-case``: inconclusive as synthesized, equivalent with the test mux folded, as stated
     - this row
   * - lock-30
     - worktrees of ``bec0aa4``, ``fc01c28``, ``31be9a9`` and ``e6168d1``
     - ``--only lock``: fails on ``signoff/zanzibar_prml_fast.limits.toml`` at ``bec0aa4``, and on it and ``tb/zanzibar_prml_tb.sv`` at the others
     - this row
   * - signoff-31
     - fresh clone of ``df2310e``, empty build
     - ``make signoff``: both configurations SIGNOFF PASS with the record check, every project check passed under both grades, layout files equal to layout-30's
     - ``release-3.0.rst``, ``release-3.0/signoff-31.txt``
   * - release-8
     - signoff-31's build
     - ``--release`` under both configurations: SIGNOFF PASS, 30 checks (block) 29 checks (0.9 ns grade), nothing open
     - ``release-3.0.rst``, ``release-3.0/release-8.txt``
   * - checks-30
     - scratch build of ``a981450``'s layout, rules of ``1194899`` to ``4f993dc``
     - every check added or changed for the grades fails on a bad input (missing grade file, wrong period, fixed-period testbench and SoC clocks, the multicycle patch, a missing configuration), and the endpoint table on an empty or malformed table
     - ``release-3.0.rst``
   * - ci-30
     - fresh clone of ``be87bca``, empty HOME
     - ``bash .ci/run``: exit 0 in 8 min 37 s (function, unit, random-init, place, floorplan check, both equivalence jobs proved, early checks under both configurations)
     - this row
   * - signoff-40-ns-a
     - layout-40, ``f7af806``
     - ``signoff/zanzibar_prml_ns.toml --record``: SIGNOFF FAIL on two planted faults whose expected lines held the first places' figures, corrected in ``e3b2b03``; every other check passed, record written
     - ``release-4.0.rst``
   * - signoff-40-ns-fast
     - layout-40, ``6a90fa2``
     - ``signoff/zanzibar_prml_ns_fast.toml --record``: SIGNOFF PASS, 28 checks, bench and power at 0.9 ns
     - ``release-4.0.rst``, ``release-4.0/signoff-40-ns-fast.txt``
   * - signoff-40-ns
     - layout-40, ``2d05079``
     - ``signoff/zanzibar_prml_ns.toml --record``: SIGNOFF PASS, 29 checks, faults 14 of 14, the record unchanged
     - ``release-4.0.rst``, ``release-4.0/signoff-40-ns.txt``
   * - clock-40
     - layout-40
     - ``make OUTLINE=ns clock-report`` at SS and FF: clock plan met, insertion and skew within the limits
     - ``release-4.0.rst``
   * - hold-trace-30
     - signoff-31's and signoff-21's builds
     - ``make hold-path`` (shift, FF) on release 3.0 and 2.0: +7.9 and +9.2 ps, the paths and clock arrivals behind them
     - ``release-4.0.rst``
   * - hold-path-40
     - layout-40
     - ``make OUTLINE=ns hold-path``: +9.1 ps, level queue shift path; from ``scan_in[2]``: +15.9 ps
     - ``release-4.0.rst``
   * - outline-swap-40
     - placed databases of layout-40 and the block, ``91493fd``
     - ``make outline-swap``: each configuration passes die width and height on its own outline and fails one of them on the other's
     - ``release-4.0/outline-swap.txt``
   * - lock-40
     - worktree of ``df2310e``
     - ``--only lock``: fails on the four limits files that release 4.0's lock changed or added
     - this row
   * - signoff-41
     - fresh clone of ``0ea8504``, empty build
     - ``make signoff SIGNOFF_ARGS=--release`` (103 min 48 s): both GDS byte for byte (``da9ec22551f5``, ``0efe41c57ff1``); SIGNOFF PASS as release runs with the record check under all four configurations (30, 29, 30 and 29 checks; faults 9 of 9 and 14 of 14), nothing open; every project check passed on both layouts
     - ``release-4.0.rst``, ``release-4.0/signoff-41.txt``
   * - equiv-layout-41
     - working build of ``0ea8504``
     - ``make OUTLINE=ns equiv-layout``: the derivative's placed netlist equals the RTL (exit 0, 11 s)
     - ``release-4.0.rst``
   * - eqgate-41
     - working build of ``0ea8504``
     - ``make equiv-gate-case``: undecided as synthesized, proved with the test mux folded, as stated in ``plan:equiv_test_mux``
     - ``release-4.0.rst``
   * - drc-40
     - working build of ``0ea8504`` and signoff-41's default draw
     - ``--only drc --seed N`` for N = 1 to 20 on the derivative, then ``make OUTLINE=ns drc-windows`` and ``drc-rest``: 170 of 200 windows clean, no judged marker in the other 30
     - ``drc_windows_40.rst``
   * - ci-41
     - fresh clone of ``c9f0d0f``, empty HOME
     - ``bash .ci/run``: exit 0 in 13 min 24 s (function, unit, random-init, RTL equivalence; for each outline placement, the floorplan check, the placed netlist's equivalence proved and the early checks under both of its configurations)
     - this row
   * - signoff-42
     - fresh clone of ``7aba3d9`` (release 4.0), empty build
     - ``make signoff SIGNOFF_ARGS=--release`` (100 min 38 s): both GDS byte for byte; SIGNOFF PASS as release runs under all four configurations (30, 29, 30 and 29 checks), nothing open, every figure equal to signoff-41's; every project check passed on both layouts
     - ``release-4.0.rst``, ``release-4.0/signoff-42.txt``
   * - ci-42
     - fresh clone of ``6740077``, empty HOME
     - ``bash .ci/run``: exit 0 in 12 min 27 s (the same jobs as ci-41; three equivalence jobs proved, early checks under all four configurations)
     - this row
   * - ci-43
     - fresh clone of ``1d4eefe``, empty HOME
     - ``bash .ci/run``: exit 0 in 12 min 10 s (the same jobs as ci-42, after the ``plan:block_survivor_abutment`` row was added to ``signoff/pending``)
     - this row
   * - power-40
     - build of ``signoff-42``, lock of ``4e9afda``
     - ``--only power,goals`` under all four configurations: release 4.0 fails the power goal (42.992, 47.592, 43.055, 47.662 mW against 34.39 and 38.07)
     - ``release-5.0.rst``
   * - layout-50
     - ``b5fe0e3``
     - both outlines from the new netlist: setup +13.2 ps (block) and +20.5 ps (derivative) at 0.9 ns SS after the route, clock plan met at SS and FF with the 18 register-file pins, no router warning on abutting macros
     - ``release-5.0.rst``
   * - power-50
     - layout-50
     - ``--only power,goals,slack,clocks,electrical`` on the block at both grades: 32.754 and 36.253 mW, slack, clocks and electrical passed
     - ``release-5.0.rst``
   * - rfclk-50
     - layout-50, ``b8152e6``
     - ``make rf-clocks``: every edge at the 18 register-file pins on an enabled cycle and every enabled cycle clocked, on the RTL and both routed netlists; the two planted faults fail it
     - ``release-5.0.rst``
   * - pw-50
     - layout-50
     - ``make power-window``: block 34.444 mW (1.0 ns) and 38.215 mW (0.9 ns) on samples 8,000 to 40,000, 22.5% below release 4.0 on the same window; derivative 34.285 mW at 1.0 ns
     - ``release-5.0.rst``, ``release-5.0/power/``
   * - equiv-50
     - layout-50
     - ``make equiv`` and ``make OUTLINE=ns equiv-layout``: proved (exit 0); ``make equiv-gate-case`` as stated
     - ``release-5.0.rst``
   * - ci-50
     - fresh clone of ``11ed1d7``, empty HOME
     - ``bash .ci/run``: exit 0 in 16 min 31 s, beside ``signoff-50``
     - this row
   * - signoff-50
     - layout-50, ``466f6c4``
     - ``make signoff SIGNOFF_ARGS=--record`` (115 min 39 s): SIGNOFF PASS under all four configurations (29, 28, 29 and 28 checks; faults 11 of 11 and 14 of 14), power goal met, record written; every project check passed on both layouts
     - ``release-5.0.rst``, ``release-5.0/signoff-50.txt``
   * - lock-50
     - worktree of ``7aba3d9``
     - ``--only lock``: fails on the four limits files that release 5.0's lock changed
     - this row
   * - drc-50
     - layout-50
     - ``make drc-rest`` on the 160 windows of each outline that the default draw left: FAIL, 33 GATE.S.1 markers on the block and 1 GATE.ACTIVE.S.4 on the derivative, rules that passing sign-off draws show but the one learning draw did not
     - ``release-5.0.rst``
   * - ci-51
     - fresh clone of ``9f12b9f``, empty HOME
     - ``bash .ci/run``: exit 0 in 15 min 17 s (the jobs of ci-50 on the commit that carries release 5.0's record and documents)
     - this row
   * - rtl-51
     - ``a92266b`` and ``81072ef``
     - ``make unit``: the new ring, trim and slicer tests fail on the RTL before the mend (ctl 4 errors, frontend 190 mixed samples and 121 mixed symbols) and pass after it; ``make function``, ``random-init`` and ``equiv-rtl`` passed
     - ``release-5.1.rst``
   * - softq-51
     - clean copies of ``81072ef``, ``a92266b``, ``e0fc590`` and ``3b1d27b``
     - sign-off's mutant build with no mutant on, soft_q at seeds 1 to 3: pass on the first three; seeds 2 and 3 fail at ``3b1d27b``, before ``5e8b81b``
     - ``release-5.1.rst``
   * - layout-51
     - ``b14d13b``
     - both outlines from the new netlist (44,781 cells): setup +13.1 ps (block) and +26.6 ps (derivative) at 0.9 ns SS in the final stage reports, hold positive at FF, SLVT 15.6% and 14.7%
     - ``release-5.1.rst``
   * - vt-51
     - layout-51
     - ``make vt-share`` on a copy of the block's DEF with half its RVT and LVT components swapped to SLVT: FAIL at 57.8%
     - ``release-5.1.rst``
   * - equiv-51
     - layout-51
     - ``make equiv-layout`` on both outlines: proved (exit 0); ``make equiv-gate-case`` as stated
     - ``release-5.1.rst``
   * - rfclk-51
     - layout-51
     - ``make rf-clocks`` on the RTL and the routed block, ``make OUTLINE=ns rf-clocks RF_CLOCKS_RUNS=netlist``: pass, 18 pins
     - ``release-5.1.rst``
   * - signoff-51
     - layout-51, ``731c51b``
     - ``make signoff SIGNOFF_ARGS=--record`` (102 min 52 s): SIGNOFF PASS under all four configurations (29, 28, 29 and 28 checks; faults 12 of 12 and 15 of 15), record written (``f8a34c9``); every project check passed on both layouts
     - ``release-5.1.rst``, ``release-5.1/signoff-51.txt``
   * - pw-51
     - layout-51
     - ``make power-window``: block 34.552 mW (1.0 ns) and 38.335 mW (0.9 ns), derivative 34.408 and 38.176 mW on samples 8,000 to 40,000
     - ``release-5.1.rst``, ``release-5.1/power/``
   * - hold-path-51
     - layout-51
     - ``make OUTLINE=ns hold-path HOLD_MODE=func HOLD_CORNER=FF``: +2.6 ps, ``adc_data[1]`` to ``u_frontend.u_trim.adc_q[1]``
     - ``release-5.1.rst``
   * - drc-51
     - layout-51
     - seeds 1 to 6 of ``--only drc`` on each outline, all clean; ``make drc-rest`` on the 59 windows left of each: pass on both, 0 markers of judged rules
     - ``release-5.1.rst``
   * - signoff-52
     - fresh clone of ``f8a34c9`` (release 5.1), empty build
     - ``make signoff SIGNOFF_ARGS=--release`` (117 min 29 s): both GDS byte for byte; SIGNOFF PASS as release runs under all four configurations (30, 29, 30 and 29 checks; record 17 of 17, faults 12 of 12 and 15 of 15), nothing open, every figure equal to signoff-51's; every project check passed on both layouts
     - ``release-5.1.rst``, ``release-5.1/signoff-52.txt``
   * - ci-52
     - fresh clone of ``932659e``, empty HOME
     - ``bash .ci/run``: exit 0 in 19 min 11 s, beside the release run ``signoff-52``
     - this row
