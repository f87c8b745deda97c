Worst paths of the routed block
===============================

``make worst-paths`` times the final netlist (``6_final.v``) with the views'
extracted parasitics of each corner (``zanzibar_prml_SS.spef``,
``zanzibar_prml_FF.spef``), the committed constraints of each mode and the
corner libraries that ``scripts/crossing_table.tcl`` loads. The register
files keep the 10% derate that ``constraints/common.sdc`` gives them, as in
sign-off. OpenSTA runs one session for each mode and corner, and
``scripts/worst_paths.tcl`` reads each worst path from ``report_checks
-format full_clock_expanded`` and writes ``build/flow/reports/worst_paths.rst``.

The SEQ libraries are not read from the kit. The ICG cells of the kit have
their rising CLK to GCLK arc only in a timing group without a condition,
beside two groups with a ``when`` condition. Shift mode holds SE at 1, which
makes ``(ENA) + (!ENA * SE)`` true, and OpenSTA then disables the
unconditional group ("Disabled by constant" in ``report_edges``), so the
rising clk_scan edge stops at every clock gate. The make rule therefore
writes a copy of each SEQ library it loads into ``build/flow/libs/`` with
``scripts/icg_liberty.py``, which drops the ``when`` lines of the CLK to GCLK
timing groups of the ICG cells and stops unless it removes two in every ICG
cell. Sign-off reads its own copies with the same lines blank.

Run ``worst-paths-1``: the 1.0 build (commit ``e6168d1``), with
``6_final.v`` and the two views SPEF files copied into an empty build folder,
3 min 18 s for the four sessions::

    make worst-paths -o build/flow/views/zanzibar_prml_SS.spef -o build/flow/views/zanzibar_prml_FF.spef

Worst paths
-----------

Setup is taken at SS for each path group and hold at FF over the mode's
clocks (ps). Depth counts the cells between the launch register or input
port and the capture pin. Skew is the capture minus the launch clock arrival
plus the reconvergence credit. A rising clock edge reaches all 8,800 register
clock pins in both modes at both corners.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check, group
     - start
     - end
     - depth
     - cell
     - wire
     - skew
     - slack
   * - func, SS
     - setup, clk_1x
     - ``u_timing.u_interp.x2_mu[3]$_DFFE_PP_/QN``
     - ``u_timing.u_interp.x3_v[11]$_DFFE_PP_/D``
     - 25
     - 901.4
     - 2.3
     - -7.6
     - 29.1
   * - func, SS
     - setup, clk_h
     - ``u_detector.u_acs.pm[20]$_DFF_P_/QN``
     - ``u_detector.u_acs.second[5]$_DFF_P_/D``
     - 50
     - 1664.9
     - 20.2
     - -6.6
     - 219.0
   * - func, SS
     - setup, clk_q
     - ``u_clkgen.phase_set$_DFFE_PP_/QN``
     - ``u_output.phase_seen$_DFF_P_/D``
     - 3
     - 174.7
     - 0.2
     - -14.9
     - 661.6
   * - func, SS
     - setup, clk_ring
     - ``ring_in_data[1]``
     - ``u_ring.coef_init[68]$_DFFE_PP_/D``
     - 12
     - 819.0
     - 22.7
     - -21.3
     - 8509.5
   * - func, SS
     - recovery, asynchronous
     - ``u_rstgen.u_sync_1x.u_stage2/QN``
     - ``u_rstgen.u_sync_h.u_stage2/SETN``
     - 7
     - 334.6
     - 10.8
     - -20.3
     - 572.3
   * - func, SS
     - max delay, path delay
     - ``u_ring.u_snap_1x.held[9]$_DFFE_PP_/QN``
     - ``u_ring.u_node.out_data[1]$_DFF_P_/D``
     - 9
     - 413.5
     - 0.6
     - (latency ignored)
     - 561.8
   * - shift, SS
     - setup, clk_scan
     - ``u_coef.g_tap[11].g_adapt.u_tap.acc[12]$_DFFE_PP_/QN``
     - ``u_coef.g_tap[11].g_adapt.u_tap.acc[15]$_DFFE_PP_/D``
     - 47
     - 2456.5
     - 11.6
     - 0.4
     - 7198.5
   * - shift, SS
     - max delay, path delay
     - ``rst_n``
     - ``u_rstgen.u_sync_gen.u_stage2/SETN``
     - 1
     - 42.0
     - 2.3
     - (latency ignored)
     - 959.3
   * - func, FF
     - hold, clk_1x
     - ``u_frontend.u_fir.partial[10][0]$_DFF_P_/QN``
     - ``u_frontend.u_fir.product[10][0]$_DFF_P_/SI``
     - 0
     - 28.1
     - 0.1
     - 0.5
     - 10.9
   * - shift, FF
     - hold, clk_scan
     - ``u_frontend.u_fir.partial[10][0]$_DFF_P_/QN``
     - ``u_frontend.u_fir.product[10][0]$_DFF_P_/SI``
     - 0
     - 28.1
     - 0.1
     - 0.5
     - 10.9

Against sign-off
----------------

Sign-off's figures are those of its last whole run on the 1.0 build
(``report.json``, and the per-group worst paths in ``timing/MODE/CORNER/``).
Every path is the same as sign-off's. The third column comes from the same
sessions with sign-off's SPEF of each corner (``SPEF=.../parasitics/SS.spef``)
in place of the views SPEF (ps):

.. list-table::
   :header-rows: 1

   * - path
     - views SPEF
     - sign-off's SPEF
     - sign-off
   * - func setup clk_1x
     - 29.1
     - 32.7
     - 32.7
   * - func setup clk_h
     - 219.0
     - 235.4
     - 235.4
   * - func setup clk_q
     - 661.6
     - 660.6
     - 660.6
   * - func setup clk_ring
     - 8509.5
     - 8528.3
     - 8528.3
   * - func recovery
     - 572.3
     - 575.5
     - 575.5
   * - func max delay
     - 561.8
     - 563.8
     - 563.8
   * - shift setup clk_scan
     - 7198.5
     - 7214.9
     - 7214.9
   * - shift max delay
     - 959.3
     - 959.1
     - 959.1
   * - func hold, FF
     - 10.9
     - 10.7
     - 10.7
   * - shift hold, FF
     - 10.9
     - 10.7
     - 10.7

The remaining differences come from the parasitics. Sign-off extracts the
layout afresh, and the views SPEF comes from the router's extraction in
``flow/views.tcl``. Both annotate the same 58,625 nets, but the views SPEF
holds 60.49 pF of wire capacitance against sign-off's 55.15 pF, 9.7% more.
The extra load slows the cells (901.4 against 897.2 ps on the clk_1x path)
while the wire delays stay within 1 ps.

Release 1.1
-----------

Run ``worst-paths-2``: ``make worst-paths`` on the build of ``signoff-12``
(fresh checkout of ``31be9a9``, the release layout), 3 min 28 s. A rising
clock edge reaches all 8,803 register clock pins (8,800 flip-flops and the
three lock-up latches) in both modes at both corners. Sign-off's figures are
those of ``signoff-12``.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - start
     - end
     - depth
     - cell
     - wire
     - skew
     - slack
     - sign-off
   * - func, SS, setup clk_1x
     - ``u_timing.u_detect.cross_old[1]``
     - ``u_timing.u_filter.integ[22]``
     - 39
     - 886.7
     - 3.8
     - -27.8
     - 20.6
     - 25.5
   * - func, SS, setup clk_h
     - ``u_detector.u_acs.pm[11]``
     - ``u_detector.u_surv_ram1.u_macro/wdata_in[33]``
     - 47
     - 1599.7
     - 27.3
     - -34.9
     - 223.1
     - 241.3
   * - func, SS, setup clk_q
     - ``u_clkgen.phase_set``
     - ``u_output.phase_seen``
     - 2
     - 150.5
     - 0.1
     - -22.4
     - 675.5
     - 677.4
   * - func, SS, setup clk_ring
     - ``ring_in_data[0]``
     - ``u_ring.coef_init[109]``
     - 12
     - 786.9
     - 14.4
     - -21.8
     - 8527.2
     - 8543.7
   * - shift, SS, setup clk_scan
     - ``scan_lockup_2_1/Q``
     - ``u_ring.u_node.access_addr[6]/SI``
     - 0
     - 95.3
     - 2.2
     - -128.7
     - 4444.9
     - 4446.6
   * - func, FF, hold
     - ``adc_data[7]``
     - ``u_frontend.u_trim.adc_q[7]``
     - 2
     - 42.3
     - 7.3
     - 26.8
     - 7.4
     - 8.5
   * - shift, FF, hold
     - ``scan_in[7]``
     - ``u_levels.arrival_ram[15][2]/SI``
     - 1
     - 22.9
     - 11.8
     - 21.3
     - 2.2
     - 4.6

What limits each path, and what would be tried next:

- func setup clk_1x: the phase detector's crossing flag into the loop
  filter's integrator, an add and saturate of 39 cells within one clk_1x
  cycle, with the capture clock 27.8 ps ahead of the launch. The loop's 16
  cycles are fixed by the specification, so a stage cannot be added; next
  would be useful skew on the integrator's leaf (a later capture clock) or
  SLVT cells on the adder.
- func setup clk_h: the ACS compare tree into the survivor register file's
  write data, within the 2 ns of clk_h. It has 223 ps in hand and needs
  nothing.
- func setup clk_q and clk_ring: short paths with hundreds of ps (clk_q) and
  the ring's 20 ns period (clk_ring) in hand.
- shift setup clk_scan: the half cycle from a lock-up latch, which opens on
  the falling edge, into the next branch; 4.4 ns in hand at a 10 ns shift
  period.
- func hold: the ADC input port against its minimum input delay, at a
  register whose clock arrives 26.8 ps late; next would be a larger hold
  margin on the port inputs in the layout's hold repair.
- shift hold: ``scan_in[7]`` into a register of the clk_q branch, with 2.2 ps
  here and 4.6 ps at sign-off. The layout's shift-mode sessions time with the
  kit's clock gate models, so they see no register behind the clk_q gate and
  do not repair this path. Next would be to time those sessions on the same
  library copies as this report, so that hold repair pads the path.

The views SPEF holds more wire capacitance than sign-off's extraction, as on
release 1.0, so the report reads up to 18 ps less setup slack than sign-off.

Checks of the script
--------------------

Each session stops with an error when its netlist, SPEF, constraints or SEQ
library copy is missing, when a loaded net lacks parasitics, when a mode's
clock is missing, when a register clock pin sees no rising clock edge, when
a clock's path group has no setup or no hold path, or when a report line
cannot be read. The parts of each path must add up to the reported arrival
and slack within 0.05 ps, and the slack must equal the timer's own. Paths
that start or end at a latch are read as well, including the time that an
open latch gives the next path.

With the kit's SEQ libraries copied unchanged into ``build/flow/libs/``, the
same make command passed the functional session at SS and stopped at the
shift session with status 2::

    Error: worst_paths.tcl, 182 worst_paths: in shift mode at SS no clock reaches 7282 of 8800 register clock pins, such as u_coef.coef_load$_DFF_P_/CLK, u_coef.coef_out[0]$_DFFE_PP_/CLK, ...
    worst-paths shift_SS: FAIL (build/flow/logs/worst_paths_shift_SS.log)
    make: *** [Makefile:103: worst-paths] Error 1

With ``zanzibar_prml_SS.spef`` moved aside, the first session stopped in the
same way (``build/flow/views/zanzibar_prml_SS.spef is missing``). TT was not
timed.
