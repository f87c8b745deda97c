Release 1.2: the metal-only change
==================================

Release 1.2 fixes findings F1 to F4 of the review of release 1.1
(``doc/design_review.rst``) on release 1.1's routed database, with the spare
cells that release 1.1 placed and with no cell added, removed, moved or
resized. ``eco/rtl.patch`` is the change in RTL, which ``make eco-src``
applies to a copy and ``tools/synth.tcl`` synthesizes into
``build/eco/synth`` (sign-off's ``files.synth``). ``eco/metal.tcl`` makes the
same change on ``build/flow/6_final.odb`` and routes it.

The change in gates
-------------------

The gates were read off release 1.1's final netlist, and each fix was
written against the nets that already carry its inputs. Every register
keeps its name and its cell.

.. list-table::
   :header-rows: 1

   * - finding
     - new function
     - gates (spare cells)
     - cells whose inputs move
   * - F1
     - ``in_reset_q`` takes the clk_q reset or the fill (``start_count[7]``
       low)
     - OA21 as an OR of the reset net and the counter bit's QN, third input
       on the group's TIEHI (``spare_g23``)
     - ``u_rstgen.in_reset_q`` (D)
   * - F2
     - the pair is offered only with the tracker started and the clk_q
       reset released
     - OR2 of ``phase_seen``'s QN and the tracker's existing
       ``~(started & rst_q_n)`` net (``spare_g23``)
     - the OR3 that forms ``~pair_offered`` (input C)
   * - F3
     - position 7 (skip) on a reset edge with ``ring_in_valid`` high, held
       to the end of the frame, and no output valid for its bytes
     - NOR2 (position is 7), OR2 (reset or skip), NAND2 and INV (byte
       skipped), AO21, AO22 and OA21 (position bits), AND2 (output valid),
       eight gates of ``spare_g21``
     - the three position registers and ``out_valid`` (D)
   * - F4
     - the high-water mark compares and loads the occupancy after the edge
     - none: the 29 comparator and load-data pins that read the registered
       occupancy through its inverters move to the occupancy registers' D
       nets, which carry the next value with the reset term
     - 20 gates of the comparator and its data multiplexer

Ten spare gates are in use and 494 are left, with every group whole
(``make check-floorplan-eco``). No cell is left without function: the
inverters that the comparator no longer reads still feed the occupancy
adder.

Routing
-------

The router's incremental mode made the connections in each trial in under
ten seconds on eight threads, with no router violation, wiring fault or
antenna violation. The trials differ in how the wires of the 47 nets whose
pins changed were handled. The masks are counted as sign-off's frozen check
counts them: a via belongs to its cut layer and to the metal layers above and
below it.

.. list-table::
   :header-rows: 1

   * - trial
     - wires of the changed nets
     - nets rerouted
     - masks changed
   * - 1
     - taken off, each net routed again on M2 to M7
     - 50
     - M1 to M7, V1 to V6
   * - 2
     - as 1, global routing of the new branches held to M2 to M4
     - 48
     - M1 to M7, V1 to V6 (the router still took M5 and M6 for new branches)
   * - 3
     - as 1, detailed routing held to M2 to M4
     - not finished
     - 66,630 markers against the M5 to M7 wires of the other nets
   * - 4
     - kept for ``ring_in_valid`` and the clk_q reset net, taken off for the
       others, guided on M2 to M4
     - 48
     - M1 to M6 and V1 to V5 (a new M6 wire of one branch)
   * - 5, kept
     - kept; the router takes off the parts that led to lost pins and adds
       branches to new pins, guided on M2 to M4
     - 54
     - M1 to M5 and V1 to V4, and V5 and M6 at one via

In trials 1 and 2, ``ring_in_valid`` (from the port buffer on the south edge
to the ring node) and the clk_q reset net, which ``in_reset_q`` leaves, were
routed again whole, and both run on M2 to M7. In trials 4 and 5 both keep their
trunks. The reset net loses the branch that led to ``in_reset_q``, and with
it one VIA56 at (90.972, 48.080) um, which is why V5 and M6 change at all.
The router removes a branch that leads to no pin, so that via cannot stay:
in two more trials the layout was written as DEF after the edits, the via
that landed on ``in_reset_q``'s D pin (or that via and the M3 wire above it)
was cut out of the reset net's wiring, and the router, started from that DEF,
still took the rest of the stub off down to the M6 trunk. New branches also
took M5 although their guides were on M2 to M4 (the cause was not traced),
so M5 changes in any case.

Unchanged: every base layer (the same cells in the same places, fill too),
V0, V6, M7, V7, M8, V8 and M9, the pins, the pin order, the outline, the
clock tree, and the netlist outside the ten spare gates and the 26 cells of
the table above. Sign-off's frozen check holds all of these
(``signoff/zanzibar_prml_eco.toml``). ``make eco-wiring`` lists each changed
net with the layers that it changed.

Timing
------

The flow's timer read the changed layout at SS as release 1.1 within
0.1 ps on every clock but clk_q, whose worst setup path is now the FIFO
high-water comparator (+631.2 ps, against +676.4 ps). ``make eco-timing``
times both modes at SS and FF on every register, shift mode on the SEQ
copies whose clock gates pass the clock with the test enable high, and found
no negative slack, so no repair was needed and no spare gate was spent on
it.

Sign-off
--------

``eco-1`` recorded the change's figures (``--record``), and ``eco-2``, part of
``make signoff`` in a fresh checkout of ``2a88b35`` (run ``signoff-13``),
rebuilt the same layout byte for byte and passed with the record check.
``runs/release-1.2/`` holds both runs' verdict lines.

::

   PASS  frozen       16 of 16 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  rtl          7 of 7 items passed, 698 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 116 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zanzibar_prml_eco: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``signoff-13``)
     - release 1.2 (``eco-2``)
   * - worst setup, SS (func)
     - +25.5 ps
     - +25.6 ps
   * - worst hold (shift, FF)
     - +4.6 ps
     - +4.6 ps
   * - power on the workload, TT
     - 42.82 mW
     - 42.72 mW
   * - standard-cell area
     - 7,645.4 um²
     - 7,645.4 um²
   * - wire length
     - 315,649 um
     - 315,848 um
   * - timed endpoints
     - 37,605
     - 37,606
   * - synthesized cells (``files.synth``)
     - 44,921
     - 44,560

The synthesized netlist is the patched RTL through release 1.1's synthesis
script, and sign-off's ``equiv`` check proves the changed layout's netlist
equal to it. It has 361 cells fewer than release 1.1's, from synthesis
alone; the layout keeps release 1.1's cells. Sign-off times one endpoint
more on release 1.2; which one was not traced.

The default DRC draw and seeds 1 to 12 checked all 12 windows that hold the
change's wiring with no violation (``drc_windows_eco.rst``).

Not checked: the change's effect on the release's DRC windows that no draw
reached is nil by construction (the layouts differ only inside the 12
windows), but those windows themselves keep the status of release 1.1.

Found on the way
----------------

The project's div_sync test failed on release 1.2 as written for release
1.1, on the patched RTL and on the changed netlist alike::

   914400 MISS counter 0: only 1 port changes on the new phase
   DIV_SYNC FAIL (rtl:build/eco/src/rtl, zero delay): 1 misses

Its first div_sync comes 400 ns after rst_n, before the tracker's first pair
(clk_q edge 198, about 800 ns), and release 1.2 offers no pair before that
(F2), so the port is idle through the 400 ns that the test watches. The test's
release 1.2 copy (``eco/div_sync.patch``) waits 1,000 ns instead; it then
passes on the RTL and on the netlist at zero delay and with SDF at SS and FF.
Nothing else in it changed.

The change's views were first made with the layout marked old (``make -o``),
so a changed layout left them as they were, and the view check failed them::

   check_views: FAIL, hand-off: zanzibar_prml.lef is older than 6_final.odb

The change's checks now take the finished layout as given
(``LAYOUT_READY=1``), which keeps its own timestamp, and the views were made
again and passed.

Repeated code left as it is: the M5 strips along the register files' pin
sides and the list of filler cells in ``eco/metal.tcl`` repeat
``flow/route.tcl`` and ``flow/finish.tcl``, and the one-gate case's synthesis
script repeats the library and ``dont_use`` lines of ``tools/synth.tcl``.
Those three are inputs of release 1.1's layout or synthesis, which must
rebuild exactly, so they were not changed to share the lines.
