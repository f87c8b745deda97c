Release 2.0, first runs
=======================

Runs on the RTL of commit ``d9c45cd`` (rtl/ with the fixes of findings F1 to F4).
Release 2.0 is not signed off: no run below is a sign-off of a layout.

function-20
-----------

``make function`` (sign-off command, ``--only lock,design,bench,coverage,mutants``)
at ``d9c45cd``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  bench        17 of 17 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 517 s

Survivors 3, 18, 20, 29, 90 and 100, the same six changes as releases 1.1 and
1.2. The ``rst_n`` term of ``pair_offered`` left no survivor in this draw.

ci-20
-----

``bash .ci/run`` with an empty HOME on a fresh clone of ``0247082``: exit 0.

layout-20-base
--------------

The release 2.0 RTL through the flow scripts of ``0247082`` (release 1.1's
sessions, whose shift-mode sessions read the kit's SEQ libraries), to the
final database. Not signed off. The build was not kept in the repository.
The same database came out of run layout-20-shift below, which shows that the
flow's timer times the registers behind the clock gates with the kit's SEQ
libraries too; the note on this run that they were left out was wrong.

Flow figures: setup +39.8 ps (clk_1x, SS, final extraction), functional hold
at FF +8.9 ps (clk_h, detailed routes), shift hold clk_scan +10.1, +10.0 and
+8.9 ps after the tree, global route and detailed route (every register timed, see
layout-20-shift), 49,489 instances, 9.6% SLVT, global route first
pass short of 427 tracks on 288 gcell edges and cleared, no router violation
after fill.

``scripts/clock_report.tcl`` at SS on the final extraction::

   domain    sinks      min     mean      max    limit     skew
   clk_1x     1264    213.0    222.0    235.3      350     22.3
   clk_h      1966    209.2    229.9    248.9      420     39.7
   clk_q      5317    212.9    227.5    243.0      420     30.1

   register file clocks
   domain   macros      min     mean      max
   clk_h         6    209.4    229.2    248.9
   clk_q         3    237.9    239.2    240.8

Against the plan (each domain within 20 ps of its mean): clk_1x +13.3/-9.0,
clk_q +15.5/-14.6, clk_h +19.0/-20.7 ps. clk_h's latest sink (248.9 ps) is a
register file clock pin, and its six register files spread from 209.4 to
248.9 ps, nearly the whole domain's spread; the register file leaves are hung
by ``flow/cts.tcl`` on the net above the nearest flop leaf, after the tree is
built and balanced. The earliest flop sinks have not been traced. Between
domains, skew at crossing registers stays within 30.8 ps.

layout-20-shift
---------------

The flow of ``4c0d348``, whose shift-mode sessions read the SEQ copies of
``scripts/icg_liberty.py`` and whose final stage times the routed block in
both modes at SS and FF, one session each, from an empty build. Every stage
report counts the endpoints that its session times for hold. The routed
database came out byte for byte as layout-20-base's (49,489 instances,
setup +39.8 ps), so the copies changed no repair decision.

To show the sessions as before, the final database was timed once more in
shift mode with the kit's own SEQ libraries (the library set of release 1.1's
sessions), at SS and FF. Sign-off's counts are its one path per endpoint in
``timing/<mode>/<corner>/sta.tsv`` (run so-slack-20, ``signoff run
--only slack,clocks`` on this layout).

========================  ==========  ==========  ==========  ==========
shift mode, final         kit SEQ     SEQ copies  sign-off    sign-off
extraction                libraries                           (func)
========================  ==========  ==========  ==========  ==========
endpoints timed for hold  18,755      18,755      18,755      18,797
worst hold, SS            +28.1 ps    +28.1 ps    +27.7 ps
worst hold, FF            +8.9 ps     +8.9 ps     +9.2 ps
========================  ==========  ==========  ==========  ==========

Every stage that times shift mode (4_2, 5_2 and 6_2 at SS and FF, and the
final reports) counts 18,755 endpoints, and every functional session 18,797,
both equal to sign-off's. The flow's timer passes the rising clock edge
through a clock gate with SE at 1 with the kit's libraries as well, so the
registers behind the 309 gates were already timed in release 1.1's shift
sessions; sign-off's timer needs the copies, and the flow keeps them so that
both read the same models. The 42 endpoints that shift mode lacks are the
functional outputs, which have no hold check in that mode.

clock-20
--------

Trials on the clock tree stage, each from layout-20-shift's placement, with
the plan's measure (``scripts/clock_report.tcl`` on the final extraction, SS,
each domain's earliest and latest sink against its mean).

The CTS log of layout-20-shift says that the tree builder kept back 44 ps for
what legalizing and routing may add, which took up the whole ``-max_skew``
of 30 ps, and that about 52 ps would leave it room. Tracing clk_h's ends showed two causes. The earliest
flops (``u_detector.level_copy``, 209.2 ps) sit behind a clock gate fed from
the second level of the tree and a BUFx16f, and the latest
(``u_delay.pair_y``, 247.8 ps) behind a gate two BUFx6f levels down and a
BUFx8. The register file leaves, which ``flow/cts.tcl`` hangs on the net above
the nearest flop leaf after the tree is built, ended anywhere from 209.4 to
248.9 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_h
     - clk_q
     - setup SS, flow
   * - layout-20-shift (``-max_skew 30``)
     - +19.0 / -20.8
     - +15.5 / -14.6
     - +39.8 ps
   * - tree built with ``-no_timing``
     - +26.1 / -37.1
     - +22.7 / -12.5
     - +33.0 ps
   * - ``-max_skew 52`` (the room that the tree builder's log names)
     - +20.3 / -19.9
     - +13.6 / -15.8
     - +23.9 ps
   * - ``-max_skew 20``
     - skew 81.6 ps, over the 80 ps limit at global route
     - not reached
     - not reached
   * - tree evened out with ``-max_skew 20``, four rounds, judged by skew
     - +19.0 / -20.8
     - +15.5 / -14.6
     - +39.8 ps
   * - register file leaves and outlying flop leaves balanced to the mean
     - +16.7 / -16.4
     - +15.4 / -18.6
     - +29.4 ps

The settings alone moved the ends about, or cost setup, and the evening-out
command found nothing to change. The kept change (commit ``edde348``) works on
the causes: after the tree is evened out, each register file leaf takes the
level (nearest flop leaf, one or two buffered levels above) and buffer size
that keep its domain's sinks closest to their mean, and a flop leaf with sinks
more than 15 ps from the mean takes the buffer size nearest it (five clk_h flop
leaves, one clk_h register file leaf and one clk_1x leaf changed size; four
more outlying leaves kept theirs). From the CTS
log::

   cts: clk_1x sinks within 15.5 ps of their mean
   cts: clk_h sinks within 19.4 ps of their mean
   cts: clk_q sinks within 16.2 ps of their mean

On the final extraction (run layout-20, the build of ``bc27e92``)::

   domain       mean    below    above      limit  exchange mean
   clk_1x      223.2     -8.3    +13.0      +/-20    223.0 (154)
   clk_h       234.6    -16.4    +16.7      +/-20    240.2 (723)
   clk_q       228.9    -18.6    +15.4      +/-20    228.8 (738)
   means clk_1x and clk_h at exchanging registers differ by 17.2 (limit 40)
   means clk_1x and clk_q at exchanging registers differ by 5.8 (limit 40)
   means clk_h and clk_q at exchanging registers differ by 11.4 (limit 40)
   clock_plan: met

At FF: clk_1x +8.5/-6.3, clk_h +13.0/-13.8, clk_q +10.2/-9.1 ps, means at
exchanging registers within 16.0 ps. The register file leaves level the
register files against the domain as a whole, not each against its own
neighbours: on the final extraction they spread 218.1 to 251.2 ps (clk_h) and
210.3 to 241.7 ps (clk_q), and the earliest clk_h and clk_q sinks are now
register files. The flow's setup at SS fell from +39.8 to
+29.4 ps (clk_1x), above release 1.1's +25.5 ps, and 115 more instances were
placed (49,604).

signoff-20
----------

``signoff run signoff/zanzibar_prml.toml --record -j 8`` on the build of
commit ``bc27e92`` (the layout of clock-20): SIGNOFF PASS, 29 checks passed,
the nine planted faults caught; not applicable: frozen, antenna, rebuilt,
levels, and record, whose figures were written to ``runs/signoff.csv``. The
whole output is in ``release-2.0/signoff-20.txt``.

=========================================  ===============  ===============
figure                                     release 1.1      release 2.0
=========================================  ===============  ===============
worst setup, SS (func)                     +25.5 ps         +36.4 ps
worst hold (func FF / shift FF)            +4.6 ps (shift)  +9.4 / +9.5 ps
power on the workload, TT                  42.82 mW         42.77 mW
standard-cell area                         7,645.4 um²      7,676.0 um²
synthesized cells                          44,921           44,560
wire length                                315,649 um       310,727 um
static IR drop                             2.12%            2.12% (14.9 mV)
lines, branches                            96.3%, 95.9%     97.7%, 97.7%
mutants caught                             26/30, 18/20     26/30, 18/20
=========================================  ===============  ===============

Power is 0.1% above release 1.2's 42.72 mW. Sign-off's worst shift hold at
FF (+9.5 ps) is 0.3 ps above the flow's final report (+9.2 ps), and at SS
(+27.2 ps) 0.2 ps below it (+27.4 ps).

rebuild-1.1 and the older releases' lock check
----------------------------------------------

Release 1.1 was rebuilt to its GDS with ``make finish`` and ``make gds`` in a
worktree of ``31be9a9`` with an empty build: ``6_final.gds`` has SHA-256
``c03387488fd4``, release 1.1's. On that build sign-off ``--only power,ir``
gave 42.82 mW and 2.12% (14.8 mV) of static drop, and ``--only slack`` gave
setup +25.5 ps (func SS) and +959.2 ps (shift SS), hold +4.6 ps (shift FF),
+8.5 ps (func FF) and +19.9 ps (shift SS). The clock report of ``bec0aa4``
on it::

   domain       mean    below    above      limit  exchange mean
   clk_1x      231.9     -9.9    +12.9      +/-20    232.4 (154)
   clk_h       236.2    -29.2    +18.7      +/-20    236.7 (723)
   clk_q       237.3    -26.4    +13.5      +/-20    238.7 (728)
   clock_plan: miss, outside the plan: clk_h +18.7/-29.2, clk_q +13.5/-26.4

and it exits 1 there, which is the clock plan check failing on a layout
outside the plan. At FF the same layout is within 16.0 ps of each mean.

``signoff run signoff/zanzibar_prml.toml --only lock`` in worktrees of
``31be9a9`` (release 1.1), ``fc01c28`` (release 1.2) and ``e6168d1``
(release 1.0)::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 38 locked files are missing or changed: tb/zanzibar_prml_tb.sv

and ``signoff run signoff/zanzibar_prml_eco.toml --only lock`` at
``fc01c28``::

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 38 locked files are missing or changed: tb/zanzibar_prml_tb.sv
           note: this configuration includes no locked *.limits.toml, so its limits are its own

The lock now holds release 1.2's testbench, which release 1.2 kept as a
patch (``eco/tb.patch``) on release 1.1's file, so only that file differs.

signoff-21
----------

``make signoff`` in a fresh clone of ``bec0aa4`` with an empty build folder
(26 min 34 s at make's default job count): every stage from synthesis to the
GDS, the views and crossing tables, the floorplan check, the sign-off run
with the record check, the clock report at SS and FF and the project's checks
after it. ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.gds``
and ``3_3_place.def`` are byte for byte those of signoff-20's build::

   PASS  faults       9 of 9 items passed, 272 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   clock_plan: met
   scan-shift: pass
   four-state: pass
   div-sync netlist_FF: pass
   soc_port FF soc_port_budget: pass

The view check passed at both corners, with every model port at least
2.99 ps (setup) and 4.40 ps (hold) below the flat block. The verdict lines of
every check are in ``release-2.0/signoff-21.txt``.

release-7
---------

``signoff run signoff/zanzibar_prml.toml --release -j 8`` on signoff-21's
build (20 min 5 s)::

   PASS  faults       9 of 9 items passed, 295 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels

No pending row of the configuration was open (``release-2.0/release-7.txt``).

drc-20
------

The default draw of signoff-20 and the seeds of release 1.1's draws (1 to 20)
on signoff-20's build: no violation in any draw, 167 of 200 windows reached,
and ``make drc-rest`` on the other 33 found no marker of a judged rule
(``drc_windows_20.rst``).

worst-paths-20
--------------

``make worst-paths`` on signoff-20's build (scripts of ``7b6a3dc``)::

   worst_paths func SS: setup clk_1x u_frontend.u_fir.coef[6][2]$_DFFE_PP_/QN u_frontend.u_fir.product[6][16]$_DFF_P_/D 23 893.8 2.8 -6.1 30.2
   worst_paths func FF: hold clk_h u_detector.u_reverse.entry[14][7]$_DFFE_PP_/QN u_detector.u_reverse.out_rel[3]$_DFF_P_/SI 0 36.4 0.1 10.0 9.2
   worst_paths shift FF: hold clk_scan u_detector.u_reverse.entry[14][7]$_DFFE_PP_/QN u_detector.u_reverse.out_rel[3]$_DFF_P_/SI 0 36.4 0.1 10.0 9.2
   A rising clock edge reaches every register clock pin, latches included: 8803 in func mode at SS, 8803 in shift mode at SS, 8803 in func mode at FF and 8803 in shift mode at FF.

Its setup figure (+30.2 ps) is the script's own timing of the routed netlist
and is below sign-off's +36.4 ps on the same layout; both clear release 1.1's
+25.5 ps. The worst hold path is a scan path inside the clk_h branch, the
same in both modes.
