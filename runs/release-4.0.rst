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
