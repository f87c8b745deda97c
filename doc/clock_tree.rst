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
domain's tree and builds a small tree below it. Each of the 18 clock pins of
the register files is driven by a gate from the RTL, which the clock stage
hangs on the tree itself (Register files).

The trees are built by ``flow/cts.tcl`` on the placed database, evened out,
brought to each domain's mean (Register files), and then repaired and routed
globally. ``make cts`` and ``make groute`` run these stages
(see ``tools/``).

Structure
---------

Every clock cell is SLVT, the port buffer of clk_scan included
(``BUFx4_ASAP7_75t_SL``, ``test_clock_buffer`` in ``flow/settings.tcl``),
since that buffer is the first cell of the shift-mode tree. The tree builder
takes buffers of x4 to x16 drive. The test muxes and clock gates are never
copied, so the constraints find each of them by name. The table gives the
trees of the routed netlist of release 2.0 (``6_final.v`` of ``layout-20``'s
build, signed off as ``signoff-20``), traced from every sink back to its root.
Levels count the buffers from the root to the sink, and on a gated branch
those above and below the synthesis clock gate. The levels to a register file
include its own leaf buffer, which release 5.0 replaces with a gate and a
buffer for each pin (Register files).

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
     - 74, 25 of them below the gates
     - 4; 3 above a gate and 1 below it, or 2 and 2
   * - clk_h
     - clock gate output
     - 1,959 flops, 6 register files, 1 lock-up latch
     - 90, for 1,117 flops and the lock-up latch
     - 125, 58 of them below the gates, and 6 for the register files
     - 3 or 4; 2 or 3 above a gate and 0 to 2 below it; 2 to 4 to a
       register file
   * - clk_q
     - clock gate output
     - 5,314 flops, 3 register files
     - 202, for 2,262 flops
     - 253, 74 of them below the gates, and 3 for the register files
     - 3 or 4; 3 above a gate and 0 or 1 below it; 3 or 4 to a register
       file
   * - clk_ring
     - ring test mux output
     - 255 flops, 1 lock-up latch
     - none
     - 13
     - 2
   * - all
     -
     -
     - 309 (311 ICGx2 with the generator's two)
     - 465 below the roots
     -

Of the 378 leaf buffers, those that drive sinks, 194 are BUFx6f, 146 BUFx8
and 21 BUFx4, and 13 of the 87 buffers above the leaves are BUFx12f.
Release 1.1 (``signoff-11``) had 448 clock buffers with the two port buffers,
329 of them leaves, and its flops sat up to five levels below the root.
Release 1.0 (``signoff-8``) had 270 clock buffers and every flop four levels
below its root, without gates.

The delay of the shared part sets the budget of every tree. In release 2.0
the root of clk_1x (the mux output) is clocked at 73.2 ps and those of clk_h
and clk_q (the clock gate outputs) at 95.6 and 95.1 ps, late at the slow
corner on the extracted parasitics of ``layout-20``'s build
(``6_final.spef``). This is within the budget of 105 to 125 ps for the root.
The stages along the clock path of one ungated clk_h flop
(``u_detector.u_acs.pm[30]``) were traced in release 1.1 (``signoff-11``'s
build, timed in OpenSTA):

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

In release 2.0 the same flop sits four buffers below the gate of clk_h and is
clocked at 227.7 ps. On most gated branches of clk_h the synthesis clock gate
takes the place of a buffer level. ``u_detector.level_copy[0]`` is clocked
through three buffers, ``clockgate$_270`` and a BUFx8 below it, at 249.0 ps.
In release 3.0 the latest sinks arrive at 255.7 ps on clk_1x and 259.5 ps on
clk_h (Results, run ``clock-30``), which leaves at least 94 ps of margin to
the insertion limits. In release 2.0 they arrived at 236.2 and 251.2 ps.

Clock wires are estimated with the resistance of M5 in place of the
platform's clock figure, which is about 2.5 times higher. The trunk and the
first net of every tree carry the tree builder's non-default rule (double
spacing).

Register files
--------------

Each of the 18 clock pins of the nine register files (``rclk`` and ``wclk``)
is driven by a clock gate of its own from the RTL, ``u_gate_r`` or
``u_gate_w`` of its wrapper (``specification.rst``, Register-file clocks).
The tree builder would clock these gates on a branch of their own, which
arrives well ahead of the flops that exchange data with the register files.
The gates are therefore taken off the clock before the tree is built.
Afterwards each gate drives its pin through a clock buffer of its own (BUFx6f
to BUFx16f), gate and buffer are placed at the pin, and the gate is hung on an
ungated net of its domain's tree. The buffer is needed because each clock pin
loads its driver with 25 fF, as much as some fifty flops. An ICGx2 alone
cannot drive that load within sign-off's 60 ps clock slew, and its delay into
it would put the pin about 60 ps late (``design_review.rst``, I1). Hung
directly on the nearest flop leaf without a buffer in run ``cts-12taps``, the
register files of clk_h arrived up to 80 ps after the mean of their domain,
and the clk_h skew was 92 ps.

Each gate's enable comes from registers of its domain, or for the FIFO's
read side from ``fmt_ready`` through the prefetch logic. The gate is clocked
ahead of those registers by the delay of the gate and its buffer, since the
pin and not the gate is brought to the mean, so the gating check has most of
a clk_h cycle.

Up to release 4.0 the register files' clocks were not gated. Both pins of a
register file were disconnected before the tree was built and then took a
leaf buffer of their own beside the pins, at first a BUFx12f fed from the net
that fed the nearest flop leaf, or from the net ahead of it where that leaf
was a synthesis clock gate.

In release 1.1 the leaves stayed there, and the register files were the
earliest and the latest sinks of clk_h and clk_q at both corners. At SS those
of clk_h spread from 207.0 ps (``u_surv_ram1``) to 254.9 ps (``u_surv_ram3``)
about a domain mean of 236.2 ps, and those of clk_q from 211.0 ps
(``u_hist_ram0``) to 250.8 ps (``u_hist_ram1``) about 237.3 ps
(``signoff-11``). The gated branches also end at different depths. In the
first release 2.0 layout (run ``layout-20-shift``) the earliest clk_h flops
(``u_detector.level_copy``, 209.2 ps) sat behind a clock gate fed from the
second level of the tree and a BUFx16f, and the latest (``u_delay.pair_y``,
247.8 ps) behind a gate two BUFx6f levels down and a BUFx8. The register file
leaves of clk_h ended anywhere from 209.4 to 248.9 ps, and clk_h lay +19.0 and
-20.8 ps about its mean, outside the clock plan (Measurement).

The tree is therefore evened out and its sinks are then brought to their
domain's mean, at SS on placement estimates, in two passes:

#. Each gate in turn is tried on the leaves of the three flops nearest its
   pin and on up to three buffered levels above each, with its buffer in four
   sizes (BUFx6f, BUFx8, BUFx12f and BUFx16f). The gate and its buffer are two
   stages where a flop's leaf is one, so the chosen net usually lies a level
   or two above the flops' leaf. In the first pass each gate keeps the net and
   size that put its pin nearest the domain's mean.
#. Every leaf of clk_1x, clk_h and clk_q whose sinks lie more than 15 ps from
   the domain's mean takes the buffer size that brings them nearest to it.
#. In the second pass, with every pin near the mean, each gate keeps the net
   and size that leave its domain's sinks closest to the mean. Between choices
   within 0.5 ps of each other, the one that puts the pin nearer the mean is
   kept.
#. The drivers of the nets that carry gates take the size that keeps their
   whole domain closest to its mean, since the gates' load slows every sink
   below them.

Each choice is printed in the stage log as a line starting ``cts:``. Where
the pins of release 5.1's routed block lie is given under Results.

Release 2.0 brought its register file leaves to the mean in the same way, in
one pass, with each leaf tried on the nearest flop leaf's net and the one or
two buffered levels above it in five sizes (BUFx4 to BUFx16f). In the build of
``layout-20`` the flop-leaf step resized five clk_h flop leaves, the
leaf of ``u_dly_ram1`` (BUFx12f to BUFx8) and one clk_1x leaf, and four more
outlying leaves kept their size. The log then gives clk_1x within 15.5 ps of
its mean, clk_h within 19.4 ps and clk_q within 16.2 ps. The register file
leaves of release 2.0 came out as follows (arrivals on the final extraction,
by the timer on ``6_final.odb`` and ``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - register file
     - domain
     - levels
     - leaf buffer
     - SS (ps)
     - FF (ps)
   * - ``u_delay.u_dly_ram0``
     - clk_h
     - 4
     - BUFx16f
     - 251.2
     - 158.0
   * - ``u_delay.u_dly_ram1``
     - clk_h
     - 3
     - BUFx8
     - 232.5
     - 141.5
   * - ``u_detector.u_surv_ram0``
     - clk_h
     - 2
     - BUFx4
     - 221.6
     - 133.4
   * - ``u_detector.u_surv_ram1``
     - clk_h
     - 3
     - BUFx16f
     - 218.1
     - 141.5
   * - ``u_detector.u_surv_ram2``
     - clk_h
     - 3
     - BUFx16f
     - 220.6
     - 144.1
   * - ``u_detector.u_surv_ram3``
     - clk_h
     - 3
     - BUFx16f
     - 219.1
     - 141.8
   * - ``u_levels.u_hist_ram0``
     - clk_q
     - 4
     - BUFx16f
     - 239.1
     - 151.8
   * - ``u_levels.u_hist_ram1``
     - clk_q
     - 4
     - BUFx12f
     - 241.7
     - 153.1
   * - ``u_output.u_fifo_ram``
     - clk_q
     - 3
     - BUFx12f
     - 210.3
     - 134.9

In release 2.0 the domain means are 234.6 ps (clk_h) and 228.9 ps (clk_q) at
SS, and 147.1 ps and 142.9 ps at FF. Note that the leaves level the register
files against the domain as a whole, not each against its own neighbours. At
SS the earliest sinks of clk_h and clk_q and the latest of clk_h are still
register files, but every domain lies within 20 ps of its mean (Results,
Release 2.0). On the
layout of release 3.0 (``clock-30``) the means of clk_h and clk_q are 247.1
and 240.8 ps at SS, and 152.7 and 148.8 ps at FF.

Settings alone did not bring clk_h inside the plan (run ``clock-20``). A tree
built without timing, skew limits of 52 or 20 ps for the tree builder, and
evening out to a 20 ps limit either left clk_h more than 20 ps from its mean
or took its skew over 80 ps. Bringing the sinks to the mean costs some setup.
The flow's worst setup at SS fell from +39.8 to +29.4 ps (clk_1x), and 115
more instances were placed.

A late register file costs hold margin on its inputs (their view asks for
50 ps of hold), and the hold repair at the fast corner covers it. The worst
hold into a register file at FF in release 1.1 (``signoff-11``) was +18.4 ps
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
   * - sinks to the mean
     - register file gate nets
     - leaves of the three flops nearest the pin, up to three levels above
   * - sinks to the mean
     - register file pin buffer sizes
     - BUFx6f to BUFx16f
   * - sinks to the mean
     - flop leaves resized, sinks from the domain's mean
     - over 15 ps
   * - sinks to the mean
     - drivers of the nets that carry gates
     - resized for the whole domain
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
The tree is then evened out and its sinks brought to the mean (Register
files). Repair then runs in functional mode at the slow corner (SS) in the same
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
either history RAM. In release 1.1 (``signoff-11``) the worst hold at FF
into the history RAMs was +21.5 ps
(``u_levels.u_hist_ram0.u_macro/raddr_in[0]``, from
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
these arrivals over all its flops, lock-up latches and register file clock
pins. The clock gates are left out: those of the generator sit at the root by
design, and each gate of synthesis or of a register file is only a stage on
the way to its registers. For
the skew between clocks the script takes the worst setup path into every
endpoint of each directed crossing, and reports the capture register's
arrival minus the launch register's.

The script also checks the clock plan, which is tighter than the
requirements. Every sink of a domain must lie within 20 ps of the domain's
mean. For each domain the mean is also taken over its registers that exchange
data with another domain (the launch and capture registers of the paths
above), and these means must lie within 40 ps of one another. The report
prints the earliest and the latest three sinks of each domain by name, for
tracing a spread. It also lists the 18 register file clock pins, each with its
arrival, its offset from the domain's mean and its slew, and holds them in
the plan like every other sink. Up to release 4.0 its table of register file
clocks counted one pin per register file. The limits are:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - source
   * - insertion delay, port to sink, clk_1x
     - 350 ps
     - requirements
   * - insertion delay, port to sink, clk_h and clk_q
     - 420 ps
     - requirements
   * - skew within each domain
     - 80 ps
     - requirements
   * - skew between clk_1x, clk_h and clk_q at registers that exchange data
     - 80 ps
     - requirements
   * - sinks about their domain's mean
     - within 20 ps
     - clock plan
   * - means of two domains at registers that exchange data
     - within 40 ps
     - clock plan

A figure over a limit of the requirements, or a count of register file
clock pins other than 18, makes the script print ``clock_report: FAIL``, and a layout
outside the plan makes it print ``clock_plan: miss`` with the domains and
figures that missed. A flow stage
only prints the report. Run alone, the script exits with 1 on either. The
placed database, which has no tree, fails it on every figure. Release 1.1's
routed block (rebuilt from ``31be9a9``, run ``rebuild-1.1``) fails on the
plan, with clk_h +18.7/-29.2 ps and clk_q +13.5/-26.4 ps about their means,
and those of release 2.0 and release 3.0 (``clock-30``) pass. On the placed
database of ``signoff-8``'s build, with placement estimates, clk_1x arrives
at up to 3.11 ns.

Shift mode
----------

In shift mode clk_scan enters through its port buffer and the test muxes of
clk_1x and clk_ring and, with scan_en high, passes the clock gates of the
generator, of synthesis and of the register files, so every register runs on
it. The clk_ring branch has its own mux and two levels of buffers, against the
mux, the gate of clk_h or clk_q and three or four levels of the others, so its
registers are clocked earlier. Sign-off's shift-mode timing of release 1.1 (``signoff-11``) gives
these arrivals at SS (the sink lines of its ``timing/shift/SS/sta.tsv``),
grouped by the functional clock of each register, the lock-up latches
included:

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

``make clock-report`` on the routed block of release 5.1 (``layout-51``'s
build) measures the routed trees with extracted parasitics, the 18 register
file clock pins included. Both corners pass the limits and meet the plan. The
north-south outline of the same run meets the plan at both corners as well.
The late insertion delay spreads over these ranges, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - limit
     - SS
     - FF
   * - clk_1x
     - 350
     - 227.1 to 244.0
     - 139.6 to 148.1
   * - clk_h
     - 420
     - 226.4 to 251.1
     - 142.1 to 156.1
   * - clk_q
     - 420
     - 225.3 to 255.1
     - 137.4 to 160.8

At SS the register file pins lie within -5.3 to +10.9 ps of their domain's
mean (limit 20 ps), with slews of 21.5 to 37.1 ps, inside sign-off's clock
slew limit. The clock edges at the pins are checked against their ports'
enabled cycles by ``make rf-clocks`` (``design_review.rst``, power recovery).

Release 3.0
~~~~~~~~~~~

``make clock-report`` on the routed database of release 3.0 (``layout-30``'s
build, ``REPORT_DB=build/flow/6_final.odb``,
``REPORT_SPEF=build/flow/6_final.spef``, run ``clock-30``) measures the routed
trees with extracted parasitics. Without ``REPORT_SPEF`` the report takes
placement estimates for this database, since no global routes are saved
beside it. The layout is closed at clk_1x 0.9 ns and serves both speed grades,
and its clock figures are the same for either. Both corners pass the limits
and meet the plan.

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
     - 238.6 / 244.3 / 255.7
     - 144.9 / 150.1 / 158.7
   * - clk_h
     - 420
     - 1,966
     - 231.6 / 247.1 / 259.5
     - 143.0 / 152.7 / 160.3
   * - clk_q
     - 420
     - 5,317
     - 229.9 / 240.8 / 256.5
     - 141.4 / 148.8 / 157.0

Skew within each domain (limit 80 ps) and the earliest and latest sink about
the domain's mean at SS (limit 20 ps), in ps:

.. list-table::
   :header-rows: 1

   * - domain
     - skew, SS
     - skew, FF
     - SS, about the mean
   * - clk_1x
     - 17.2
     - 13.8
     - -5.8 / +11.4
   * - clk_h
     - 28.0
     - 17.2
     - -15.5 / +12.4
   * - clk_q
     - 26.6
     - 15.6
     - -10.9 / +15.8

At FF every sink lies within 9.6 ps of its domain's mean. The means over the
registers that exchange data with another domain lie within 7.4 ps of one
another at SS and 3.6 ps at FF (limit 40 ps). The largest capture-minus-launch
difference of a crossing is 17.9 ps at SS, on clk_h to clk_q, and 11.5 ps at
FF (limit 80 ps).

The routed database of ``layout-30`` holds 50,406 instances, 6,242 of them
SLVT (12.4%, limit 35%).

Against releases 2.0 (``signoff-20``'s build) and 1.1 (run ``rebuild-1.1``,
which gives the figures of ``signoff-11``) the domains compare at SS as
follows, in ps:

.. list-table::
   :header-rows: 1

   * - domain
     - skew, release 1.1
     - about the mean, release 1.1
     - skew, release 2.0
     - about the mean, release 2.0
     - skew, release 3.0
     - about the mean, release 3.0
   * - clk_1x
     - 22.8
     - -9.9 / +12.9
     - 21.3
     - -8.3 / +13.0
     - 17.2
     - -5.8 / +11.4
   * - clk_h
     - 47.9
     - -29.2 / +18.7
     - 33.1
     - -16.4 / +16.7
     - 28.0
     - -15.5 / +12.4
   * - clk_q
     - 39.8
     - -26.4 / +13.5
     - 34.1
     - -18.6 / +15.4
     - 26.6
     - -10.9 / +15.8

Release 2.0
~~~~~~~~~~~

The same report on the routed database of release 2.0 (``layout-20``'s build,
signed off as ``signoff-20``) passes the limits and meets the plan at both
corners, with these figures.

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
     - 214.9 / 223.2 / 236.2
     - 129.5 / 135.7 / 144.2
   * - clk_h
     - 420
     - 1,966
     - 218.1 / 234.6 / 251.2
     - 133.4 / 147.1 / 160.2
   * - clk_q
     - 420
     - 5,317
     - 210.3 / 228.9 / 244.4
     - 133.8 / 142.9 / 153.1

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
     - 21.3
     - 14.7
   * - clk_h
     -
     - 33.1
     - 26.8
   * - clk_q
     -
     - 34.1
     - 19.3
   * - clk_1x to clk_h
     - 41
     - 17.8
     - 16.7
   * - clk_1x to clk_q
     - 3
     - 1.5
     - 5.1
   * - clk_h to clk_1x
     - 1
     - 13.8
     - 8.6
   * - clk_h to clk_q
     - 158
     - 35.5
     - 16.9
   * - clk_q to clk_1x
     - 122
     - 6.4
     - 3.7
   * - clk_q to clk_h
     - 640
     - 27.0
     - 21.4

The one path from clk_h to clk_1x is the scan path from the lock-up latch of
chain 1 to the next flop of its chain, which functional mode times as well
and the crossing table lists apart (integration notes, Crossings). The mean
gap between launch and capture is at most 17.8 ps, on clk_h to clk_q at SS,
where the capture register is clocked earlier.

Clock plan, in ps (earliest and latest sink about the domain's mean, limit
20 ps, and the domain's mean over its registers that exchange data, with
their number):

.. list-table::
   :header-rows: 1

   * - domain
     - SS, about the mean
     - SS, exchange mean
     - FF, about the mean
     - FF, exchange mean
   * - clk_1x
     - -8.3 / +13.0
     - 223.0 (154)
     - -6.3 / +8.5
     - 135.9 (154)
   * - clk_h
     - -16.4 / +16.7
     - 240.2 (723)
     - -13.8 / +13.0
     - 151.8 (723)
   * - clk_q
     - -18.6 / +15.4
     - 228.8 (738)
     - -9.1 / +10.2
     - 141.9 (738)

The exchange means differ by at most 17.2 ps at SS (clk_1x and clk_h) and
16.0 ps at FF (limit 40 ps).

Over the flops and lock-up latches alone the spread at SS is 28.3 ps on clk_h
(221.5 to 249.8 ps) and 30.8 ps on clk_q (213.5 to 244.4 ps), by the timer on
the same database and SPEF. The register files still set the earliest end of
both domains and the latest end of clk_h (Register files), and in release 1.1
the flops alone spread 29.4 ps on clk_h and 26.7 ps on clk_q.

The routed database holds 49,604 instances besides fill and taps, 4,476 of
them SLVT (9.0%, limit 35%).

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
(``signoff-20``). Both prove the clock and edge of every register equal, the
3,625 behind the synthesis clock gates included. Part of the comparison with
the RTL rests on random cycles rather than proof.
