Release 3.0, the 0.9 ns speed grade
===================================

Release 3.0 is release 2.0's RTL on one layout closed at clk_1x 0.9 ns and
signed off twice: under ``signoff/zanzibar_prml_fast.toml`` at 0.9 ns and
under ``signoff/zanzibar_prml.toml`` at the block's 1.0 ns. ``rtl/`` and
``tb/`` are release 2.0's. The layout is that of commit ``a981450``, whose
flow inputs no later commit changes (GDS ``da9ec22551f5``).

slack-30-before
---------------

Release 2.0's layout (signoff-20's build, GDS ``f14570e9ee46``) timed under
the grade's configuration,
``signoff run signoff/zanzibar_prml_fast.toml --only slack`` in a worktree of
``a981450`` with that build::

   figures: period_ns=0.9 setup_slack_ns=-0.060612 hold_slack_ns=0.0094
   SIGNOFF FAIL zanzibar_prml_fast (not signed off): 0 passed; failed: slack

151 setup endpoints fail in func mode at SS: 143 of clk_1x in seven units of
the timing loop and front end, and the 8 margin and best-state bits of the
ACS into the four survivor register files' write data on clk_h
(``release-3.0/endpoints.rst``). Hold, removal and the ports do not move
with the period.

Cause and fix
-------------

The worst path to each unit's worst endpoint was read on the routed
netlists at 0.9 ns and SS in one timing session a layout (run ``paths-30``,
within about 5 ps of sign-off's slack). Release 2.0's paths were mapped
and repaired against 1.0 ns only, so nothing in synthesis or repair had
worked on them past that. The slow paths were mostly LVT and RVT cells in
long chains, with no single late net or cell:

.. list-table::
   :header-rows: 1

   * - unit, worst endpoint
     - release 2.0: cells, Vt
     - release 3.0: cells, Vt
   * - interpolator, ``y[6]``
     - 39: 14 LVT, 25 SLVT
     - 32: 1 RVT, 31 SLVT
   * - FIR, ``product[6][16]``
     - 31: 20 LVT, 11 SLVT
     - 28: 1 RVT, 2 LVT, 25 SLVT
   * - trim, ``t_out[1]``
     - 36: 8 LVT, 28 SLVT
     - 27: 3 RVT, 24 SLVT
   * - phase detector, ``cross_new[19]``
     - 36: 5 LVT, 31 SLVT
     - 30: 10 LVT, 20 SLVT
   * - loop filter, ``integ[1]``
     - 43: 1 RVT, 2 LVT, 40 SLVT
     - 46: 1 LVT, 45 SLVT
   * - NCO, ``phase[13]``
     - 38: 8 LVT, 30 SLVT
     - 39: 39 SLVT
   * - slicer, ``q_cur[11]``
     - 29: 16 LVT, 13 SLVT
     - 29: 8 LVT, 21 SLVT
   * - survivor write, ``u_acs.pm[40]`` to ``wdata_in[27]``
     - 52: 10 RVT, 12 LVT, 30 SLVT
     - 47: 1 RVT, 3 LVT, 43 SLVT

The fix is the flow driven by the grade's constraints at every stage,
from synthesis on: shallower mapping of the same cones, then sizing and Vt
choice in repair, within the 35% SLVT limit. Synthesis estimated the clock
missed by 89 ps at 900 ps (149 ps at 1000 ps for release 2.0) and gave
45,189 cells against 44,560. No RTL changed and no stage was added, so the
cycle behaviour at every port is release 2.0's and the equivalence jobs
compare the same RTL. The survivor register files keep their places and
pins, because their write path has over 200 ps at 1.8 ns once mapped for
it.

layout-30
---------

``make gds`` at ``a981450`` from an empty build, 2 min 18 s (4 threads, 8
for placement, the clock tree and routing). Flow figures at SS on the
final extraction: clk_1x +15.3 ps, clk_h +53.4 ps, clk_q +576.2 ps at 0.9 ns;
the block's final sessions, added at ``6823e3e``, +112.3 ps and +247.4 ps
at 1.0 ns on the same database. Hold at FF +9.7 ps. 50,406 instances, 6,242 SLVT (12.4%).
The later commits that change the final report sessions rebuilt the final
database, DEF, netlist and GDS byte for byte.

clock-30
--------

``make clock-report`` at SS and FF on layout-30's final SPEF: ``clock_plan:
met`` and ``clock_report: pass`` at both. At SS::

   domain    sinks      min     mean      max    limit     skew
   clk_1x     1264    238.6    244.3    255.7      350     17.2
   clk_h      1966    231.6    247.1    259.5      420     28.0
   clk_q      5317    229.9    240.8    256.5      420     26.6

   domain       mean    below    above      limit  exchange mean
   clk_1x      244.3     -5.8    +11.4      +/-20    244.7 (154)
   clk_h       247.1    -15.5    +12.4      +/-20    247.5 (723)
   clk_q       240.8    -10.9    +15.8      +/-20    240.1 (738)

At FF the domains lie within 9.6 ps of their means and the means at
exchanging registers within 3.6 ps. The worst crossing skew is 17.9 ps
(clk_h to clk_q, SS), against 35.5 ps on release 2.0.

so-slack-30-fast, so-slack-30-block, power-30-fast, power-30-block
--------------------------------------------------------------------------

``--only slack`` and ``--only power,ir`` under each configuration on
layout-30, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - power, TT, workload
     - static IR drop
   * - zanzibar_prml_fast (0.9 ns)
     - +20.8 ps
     - +7.6 ps
     - 47.59 mW
     - 2.35% (16.4 mV)
   * - zanzibar_prml (1.0 ns)
     - +117.8 ps
     - +7.6 ps
     - 42.99 mW
     - 2.12% (14.9 mV)

Power at 1.0 ns is 0.5% above release 2.0's 42.77 mW, within the 5% bar.

signoff-30-fast
---------------

``signoff run signoff/zanzibar_prml_fast.toml -j 8 --record`` on layout-30
(``release-3.0/signoff-30-fast.txt``): SIGNOFF PASS, 28 checks, 14 min. The
bench and the gate-level runs applied clk_1x at 0.9 ns (``clock/clk_1x:
period_ns is 0.9; the runs applied 0.9 ns``), and the power workload ran at
it (``the workload test=workload runs clk_1x at 0.9 ns, and the mode func
signs it off at 0.9 ns``). Mutants 26 of 30 and 18 of 20, with the survivors
3, 18, 20, 29, 90 and 100 of release 2.0. The grade's configuration lists no
planted fault, because the project's checks behind them do not depend on
the period and run under the block's configuration.

::

   setup/func/SS 0.020844 ns (at least 0), u_timing.u_slicer.y_cur[1]$_DFFE_PP_/QN to u_timing.u_detect.cross_new[19]$_DFFE_PP_/D
   hold/func/FF 0.009452 ns (at least 0), u_frontend.u_fir.product[3][1]$_DFF_P_/QN to u_frontend.u_fir.partial[4][4]$_DFF_P_/SI
   hold/shift/FF 0.007646 ns (at least 0), scan_in[2] to u_frontend.u_fir.partial[5][20]$_DFF_P_/SI
   ir drop/VDD 2.3487 % (at most 3), 16.4 mV at u_detector.u_surv_ram1.u_macro (92, 86.784)

signoff-30-block
----------------

``signoff run signoff/zanzibar_prml.toml --record`` on the same layout. The
first run (configuration of ``3730e82``) failed one planted fault,
``swapped_scan_inputs: the command exited with 2 and did not print
'scan_shift: FAIL scan_in[2] arrives at scan_out[7]'``. The fault swaps the
scan inputs of a clk_1x flop of chain 2 and a clk_q flop that the new
stitching puts on chain 6, so the trace reports ``scan_out[6]``. The fault's
expected line was corrected (``f0571b3``), and the run again
(``release-3.0/signoff-30-block.txt``) gave SIGNOFF PASS, 29 checks, faults
9 of 9, 26 min at 7 jobs beside the DRC draws. Setup +117.8 ps against
release 2.0's +36.4 ps, hold +9.5 ps (func, FF) and +7.6 ps (shift, FF)
against the bar of +4.6 ps, 42.99 mW against 42.77 mW (+0.5%, bar 5%).

Worst hold, the same under both grades, is ``scan_in[2]`` into the scan
input of a FIR partial-sum flop at FF (+7.6 ps), where release 2.0 had
+9.5 ps in shift mode. The 1.9 ps were not traced.

views-30
--------

``make views crossing-table check-floorplan`` on layout-30 with the rules
of ``3730e82`` (4 min 42 s): views and crossing tables of both grades. Every
model reads less slack than the flat block at all 99 port slacks under
both grades, by at least 3.43 ps (SS) and 3.78 ps (FF) for setup and
7.16 ps (SS) and 4.75 ps (FF) for hold. Every crossing table passes.

drc-30
------

``signoff run signoff/zanzibar_prml.toml --only drc --seed N -j 4 --out
build/signoff/drc_seedN`` for N = 1 to 20 on layout-30, two draws at a time,
6 to 8 minutes each: every draw passed with no violation. With the default
draw of signoff-30-block, ``make drc-windows`` counts 171 of the 200
windows (167 on release 2.0). ``make drc-rest`` ran the kit deck on the
other 29 and found no marker of a judged rule (``drc_windows_30.rst``).

signoff-31
----------

``make signoff`` in a fresh clone of ``df2310e`` with an empty build, 57 min
(``release-3.0/signoff-31.txt``). The layout files came out byte for byte as
layout-30's (DEF, netlist and GDS ``da9ec22551f5``). Both configurations gave
SIGNOFF PASS with the record check, ``zanzibar_prml`` 30 checks with faults 9
of 9 and ``zanzibar_prml_fast`` 29 checks. The project's checks that follow
all passed:

- clock report at SS and FF: plan met, limits met (figures of clock-30);
- views and crossing tables under both grades (figures of views-30). Worst
  crossing setup +483.5 ps at 1.0 ns and +386.5 ps at 0.9 ns (clk_q to
  clk_1x, SS), worst crossing hold +15.7 ps (clk_1x to clk_h, FF);
- floorplan check: 42 spare groups of 588 cells, 8 chains of 1,094 to 1,095
  flops with 3 lock-up latches; scan shift through every chain of the routed
  netlist; four-state reset; random start, seeds 1 to 8;
- div_sync on the RTL and the routed netlist, at zero delay and with SDF at
  SS and FF, at 1.0 and 0.9 ns (eight runs);
- the formatter port at the SoC on both test tops at SS and FF at both clk_q
  periods, with the flat block's own port slacks positive (fmt_ready setup
  +974.8 ps at SS under the grade, the least);
- worst paths under both grades: a rising clock edge at all 8,803 register
  clock pins in both modes at SS and FF.

release-8
---------

``signoff run signoff/zanzibar_prml.toml --release -j 8`` and then the same
for ``signoff/zanzibar_prml_fast.toml`` on signoff-31's build
(``release-3.0/release-8.txt``): SIGNOFF PASS, 30 checks, in 25 min 48 s
under the block's configuration, and SIGNOFF PASS, 29 checks, in 16 min 28 s under the grade's. Nothing
is open under either.

checks-30
---------

Each check that release 3.0 added or changed was run once on a bad input in
a scratch build of ``a981450``'s layout, with the rules of ``1194899`` to
``4f993dc``. None of the bad inputs is committed. Every run failed as below.

.. list-table::
   :header-rows: 1

   * - check, bad input
     - failing line
   * - ``make check-views``, the grade's ``zanzibar_prml_fast_shift_SS.sdc``
       moved away and the block's ``func_FF`` SDC copied over the grade's
     - ``check_views: FAIL, hand-off: zanzibar_prml_fast_shift_SS.sdc is missing``;
       ``check_views: FAIL, zanzibar_prml_fast_func_FF.sdc: period of clk_1x is 1000.0000 ps, the fast grade has 900 ps``
   * - ``make crossing-table`` with ``tests/faults/crossing_multicycle.patch``
     - ``crossing_table: FAIL, clk_h to clk_q: setup window 5400 ps, not 1800 ps``
   * - ``make worst-paths GRADE_fast="0 27"``
     - ``CLK_1X_PERIOD is '0', not a time in ps``, then
       ``worst-paths fast func_SS: FAIL``
   * - ``make div-sync GRADE_fast="600 18"`` on ``netlist_SS``
     - ``timing checks: 1366 violations before the rst_n release, 20133 after``,
       ``div-sync netlist_fast_SS: FAIL``
   * - ``make div-sync`` with the fixed-period testbench of ``a981450``
     - ``div-sync rtl_fast: FAIL`` (the simulator refuses the period parameter)
   * - ``make soc-port`` with the fixed 1000 ps ``soc_clocks.sdc``
     - ``soc-port fast SS soc_port_top: FAIL``
   * - ``make early`` with a configuration that does not exist
     - ``SIGNOFF ERROR``, and the target exits 2 after the grade's run
   * - ``scripts/endpoint_table.py`` on an empty table and on a row whose
       slack is not a number
     - ``endpoint_table: /dev/null holds no setup slack``;
       ``endpoint_table: /tmp/t/bad.tsv:1: slack 'x' is not a number``

The planted faults of the block's configuration ran on the release layout in
signoff-30-block and signoff-31 (9 of 9 caught), among them
``crossing_multicycle`` and ``views_scan_budget`` through the changed rules.
