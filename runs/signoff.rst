Sign-off runs
=============

signoff-1
---------

The first whole run of the sign-off command, on the block that ``make finish
gds`` routed at commit ``be9cd90``, in both modes at SS, TT and FF. 25 checks
passed; crossings, ir, electrical and record failed. Lines of its log::

    FAIL  electrical   12 of 13 items passed, 316 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_scan, scan_in[7]
    PASS  slack        45 of 45 items passed, 319 s
    FAIL  crossings    10 of 11 items passed, 558 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rstgen.u_sync_h.u_stage2 (clk_1x) to u_rstgen.u_sync_ring.u_stage2 (clk_ring).
    FAIL  ir           0 of 2 items passed, 1120 s
            fail drop/VDD: 5.788 % (at most 3), 40.5 mV at u_detector.u_surv_ram1.u_macro (92, 86.784)
            fail drop/VSS: 4.7996 % (at most 3), 33.6 mV at u_detector.u_surv_ram2.u_macro (98.08, 86.016)
    PASS  mutants      2 of 2 items passed, 1315 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL zanzibar_prml (not signed off): 25 passed; failed: crossings, ir, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes (SS)
     - +46.9 ps (func SS); shift +936 ps
   * - hold slack, worst (FF)
     - +9.5 ps
   * - clock latency (sign-off figure, SS)
     - 206 ps
   * - port skew (sign-off figure)
     - 83.7 ps
   * - power at TT on the workload
     - 43.9 mW, of which 32.8 mW the nine register files at their stated power
   * - static drop
     - 5.79% VDD, 4.80% VSS
   * - DRC, LVS
     - 0 violations (18,731 markers in rules that stock blocks break, not judged); LVS passed
   * - line and branch coverage
     - 96.3% and 96.0%
   * - mutants
     - 26 of 30 over all modules, 17 of 20 in control
   * - cells
     - 49,578 logic cells synthesized, 54,796 placed (fill and taps aside)

Diagnosis and fixes:

* ``port_buffers``: the placement stage's ``buffer_ports`` passes over inputs
  under case analysis, and clk_scan and scan_in are held at 0 in the
  functional constraints; repair also took out a buffer it had inserted.
  Every non-clock input that still meets logic now gets a kept BUFx2
  (``flow/repair.tcl``).
* ``crossings``: the reset synchronizers release in a chain, so the clk_h
  synchronizer's output asserts the clk_ring one asynchronously. That is the
  release order of the specification, and it is now listed as a reset
  crossing with its reason.
* ``ir``: the drop sits at the four survivor RAMs on the north edge, whose
  1.5 mW each enters there, and in the standard cells between them (up to
  22 mV, 3.1%), above the last M8 strap at y = 81 um. The M8 straps were
  halved to a 10.8 um pitch so that a pair lies over the north macro row.
* ``record``: the figures file is written by a run with ``--record``.

Routing after the fixes
-----------------------

With the port buffers in place, the router left two M1 pins open in dense
clusters, on every re-route from the guides, in two different placements
(M7 at 21.6 and at 10.8 um). The route stage now gives such cells room by a
placement ECO (padding of two sites, then four, legalized inside an
incremental global route) and routes every net on a moved cell again; 20
cells moved and the routes closed. A denser register-file grid (M5 every
1.08 um and an M6 layer over the macros) was also tried and left four
spacing faults against the pin-side strip that keeps M5 off the pins, so it
was dropped.

Static drop at the survivor RAM ``u_surv_ram1`` (VDD), from sign-off's
power and ir checks (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - M8 pitch (um)
     - VDD drop
     - VSS drop
   * - 21.6
     - 21.6
     - 5.79%
     - 4.80%
   * - 21.6
     - 10.8
     - 5.79%
     - 3.44%
   * - 10.8
     - 10.8
     - 3.33%
     - passed
   * - 5.4
     - 10.8
     - passed (signoff-2)
     - passed (signoff-2)

The drop lies between a RAM's M4 stripes and the nearest M7 strap, so denser
M8 alone did not move it.

signoff-2
---------

The second whole run, on the block routed at commit ``5174ae2`` with M7 at
5.4 um. 26 checks passed; electrical and mutants failed::

    FAIL  electrical   11 of 13 items passed, 316 s
            fail slew/func/SS: 13 pins over; worst rebuffer2577/Y 0.3402 ns (at most 0.32), rebuffer167/A 0.3243 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 1179 s
    FAIL  mutants      1 of 2 items passed, 1254 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    figures: ... power_mw=44.085 period_ns=1 setup_slack_ns=0.036158 hold_slack_ns=0.008097 ...
    SIGNOFF FAIL zanzibar_prml (not signed off): 26 passed; failed: mutants, electrical

The slew fault is one net: a repair buffer (BUFx2, RVT) driving sixteen
others. The routed hold sessions had skipped design repair and their
extraction leaves out coupling, so the flow saw 239 ps where sign-off
measured 340 ps. The sessions now repair slew and capacitance, to 220 ps at
the slow corner, and the buffer became a BUFx3 SLVT. The mutant draw moved
with the coefficient engine's change: the new survivor is bit 6 of the slip
counter, which no run drove past 63.

signoff-3
---------

On the block with the slew limit of the routed sessions at 220 ps, 12 pins
were still over 320 ps, now all at the loads of one net (worst
``rebuffer167/A`` at 324.6 ps). Tracing it back gave the cause: the net is
part of scan_en's buffer tree, which both modes' constraints hold constant,
so the flow's timer never gave it a slew and no repair saw it, while
sign-off's electrical check judges it all the same. The slow-corner routed
session now frees scan_en, and repair resized 12 cells and added 7 buffers.
This run was stopped before its last checks.

signoff-4
---------

The block routed at commit ``e67a87f`` with the bench of ``14451c7``. Lines
of its log::

    PASS  electrical   ...
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_symbols_per_kcycle=1000 bench_cycles=44957 synth_cells=49710 die_area_um2=18476 core_area_um2=17253 cell_area_um2=8064 wire_length_um=3.3122e+05 power_mw=44.084 period_ns=1 setup_slack_ns=0.036158 hold_slack_ns=0.008092 timed_endpoints=36981 exceptions=28 excepted_endpoints=580 max_delays_ns=12
    SIGNOFF PASS zanzibar_prml: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-4
   * - setup slack, func SS
     - +46.9 ps
     - +36.2 ps
   * - hold slack, worst (FF)
     - +9.5 ps
     - +8.1 ps
   * - static drop, worst rail
     - 5.79%
     - 2.12%
   * - slew over the limit
     - 0 pins (port buffers missing)
     - 0 pins
   * - mutants, all and control
     - 26/30, 17/20
     - 26/30, 17/20
   * - placed cells (fill and taps aside)
     - 54,796
     - 54,825
   * - power, TT workload
     - 43.9 mW
     - 44.1 mW

.. figure:: signoff-4/layout.png

   The routed block of this run, drawn by ``make image-final`` from
   ``build/flow/6_final.def`` and reduced to 800 pixels with ImageMagick's
   ``convert -resize 800x -colors 64``.

The run was made with ``--record``, so ``runs/signoff.csv`` holds its
figures. The project's own checks on the same build: ``make clock-report``
passes at SS and FF (insertion at most 241 ps, skew at most 28.1 ps within a
domain and 18.6 ps between domains at SS), ``make crossing-table`` passes at
SS and FF, ``make scan-shift`` on the final netlist passes on all eight
chains, and ``make four-state`` passes.

signoff-5
---------

``make signoff`` in a fresh clone of commit ``918945e`` (the locked outline
goal added to signoff-4's commit), with ``build/`` linked to an empty cache
folder and without ``--record``. Every stage from synthesis to the GDS and the
views was rebuilt, in 27 min 20 s of wall time for the flow, the sign-off run
and the project's own checks. Lines of its log::

    PASS  slack        45 of 45 items passed, 328 s
    PASS  mutants      2 of 2 items passed, 1325 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zanzibar_prml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_report: pass, insertion and skew within the limits
    check_floorplan: all passed
    scan-shift: pass
    four-state: pass

The synthesized netlist, the placed, clock-tree and global-route DEF files,
the final DEF, netlist and SPEF were each equal to those of signoff-4's build
(compared with the tools' header and date lines taken out), and every figure
of report.json equalled signoff-4's: setup +36.2 ps, hold +8.1 ps, 44.08 mW,
2.12% drop, die 18,475.8 um² against the goal of 18,476. No result of
signoff-4 depended on a file or state outside the checkout.

The flow scripts were then rearranged: the channel closing, the marker checks
and the re-routes became procs in ``flow/procs.tcl``, and the router's own
commands moved behind ``tools/hooks.tcl``. ``make gds`` on that commit
(``8626c0a``, same RTL) gave the same synthesized netlist, the same DEF at
every saved stage, the same routed database, final DEF, netlist and SPEF,
and a byte-identical GDS.

signoff-6
---------

The block rebuilt after two RTL changes: the level tracker takes its first
pair on clk_q edge 198 after a clk_q reset, as the coefficient engine does,
and the bench's ring test gained the LEVEL[0] check after a clk_q reset.
Synthesis gave 40 cells more, and every stage closed at its first run. The
run was made with ``--record`` on the build of commit ``0b23772`` (RTL and
flow) with the bench of ``2891061``, and ``runs/signoff.csv`` holds its
figures (commit ``32d8eaf``)::

    PASS  slack        45 of 45 items passed, 342 s
    PASS  drc          3 of 3 items passed, 980 s
            note: 37915 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1056 s
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_symbols_per_kcycle=1000 bench_cycles=44957 synth_cells=49750 die_area_um2=18476 core_area_um2=17253 cell_area_um2=8066.6 wire_length_um=3.3432e+05 power_mw=44.065 period_ns=1 setup_slack_ns=0.032054 hold_slack_ns=0.009051 timed_endpoints=36981 exceptions=28 excepted_endpoints=580 max_delays_ns=12
    SIGNOFF PASS zanzibar_prml: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-6
   * - setup slack, func SS
     - +36.2 ps
     - +32.1 ps
   * - hold slack, worst (shift FF)
     - +8.1 ps
     - +9.1 ps
   * - static drop, worst rail
     - 2.12%
     - 2.12%
   * - mutants, all and control
     - 26/30, 17/20
     - 26/30, 18/20
   * - line and branch coverage
     - 96.5%, 96.2%
     - 96.3%, 95.9%
   * - cells synthesized, placed (fill and taps aside)
     - 49,710, 54,825
     - 49,750, 54,935
   * - power, TT workload
     - 44.08 mW
     - 44.06 mW
   * - sign-off skew figure (clk_scan, shift SS)
     - 101.8 ps
     - 106.5 ps

The faults check had no entries yet in this run.

.. figure:: signoff-6/layout.png

   The routed block of this run, drawn by ``make image-final`` and reduced
   to 800 pixels with ImageMagick's ``convert -resize 800x -colors 64``.

signoff-7
---------

``make signoff`` in a fresh clone of commit ``32d8eaf``, with ``build/``
linked to an empty cache folder and without ``--record``, in 31 min 32 s for
the flow, the sign-off run and the project's own checks. The planted faults
of the project's own checks ran for the first time in a whole run::

    PASS  slack        45 of 45 items passed, 261 s
    PASS  mutants      2 of 2 items passed, 1229 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 53 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    clock_report: pass, insertion and skew within the limits
    check_floorplan: all passed
    scan-shift: pass
    four-state: pass
    random-init seed 8: pass
    div-sync netlist_FF: pass
    soc_port FF soc_port_budget: pass

Its figures equal signoff-6's, and the synthesized netlist, placed DEF, final
DEF, netlist and SPEF equal those of signoff-6's build (header and date lines
aside), with a byte-identical GDS.

release-1
---------

``signoff run signoff/zanzibar_prml.toml --release`` on signoff-7's build
(commit ``32d8eaf``), 22 min 19 s with eight jobs. Every check ran and nothing
was open::

    PASS  slack        45 of 45 items passed, 325 s
    PASS  drc          3 of 3 items passed, 948 s
            note: the deck ran on 40 of the die's 200 windows; --seed draws others
            note: 37915 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1190 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 42 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run checks DRC on the same share of the die as the other runs.

DRC draw with seed 2
--------------------

Sign-off checks DRC on 40 of the die's 200 windows of 10 um, and ``--seed``
draws others. ``signoff run signoff/zanzibar_prml.toml --only drc --seed 2``
on signoff-7's build (the layout of release-1) failed::

    FAIL  drc          3 of 4 items passed, 1089 s
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (118.24, 46.04) in zanzibar_prml, (102.50, 17.14) in zanzibar_prml, (103.04, 17.41) in zanzibar_prml; stock blocks have none

The three places lie in the pins of an OAI21x1 (``_070120_``) and two OR2x2
cells (``_077413_``, ``_078076_``). The routed DEF shows the cause: the
router, free to use M1, had reached each pin with two VIA12 a track apart and
an M1 jog between them, or with M1 patches a few nanometres wide beside the
pin, so the M1 around the pin's V0 was wider than the via. The layout held
10,661 M1 wire segments and 8,736 M1 patches. The signal routing now starts
at M2 (``flow/settings.tcl``), as in stock blocks, and the rebuilt layout has
no M1 wire or patch; its router check, wiring and antenna checks stayed at 0.
Release-1's verdict therefore stands only for the windows that it drew, and
the release runs are repeated on the new layout (signoff-8 and on).

signoff-8
---------

The layout with signal routing from M2, recorded with ``--record`` on the
build of commit ``9dfb885`` (RTL unchanged since signoff-6).
Every check of the layout passed, and the DRC draws with seeds 2 and 3 passed
too, seed 2 on the windows that had failed before. The run failed on its
planted faults, whose clean runs must pass first::

    PASS  drc          3 of 3 items passed, 1028 s
    PASS  mutants      2 of 2 items passed, 1238 s
    ERROR faults       4 of 6 items passed, 56 s
            error swapped_scan_inputs: the command fails without the fault: make: *** [tools/tools.mk:126: scan-shift] Error 1
            error lifted_macro: the command fails without the fault: || { grep -E "^FAIL|Error" build/flow/reports/check_floorplan.txt; exit 1; }
    figures: bench_symbols_per_kcycle=1000 bench_cycles=44957 synth_cells=49750 die_area_um2=18476 core_area_um2=17253 cell_area_um2=8061.1 wire_length_um=3.3618e+05 power_mw=43.972 period_ns=1 setup_slack_ns=0.032655 hold_slack_ns=0.010657 timed_endpoints=36981 exceptions=28 excepted_endpoints=580 max_delays_ns=12
    SIGNOFF FAIL zanzibar_prml (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Placement repair had put a CKINVDCx16 (``rebuffer1415``) into scan chain 2,
and the floorplan check and the scan shift check followed only cells named
BUF, HB and INV, so both stopped at it. A CKINVDC cell is an inverter, and
both checks now follow it as one. On the same build ``make check-floorplan``
then passed with all 8,757 scan flops chained, ``make scan-shift`` passed on
the placed and the routed netlist, and the fault check caught all six faults
(``--only faults``). The figures of this run stand in ``runs/signoff.csv``.

signoff-9
---------

``make signoff`` in a fresh clone of commit ``e6168d1``, with ``build/``
linked to an empty cache folder and without ``--record``, in 28 min 19 s for
the flow, the sign-off run and the project's own checks::

    PASS  drc          3 of 3 items passed, 865 s
            note: 37954 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1097 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 60 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbols_per_kcycle=1000 bench_cycles=44957 synth_cells=49750 die_area_um2=18476 core_area_um2=17253 cell_area_um2=8061.1 wire_length_um=3.3618e+05 power_mw=43.972 period_ns=1 setup_slack_ns=0.032655 hold_slack_ns=0.010657 timed_endpoints=36981 exceptions=28 excepted_endpoints=580 max_delays_ns=12
    SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check_floorplan: all passed
    clock_report: pass, insertion and skew within the limits
    scan-shift: pass
    four-state: pass
    random-init seed 8: pass
    div-sync netlist_FF: pass
    soc_port FF soc_port_budget: pass

The synthesized netlist, placed DEF, final DEF, netlist and SPEF equal those
of signoff-8's build (header and date lines aside), and the GDS is
byte-identical. DRC draws with seeds 2 to 9 on signoff-8's build, hence on
this layout, passed (``--only drc --seed N``, 38,216 to 41,279 markers each in
rules that stock blocks break, none judged). The draws overlap, and the
share of the die that they cover together was not counted.

release-2
---------

``signoff run signoff/zanzibar_prml.toml --release`` on signoff-9's build
(commit ``e6168d1``), 17 min 47 s with eight jobs. Every check ran and
nothing was open::

    PASS  slack        45 of 45 items passed, 266 s
    PASS  drc          3 of 3 items passed, 862 s
            note: 37954 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1023 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 30 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal signoff-8 and signoff-9. This is the run that signs off
release 1.0.

signoff-10
----------

The first whole run on the layout of release 1.1 (commit ``623755d``, RTL
unchanged): clock gates from synthesis in place of hold multiplexers,
timing-driven placement that keeps none of its buffers, the SLVT port buffer
of clk_scan, 42 spare-cell groups and eight balanced scan chains with three
lock-up latches. It ran without ``--record``, in 22 min 32 s. Every check of
the design and the layout passed, and the run failed on the record and on two
planted faults::

    PASS  equiv        6 of 6 items passed, 345 s
    PASS  drc          3 of 3 items passed, 999 s
            note: 40872 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1302 s
    FAIL  faults       7 of 9 items passed, 49 s
            error views_scan_budget: the command fails without the fault: make: *** [Makefile:81: check-views] Error 1; see /var/cache/zanzibar_prml/r2/signoff/r2full/faults/clean-c39795c1.log
            fail swapped_scan_inputs: the command exited with 2 and did not print 'scan_shift: FAIL scan_in[0] arrives at scan_out[7]'
    FAIL  record       12 of 17 items passed, 0 s
            fail cell_area_um2: 7645.4, recorded as 8061.1 (within 161)
            fail excepted_endpoints: 584, recorded as 580 (within 0.02)
            fail power_mw: 42.816, recorded as 43.972 (within 0.879)
            fail synth_cells: 44921, recorded as 49750 (within 995)
            fail wire_length_um: 3.1565e+05, recorded as 3.3618e+05 (within 6.72e+03)
    SIGNOFF FAIL zanzibar_prml (not signed off): 28 passed; failed: faults, record; not applicable: frozen, antenna, rebuilt, levels

``record``: ``runs/signoff.csv`` held the figures of release 1.0, and
synthesis and layout had changed them as intended. The run with
``--record`` (signoff-11) writes the new ones.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``signoff-8``)
     - ``signoff-10``
   * - synthesized cells
     - 49,750
     - 44,921
   * - placed cells, fill and taps aside
     - 54,790
     - 49,601, the 588 spare cells included
   * - standard-cell area
     - 8,061.1 um²
     - 7,645.4 um²
   * - wire length
     - 336,185 um
     - 315,649 um
   * - power on the workload, TT
     - 43.97 mW
     - 42.82 mW
   * - excepted endpoints
     - 580
     - 584
   * - worst setup (func, SS)
     - +32.7 ps
     - +25.5 ps
   * - worst hold
     - +10.7 ps (FF)
     - +4.6 ps (shift, FF, ``scan_in[7]`` to ``u_levels.arrival_ram[15][2]``)
   * - DRC, default draw
     - 0 (37,954 stock markers)
     - 0 (40,872 stock markers)

``views_scan_budget``: the fault's clean run, ``make check-views`` on an
untouched copy of the hand-off, failed with ``check_views: FAIL, hand-off:
zanzibar_prml.gds is missing``. That build's ``make views`` had stopped at
the crossing table before it copied the GDS, because the table took the scan
path from the lock-up latch of chain 1 to the first clk_1x flop of the chain
for a crossing (``crossing_table: FAIL, clk_h to clk_1x: setup window 500 ps,
not 1000 ps``). The crossing table now lists the paths from lock-up latches
apart and holds them to their slack alone, ``make views`` then wrote the whole
hand-off, and its check passed at SS and FF.

``swapped_scan_inputs``: the fault swaps the scan inputs of a clk_1x flop and
a clk_q flop in the routed netlist. Its expected message still named chain 0,
which held the clk_1x flops in release 1.0. With the balanced chains the
clk_1x flop lies in chain 2, and the scan shift check caught the fault with
``scan_shift: FAIL scan_in[2] arrives at scan_out[7]``. The configuration
now expects that message. Both faults are mended in commit ``623755d``.

On the same build ``make clock-report`` passed at SS and FF,
``make check-floorplan``, ``make scan-shift`` on the routed netlist,
``make four-state``, ``make random-init``, ``make div-sync`` and
``make soc-port`` passed.

signoff-11
----------

``signoff run signoff/zanzibar_prml.toml --record`` on signoff-10's build
from a checkout of commit ``75255f6``, after the crossing table and
``make views`` had run again, in 27 min 51 s::

    PASS  slack        45 of 45 items passed, 366 s
    PASS  rtl          7 of 7 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1086 s
            note: 40872 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1390 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 280 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_kcycle=1000 bench_cycles=44957 synth_cells=44921 die_area_um2=18476 core_area_um2=17253 cell_area_um2=7645.4 wire_length_um=3.1565e+05 power_mw=42.816 period_ns=1 setup_slack_ns=0.02547 hold_slack_ns=0.004586 timed_endpoints=37605 exceptions=28 excepted_endpoints=584 max_delays_ns=12
    SIGNOFF PASS zanzibar_prml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

All nine planted faults were caught, ``views_scan_budget`` with
``zanzibar_prml_shift_FF.sdc: scan_in[3] has no min input delay`` and
``swapped_scan_inputs`` with ``scan_in[2] arrives at scan_out[7]``. Every
figure of the report equals signoff-10's but the bench's simulation time
(11.7 s against 12.1 s), and so do the sink and slack lines of its timing at
every mode and corner. The run wrote its figures to ``runs/signoff.csv``, and
they are those of release 1.1.

signoff-12
----------

``make signoff`` in a fresh clone of commit ``31be9a9`` with an empty build
folder (26 min 28 s): every stage from synthesis to the GDS, the views and
crossing tables, the floorplan check, the sign-off run with the record check,
and the project's own checks after it::

    PASS  faults       9 of 9 items passed, 241 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    scan-shift: pass
    four-state: pass
    div-sync netlist_FF: pass
    soc_port FF soc_port_budget: pass

``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.gds`` and
``3_3_place.def`` are byte for byte those of signoff-11's build, so the DRC
draws of that build (``drc_windows.rst``) hold for this one. The view check
passed at both corners, with every model port at least 1.66 ps (setup) and
4.73 ps (hold) below the flat block.

release-3
---------

``signoff run signoff/zanzibar_prml.toml --release -j 8`` on signoff-12's
build::

    PASS  faults       9 of 9 items passed, 207 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was open. Its copies of the project lacked 81 built files of over
1 MB, as the run notes, and the faults' ``needs`` brought the ones they use.

release-4
---------

The same ``--release`` run at commit ``7c15dc3``, whose later commits change
documents, run records, the DRC coverage scripts and the project's own rows
in signoff/pending, on signoff-12's build (the layout files unchanged)::

    PASS  faults       9 of 9 items passed, 226 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``bash .ci/run``) on a fresh clone of ``7c15dc3`` with an empty HOME
passed in 8 min 44 s.

rebuild-1.0
-----------

Release 1.0 rebuilt from its own commit: ``make signoff`` in a fresh worktree
of ``e6168d1`` with an empty build folder (18 min 36 s), then
``signoff run signoff/zanzibar_prml.toml --release`` on that build (13 min
54 s). ``6_final.def``, ``6_final.v`` and ``6_final.gds`` are byte for byte
those of release 1.0 (``signoff-9``). In the ``make signoff`` run every
check passed but ``faults``, whose nine copies of the project could not be
made because the disk had filled (``No space left on device``); the
``--release`` run, with space freed, passed all 30 checks, the faults
included::

    SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels

