Clock tree and global route
===========================

The clock tree was built on the placed design of ``place-12taps`` (RTL of
``6d5048e``) with one root at the core centre: the clk_1x test mux and the two
clock gates stand side by side there, and four levels of SLVT buffers go out
from each root. The register files' clock pins were taken off the tree
builder's macro tree and given one SLVT buffer each, fed from the net above
the nearest flop leaf. Hung directly on a leaf they gave 92 ps of clk_h skew,
because each clock pin loads like about fifty flops. Without
``-no_gate_clones`` the tree builder made seven copies of the clk_ring test
mux, which the constraints name as one cell.

Hold was repaired at SS in the tree session and then in three sessions of
their own (functional at FF, shift at SS, shift at FF), once after the tree
and again on the global routes. A single fast-corner pass before routing left
one path into ``u_hist_ram0`` at -0.2 ps. Before the shift-mode sessions, hold
in shift mode missed by up to 59 ps at SS (clk_ring to synchronizer paths and
``scan_in`` at the chain heads), because the clk_ring tree is about 100 ps
shorter than the others there.

Figures from ``scripts/clock_report.tcl`` (estimated parasitics, before
extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS after tree
     - SS after global route
     - FF after global route
   * - clk_1x insertion min/mean/max (ps)
     - 350
     - 237/240/242
     - 229/233/235
     - 142/146/148
   * - clk_h insertion
     - 420
     - 233/241/268
     - 230/237/257
     - 144/151/169
   * - clk_q insertion
     - 420
     - 237/239/260
     - 228/235/250
     - 142/148/157
   * - skew clk_1x / clk_h / clk_q (ps)
     - 80
     - 4.3 / 35.9 / 23.5
     - 6.3 / 27.3 / 22.3
     - 6.1 / 24.6 / 14.8
   * - largest skew between domains (clk_h to clk_q, 148 paths)
     - 80
     - 15.8
     - 15.9
     - 9.2

Worst slack (ps), every TNS 0:

.. list-table::
   :header-rows: 1

   * - clock
     - setup SS, tree
     - hold SS, tree
     - setup SS, groute
     - hold SS, groute
     - hold FF, groute
   * - clk_1x
     - 21.6
     - 6.0
     - 17.3
     - 29.6
     - 10.3
   * - clk_h
     - 148.5
     - 16.3
     - 98.6
     - 35.6
     - 10.9
   * - clk_q
     - 675.2
     - 15.0
     - 675.7
     - 44.4
     - 11.8
   * - clk_ring
     - 597.4
     - 16.4
     - 597.6
     - 44.6
     - 13.9
   * - clk_scan (shift)
     - 
     - 
     - 938.8
     - 22.5
     - 10.3

Global routing left no overflow (the first pass was short of tracks on 250
gcell edges, which the router cleared; the fullest gcell is at 115%). The
design had 58,137 instances at the end, 1,200 of them hold buffers, with
3,699 SLVT instances (6.4%) and 247 clock buffers. The netlist of
``5_2_groute_hold`` was proved equal to the RTL with scan_en held at 0.
Not run on this database: detailed routing, extraction, sign-off.
