Floorplan
=========

Zanzibar-PRML is placed as one flat block. Data enters on the west edge, is
detected in the middle and leaves on the east edge, and the floorplan follows
that flow in three vertical bands. The scripts in ``flow/`` build it and find
every macro and port by query, and ``flow/settings.tcl`` holds the figures
below.

The document covers both outlines of the block, the east-west outline in the
sections up to Checks and the north-south derivative of release 4.0 in the
last section. In release 5.0 both outlines were laid out anew from one
synthesized netlist (``layout-50``), and the block's survivor register files
moved (Macros).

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
synthesized area moves by more than a few percent from the figures above.
Release 1.1 changes no RTL and keeps the outline. Its build (``signoff-11``)
synthesizes to 44,921 cells against 49,750 in release 1.0, because clock
gates take the place of hold multiplexers (``runs/area_recovery.rst``), and
its chains hold the same 8,757 scan flops. Release 2.0 changes the RTL for
findings F1 to F4 (``design_review.rst``) and keeps the outline, the pins,
the macro places, the power grid and the spare cells. It synthesizes to
44,560 cells and places 49,595 with the spares (``signoff-20``). The figures
in this document are those of release 1.1 unless another run is named.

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
measures the result. On the placed design of ``layout-51``, the layout of
release 5.1, it reads 53.6% (west), 52.2% (centre) and 39.9% (east) (``make
check-floorplan``, ``build/flow/reports/check_floorplan.txt``), against 52.5%,
51.6% and 39.4% in the build of ``signoff-11``.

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
     - two pairs 4.32 um apart, centred on the core, flush with the north edge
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

The survivor register files stand with their lower edges at y = 78.24 um,
flush with the north core edge at 95.04 um, at these places
(``macro_places`` in ``flow/outline_block.tcl``):

.. list-table::
   :header-rows: 1

   * - instance
     - lower left x (um)
     - upper right x (um)
     - orientation
     - pins face
   * - ``u_detector.u_surv_ram0.u_macro``
     - 70.676
     - 76.756
     - MY
     - east
   * - ``u_detector.u_surv_ram1.u_macro``
     - 86.80
     - 92.88
     - R0
     - west
   * - ``u_detector.u_surv_ram2.u_macro``
     - 97.20
     - 103.28
     - MY
     - east
   * - ``u_detector.u_surv_ram3.u_macro``
     - 113.324
     - 119.404
     - R0
     - west

Each pair faces across its 10.04 um channel, and the two middle files stand
4.32 um apart with their pinless sides facing, the core centre (x = 95.04 um)
midway between them. Up to release 4.0 the pairs stood back to back, the
middle files at 88.96 and 95.04 um, and from detailed routing on the router
warned that the obstructions of ``u_surv_ram1`` and ``u_surv_ram2`` met. No
routed stage's log of the block of ``layout-51`` carries that warning.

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
via and broke the rule V0.M1.AUX.3. Sign-off run ``signoff-11`` finds no
routed wire on M1 (``wire_length_M1_um`` 0, against 270.8 um in
``signoff-6``).

M8 has no resistance in the kit's layer data, so a static drop analysis
needs its resistance set first (8.4e-3 ohm per square for M8, 8.9e-3 for
M9, from the extraction rules). Sign-off's analysis sets its own figures,
0.401 ohm per square on M7, M8 and M9 in ``signoff-11``.

In run ``signoff-1``, with M7 and M8 at a 21.6 um pitch, sign-off's static
analysis, fed at the M8 pins, found 5.8% of drop on VDD and 4.8% on VSS at
the survivor RAMs on the north edge (their 1.5 mW each enters there) and up
to 3.1% in the standard cells between them, above the last M8 strap. Halving
the M8 pitch alone left VDD at 5.8%, because the drop lies between a RAM's M4
stripes and the nearest M7 strap. Halving M7 as well brought it to 3.3%, and
M7 was then set to 5.4 um, a VDD and a VSS strap over every register file
(``runs/signoff.rst``). On this grid ``signoff-11`` measured 2.12% on VDD and
1.24% on VSS, with each register file drawing its Liberty power and its
stated figure (4.25 mW on clk_h, 2.44 mW on clk_q). With the gated
register-file clocks of release 5.0 the block's worst rail drops 0.95% at
1.0 ns (``signoff-51``, integration notes, section Power).

Scan
----

After the floorplan every plain flop is replaced by its scan twin (SDFH) under
its own name, with SE on ``scan_en``. The same step moves the test enable of
every clock gate from synthesis off its tie cell and onto ``scan_en``, so that
the gated registers shift. The asynchronous flops of the synchronizers have
no scan twin and stay out of the chains. After global placement the flops are
stitched into eight chains by location. The chains are of equal length, at
most one flop apart (``scan_chain_spread``), so the shift takes as few cycles
as the flop count allows. Because SDFH has only QN, each chain inverts
between neighbours.

The flops are first grouped by clock branch. A flop's branch is found by
tracing its clock pin back through buffers, inverters and any clock gate
outside the clock generator, up to the generator's test mux of clk_1x or
clk_ring or its gate of clk_h or clk_q. Clock gates that synthesis puts in
front of a few registers therefore leave those registers on their branch. The
branches are laid end to end from west to east by the mean x of their flops,
and the sequence is cut into the eight chains. The flops of one branch that
fall to one chain form a column by x, and each column is walked in rows of
2.7 um, alternating direction. Where a chain goes on into the next branch, its
column there starts from the end nearer the last flop.

Where a chain passes from one branch to another, a lock-up latch
(``DLLx1_ASAP7_75t_R``, transparent while its clock is low) stands between the
last flop of the one branch and the first flop of the next. It is clocked from
the launching flop's clock net and holds the shifted bit until that clock
falls, so the capturing flop has half a shift period of hold margin whatever
the difference between the branches' arrivals in shift mode
(``clock_tree.rst``, Shift mode). A lock-up latch adds no shift cycle. The
latches are named ``scan_lockup_<chain>_<n>``.

In the build of ``layout-51`` the 8,797 scan flops give five chains of 1,100
flops and three of 1,099 (the 8,757 of ``signoff-11`` and ``layout-50`` gave
chains of 1,095 and 1,094), where chains of one clock domain each ranged from
243 to 1,327 in release 1.0. Global placement put the branches in the order
clk_h (1,955 scan flops), clk_1x (1,293), clk_ring (243) and clk_q (5,306)
from west to east, and three chains change branch
(``build/flow/logs/3_2_stitch.log``):

.. list-table::
   :header-rows: 1

   * - chain
     - flops, in shift order
     - lock-up latch
   * - 0
     - 1,100 clk_h
     -
   * - 1
     - 855 clk_h, 245 clk_1x
     - ``scan_lockup_1_1``
   * - 2
     - 1,048 clk_1x, 52 clk_ring
     - ``scan_lockup_2_1``
   * - 3
     - 191 clk_ring, 909 clk_q
     - ``scan_lockup_3_1``
   * - 4
     - 1,100 clk_q
     -
   * - 5 to 7
     - 1,099 clk_q each
     -

Spare cells
-----------

The block carries 42 groups of spare gates for later changes in metal only,
504 gates in all, which is 1.0% of the 49,610 instances of release 1.1 (fill
and taps aside). Each group holds the gates below with one TIELO and one
TIEHI, and fills a block of two abutting rows 2.05 um long.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - instance names
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - ``spare_gNN_nand2_0``, ``_1``
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - ``spare_gNN_nor2_0``, ``_1``
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - ``spare_gNN_inv_0``, ``_1``
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - ``spare_gNN_buf_0``
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - ``spare_gNN_ao21_0``
   * - ``OA21x2_ASAP7_75t_R``
     - 1
     - ``spare_gNN_oa21_0``
   * - ``AO22x1_ASAP7_75t_R`` (a 2:1 multiplexer with an inverter for the select)
     - 1
     - ``spare_gNN_ao22_0``
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - ``spare_gNN_and2_0``
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     - ``spare_gNN_or2_0``
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - ``spare_gNN_tielo``, ``spare_gNN_tiehi``

The inputs of a group take its two tie cells in turn, so each tie net
(``spare_gNN_lo``, ``spare_gNN_hi``) has 12 or 13 loads within its own block,
and both constants lie at hand for a change. Outputs are left unconnected.
Every gate is the smallest size that the ``dont_use`` list leaves, in the
threshold voltage of the tie cells. All names begin with ``spare``, so that a
frozen configuration for a later change can except them by one pattern.

The groups are added by ``flow/spares.tcl`` between chain stitching and
repair, on the placement that global placement left. They are shared among
the bands by the settings' ``spare_band_share``, which follows the cell area
that each band held in the placed design of release 1.0. Within a band the
logic is cut into one part for each group, of equal cell area, by halving
along the longer side. Each group goes to the nearest free block of sites to
the cell nearest its part's centroid, inside the band and clear of taps, the
clock root cells, the register files, their halos and the channel blockages.
The cells are fixed (FIRM), so timing-driven placement and legalization move
the logic around them and no later stage moves them. The cells, tie cells and
tie nets are ``dont_touch``, so that tie fanout repair, design and timing
repair, hold repair and the clock tree leave them as they are. Repair
therefore reports the 84 spare tie cells as constants with several loads.

Release 1.2 took ten gates of groups ``spare_g21`` and ``spare_g23`` for
its change in metal, which ``runs/eco.rst`` lists, and left 494.

The table gives the groups of the build of ``layout-51``
(``build/flow/logs/3_2_spares.log``, and ``make check-floorplan`` for the
shares and the group centres), beside the logic areas of release 1.0, from
which the shares were set.

.. list-table::
   :header-rows: 1

   * - band
     - logic area (release 1.0)
     - ``spare_band_share``
     - logic area (``layout-51``)
     - groups
     - gates
     - tie cells
     - group centres, x (um)
     - group centres, y (um)
   * - west
     - 33.8%
     - 0.34
     - 34.0%
     - 14 (``spare_g00`` to ``g13``)
     - 168
     - 28
     - 11 to 48
     - 9 to 84
   * - centre
     - 43.7%
     - 0.44
     - 44.4%
     - 19 (``spare_g14`` to ``g32``)
     - 228
     - 38
     - 58 to 124
     - 12 to 78
   * - east
     - 22.5%
     - 0.22
     - 21.6%
     - 9 (``spare_g33`` to ``g41``)
     - 108
     - 18
     - 141 to 178
     - 17 to 81
   * - total
     -
     -
     -
     - 42
     - 504
     - 84
     -
     -

A new placement moves the groups, and the stage's log and the floorplan
check's report give the place of every group. On the build of ``signoff-11``
all 588 spare cells stand at the same place, fixed, with the same
connections in the placed and the final DEF and netlist. On release 1.0's
build, where the groups were first tried, every one of them also stood as the
same cell at its place in the GDS.

The groups hold no flip-flop, for three reasons:

- The spare cells keep to the ``dont_use`` list, which bars the scan flops,
  and every other flop but the synchronizer stages must be scanned: the check
  below fails on a plain flop outside the chains.
- A flop under ``dont_touch`` stops the clock tree builder, and a flop
  without it is free for repair to resize or remove.
- A flop with its clock pin tied is an unclocked register, which the
  constraint check of every layout stage reports and which then stops the
  stage. A scratch flop with its clock pin tied, added to the stitched
  database, was reported there as one unclocked register pin.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and ``flow/settings.tcl``
with the outline file that ``OUTLINE`` names (``flow/outline_block.tcl``,
``flow/outline_ns.tcl``), and fails on any of the following. Every edge,
span, place, pair and band axis comes from the outline's settings, and the
script finds ports and register files in the layout by query, so
``make OUTLINE=ns check-floorplan`` holds the north-south derivative to its
own figures.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - routing
     - top signal layer M7 and bottom signal layer within M1 to M7 in the
       settings, and no signal pin above M7
   * - macros
     - every register file at the place and orientation of ``macro_places``;
       orientation R0 or MY, signal pins (from the LEF, as placed) on the side
       that the orientation gives and not against a core edge that the macro
       is flush with, flush with a core edge; a macro flush with the east or
       west core edge with its pins to the core stands alone, and every other
       one faces a partner level with it across a channel
   * - channels
     - the pairs found are those of ``macro_channels``, a soft blockage covers
       each channel, and every standard cell in it is within two cells of the
       pair's pins
   * - halos
     - no standard cell within 0.54 um of a macro
   * - bands
     - utilization of each band, cut along ``band_axis`` from the ADC side, at
       most ``band_max_utilization`` (60%)
   * - pins
     - every port in exactly one of ``pin_regions``, on that region's edge and
       touching it, on ``pin_layer_horizontal`` on the west and east edges and
       ``pin_layer_vertical`` on the south and north ones, its track within the
       region's span
   * - chains
     - eight chains from ``scan_in[i]`` to ``scan_out[i]``, every scan flop in
       exactly one chain, lengths at most ``scan_chain_spread`` apart, exactly
       one lock-up latch on the launching branch wherever two neighbouring
       flops are on different clock branches and none elsewhere, every
       negative-level latch in a chain, and no plain flop left but the
       synchronizers
   * - spares
     - every group of the settings present with each of its cells, of the
       cell that the settings name; every gate input on a tie net of its own
       group, each tie net driven by its tie cell alone and reaching no cell
       outside the group, every gate output unconnected; no spare cell on a
       register file, its halo or a blockage; each band along ``band_axis``
       holding the number of groups that its share gives; the spare gates about
       1% of the placed instances, fill and taps aside (a share that rounds to
       1%)

The spares check prints the groups, gates and tie cells of each band beside
the band's share of the logic area, and lists every group's centre in the
report.

The place-and-route stages also stop on a macro outside the core, rotated or
overlapping another, on an unconnected supply pin, on a constraint that
matches nothing and on an endpoint that no constraint times.

Every check was seen to fail on a scratch copy of the placed DEF in which the
FIFO RAM was turned to R90, ``fmt_valid`` moved to the west edge, one cell
moved into the delay-line channel and one into the FIFO RAM's halo, and one
scan input cut from its chain, read with settings whose top routing layer was
M8 and whose band limit was 50%. Each fault gave its own failure, and the
script exited with 1.

The spares check was seen to fail on a copy of the placed DEF without
``spare_g05`` (``tests/faults/drop_spare_group.py``, the fault
``missing_spare_group`` of the sign-off configuration). On the build of
``signoff-11`` it gives::

   FAIL spares: group spare_g05 is missing
   FAIL spares: band west 13 groups, 156 gates and 26 ties, 31.0% of the groups for 33.8% of the logic area, the settings give 14 groups

A second scratch copy, with one gate taken out of a group, one gate of
another cell, one input cut from its tie net, one gate output put on a tie net
and one gate moved into the delay-line channel, gave a failure of the spares
check for each, and the gate in the channel one of the channel check as well.

On the placed DEF of ``signoff-8``'s build the check first failed on the
chains. Repair had put a CKINVDCx16_ASAP7_75t_R (``rebuffer1415``) into the
scan path of chain 2, and the trace passed only BUF, INV and HB cells, so it
stopped there after 846 flops. A CKINVDC cell is an inverter, and the trace
now follows it as one. The check then passed on the same DEF with all 8,757
scan flops chained.

The chain rules were seen to fail on copies of the placed DEF with balanced
chains. With the first lock-up latch taken out and its scan path joined
(``tests/faults/bypass_lockup.py``, the fault ``bypassed_lockup_floorplan``),
the check reports on the build of ``signoff-11``::

   FAIL chain 1: u_detector.u_reverse.entry\[13\]\[7\]$_DFFE_PP_ on u_clkgen.u_gate_h.u_icg feeds u_frontend.u_fir.product\[11\]\[3\]$_DFF_P_ on u_clkgen.u_mux_1x.u_ao22 without a lock-up latch

On chains stitched from release 1.0's placement, with the latch of chain 3
clocked from the clk_q gate, the check reported a latch that is not on the
launching branch, and with ``scan_chain_spread`` at 0 it reported chains of
1,094 to 1,095 flops. With three flops of chain 5 moved behind an added clock
gate (``ICGx1``, outside the clock generator), it passed.

The rules that read the outline were seen to fail on copies of the
north-south derivative's placed DEF in layout-40, and the band axis on a copy
of its outline file, each fault in ``tests/faults/`` with the line below among
its failures. Every failure of each fault is kept in
``runs/layout-40/faults_ns.txt``. The old check, with the block's edges and x
cuts, had failed the derivative's clean database of the first places on 67
ports, both delay-line register files and the three spare bands, and its band
and spare lines read the same for a band overfilled along y and for a spare
group moved up the core as for the clean database.

.. list-table::
   :header-rows: 1

   * - fault
     - line
   * - ``move_pin_edge.py``: ``fmt_valid`` to the east edge on M4
     - ``FAIL pins: fmt_valid is on the east edge, not north``
   * - ``swap_pin_layer.py``: ``clk_1x`` on M4
     - ``FAIL pins: clk_1x is on M4, the south edge takes M5``
   * - ``slide_pin.py``: ``clk_1x`` 5 um along its edge
     - ``FAIL pins: clk_1x at 54.548 um along the south edge, outside its region 47.600 to 49.600 um``
   * - ``sink_pin.py``: ``clk_1x`` 1 um into the die
     - ``FAIL pins: clk_1x stands 1.000 um inside the die, off the south edge``
   * - ``turn_macro.py`` on ``u_delay.u_dly_ram0.u_macro`` (west edge) to R0
     - ``FAIL macro u_delay.u_dly_ram0.u_macro: its pins face the core edge``
   * - ``turn_macro.py`` on ``u_levels.u_hist_ram1.u_macro`` to MY
     - ``FAIL channel u_levels.u_hist_ram1.u_macro - u_output.u_fifo_ram.u_macro: not among the settings' macro_channels``
   * - ``shift_macro.py``: the FIFO register file 2.16 um west, off the east edge
     - ``FAIL macro u_output.u_fifo_ram.u_macro: no partner faces its pins``
   * - ``shift_macro.py``: ``u_detector.u_surv_ram3.u_macro`` 1.08 um north
     - ``FAIL macro u_detector.u_surv_ram3.u_macro: at 88.960 119.736 um in R0, the settings give 88.960 118.656 um in R0``
   * - ``overfill_band.py``: 5,303 cells of the south band 20.52 um north
     - ``FAIL band centre: utilization 69.4%, above 60.0%``
   * - ``move_spare_group.py``: ``spare_g00`` 45.36 um north
     - ``FAIL spares: band south 13 groups, 156 gates and 26 ties, 31.0% of the groups for 31.6% of the logic area, the settings give 14 groups``
   * - ``cross_band_axis.py`` on ``flow/outline_ns.tcl``
     - ``FAIL spares: band south 10 groups, 120 gates and 20 ties, 23.8% of the groups for 26.7% of the logic area, the settings give 14 groups``
   * - ``drop_spare_group.py`` with the groups ``spare_g[0-3][0-9]``
     - ``FAIL spares: 24 gates, 0.1% of 47744 placed instances, not about 1%``

North-south derivative
----------------------

The derivative ``zanzibar_prml_ns`` lays out the block's netlist in a tall
slot, for an SoC that sets its four channels side by side along the row of
analog front ends. The AFE abuts the south edge and the formatter lies beyond
the north edge, so data flows from south to north. The synthesized netlist,
the constraints and the scan, clock and spare-cell rules are the block's. The
outline, bands, register file places, pin regions and supply straps are those
of ``flow/outline_ns.tcl``, which ``OUTLINE=ns`` selects, and the derivative
builds in ``build/flow_ns``.

.. image:: ../runs/release-5.1/layout_ns.png
   :width: 300
   :alt: routed layout of the north-south derivative

The picture is the derivative's routed layout (``make OUTLINE=ns
image-final`` on layout-51, scaled to 600 pixels wide). The survivor
register files stand on the east edge, the delay-line pair on the west edge,
the level-history pair and the FIFO on the north edge. The ADC pins are
south, the formatter pins north, and ring, scan and reset pins west.

The bands, spare groups, scan chains and bus lengths of both outlines come
from layout-51, the layout of release 5.1, and the static drop from its
sign-off run ``signoff-51``. Unless another source is named, the other
figures of this section come from build layout-40, the layout of both
outlines with release 4.0's flow, in ``build/flow`` for the block and
``build/flow_ns`` for the derivative. The derivative's register files stand
at the places given under Register files below in both layouts. These
replaced a first set of places, whose layout and figures are withdrawn.

Outline
~~~~~~~

The derivative is the block's outline turned on its side. Die and core keep
their areas and the 2.16 um margin. Both core sides stay whole multiples of
2.16 um (43 and 86 of them), so that each is a whole number of sites
(0.054 um), rows (0.27 um) and macro placement steps (0.048 um), as in the
block.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - derivative
   * - die (um)
     - 190.08 x 97.20
     - 97.20 x 190.08
   * - core (um)
     - 185.76 x 92.88 (3,440 sites x 344 rows)
     - 92.88 x 185.76 (1,720 sites x 688 rows)
   * - core to die margin (um)
     - 2.16
     - 2.16
   * - die and core area (um²)
     - 18,476 and 17,253
     - 18,476 and 17,253
   * - rows after the register files' cuts
     - 1,005
     - 942
   * - endcaps and taps
     - 2,010 and 938
     - 1,884 and 906

Sizes are those of ``flow/outline_block.tcl`` and ``flow/outline_ns.tcl``.
Rows, endcaps and taps are from ``logs/2_1_floorplan.log`` of each outline in
layout-40. Because both dies have the same area, sign-off bounds the width and
the height of each outline as well, at most 97.20 um wide and 190.08 um high
for the derivative (``signoff/zanzibar_prml_ns.limits.toml``).

Bands
~~~~~

The bands keep the block's shares of the core, counted up the height from the
south edge.

.. list-table::
   :header-rows: 1

   * - band
     - y (share of core height)
     - y (um)
     - units
     - register files
   * - south
     - 0 to 0.28
     - 2.16 to 54.17
     - front end, timing recovery
     -
   * - centre
     - 0.28 to 0.68
     - 54.17 to 128.48
     - detector (branch metrics, ACS, traceback, level copy), clock generator
     - four survivor register files on the east edge
   * - north
     - 0.68 to 1.0
     - 128.48 to 187.92
     - level tracker, coefficient engine, delay line, output, ring node
     - history pair and FIFO on the north edge

The delay-line pair stands on the west edge from 102.24 to 159.66 um, across
the edge between the centre and north bands. The survivor stack runs from
53.86 to 135.46 um, so that the bottom survivor register file reaches 0.32 um
down into the south band and the top one 6.98 um up into the north band. As
in the block the bands are not fenced.

The floorplan check gives the following for each band of both outlines, the
band nearest the ADC first. A band's utilization is the standard-cell area
inside it over its area less the register files, and the bar is
``band_max_utilization`` (60%). The share of the logic area counts the placed
standard cells by their centres, spare cells and taps aside.

.. list-table::
   :header-rows: 1

   * - band, block / derivative
     - utilization, block
     - utilization, derivative
     - spare groups, block
     - spare groups, derivative
     - share of the logic area, block
     - share of the logic area, derivative
   * - west / south
     - 53.6%
     - 49.7%
     - 14
     - 14
     - 34.0%
     - 31.4%
   * - centre
     - 52.2%
     - 55.8%
     - 19
     - 19
     - 44.4%
     - 46.0%
   * - east / north
     - 39.9%
     - 39.8%
     - 9
     - 9
     - 21.6%
     - 22.6%

Each spare group holds 12 gates and 2 tie cells, 42 groups and 504 gates in
all, which is 1.0% of the placed instances, fill and taps aside, in both
outlines (48,377 in the block and 48,501 in the derivative). The derivative's
centre band is the fullest band of either outline, 4.2 points below the bar,
and its ADC-side band is 3.9 points emptier than the block's. In layout-40
the bands read 54.2%, 52.6% and 39.5% in the block and 49.7%, 56.4% and 38.2%
in the derivative, with the same groups in each band.

.. list-table::
   :header-rows: 1

   * - chain
     - flops, block
     - flops, derivative
     - lock-up latches, block
     - lock-up latches, derivative
   * - 0
     - 1,100
     - 1,100
     - 0
     - 0
   * - 1
     - 1,100
     - 1,100
     - 1
     - 2
   * - 2
     - 1,100
     - 1,100
     - 1
     - 0
   * - 3
     - 1,100
     - 1,100
     - 1
     - 0
   * - 4
     - 1,100
     - 1,100
     - 0
     - 0
   * - 5
     - 1,099
     - 1,099
     - 0
     - 0
   * - 6
     - 1,099
     - 1,099
     - 0
     - 1
   * - 7
     - 1,099
     - 1,099
     - 0
     - 0

Both outlines chain all 8,797 scan flops, with the same lengths and three
lock-up latches. In both the chains take the clock branches one after
another, and a latch stands wherever a chain passes from one branch to the
next. The block's chains run from the clk_h gate through the clk_1x and ring
muxes to the clk_q gate, and the derivative's from the clk_1x mux through the
ring mux and the clk_q gate to the clk_h gate, so that its latches fall on
chains 1 and 6.

The figures are ``make check-floorplan`` and ``make OUTLINE=ns
check-floorplan`` on ``3_3_place.def`` of each outline in layout-51, both
passing, in ``reports/check_floorplan.txt`` of each build with every group's
centre. Each chain has the same lock-up latches as in layout-40 and five
flops more.

Register files
~~~~~~~~~~~~~~

The register files keep their signal pins on M4 along a long side, so they
stand in R0 (pins west) or MY (pins east) and are never rotated. A register
file against the east or west core edge faces the core with its pins, and its
wires leave straight into the rows beside it, so it needs no channel. On the
north edge the pin sides face along the edge, so the register files there
stand in a pair across a vertical channel that opens south, one um wide for
every 32 pins, as in the block.

The four survivor register files (152 pins each) are stacked on the east edge
of the centre band in R0, their pins facing west to the ACS and the
traceback. Their lower edges are 21.60 um apart, ten times 2.16 um, which
leaves 4.80 um between each file and the next. The gap between the second
and the third is left clear because the clock root's row must stay whole. In ``3_3_place.def`` the 13
rows from 92.88 to 96.39 um run the full core width, the root's row at
95.04 um among them.

The level-history pair (210 pins each) stands on the north edge, above the
tracker, with its pins facing across a 13.50 um channel for 420 pins. The
pair was placed there to be near the branch metrics' level copy as well,
which reads the tracker's level sums. In layout-51 the placer put the level
sums and the level copy near the south edge of the centre band, with their
centroids at y = 65.0 and 50.7 um (Bus lengths), some 89 to 104 um below the
pair, as in layout-40 (y = 69.6 and 56.9 um).

The FIFO (210 pins) stands in R0 in the north-east corner, flush with the
north and east edges, its pins facing west into the core beside the formatter
pins.

The delay-line pair (208 pins each) stands in MY on the west edge, stacked
1.424 um apart, its pins facing east. It lies between its writer, the front
end's samples and y captured in clk_h to the south, and its reader, the
coefficient engine to the north.

Every register file stands so that each edge of its 0.54 um halo falls
inside a row and clear of the M6 supply straps. The halo edges lie 0.084 um
or more from the nearest row edge and 0.50 um or more from the nearest M6
strap. The closest to a strap is the top edge of ``u_dly_ram1``'s halo, at
160.20 um, 0.50 um above the VDD strap at 159.56 um (the rows and
SPECIALNETS of ``3_3_place.def``). The register files on the north edge are
flush with it at 154.32 um, and their halo edge at 153.78 um meets the rule
as well.

The register files were moved from their first places for the power grid.
There the files on the east and west edges stood at multiples of 2.16 um, so
that the lower edge of each halo fell on a row edge, and the survivor files
stood in two stacks of two, 0.48 um apart within a stack. The grid step then
warned of two faults. Six vias from M4 to M5 could not be put on the lowest
VSS stripe of ``u_surv_ram1`` and of ``u_surv_ram3``, each 0.48 um above the
file below it, where that stripe crosses the three M5 straps over the file.
A stretch of M2
rail beside ``u_surv_ram0`` and another beside ``u_dly_ram0`` had no via up
to the straps over two strap pitches, so that their cells drew current along
the rail from vias farther away. Both supply nets stayed connected
(``logs/2_2_pdn.log`` of the first places). At the present places the grid
step gives no warning in either outline.

.. list-table::
   :header-rows: 1

   * - instance
     - register file
     - lower left (um)
     - upper right (um)
     - orientation
     - pins face
   * - ``u_detector.u_surv_ram0.u_macro``
     - 32x46
     - 88.96, 53.856
     - 95.04, 70.656
     - R0
     - west
   * - ``u_detector.u_surv_ram1.u_macro``
     - 32x46
     - 88.96, 75.456
     - 95.04, 92.256
     - R0
     - west
   * - ``u_detector.u_surv_ram2.u_macro``
     - 32x46
     - 88.96, 97.056
     - 95.04, 113.856
     - R0
     - west
   * - ``u_detector.u_surv_ram3.u_macro``
     - 32x46
     - 88.96, 118.656
     - 95.04, 135.456
     - R0
     - west
   * - ``u_levels.u_hist_ram0.u_macro``
     - 128x64
     - 33.48, 154.32
     - 41.84, 187.92
     - MY
     - east
   * - ``u_levels.u_hist_ram1.u_macro``
     - 128x64
     - 55.34, 154.32
     - 63.70, 187.92
     - R0
     - west
   * - ``u_delay.u_dly_ram0.u_macro``
     - 64x64
     - 2.16, 102.24
     - 10.52, 130.24
     - MY
     - east
   * - ``u_delay.u_dly_ram1.u_macro``
     - 64x64
     - 2.16, 131.664
     - 10.52, 159.664
     - MY
     - east
   * - ``u_output.u_fifo_ram.u_macro``
     - 128x64
     - 86.68, 154.32
     - 95.04, 187.92
     - R0
     - west

The lower-left corners and orientations are ``macro_places`` in
``flow/outline_ns.tcl``, and the upper-right corners are from
``build/flow_ns/logs/2_1_floorplan.log`` of layout-40. The only channel,
between the history pair, is ``macro_channels`` in the same file.

Pins
~~~~

Data enters on the south edge and leaves on the north edge. The ring, scan,
test clock and reset ports move to the west edge, and the east edge, which
the survivor register files and the FIFO line, carries no port. Pins on the
south and north edges are on M5 (``pin_layer_vertical``) and those on the
west edge on M4 (``pin_layer_horizontal``).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - region (um along the edge)
     - placed (um along the edge)
   * - south
     - M5
     - ``clk_1x``
     - 47.60 to 49.60, the middle of the edge
     - 49.55
   * - south
     - M5
     - ``adc_data``, ``div_sync``
     - 36.60 to 60.60
     - 36.68 to 37.36, ``div_sync`` 44.94
   * - north
     - M5
     - ``fmt_data``, ``fmt_valid``, ``fmt_ready``
     - 66.68 to 84.68, west of the FIFO
     - 82.00 to 84.59
   * - west
     - M4
     - ``clk_scan``, ``rst_n``, ``scan_mode``, ``scan_en``
     - 89.04 to 101.04, level with the clock root
     - 92.08 to 95.24
   * - west
     - M4
     - ``scan_in``, ``scan_out``
     - 12.16 to 47.16
     - 12.20 to 47.15
   * - west
     - M4
     - ``clk_ring``, ``ring_in_*``, ``ring_out_*``
     - 161.664 to 185.92, north of the delay-line pair
     - 161.68 to 163.40

The regions are ``pin_regions`` in ``flow/outline_ns.tcl``, and the placed
spans come from the PINS of ``build/flow_ns/3_3_place.def`` in layout-40. The
south edge holds 10 ports, the north edge 18 and the west edge 39. After pin
placement the ports' nets measure 2,997 um of half-perimeter, against 2,552 um
in the block (``logs/2_1_floorplan.log`` of each outline).

Bus lengths
~~~~~~~~~~~

``scripts/bus_lengths.py`` (``make bus-lengths``) traces each main bus of a
placed DEF from its sink pins back through logic to its source registers, and
places every pin from its cell's LEF.

.. list-table::
   :header-rows: 1

   * - bus
     - sources
     - sinks
     - clocks
   * - level copy
     - ``u_levels.level_sum``
     - ``u_detector.level_copy`` (640 bits)
     - clk_q to clk_h
   * - coefficients
     - ``u_coef.coef_out``
     - ``u_frontend.u_fir.coef`` (120 bits)
     - clk_q to clk_1x
   * - delay-line writes
     - ``u_timing.sym_*`` (samples, y, rounding offset, valid), through
       ``u_delay.cap_*``
     - ``u_delay.u_dly_ram0`` and ``1``
     - clk_1x to clk_h
   * - survivor writes
     - ``u_detector.u_acs``
     - ``u_detector.u_surv_ram0`` to ``3``
     - clk_h
   * - history writes
     - ``u_levels`` registers (queues, fill counter)
     - ``u_levels.u_hist_ram0`` and ``1``
     - clk_q
   * - history reads
     - ``u_levels.u_hist_ram0`` and ``1``
     - ``u_levels`` registers
     - clk_q
   * - FIFO writes
     - ``u_delay.pair_u``, ``pair_rel``, ``pair_valid``
     - ``u_output.u_fifo_ram``
     - clk_q
   * - FIFO reads
     - ``u_output.u_fifo_ram``, through ``u_output.word`` and ``fmt_data``
     - ``fmt_data`` ports
     - clk_q

The FIFO's write data come straight from the delay line's pairing registers,
which ``u_output`` takes as its inputs.

The distance is the Manhattan distance between the centroids of the source
and the sink pins. A bit's length is the half-perimeter of the box round one
sink pin and the source pins that reach it, and a net's the half-perimeter of
each net on those paths, with all its pins. Repair has buffered the long
nets, so the net figures give the longest segment and the bit figures the
reach of the bus. All figures are in um.

.. list-table::
   :header-rows: 1

   * - bus
     - distance, block
     - distance, derivative
     - bit mean / max, block
     - bit mean / max, derivative
     - net mean / max, block
     - net mean / max, derivative
   * - level copy
     - 14.7
     - 14.3
     - 15.9 / 58.8
     - 18.6 / 76.1
     - 20.0 / 66.3
     - 21.0 / 76.0
   * - coefficients
     - 32.7
     - 29.9
     - 34.3 / 68.2
     - 30.0 / 71.9
     - 12.9 / 61.7
     - 12.9 / 64.2
   * - delay-line writes
     - 23.4
     - 38.2
     - 26.2 / 60.3
     - 45.1 / 130.7
     - 12.3 / 90.0
     - 17.5 / 126.9
   * - survivor writes
     - 84.8
     - 92.1
     - 98.9 / 148.4
     - 102.2 / 169.9
     - 16.2 / 111.6
     - 15.2 / 140.3
   * - history writes
     - 29.7
     - 36.8
     - 95.1 / 113.0
     - 94.2 / 117.8
     - 11.9 / 109.3
     - 11.8 / 110.6
   * - history reads
     - 9.3
     - 7.5
     - 10.3 / 19.0
     - 9.6 / 16.3
     - 10.3 / 19.0
     - 9.6 / 16.3
   * - FIFO writes
     - 25.3
     - 22.8
     - 19.2 / 125.6
     - 20.9 / 93.6
     - 20.3 / 99.2
     - 23.7 / 96.4
   * - FIFO reads
     - 18.0
     - 34.0
     - 21.4 / 21.8
     - 37.5 / 39.1
     - 2.8 / 15.7
     - 3.1 / 19.6

The figures are ``make bus-lengths`` and ``make OUTLINE=ns bus-lengths`` on
``3_3_place.def`` of each outline in layout-51, which write them with the
centroids and spans to ``reports/bus_lengths.txt`` of each build.

The level copy, the coefficients, the history reads and the FIFO writes lie
within 3 um of the block's. The survivor writes and the history writes are
longer in the derivative, by 7.3 and 7.1 um. The survivor writes are the
longest bus in both outlines, because the placer put the ACS registers near
the ADC side, with their centroid at x = 17.6 um in the block
and at y = 16.0 um in the derivative.

The delay-line writes grow by more than half (38.2 um against 23.4 um), as the
write pins of the two register files span 35.5 um up the stack, where the
block's face each other across the 13.5 um channel. The FIFO reads nearly
double, because the register file's read data pins take the lowest 9.1 um of
its pin side (its LEF) and the formatter pins stand on the north edge, 31 um
above them. In the block the formatter pins stand just south of the FIFO.

Against layout-40 the distances moved as follows, in um
(``runs/layout-40/bus_lengths_block.txt`` and ``bus_lengths_ns.txt``):

.. list-table::
   :header-rows: 1

   * - bus
     - block, layout-40
     - block, layout-51
     - derivative, layout-40
     - derivative, layout-51
   * - level copy
     - 17.5
     - 14.7
     - 13.1
     - 14.3
   * - coefficients
     - 25.3
     - 32.7
     - 34.4
     - 29.9
   * - delay-line writes
     - 28.6
     - 23.4
     - 40.0
     - 38.2
   * - survivor writes
     - 85.7
     - 84.8
     - 87.4
     - 92.1
   * - history writes
     - 37.4
     - 29.7
     - 33.2
     - 36.8
   * - history reads
     - 8.9
     - 9.3
     - 7.6
     - 7.5
   * - FIFO writes
     - 16.9
     - 25.3
     - 24.6
     - 22.8
   * - FIFO reads
     - 17.8
     - 18.0
     - 34.5
     - 34.0

The derivative's buses moved by 4.7 um or less. In the block the coefficients
grew by 7.4 um, to the longest reach after the survivor and history writes
(bit mean 34.3 um, 26.7 um in layout-40). The placer put the coefficient
engine's outputs at (71.6, 19.9) um, 2.5 um east and 2.7 um north of their
centroid in layout-40, and the filter's coefficient inputs 1.7 um west and
2.6 um south of theirs. The block's history writes and delay-line writes
shortened by 7.7 and 5.2 um, and its FIFO writes grew by 8.4 um. The block's
survivor writes shortened by 0.9 um, although their sink pins now span
36.6 um across the four files, 4.3 um more than in layout-40, which is the gap
between the middle files.

Global route
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - usage, block
     - usage, derivative
   * - M2
     - horizontal
     - 12.48%
     - 10.98%
   * - M3
     - vertical
     - 18.57%
     - 20.69%
   * - M4
     - horizontal
     - 24.02%
     - 19.87%
   * - M5
     - vertical
     - 11.93%
     - 15.38%
   * - M6
     - horizontal
     - 21.67%
     - 14.18%
   * - M7
     - vertical
     - 8.74%
     - 12.76%
   * - M2, M4, M6
     - horizontal
     - 19.45%
     - 15.21%
   * - M3, M5, M7
     - vertical
     - 14.15%
     - 17.15%
   * - all
     -
     - 16.65%
     - 16.24%

Usage is the demand over the resource of each layer in the final congestion
report of ``logs/5_1_groute.log`` of each outline in layout-40, and the rows
for the horizontal and vertical layers sum that report's demand and resource.
With the buses running north-south the demand moves to the vertical layers,
most on M7 (8.74% to 12.76%) and M5 (11.93% to 15.38%), the layers of the
vertical supply straps. No layer overflows in either outline. The first
routes of the derivative overflow 3,433 tracks on 516 gcell edges, against
479 tracks on 394 edges in the block, and the router's later passes clear
both. The global route measures 416,248 um against the block's 426,023 um,
and its tightest area reaches 103% of what detailed routing can fill, with
0.1% of the die above 100%, against 117% and 1.6% in the block.

Supply straps
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - straps, block
     - straps, derivative
   * - M5
     - vertical
     - 0.12
     - 4.32 (2.16 over the register files)
     -
     -
   * - M6
     - horizontal
     - 0.288
     - 8.64
     - 22
     - 46
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 68
     - 34
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - 17
     - 34

Widths and pitches are those of ``flow/outline_ns.tcl``, the same as
``flow/outline_block.tcl``. The strap counts, VDD and VSS together, are from
the SPECIALNETS and the supply PINS of ``3_3_place.def`` of each outline in
layout-40.

The vertical straps on M5 and M7 keep the block's widths and pitches. They
now run along the buses, and their layers carry more of the signal demand
than in the block, but no layer overflows, so the straps are not thinned. The
M8 straps, the block's supply pins where the SoC grid lands, stay horizontal
at the block's 10.8 um pitch, twice as many over the taller core.

The grid step gives no warning in either outline, and both supply nets are
connected (``logs/2_2_pdn.log`` of each outline in layout-40). In the
derivative it adds or lengthens two straps for rails whose straps a blockage
cut short, as it did at the first places, and in the block it needs none. The
vias that the first places lost are told under Register files.

Sign-off's static drop, with ideal supplies on the 17 M8 pin straps of each
net, has VSS as the worst rail in the derivative and VDD in the block:

.. list-table::
   :header-rows: 1

   * - grade
     - VDD
     - VSS
     - block, worst rail
     - run
   * - 1.0 ns
     - 0.93% (6.49 mV)
     - 1.01% (7.08 mV)
     - 0.95%
     - ``signoff-51``
   * - 0.9 ns
     - 1.02% (7.17 mV)
     - 1.12% (7.83 mV)
     - 1.05%
     - ``signoff-51``

The M8 straps of the derivative are half as long as the block's and twice as
many per net. Its worst points lie at the survivor register files on the east
edge (``u_surv_ram0`` and ``u_surv_ram1``), and the block's at its two middle
survivor files. In release 4.0 the derivative's drop was below the block's
(1.64% and 1.82% on VSS against 2.12% and 2.35% on the block's VDD,
``signoff-40-ns``, ``signoff-40-ns-fast``). With the lower register-file
power of release 5.0 the block's worst rail fell by 1.17 points at 1.0 ns and
the derivative's by 0.63, so the derivative's now lies 0.06 to 0.07 points
above the block's.

Clock root
~~~~~~~~~~

The clock root stands at the core centre, as in the block. The floorplan
fixes the test mux of clk_1x and the clock gates of clk_h and clk_q side by
side in the row at the core centre. clk_1x enters at the middle of the south
edge and its trunk runs north over half the core height, where the block's
runs east over half the core width. The reset and test ports stand on the
west edge level with the root.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - derivative
   * - root row, first cell (um)
     - y = 48.60, x = 95.04
     - y = 95.04, x = 48.60
   * - ``clk_1x`` pin
     - west edge, y = 48.68, M4
     - south edge, x = 49.55, M5
   * - pin to the test mux's origin, Manhattan (um)
     - 97.1
     - 96.1

The places are those of the root cells (``u_clkgen.u_gate_h``,
``u_gate_q``, ``u_mux_1x``) and of the ``clk_1x`` pin in ``3_3_place.def`` of
each outline in layout-40.
