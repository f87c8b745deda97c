Clock tree
==========

All three synchronous clocks of Zanzibar-PRML start at one root at the core
centre. clk_1x enters on the west edge, where a buffer at the pin drives a
trunk of about 95 um to the clk_1x test mux (``u_clkgen.u_mux_1x``, an AO22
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

Every clock cell is SLVT, apart from the RVT BUFx2 port buffer of clk_scan.
The tree builder takes buffers of x4 to x16 drive.
The test muxes and clock gates are never copied, so the constraints find each
of them by name. The table gives the trees of the routed netlist
(``6_final.v`` of ``signoff-8``). In it 11 of the 26 buffers above the leaves
are BUFx12f, and 132 of the 233 leaf buffers are BUFx6f.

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
     - 46
     - 4
   * - clk_h
     - clock gate output
     - 1,959 flops, 6 register files
     - 45, and 6 for the register files
     - 4
   * - clk_q
     - clock gate output
     - 5,314 flops, 3 register files
     - 154, and 3 for the register files
     - 4
   * - clk_ring
     - ring test mux output
     - 255 flops
     - 14
     - 2
   * - all
     -
     -
     - 270 with the two port buffers
     -

The delay of the shared part sets the budget of every tree. Along the clock
path of one clk_h flop (``u_detector.u_acs.pm[30]``) of the routed build,
late at the slow corner with the extracted parasitics of ``signoff-8``, the
figures are:

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ps)
     - arrival (ps)
   * - clk_1x port, driving cell
     - 10.0
     - 10.0
   * - buffer at the pin
     - 22.7
     - 32.7
   * - trunk and test mux
     - 42.1
     - 74.8
   * - clock gate
     - 27.0
     - 101.8
   * - four buffer levels to the flop
     - 122.0
     - 223.8

The root of clk_1x is therefore at about 75 ps and that of clk_h and clk_q at
about 102 ps, within the budget of 105 to 125 ps for the root. The latest
sinks arrive at 229.4 ps on clk_1x and 245.1 ps on clk_q (Results), which
leaves at least 120 ps of margin to the insertion limits.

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
some fifty flops. Hung directly on the nearest flop leaf in run
``cts-12taps``, the register files of clk_h arrived up to 80 ps after the mean
of their domain, and the clk_h skew was 92 ps.

In the build of ``signoff-8`` the register files still arrive 3 to 17 ps
after the mean of their domain at SS and 3 to 13 ps at FF
(``make clock-report`` on its routed database). That costs hold margin on
their inputs (their view asks for 50 ps of hold), and the hold repair at the
fast corner covers it. The worst hold into a register file at FF in
``signoff-8`` is +17.6 ps (``u_levels.u_hist_ram0.u_macro/wdata_in[3]`` from
``u_levels.g_port[0].u_queue.serve_data[3]``).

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
     - M2 to M7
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

A single fast round before global routing was not enough. In run
``cts-12taps``, even with a 15 ps margin there, the path from
``u_levels.fill_busy`` into ``u_levels.u_hist_ram0`` came out of global
routing and its repair with -0.2 ps of hold at FF. ``fill_busy`` was a
register in that RTL. It is now decoded from the tracker's start count
(``u_levels.start_count[7]``), and no path from that count is the worst into
either history RAM. In ``signoff-8`` the worst hold at FF into the history
RAMs is +17.6 ps (``u_levels.u_hist_ram0.u_macro/wdata_in[3]``, from
``u_levels.g_port[0].u_queue.serve_data[3]``), and +29.3 ps into
``u_hist_ram1`` (``raddr_in[0]``, from ``serve_data[11]`` of port 1).

Shift mode needs its own hold repair because every domain then runs on
clk_scan, and the clk_ring branch is about 90 ps shorter than the others
(Shift mode). Paths from clk_ring registers into the synchronizers of the
other domains, which functional mode exempts from hold, and the scan inputs at
the chain heads missed hold by up to 59 ps at SS before this repair, in run
``cts-12taps``.

Measurement
-----------

``scripts/clock_report.tcl`` measures insertion delay and skew. Each flow
stage runs it on its own design. Run alone (``make clock-report`` with
``REPORT_DB`` and ``REPORT_CORNER``) it loads a database at SS or FF, with the
SPEF file that ``REPORT_SPEF`` names, else the global routes saved beside the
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
on every figure. On the placed database of ``signoff-8``'s build, with
placement estimates, clk_1x arrives at up to 3.11 ns.

Shift mode
----------

In shift mode clk_scan enters through the test muxes of clk_1x and clk_ring
and, with scan_en high, passes the clock gates, so every register runs on it.
The clk_ring branch has its own mux and two levels of buffers, against the
mux, the gate of clk_h or clk_q and four levels of the others, so its
registers are clocked earlier. Sign-off's shift-mode timing of ``signoff-8``
gives these arrivals at SS (the sink lines of its
``timing/shift/SS/sta.tsv``), grouped by the functional clock of each
register:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - clk_1x
     - 1,263
     - 236.2
     - 239.7
     - 245.2
   * - clk_h
     - 1,959
     - 233.2
     - 238.6
     - 244.4
   * - clk_q
     - 5,314
     - 234.8
     - 243.9
     - 255.4
   * - clk_ring
     - 255
     - 148.3
     - 149.6
     - 151.7

Sign-off's ``clock_skew_ns`` (0.10711 ns in ``signoff-8``) is the spread of
clk_scan over all these registers. The earliest is
``u_ring.snap_hit[0]$_DFFE_PP_/CLK`` on the clk_ring branch at 148.27 ps,
and the latest ``u_levels.level_sum[24][10]$_DFFE_PP_/CLK`` on the clk_q
branch at 255.38 ps. The same spread is 81.0 ps at TT and 68.2 ps at FF.
In shift mode scan_en selects the scan input of every scan flop, so between
scan flops data passes from one branch to another only where a scan chain goes
on into the next branch. A lock-up latch on the launching branch stands at each such place and
holds the bit until the launching clock falls, which leaves half a shift
period of hold margin against this spread (``floorplan.rst``, Scan). The
floorplan check and the scan shift check fail a change of branch without one.
Sign-off still times the data paths in shift mode. In ``signoff-8``, whose
chains each held one branch, its worst shift-mode hold slack was +29.5 ps at
SS and +10.7 ps at FF. The spread also shows in sign-off's port skew of
clk_scan (``port_skew_ns``, 91.1 ps). ``u_ring.snap_request[0]``, which drove
``scan_out[7]`` in that build, is clocked at 148.3 ps against a mean of
239.4 ps over the 16 scan port registers (limit 500 ps).

In functional mode the spreads in the same run are far smaller: 9.0 ps on
clk_1x, 11.3 ps on clk_h, 20.6 ps on clk_q and 3.4 ps on clk_ring at SS,
over the registers alone.

Results
-------

Routed block
~~~~~~~~~~~~

``make clock-report`` on the routed database of ``signoff-8``
(``REPORT_DB=build/flow/6_final.odb``, ``REPORT_SPEF=build/flow/6_final.spef``)
measures the routed trees with extracted parasitics. Without
``REPORT_SPEF`` the report takes placement estimates for this database, since
no global routes are saved beside it. Both corners pass.

Insertion delay, late, in ps (minimum, mean and maximum, register files
included):

.. list-table::
   :header-rows: 1

   * - clock
     - limit
     - sinks
     - SS
     - FF
   * - clk_1x
     - 350
     - 1,263
     - 219.9 / 224.1 / 229.4
     - 135.7 / 139.2 / 143.5
   * - clk_h
     - 420
     - 1,965
     - 220.7 / 226.5 / 243.3
     - 136.4 / 143.5 / 156.9
   * - clk_q
     - 420
     - 5,317
     - 222.3 / 232.9 / 245.1
     - 139.4 / 145.8 / 158.3

Skew in ps, within each domain and as the largest capture-minus-launch
difference of each crossing (limit 80 ps):

.. list-table::
   :header-rows: 1

   * - domain or crossing
     - paths
     - SS
     - FF
   * - clk_1x
     -
     - 9.5
     - 7.7
   * - clk_h
     -
     - 22.6
     - 20.5
   * - clk_q
     -
     - 22.8
     - 18.9
   * - clk_1x to clk_h
     - 41
     - 9.0
     - 10.7
   * - clk_1x to clk_q
     - 3
     - 12.8
     - 9.6
   * - clk_h to clk_q
     - 148
     - 19.9
     - 12.2
   * - clk_q to clk_1x
     - 122
     - 13.1
     - 7.8
   * - clk_q to clk_h
     - 640
     - 21.7
     - 10.9

clk_h to clk_1x has no path. The mean gap between launch and capture is at
most 11.4 ps on every crossing. The register files are the latest sinks of
clk_h at both corners and of clk_q at FF (Register files). The routed
database holds 54,799 instances besides fill and taps, 3,687 of them SLVT
(6.7%, limit 35%).

Run cts-12taps
~~~~~~~~~~~~~~

Run cts-12taps takes the placed database of the flow at ``EQ_TAPS`` = 12
through the tree and global routing. The figures come from estimated
parasitics (placement after the tree, global routes after global routing),
not from extraction, and record the trees before detailed routing. The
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
10 ps on every crossing. The tree builder reported a larger clk_h skew (50 ps)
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

The trees of cts-12taps were not routed in detail, extracted or signed off.
The flow does not check equivalence after the tree. For that run the netlist
of ``5_2_groute_hold.odb`` was written out and put through the equivalence
check of the placed netlist (functional mode, ``scan_en`` at 0), which found
it equal to the RTL. The trees of the current build are routed, extracted
and timed by sign-off, whose equivalence checks compare the routed netlist
with the synthesized one and with the RTL, with ``scan_en`` at 0
(``signoff-8``). Part of the comparison with the RTL rests on random cycles
rather than proof.
