Clock tree
==========

All three synchronous clocks of Zanzibar-PRML start at one root at the core
centre. clk_1x enters on the west edge, where a buffer at the pin drives a
trunk of about 97 um to the clk_1x test mux (``u_clkgen.u_mux_1x``, an AO22
cell). The mux output feeds the clk_1x tree and the two clock gates of clk_h
and clk_q (``u_clkgen.u_gate_h`` and ``u_gate_q``), which stand beside it in
the middle row. The floorplan fixes these three cells there. The outputs of
the clock gates start the clk_h and clk_q trees, so each divided clock shares
only the port buffer, the trunk and the mux with clk_1x. clk_ring has its own
test mux and a small tree of its own.

The trees are built by ``flow/cts.tcl`` on the placed database and are then
repaired and routed globally. ``make cts`` and ``make groute`` run these stages
(see ``tools/``).

Structure
---------

Every clock cell is SLVT. The tree builder takes buffers of x4 to x16 drive and
uses BUFx12f for almost every level. The test muxes and clock gates are never
copied, so the constraints find each of them by name.

.. list-table::
   :header-rows: 1

   * - clock
     - root
     - sinks
     - buffers
     - levels below the root
   * - clk_1x
     - mux output
     - 1,263 flops
     - 37
     - 4
   * - clk_h
     - clock gate output
     - 1,959 flops, 6 register files
     - 57, and 6 for the register files
     - 4
   * - clk_q
     - clock gate output
     - 5,306 flops, 3 register files
     - 133, and 3 for the register files
     - 4
   * - clk_ring
     - ring test mux output
     - 255 flops
     - 9
     - 2
   * - all
     -
     -
     - 247 with the port buffers
     -

The delay of the shared part sets the budget of every tree. Along one clk_h
path at the slow corner (late, after global routing) the figures are:

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ps)
     - arrival (ps)
   * - clk_1x port, driving cell
     - 10
     - 10
   * - buffer at the pin
     - 24
     - 34
   * - trunk and test mux
     - 44
     - 78
   * - clock gate
     - 22
     - 100
   * - four buffer levels to the flop
     - 134
     - 234

The root of clk_1x is therefore at about 78 ps and that of clk_h and clk_q at
about 100 ps, within the budget of 105 to 125 ps for the root. The four levels of each tree add 135 to 155 ps, which leaves at least
100 ps of margin to the insertion limits.

Clock wires are estimated with the resistance of M5 in place of the
platform's clock figure, which is about 2.5 times higher. The trunk and the
first net of every tree carry the tree builder's non-default rule (double
spacing).

Register files
--------------

The tree builder would put the nine register files on a tree of their own,
balanced apart from the flops that exchange data with them. Their clock pins
(``rclk`` and ``wclk``) are therefore disconnected before the tree is built.
Afterwards each register file gets a BUFx12f of its own beside its pins. This
buffer is fed from the net that feeds the flop leaf nearest to the pins, so
the register file sits one level below that net like any flop. A leaf of its
own is needed because each clock pin loads the tree with 25 fF, as much as
some fifty flops. Hung directly on the nearest flop leaf, the register files of
clk_h arrived up to 80 ps after the mean of their domain, and the clk_h skew
was 92 ps.

The register files still arrive 10 to 20 ps after the mean of their domain.
That costs hold margin on their inputs (their view asks for 50 ps of hold),
and the hold repair at the fast corner covers it.

Settings
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - value
   * - tree
     - skew limit of the tree builder
     - 30 ps
   * - tree
     - clock buffers
     - BUFx4, BUFx6f, BUFx8, BUFx12f, BUFx16f (SLVT), root BUFx16f
   * - tree
     - clock wire estimate
     - M5
   * - repair after the tree, functional mode, SS
     - setup and hold, hold margin
     - 5 ps
   * - hold repair, functional mode at FF, shift mode at SS and FF
     - hold margin
     - 10 ps
   * - global route
     - layers
     - M1 to M7
   * - repair on the global routes, functional mode, SS
     - setup and hold, hold margin
     - 5 ps

After the tree the constraints are read again with the tree marked as built,
so that the port budgets count from the mean arrival at the port registers.
Repair then runs in functional mode at the slow corner (SS) in the same
session.

Hold in the other mode and corner combinations is repaired in sessions of
their own (``flow/hold.tcl``), each with one set of libraries and one mode's
constraints. Each such session repairs hold alone and sees no other mode or
corner. They run in the order functional at FF, shift at SS, shift at FF. The
sequence runs twice, first on the tree with placement estimates
(``4_2_cts_hold.odb``) and then on the global routes (``5_2_groute_hold.odb``),
so that the buffers of the second round go onto real routes. Functional mode
at SS is then timed again on the result.

A single fast round before global routing was not enough. Even with a 15 ps
margin there, the path from ``u_levels.fill_busy`` into
``u_levels.u_hist_ram0`` came out of global routing and its repair with
-0.2 ps of hold at FF.

Shift mode needs its own hold repair because every domain then runs on
clk_scan, and the clk_ring tree (about 130 ps) is about 100 ps shorter than the
others. Paths from clk_ring registers into the synchronizers of the other
domains, which functional mode exempts from hold, and the scan inputs at the
chain heads missed hold by up to 59 ps at SS before this repair.

Measurement
-----------

``scripts/clock_report.tcl`` measures insertion delay and skew. Each flow
stage runs it on its own design. Run alone (``make clock-report`` with
``REPORT_DB`` and ``REPORT_CORNER``) it loads a database at SS or FF, with a
SPEF file where one is given, else the global routes saved beside the
database, else placement estimates.

Insertion delay is the late arrival of the rising edge at a sink's clock pin,
counted from the edge at the clk_1x port. Skew within a domain is the spread of
these arrivals over all its flops and register files. The clock gates are
left out, because they sit at the root by design. For the skew between clocks
the script takes the worst setup path into every endpoint of each directed
crossing, and reports the capture register's arrival minus the launch
register's. The limits are those of the specification:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - insertion delay, port to sink, clk_1x
     - 350 ps
   * - insertion delay, port to sink, clk_h and clk_q
     - 420 ps
   * - skew within each domain
     - 80 ps
   * - skew between clk_1x, clk_h and clk_q at registers that exchange data
     - 80 ps

A figure over its limit makes the script print ``clock_report: FAIL``. Run
alone, it then exits with 1. The placed database, which has no tree, fails it
on every figure (clk_1x arrives at up to 2.7 ns there).

Results
-------

Run cts-12taps takes the placed database of the flow at ``EQ_TAPS`` = 12
through both stages. The figures come from estimated parasitics (placement
after the tree, global routes after global routing), not from extraction. The
register files have a typical view only, so every figure on them is an
estimate.

Insertion delay, late, in ps (minimum, mean and maximum):

.. list-table::
   :header-rows: 1

   * - clock
     - limit
     - SS after the tree
     - SS after global route
     - FF after global route
   * - clk_1x
     - 350
     - 237 / 240 / 242
     - 229 / 233 / 235
     - 142 / 146 / 148
   * - clk_h
     - 420
     - 233 / 241 / 268
     - 230 / 237 / 257
     - 144 / 151 / 169
   * - clk_q
     - 420
     - 237 / 239 / 260
     - 228 / 235 / 250
     - 142 / 148 / 157

Skew in ps, within each domain and as the largest capture-minus-launch
difference of each crossing:

.. list-table::
   :header-rows: 1

   * - domain or crossing
     - paths
     - SS after the tree
     - SS after global route
     - FF after global route
   * - clk_1x
     -
     - 4.3
     - 6.3
     - 6.1
   * - clk_h
     -
     - 35.9
     - 27.3
     - 24.6
   * - clk_q
     -
     - 23.5
     - 22.3
     - 14.8
   * - clk_1x to clk_h
     - 41
     - 5.4
     - 7.4
     - 7.2
   * - clk_1x to clk_q
     - 3
     - 2.6
     - 3.9
     - 1.4
   * - clk_h to clk_q
     - 148
     - 15.8
     - 15.9
     - 9.2
   * - clk_q to clk_1x
     - 122
     - 3.7
     - 11.2
     - 9.6
   * - clk_q to clk_h
     - 640
     - 7.2
     - 10.4
     - 7.1

clk_h to clk_1x has no path. The mean gap between launch and capture is under
10 ps on every crossing. The tree builder reports a larger clk_h skew (50 ps)
because it takes early against late arrivals, with the 5% derates between
them.

Worst slack by capturing clock in ps. No endpoint fails in either mode, so
every TNS is 0.

.. list-table::
   :header-rows: 1

   * - clock
     - setup, SS after the tree
     - hold, SS after the tree
     - setup, SS after global route
     - hold, SS after global route
     - hold, FF after global route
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
   * - clk_scan (shift mode)
     -
     -
     - 938.8
     - 22.5
     - 10.3

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and its hold repair
     - after global route and its hold repair
   * - instances
     - 57,800
     - 58,137
   * - SLVT instances (limit 35%)
     - 3,696 (6.4%)
     - 3,699 (6.4%)
   * - hold buffers added
     - 865
     - 335
   * - global route overflow
     -
     - 0

The tree itself leaves 56,935 instances. The first global routes overflowed
on 250 gcell edges, and the router's congestion rounds cleared them. The
fullest gcell, at (73.0, 88.9) um over ``u_detector.u_surv_ram0``, asks for
115% of what detailed routing fills easily, and 0.6% of the die is over 100%.
After the hold buffers of the second round, a routability check on
``5_2_groute_hold.odb`` found that it routes, with the same fullest gcell.

Not checked
-----------

* Detailed routing, extraction and sign-off timing have not been run on these
  trees.
* The flow does not check equivalence after the tree. For this run the
  netlist of ``5_2_groute_hold.odb`` was written out and put through the
  equivalence check of the placed netlist (functional mode, ``scan_en`` at 0),
  which found it equal to the RTL.
