Release 5.0, power recovery
===========================

Release 5.0 clocks each register-file port only on the cycles that it is
enabled. The kit's register-file Liberty charges 1.345 pJ on every edge of
``rclk`` and of ``wclk``, with no condition on the port's enable, and up to
release 4.0 the wrappers tied both pins to the domain clock. Each wrapper now
drives the two pins through two clock gates of its own (``a2f99dc``), and the
clock stage builds a branch for each gate with a buffer at the pin
(``b5fe0e3``). Both outlines were laid out anew from the one synthesized
netlist (run ``layout-50``). The locked power goal is at most 34.39 mW at
clk_1x 1.0 ns and 38.07 mW at 0.9 ns, 20% below release 3.0, under the
block's and the derivative's configurations alike.

power-40
--------

Release 4.0's layouts fail the new goal under all four configurations
(``signoff run <config> --only power,goals`` on the build of ``signoff-42``,
lock of ``4e9afda``)::

   fail power_mw: 42.992 (at most 34.39)     zanzibar_prml
   fail power_mw: 47.592 (at most 38.07)     zanzibar_prml_fast
   fail power_mw: 43.055 (at most 34.39)     zanzibar_prml_ns
   fail power_mw: 47.662 (at most 38.07)     zanzibar_prml_ns_fast

``make power-split`` (``scripts/power_split.py``) splits a sign-off run's one
figure into standard cells by group and unit, the register files' own
Liberty power by instance, and the stated register-file figures of the
configuration's ``[power.macro_mw]``, which sign-off adds on top. It fails
unless the parts add up to the run's ``power_mw`` within 0.01 mW and the
clock, register and combinational groups agree with the run's own within 1%.
It was seen to fail on a cut ``instances.tsv``, on the 0.9 ns limits under
a 1.0 ns run, and on the derivative's netlist under a block run. On
``signoff-42``'s runs, in mW:

.. list-table::
   :header-rows: 1

   * - part
     - block 1.0 ns
     - block 0.9 ns
     - derivative 1.0 ns
     - derivative 0.9 ns
   * - standard cells, clock network
     - 2.110
     - 2.338
     - 2.270
     - 2.514
   * - standard cells, registers
     - 4.003
     - 4.437
     - 3.987
     - 4.420
   * - standard cells, combinational
     - 4.044
     - 4.476
     - 3.958
     - 4.381
   * - standard cells
     - 10.158
     - 11.251
     - 10.216
     - 11.315
   * - register files, Liberty
     - 20.835
     - 22.962
     - 20.839
     - 22.966
   * - register files, stated
     - 12.000
     - 13.380
     - 12.000
     - 13.380
   * - total (``power_mw``)
     - 42.992
     - 47.592
     - 43.055
     - 47.662

Leakage is part of each group, 0.081 mW of the block's standard cells in
all. Each clk_h register file drew 2.75 mW of Liberty power at 1.0 ns (2.62
of it internal power of its two clock pins, 0.129 leakage) and each clk_q
file 1.44 mW. The 0.9 ns limits state 1.67, 1.67 and 1.12 mW for the three
sizes, 13.38 mW in all.

Standard cells
~~~~~~~~~~~~~~

The block's standard cells at 1.0 ns were read by unit and group, and
against the workload's per-pin activity of the same sign-off run. The
register group is nearly all clock-pin power (about 0.6 fJ per edge on an
idle flop, 3.09 of its 3.66 mW internal power). What the report points at:

.. list-table::
   :header-rows: 1

   * - candidate
     - cells
     - estimated saving at 1.0 ns
   * - registers clocked on every cycle that change on under 1.5% of them,
       most of them enabled registers that synthesis left without a clock
       gate (largest: ``u_levels.level_sum``, ``u_ring.u_snap_q.held``,
       ``u_frontend.u_fir.coef``)
     - about 2,400 flops in eight groups, and 28 smaller groups
     - 0.95 mW
   * - clock-tree buffers that drive only those registers
     - 82 buffers
     - 0.22 mW
   * - ``u_detector.level_copy``'s gates, open on 48.5% of cycles while the
       data changes on 0.16%
     - 40 gates, 640 flops
     - 0.18 mW
   * - SLVT cells with 150 ps of slack at 0.9 ns, to LVT
     - 2,715 cells
     - 0.03 mW

Synthesis is asked to gate every enabled register (``tools/synth.tcl``), and
why it left these groups with their hold multiplexers was not found in this
release. None of the four changes was made, so the standard cells' power of
release 5.0 is release 4.0's plus the new gates and buffers. They stand as an
open item in the README.

layout-50
---------

Synthesis of the new RTL keeps all 18 register-file gates and the two divider
gates (45,363 cells, 45,189 before). The clock stage takes the 18 gates off
the clock before the tree is built. After it, each gate drives its pin
through a buffer (``clkbuf_macro_<instance>_<pin>``) placed at the pin and is
hung on an ungated net of its domain's tree, the leaf of one of the three
nearest flops or up to three buffered levels above it, at the level and
buffer size (BUFx6f to BUFx16f) that put the pin nearest its domain's mean. A
second pass, with every pin near its mean, takes the choice that keeps the
whole domain closest, and the drivers of the nets that carry gates are then
sized for their domain. The first versions of the stage left the plan
because a loop variable shadowed the pin being measured, and because the
drivers of the tapped nets were left weak; both are fixed in ``b5fe0e3``.

The block's two middle survivor files stand 4.32 um apart (86.80 and
97.20 um), and no routed stage's log of the new block carries the router's
warning on abutting macros. The derivative keeps its places. The block's
stages from the clock tree to GDS took 1 min 56 s, and the derivative's from
the floorplan 3 min 8 s.

.. list-table:: the routed layouts (``make clock-report``, stage reports)
   :header-rows: 1

   * - figure
     - block
     - derivative
   * - setup at SS, 0.9 ns, func
     - +13.2 ps
     - +20.5 ps
   * - clock plan at SS and FF
     - met (clk_h within -15.9/+16.5 ps at SS)
     - met (within -11.8/+12.7 ps at SS)
   * - register-file pins from their domain's mean, SS
     - -9.6 to +0.4 ps, slew 22.1 to 34.9 ps
     - see ``signoff-50``
   * - instances, SLVT share
     - 50,538, 13.0%
     - 50,335, 11.3%

rfclk-50
--------

``make rf-clocks`` counts, under the bench's workload, every rising edge at
the 18 register-file clock pins against the cycles of the wrapper's ungated
clock on which the port's enable is high, and fails on an edge without an
enable, an enabled cycle without an edge, a pin it cannot find, or a gate fed
from the wrong domain. It passed on the RTL (1 s), on the routed block
(53 s) and on the routed derivative (43 s), with all 18 pins found. The
duties on the RTL:

.. list-table::
   :header-rows: 1

   * - register files
     - domain cycles
     - read
     - written
   * - survivors, each of four
     - 22,440 clk_h
     - 0.50
     - 0.25
   * - delay line, each of two
     - 22,440 clk_h
     - 0.25
     - 0.50
   * - level history, each of two
     - 11,220 clk_q
     - 0.82
     - 0.85
   * - output FIFO
     - 11,220 clk_q
     - 0.96
     - 0.96

The netlists count one cycle more with an unknown enable before reset on
five clk_q pins, which the check shows and does not fail. Planted in a copy
of the RTL, a read gate enabled on every cycle failed it with
``rf_clocks: FAIL u_delay.u_dly_ram0 rclk, edges without enable: 16850``,
and a write gate that misses enabled cycles with
``rf_clocks: FAIL u_output.u_fifo_ram wclk, enabled cycles without an edge``.
Both stand as faults of ``signoff/zanzibar_prml.toml``.

power-50 and pw-50
------------------

A first sign-off run of the new block with ``--only power,goals,slack,clocks,electrical``
gave 32.754 mW at 1.0 ns and 36.253 mW at 0.9 ns, with slack, clocks and
electrical passed. ``make power-split`` on them:

.. list-table::
   :header-rows: 1

   * - part, mW
     - block 1.0 ns, 4.0
     - block 1.0 ns, 5.0
     - block 0.9 ns, 4.0
     - block 0.9 ns, 5.0
   * - standard cells, clock network
     - 2.110
     - 2.221
     - 2.338
     - 2.460
   * - standard cells, registers
     - 4.003
     - 3.958
     - 4.437
     - 4.388
   * - standard cells, combinational
     - 4.044
     - 4.064
     - 4.476
     - 4.498
   * - register files, Liberty
     - 20.835
     - 10.510
     - 22.962
     - 11.528
   * - register files, stated
     - 12.000
     - 12.000
     - 13.380
     - 13.380
   * - total
     - 42.992
     - 32.754
     - 47.592
     - 36.253

Each survivor and delay-line file now draws 1.11 mW of Liberty power at
1.0 ns (2.75 before), the history files 1.23 mW and the FIFO 1.39 mW (1.44
before). The clock network draws 0.11 mW more for the 18 gates and buffers.

``make power-window`` simulates the routed netlist under the workload, takes
its activity at samples 8,000 and 40,000 and over the whole run, and reports
the split at TT with the layout's parasitics for the steady window between
(tracking and LMS on from sample 5,900; the bench's stream check counts from
about sample 8,000). Over the whole workload it reads 0.3% above sign-off,
and the window is the part to read:

.. list-table::
   :header-rows: 1

   * - mW, samples 8,000 to 40,000
     - release 4.0
     - release 5.0
     - saving
   * - block, 1.0 ns
     - 44.446
     - 34.444
     - 10.00 (22.5%)
   * - block, 0.9 ns
     - 49.330
     - 38.215
     - 11.12 (22.5%)

Release 4.0's window figures are the same run on ``signoff-42``'s layout.
In the window the history files are enabled on nearly every cycle and draw
1.47 mW each, as before, so the saving is the survivor and delay-line files'
alone. The steady window's 34.44 mW lies 0.05 mW above the 1.0 ns goal,
which the workload as a whole meets with 1.64 mW to spare.

equiv-50
--------

``make equiv`` proved the synthesized netlist against the RTL and the
block's placed netlist against the synthesized one, and
``make OUTLINE=ns equiv-layout`` the derivative's, all with the gates in
front of the register-file pins (exit 0). ``make equiv-gate-case`` gave the
same result as at release 4.0, so ``plan:equiv_test_mux`` stands.

signoff-50
----------

``make signoff SIGNOFF_ARGS=--record`` at ``466f6c4`` on the layouts of
``layout-50`` (block GDS ``9cd5f34cd0ed``, derivative ``0686e5bc3d78``)
took 115 min 39 s and ended on ``signoff: every outline and check passed``.
It rebuilt the views, crossing tables and floorplan checks of both outlines,
ran the sign-off command under all four configurations with the record check
writing ``runs/signoff.csv``, then the clock reports, the scan shift, div_sync,
the formatter port and the worst paths on each outline, and the four-state
and random-start checks once (``release-5.0/signoff-50.txt``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - power_mw
     - setup SS, func
     - hold FF
     - IR drop
   * - ``zanzibar_prml``
     - SIGNOFF PASS, 29 checks, faults 11 of 11
     - 32.754 (at most 34.39)
     - +116.9 ps
     - +9.5 ps
     - 0.95%
   * - ``zanzibar_prml_fast``
     - SIGNOFF PASS, 28 checks
     - 36.253 (at most 38.07)
     - +19.9 ps
     - +9.5 ps
     - 1.05%
   * - ``zanzibar_prml_ns``
     - SIGNOFF PASS, 29 checks, faults 14 of 14
     - 32.576 (at most 34.39)
     - +122.7 ps
     - +9.4 ps
     - 1.01%
   * - ``zanzibar_prml_ns_fast``
     - SIGNOFF PASS, 28 checks
     - 36.056 (at most 38.07)
     - +25.7 ps
     - +9.4 ps
     - 1.12%

The derivative's split at 1.0 ns is 10.06 mW of standard cells, 10.51 mW of
register-file Liberty power and 12.00 mW stated (``release-5.0/power/``
holds every split before and after). The clock plan is met at SS and FF on
both outlines with the 18 register-file pins counted. The formatter's ready
input keeps +1,006.7 ps at the block's port (SS, 1.0 ns, +1,362.8 ps in
release 4.0), since it now also reaches the FIFO's read gate, and +1,135.0 ps
at the derivative's. The same six mutants survive as in release 4.0.

The faults' expected lines of release 4.0 held under the new layouts, and the
two new ones (a read gate enabled on every cycle, a write gate missing
enabled cycles) were caught by ``make rf-clocks``. CI (``bash .ci/run``,
empty HOME, fresh clone of ``11ed1d7``, run ``ci-50``) passed in 16 min
31 s while ``signoff-50`` ran beside it.

drc-50
------

Only the default draw of ``signoff-50`` was made on the new layouts, 40 of
the 200 windows of each outline, all clean. ``make drc-rest`` ran the kit's
deck on the other 160 windows of each (29 min 44 s and 31 min 57 s at 4
threads), learning the rules that sign-off does not judge from that one
draw, and fails on both outlines:

- Block: 33 markers of GATE.S.1 in windows 76 and 135, at the abutments of
  ordinary standard cells (an SDFHx1 and OA332x1 cells at 159.2, 31.0 um).
- Derivative: 1 marker of GATE.ACTIVE.S.4 in window 6.

Both rules carry markers in passing sign-off draws, GATE.ACTIVE.S.4 in the
block's default draw of ``signoff-50`` and GATE.S.1 in the draws of releases
2.0 to 4.0 (``drc_windows_20.rst``, ``drc_windows_30.rst``,
``drc_windows_40.rst``), so sign-off passes layouts that show them. The one
draw that each run learned from did not show the rule, so the check judges
it. The check was not run again with more passing draws to learn from
(``DRC_LEARN``), and no seeded draws were made, so these windows stand
unresolved (``release-5.0/drc_rest_block.rst``, ``drc_rest_ns.rst``).

Not run
-------

- The rebuild of the release from a fresh clone with an empty build
  (``make signoff SIGNOFF_ARGS=--release``).
- Seeded DRC draws of the new layouts (below and in ``signoff/pending``).
- ``make power-window`` on release 4.0's derivative, so its steady-window
  saving is not given.
- A trace of the new worst hold paths (``make hold-path``).
- None of the standard-cell candidates was changed.
