Floorplan
=========

Zanzibar-PRML is placed as one flat block. Data enters on the west edge, is
detected in the middle and leaves on the east edge, and the floorplan follows
that flow in three vertical bands. The scripts in ``flow/`` build it and find
every macro and port by query, and ``flow/settings.tcl`` holds the figures
below.

Outline
-------

The outline is a rectangle of about 2:1, sized from the synthesized netlist for
a starting utilization of 54%. The figures are those of the synthesis at the
slow corner with ``EQ_TAPS`` = 12 in run ``place-12taps`` (``runs/place.rst``),
from which the outline was fixed.

.. list-table::
   :header-rows: 1

   * - item
     - area (um²)
   * - standard cells after synthesis (50,109 cells)
     - 6,877
   * - scan flops in place of plain flops (8,749 flops, 0.073 um² each)
     - 638
   * - register files (four 32x46, two 64x64, three 128x64)
     - 1,719
   * - total
     - 9,234
   * - core at 54%
     - 17,100

For 2:1 the core height is then 92.5 um. The height is rounded up to a
multiple of 2.16 um, the smallest step that is a whole number of rows
(0.27 um) and of the macro placement grid (0.048 um), so that the macros on
the north edge sit flush with it. The width is twice the height and a whole
number of sites (0.054 um).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 185.76 x 92.88 um (3,440 sites x 344 rows), 17,253 um²
   * - starting utilization (``place-12taps``)
     - 53.5% with scan flops, 49.8% without
   * - die
     - 190.08 x 97.20 um
   * - core to die margin
     - 2.16 um on every side, for the pins and their first wires

The margin carries no power ring, because the block's supply pins are its M8
straps (see below).

The outline is fixed at RTL freeze. Until then it is derived again whenever the
synthesized area moves by more than a few percent from the figures above. The
build of ``signoff-8`` synthesizes to 49,750 cells, and the chains of its
routed netlist hold 8,757 scan flops.

Bands
-----

.. list-table::
   :header-rows: 1

   * - band
     - x (share of core width)
     - units
     - macros
   * - west
     - 0 to 0.28
     - front end, timing recovery
     -
   * - centre
     - 0.28 to 0.68
     - detector (branch metrics, ACS, traceback, level copy), clock generator
     - four survivor RAMs on the north edge
   * - east
     - 0.68 to 1.0
     - level tracker, coefficient engine, delay line, output, register ring
     - two history RAMs on the north edge, two delay-line RAMs on the south
       edge, the FIFO RAM in the north-east corner

The clock root stands at the core centre, below the survivor RAMs: the clk_1x
test mux and the clock gates of clk_h and clk_q are fixed side by side in the
middle row, so that the three trees start from one point and clk_1x reaches
it from the west pin over half the core width.

No band may be fuller than 60% after placement. The bands are not fenced: the
placer puts each unit where its connections pull it, and the check below
measures the result. On the placed design of ``signoff-8`` it reads 55.9%
(west), 53.7% (centre) and 43.4% (east).

Macros
------

Every register file has its signal pins on M4 along its left long side
(x = 0 in its LEF) and its supply pins as horizontal M4 stripes. A macro is
therefore placed in R0 (pins west) or MY (pins east) and never rotated, so
that its pins stay on a vertical side and its stripes run across the vertical
M5 straps.

The macros of one unit stand in pairs with their pin sides facing across a
vertical channel, the west macro in MY and the east one in R0. Each channel
opens away from the core edge, towards the unit's logic. A channel carries
both macros' pins out through its open end on the vertical layers (M3, M5 and
M7 give 64 tracks per um). Taking half of them as usable beside the power
straps and the pair's own buffers, a channel needs one um for every 32 pins.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - signal pins
     - channel (um)
     - placement
   * - ``u_detector/u_surv_ram0..3`` (32x46)
     - 6.08 x 16.80
     - 152
     - 10.04
     - two pairs back to back, centred on the core, flush with the north edge
   * - ``u_levels/u_hist_ram0..1`` (128x64)
     - 8.36 x 33.60
     - 210
     - 13.50
     - one pair at the west end of the east band, flush with the north edge
   * - ``u_delay/u_dly_ram0..1`` (64x64)
     - 8.36 x 28.00
     - 208
     - 13.50
     - one pair at the west end of the east band, flush with the south edge
   * - ``u_output/u_fifo_ram`` (128x64)
     - 8.36 x 33.60
     - 210
     -
     - R0, flush with the north and east edges, pins facing the core

Each macro has a hard placement blockage of 0.54 um around it (its halo), and
each channel a soft blockage, so that global placement keeps unrelated logic
out while repair can still put the pair's own buffers there. Taps leave the
same halo.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
   * - west
     - ``clk_1x``, ``adc_data``, ``div_sync``
     - ``clk_1x`` at mid-height, the others within 12 um of it
   * - east
     - ``fmt_data``, ``fmt_valid``, ``fmt_ready``
     - in the 18 um just south of the FIFO RAM
   * - south
     - ``clk_scan``, ``rst_n``, ``scan_mode``, ``scan_en``
     - within 6 um of the core centre, below the clock generator
   * - south
     - ``scan_in``, ``scan_out``
     - 10 to 45 um from the west core edge
   * - south
     - ``clk_ring``, ``ring_in_*``, ``ring_out_*``
     - east of the delay-line pair, clear of its channel

Pins on the west and east edges are on M4, those on the south edge on M5.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (row pair)
     - followpin rails
   * - M5
     - vertical
     - 0.12
     - 4.32 (2.16 over macros)
     - straps, crossing the rails and every macro's M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 8.64
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps between M6 and M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - the block's supply pins, where the SoC grid lands

.. figure:: power_grid.png

   The supply wiring of the routed block of run ``signoff-4``: M8 straps
   (horizontal, the block's supply pins), M7 straps at 5.4 um, and the
   register files with their own M5 grid. Drawn by ``make image-final``
   (``scripts/save_image.tcl``, supply view) and reduced to 800 pixels with
   ImageMagick's ``convert -resize 800x -colors 64``.

Each pitch holds one VDD and one VSS strap, on M7 and M8 half a pitch
apart. The vias from M6 to M7 and from M7 to M8 are set 0.078 um apart,
because the default arrays break the cut spacing of V6 and V7. The
register files have a grid of their own with M5 straps every 2.16 um and
vias down to their M4 stripes.

Signal routing uses M2 to M7 and draws nothing on M1, because router wires
and patches on M1 beside a cell pin's V0 made the metal there wider than the
via and broke the rule V0.M1.AUX.3. Sign-off run ``signoff-8`` finds no
routed wire on M1 (``wire_length_M1_um`` 0, against 270.8 um in
``signoff-6``).

M8 has no resistance in the kit's layer data, so a static drop analysis
needs its resistance set first (8.4e-3 ohm per square for M8, 8.9e-3 for
M9, from the extraction rules). Sign-off's analysis sets its own figures,
0.401 ohm per square on M7, M8 and M9 in ``signoff-8``.

In run ``signoff-1``, with M7 and M8 at a 21.6 um pitch, sign-off's static
analysis, fed at the M8 pins, found 5.8% of drop on VDD and 4.8% on VSS at
the survivor RAMs on the north edge (their 1.5 mW each enters there) and up
to 3.1% in the standard cells between them, above the last M8 strap. Halving
the M8 pitch alone left VDD at 5.8%, because the drop lies between a RAM's M4
stripes and the nearest M7 strap. Halving M7 as well brought it to 3.3%, and
M7 was then set to 5.4 um, a VDD and a VSS strap over every register file
(``runs/signoff.rst``). On this grid ``signoff-8`` measured 2.12% on VDD and
1.24% on VSS, with each register file drawing its Liberty power and its
stated figure (4.25 mW on clk_h, 2.44 mW on clk_q, integration notes,
section Power).

Scan
----

After the floorplan every plain flop is replaced by its scan twin (SDFH) under
its own name, with SE on ``scan_en``. The asynchronous flops of the
synchronizers have no scan twin and stay out of the chains. After global
placement the flops are stitched into eight chains by location. Each chain
holds the flops of one clock domain, and the chains are shared out among the
domains by flop count, at least one each. Within a domain the flops are cut
into columns, one a chain, and each column is walked in rows of 2.7 um,
alternating direction. Because SDFH has only QN, each chain inverts between
neighbours.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and ``flow/settings.tcl``
and fails on any of the following.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - routing
     - top signal layer M7 and bottom signal layer within M1 to M7 in the
       settings, and no signal pin above M7
   * - macros
     - orientation R0 or MY, signal pins (from the LEF, as placed) on the side
       that the orientation gives and not against the core edge, flush with a
       core edge
   * - channels
     - every pair's pins face each other, a soft blockage covers the channel,
       and every standard cell in it is within two cells of the pair's pins
   * - halos
     - no standard cell within 0.54 um of a macro
   * - bands
     - utilization of each band at most 60%
   * - pins
     - every port on its edge
   * - chains
     - eight chains from ``scan_in[i]`` to ``scan_out[i]``, each on one clock
       root, every scan flop in exactly one chain, and no plain flop left but
       the synchronizers

The place-and-route stages also stop on a macro outside the core, rotated or
overlapping another, on an unconnected supply pin, on a constraint that
matches nothing and on an endpoint that no constraint times.

Every check was seen to fail on a scratch copy of the placed DEF in which the
FIFO RAM was turned to R90, ``fmt_valid`` moved to the west edge, one cell
moved into the delay-line channel and one into the FIFO RAM's halo, and one
scan input cut from its chain, read with settings whose top routing layer was
M8 and whose band limit was 50%. Each fault gave its own failure, and the
script exited with 1.

On the placed DEF of ``signoff-8``'s build the check first failed on the
chains. Repair had put a CKINVDCx16_ASAP7_75t_R (``rebuffer1415``) into the
scan path of chain 2, and the trace passed only BUF, INV and HB cells, so it
stopped there after 846 flops. A CKINVDC cell is an inverter, and the trace
now follows it as one. The check then passed on the same DEF with all 8,757
scan flops chained.
