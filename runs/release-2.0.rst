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
sessions: the shift-mode sessions read the kit's SEQ libraries, in which a
clock gate with SE at 1 passes no rising edge, so the registers behind the 309
gates are not timed there), to the final database. Not signed off. The build
was not kept in the repository.

Flow figures: setup +39.8 ps (clk_1x, SS, final extraction), functional hold
at FF +8.9 ps (clk_h, detailed routes), shift hold clk_scan +10.1, +10.0 and
+8.9 ps after the tree, global route and detailed route (the registers behind
the clock gates left out), 49,489 instances, 9.6% SLVT, global route first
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
