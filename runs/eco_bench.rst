Release 1.2 testbench
=====================

The testbench of release 1.2 is ``eco/tb.patch``, which ``make eco-src``
applies to a copy of ``tb/zanzibar_prml_tb.sv`` in ``build/eco/src/tb``. It
keeps the twelve runs of release 1.1 and adds the check of each finding to
the run whose subject it is. It adds no data file. The new stimuli are
generated in the testbench or taken from ``tests/cases``.

New checks
----------

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - check
   * - F1
     - ring
     - At the end of the run rst_n is asserted for 200 ns. The first frame
       after the ring release writes TARGET 0x0810 and must be refused, the
       second requests a clk_q snapshot and must be refused, and the third
       must read SNAP with bit 10 set. TARGET is then written again after
       each SNAP read until the reply is done, and a refusal that follows a
       SNAP read with bit 10 clear fails. 512 clk_1x cycles later a snapshot
       must show every one of the 64 levels at the nominal fill of one
       TARGET, either the one that the fill used or the one written. The
       same sequence follows a clk_q soft reset, with TARGET 0x0408 written
       over a fill from 0x0810.
   * - F2
     - soft_q
     - ``fmt_valid`` first rises 814 to 817 clk_1x edges after rst_n. The
       clk_q domain is released on edge 10, the tracker takes its first pair
       on the 198th clk_q edge after that, the port offers it three edges
       later, and the div_sync load stretches clk_q by up to three edges.
       After the clk_q soft reset the port must stay idle until the 203rd
       clk_q edge after the clk_ring edge that takes byte 3 of the clearing
       CTRL write, and ``fmt_valid`` must rise exactly there.
   * - F3
     - ring
     - After a second 200 ns rst_n, byte 0 of a read of LEVEL[32] (0xC0) is
       taken on the last clk_ring edge with the ring in reset, and A0 00 00
       00 follow. No byte of it may leave on ``ring_out``, and the next
       frame must read CTRL as 0x0090.
   * - F4
     - div_sync
     - Every clk_q snapshot after the first div_sync reads FIFO_HIGH at least
       FIFO_LEVEL. After 300 clk_q cycles of ``fmt_ready`` low the two are
       equal, with FIFO_LEVEL at least 300.

On release 1.1's RTL the first TARGET write lands near clk_q edge 37 of the
fill, which leaves 19 levels from the earlier TARGET after rst_n and 18 after
the soft reset. The straddling frame of F3 is timed from rst_n (16 clk_1x
edges to the clk_h release, then two clk_ring edges). A probe build, not part
of the patch, showed ``ring_in_valid`` high on the clk_ring edge that releases
the ring's reset.

Changed expectations
--------------------

.. list-table::
   :header-rows: 1

   * - place
     - release 1.1
     - release 1.2
     - reason
   * - ``start_case``, in every run that writes ADAPT (workload, reset,
       soft_1x, soft_h, soft_q, div_sync, backpressure, lock, jitter)
     - ADAPT is written in the second frame after the ring release
     - ADAPT is written once a SNAP read shows clk_q free (bit 10 clear)
     - clk_q registers are refused until the level fill after the clk_q
       release has ended. The release 1.1 sequence gets reply 2, which fails
       eight of the twelve runs of the unchanged testbench on the patched RTL
       (``build/signoff/eco_locked_tb``, all but openloop, div_sync, levels
       and ring)
   * - soft_q, port after the clk_q release
     - the port may offer a pair from the release on
     - the port stays idle up to clk_q edge 203 after the clearing write, and
       ``fmt_valid`` rises on that edge
     - no pair is offered before the tracker has started (``start_count``
       197)
   * - soft_q, symbol check after the clk_q reset
     - errors count from 3,000 symbols after the release, and symbols before
       the first 32-symbol match are tolerated
     - errors count from the first symbol delivered after the reset, and no
       symbol may come before the first match
     - no symbol decided against cleared levels reaches the port. Release 1.1
       lets 383 of them through

Level sums
----------

The first mutant run of the patched testbench caught 25 of 30 mutants over
all modules, one below the bar. Mutant 21 survived. It takes the second delta
of queue index 14 from entry 15. Release 1.1's testbench caught it only by
symbol errors in soft_1x, and with the new timing of ``start_case`` it
passes there. In the level cases, which have no noise, every delta is 0 once
the window holds the case's own values, so a misplaced delta changes nothing.

The levels run now ends with a generated case. The symbols follow the
64-symbol de Bruijn order, in which every (previous, current) pair occurs
once, at the nominal levels of TARGET 0x0408, two equal samples a symbol.
Samples 2,000 to 5,999 carry uniform noise of up to 2 LSB, drawn from the
testbench's seed, and tracking is on from sample 1,900. The snapshot at
sample 11,300 comes about 2,500 clean symbols after the noise has reached the
tracker, so every level has taken at least 32 clean entries. Each sum must
then equal 32 times the nominal value, and the snapshot must read the nominal
fill exactly. The patched RTL and release 1.1's RTL pass with seeds 1 to 8. Mutant
21 fails in the sign-off's mutated build, with 24 levels off by one or more
(``LEVEL[0] reads -337 after samples 2000 to 5999 with noise, expected
-336``).

Runs
----

Sources of commit ``99685de`` with ``eco/tb.patch``, the RTL change
``eco/rtl.patch`` of that commit, and ``signoff/zanzibar_prml_eco.toml`` as in
commit ``2af716d``. For release 1.1's RTL the same configuration was copied
with ``design = "build/eco/design_base.json"``. Verilator 5.046, sign-off
1.6d.

.. code-block:: sh

   make eco-src
   signoff run <configuration naming design_base.json> --only design,bench -j 4 --out build/signoff/eco_bench_base
   signoff run signoff/zanzibar_prml_eco.toml --only design,bench -j 4 --out build/signoff/eco_bench
   signoff run signoff/zanzibar_prml_eco.toml --only coverage,mutants -j 4 --out build/signoff/eco_cov_mut
   signoff run signoff/zanzibar_prml.toml --only lock,design,bench -j 4 --out build/signoff/locked_base

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 RTL
     - release 1.2 RTL
     - time on release 1.2 RTL
   * - workload
     - pass
     - pass
     - 0.91 s
   * - openloop
     - pass
     - pass
     - 0.41 s
   * - reset
     - pass
     - pass
     - 0.86 s
   * - soft_1x
     - pass
     - pass
     - 0.92 s
   * - soft_h
     - pass
     - pass
     - 0.84 s
   * - soft_q
     - fail, F2 (199 checks)
     - pass
     - 0.81 s
   * - div_sync
     - fail, F4 (1 check)
     - pass
     - 1.08 s
   * - backpressure
     - pass
     - pass
     - 0.87 s
   * - levels
     - pass
     - pass
     - 1.71 s
   * - lock
     - pass
     - pass
     - 3.12 s
   * - jitter
     - pass
     - pass
     - 1.38 s
   * - ring
     - fail, F1 and F3 (10 checks)
     - pass
     - 0.92 s

The times are wall times of the sign-off's own run commands, one after
another. The twelve runs take 13.8 s on the patched RTL, against 11.6 s for
release 1.1's testbench on release 1.1's RTL, and the limit is 40 s. The
ring run grows from 28,531 to 51,499 clk_1x cycles and the levels run from
66,979 to 91,659.

Failures on release 1.1's RTL (``build/signoff/eco_bench_base``)::

    BENCH FAIL soft_q: after rst_n: fmt_valid first rose on clk_1x edge 1529, expected 2015 to 2018 from the tracker's start
    BENCH FAIL soft_q: fmt_valid high at formatter edge 12285 while the port must be idle
    BENCH FAIL soft_q: after the clk_q release: fmt_valid first rose on clk_1x edge 12281, expected 13065 to 13065 from the tracker's start
    BENCH FAIL soft_q: after the soft reset: 383 symbols before the first match, none expected
    BENCH FAIL div_sync: fmt_ready low for 300 cycles: FIFO_HIGH 323 below FIFO_LEVEL 324
    BENCH FAIL ring: after rst_n: TARGET write in the first frame replied 1, expected refused during the level fill
    BENCH FAIL ring: after rst_n: clk_q snapshot during the level fill: write of 0002 to 3f replied 1, expected 2
    BENCH FAIL ring: after rst_n: SNAP reads 0002 during the level fill, clk_q not shown busy
    BENCH FAIL ring: after rst_n: 19 levels hold the fill of TARGET 0408 and 45 that of 0810
    BENCH FAIL ring: after a clk_q soft reset: TARGET write in the first frame replied 1, expected refused during the level fill
    BENCH FAIL ring: after a clk_q soft reset: clk_q snapshot during the level fill: write of 0002 to 3f replied 1, expected 2
    BENCH FAIL ring: after a clk_q soft reset: SNAP reads 0002 during the level fill, clk_q not shown busy
    BENCH FAIL ring: after a clk_q soft reset: 18 levels hold the fill of TARGET 0810 and 46 that of 0408
    BENCH FAIL ring: 4 bytes of a frame running at the ring release left on ring_out
    BENCH FAIL ring: CTRL after a frame running at the ring release: register 00 reads 0000, expected 0090

The "port must be idle" line of soft_q stands for 196 such checks, one for
each formatter edge from the release 1.1 first pair (clk_q edge 7 after the
clearing write) to edge 202. On the patched RTL ``fmt_valid`` first rises on
clk_1x edge 2017 after rst_n and on edge 14053 after the clk_q release, the
TARGET write is done on the second try after both releases, and the
300-cycle snapshot reads FIFO_HIGH and FIFO_LEVEL 324.

Release 1.1's testbench, unchanged, passes all twelve runs on release 1.1's
RTL (``build/signoff/locked_base``), and the lock check finds none of its 39
locked files missing or changed.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - patched RTL, patched testbench
   * - lines
     - 90%
     - 97.7% (811 of 830)
   * - branches
     - 90%
     - 97.7% (387 of 396)
   * - mutants, all modules
     - 26 of 30
     - 26 of 30
   * - mutants, control logic
     - 14 of 20
     - 18 of 20

No uncovered line or branch is in the changed RTL. The survivors are 3, 18,
20 and 29 over all modules and 90 and 100 in control logic, the same changes
as the release 1.1 survivors 3, 18, 20, 29, 90 and 101 under Mutants in
``doc/verification.rst``. No mutant of this draw lies in the changed lines.
Mutant 21 is caught by the levels run. The two checks took 44 s and 306 s
with four jobs.

Other runs
----------

The four-state simulator, called as ``make four-state`` calls it, passes
ring, soft_q, div_sync and levels on the patched RTL. With seeds 2 to 4,
which move the formatter phase, ring, soft_q and div_sync pass on the patched
RTL, and ``fmt_valid`` first rises on clk_1x edges 2018, 2015 and 2016 after
rst_n. Together with seed 1 these are the four cases of the div_sync stretch.

The control unit testbench (``tests/unit/ctl_tb.sv``) instantiates
``reset_ctrl`` and ``output_port`` with release 1.1's ports. On the patched
RTL it leaves ``fill_busy_q`` and ``tracker_started`` unconnected and fails
with 9 errors, the first ``control output unknown or wrong after reset``. It
passes on release 1.1's RTL and is not changed. ``eco/unit.patch`` connects
the two inputs in the copy that ``make unit-eco`` runs (fill ended, tracker
started), and the four unit testbenches pass there.

Netlists
--------

``make eco-bench-base`` runs the patched testbench through sign-off's bench
and gate-level checks on release 1.1: its RTL, its synthesized netlist and
its routed netlist, each netlist from three random starts and from all ones.
The runs ring, soft_q and div_sync fail on all three, with the same first
failing line as on the RTL, and the other nine runs pass. The target checks
exactly that from sign-off's report (``scripts/expected_fails.py``), and was
seen to fail on a report where those runs pass and on one where div_sync was
left out of the expected list.

On release 1.2, sign-off run ``eco-1`` passed all twelve runs on the patched
RTL and, from three random starts and from all ones, on the synthesized
netlist of the patched RTL and on the final netlist of the changed layout
(``gatesim``, 24 items). Its planted faults take each fix out of a patched
RTL copy, and the bench fails each: F1 and F3 in ring, F2 in soft_q and F4 in
div_sync.

Not run: the four-state and random-start runs of the other eight tests, and
seeds other than 1 in the sign-off's mutant check.

Interface
---------

The patched RTL differed from ``doc/interface.rst`` of release 1.1 in these
statements, which the interface document now gives for release 1.2:

* a pair is written only once the tracker has started, so after rst_n the
  first pair can be written no earlier than clk_q edge 198 after the clk_q
  release, and not on the second clk_q edge after ``k_s + 8`` when div_sync
  comes earlier;
* after a clk_q soft reset the FIFO takes pairs from clk_q edge 198 after
  the release, offered on the port three edges later, and not from the
  second edge;
* writes to clk_q registers, TARGET and clk_q snapshot requests are refused,
  and SNAP[10] is set, until the level fill after every clk_q release has
  ended (128 clk_q cycles) and its end has passed the synchronizer, also
  after rst_n. Software has to read SNAP or repeat a refused write, as
  ``start_case`` now does.
