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

Release 5.0 clocks the read and the write port of every register file only
on the cycles on which that port reads or writes, to lower the block's power.
The clock gates and their branches lie inside the block (Clock insertion,
Register-file clocks), and no port, budget, mode or register that the SoC or
its software sees changes. Both outlines were laid out anew from one
synthesized netlist (run ``layout-50``), and the four configurations, each
outline at each grade, were signed off in run ``signoff-50``. The two middle
survivor register files of the block now stand 4.32 um apart (Floorplan,
Macros).

Release 4.0 adds the north-south derivative (North-south derivative) and
keeps release 3.0's block layout byte for byte.

Release 3.0 keeps release 2.0's RTL and adds a speed grade with clk_1x at
0.9 ns (1.11 GHz), clk_h at 1.8 ns and clk_q at 3.6 ns. One layout, closed at
0.9 ns (run ``layout-30``), serves both grades. It is signed off at 1.0 ns
under ``signoff/zanzibar_prml.toml`` and at 0.9 ns under
``signoff/zanzibar_prml_fast.toml`` (run ``signoff-30-fast``). Nothing that
configures the block changes. The grade draws more power, which leaves the
SoC's grid a smaller share of the supply drop (Power).

Release 2.0 contains the fixes of findings F1 to F4 in its RTL
(``design_review.rst``) and is signed off on its own layout (``signoff-20``,
rebuilt in ``signoff-21``). Every figure in this document names its run and
belongs to that run's release: ``layout-51`` and ``signoff-51`` to release
5.1, ``layout-50`` and ``signoff-50`` to release 5.0, ``layout-40``,
``clock-40``, ``signoff-40-ns``, ``signoff-40-ns-fast`` and ``signoff-42`` to
release 4.0, ``layout-30``, ``clock-30``, ``power-30-block`` and
``signoff-30-fast`` to release 3.0, and ``signoff-20`` and ``signoff-21`` to
release 2.0. Figures of release 1.1 (``signoff-11``)
and earlier say so.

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
into the folder with their own times. Release 5.1's folders, of the block
and of the derivative, were written by ``make signoff`` in run ``signoff-51``
from the routed databases of ``layout-51``.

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
     - routed database of ``layout-51``
   * - ``zanzibar_prml.v``
     - netlist, without fillers and taps
     - every corner and mode
     - ``make views``
     - routed database of ``layout-51``
   * - ``zanzibar_prml_SS.lib``, ``zanzibar_prml_FF.lib``
     - timing model
     - SS and FF, functional
     - ``make views``
     - routed database of ``layout-51``
   * - ``zanzibar_prml_SS.spef``, ``zanzibar_prml_FF.spef``
     - parasitics extracted with the platform's RC rules, for flat timing
     - SS and FF
     - ``make views``
     - routed database of ``layout-51``
   * - ``zanzibar_prml_func_SS.sdc``, ``zanzibar_prml_func_FF.sdc``
     - the functional constraints as read for the model, with the port
       budgets resolved to their reference registers
     - SS and FF, functional
     - ``make views``
     - routed database of ``layout-51``
   * - ``zanzibar_prml_shift_SS.sdc``, ``zanzibar_prml_shift_FF.sdc``
     - the shift constraints (clk_scan, the scan port budgets, the case
       analysis), resolved in the same way
     - SS and FF, shift
     - ``make views``
     - routed database of ``layout-51``
   * - ``crossing_table_SS.rst``, ``crossing_table_FF.rst``
     - the crossing table (section Crossings)
     - SS and FF, functional
     - ``make crossing-table``
     - routed database of ``layout-51``
   * - ``zanzibar_prml.gds``
     - layout, with the standard cells merged in and the register files as
       empty cells, since the kit has no layout for them
     - every corner and mode
     - ``make gds``
     - routed database of ``layout-51``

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
path where the flat block has one. On release 5.1's views, written by
``make signoff`` in run ``signoff-51`` from the databases of ``layout-51``
(``views/logs/check_views_SS.log`` and ``_FF.log`` of each outline), the model
reads at least this much less slack than the flat block at every port, at the
ports named:

.. list-table::
   :header-rows: 1

   * - outline
     - corner
     - setup (ps)
     - hold (ps)
   * - block
     - SS
     - 3.38 (ring_in_data[6])
     - 4.84 (ring_in_data[7])
   * - block
     - FF
     - 1.62 (ring_in_data[5])
     - 4.50 (ring_in_data[1])
   * - derivative
     - SS
     - 1.87 (ring_in_data[6])
     - 8.84 (adc_data[6])
   * - derivative
     - FF
     - 2.27 (ring_in_data[5])
     - 6.75 (ring_in_data[1])

The check of the 0.9 ns grade (``check_views_fast_SS.log`` and ``_FF.log``)
reads the same differences at every port in both outlines, within 0.01 ps.
Elsewhere in the same logs the model of the block reads up to 83.4 ps less on
fmt_ready setup, 58.6 ps less on fmt_valid hold and 57.8 ps less on rst_n at
SS, which is the cost of a model that holds for any reference register. The
derivative's model reads up to 54.5 ps less on fmt_valid hold and 62.6 ps less
on rst_n at SS. The setup of ``scan_out`` reads up to 54.7 ps less in the block
(``scan_out[7]``, SS) and 62.3 ps less in the derivative (``scan_out[7]``,
SS), on the clk_1x arcs that mean nothing in functional mode.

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
rebuilding anything. On release 5.1's views (``signoff-51``) the check of
``make views`` passed in both outlines, under both grades and at SS and FF.
The models and the abstract match the 67 port bits of the top, all 16 scan
port bits have shift budgets on clk_scan, and the model reads no more slack
than the flat block at any of the 99 port slacks.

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
every formatter port. On release 5.1's views of the block (``signoff-51``) it
reads, at SS, 41.1 ps less for fmt_valid setup, and more for fmt_valid hold
and fmt_ready setup (section Timing models).

Clock insertion
---------------

The SoC balances the AFE's and the formatter's clocks against the block's
insertion delay, from the clk_1x pin to the registers. The requirements limit
it to 350 ps on clk_1x and 420 ps on clk_h and clk_q. Both speed grades share
one layout and therefore one insertion delay. The figures below are late
arrivals of the rising edge from ``make clock-report`` on the routed database
with its extracted SPEF (``6_final.odb``, ``6_final.spef``). Those of release
5.1 come from the block of ``layout-51`` (``reports/clock_6_final_SS.txt`` and
``_FF.txt``), and those of release 4.0, whose block is release 3.0's layout,
from run ``clock-30``. They count from the clk_1x port with the driving cell
of the constraints. The sinks include the lock-up latches and the register
files, which release 5.1 counts by clock pin (18 pins) and release 4.0 by
file (nine files).

.. list-table::
   :header-rows: 1

   * - clock
     - sinks, release 5.1
     - release 5.1, SS min / mean / max (ps)
     - release 5.1, FF min / mean / max (ps)
     - release 4.0, SS min / mean / max (ps)
     - release 4.0, FF min / mean / max (ps)
   * - clk_1x
     - 1,304
     - 227.1 / 233.7 / 244.0
     - 139.6 / 143.2 / 148.1
     - 238.6 / 244.3 / 255.7
     - 144.9 / 150.1 / 158.7
   * - clk_h
     - 1,972
     - 226.4 / 238.0 / 251.1
     - 142.1 / 148.7 / 156.1
     - 231.6 / 247.1 / 259.5
     - 143.0 / 152.7 / 160.3
   * - clk_q
     - 5,320
     - 225.3 / 239.7 / 255.1
     - 137.4 / 148.5 / 160.8
     - 229.9 / 240.8 / 256.5
     - 141.4 / 148.8 / 157.0

The domain means of release 5.1 lie 1 to 11 ps earlier at SS than release
4.0's, clk_1x by the most. Every sink lies within 15.4 ps of its domain's mean
at SS and within 12.3 ps at FF, where release 4.0 gave 15.8 and 9.6 ps, and
the means at registers that exchange data lie within 8.5 ps of each other.
The earliest and the latest sinks of every domain are flops or lock-up
latches, except the latest of clk_h at FF, which are survivor register-file
pins. The figures of the derivative are given in its own section
(North-south derivative, Clock insertion).

The models carry the clock network as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins. These count from the pin,
without a driving cell and without the derates, and are not the arrivals
above. For a rising edge at an input transition of 0 to 40 ps release 5.1's
views (``signoff-51``) give:

.. list-table::
   :header-rows: 1

   * - outline
     - clock pin
     - SS min / max (ps)
     - FF min / max (ps)
   * - block
     - clk_1x
     - 186.1 to 194.5 / 228.4 to 236.8
     - 117.7 to 123.2 / 146.3 to 151.8
   * - block
     - clk_ring
     - 101.7 to 110.0 / 114.5 to 122.7
     - 67.0 to 72.3 / 74.8 to 80.1
   * - derivative
     - clk_1x
     - 185.1 to 193.5 / 231.7 to 240.0
     - 116.4 to 121.9 / 143.7 to 149.2
   * - derivative
     - clk_ring
     - 91.1 to 99.4 / 107.6 to 115.9
     - 61.2 to 66.8 / 71.8 to 77.3

The falling-edge arcs are up to 7.0 ps longer over the same range in the
block and up to 7.8 ps in the derivative.

Sign-off's figure ``clock_skew_ns`` (108.8 ps in the block and 124.6 ps in the
derivative, at both grades in ``signoff-51``) is not a skew between registers
that exchange data. It is the spread of clk_scan over every register in shift
mode at SS, from the clk_ring branch to the later branches (Clock tree, Shift
mode). In functional mode each clock spreads over at most 29.7 ps in the
block (clk_q, SS, register-file pins included, ``layout-51``) and 30.9 ps in
the derivative (clk_h, SS), against 28.0 ps in release 4.0's block (clk_h,
SS, ``clock-30``), in the clock reports above.

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

Each register file's read clock ``rclk`` and write clock ``wclk`` is driven
by a clock gate of its own, the kit's ICGx2 in the project's ``clock_gate``
module, named ``u_gate_r.u_icg`` and ``u_gate_w.u_icg`` in the register
file's wrapper (``u_detector.u_surv_ram0.u_gate_r.u_icg``, 18 gates in all).
A gate is enabled by its port's read or write enable of the same cycle and
passes the domain clock only on the cycles on which the port is used. Its test
enable is ``scan_en``, so in shift mode every register file takes clk_scan as
before (``specification.rst``, Register-file clocks). Up to release 4.0 the
register files were clocked on every cycle, from a leaf buffer of their own.

The clock stage (``flow/cts.tcl``) drives each pin from its gate through a
clock buffer of its own, ``clkbuf_macro_<instance>_<pin>``, placed at the pin,
and hangs the gate on an ungated net of the domain's tree, the net and the
buffer size being those that put the pin at the domain's mean. Every choice is
printed in the stage log (``logs/4_1_cts.log`` of each outline) on a line
starting ``cts:``. In ``layout-51`` the block's buffers are BUFx6f to BUFx16f,
hung on five nets of clk_h and one of clk_q, and the derivative's are BUFx6f
to BUFx16f, on four nets of clk_h and two of clk_q (Clock tree, Register
files).

The gates and buffers lie wholly inside the block, so the SoC sees no change
at the ports. The ports, their budgets and modes, and the kinds of arc that
the models carry are those of release 4.0, and the gating reaches the SoC
only through the insertion figures and the power. The table gives each pin's
late arrival in ``layout-51``, with its offset from its domain's mean in
brackets, in ps (``reports/clock_6_final_SS.txt`` and ``_FF.txt`` of each
outline):

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - block, SS
     - block, FF
     - derivative, SS
     - derivative, FF
   * - ``u_delay.u_dly_ram0`` ``rclk``
     - clk_h
     - 239.8 (+1.8)
     - 149.5 (+0.8)
     - 233.4 (-10.5)
     - 149.5 (+0.1)
   * - ``u_delay.u_dly_ram0`` ``wclk``
     - clk_h
     - 238.9 (+0.8)
     - 149.1 (+0.4)
     - 232.0 (-11.9)
     - 148.4 (-1.0)
   * - ``u_delay.u_dly_ram1`` ``rclk``
     - clk_h
     - 238.4 (+0.4)
     - 148.0 (-0.7)
     - 234.1 (-9.8)
     - 150.8 (+1.4)
   * - ``u_delay.u_dly_ram1`` ``wclk``
     - clk_h
     - 239.8 (+1.8)
     - 149.7 (+1.0)
     - 233.2 (-10.8)
     - 149.6 (+0.1)
   * - ``u_detector.u_surv_ram0`` ``rclk``
     - clk_h
     - 248.9 (+10.9)
     - 155.9 (+7.2)
     - 256.4 (+12.5)
     - 156.4 (+7.0)
   * - ``u_detector.u_surv_ram0`` ``wclk``
     - clk_h
     - 248.7 (+10.6)
     - 156.1 (+7.3)
     - 255.7 (+11.8)
     - 154.8 (+5.3)
   * - ``u_detector.u_surv_ram1`` ``rclk``
     - clk_h
     - 248.2 (+10.2)
     - 155.8 (+7.0)
     - 241.8 (-2.1)
     - 149.5 (+0.1)
   * - ``u_detector.u_surv_ram1`` ``wclk``
     - clk_h
     - 248.4 (+10.3)
     - 155.8 (+7.1)
     - 256.8 (+12.9)
     - 155.9 (+6.5)
   * - ``u_detector.u_surv_ram2`` ``rclk``
     - clk_h
     - 248.6 (+10.6)
     - 156.1 (+7.4)
     - 243.5 (-0.4)
     - 152.4 (+3.0)
   * - ``u_detector.u_surv_ram2`` ``wclk``
     - clk_h
     - 248.3 (+10.3)
     - 155.9 (+7.1)
     - 241.7 (-2.2)
     - 150.1 (+0.7)
   * - ``u_detector.u_surv_ram3`` ``rclk``
     - clk_h
     - 244.4 (+6.3)
     - 154.1 (+5.4)
     - 241.5 (-2.4)
     - 150.2 (+0.8)
   * - ``u_detector.u_surv_ram3`` ``wclk``
     - clk_h
     - 244.0 (+5.9)
     - 153.8 (+5.1)
     - 241.0 (-2.9)
     - 149.9 (+0.5)
   * - ``u_levels.u_hist_ram0`` ``rclk``
     - clk_q
     - 236.7 (-3.0)
     - 152.3 (+3.8)
     - 242.8 (-0.6)
     - 152.4 (+2.6)
   * - ``u_levels.u_hist_ram0`` ``wclk``
     - clk_q
     - 236.8 (-2.9)
     - 152.3 (+3.8)
     - 242.4 (-1.0)
     - 152.1 (+2.3)
   * - ``u_levels.u_hist_ram1`` ``rclk``
     - clk_q
     - 234.4 (-5.3)
     - 149.8 (+1.3)
     - 235.8 (-7.5)
     - 148.0 (-1.8)
   * - ``u_levels.u_hist_ram1`` ``wclk``
     - clk_q
     - 234.5 (-5.1)
     - 149.9 (+1.3)
     - 235.7 (-7.6)
     - 147.8 (-2.0)
   * - ``u_output.u_fifo_ram`` ``rclk``
     - clk_q
     - 236.7 (-3.0)
     - 149.5 (+1.0)
     - 235.0 (-8.4)
     - 147.6 (-2.2)
   * - ``u_output.u_fifo_ram`` ``wclk``
     - clk_q
     - 235.2 (-4.4)
     - 147.4 (-1.1)
     - 234.7 (-8.7)
     - 147.4 (-2.4)

In the block every pin lies within 10.9 ps of its domain's mean at SS and
7.4 ps at FF, with clock slews of 21.5 to 37.1 ps at SS. In the derivative
the pins lie within 12.9 ps at SS and 7.0 ps at FF, with slews of 19.4 to
37.6 ps at SS, and the latest pins at both corners are those of
``u_surv_ram0`` and ``u_surv_ram1``. Every pin is inside the clock plan's
20 ps about the mean and sign-off's 60 ps clock slew. ``make rf-clocks``
counts every edge at the 18 pins against its port's enabled cycles under the
workload, and sign-off's faults ``rf_gate_enable_high`` and
``rf_gate_missed_cycle`` (a gate enabled on every cycle, a gate that misses
enabled cycles) fail it under
``signoff/zanzibar_prml.toml`` (``signoff-51``).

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
from above. The abstract of release 5.1's views (``signoff-51``) holds these
pins, at the places of every earlier release:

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
(``power_mw``), which runs at the clk_1x period of the configuration. The
activity comes from a run without cell delays, so glitch power is left out.
The register files' power is only what their Liberty views and the limits
(``[power.macro_mw]``) state, and sign-off adds the stated figures on top of
the Liberty power, so both parts are estimates. The kit's register-file
Liberty is a placeholder, because no SRAM power model exists. It charges one
energy on every clock edge (1.345 pJ at ``rclk`` and at ``wclk``) for all three
sizes, whatever the port does, and the stated figures are fixed. The saving
of release 5.0 in the register files is therefore the clock edges that the
gates remove, priced at that one energy.

``make power-split`` splits a sign-off run's ``power_mw`` into its parts and
writes them to ``reports/power_split_<config>.rst`` of the outline's build.
Release 5.1 (``signoff-51``) draws, in mW:

.. list-table::
   :header-rows: 1

   * - part
     - block, 1.0 ns
     - block, 0.9 ns
     - derivative, 1.0 ns
     - derivative, 0.9 ns
     - block, 1.0 ns, release 4.0
   * - standard cells, clock network
     - 2.159
     - 2.391
     - 1.978
     - 2.190
     - 2.110
   * - standard cells, registers
     - 4.049
     - 4.487
     - 4.066
     - 4.507
     - 4.003
   * - standard cells, combinational
     - 4.128
     - 4.568
     - 4.154
     - 4.596
     - 4.044
   * - standard cells
     - 10.336
     - 11.446
     - 10.198
     - 11.293
     - 10.158
   * - register files, Liberty
     - 10.510
     - 11.528
     - 10.513
     - 11.532
     - 20.835
   * - register files, stated
     - 12.000
     - 13.380
     - 12.000
     - 13.380
     - 12.000
   * - total (``power_mw``)
     - 32.846
     - 36.355
     - 32.711
     - 36.205
     - 42.992

Leakage is part of each group. The last column is release 4.0's block under
the same split (``signoff-42``, 42.99 mW as in ``power-30-block``).

Release 4.0 drew 43.05 mW in the derivative at 1.0 ns (``signoff-40-ns``),
and at 0.9 ns 47.59 mW in the block and 47.66 mW in the derivative
(``signoff-30-fast``, ``signoff-40-ns-fast``). In the block at 1.0 ns the
register files' Liberty power fell by 10.33 mW from release 4.0's, and the
standard cells rose by 0.18 mW, with 0.05 mW more in the clock network for the
18 gates and their buffers. Each survivor and delay-line register file now
draws 1.11 mW of Liberty power (2.75 mW in release 4.0), each history file
1.23 mW and the FIFO 1.39 mW (1.44 mW for each clk_q file in release 4.0),
0.129 mW of each figure being leakage. The grade's limits state 1.67 mW for
each register file on clk_h and 1.12 mW for each on clk_q, the block's figures
scaled with the clock.

The limit of 3% static drop applies to each rail from the SoC's supply to the
cells. Because the drops of the levels add, the limit is shared between them:
the block's share is its own drop from the M8 straps down, measured by
sign-off on the routed block with the straps as sources, and the SoC's grid
must hold the drop at the straps within the rest. Sign-off's static analysis
takes ideal supplies at 0.7 V on all of a net's M8 pin straps, over the full
core width, because no bumps are given. Each register file draws both of its
parts and each standard cell its workload power. At 1.0 ns in the block
(``signoff-51``) that is 2.61 mW for each survivor and delay-line file,
2.23 mW for each history file and 2.39 mW for the FIFO. Sign-off measured
these drops in the block:

.. list-table::
   :header-rows: 1

   * - grade
     - power (mW)
     - VDD drop
     - VSS drop
     - left to the SoC
     - run
   * - clk_1x 1.0 ns
     - 32.85
     - 0.95% (6.67 mV)
     - 0.72% (5.05 mV)
     - 2.05%
     - ``signoff-51``
   * - clk_1x 0.9 ns
     - 36.35
     - 1.05% (7.37 mV)
     - 0.80% (5.58 mV)
     - 1.95%
     - ``signoff-51``

VDD is the worst rail at both grades. Its worst point lies at
``u_detector.u_surv_ram2.u_macro`` (100.24, 86.78) and that of VSS at
``u_detector.u_surv_ram1.u_macro`` (89.84, 86.02), the two survivor files on
either side of the gap over the clock root. In release 4.0 the block's VDD
drop was 2.12% (14.9 mV) at 1.0 ns and 2.35% (16.4 mV) at 0.9 ns
(``power-30-block``, ``signoff-30-fast``), and left the SoC 0.88% and 0.65%.
Like the power, the drop and the SoC's share rest on the register files'
placeholder Liberty.

A grid sized for the 2.05% of the 1.0 ns grade would take a copy at 0.9 ns to
3.10%, over the limit. The SoC's grid must therefore hold the drop at the
straps of every copy that runs at 0.9 ns within 1.95%.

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
placed side by side under the one name. In release 5.0 the derivative was
laid out anew with the block, from the same netlist and at the same register
file places (``layout-50``), and signed off in ``signoff-50``. Each figure of
this section names its run, and those of release 4.0 come from ``layout-40``
(GDS ``0efe41c57ff1``) and its sign-off runs ``signoff-40-ns`` and
``signoff-40-ns-fast``.

Pins
~~~~

Positions are the pin centres along their edge, from the die's lower left
corner, in the derivative's ``6_final.def`` of ``layout-51``. Against
``layout-40`` the ``adc_data``, ``div_sync`` and formatter pins and the four
reset and test pins moved, within their regions. The south and north pins are on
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
     - x = 37.932 to 40.236, and 48.300
   * - north
     - ``fmt_data[15:0]``, ``fmt_valid``, ``fmt_ready``
     - x = 81.516 to 84.588, just west of the FIFO register file
   * - west
     - ``rst_n``, ``clk_scan``, ``scan_mode``, ``scan_en``
     - y = 94.380 to 100.428, level with the clock root
   * - west
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - y = 12.204 to 47.148
   * - west
     - ``clk_ring``, ``ring_in_*``, ``ring_out_*``
     - y = 161.676 to 163.404, north of the delay-line register files

Supply straps
~~~~~~~~~~~~~

The supply pins are horizontal M8 straps, 1.6 um wide, that run the width of
the core (x = 2.16 to 95.04 um), in the abstract of ``signoff-51`` as in
release 4.0. As in the block, each net has a strap every 10.8 um and VDD and
VSS alternate 5.4 um apart, so the taller core has 17 straps of each net
where the block has 8 and 9.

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
clock-report`` on ``build/flow_ns/6_final.odb`` with its SPEF, in the
derivative of ``layout-51``, are given below beside the block of the same
run (Clock insertion). The register-file pins are counted among the sinks and
are listed under Register-file clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - block, SS min / mean / max (ps)
   * - clk_1x
     - 1,304
     - 223.6 / 235.3 / 248.1
     - 136.4 / 144.2 / 152.3
     - 227.1 / 233.7 / 244.0
   * - clk_h
     - 1,971
     - 227.7 / 243.9 / 258.6
     - 143.2 / 149.4 / 158.2
     - 226.4 / 238.0 / 251.1
   * - clk_q
     - 5,321
     - 231.6 / 243.4 / 252.7
     - 141.8 / 149.8 / 156.0
     - 225.3 / 239.7 / 255.1

Every sink lies within 16.2 ps of its domain's mean at SS and 8.8 ps at FF,
and the means at exchanging registers lie within 7.4 ps of each other. An SoC
that balances its AFE and formatter clocks against the block must take the
figures of the outline that it places. In release 5.1 the derivative's clk_1x
arrives 1.6 ps later than the block's at SS, where in release 4.0 it
arrived about 14 ps earlier (225.2 / 229.8 / 238.8 ps at SS in ``clock-40``,
against the block's 244.3 ps mean).

Power and drop
~~~~~~~~~~~~~~

The derivative's power split is given with the block's (Power). Sign-off
measured these drops, with ideal supplies on the 17 M8 pin straps of each
net:

.. list-table::
   :header-rows: 1

   * - grade
     - power (mW)
     - VDD drop
     - VSS drop
     - left to the SoC
     - run
   * - clk_1x 1.0 ns
     - 32.71
     - 0.93% (6.49 mV)
     - 1.01% (7.08 mV)
     - 1.99%
     - ``signoff-51``
   * - clk_1x 0.9 ns
     - 36.20
     - 1.02% (7.17 mV)
     - 1.12% (7.83 mV)
     - 1.88%
     - ``signoff-51``

The derivative draws within 0.5% of the block's power at each grade, since
the netlist is the same. VSS is its worst rail, at
``u_detector.u_surv_ram0.u_macro`` (92.00, 61.63), and the worst VDD point
lies at ``u_detector.u_surv_ram1.u_macro`` (92.00, 84.00), on the survivor
register files of the east edge at both grades. In release 4.0 the
derivative's worst rail dropped 1.64% at 1.0 ns and 1.82% at 0.9 ns
(``signoff-40-ns``, ``signoff-40-ns-fast``), below the block's, and left the
SoC 1.36% and 1.18%. In releases 5.0 and 5.1 its drop lies above the
block's at both grades, by 0.06 points at 1.0 ns and 0.07 at 0.9 ns.

The share that is left to the SoC holds for the outline and grade that it is
measured on. An SoC grid sized for the block's 1.95% at 0.9 ns does not serve
the derivative at 0.9 ns, and a grid that holds the drop at the straps within
the derivative's 1.88% serves either outline at either grade.
