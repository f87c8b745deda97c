Cell breakdown of release 1.0
=============================

The cells of release 1.0 (commit ``e6168d1``) were counted by unit, by kind
and by the stage that made them, for area recovery. ``make breakdown``
(``scripts/breakdown.py``) read copies of the release build's netlists, with
the cell areas of the SS Liberty files of the three threshold voltages and of
the register files, and the LEF sizes of taps and endcaps, which have no
Liberty model. It wrote ``build/flow/reports/breakdown_synth.rst``,
``breakdown_place.rst`` and ``breakdown_final.rst``.

.. list-table::
   :header-rows: 1

   * - netlist
     - file
     - sha256
   * - synthesized
     - ``build/flow/synth/zanzibar_prml.v``
     - ``6e522479fbdc``
   * - placed
     - ``build/flow/3_3_place.v``
     - ``26fa8b39e711``
   * - final
     - ``build/flow/6_final.v``
     - ``59b6d02d64a5``

Registers, synchronizers, clock gates and register files carry their unit in
their instance names. Every other cell is given to the unit whose registers,
register-file input pins or output ports its fan-out reaches first, each
endpoint counted once. An output port counts for the unit of the registers
that drive it. A cell whose cone reaches several units is counted as shared
and goes to the unit with the most endpoints. On a tie it goes to the unit of
the register that it reads through buffers and inverters, otherwise to the
first of the tied units in alphabetical order. The cells of the layout are told apart by their instance names. A
register-input multiplexer is an AO or OA gate on a register's D pin that
takes the register's own output, directly or through one inverter. Buffers
between them (hold buffers on D, for example) are looked through, so that the
count compares between synthesis and layout.

Totals
------

.. list-table::
   :header-rows: 1

   * - figure
     - tool
     - breakdown
   * - synthesized cells (``build/flow/synth/run.json``)
     - 49,759
     - 49,759, of which 9 register files
   * - synthesized area, register files included (``run.json``)
     - 8,572.0 um²
     - 8,572.0 um² (6,958.1 standard cells, 1,613.9 register files)
   * - registers (``run.json``)
     - 8,791
     - 8,757 flip-flops and 34 synchronizers
   * - placed cells of the final netlist, fill and taps aside (sign-off ``placed_cells``)
     - 54,790
     - 54,799 instances, 54,790 without the 9 register files
   * - standard-cell area of the final netlist (sign-off ``cell_area_um2``)
     - 8,061.09 um²
     - 8,061.1 um²
   * - register-file area (sign-off ``macro_area_um2``)
     - 1,719.4 um²
     - 1,613.9 um²
   * - placed netlist ``3_3_place.v``
     - (no count)
     - 56,764 instances, of which 938 taps and 2,010 endcaps: 53,816 placed, 7,929.8 um² of standard cells

The synthesis figures agree exactly. The final netlist is written without
fillers and taps (``flow/finish.tcl``), so all of its 54,799 instances are
placed logic. The nine register files make the difference to sign-off's
count, which leaves them out, as its ``synth_cells`` of 49,750 does. The
register-file areas differ because sign-off's figure is the sum of the LEF
outlines (6.08 x 16.80 um, 102.1 um², for ``fakeregfile_32x46``), while the
Liberty files, which synthesis uses too, give 82.4 um². The final DEF also holds 253,155 fillers and the 2,948 taps and
endcaps, which are not in the netlist.

By unit
-------

Registers are the same in both netlists. Area includes the register files.

==========  =========  ==========  ==========  ==========  ==========  =========  ========  =======
unit        registers  synthesis   synthesis   final       final       final      final     added
                       cells       area (um²)  cells       area (um²)  area (%)   shared    in layout
==========  =========  ==========  ==========  ==========  ==========  =========  ========  =======
u_levels        3,769      17,134     3,043.4      18,370     3,439.3       35.5       811    1,362
u_detector      1,817      14,019     2,199.3      15,329     2,453.7       25.4        64    3,035
u_ring          1,305       5,278       764.3       6,466       965.0       10.0       179    1,198
u_timing          496       4,460       573.3       4,966       656.6        6.8       162      895
u_frontend        640       3,698       555.0       3,917       620.1        6.4        68      254
u_coef            446       4,042       537.6       4,252       589.3        6.1       207      245
u_delay           137         422       521.5         595       545.5        5.6        34      171
u_output          144         614       360.1         756       383.4        4.0        51      153
u_rstgen           25          30         9.5          85        13.3        0.1         0       55
u_clkgen           12          54         7.4          63         8.8        0.1         5       11
top                 0           8         0.6           0         0.0        0.0         0        0
----------  ---------  ----------  ----------  ----------  ----------  ---------  --------  -------
total           8,791      49,759     8,572.0      54,799     9,675.0      100.0     1,581    7,379
==========  =========  ==========  ==========  ==========  ==========  =========  ========  =======

The eight ``top`` cells of the synthesized netlist are the ``scan_out``
buffers, which a tie cell drives until the chains are stitched.

==========================  =========  ==========  ==========  ==========  ==========  =======
name                        registers  synthesis   synthesis   final       final       added
                                       cells       area (um²)  cells       area (um²)  in layout
==========================  =========  ==========  ==========  ==========  ==========  =======
u_levels.g_port                 1,222       5,619       843.1       6,017       967.4      415
u_levels.level_sum                832       6,005       835.3       6,472       944.8      574
u_levels.g_wait                 1,014       3,403       491.7       3,555       582.2      159
u_levels.u_hist_ram1                0          44       278.8         113       285.1       69
u_levels.u_hist_ram0                0          44       278.8         108       284.5       64
u_levels.slot_ptr                 320       1,428       187.4       1,467       214.6       36
u_levels.arrival_ram              144         288        54.6         313        67.6       25
u_levels.word_q                   128         128        37.3         137        47.8        9
13 smaller names                  109         175        36.4         188        45.4       11
--------------------------  ---------  ----------  ----------  ----------  ----------  -------
u_levels                        3,769      17,134     3,043.4      18,370     3,439.3    1,362
u_detector.u_bm                   512       5,898       760.1       6,099       812.3      208
u_detector.u_acs                  184       4,742       549.3       5,198       620.3    2,059
u_detector.level_copy             640       1,413       268.3       1,532       327.1      117
u_detector.u_reverse              303       1,031       165.7       1,104       194.8       74
u_detector.u_surv_ram0              0         313       115.4         474       127.9      279
u_detector.u_traceback            163         594        88.0         641       103.8       51
u_detector.u_surv_ram3              0           2        82.5          84        87.1       81
u_detector.u_surv_ram2              0           2        82.5          85        87.0       82
u_detector.u_surv_ram1              0           2        82.5          82        86.8       76
8 smaller names                    15          22         4.9          30         6.6        8
--------------------------  ---------  ----------  ----------  ----------  ----------  -------
u_detector                      1,817      14,019     2,199.3      15,329     2,453.7    3,035
==========================  =========  ==========  ==========  ==========  ==========  =======

The level tracker and the detector hold 61% of the final area. Inside the
level tracker, the port queues (``g_port``), the level sums and the wait
queues (``g_wait``) hold 72% of the unit, and its two history register files
550 um². Inside the detector, the branch metrics (``u_bm``) hold 33% and the
ACS 25%. The logic that drives the write data of all four survivor register
files is counted at ``u_surv_ram0``. Of the final cells, 1,581 (2.9%) reach
more than one unit. The 640 inverters on the ``level_sum`` registers, which feed
their own hold multiplexers, the detector's level copy and the ring's
snapshot, are among them, so the unit figures depend on the tie rule by up to that many cells.

By kind
-------

=====================================  ==========  ==========  ==========  ==========  =========  =======
kind                                   synthesis   synthesis   final       final       final      added
                                       cells       area (um²)  cells       area (um²)  area (%)   in layout
=====================================  ==========  ==========  ==========  ==========  =========  =======
registers (flip-flops)                      8,757     2,554.2       8,757     3,192.6       33.0        0
synchronizer flops (DFFASRHQN)                 34        12.9          34        12.9        0.1        0
clock gates (ICG)                               2         0.6           2         0.6        0.0        0
register-input multiplexers (AO/OA)         5,709       690.2       5,703       689.6        7.1        7
other AND-OR gates (AO, OA, AOI, OAI)      12,681     1,682.6      12,880     1,719.7       17.8    1,429
arithmetic (FA, HA, MAJ, XOR, XNOR)         4,814       915.2       4,996       943.5        9.8      475
inverters on a register output              6,377       281.6       6,445       293.7        3.0      301
other inverters                             4,583       202.8       6,158       298.1        3.1    1,848
buffers from synthesis                         74        12.7          33         3.4        0.0        0
port buffers                                    0         0.0          65         5.0        0.1       65
buffers from design repair                      0         0.0          12         1.0        0.0       12
buffers from timing-driven placement            0         0.0         927        91.7        0.9      927
hold buffers                                    0         0.0       1,304       112.0        1.2    1,304
clock tree buffers                              0         0.0         270        51.7        0.5      270
ties                                            2         0.1         265        11.6        0.1      265
register files                                  9     1,613.9           9     1,613.9       16.7        0
other logic                                 6,717       605.3       6,939       634.1        6.6      476
-------------------------------------  ----------  ----------  ----------  ----------  ---------  -------
total                                      49,759     8,572.0      54,799     9,675.0      100.0    7,379
=====================================  ==========  ==========  ==========  ==========  =========  =======

The registers are a third of the final area. The scan swap to ``SDFHx1``
raised their area from 2,554.2 to 3,192.6 um² with no change in count. There
are 5,703 hold-or-load multiplexers, one for 65% of the 8,757 flip-flops, and
6,445 inverters sit directly on a register output, because the registers have
only a QN output. The other AND-OR gates are the largest kind of logic,
with 12,880 cells and 1,719.7 um².

Cells added in layout
---------------------

==============================================  ==========  ==========  ==========  ==========
origin (instance names)                         placed      placed      final       final
                                                cells       area (um²)  cells       area (um²)
==============================================  ==========  ==========  ==========  ==========
synthesis                                           47,505     8,985.4      47,420     8,982.1
timing-driven placement (``rebuffer*``)              3,250       226.6       2,756       198.1
timing repair, rebuilt logic (``remap*``)            2,728       314.8       2,707       313.4
hold repair (``hold*``)                                  0         0.0       1,304       112.0
clock tree (``clkbuf*``)                                 0         0.0         270        51.7
ties added in layout                                   265        11.6         265        11.6
port buffers (``input*``, ``output*``, ...)             65         5.0          65         5.0
design repair (``load_slew*``)                           3         0.2          12         1.0
taps and endcaps                                     2,948        86.0           0         0.0
----------------------------------------------  ----------  ----------  ----------  ----------
total                                               56,764     9,629.7      54,799     9,675.0
==============================================  ==========  ==========  ==========  ==========

==========  ====  ======  ========  =====  =====  =====  ===  =====
unit        port  repair  rebuffer  remap  hold   clock  tie  total
==========  ====  ======  ========  =====  =====  =====  ===  =====
u_detector     3       3       725  1,929    106     45  224  3,035
u_levels       5       3     1,015    121    102    116    0  1,362
u_ring        21       4       244      0    873     44   12  1,198
u_timing       1       0       257    605     12     18    2    895
u_frontend    10       0       201      7     12     24    0    254
u_coef         3       0       164     43     23     12    0    245
u_delay        1       0       107      0     57      6    0    171
u_output      18       1        34      2     93      5    0    153
u_rstgen       2       1         0      0     25      0   27     55
u_clkgen       1       0         9      0      1      0    0     11
----------  ----  ------  --------  -----  -----  -----  ---  -----
total         65      12     2,756  2,707  1,304    270  265  7,379
==========  ====  ======  ========  =====  =====  =====  ===  =====

The layout added 7,379 cells and 692.8 um² to the final netlist, and 2,339
synthesized cells are gone from it. The ``rebuffer*`` cells (1,829 inverters
and 927 buffers) first appear in ``3_3_place.v``, after the timing-driven
placement, which reports in ``build/flow/logs/3_3_place.log``::

    [INFO GPL-1013] Total timing-driven delta area: 213.67 (+2.81%)

The ``remap*`` cells come from the setup repair that rebuilt logic in the same
step (``Rebuilt 1980 cones of logic``), while the synthesized cells fell from
49,759 to 47,505. They sit mostly in the detector (1,929) and in timing
recovery (605). The detector's ACS alone holds 2,059 cells of the layout. The
hold buffers sit mostly in the register ring (873), and 224 of the ties hold
constant inputs of the survivor register files. The final netlist has 494
fewer ``rebuffer*`` cells than the placed one.

Not checked
-----------

The origin of a cell is read from its instance name alone, so a synthesized
cell that the repair resized keeps its origin. ``rebuffer*`` names come from
the placement step that runs both the timing-driven placement and the setup
repair, and the two cannot be told apart in the netlist. The unit figures of
shared cells follow the tie rule above. The placed netlist's tables are in
``breakdown_place.rst`` and are not repeated here.
