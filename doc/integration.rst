Integration
===========

Zanzibar-PRML is handed to chip integration as one hardened block,
``zanzibar_prml``, of 190.08 x 97.20 um in ASAP7, or as its north-south
derivative of 97.20 x 190.08 um, the same cell in a tall slot (North-south
derivative). The SoC places four copies,
one for each pickup beam. Inside, the block is one flat level with nine
register-file macros, and all three synchronous clocks (clk_1x, clk_h, clk_q)
are made on the block from the clk_1x port. Each copy therefore needs one
clk_1x, one clk_ring, its ADC and formatter ports and its place on the
register ring.

Releases
--------

Release 3.0 keeps release 2.0's RTL and adds a speed grade with clk_1x at
0.9 ns (1.11 GHz), clk_h at 1.8 ns and clk_q at 3.6 ns. One layout, closed at
0.9 ns (run ``layout-30``), serves both grades. It is signed off at 1.0 ns
under ``signoff/zanzibar_prml.toml`` and at 0.9 ns under
``signoff/zanzibar_prml_fast.toml`` (run ``signoff-30-fast``). Nothing that
configures the block changes. The grade draws more power, which leaves the
SoC's grid a smaller share of the supply drop (Power).

Release 2.0 contains the fixes of findings F1 to F4 in its RTL
(``design_review.rst``) and is signed off on its own layout (``signoff-20``,
rebuilt in ``signoff-21``). The figures in this document are release 3.0's
where they name one of its runs (``layout-30``, ``clock-30``,
``power-30-block``, ``signoff-30-fast``), release 2.0's where they name one of
release 2.0's runs or views, and release 1.1's (``signoff-11``) where they say
so.

One change of release 2.0 reaches the software that configures the block.
After rst_n and after each clk_q soft reset, writes to clk_q registers,
TARGET and clk_q snapshots are refused until the level fill has ended,
within 600 ns of the clk_q release (``interface.rst``, Configuration
transfer). Bring-up software reads SNAP until bit 10 is clear, or repeats a
write whose reply is refused. Release 1.1 took these writes during the fill.

Release 1.2 made the same fixes in metal alone on release 1.1's block, with
the same outline, pins, pin order, cells and placement (``runs/eco.rst``).
Its hand-off was the same set of files, with the LEF's blockages, the timing
models and the parasitics following the changed wiring. Its models held no
more slack than the flat block at any port, at least 1.68 ps less (setup)
and 4.73 ps less (hold) at SS and FF. It is rebuilt from commit ``fc01c28``.

Views
-----

``make views`` writes the hand-off of the finished database
(``build/flow/6_final.odb``) into ``build/flow/views/``, and the folder holds
all that chip integration receives. Each corner and each mode is written in a
session of its own, with only that corner's libraries loaded, so that the fast
view keeps the fast clock-to-output. The two modes cannot share a session
because they hold the test ports in opposite states. The crossing tables and
the layout are made by ``make crossing-table`` and ``make gds`` and copied
into the folder with their own times. Release 2.0's folder was written by
``make signoff`` in run ``signoff-21``, whose layout files are byte for byte
those of the signed-off run ``signoff-20``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner and mode
     - target
     - run
   * - ``zanzibar_prml.lef``
     - abstract: outline, signal pins, M8 supply straps, blockages
     - every corner and mode
     - ``make views``
     - routed database of ``signoff-21``
   * - ``zanzibar_prml.v``
     - netlist, without fillers and taps
     - every corner and mode
     - ``make views``
     - routed database of ``signoff-21``
   * - ``zanzibar_prml_SS.lib``, ``zanzibar_prml_FF.lib``
     - timing model
     - SS and FF, functional
     - ``make views``
     - routed database of ``signoff-21``
   * - ``zanzibar_prml_SS.spef``, ``zanzibar_prml_FF.spef``
     - parasitics extracted with the platform's RC rules, for flat timing
     - SS and FF
     - ``make views``
     - routed database of ``signoff-21``
   * - ``zanzibar_prml_func_SS.sdc``, ``zanzibar_prml_func_FF.sdc``
     - the functional constraints as read for the model, with the port
       budgets resolved to their reference registers
     - SS and FF, functional
     - ``make views``
     - routed database of ``signoff-21``
   * - ``zanzibar_prml_shift_SS.sdc``, ``zanzibar_prml_shift_FF.sdc``
     - the shift constraints (clk_scan, the scan port budgets, the case
       analysis), resolved in the same way
     - SS and FF, shift
     - ``make views``
     - routed database of ``signoff-21``
   * - ``crossing_table_SS.rst``, ``crossing_table_FF.rst``
     - the crossing table (section Crossings)
     - SS and FF, functional
     - ``make crossing-table``
     - routed database of ``signoff-21``
   * - ``zanzibar_prml.gds``
     - layout, with the standard cells merged in and the register files as
       empty cells, since the kit has no layout for them
     - every corner and mode
     - ``make gds``
     - routed database of ``signoff-21``

The constraints of both modes are read without their ``set_driving_cell``
lines. A model counts the driving cell into every arc, the clock ports' too,
and the SoC supplies the real drivers in either mode. The models leave out the
exceptions that end on ports (the bounds on ``scan_out``), so ``scan_out``
carries clock-to-output arcs from clk_1x that mean nothing in functional
mode. Shift mode has no model, and its SDC files are the only shift views.

From release 3.0 the block has a second speed grade, with clk_1x at 0.9 ns
instead of 1.0 ns, on the same layout. The files above are the block's. The
0.9 ns grade adds its own constraints and crossing tables, written in
sessions of their own from the same database
(``zanzibar_prml_fast_func_SS.sdc``, ``zanzibar_prml_fast_func_FF.sdc``,
``zanzibar_prml_fast_shift_SS.sdc``, ``zanzibar_prml_fast_shift_FF.sdc``,
``crossing_table_fast_SS.rst`` and ``crossing_table_fast_FF.rst``). The
layout, abstract, netlist, models and parasitics serve both grades. The view
check runs once for each grade and corner. It holds each model to the flat
block under that grade's functional SDC, and it fails when a grade's file is
missing or when its SDC gives clk_1x another period or setup uncertainty
than the grade's (clk_h and clk_q at two and four times the uncertainty).

The north-south derivative is handed off in a folder of its own,
``build/flow_ns/views/``, written by ``make OUTLINE=ns views`` from
``build/flow_ns/6_final.odb``. It holds the same files, each named after
``zanzibar_prml_ns`` where the block's are named after ``zanzibar_prml``, and
after ``crossing_table_ns`` where the block's are named after
``crossing_table`` (``zanzibar_prml_ns_SS.lib``,
``zanzibar_prml_ns_fast_shift_FF.sdc``, ``crossing_table_ns_fast_SS.rst``).
Only the file names and the models' library names (``zanzibar_prml_ns_SS``)
change. The cell in the abstract, the models, the netlist and the GDS is
``zanzibar_prml`` in both folders, because an SoC takes one outline and
instantiates it under the block's name. The Makefile gives every
session and check the base name and the grade's tag, so the block's files
are written exactly as before.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in the functional session of
its corner, on the parasitics extracted there, and ``flow/views.tcl`` then
corrects its port arcs. The writer puts the derates of the constraints into the
setup and hold arcs but not into the clock-to-output arcs, and it gives the
clock tree arcs the nominal insertion of the clock pin. A top at an ideal
clock takes that insertion off the port arcs, the least of it for setup and
the most for hold. The port budgets, however, count from a register that may
arrive anywhere between the earliest and the latest derated insertion. A
model as written therefore reads more slack than the flat block at every
port. On the views of release 1.0 (``signoff-8``) the excess reached 44.3 ps
of hold (adc_data, SS), 45.6 ps of setup on fmt_valid (SS) and 182.2 ps of
setup on rst_n (SS). The corrections are listed below, with the insertion
taken from the model's own clock tree arcs at a rising edge and the smallest
slew.

.. list-table::
   :header-rows: 1

   * - arcs
     - correction
   * - clock-to-output, late
     - times the late derate, plus the most insertion less the earliest
       derated one
   * - clock-to-output, early
     - times the early derate, less the latest derated insertion over the
       least one
   * - setup
     - plus the latest derated insertion over the least one
   * - hold
     - plus the most insertion less the earliest derated one
   * - setup of an input bounded only by a maximum delay without clock
       latency (rst_n)
     - plus the whole latest derated insertion, since the top takes nothing
       off at such a path

The derated insertions are counted two points past the derates (1.07 and
0.93 for 1.05 and 0.95), because OpenSTA reads the late arrivals behind the
clock muxes up to 1.8% later than the place-and-route timer. That allowance
was found on the database of release 1.0 (``runs/views.rst``).

The check of ``make views`` times the model against the flat block in OpenSTA
at each corner. The view netlist with the SPEF of the corner, and the model at
a test top with the block's ports, are both read under the functional SDC of
the corner. At the test top the clocks are ideal, the clocks generated in the
block start at the clk_1x port and the derates are left off, since the model's
arcs carry them. The worst setup and hold slack of every port bit are paired
by the clock at the register end, and the check fails if the model reads more
than 0.01 ps (the resolution of its tables) above the flat block, or has no
path where the flat block has one. On release 2.0's views (``signoff-21``'s
build, ``views/logs/check_views_SS.log`` and ``_FF.log``) the model reads at
least this much less slack than the flat block at every port, at the ports
named:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - 2.99 (ring_in_data[6])
     - 6.71 (ring_in_valid)
   * - FF
     - 3.42 (ring_in_data[6])
     - 4.40 (ring_in_data[3])

Elsewhere in the same logs the model reads up to 63.0 ps less at the
formatter port (fmt_data and fmt_valid hold at SS) and 70.6 ps less on rst_n
at SS, which is the cost of a model that holds for any reference register.
The setup of ``scan_out`` reads up to 56.2 ps less (``scan_out[4]``, SS), on
the clk_1x arcs that mean nothing in functional mode.

After writing them, ``make views`` reads both models in the timer and the
abstract in the database and checks them against the top level's port list:
every port bit has a pin of the right direction in each, every data port of
the functional mode has its setup and hold or clock-to-output arcs, and every
pin lies on the edge that the outline's pin regions give it
(``pin_regions`` in ``flow/outline_block.tcl`` or ``flow/outline_ns.tcl``). The same
check then fails the hand-off on any of the following:

- a file of the table that is missing or older than the database
- a file in the folder that is not in the table
- an SDC file that sources a file or names an absolute path
- a bit of ``scan_in`` or ``scan_out`` without a minimum and a maximum input
  or output delay on clk_scan in the shift SDC of its corner
- a crossing table that is not the passing table of its corner and database
- a port bit at which the model of the corner reads more setup or hold slack
  than the flat block (section Timing models)

``make check-views`` runs the check on the folder as it stands, without
rebuilding anything. On release 2.0's views (``signoff-21``) the check of
``make views`` passed at SS and FF: the models and the abstract match the 67
port bits of the top, all 16 scan port bits have shift budgets on clk_scan,
and the model reads no more slack than the flat block at any of the 99 port
slacks.

The same rules run on any saved database. For the global-routed database of
run ``cts-12taps`` they were run as::

    make views crossing-table BUILD=build/cts VIEWS_DB=build/cts/5_2_groute_hold.odb \
      -o build/cts/5_2_groute_hold.odb

A database without detailed routes has nothing to extract, so its SPEF and
models take the global-route estimate, and the log says so. Its hand-off has
no layout.

Ports and budgets
-----------------

The ports, their edges and their protocols are specified in the interface
specification (Zanzibar-PRML interface, section Ports). Their budgets stand in
the functional and shift constraints. Every budget counts from the mean clock
arrival at the block's port registers, because the AFE and the formatter
balance their own clocks against the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay (ns)
     - output delay (ns)
   * - adc_data, div_sync
     - west
     - clk_1x
     - 0 to 0.45
     -
   * - fmt_ready
     - east
     - clk_q
     - 0 to 1.8
     -
   * - fmt_data, fmt_valid
     - east
     - clk_q
     -
     - 0 to 1.6
   * - ring_in_data, ring_in_valid
     - south
     - clk_ring
     - 0 to 10
     -
   * - ring_out_data, ring_out_valid
     - south
     - clk_ring
     -
     - 0 to 10
   * - scan_in
     - south
     - clk_scan, shift mode
     - 0 to 2
     -
   * - scan_out
     - south
     - clk_scan, shift mode
     -
     - 0 to 2

The constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every
output with 5 fF. rst_n is asynchronous and reaches only the reset
synchronizers, within 1 ns of the pin. scan_mode is static, 0 in functional
mode.

The block has no clk_q port. The model relates fmt_data, fmt_valid and
fmt_ready to clk_1x, and their arcs count from the clk_1x edge that is a clk_q
edge (every fourth edge, in the phase that div_sync sets). The SoC must time
the formatter port against that edge. A timer that pairs these arcs with the
nearest clk_1x edge takes a 1 ns window where the port has 4 ns.

Formatter port
--------------

fmt_data, fmt_valid and fmt_ready are clk_q signals inside the block, and the
formatter's quarter-rate clock runs in clk_q's phase.

Phase
~~~~~

With ``k_s`` the clk_1x edge on which the block's div_sync port register first
captures 1, clk_q rises on clk_1x edge ``k_s + 8`` and on every fourth edge
after it. The clk_q edges are therefore the clk_1x edges congruent to ``k_s``
modulo 4, and the formatter's clock must rise on exactly those. The SoC gets
this by launching the rising edge of div_sync from a clk_1x register on the
clk_1x edge before a rising edge of the formatter clock, within the 0.45 ns
input budget, so that ``k_s`` is itself a formatter edge. A div_sync launched
by the formatter clock is captured one clk_1x edge after a formatter edge and
puts clk_q one clk_1x period late. Once the phase is set, every later div_sync
launched the same way finds it aligned and changes nothing.

``make div-sync`` shows the phase on the RTL and on the routed netlist, at
zero delay and with the routed delays at SS and FF (``runs/div_sync.rst``). On
the build of ``signoff-21`` it passes for each of the four counter values
after ``k_s``: the first clk_q rise of the new phase is on ``k_s + 8`` and the
next 100 follow on every fourth edge. Every change of fmt_data and fmt_valid
comes at most 0.454 ns (SS) and 0.231 ns (FF) after the clk_1x edge of a clk_q
rise, before the next clk_1x edge. On the build of ``signoff-8`` (release 1.0)
the same runs gave 0.429 ns and 0.218 ns, and run ``div-sync-1`` on the build
of ``signoff-4`` gave 0.452 ns at SS.

Constraints
~~~~~~~~~~~

The SoC times the port with four multicycle lines, written here for the
block's instance ``u_prml`` and a formatter clock ``clk_fmt`` that is
generated from clk_1x with its rising edges on the clk_q edges. The SoC puts
in its own names. The multicycle lines are kept in
``tests/soc/formatter_port.sdc``, and the clock of the test top in
``tests/soc/soc_clocks.sdc``::

    create_generated_clock -name clk_fmt -source [get_ports clk_1x] -edges {1 2 9} [get_pins u_fmt_clock/u_fmt_gate/GCLK]

    set_multicycle_path -setup -start 4 -from [get_clocks clk_1x] -through [get_pins {u_prml/fmt_data[*] u_prml/fmt_valid}] -to [get_clocks clk_fmt]
    set_multicycle_path -hold -start 3 -from [get_clocks clk_1x] -through [get_pins {u_prml/fmt_data[*] u_prml/fmt_valid}] -to [get_clocks clk_fmt]
    set_multicycle_path -setup -end 4 -from [get_clocks clk_fmt] -through [get_pins u_prml/fmt_ready] -to [get_clocks clk_1x]
    set_multicycle_path -hold -end 3 -from [get_clocks clk_fmt] -through [get_pins u_prml/fmt_ready] -to [get_clocks clk_1x]

.. list-table::
   :header-rows: 1

   * - line
     - setup window / hold relation
     - reason
   * - ``-setup -start 4``, fmt_data and fmt_valid
     - 4 ns
     - The block launches them only on clk_1x edges that are clk_q edges.
       The multiplier counts launch periods, so the launch moves from the
       clk_1x edge 1 ns before the capturing clk_fmt edge back to the clk_fmt
       edge 4 ns before it.
   * - ``-hold -start 3``, fmt_data and fmt_valid
     - 0 ns
     - Without it the hold check follows the setup launch and takes the
       clk_1x edge after it, 3 ns before the capture. The next launch is four
       clk_1x edges later, so hold is checked at the launching edge itself.
   * - ``-setup -end 4``, fmt_ready
     - 4 ns
     - The block takes fmt_ready only on clk_q edges. The multiplier counts
       capture periods, so the capture moves from the clk_1x edge 1 ns after
       the launching clk_fmt edge to the clk_q edge 4 ns after it.
   * - ``-hold -end 3``, fmt_ready
     - 0 ns
     - The block takes nothing on the three clk_1x edges between, so hold
       returns from 3 ns to the clk_1x edge of the launch.

The two setup lines need their hold lines. With the setup lines alone every
port fails hold by 2.87 to 2.99 ns (``make soc-port`` on release 2.0's
views, ``signoff-21``). With ``-end`` in place of ``-start`` on the first
line the window is 13 ns (run ``soc-port-1``, ``runs/soc_port.rst``).

Timing through the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``make soc-port`` reads the SS and FF models, one corner a session, at two
test tops in ``tests/soc/``. One takes the port into clk_fmt registers, the
other puts the block's formatter budgets on its own pins, and both make
clk_fmt from clk_1x with a counter and a clock gate. With the four lines every
port is timed over 4 ns for setup and 0 ns for hold at both corners, with
positive slack. On release 2.0's views (``signoff-21``) the lowest are
fmt_data hold, +12.4 ps at FF at the top with the clk_fmt registers, fmt_ready
hold, +13.6 ps at FF at the budget top, and fmt_ready setup, +643.7 ps at SS
at the budget top. The corrected views of release 1.0 (``signoff-8``) gave
+13.2 ps for fmt_data hold and +1070.0 ps for fmt_ready setup.

The model's arcs allow every line. All port arcs are rising-edge arcs of
clk_1x (clock-to-output on fmt_data and fmt_valid, setup and hold on
fmt_ready), so the clocks and the ``-through`` pins select them and nothing
else. Three properties of the model bear on the port:

* The late clock-to-output arc of fmt_valid (628 ps rising and 637 ps falling
  at SS, at the smallest slew and load) is about 2.1 times the early one (308
  ps rising, 302 ps falling), in the SS model of release 2.0's views
  (``signoff-21``). Its path starts at the clk_q reset synchronizer
  (``u_rstgen.u_sync_q.u_stage2``) and runs through the reset tree to the gate
  that forms fmt_valid. It is launched on a clk_q edge too, so the lines hold
  for it.
* fmt_valid also falls as soon as rst_n is asserted, at no clock edge. The
  model has no arc from rst_n to fmt_valid, so the SoC's timing does not see
  that fall, and the formatter must not take the port while rst_n is low.
* At an ideal clock OpenSTA treats the model's clock tree path arcs as the
  block's clock network. It takes them off the clock-to-output arcs and moves
  the fmt_ready checks by them, so the block's port registers are clocked at
  the clk_1x pin time. The test tops therefore stand for an SoC whose clk_fmt
  tree is balanced against the block's insertion delay.

Under the same budgets the model reads less slack than the flat block at
every formatter port. On release 2.0's views (``signoff-21``) it reads, at SS,
47.8 ps less for fmt_valid setup and 63.0 ps less for fmt_valid hold (section
Timing models).

Clock insertion
---------------

The SoC balances the AFE's and the formatter's clocks against the block's
insertion delay, from the clk_1x pin to the registers. The requirements limit
it to 350 ps on clk_1x and 420 ps on clk_h and clk_q. Both speed grades share
one layout and therefore one insertion delay. The figures below are late
arrivals of the rising edge from ``make clock-report`` on the routed database
with its extracted SPEF (``6_final.odb``, ``6_final.spef``), of release 3.0
(``layout-30``'s build, run ``clock-30``) and of release 2.0
(``signoff-20``'s build). They count from the clk_1x port with the driving
cell of the constraints, and the sinks include the register files and the
lock-up latches, whose numbers are the same in both releases.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - release 3.0, SS min / mean / max (ps)
     - release 3.0, FF min / mean / max (ps)
     - release 2.0, SS min / mean / max (ps)
     - release 2.0, FF min / mean / max (ps)
   * - clk_1x
     - 1,264
     - 238.6 / 244.3 / 255.7
     - 144.9 / 150.1 / 158.7
     - 214.9 / 223.2 / 236.2
     - 129.5 / 135.7 / 144.2
   * - clk_h
     - 1,966
     - 231.6 / 247.1 / 259.5
     - 143.0 / 152.7 / 160.3
     - 218.1 / 234.6 / 251.2
     - 133.4 / 147.1 / 160.2
   * - clk_q
     - 5,317
     - 229.9 / 240.8 / 256.5
     - 141.4 / 148.8 / 157.0
     - 210.3 / 228.9 / 244.4
     - 133.8 / 142.9 / 153.1

The domain means of release 3.0 lie 12 to 21 ps later at SS than release
2.0's. Every sink lies within 20 ps of its domain's mean at both corners in
both releases, and in release 3.0 within 15.8 ps at SS and 9.6 ps at FF. In
release 2.0 the earliest sinks of clk_h and clk_q and the latest of clk_h
were register files at SS (Clock tree, Register files).

The models carry the clock network as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins. These count from the pin,
without a driving cell and without the derates, and are not the arrivals
above. For a rising edge at an input transition of 0 to 40 ps release 2.0's
views (``signoff-21``) give:

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS min / max (ps)
     - FF min / max (ps)
   * - clk_1x
     - 174.9 to 183.3 / 224.8 to 233.1
     - 109.5 to 115.0 / 145.7 to 151.2
   * - clk_ring
     - 94.8 to 103.1 / 108.3 to 116.6
     - 63.1 to 68.6 / 71.7 to 77.2

The falling-edge arcs are up to 8.8 ps longer over the same range.

Sign-off's figure ``clock_skew_ns`` (113.8 ps in ``signoff-20``) is not a skew
between registers that exchange data. It is the spread of clk_scan over every
register in shift mode at SS, from the clk_ring branch to the later branches
(Clock tree, Shift mode). In functional mode each clock spreads over at most
28.0 ps in release 3.0 (clk_h, SS, register files included, ``clock-30``)
and 34.1 ps in release 2.0 (clk_q, SS) in the clock reports above.

Crossings
---------

Every path between clk_1x, clk_h and clk_q is a single-cycle path between
registers. None is false or multicycle, and no exception of the constraints
reaches one. ``make crossing-table`` lists, for each of the six directed
relations and each corner, the number of endpoints, the worst setup and hold
slack, the setup window of the worst path, and the exceptions that reach the
relation. It fails when an exception reaches one, when a window is not one
period of the faster clock, or when a slack is negative. The tables are made
for each speed grade, and the windows follow its clk_1x period (0.9 and
1.8 ns at the 0.9 ns grade). Setup counts
recovery and hold counts removal, so the reset synchronizers are included.

A scan chain that changes clock branch does so through a lock-up latch
(Clock tree, Shift mode), and functional mode times the path from the latch
to the next flop as well. That path opens half a cycle late and only ever
carries scan data, so the table lists it apart and holds it to its slack
alone.

The figures below are from ``make crossing-table`` on the routed database of
``signoff-21``'s build (release 2.0's views), with the extracted parasitics of
each corner's view (``crossing_table_SS.rst`` and ``crossing_table_FF.rst``).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - window (ns)
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - exceptions
   * - clk_1x
     - clk_h
     - 41
     - 1
     - 628.6 / 78.5
     - 782.5 / 22.6
     - none
   * - clk_1x
     - clk_q
     - 3
     - 1
     - 674.0 / 49.3
     - 784.2 / 17.7
     - none
   * - clk_h
     - clk_1x
     - 0
     -
     -
     -
     - none
   * - clk_h
     - clk_q
     - 158
     - 2
     - 616.9 / 72.2
     - 1271.4 / 22.5
     - none
   * - clk_q
     - clk_1x
     - 122
     - 1
     - 400.6 / 123.5
     - 689.4 / 54.4
     - none
   * - clk_q
     - clk_h
     - 640
     - 2
     - 1578.8 / 94.1
     - 1780.7 / 31.2
     - none

The one lock-up path among these clocks, from ``scan_lockup_1_1`` (clk_h) to
``u_frontend.u_trim.adc_q[6]`` (clk_1x), has +204.8 ps of setup and
+634.4 ps of hold at SS, and +323.9 ps and +569.2 ps at FF.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
   * - functional (``func``)
     - ``constraints/func.sdc``, with ``constraints/common.sdc``
     - clk_1x, clk_h, clk_q, clk_ring
   * - scan shift (``shift``)
     - ``constraints/shift.sdc``, with ``constraints/common.sdc``
     - clk_scan, through the test muxes and clock gates to every domain

Both mode files source the sign-off installation's port budget helper
(``/opt/signoff/sdc.tcl``), which finds the register nearest the mean clock
arrival once the clock tree is built. The SDC files among the views have
these reference registers written out and need no helper.

Power
-----

The block's supply pins are horizontal M8 straps, 1.6 um wide, that run the
width of the core (x = 2.16 to 187.92 um). Each net has a strap every
10.8 um, VDD and VSS alternate 5.4 um apart, and the SoC grid lands on them
from above. The abstract of release 2.0's views (``signoff-21``) holds these
pins:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - lower edges (y, um)
   * - VDD
     - 8
     - 10.76, 21.56, 32.36, 43.16, 53.96, 64.76, 75.56, 86.36
   * - VSS
     - 9
     - 5.36, 16.16, 26.96, 37.76, 48.56, 59.36, 70.16, 80.96, 91.76

Sign-off gives the block's power at TT on the activity of the workload test
(``power_mw``), which runs at the clk_1x period of the configuration. Release
3.0 draws 42.99 mW at 1.0 ns (``power-30-block``) and 47.59 mW at 0.9 ns
(``signoff-30-fast``). At 1.0 ns release 2.0 drew 42.77 mW (``signoff-20``),
release 1.1 42.82 mW (``signoff-11``) and release 1.0 43.97 mW
(``signoff-8``). The activity comes from a run without cell delays, so glitch
power is left out. The register files' power is only what their Liberty views
and the limits (``[power.macro_mw]``) state, and sign-off adds the stated
figures on top of the Liberty power, so both parts are estimates. The parts of
release 2.0 (``signoff-20``) are listed below, each rounded on its own.
Sign-off reports the register files' Liberty power as one sum, and its split
among them is known only from ``signoff-11``.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - basis
   * - standard cells
     - 9.93
     - Liberty at TT, workload activity
   * - register files, Liberty
     - 20.83
     - the register files' own Liberty at TT, workload activity, nearly all
       of it internal power of the clock pins (in ``signoff-11``, 2.75 for
       each of the six on clk_h and 1.44 for each of the three on clk_q)
   * - register files, stated
     - 12.00
     - ``[power.macro_mw]``: 1.5 for each of the six on clk_h and 1.0 for
       each of the three on clk_q
   * - total
     - 42.77
     - of which 32.83 in the register files (``macro_power_mw``)

The grade's limits state 1.67 mW for each register file on clk_h and 1.12 mW
for each on clk_q, the block's figures scaled with the clock.

The limit of 3% static drop applies to each rail from the SoC's supply to the
cells. Because the drops of the levels add, the limit is shared between them:
the block's share is its own drop from the M8 straps down, measured by
sign-off on the routed block with the straps as sources, and the SoC's grid
must hold the drop at the straps within the rest. Sign-off's static analysis
takes ideal supplies at 0.7 V on all of a net's M8 pin straps, over the full
core width, because no bumps are given. Each register file draws both of its
parts (4.25 mW on clk_h and 2.44 mW on clk_q in ``signoff-11``) and each
standard cell its workload power. In release 2.0 (``signoff-20``) it
measured these drops:

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - worst point
   * - VDD
     - 2.12% (14.9 mV)
     - ``u_detector.u_surv_ram1.u_macro`` (92.00, 86.78)
   * - VSS
     - 1.24% (8.7 mV)
     - ``u_detector.u_surv_ram2.u_macro`` (98.08, 86.02)

The worst rail leaves the SoC 0.88% (6.1 mV at 0.7 V) at the straps.

In release 3.0 the drop follows the grade, since the grade draws more power
on the same grid. VDD is the worst rail at both grades.

.. list-table::
   :header-rows: 1

   * - grade
     - power (mW)
     - VDD drop
     - left to the SoC
     - run
   * - clk_1x 1.0 ns
     - 42.99
     - 2.12% (14.9 mV)
     - 0.88%
     - ``power-30-block``
   * - clk_1x 0.9 ns
     - 47.59
     - 2.35% (16.4 mV)
     - 0.65%
     - ``signoff-30-fast``

At 0.9 ns the VSS drop is 1.38% (9.63 mV), and the worst VDD point is at
``u_detector.u_surv_ram1`` (``signoff-30-fast``). A grid sized for the 0.88%
of the 1.0 ns grade would take a copy at 0.9 ns to 3.23%, over the limit. The
SoC's grid must therefore hold the drop at the straps of every copy that runs
at 0.9 ns within 0.65%.

Spare cells
-----------

The block carries 42 groups of spare gates for changes in metal only, 504
gates and 84 tie cells placed across the three bands (Floorplan, Spare cells),
as the floorplan check of ``signoff-21`` counts them. Every instance name
begins with ``spare`` (``spare_gNN_<cell>_<n>``, ``spare_gNN_tielo``,
``spare_gNN_tiehi``), and so does every net of theirs (``spare_gNN_lo``,
``spare_gNN_hi``). The gates' inputs are tied within their group and their
outputs are left open, so the netlist of release 2.0's views (``signoff-21``)
holds 504 cells with an unconnected output. Checks at the SoC that report such
cells, or tie cells with many loads, can except them by the one pattern
``spare*``, and a flow that reads the netlist must not remove them.

Release 1.2 used ten of them, eight of group ``spare_g21`` and two of
``spare_g23``, whose outputs drove logic and some of whose inputs left their
tie nets (``runs/eco.rst``), so its netlist held 494 spare gates with an
unconnected output and named the nets of those ten gates ``eco_*``.

Hierarchy
---------

The block is one flat level, with no hardened partition inside it, so a flat
timing check across levels of the block does not apply. At the SoC the block
is a hardened macro. A flat run there reads the block's netlist and the SPEF
of each corner for every copy (``read_spef -path`` with the copy's instance).

North-south derivative
----------------------

Release 4.0 adds ``zanzibar_prml_ns``, the same netlist laid out for an SoC
that sets its four channels side by side along the row of analog front ends.
Its die is 97.20 x 190.08 um. The AFE abuts the south edge and the formatter
lies beyond the north edge. Constraints, modes, scan, crossings, clock plan
and software interface are those of the block, and the derivative is signed
off at both grades under ``signoff/zanzibar_prml_ns.toml`` (1.0 ns) and
``signoff/zanzibar_prml_ns_fast.toml`` (0.9 ns). Its views are in
``build/flow_ns/views/`` (Views), and the cell in them is
``zanzibar_prml``. One SoC takes one outline, so the two abstracts are never
placed side by side under the one name. The figures of this section come from
the derivative's layout ``layout-40`` (GDS ``0efe41c57ff1``) and its sign-off
runs ``signoff-40-ns`` and ``signoff-40-ns-fast``, unless another run is
named.

Pins
~~~~

Positions are the pin centres along their edge, from the die's lower left
corner, in the derivative's ``6_final.def``. The south and north pins are on
M5 and the west pins on M4. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position (um)
   * - south
     - ``clk_1x``
     - x = 49.548
   * - south
     - ``adc_data[7:0]``, ``div_sync``
     - x = 36.684 to 37.356, and 44.940
   * - north
     - ``fmt_data[15:0]``, ``fmt_valid``, ``fmt_ready``
     - x = 81.996 to 84.588, just west of the FIFO register file
   * - west
     - ``rst_n``, ``clk_scan``, ``scan_mode``, ``scan_en``
     - y = 92.076 to 95.244, level with the clock root
   * - west
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - y = 12.204 to 47.148
   * - west
     - ``clk_ring``, ``ring_in_*``, ``ring_out_*``
     - y = 161.676 to 163.404, north of the delay-line register files

Supply straps
~~~~~~~~~~~~~

The supply pins are horizontal M8 straps, 1.6 um wide, that run the width of
the core (x = 2.16 to 95.04 um). As in the block, each net has a strap every
10.8 um and VDD and VSS alternate 5.4 um apart, so the taller core has 17
straps of each net where the block has 8 and 9.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - lower edges (y, um)
   * - VDD
     - 17
     - 10.76 and every 10.8 um up to 183.56
   * - VSS
     - 17
     - 5.36 and every 10.8 um up to 178.16

Clock insertion
~~~~~~~~~~~~~~~

The clock root stands at the core centre, as in the block, and clk_1x
reaches it from the south pin over half the core height. Both grades share
the tree. Late arrivals of the rising edge from ``make OUTLINE=ns
clock-report`` on ``build/flow_ns/6_final.odb`` with its SPEF (run
``clock-40``):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - block (release 3.0), SS min / mean / max (ps)
   * - clk_1x
     - 1,264
     - 225.2 / 229.8 / 238.8
     - 138.6 / 142.8 / 148.7
     - 238.6 / 244.3 / 255.7
   * - clk_h
     - 1,965
     - 221.8 / 237.2 / 245.4
     - 136.3 / 148.7 / 153.6
     - 231.6 / 247.1 / 259.5
   * - clk_q
     - 5,318
     - 227.7 / 235.7 / 244.4
     - 140.3 / 148.3 / 155.0
     - 229.9 / 240.8 / 256.5

Every sink lies within 15.4 ps of its domain's mean at SS and 12.4 ps at FF,
and the means at exchanging registers lie within 7.5 ps of each other. An SoC
that balances its AFE and formatter clocks against the block must take the
figures of the outline that it places, because the derivative's clk_1x
arrives about 14 ps earlier at SS.

Power and drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - grade
     - power (mW)
     - VDD drop
     - VSS drop
     - left to the SoC
     - run
   * - clk_1x 1.0 ns
     - 43.05
     - 1.51% (10.5 mV)
     - 1.64% (11.5 mV)
     - 1.36%
     - ``signoff-40-ns``
   * - clk_1x 0.9 ns
     - 47.66
     - 1.67% (11.7 mV)
     - 1.82% (12.7 mV)
     - 1.18%
     - ``signoff-40-ns-fast``

The derivative draws within 0.2% of the block's power at each grade, since
the netlist is the same. Its drop is lower than the block's (2.12% and
2.35%), because its straps are half as long and twice as many per net, and
VSS is its worst rail. The worst points are at the survivor register files
on the east edge. The share that is left to the SoC holds for the
derivative only, and an SoC grid sized for the block's 0.65% at 0.9 ns also
serves the derivative.
