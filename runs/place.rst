Placement at EQ_TAPS 16 and 12
==============================

The first full synthesis of the RTL at 16 taps gave 53,479 cells and 9,239
registers, and 57,239 placed logic cells before the clock tree. Each tap costs
about 710 cells (24 taps gave 58,667 synthesized cells), so 12 taps, the
smallest accepted value, is the one nearest 50,000 placed instances, and the
RTL default was set to 12. The synthesized netlist at 12 taps has 50,109
cells, 8,783 registers and 6,877 um² of standard cells.

The plan's outline (175 x 88 um) assumed 6,500 um² of cells. With the real
area and the scan flops the 54% rule gives a core of 185.76 x 92.88 um and a
die of 190.08 x 97.20 um (``doc/floorplan.rst``).

The level tracker is the largest departure from the size estimate: 16,577
cells against 4,300. Its exact 32-sample window needs a 32-entry queue for
each history RAM and a delta FIFO that applies every update at a fixed
latency. The register ring is 5,724 cells against 2,500, mostly the held
status snapshot of 64 levels and 12 coefficients and its read multiplexer.

Timing after repair (run ``place-12taps``, ideal clocks, scan flops and clock
gates in), from ``build/flow/reports/place_summary.txt``::

    clk_1x     worst      28.3 ps  tns          0.0 ps  failing      0
    clk_h      worst     151.6 ps  tns          0.0 ps  failing      0
    clk_q      worst     704.6 ps  tns          0.0 ps  failing      0
    clk_ring   worst     599.8 ps  tns          0.0 ps  failing      0

.. list-table::
   :header-rows: 1

   * - clock
     - worst path
   * - clk_1x
     - ``u_timing.u_interp.x1_mu`` to ``x2_u`` (interpolator multiply), then
       ``u_frontend.u_fir.product`` to ``partial`` at +35 ps
   * - clk_h
     - ``u_detector.u_bm.bm`` to ``u_acs.second`` (branch metrics into the ACS)
   * - clk_q
     - ``u_clkgen.phase_set`` to ``u_output.phase_seen`` (1 ns crossing)

.. list-table::
   :header-rows: 1

   * - figure
     - 16 taps
     - 12 taps
   * - placed instances (taps and macros included)
     - 60,240
     - 56,825
   * - SLVT instances
     - 8.4%
     - 6.6%
   * - band utilization west, centre, east
     - 56.7, 53.9, 44.3%
     - 55.9, 53.8, 43.1%

The floorplan check passed every rule (pins by side, macro orientation and
pin side, channels and halos clear, bands under 60%, eight chains each on one
clock, layers M1 to M7), and the placed netlist was proved equal to the RTL
with scan_en held at 0. Not run: clock tree, hold repair, routing, IR drop.

The picture ``place.png`` was drawn from ``build/flow/3_3_place.def`` by
``make image`` (``scripts/save_image.tcl``) and reduced to 800 pixels wide
with ImageMagick's ``convert -resize 800x -colors 64``.
