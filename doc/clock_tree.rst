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

Below the roots, synthesis puts a clock gate (``ICGx2_ASAP7_75t_SL``, named
``clockgate$_N``) in front of each set of enabled registers in place of their
hold multiplexers: 309 gates for 3,625 register bits, about a dozen each. They
come out of synthesis with the test enable tied low, and the scan swap puts it
on ``scan_en`` (``flow/scan_swap.tcl``), so in shift mode they pass clk_scan
as the generator's gates do. The tree builder takes each gate as a sink of its
domain's tree and builds a small tree below it.

The trees are built by ``flow/cts.tcl`` on the placed database and are then
repaired and routed globally. ``make cts`` and ``make groute`` run these stages
(see ``tools/``).

Structure
---------

Every clock cell is SLVT, the port buffer of clk_scan included
(``BUFx4_ASAP7_75t_SL``, ``test_clock_buffer`` in ``flow/settings.tcl``),
since that buffer is the first cell of the shift-mode tree. The tree builder
takes buffers of x4 to x16 drive. The test muxes and clock gates are never
copied, so the constraints find each of them by name. The table gives the
trees of the routed netlist (``6_final.v`` of ``signoff-11``'s build).
Levels count the buffers from the root to the sink, and on a gated branch
those above and below the synthesis clock gate.

.. list-table::
   :header-rows: 1

   * - clock
     - root
     - sinks
     - synthesis clock gates
     - buffers
     - levels below the root
   * - clk_1x
     - mux output
     - 1,263 flops, 1 lock-up latch
     - 17, for 246 flops
     - 70, 17 of them below the gates
     - 5; 4 above a gate and 1 below it
   * - clk_h
     - clock gate output
     - 1,959 flops, 6 register files, 1 lock-up latch
     - 90, for 1,117 flops and the lock-up latch
     - 141, 57 of them below the gates, and 6 for the register files
     - 5; 2 to 4 above a gate and 0 to 2 below it; 3 to 5 to a register
       file
   * - clk_q
     - clock gate output
     - 5,314 flops, 3 register files
     - 202, for 2,262 flops
     - 212, 74 of them below the gates, and 3 for the register files
     - 4 or 5; 3 or 4 above a gate and 0 or 1 below it; 3 or 5 to a
       register file
   * - clk_ring
     - ring test mux output
     - 255 flops, 1 lock-up latch
     - none
     - 14
     - 2
   * - all
     -
     -
     - 309 (311 ICGx2 with the generator's two)
     - 448 with the two port buffers
     -

In it 20 of the 108 buffers above the leaves are BUFx12f. Of the 329 leaf
buffers 190 are BUFx6f and 92 BUFx4, most of those below the clock gates,
where a leaf drives a dozen registers or fewer. Release 1.0
(``signoff-8``) had 270 clock buffers and every flop four levels below its
root, without gates.

The delay of the shared part sets the budget of every tree. Along the clock
path of one clk_h flop (``u_detector.u_acs.pm[30]``, on an ungated branch) of
the routed build, late at the slow corner with the extracted parasitics of
``signoff-11``'s build (``6_final.spef``, timed in OpenSTA), the figures are:

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ps)
     - arrival (ps)
   * - clk_1x port, driving cell
     - 9.8
     - 9.8
   * - buffer at the pin
     - 22.1
     - 31.9
   * - trunk and test mux
     - 41.4
     - 73.3
   * - clock gate
     - 22.9
     - 96.2
   * - five buffer levels to the flop
     - 133.2
     - 229.4

The root of clk_1x is therefore at about 73 ps and that of clk_h and clk_q at
about 96 ps, within the budget of 105 to 125 ps for the root. On most gated
branches of clk_h the synthesis clock gate takes the place of a buffer level.
For
``u_detector.level_copy[0]``, behind ``clockgate$_270``, three buffers bring
the clock to the gate at 184.5 ps, the gate adds 17.2 ps and a BUFx4 below it
35.0 ps, and the flop is clocked at 238.6 ps. The latest sinks arrive at
244.8 ps on clk_1x and 254.9 ps on clk_h (Results), which leaves at least
105 ps of margin to the insertion limits.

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

Where the flop leaf nearest a register file is a synthesis clock gate, the
buffer is fed from the net that feeds the gate, ahead of it. The gates stand
two to four levels below the root, so the register files now sit three to
five levels deep, where all sat at four in release 1.0. In the build of
``signoff-11`` they are the earliest and the latest sinks of both clk_h and
clk_q at both corners (``make clock-report`` on its routed database, and
OpenSTA on the same SPEF for the names):

.. list-table::
   :header-rows: 1

   * - domain
     - register files, SS (ps)
     - domain mean, SS (ps)
     - register files, FF (ps)
     - domain mean, FF (ps)
   * - clk_h
     - 207.0 (``u_surv_ram1``) to 254.9 (``u_surv_ram3``)
     - 236.2
     - 131.2 to 159.5
     - 145.9
   * - clk_q
     - 211.0 (``u_hist_ram0``) to 250.8 (``u_hist_ram1``)
     - 237.3
     - 131.1 to 160.7
     - 147.1

A late register file costs hold margin on its inputs (their view asks for
50 ps of hold), and the hold repair at the fast corner covers it. The worst
hold into a register file at FF in ``signoff-11`` is +18.4 ps
(``u_delay.u_dly_ram1.u_macro/wdata_in[20]`` from ``u_delay.cap_t1[4]``).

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
either history RAM. In ``signoff-11`` the worst hold at FF into the history
RAMs is +21.5 ps (``u_levels.u_hist_ram0.u_macro/raddr_in[0]``, from
``u_levels.g_port[0].u_queue.serve_data[11]``), and +29.0 ps into
``u_hist_ram1`` (``raddr_in[3]``, from ``serve_data[14]`` of port 1).

Shift mode needs its own hold repair because every domain then runs on
clk_scan, and the clk_ring branch is about 100 ps shorter than the others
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
these arrivals over all its flops, lock-up latches and register files. The
clock gates are left out: those of the generator sit at the root by design,
and each gate of synthesis is only a stage on the way to its registers. For
the skew between clocks the script takes the worst setup path into every
endpoint of each directed crossing, and reports the capture register's
arrival minus the launch register's. The limits are those of the specification:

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

In shift mode clk_scan enters through its port buffer and the test muxes of
clk_1x and clk_ring and, with scan_en high, passes the clock gates of the
generator and of synthesis, so every register runs on it. The clk_ring branch
has its own mux and two levels of buffers, against the mux, the gate of clk_h
or clk_q and four or five levels of the others, so its registers are clocked
earlier. Sign-off's shift-mode timing of ``signoff-11`` gives these arrivals
at SS (the sink lines of its ``timing/shift/SS/sta.tsv``), grouped by the
functional clock of each register, the lock-up latches included:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - clk_1x
     - 1,264
     - 203.8
     - 213.1
     - 224.7
   * - clk_h
     - 1,960
     - 207.9
     - 217.2
     - 231.2
   * - clk_q
     - 5,314
     - 204.6
     - 216.8
     - 228.7
   * - clk_ring
     - 256
     - 114.1
     - 115.2
     - 116.2

Sign-off's ``clock_skew_ns`` (0.11705 ns in ``signoff-11``) is the spread of
clk_scan over all these registers. The earliest is
``u_ring.target[13]$_DFFE_PP_/CLK`` on the clk_ring branch at 114.13 ps, and
the latest ``u_detector.u_traceback.read_word[1][11]$_DFFE_PP_/CLK`` on the
clk_h branch at 231.18 ps. The same spread is 87.5 ps at TT and 71.7 ps at FF.

In shift mode scan_en selects the scan input of every scan flop, so between
scan flops data passes from one branch to another only where a scan chain goes
on into the next branch. A lock-up latch on the launching branch stands at
each such place and holds the bit until the launching clock falls, which
leaves half a shift period of hold margin against this spread
(``floorplan.rst``, Scan). The floorplan check and the scan shift check fail a
change of branch without one. The build of ``signoff-11`` has three:

.. list-table::
   :header-rows: 1

   * - latch
     - chain
     - from
     - to
   * - ``scan_lockup_1_1``
     - 1
     - clk_h
     - clk_1x
   * - ``scan_lockup_2_1``
     - 2
     - clk_1x
     - clk_ring
   * - ``scan_lockup_3_1``
     - 3
     - clk_ring
     - clk_q

The latch of chain 1 takes the clock net of its launching flop, which lies
behind a synthesis clock gate (``clockgate$_239``), and scan_en opens that
gate in shift mode. Sign-off still times the data paths in shift mode. In
``signoff-11`` the paths into the latches have at least +68.2 ps of hold at SS
and +24.4 ps at FF, and the paths out of them at least 4.9 ns of hold and
4.4 ns of setup at either corner. The worst shift-mode hold slack, +19.9 ps at
SS and +4.6 ps at FF, is on the scan input path from ``scan_in[7]`` to
``u_levels.arrival_ram[15][2]``. The spread also shows in sign-off's port
skew of clk_scan (``port_skew_ns``, 97.9 ps). ``u_ring.u_node.out_valid``,
the first flop of chain 3, is clocked at 115.5 ps against a mean of 213.4 ps
over the 16 scan port registers (limit 500 ps).

In functional mode the spreads in the same run are far smaller: 21.0 ps on
clk_1x, 23.3 ps on clk_h, 24.1 ps on clk_q and 3.8 ps on clk_ring at SS, over
the registers and lock-up latches alone.

Results
-------

Routed block
~~~~~~~~~~~~

``make clock-report`` on the routed database of ``signoff-11``'s build
(``REPORT_DB=build/flow/6_final.odb``, ``REPORT_SPEF=build/flow/6_final.spef``)
measures the routed trees with extracted parasitics. Without
``REPORT_SPEF`` the report takes placement estimates for this database, since
no global routes are saved beside it. Both corners pass.

Insertion delay, late, in ps (minimum, mean and maximum, register files and
lock-up latches included):

.. list-table::
   :header-rows: 1

   * - clock
     - limit
     - sinks
     - SS
     - FF
   * - clk_1x
     - 350
     - 1,264
     - 222.0 / 231.9 / 244.8
     - 137.7 / 144.3 / 153.1
   * - clk_h
     - 420
     - 1,966
     - 207.0 / 236.2 / 254.9
     - 131.2 / 145.9 / 159.5
   * - clk_q
     - 420
     - 5,317
     - 211.0 / 237.3 / 250.8
     - 131.1 / 147.1 / 160.7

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
     - 22.8
     - 15.4
   * - clk_h
     -
     - 47.9
     - 28.4
   * - clk_q
     -
     - 39.8
     - 29.6
   * - clk_1x to clk_h
     - 41
     - 13.7
     - 6.7
   * - clk_1x to clk_q
     - 3
     - 4.3
     - 2.7
   * - clk_h to clk_1x
     - 1
     - 0.2
     - 3.5
   * - clk_h to clk_q
     - 148
     - 17.4
     - 14.9
   * - clk_q to clk_1x
     - 122
     - 4.9
     - 5.1
   * - clk_q to clk_h
     - 640
     - 17.1
     - 10.8

The one path from clk_h to clk_1x is the scan path from the lock-up latch of
chain 1 to the next flop of its chain, which functional mode times as well
and the crossing table lists apart (integration notes, Crossings). The mean
gap between launch and capture is at most 6.3 ps on every crossing.

The skew within clk_h and clk_q grew from 22.6 and 22.8 ps at SS in release
1.0 (``signoff-8``). The register files set both ends of each domain
(Register files). Over the flops and lock-up latches alone the spread is
29.4 ps on clk_h and 26.7 ps on clk_q at SS (OpenSTA on the same SPEF). The
rest comes from the gated branches. A synthesis clock gate adds a stage of its
own to the path, and below each gate the tree builder balances only that
gate's registers. On clk_h the gated flops spread over
29.4 ps against 21.8 ps for the ungated ones, and on average the gated
registers arrive 2.1 ps later on clk_h, 2.2 ps on clk_q and 9.7 ps on clk_1x.

The routed database holds 49,610 instances besides fill and taps, 4,636 of
them SLVT (9.3%, limit 35%).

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
(``signoff-11``). Both prove the clock and edge of every register equal, the
3,625 behind the synthesis clock gates included. Part of the comparison with
the RTL rests on random cycles rather than proof.
