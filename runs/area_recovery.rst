Area recovery for release 1.1
=============================

Release 1.0 placed 54,790 cells (fill and taps aside) against the planned
50,000. The breakdown of its netlists (``breakdown-1.0.rst``) put the excess in
two places. Synthesis gave every enabled register a hold multiplexer, 5,709 in
all, with an inverter on most register outputs because the scan flops have
only QN. Layout added 7,379 cells, of which 2,756 were buffers that
timing-driven placement kept in the netlist and 2,707 came from cones that
setup repair rebuilt. Neither is needed by the function, so release 1.1
recovers the area in synthesis and placement and leaves the RTL as it is.

Attempts
--------

Each attempt started from the netlist and databases of release 1.0 and ran to
the placed database (``3_3_place``), where size and slack were read. Counts are
the cells of the placed netlist without fill, taps, endcaps and register
files, ties included. The final netlist adds the clock tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - synthesized cells
     - placed cells
     - setup after placement
     - kept
   * - release 1.0
     - none
     - 49,750
     - 53,807
     - +33.9 ps
     -
   * - area-1
     - repair without rebuilt cones (``-skip_remap``)
     - 49,750
     - 53,210
     - -34.7 ps
     - no, setup missed and the count hardly moved, as the rebuilt cones replace cells one for one
   * - area-2
     - the small ``xp`` sizes freed in synthesis
     - 51,162
     - not placed
     - -577 ps by the synthesis estimate
     - no, more cells and the clock missed
   * - area-3
     - clock gates in place of the hold multiplexers (434 ICGx1)
     - 44,917
     - 48,596
     - +19.4 ps
     - yes
   * - area-4
     - area-3, and timing-driven placement keeps none of its buffers
     - 44,917
     - 47,332
     - +17.5 ps
     - yes
   * - release 1.1 (``signoff-10``)
     - area-4 with ICGx2 gates (311), spare cells and balanced scan chains
     - 44,921
     - 47,588 (47,000 without the spare cells)
     - +24.0 ps
     - released

The gates of the release are ICGx2, the cell of the clock wrappers, for which
the testbench already holds a model; with more drive each takes more
registers, so there are 311 of them in place of 434.

Clock gating takes the hold multiplexer off 3,625 register bits. Each gate
drives about 12 registers from one enable, its test enable is on ``scan_en``,
and the tree builder builds below it. The synthesis estimate of the clock went
from 97 ps short to met, because the enable no longer sits in the data path of
those registers. Timing-driven placement still weights nets by slack, but the
repair that follows it now decides which buffers are needed. The final netlist
holds 1,004 buffers and inverters of that naming (``rebuffer*``), all from
timing repair, against 2,756 in release 1.0.

Results
-------

Figures of the same kind of run for both releases: a whole sign-off run on the
final layout, the workload's power at TT as sign-off reports it, and the
breakdown of the final netlist (``make breakdown``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``signoff-8``)
     - release 1.1 (``signoff-10``, layout of ``623755d``)
   * - synthesized cells, register files aside
     - 49,750
     - 44,921
   * - placed cells, fill, taps and spare cells aside
     - 54,790
     - 49,013
   * - spare cells with their ties
     - none
     - 588
   * - standard-cell area
     - 8,061.1 um²
     - 7,645.4 um² (7,599.5 um² without the spares)
   * - power on the workload, TT
     - 43.97 mW
     - 42.82 mW
   * - worst setup, SS, func
     - +32.7 ps
     - +25.5 ps
   * - worst hold, FF
     - +10.7 ps
     - +4.6 ps

By origin, the final netlist of release 1.1 holds 44,816 synthesized cells
(clock gates included), 1,004 buffers and inverters of timing repair, 1,587 hold buffers,
834 buffers of design repair, 448 clock tree buffers, 65 port buffers, 265
ties, the three scan lock-up latches and the 588 spare cells. The hold
buffers grew by 283 and the clock tree by 178 buffers, because the gated
branches add leaves and spread the arrivals a little (``clock_tree.rst``).
The level tracker is still the largest unit with 14,442 cells (18,370 in
release 1.0); its storage is unchanged, and its hold multiplexers are gone.

Power fell by only 1.2 mW, since the register files' own clock power (20.8 mW)
and the stated figures (12 mW) are unchanged and the gates save only the
clock-pin power of registers that hold.

Not done
--------

No RTL was changed, so the storage of the level tracker (two 32-entry queues,
two 33-entry delta stores, the 64 sums and slot pointers, all in flip-flops)
and the ring's status snapshot stand as in release 1.0. Moving that storage
into register-file words was not needed for the goal and was not tried.
