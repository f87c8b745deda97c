Integration
===========

Zanzibar-PRML is handed to chip integration as one hardened block,
``zanzibar_prml``, of 190.08 x 97.20 um in ASAP7. The SoC places four copies,
one for each pickup beam. Inside, the block is one flat level with nine
register-file macros, and all three synchronous clocks (clk_1x, clk_h, clk_q)
are made on the block from the clk_1x port. Each copy therefore needs one
clk_1x, one clk_ring, its ADC and formatter ports and its place on the
register ring.

Views
-----

``make views`` writes the hand-off of the finished database
(``build/flow/6_final.odb``) into ``build/flow/views/``, and the folder holds
all that chip integration receives. Each corner and each mode is written in a
session of its own, with only that corner's libraries loaded, so that the fast
view keeps the fast clock-to-output. The two modes cannot share a session
because they hold the test ports in opposite states. The crossing tables and
the layout are made by ``make crossing-table`` and ``make gds`` and copied
into the folder with their own times.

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
     - routed database of ``signoff-4``
   * - ``zanzibar_prml.v``
     - netlist, without fillers and taps
     - every corner and mode
     - ``make views``
     - routed database of ``signoff-4``
   * - ``zanzibar_prml_SS.lib``, ``zanzibar_prml_FF.lib``
     - timing model
     - SS and FF, functional
     - ``make views``
     - routed database of ``signoff-4``
   * - ``zanzibar_prml_SS.spef``, ``zanzibar_prml_FF.spef``
     - parasitics extracted with the platform's RC rules, for flat timing
     - SS and FF
     - ``make views``
     - routed database of ``signoff-4``
   * - ``zanzibar_prml_func_SS.sdc``, ``zanzibar_prml_func_FF.sdc``
     - the functional constraints as read for the model, with the port
       budgets resolved to their reference registers
     - SS and FF, functional
     - ``make views``
     - rebuilt by ``make views``
   * - ``zanzibar_prml_shift_SS.sdc``, ``zanzibar_prml_shift_FF.sdc``
     - the shift constraints (clk_scan, the scan port budgets, the case
       analysis), resolved in the same way
     - SS and FF, shift
     - ``make views``
     - rebuilt by ``make views``
   * - ``crossing_table_SS.rst``, ``crossing_table_FF.rst``
     - the crossing table (section Crossings)
     - SS and FF, functional
     - ``make crossing-table``
     - rebuilt by ``make views``
   * - ``zanzibar_prml.gds``
     - layout, with the standard cells merged in and the register files as
       empty cells, since the kit has no layout for them
     - every corner and mode
     - ``make gds``
     - rebuilt by ``make views``

The constraints of both modes are read without their ``set_driving_cell``
lines. A model counts the driving cell into every arc, the clock ports' too,
and the SoC supplies the real drivers in either mode. The models leave out the
exceptions that end on ports (the bounds on ``scan_out``), so ``scan_out``
carries clock-to-output arcs from clk_1x that mean nothing in functional
mode. Shift mode has no model, and its SDC files are the only shift views.

After writing them, ``make views`` reads both models in the timer and the
abstract in the database and checks them against the top level's port list:
every port bit has a pin of the right direction in each, every data port of
the functional mode has its setup and hold or clock-to-output arcs, and every
pin lies on the edge that the interface specification gives it. The same
check then fails the hand-off on any of the following:

- a file of the table that is missing or older than the database
- a file in the folder that is not in the table
- an SDC file that sources a file or names an absolute path
- a bit of ``scan_in`` or ``scan_out`` without a minimum and a maximum input
  or output delay on clk_scan in the shift SDC of its corner
- a crossing table that is not the passing table of its corner and database

``make check-views`` runs the check on the folder as it stands, without
rebuilding anything.

The same rules run on any saved database. For the global-routed database of
the clock tree run they were run as::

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

Clock insertion
---------------

The SoC balances the AFE's and the formatter's clocks against the block's
insertion delay, from the clk_1x pin to the registers. The requirements limit
it to 350 ps on clk_1x and 420 ps on clk_h and clk_q. The figures below are
late arrivals from ``make clock-report`` on the routed design of sign-off run
``signoff-4`` (extracted parasitics).

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - clk_1x
     - 1,263
     - 216.1 / 221.0 / 227.5
     - 133.0 / 136.9 / 141.3
   * - clk_h
     - 1,965
     - 214.7 / 220.3 / 238.6
     - 134.4 / 139.5 / 153.4
   * - clk_q
     - 5,317
     - 212.7 / 220.8 / 240.8
     - 132.7 / 137.5 / 152.6

The models carry the same delay as clock tree path arcs on the clock pins. At
an input transition of 0 to 40 ps they give:

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS min / max (ps)
     - FF min / max (ps)
   * - clk_1x
     - 188 to 197 / 229 to 237
     - 122 to 127 / 153 to 159
   * - clk_ring
     - 102 to 111 / 111 to 119
     - 71 to 76 / 77 to 82

Crossings
---------

Every path between clk_1x, clk_h and clk_q is a single-cycle path between
registers. None is false or multicycle, and no exception of the constraints
reaches one. ``make crossing-table`` lists, for each of the six directed
relations and each corner, the number of endpoints, the worst setup and hold
slack, the setup window of the worst path, and the exceptions that reach the
relation. It fails when an exception reaches one, when a window is not one
period of the faster clock, or when a slack is negative. Setup counts
recovery and hold counts removal, so the reset synchronizers are included.

The figures below are from the routed design of sign-off run ``signoff-4``,
with extracted parasitics.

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
     - 663.8 / 66.5
     - 813.5 / 20.8
     - none
   * - clk_1x
     - clk_q
     - 3
     - 1
     - 672.9 / 52.9
     - 776.9 / 23.1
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
     - 148
     - 2
     - 1226.3 / 58.0
     - 1535.2 / 20.4
     - none
   * - clk_q
     - clk_1x
     - 122
     - 1
     - 463.8 / 82.3
     - 714.2 / 37.2
     - none
   * - clk_q
     - clk_h
     - 640
     - 2
     - 1529.5 / 107.4
     - 1750.2 / 36.9
     - none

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
width of the core (x = 2.16 to 187.92 um). VDD and VSS alternate every
10.8 um, and the SoC grid lands on them from above.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - lower edges (y, um)
   * - VDD
     - 4
     - 16.16, 37.76, 59.36, 80.96
   * - VSS
     - 5
     - 5.36, 26.96, 48.56, 70.16, 91.76

The limit of 3% static drop applies to each rail from the SoC's supply to the
cells. Because the drops of the levels add, the limit is shared between them:
the block's share is its own drop from the M8 straps down, measured by
sign-off on the routed block with the straps as sources, and the SoC's grid
must hold the drop at the straps within the rest. Sign-off run ``signoff-4``
measured the block's own drop at 2.12% (14.9 mV, worst rail), which leaves the
SoC 0.88% (6.1 mV at 0.7 V) at the straps. For the drop analysis the register files count
1.5 mW each on clk_h and 1.0 mW each on clk_q, and with no SRAM power model
those figures are estimates.

Hierarchy
---------

The block is one flat level, with no hardened partition inside it, so a flat
timing check across levels of the block does not apply. At the SoC the block
is a hardened macro. A flat run there reads the block's netlist and the SPEF
of each corner for every copy (``read_spef -path`` with the copy's instance).
