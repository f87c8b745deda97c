Design review
=============

The plan was reviewed against the requirements before design work, by
readers who took no part in it and worked concrete cases through it. A
second review of the plan followed. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. "Status" says whether that test exists and what it gave. Bench runs and
sign-off checks are those of sign-off run ``signoff-8``, on the layout with
signal routing from M2, unless another run is named. Run ``signoff-9``
rebuilt that layout from a clean checkout and signed it off. Release 1.1
keeps the RTL and the testbench, and its runs ``signoff-11`` and
``signoff-12`` pass the same bench runs and checks on its own layout.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run, status
   * - R1
     - high
     - Level history split by symbol slot. On period-2 data one branch only
       ever lands in one slot, so half its window keeps the nominal fill and a
       level 20 LSB above nominal is tracked at +10.
     - Every level alternates strictly between the two RAMs by its own slot
       pointer. A colliding access waits in a per-RAM queue and every update
       lands a fixed ``TRACK_LAG`` later, so the window is exactly the last 32
       samples (see S3).
     - bench run ``levels`` (passes, every level within 1); tracker unit
       bench (passes)
   * - R2
     - high
     - The dividers took the clk_1x soft reset, so a soft reset stopped clk_h
       and clk_q with ``fmt_valid`` high and moved clk_q's phase.
     - The clock generator is reset by rst_n alone.
     - bench run ``soft_1x`` (passes: no duplicate pair, clk_q phase
       unchanged)
   * - R3
     - high
     - With the dividers held in reset, clk_h and clk_q had no edges, so their
       synchronously reset registers were never reset and ``fmt_valid`` kept
       its power-up value.
     - The clock generator's reset releases first; each domain reset is held
       two edges of its own clock after the clocks run; clk_1x is released
       after clk_q; ``fmt_valid`` is cleared by the clk_q reset; the port is
       idle until the first div_sync.
     - bench run ``reset`` (passes); ``make four-state`` (passes, no unknown
       control output after reset); sign-off's gate-level runs of the
       synthesized and the routed netlist from random starts and all ones
       (pass)
   * - R4
     - high
     - A soft reset also reset configuration copies and crossing toggles, so
       configuration was lost silently, and a snapshot in flight took reset
       data as valid.
     - Copies and toggles are reset by rst_n alone; writes to a domain are
       refused until its release has come back; an interrupted snapshot
       replies with an error flag; the tracker fill uses the current
       configuration.
     - bench runs ``soft_q`` and ``ring`` (pass; soft_q also at seeds 2 to 4
       since the coefficient engine waits for the level fill)
   * - R5
     - high
     - Divided clocks from divider registers and test muxes cost 137 to
       254 ps before their trees, so clk_q broke the 420 ps insertion cap and
       the coefficient crossing saw 104 ps of skew.
     - clk_h and clk_q are ICG outputs at one clock root at the core centre;
       one test mux on the clk_1x root; SLVT clock cells.
     - insertion and skew script on the routed design with its extracted
       parasitics, ``make clock-report`` on ``signoff-8`` (passes at SS and
       FF: insertion at most 245.1 ps, crossing skew at most 21.7 ps)
   * - R6
     - high
     - Divider registers on the trunk sat 130 to 165 ps before the clk_1x
       flops that fed them, and the div_sync port register 150 ps off the
       port-register mean.
     - div_sync has an ordinary port register; the divide counter is an
       ordinary sink of the clk_1x tree; only the ICG clock pins sit at the
       root.
     - skew script (passes); sign-off's port check (passes, the nine clk_1x
       port registers within 0.9 ps of their mean at SS)
   * - R7
     - high
     - A plain 8-level slicer decides 42 of 64 branches of the (1, 0.5)
       target wrongly, so the loop settles off phase or does not lock.
     - Decision-feedback slicer on the nominal target, all eight candidates
       computed ahead and selected by the previous decision.
     - model lock check (passes); bench run ``lock`` (passes)
   * - R8
     - high
     - The centre band held 19,800 cells and six RAMs at 75 to 80%.
     - Bands sized from unit areas; delay-line RAMs and coefficient engine
       moved east; no band above 60%.
     - floorplan check of ``signoff-8``'s build (the bands pass at 55.9,
       53.7 and 43.4%, and all 8,757 scan flops are chained)
   * - R9
     - medium
     - Macro pins were placed on a short side; a rotated macro puts its M4
       pins on a horizontal edge and its supply stripes along the M5 straps.
     - R0 or MY only, mirrored pairs facing across channels, straps across
       every macro's M4 stripes.
     - floorplan check of ``signoff-8``'s build (macro, channel and halo
       checks pass); sign-off macro and grid checks (pass)
   * - R10
     - medium
     - Traceback had no start state for the decode, and a LIFO that pushes and
       pops in one cycle delays symbols instead of reversing them.
     - Write W, merge W-1, hold W-2, decode W-3; 32-entry reversal buffer with
       alternating address direction; delay-line offset from the exact
       detector latency.
     - detector unit bench (passes); symbol-index assertion in the delay line;
       bench run ``openloop`` (passes, bit-exact)
   * - R11
     - medium
     - The levels follow y and the LMS drives y toward the levels, so the
       joint gain random-walks, and half-symbol-spaced taps drift out of band.
     - The main tap is held; the other taps leak (see S2).
     - model long run of 10^6 and 10^7 symbols (tap norm bounded)
   * - R12
     - medium
     - The FIFO cannot drain while the channel runs, so 1 cycle in 10 of
       ``fmt_ready`` low fills it after 5,120 cycles.
     - The limit (512 cycles of ``fmt_ready`` low in all) is stated; drops are
       counted; the high-water mark is kept.
     - bench run ``backpressure`` (passes, drops as computed)
   * - R13
     - low
     - The east port carries neither clk_q nor a phase marker.
     - No port is added. div_sync sets clk_q's phase, which no soft reset
       moves, and the port is idle until div_sync.
     - bench run ``div_sync`` (passes)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run, status
   * - S1
     - high
     - With a one-symbol phase range, a lock phase near a range end slips
       on every jitter crossing, inserting and deleting symbols with no
       frequency error.
     - The phase spans two symbols and starts in the middle; a slip moves it
       one symbol, a full symbol from the opposite limit.
     - model jitter runs (no slip at 0.1 symbol from either end); bench run
       ``jitter`` (passes, no slip)
   * - S2
     - high
     - Holding only the main tap lets leakage and LMS on noise remove the
       second target tap, which the timing slicer still assumes.
     - Taps M and M+2 are held at their configured values, and leakage pulls
       the others toward their configured values.
     - model long run (h1/h0 between 0.500 and 0.517 over 10^7 symbols); not
       in the bench, whose twelve runs are all used
   * - S3
     - high
     - With conflict steering (the newer symbol takes the other RAM), a
       branch that is always the newer symbol of a pair lands in one RAM, so
       half its window keeps the nominal fill.
     - Strict alternation with per-RAM queues and a fixed update latency
       (see R1).
     - tracker unit bench and bench run ``levels`` with the pattern
       [0,1] [2,3] [0,4] [5,3] (both pass)
   * - S4
     - medium
     - The delay line kept no interpolator offset, so at lock phases away from
       the nominal one the LMS paired the error with the wrong samples.
     - Each delay-line record carries the rounding offset ``r[k]``, which
       selects the LMS sample window.
     - model LMS runs at delays 0 to 0.9 symbol (converge, no symbol error);
       the ``lms_early`` and ``lms_late`` cases exist but are not bench runs
   * - S5
     - medium
     - The FIFO filled before the first div_sync, so it was full when the
       port opened and the first stall lost data at once.
     - Pairs are discarded until the first div_sync, so the FIFO starts empty.
     - bench run ``div_sync`` with div_sync more than 1,000 clk_q cycles after
       reset (passes, FIFO starts empty)

Review of release 1.1
---------------------

A functional review read the RTL, the top-level testbench and the interface
document of release 1.1 against each other and ran the cases in small
testbenches. It found F1 to F5. The fixes of F1 to F4 are in ``rtl/`` from
release 2.0, and F5 is corrected in the interface document. Each test is a
check of the top-level testbench (``tb/zanzibar_prml_tb.sv``) in the run
named, which fails on release 1.1's RTL and netlists
(``runs/eco_bench.rst``) and passes on release 2.0's RTL (run
``function-20``, ``runs/release-2.0.rst``).

Release 1.2 made the same four fixes in metal alone on release 1.1's base
layers, with ten of its spare gates, and passed the same checks
(``runs/eco.rst``). It is rebuilt from commit ``fc01c28``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case in release 1.1
     - fix
     - test, status
   * - F1
     - high
     - TARGET written during the level fill. The first ring frame after the
       ring release writes TARGET 0x0810 and gets done while the tracker is
       still filling its levels (clk_q edges 1 to 128), which read the
       target as they go. The table holds the reset target in its first
       levels and the new one in the rest (L[0] = -336, L[63] = 508), and
       with tracking off it stays mixed until the next clk_q reset. The same
       after a clk_q soft reset.
     - In ``rtl/`` from release 2.0. The clk_q busy flag to the ring stays
       set until the fill has ended (``in_reset_q`` in ``reset_ctrl.sv``
       takes the tracker's ``fill_busy``), so clk_q writes, TARGET and clk_q
       snapshots are refused until then.
     - run ``ring``: refused TARGET and snapshot, SNAP[10] set, retry until
       done, all 64 levels from one TARGET, after rst_n and after a clk_q
       soft reset (fails on 1.1, passes on 1.2 and 2.0)
   * - F2
     - high
     - Symbols decided against cleared levels reach the port. After a clk_q
       soft reset the output port offers pairs from the second clk_q edge
       after the release, about 195 pairs before the tracker takes its
       first pair, and the ``soft_q`` run let 383 wrong symbols through
       before its error count started.
     - In ``rtl/`` from release 2.0. ``output_port.sv`` writes pairs only
       once the tracker has started (clk_q edge 198 after the release). The
       discarded pairs are not drops.
     - run ``soft_q``: first ``fmt_valid`` on the stated edge after rst_n and
       after the soft reset, errors counted from the first symbol (fails on
       1.1, passes on 1.2 and 2.0)
   * - F3
     - medium
     - A frame whose byte 0 is taken on the last clk_ring edge of the ring
       reset is parsed from byte 1: a read of LEVEL[32] (C0 A0 00 00 00)
       becomes a write of 0x0000 to CTRL, which turns off the timing loop
       and leakage, and the host gets a four-byte fragment back.
     - In ``rtl/`` from release 2.0. ``ring_node.sv`` sets its byte position
       to a skip state when a byte is valid on a reset edge, and holds it to
       the end of the frame, which is neither parsed nor passed on.
     - run ``ring``: the straddling frame leaves nothing on ``ring_out`` and
       CTRL reads 0x0090 (fails on 1.1, passes on 1.2 and 2.0)
   * - F4
     - low
     - FIFO_HIGH below FIFO_LEVEL. With ``fmt_ready`` low for 300 cycles a
       snapshot reads FIFO_HIGH 323 and FIFO_LEVEL 324, because the
       high-water mark compared the registered occupancy.
     - In ``rtl/`` from release 2.0. The high-water mark in
       ``output_port.sv`` compares and loads the occupancy after the edge.
     - run ``div_sync``: FIFO_HIGH at least FIFO_LEVEL in every snapshot,
       equal after 300 cycles (fails on 1.1, passes on 1.2 and 2.0)
   * - F5
     - low
     - The interface stated 512 clk_q cycles of ``fmt_ready`` low, while the
       FIFO absorbs 508, because its occupancy counts the prefetch registers.
     - The interface document gives 508 and the reason.
     - document only. Run ``backpressure`` computes drops from the occupancy
       that it reads (passes on every release)

The unit and div_sync testbenches do not check the findings. The control
unit testbench (``tests/unit/ctl_tb.sv``) holds the reset controller, the
ring and the output port without the level tracker, so it ties the fill flag
low and the tracker's start high. The div_sync testbench
(``tests/div_sync/div_sync_tb.sv``) checks the clk_q phase and the formatter
port after div_sync. Because of F2's fix it sends its first div_sync
1,000 ns after rst_n, after the tracker's first pair, so that pairs move in
the window that it watches.

Review of the 0.9 ns speed grade
--------------------------------

Release 3.0 adds a speed grade with clk_1x at 0.9 ns (clk_h at 1.8 ns, clk_q
at 3.6 ns) on release 2.0's RTL, which is unchanged. One layout is closed at
0.9 ns (run ``layout-30``) and signed off under two configurations,
``signoff/zanzibar_prml.toml`` for the block at 1.0 ns and
``signoff/zanzibar_prml_fast.toml`` for the grade at 0.9 ns. The plan for the
grade was reviewed before the change and the review found G1 to G3. The
grade's figures are those of sign-off run ``signoff-30-fast``. The block's
come from runs ``so-slack-30-block`` (slack) and ``power-30-block`` (power and
static drop), which sign off the same layout under the block's configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run, status
   * - G1
     - high
     - The clk_h budget was taken from release 1.0. In release 2.0 the worst
       clk_h path is the ACS write of the best state and its margin into the
       survivor register files, with +173 ps at 2.0 ns, and at 1.8 ns it
       fails by 21 ps on all eight margin-bit endpoints. At 0.9 ns clk_1x
       also fails on 143 endpoints in seven units, by up to about 61 ps, all
       of them inside the timing loop.
     - The budgets are taken from release 2.0's sign-off endpoints. The
       survivor write is closed inside its stage and shares the SLVT budget
       with the clk_1x paths. Synthesis and every layout stage run at 0.9 ns.
       No RTL and no pipeline stage is changed.
     - sign-off slack under the grade's configuration, and the failing
       endpoints before and after by unit (``runs/release-3.0/endpoints.rst``).
       Passes. Release 2.0's layout at 0.9 ns fails 151 endpoints, worst
       -60.6 ps (``slack-30-before``). The new layout has +20.8 ps at
       0.9 ns and SS (``signoff-30-fast``), +117.8 ps at 1.0 ns (``so-slack-30-block``) and
       12.4% SLVT (``layout-30``, limit 35%).
   * - G2
     - high
     - The sign-off command gives the testbench its clock from the
       configuration's design file, not from the mode variables of the
       constraints. A grade configuration that named the block's design file
       would run the bench, the gate-level runs, the mutants and the power
       workload at 1.0 ns, and pass.
     - The grade's configuration names a design file of its own
       (``design_fast.json``), with clk_1x at 0.9 ns.
     - the grade's bench shows the 0.9 ns clock applied, and its power is
       that of the 0.9 ns workload. Passes in ``signoff-30-fast``. The bench
       item reports "period_ns is 0.9; the runs applied 0.9 ns", the power
       item runs the workload test at 0.9 ns and signs it off in mode func
       at 0.9 ns, and the power is 47.59 mW, against 42.99 mW at 1.0 ns
       (``power-30-block``).
   * - G3
     - medium
     - At 0.9 ns the block draws about 47.6 mW and its static drop rises from
       2.12% to about 2.36%. An SoC grid sized for the 0.88% that release 2.0
       leaves it would then reach about 3.24%.
     - The rail limit stays at 3%. The integration notes give the block's
       drop at each grade and the share left to the SoC grid.
     - sign-off's IR figure under each configuration, quoted in the
       integration notes (Power). Passes. The block has 2.12% (14.9 mV) at
       1.0 ns (``power-30-block``), and VDD 2.35% (16.4 mV) and VSS 1.38%
       (9.63 mV) at 0.9 ns (``signoff-30-fast``), which leaves the SoC 0.88%
       and 0.65%.

The paths of G1 were shortened by synthesis and by the layout's repair under
the 0.9 ns constraints, through mapping, sizing and the choice of threshold
voltage. The synthesis of ``layout-30`` estimated clk_1x 89 ps short at
900 ps, which the layout's repair closes, and gave 45,189 cells
(``signoff-30-fast``) against release 2.0's 44,560 (``signoff-20``). SLVT
cells rose from 9.0% to 12.4% of the instances (``layout-30``).

The table gives the worst path to the worst release 2.0 endpoint of each
unit, read from both routed netlists at 0.9 ns and SS in a separate timing
session (run ``paths-30``, whose slacks agree with sign-off's within about
5 ps). Depth counts the cells of the path.

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0 layout
     - release 3.0 layout
   * - interpolator
     - 39 cells, 14 LVT and 25 SLVT
     - 32 cells, 31 SLVT
   * - FIR
     - 31 cells, 20 LVT and 11 SLVT
     - 28 cells, 25 SLVT
   * - trim
     - 36 cells
     - 27 cells
   * - phase detector (``u_timing.u_detect``)
     - 36 cells
     - 30 cells
   * - loop filter
     - 43 cells
     - 46 cells, 45 SLVT
   * - NCO
     - 38 cells
     - 39 cells, all SLVT
   * - slicer
     - 29 cells
     - 29 cells
   * - survivor write data (``u_detector.u_acs.pm[40]`` to ``wdata_in[27]``
       of a survivor register file)
     - 52 cells, 10 RVT, 12 LVT and 30 SLVT
     - 47 cells, 43 SLVT

The survivor register files keep their pins, because the survivor write
path has +220 ps at 1.8 ns in ``paths-30``.

Review of the north-south derivative
------------------------------------

The derivative's plan was reviewed before its layout, with one finding. Its
figures are those of ``outline-swap-40``, which runs sign-off's placement and
goal checks (``make outline-swap``) under each of the four configurations on
each outline's placed database.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run, status
   * - H1
     - high
     - The limits bounded only the die area. The block's 190.08 x 97.20 um
       die and the derivative's 97.20 x 190.08 um die both give
       18,475.8 um², so a derivative configuration that read the block's
       layout, or the reverse, would pass every limit.
     - Each outline's limits bound its die width and height as well, at
       most 190.08 x 97.20 um for the block and its grade and at most
       97.20 x 190.08 um for the derivative and its grade.
     - sign-off's goals under each configuration on its own outline and on
       the other. Passes. On its own outline every configuration passes die
       area, width and height. On the other outline the area still passes,
       and ``zanzibar_prml`` and ``zanzibar_prml_fast`` fail
       ``die_height_um: 190.08 (at most 97.2)`` while the derivative's two
       configurations fail ``die_width_um: 190.08 (at most 97.2)``
       (``runs/release-4.0/outline-swap.txt``).

Review of the power recovery plan
---------------------------------

Release 5.0 lowers the block's power by clocking each port of every register
file only on the cycles on which it reads or writes (``specification.rst``,
Register-file clocks). The plan was reviewed before the change and the review
found I1 to I3. The layout and clock figures are those of run ``layout-50``,
and the power figures those of sign-off run ``power-50`` on the new block
layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run, status
   * - I1
     - high, budget
     - An ICGx2 alone cannot drive the 25 fF of a register file clock pin
       within sign-off's 60 ps clock slew, and its delay into that load would
       put the pin about 60 ps late.
     - Each gate drives its pin through a clock buffer of its own, and no
       gate is shared. The clock stage brings the pin, not the gate, to its
       domain's mean (``clock_tree.rst``, Register files).
     - the clock report at SS and FF with all 18 pins in the plan
       (``layout-50``, and the clock reports of ``make signoff``), and
       sign-off's electrical and clocks checks (``power-50``,
       ``signoff-50``). In ``layout-50`` the plan is met at SS and FF on both
       outlines, with every pin's slew inside the limit (``clock_tree.rst``,
       Results).
   * - I2
     - medium, normal use
     - Gathering four FIFO pairs into one 64-bit write would delay
       ``fmt_valid`` by three clk_q edges.
     - The FIFO's write side is unchanged, and its write clock is gated by
       ``wen`` like every other port.
     - the locked bench's first-valid-edge and soft-reset runs, in
       sign-off's bench check (``signoff-50``)
   * - I3
     - medium, reporting
     - The saving is register-file clock-pin energy from the kit's
       placeholder register-file Liberty, which charges the same 1.345 pJ on
       every clock-pin edge for all three sizes, because no SRAM power model
       exists. The workload also has tracking off for its first 5,900 of
       40,000 samples.
     - Power is reported split into standard cells, register-file Liberty
       power and stated figures, before and after. The register-file part is
       marked as resting on the placeholder, and the saving is also given for
       the steady window.
     - ``make power-split`` on each sign-off run (``power-50``, below), and
       ``make power-window`` on samples 8,000 to 40,000 (run ``pw-50``)

On the workload, ``make rf-clocks`` on the RTL counts 22,440 clk_h and
11,220 clk_q cycles, and the ports are enabled on these fractions of them:

.. list-table::
   :header-rows: 1

   * - register files
     - read
     - written
   * - survivor register files, each of four
     - 0.50
     - 0.25
   * - delay line
     - 0.25
     - 0.50
   * - level history
     - 0.82
     - 0.85
   * - output FIFO
     - 0.96
     - 0.96

Every clock edge at the 18 pins falls on an enabled cycle, and every enabled
cycle is clocked, in the RTL and in the routed netlist (run ``rfclk-50``).
The block's power on the workload, in mW, is:

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0
     - release 5.0
   * - block at clk_1x 1.0 ns
     - 42.99
     - 32.75
   * - block at clk_1x 0.9 ns
     - 47.59
     - 36.25
   * - register files' Liberty power at 1.0 ns, on the placeholder
     - 20.84
     - 10.51
   * - standard cells at 1.0 ns
     -
     - 10.24
   * - stated figures at 1.0 ns
     -
     - 12.00
