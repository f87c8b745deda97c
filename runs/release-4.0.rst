Release 4.0, the north-south derivative
=======================================

Release 4.0 lays release 3.0's netlist out a second time, in a 1:2
north-south outline of the same area (``zanzibar_prml_ns``, 97.20 x
190.08 um), with the ADC pins south and the formatter pins north. RTL,
testbench, constraints, scan plan, clock plan and spare-cell rule are
release 3.0's, and synthesis is shared by the two outlines. The block's
layout is unchanged, and one set of flow scripts builds both, each outline's
figures in ``flow/outline_block.tcl`` and ``flow/outline_ns.tcl``.

block-40
--------

After the flow scripts were changed to read the outline's figures from its
settings file (``fbe16f2``), ``make gds`` on an empty build rebuilt the
block's GDS byte for byte (SHA-256 ``da9ec22551f5``, release 3.0's), so the
block's release 3.0 record stands and no block figure was measured again.

layout-40
---------

The first places of the derivative's register files had the survivor files
stacked 0.48 um apart and the delay-line files 0.08 um apart, with their
halo edges on row edges. That layout met both grades (``signoff run
signoff/zanzibar_prml_ns_fast.toml``: every check passed but the record,
setup +34.9 ps at 0.9 ns, hold +9.5 ps, 47.34 mW, drop 1.81%). Its power
grid log, however, showed six M4 to M5 vias left out on the lowest VSS
stripes of two survivor files, and two M2 rails beside the lowest survivor
and delay-line files with no via up over two strap pitches, where the block's
grid leaves none out. The rails whose row edge met a halo edge lost their
vias, and stacked halos that overlapped left the register files' stripes
without straps.

The files were placed again (``f7af806``) so that every halo edge falls
inside a row, at least 0.084 um from a row edge, and at least 0.50 um from
an M6 strap, with the survivor files 4.80 um apart and the clock root's row
at 95.04 um passing whole between the two middle ones. The grid is then
built with no via left out, and the layout (GDS ``0efe41c57ff1``) is the
release's. ``doc/floorplan.rst`` (North-south derivative) gives its places,
bands, pins, bus lengths and global route, with the records in
``runs/layout-40/``.

Global route of both outlines (``logs/5_1_groute.log``), usage of each
layer's resource:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - block
     - derivative
   * - M2
     - horizontal
     - 12.5%
     - 10.7%
   * - M3
     - vertical
     - 18.6%
     - 20.4%
   * - M4
     - horizontal
     - 24.0%
     - 19.3%
   * - M5
     - vertical
     - 11.9%
     - 15.2%
   * - M6
     - horizontal
     - 21.7%
     - 13.3%
   * - M7
     - vertical
     - 8.7%
     - 13.0%

The main buses move onto the vertical layers, as planned, and the tightest
area is less crowded than the block's. With M7 at 13% and M5 at 15% of what
the straps leave, the vertical straps keep the block's widths and pitches,
and the drop stays below the block's (``signoff-40-ns-fast``). Routed wire
length by layer, from sign-off's ``wire_length_M*_um``:

.. list-table::
   :header-rows: 1

   * - layer
     - block, release 3.0 (um)
     - derivative (um)
   * - M2
     - 56,100
     - 51,713
   * - M3
     - 95,139
     - 95,602
   * - M4
     - 82,410
     - 61,734
   * - M5
     - 36,955
     - 54,382
   * - M6
     - 38,548
     - 25,190
   * - M7
     - 8,422
     - 20,621
   * - total
     - 317,575
     - 309,241 (-2.6%)

The total lies within 10% of the block's, so no cause is called for. The
shift is that of the bus direction.

Closure
-------

The first routed layout of each set of places met 0.9 ns with no change to
the flow beyond the outline, so no closure step was added. The paths behind
the slack figures are those of the block: the worst setup path at 0.9 ns is
in the timing loop (``u_timing.u_detect.cross_new[1]`` to
``u_timing.u_filter.integ[22]``, +26.8 ps), and the worst hold path is a
shift path inside the level queue (below).

Hold readings
-------------

``make hold-path`` (``scripts/hold_path.tcl``) reads the worst hold path of a
mode and corner cell by cell, with its clock arrivals. On release 3.0's
build (``signoff-31``) and release 2.0's (``signoff-21``), in shift mode at
FF on the views' FF parasitics (run ``hold-trace-30``), it reads +7.9 and
+9.2 ps, where sign-off reads +7.6 and +9.5 ps. The two worst paths are not
the same path:

.. list-table::
   :header-rows: 1

   * - 
     - release 2.0
     - release 3.0
   * - endpoint
     - ``u_detector.u_reverse.out_rel[3]/SI``
     - ``u_frontend.u_fir.partial[5][20]/SI``, first flop of chain 2
   * - startpoint
     - ``u_detector.u_reverse.entry[14][7]``
     - ``scan_in[2]``
   * - capture clock at the flop
     - 141.4 ps
     - 147.1 ps
   * - data arrival
     - 154.3 ps
     - 174.1 ps
   * - hold cells on the path
     - none
     - two (BUFx4)
   * - slack
     - +9.2 ps
     - +7.9 ps

The same port into the first flop of chain 2 had +19.4 ps on release 2.0.
On release 3.0 that flop is another FIR partial-sum flop, whose clock comes
from the clk_1x branch through two more tree buffers, 14.1 ps later, while
the clk_q pin that the scan input delay refers to moved only 6.1 ps later.
The capture clock therefore stands 23.0 ps behind the reference clock,
against 15.0 ps, and the port path has the same two hold buffers, 3.8 ps
shorter. Hold repair on the routed database stops at a 5 ps margin, so a
path already at +7.9 ps gets no further buffer. The cause is the clock
tree's placement of that one leaf, not a loss of hold repair.

On the derivative (``layout-40``, run ``hold-path-40``) the worst hold path
is a shift path between two flops of the level queue,
``u_levels.g_port[0].u_queue.store[14][7]`` to ``store[13][7]/SI``, +9.1 ps in
the reading and +8.7 ps in sign-off, in both modes at FF. It has no hold
cell. The launch clock arrives at 122.1 ps and the capture clock at
149.7 ps, through different leaf buffers and clock gates of the clk_q tree
(``clkbuf_leaf_4`` and ``clockgate$_167`` against ``clkbuf_leaf_3`` and
``clockgate$_165``), and the common path credits 14.6 ps. Clock to output
is 39.2 ps and the wire 0.1 ps. On the derivative ``scan_in[2]`` reaches
the first flop of its chain, ``u_ring.u_snap_q.held[734]``, with +15.9 ps
through three hold cells (``HOLD_FROM=scan_in[2]``).

Planted faults
--------------

``swapped_scan_inputs`` now takes its two flops from the stitched chains:
``tests/faults/swap_scan_inputs.py`` traces ``scan_in[2]`` and ``scan_in[5]``
through their buffers to the first flop of each chain and swaps their scan
inputs, so the scan shift reports ``scan_in[2] arrives at scan_out[5]`` on
any placement. The line was the same on release 3.0's and release 2.0's
netlists, which are stitched differently, and the derivative's
configuration carries the same fault on its own netlist
(``ns_swapped_scan_inputs``). The script stops with a message on a missing
port, a cut scan input, or a port that reaches a pin other than a scan
input.

The floorplan check holds each outline to its settings. Its new rules were
each seen to fail on a copy of the derivative's placed DEF, and the
derivative's configuration carries them as planted faults (14 in all, with
the lock-up latch and the swapped scan inputs). Two expected lines first held
the figures of the first places (69.3% and 9 groups), so the first record
run of layout-40 failed them (``signoff-40-ns-a``). They were changed to the
failing rule's own words (``e3b2b03``).

Outline swap
------------

``make outline-swap`` (run ``outline-swap-40``) runs sign-off's placement and
goal checks under each of the four configurations on each outline's placed
DEF. On its own outline every configuration passes die area, width and
height. On the other outline the area passes, and the block's two
configurations fail ``die_height_um: 190.08 (at most 97.2)`` while the
derivative's two fail ``die_width_um: 190.08 (at most 97.2)``
(``release-4.0/outline-swap.txt``). Each run ends in SIGNOFF FAIL, since
``--only`` leaves the bench's goal without its figure.

signoff-41
----------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of ``0ea8504`` with
an empty build, 103 min 48 s at eight threads (the DRC draws of drc-40 ran
beside it at four). Synthesis ran once for both outlines, and both layouts
came out byte for byte: the block's GDS ``da9ec22551f5`` (release 3.0's) and
the derivative's ``0efe41c57ff1`` (layout-40's). All four configurations ran
as release runs, with the record check against ``runs/signoff.csv``, one at
a time:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
     - planted faults
   * - ``zanzibar_prml`` (block, 1.0 ns)
     - SIGNOFF PASS, release
     - 30 passed
     - 9 of 9
   * - ``zanzibar_prml_fast`` (block, 0.9 ns)
     - SIGNOFF PASS, release
     - 29 passed
     - not applicable (run under the 1.0 ns configuration)
   * - ``zanzibar_prml_ns`` (derivative, 1.0 ns)
     - SIGNOFF PASS, release
     - 30 passed
     - 14 of 14
   * - ``zanzibar_prml_ns_fast`` (derivative, 0.9 ns)
     - SIGNOFF PASS, release
     - 29 passed
     - not applicable (run under the 1.0 ns configuration)

Nothing was open under any configuration, and every figure of the four runs
equals its record row (setup +117.8, +20.8, +123.8 and +26.8 ps; hold +7.6,
+7.6, +8.7 and +8.7 ps; 42.99, 47.59, 43.05 and 47.66 mW). The project's
checks passed on both layouts: the views and their check under both grades,
the crossing tables at SS and FF under both grades, the floorplan check, the
clock report at SS and FF (plan met, limits met), the scan shift through the
eight chains of each routed netlist (8,757 flops and 3 lock-up latches,
every bit), div_sync on the RTL and the routed netlist at both periods with
SDF at SS and FF, the formatter port at the SoC at both clk_q periods and
the worst paths under both grades (a rising clock edge at all 8,803 register
clock pins in both modes at SS and FF); then the four-state reset and the
random start with seeds 1 to 8. The excerpt is ``release-4.0/signoff-41.txt``.

The derivative's own readings from the same run:

.. list-table::
   :header-rows: 1

   * - check
     - derivative
     - block
   * - crossings, worst setup at SS (1.0 / 0.9 ns)
     - +533.8 / +436.8 ps (clk_q to clk_1x)
     - +483.5 / +386.5 ps (clk_q to clk_1x)
   * - crossings, worst hold at FF (both grades)
     - +18.7 ps (clk_h to clk_q)
     - +15.7 ps (clk_1x to clk_h)
   * - models against the flat block, setup (SS / FF)
     - 1.78 / 2.33 ps less slack
     - 3.43 / 3.78 ps less slack
   * - models against the flat block, hold (SS / FF)
     - 3.67 / 5.29 ps less slack
     - 7.16 / 4.75 ps less slack
   * - ``fmt_ready`` setup at the flat block's port, SS (1.0 / 0.9 ns)
     - 1,019.5 / 631.5 ps
     - 1,362.8 / 974.8 ps
   * - ``fmt_data`` setup at the flat block's port, SS (1.0 / 0.9 ns)
     - 2,073.9 / 1,685.9 ps
     - 2,093.7 / 1,705.7 ps

The ready input loses 343 ps of its budget's slack on the derivative, where
the FIFO's read side lies farther from the north edge's formatter pins than
from the block's east edge (doc/floorplan.rst, North-south derivative); the
SoC's test top still passes at both periods.

The block's route logs in this run warn, at detailed routing and at each
later stage that reads the routed database, that the two middle survivor
files (``u_surv_ram1`` at 88.96 um, R0, and ``u_surv_ram2`` at 95.04 um, MY)
abut and that their obstructions meet, and that not all of it is marked. The
files are 6.08 um wide, so they stand back to back, as release 3.0 placed
them. Sign-off's ``drc`` and ``macros`` checks passed under both of the
block's configurations. The derivative's route logs carry no such warning.

equiv-layout-41
---------------

``make OUTLINE=ns equiv-layout`` on a working build of ``0ea8504`` (the same
GDS): the derivative's placed netlist (``build/flow_ns/3_3_place.v``) is
equal to the RTL with ``scan_en`` held at 0, the scan outputs taken off and
the nine register files compared at their pins, in 11 s (exit 0; the log's
verdict is in ``tools/log_excerpts.rst``).

eqgate-41
---------

The ``tool:`` row ``plan:equiv_test_mux`` was tried again with the same
equivalence checker (version in ``tools/README.rst``): ``make
equiv-gate-case`` reports the one-gate case undecided with release 1.1's job
(exit 2) and proved with the test mux folded (exit 0), as before, so the row
stands.

drc-40
------

The derivative's default draw (from signoff-41) and seeded draws 1 to 20
checked 170 of its 200 DRC windows, all clean, and ``make OUTLINE=ns
drc-rest`` ran the kit deck on the other 30 and found no marker of a judged
rule (``drc_windows_40.rst``). The ``tool:`` row ``plan:drc_windows`` gives
both outlines' counts.

Corrections
-----------

- The message of ``f7af806`` gives the survivor files as 2.6 um apart. They
  stand 4.80 um apart (21.60 um pitch), as layout-40 above and
  ``outline_ns.tcl`` give them.
- The derivative's power at 1.0 ns was first written as 43.06 mW (+0.2%). The
  record row holds 43.0545 mW, which is 43.05 mW and +0.15% on the block's
  42.99 mW; at 0.9 ns it is 47.66 mW, also +0.15%.

ci-41
-----

``bash .ci/run`` in a fresh clone of ``c9f0d0f`` with an empty HOME: exit 0
in 13 min 24 s. It ran the bench, coverage and mutants, the unit benches,
the random start and the RTL equivalence once, then for each outline the
placement through global placement and repair, the floorplan check, the
placed netlist's equivalence (proved on both) and ``signoff run --early``
under both of the outline's configurations (SIGNOFF PARTIAL, every early
check passed, under all four).

signoff-42
----------

The release commit ``7aba3d9`` differs from ``0ea8504`` only in records,
documents, the tool notes and the ``plan:drc_windows`` row, which sign-off
does not read. ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
it with an empty build took 100 min 38 s at eight threads, with nothing else
running. Both GDS came out byte for byte (``da9ec22551f5``,
``0efe41c57ff1``), all four configurations gave SIGNOFF PASS as release runs
with the record check (30, 29, 30 and 29 checks), nothing was open, every
figure in the four ``report.json`` files equals signoff-41's, and every
project check passed on both layouts (``release-4.0/signoff-42.txt``).
Its derivative readings equal those of clock-40 and layout-40: insertion
at SS clk_1x 225.2 to 238.8, clk_h 221.8 to 245.4 and clk_q 227.7 to
244.4 ps, skew 13.6, 23.7 and 16.8 ps, FF 138.6 to 148.7, 136.3 to 153.6 and
140.3 to 155.0 ps, clock plan met; bands south 49.7%, centre 56.4% and
north 38.2%; 42 spare groups of 588 cells (14, 19 and 9 up the bands);
chains of 1,094 to 1,095 flops with 3 lock-up latches; SLVT 6,172 of 50,070
instances (12.3%) in the final stage's summary.
