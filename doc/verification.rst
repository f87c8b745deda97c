Verification
============

The top-level testbench (``tb/zanzibar_prml_tb.sv``, module
``zanzibar_prml_tb``) checks ``zanzibar_prml`` at its ports against the
specification, the interface document and the reference model's test cases in
``tests/cases``. The design stands once, as instance ``dut``, with its default
parameters. The testbench reaches nothing inside it, uses no DPI and writes no
file. It is written from the documents, not from the RTL.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - signal
     - drive
   * - clk_1x
     - period from ``+period_ns`` (1.0 ns when absent), first rising edge at half a period
   * - clk_ring
     - 20.13 ns, so its edges drift against clk_1x
   * - clk_scan, scan_mode, scan_en, scan_in
     - held at 0
   * - rst_n
     - low for 1.1 us from time 0, released off every clock edge
   * - adc_data, div_sync
     - changed on falling edges of clk_1x
   * - ring_in_data, ring_in_valid
     - changed on falling edges of clk_ring, random data between frames

The formatter is modelled on its own quarter-rate clock. With div_sync taken on
clk_1x edge ``k_s``, its rising edges are ``k_s + 8 + 4m``. Before the first
div_sync it runs at the phase that the first div_sync will give, as the SoC's
clock would. It samples ``fmt_valid`` and ``fmt_data`` half a clk_1x cycle
before each of its edges, where the port already holds the value of the edge,
takes a pair when ``fmt_valid`` and ``fmt_ready`` are both high, and drives
``fmt_ready`` half a cycle after the edge. Its ready pattern is one of high,
low, low on every tenth cycle, or high until a given number of pairs has
moved.

The ring driver sends five-byte frames with one idle cycle between them, from
one process, and a monitor collects the frames at ``ring_out``.

These checks run in every test:

* ``fmt_valid`` and ``fmt_data`` change only on formatter edges. Between
  ``k_s`` and ``k_s + 8`` of a later div_sync any clk_1x edge is allowed, and
  while a reset is being asserted ``fmt_valid`` may fall at any time.
* ``fmt_valid`` stays high and ``fmt_data`` holds while ``fmt_ready`` is low.
* ``fmt_valid`` is low at every formatter edge while the port must be idle:
  during rst_n, after rst_n until ``k_s + 8`` of the next div_sync, and while
  the clk_q domain is in a soft reset.
* ``fmt_valid``, ``ring_out_valid``, and ``fmt_data`` with ``fmt_valid`` high,
  are never unknown once rst_n has been low for 100 ns. This only has force in
  the four-state simulator.
* ``ring_out_valid`` is low while the ring is in reset.
* Every frame leaves one clk_ring cycle after it enters. A taken frame keeps
  its command and address and comes back with a hop count of 7, reply bits
  [7:2] at 0, the data of a write unchanged, and data 0 for a read that is not
  done. A register access must come back with the reply the test expects.
* Frames leave whole, with an idle cycle between them, except in the two rst_n
  windows of the reset test.

Stimulus and alignment
~~~~~~~~~~~~~~~~~~~~~~

Every test with traffic takes its samples and transmitted symbols from one
case of ``tests/cases`` and follows the sequence of the cases' description
(Sequence and alignment): rst_n, div_sync, LOOP 0x0043 and, for cases with
LMS, ADAPT 0x0E06, then CTRL with bits [2:0] set and cleared. ADAPT is
written once a SNAP read shows clk_q free (bit 10 clear), because clk_q
registers are refused until the level fill has ended. After SNAP shows
every domain out of reset, line 0 of the sample file is applied so that the
ADC port register takes it on a clk_1x edge of the same parity as the clk_q
edges. The sym_en edges are the odd edges after a clk_q edge, so ``E_0 - 9``
has that parity. Samples before line 0 and after the end of the file are 0.
The closed-loop cases write CTRL 0x00F0 at sample 5,900, and the level cases
write CTRL 0x0040 at sample 1,900.

The delivered symbols are checked against the transmitted ones, or against
``{rel, sym}`` of ``openloop_exp.hex`` in the open-loop test. The first
delivered symbol that starts a 32-symbol match fixes the offset. From there a
mismatch is an error if the next 16 symbols match again, and otherwise the
check looks for the place where they match: forward is a gap of lost symbols,
back is a repeat, and a jump of one symbol counts as a slip where slips are
expected. Errors count only from the reference index that the test names, so
acquisition is not counted. Symbols within 64 of the end of a file are not
checked, because the zeros after it reach their decisions.

Tests
-----

A test is selected with ``+test=NAME``. ``+seed=N`` (1 when absent) sets the
random draws and the formatter phase, ``N mod 4``.

.. list-table::
   :header-rows: 1

   * - test
     - case
     - what it checks
     - covers
   * - workload
     - workload
     - Closed loop with fmt_ready high. Throughput over 20,000 clk_1x cycles
       between two formatter edges, printed as ``FIGURE symbols_per_kcycle``
       (goal 1000), and the run length as ``FIGURE cycles``. At most 20 symbol
       errors from symbol 4,000, no gap, repeat or slip, SLIPS 0. Every COEF,
       read 400 samples before the end of the file, within 3 of the model's
       final coefficients.
     - Output, Detector, R3, R10
   * - openloop
     - openloop
     - CTRL 0x0000. Every delivered ``{rel, sym}`` from line 512 of
       ``openloop_exp.hex`` equal, no gap. PHASE reads PHASE_INIT and SLIPS 0.
       A match with ``openloop_exp_odd.hex`` instead is reported as a
       one-sample misalignment of the front end.
     - Trim to Survivor memory, bit for bit; R10
   * - reset
     - lock
     - rst_n asserted with 125 pairs held in the FIFO and a frame in flight:
       the frame is lost, fmt_valid low, nothing delivered until the next
       div_sync. A write sent in the first clk_ring cycle after rst_n rises is
       lost, the next frame is taken. Status reads 0 before and after the first
       snapshot. FIFO_HIGH after div_sync is below the pairs held, so the FIFO
       started empty. Traffic is clean before the reset and 3,000 symbols after
       the release, with the samples going on. PHASE_INIT, written before
       rst_n, reads its reset value after it. ``ring_out_valid`` stays low up
       to the clk_ring release, two clk_ring edges after the clk_h release
       (16 clk_1x edges after rst_n rises), while the lost frame is driven
       across it.
     - Resets (rst_n), Requests that meet, R3
   * - soft_1x, soft_h, soft_q
     - lock
     - The soft reset of one domain with 125 pairs held: writes to the domain
       and to TARGET refused (done for TARGET during the clk_h reset), the
       register keeps its value, a snapshot of clk_1x or clk_q refused and SNAP
       unchanged, CTRL done, an access right after SNAP[10:8] shows the
       release. clk_q phase unchanged (formatter edges), no pair repeated,
       fmt_valid low during the clk_q reset. The FIFO drains its held pairs
       before the lost symbols (clk_1x, clk_h) or is flushed and its status
       cleared (clk_q). Traffic clean again from 3,000 symbols after the
       release (soft_1x, soft_h) or from the first symbol delivered after it
       (soft_q). In soft_h, and in a second clk_1x reset after the file in
       soft_1x, the stopped FIFO is drained to 1 pair (soft_h) or 2 pairs
       (soft_1x), which FIFO_LEVEL must show, and fmt_ready is held low over
       the restart for 800 clk_1x cycles. Once it rises, fmt_valid must be high
       at 64 formatter edges in a row, because the FIFO holds pairs.
     - Soft resets, Configuration transfer, R2, R4, R13, F2 (soft_q)
   * - div_sync
     - lock
     - No pair and an empty FIFO over more than 1,000 clk_q cycles without
       div_sync (1,292 with seed 1).
       The first div_sync is three cycles long, and only its rising edge
       counts. The first port change after it on edge ``k_s + 28``: the first
       pair is written on the second clk_q edge after ``k_s + 8`` and raises
       fmt_valid three clk_q edges later. FIFO_HIGH after it stays below 512.
       A second div_sync two clk_1x cycles later in phase moves every port
       change to the new grid from its ``k_s + 8``, with one symbol jump
       allowed.
     - Divide counter, Formatter port, R13, F4
   * - backpressure
     - lock
     - fmt_ready low one cycle in ten, a stall of 450 clk_q cycles, then one
       in ten at a full FIFO. With the occupancy ``O`` that FIFO_HIGH shows at
       fmt_ready high and the bench's count ``N`` of low cycles: FIFO_HIGH
       ``O + N`` mid-way, then 512, FIFO_DROPS ``N - (512 - O)``, FIFO_LEVEL
       512. The symbols missing at the port are exactly twice FIFO_DROPS, in
       whole pairs, with no error or repeat.
     - Formatter port, R12
   * - levels
     - levels_p2, levels_p4, levels_p3, then a generated case
     - CTRL 0x0000, then 0x0040. All 64 LEVEL registers within 1 of the case's
       level file, read from one snapshot 800 samples before the end of the
       file. The period-3 case puts every branch in both symbols of a pair.
       The generated case must leave every level at the nominal fill
       exactly (Level sums).
     - Level tracker, R1, mutant 21
   * - lock
     - lock, lms_late, lms_isi
     - Lock from a 0.3-symbol offset: no error from symbol 3,000, no slip,
       SLIPS 0, PHASE within 300 of 0x099A or 0x299A. Then lms_late and
       lms_isi, which lock with a rounding offset ``r`` of 1 (the workload
       with 2): no slip, SLIPS 0, no error (lms_late) or at most 20
       (lms_isi) from symbol 8,000, and every COEF within 3 of the model's
       final coefficients.
     - Loop filter and NCO, Coefficient engine, R7
   * - jitter
     - phase_low, phase_high, then slip
     - PHASE_INIT 0x0333 and 0x3CCD, 0.02-symbol jitter: no slip, SLIPS 0,
       no error from symbol 2,000. Only the first 16,000 samples of each file
       are used (more than two jitter periods after symbol 2,000), to keep
       the run short. Then slip with CTRL 0x0010, where a sampling-frequency
       offset makes the loop skip a symbol about every 125. SLIPS is read
       from a clk_1x snapshot every 2,000 samples from sample 1,600 to 23,600.
       It must never fall between reads and must end at 64 or more (the
       model counts 74 by sample 23,600).
     - Loop filter and NCO, SLIPS
   * - ring
     - none
     - Reset values of every configuration register and the tap count from
       COEF_INIT. Then a clk_q soft reset while branch (0, 0) alone is
       tracked (CTRL 0x0040), on ADC samples that fall from -90 by one LSB
       every 32 samples, so that every update in the tracker is negative. It
       is released with tracking off, and LEVEL[0] must read the fill of
       -336 exactly. Write and read back of each register, reply done for
       command 0 and error for command 3, a read-only register, an unmapped
       address and a COEF_INIT past the last tap. Frames with hop counts 1
       to 7 pass with the count decremented and nothing else changed, and
       writes addressed to other channels change nothing. With lms_en and
       track_en low, COEF follows COEF_INIT and LEVEL keeps the fill. TARGET,
       COEF_INIT[3] and ADAPT written twice keep their last values through a
       clk_q soft reset, and the fill that follows uses the new TARGET. Last,
       TRIM 0x4000, LOOP 0x0042 (an even kp) and loop_en after a clk_1x soft
       reset, with the ADC at 0: ``e`` is 0, so 2,000 cycles later PHASE
       reads PHASE_INIT and INTEG and SLIPS read 0.
     - Register ring, R4, Loop filter and NCO, Level tracker, F1, F3

Running
-------

``tb/bench.f`` lists the files for both simulators. The cell models come from
``scripts/sim_cells.sh build/bench/cells``, and the RAM models from
``tb/models``. With Verilator::

    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint --top-module zanzibar_prml_tb -f tb/bench.f -Mdir build/bench/obj
    build/bench/obj/Vzanzibar_prml_tb +test=workload +period_ns=1

The four-state simulator takes the same file list (see ``tools/``).
``+verbose`` prints every frame and every symbol error.

Results
-------

Sign-off passes the testbench the clk_1x period of its configuration's design
file as ``+period_ns``, and the constraints' mode variables do not reach it.
The block's configuration (``signoff/zanzibar_prml.toml`` with
``design.json``) therefore runs every test at 1.0 ns, and the 0.9 ns grade's
(``signoff/zanzibar_prml_fast.toml`` with ``design_fast.json``) at 0.9 ns
(``design_review.rst``, G2). Release 3.0 keeps the RTL and the testbench of
release 2.0, whose sign-off gives the figures at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - configuration
     - clk_1x
     - bench
     - line and branch coverage
     - mutants caught, all and control
     - run
   * - block
     - 1.0 ns
     - 17 of 17 items
     - 97.7% and 97.7%
     - 26 of 30 and 18 of 20
     - ``signoff-20``
   * - 0.9 ns grade
     - 0.9 ns
     - 17 of 17 items
     - 97.7% (811 of 830) and 97.7% (387 of 396)
     - 26 of 30 and 18 of 20
     - ``signoff-30-fast``

Both runs leave mutants 3, 18, 20, 29, 90 and 100 alive (Mutants). In
``signoff-30-fast`` the bench check reports that the runs applied 0.9 ns, and
the power check runs the workload test at 0.9 ns.

On the RTL of release 2.0 the sign-off command's bench, coverage and mutant
checks pass (run ``function-20``, ``runs/release-2.0.rst``). The table below
is older. It gives the testbench before the checks of findings F1 to F4 were
added, on the RTL of ``signoff-8``. With those checks the ring run takes
51,499 clk_1x cycles and the levels run 91,659 (``runs/eco_bench.rst``, on
release 1.2's RTL).

All twelve tests pass in both simulators with seed 1 on the RTL of
``signoff-8``. The Verilator figures and times in the table are those of the
bench check of ``signoff-8``, whose twelve runs took 19.4 s together
(``rtl_simulation_s``). The four-state runs printed the same lines as the
Verilator runs. Release 1.1 changes no RTL, and the bench check of
``signoff-11`` printed the same lines in every test, apart from the
simulator's own times.

.. list-table::
   :header-rows: 1

   * - test
     - result
     - simulated
     - clk_1x cycles
     - Verilator
     - four-state
     - figures
   * - workload
     - pass
     - 45 us
     - 44,957
     - 1.45 s
     - 0.52 s
     - 1000 symbols per 1,000 clk_h cycles, 2 errors in 15,998 symbols, COEF
       -1 1 0 -6 -7 -3 256 -1 0 -6 -5 2
   * - openloop
     - pass
     - 18 us
     - 18,441
     - 0.71 s
     - 0.47 s
     - 7,424 of 7,424 equal
   * - reset
     - pass
     - 27 us
     - 26,583
     - 1.28 s
     - 0.97 s
     - FIFO_HIGH 4 after div_sync, 124 pairs held
   * - soft_1x
     - pass
     - 32 us
     - 31,562
     - 1.52 s
     - 1.03 s
     - held pairs drained, then 628 symbols lost
   * - soft_h
     - pass
     - 27 us
     - 26,583
     - 1.30 s
     - 0.95 s
     - held pairs drained, then 1,434 symbols lost
   * - soft_q
     - pass
     - 27 us
     - 26,583
     - 1.29 s
     - 0.97 s
     - 1,461 symbols lost at once, FIFO flushed
   * - div_sync
     - pass
     - 33 us
     - 32,501
     - 1.47 s
     - 0.89 s
     - first port change on ``k_s + 28``
   * - backpressure
     - pass
     - 27 us
     - 26,583
     - 1.13 s
     - 0.93 s
     - N 649, O 4, FIFO_DROPS 141
   * - levels
     - pass
     - 67 us
     - 66,979
     - 1.95 s
     - 0.59 s
     - 192 levels within 1
   * - lock
     - pass
     - 116 us
     - 116,479
     - 4.86 s
     - 1.82 s
     - PHASE 0x0A2C. lms_late COEF -1 2 1 -6 -8 -3 256 -1 0 -6 -5 1, no
       error. lms_isi COEF -1 4 1 -12 -14 -5 256 -1 0 -5 -4 1, 5 errors in
       11,995 symbols
   * - jitter
     - pass
     - 63 us
     - 63,295
     - 1.74 s
     - 0.56 s
     - no slip, no error in 12,000 symbols. slip SLIPS 74
   * - ring
     - pass
     - 29 us
     - 28,531
     - 0.86 s
     - 0.38 s
     - LEVEL[0] -336 after the clk_q reset with branch (0, 0) tracked

The four-state times are wall times of single runs on the same RTL, one after
another on four threads, with the simulator's cache already filled by
``make four-state``. The LEVEL[0] case adds 2,114 clk_1x cycles to the ring
test. The clk_h reset of soft_h lasts longer than the others because the FIFO
is drained to one pair before it is released.

With seeds 2 to 4, which move the formatter phase, every test passes in the
Verilator build of the RTL of ``signoff-8`` (36 runs). The Verilator build
with the command above took 71 s on four threads. The sign-off's mutant
build simulates its own reading of the RTL, and with no mutant on
(``+signoff_mutant=150``, past the last of its 150 mutants) soft_q passes
with seeds 1, 2 and 3 on the RTL of ``81072ef``. The build was made by
``signoff run signoff/zanzibar_prml.toml --only mutants``, and its bench
binary was run as the check's own soft_q command with ``+seed=2`` and
``+seed=3`` added. soft_q also passes with seeds 1 to 3 in the Verilator
build of the same RTL. The model gives no figure for a clk_q soft reset in
traffic, so the limit of no error after 3,000 symbols is the testbench's own.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check below was made to fail once, by a changed copy of the testbench or
of a case file under ``build/bench``:

.. list-table::
   :header-rows: 1

   * - change
     - test
     - failure
   * - formatter clock one clk_1x edge late
     - openloop
     - port changed on an edge that is not a formatter edge
   * - stalled data compared with its inverse
     - backpressure
     - fmt_data changed while stalled
   * - port idle flag left set after div_sync
     - workload
     - fmt_valid high while the port must be idle
   * - fmt_data checked for unknowns with fmt_valid low
     - ring, four-state
     - fmt_data unknown (during rst_n, before clk_q runs)
   * - lock point 0x0700
     - lock
     - PHASE not within 300
   * - one line of ``openloop_exp.hex``
     - openloop
     - 1 symbol error
   * - one line of ``lock_sym.hex``
     - lock
     - 1 symbol error
   * - LEVEL[23] of ``levels_p2_levels.hex`` plus 2
     - levels
     - LEVEL[23] reads 196, expected 198
   * - computed drops plus 1
     - backpressure
     - FIFO_DROPS 141, computed 142
   * - refused write expected done
     - soft_1x
     - write replied 2, expected 1
   * - first port change expected on ``k_s + 24``
     - div_sync
     - first change on ``k_s + 28``
   * - hop count expected unchanged
     - ring
     - frame with hop count 1 came back with 0
   * - flush condition inverted
     - soft_q
     - FIFO not flushed

The checks added for the mutant check were each seen to fail on the mutant
that they answer, in a build of the bench against the sign-off's mutated
design (table under Mutants). The SLIPS check of the slip case was seen to
fail in a Verilator build against a copy of the RTL whose ``nco.sv`` has
mutant 27's change. The LEVEL[0] check of the ring test was seen to fail in
a Verilator build against a copy whose ``level_tracker.sv`` leaves stage 30
of ``arrival_ram`` out of the reset (mutant 92), run with assertions off as
in the mutant check. With assertions on, the delta queue's
``delta_present`` assertion stops that run first.

Not covered
-----------

* The interrupted bit of SNAP. A snapshot comes back within one frame time,
  and a soft reset needs a frame of its own, so no sequence at the ports
  interrupts one. A SNAP write naming a domain in reset is refused, which the
  soft reset tests check. For the same reason a status read while a snapshot
  is out is not reached.
* The lms_early case, since the twelve runs are taken. The final
  coefficients of workload, lms_late and lms_isi are checked.
* The shift mode, clk_scan and the scan chains, and the design started from
  all ones, which sign-off's netlist simulation covers.
* R5, R6, R8 and R9, which are layout and timing findings, and R11, whose
  long model run has no port-level counterpart.

The cases' description gives FIFO_DROPS as ``N - 511``. With the occupancy
counting the read prefetch registers, as the Formatter port section states,
the FIFO absorbs 508 clk_q cycles of fmt_ready low and drops from
``N - 508``, and the testbench computes the figure from the occupancy that it
reads.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules, of which 26 must
be caught, and 20 in control logic, of which 14 must be caught. The draw is
the same before and after the checks for the survivors were added.

.. list-table::
   :header-rows: 1

   * - draw
     - needed
     - caught before
     - caught now
   * - all modules
     - 26 of 30
     - 21
     - 26
   * - control logic
     - 14 of 20
     - 14
     - 18

A later draw, after the coefficient engine's change, left mutant 27 (bit 6
of the slip counter) alive, with 25 of 30 caught over all modules. With the
slip case the mutant check caught 26 of 30 over all modules and 17 of 20 in
control logic (sign-off run ``signoff-4``). With the LEVEL[0] case of the
ring test it caught 26 of 30 and 18 of 20, mutant 92 through the ring test.

The draw follows the RTL. After the tracker's start rule moved to edge 198,
the draw kept mutants 9, 13, 15, 21, 24, 27, 28, 92 and 105 of the tables
below under the same numbers. The read-register mutant is now 101 and the
former 101 and 109 are no longer drawn. That draw caught 26 of 30 over all
modules and 18 of 20 in control logic, and left 3, 18, 20, 29, 90 and 101
alive (``make function`` on the RTL of commit ``0b23772``, and the sign-off
runs from ``signoff-6`` on). On the RTL of release 2.0 the draw leaves the
same six changes alive, with the read-register mutant numbered 100 (run
``function-20``).

.. list-table:: Survivors answered by a check
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 9
     - output FIFO word stage not refilled while the port stalls
     - soft_h, fmt_valid low after the restart with one pair kept
   * - 13
     - LMS sample window one sample off for ``r = 1``
     - lock, lms_isi COEF[1] reads -2, the model ends at 5
   * - 15
     - accumulator of tap 9 held at its initial value
     - workload, COEF[9] reads 0, the model ends at -6
   * - 24
     - first stage of the ring's reset synchronizer not reset, so the ring
       leaves reset one clk_ring edge early
     - reset, ring_out_valid high before the ring release
   * - 28
     - rounding constant of the proportional path taken from an odd kp
     - ring, PHASE with zero input and kp 2 reads 0x1696, expected 0x1234
   * - 101
     - updates of LEVEL[15] from the newer symbol of a pair lost
     - levels, levels_p3 LEVEL[15] reads 154, expected 164
   * - 105
     - FIFO read stage not refilled while the word stage stalls
     - soft_1x, fmt_valid low after the restart with two pairs kept
   * - 109
     - div_sync edge detector taking every cycle of a long pulse
     - div_sync, port changes off the formatter edges
   * - 27
     - bit 6 of the incremented slip count stuck at 0 (``rtl/nco.sv``)
     - jitter, slip case. SLIPS falls from 58 to 2 at sample 21,600 and
       reads 10 at the end, expected at least 64
   * - 92
     - stage 30 of the tracker's 36-stage arrival pipeline not reset
       (``rtl/level_tracker.sv``)
     - ring, LEVEL[0] after the clk_q reset with branch (0, 0) tracked reads
       0x2AF (-337), expected 0x2B0 (-336)

The arrival that mutant 92 keeps over a clk_q reset reaches the sums on the
sixth clk_q edge after the release. It pops up to two stale updates from the
delta queues, each with the level of the update that left it there before
the reset. The fill has then written only levels 0 and 1 and rewrites every
other level later, so a stale update stays only in those two levels, which
random data seldom gives. The ring test therefore tracks branch (0, 0)
alone, on a falling ramp, so that every stale update is negative and lowers
LEVEL[0]. The stale pops also leave each queue's read pointer ahead of its
write pointer, which the ``delta_present`` assertion reports in a build
with assertions.

Mutant 21 (the second delta of one queue index taken from the next entry)
was caught by soft_1x in release 1.1's testbench, through symbol errors after
the soft reset, which rested on noise in the lock case. Since ADAPT waits for
the level fill, soft_1x passes with it, and the generated levels case
catches it (Level sums). The remaining survivors cannot be seen at the
ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 3
     - ACS comparison threshold 514 instead of 512
     - differs only when side b's candidate is 511 or 512 below side a's
       (a difference of 512 or 513 modulo 1024). The path metrics stay
       within 255 of each other and the branch metrics are at most 255, so
       the candidates stay within 510 of each other
   * - 18
     - FIR also loads coefficients when ``cnt`` is 2
     - the coefficients and strobe come from clk_q registers that change only
       on clk_q edges, so the second load takes the same words. It differs
       when the first clk_1x edge out of reset comes after the load edge of
       a strobe cycle and no later than its edge with ``cnt`` 2. The mutant
       then takes the coefficients six clk_1x edges before the design does,
       which changes only the first samples after the release. The design
       forms those partly with the coefficients of 0 that the reset leaves,
       and the specification fixes no coefficient before the first load
       after that reset
   * - 20
     - in-reset flag of clk_1x back to the ring stuck at 0
     - the CTRL bit refuses writes by itself. The flag only keeps the
       refusal up to the second clk_ring edge after the edge that takes the
       clearing byte 3, because the clk_1x domain is released within a few
       nanoseconds. A later frame samples a read on its byte 2 and takes a
       write on its byte 3, at least five and six clk_ring edges after that
       edge, and finds the flag low in both cases
   * - 29
     - next value of the clk_1x copy's ``toggle_seen`` inverted outside
       reset, so the copy loads on every clk_1x edge
     - the copy follows the ring registers one clk_1x edge behind instead of
       loading them on the third edge after the toggle flips. Those registers
       change only by a write, which flips the toggle, or by rst_n, which
       also resets the copy to the same values. The copy therefore takes the
       same values, two clk_1x edges earlier, and the interface bounds the
       transfer only from above (within four edges)
   * - 90
     - fill of LEVEL[61] no longer takes priority over an update from the
       newer symbol of a pair
     - no update reaches the sums during the fill. The arrival pipeline is
       reset, no pair is tracked before the fill ends, and an update reaches
       the sums ``TRACK_LAG`` (37 clk_q cycles) after its pair arrives
   * - 101 (102 in the earlier draw)
     - delay-line read register loaded on every clk_h edge, not only on the
       edge after a read
     - the RAM's read port holds its output between reads, so every extra
       load takes the word that the register already holds. Only after
       power-up, before the first read, can the two differ, and no valid pair
       uses them then. The mutant check's proof cuts the RAM out and so
       cannot use this

A sign-off run of the lock, design, bench, coverage and mutant checks,
recorded with commit ``2891061``, took 8.0 minutes with four jobs, nearly all
of it in the mutant check (478 s). An earlier run of the bench and mutant
checks, recorded with commit ``e0fc590``, took about 6.5 minutes with six
jobs.

Netlist checks
--------------

Sign-off simulates the synthesized and the routed netlist with the twelve
tests, each from three random start states and from all ones (its gate-level
check), and compares the routed netlist with the synthesized one and with the
RTL, all with ``scan_en`` at 0. From release 1.1 both netlists hold the 309
clock gates that synthesis puts in front of enabled registers in place of
their hold multiplexers (Clock tree). A gated register holds by a stopped
clock where the RTL holds it by its enable, and these checks cover that
change. The netlist simulations take the clk_1x period of the configuration
and passed at 0.9 ns in ``signoff-30-fast``. In ``signoff-11`` all 24 netlist runs
passed. The clock and edge of all 8,791 registers were proved equal to those
of the synthesized netlist and of the RTL, and the next states of all 8,794
registers to the synthesized netlist and of 7,614 of 8,793 to the RTL. The
rest of the comparison with the RTL, 1,307 of 27,551 compare points, rests on
64 random runs of 20,000 cycles, which found no difference.

Equivalence runs in functional mode in two jobs, and ``make ci`` runs both.
``make equiv-layout`` proves the placed netlist against the synthesized one,
which holds the same clock gates, with ``scan_en`` at 0.
``make equiv-rtl`` proves the synthesized netlist against the RTL with
``scan_en`` and ``scan_mode`` at 0, and reads every clock gate as the enable
of the registers behind it, as the hints that synthesis writes beside its
netlist ask. The equivalence checker reads a gate so only where its clock
comes from a clock input through buffers, inverters and clock gates, and the
test clock muxes of ``clock_gen`` stand in front of all 309 gates of release
1.1. The job therefore replaces each mux by a buffer from its functional
clock on both sides, after checking that it selects on ``scan_mode`` and its
complement, and proves release 1.1 in about 20 s
(``runs/equivalence_gate.rst``). Both jobs passed on the RTL of release 2.0
in CI at commit ``0247082`` (run ``ci-20``). Scan mode is not part of these
jobs. It rests on the scan shift below and on sign-off's checks.

div_sync phase
--------------

``make div-sync`` checks the clk_q phase that div_sync sets, and the
formatter port after it, on the RTL and on the routed netlist
(``runs/div_sync.rst`` gives what the testbench requires). The testbench
(``tests/div_sync/div_sync_tb.sv``) takes clk_1x's period as its parameter
``CLK_1X_PS`` and counts every edge time, window and stimulus offset in
clk_1x periods. Each grade has four runs, on the same netlist and the same
SDF files:

.. list-table::
   :header-rows: 1

   * - run at 1.0 ns
     - run at 0.9 ns
     - design
     - delays
   * - ``rtl``
     - ``rtl_fast``
     - RTL, register-file models ``tb/models``
     - zero delay
   * - ``netlist``
     - ``netlist_fast``
     - ``6_final.v`` with the kit's cell models and ``tb/models``
     - zero delay, specify blocks off
   * - ``netlist_SS``
     - ``netlist_fast_SS``
     - the same
     - SDF at SS, maximum delays
   * - ``netlist_FF``
     - ``netlist_fast_FF``
     - the same
     - SDF at FF, minimum delays

A run passes when the simulator exits with 0 and its log ends on a
``DIV_SYNC PASS`` line that names the period it ran at (``clk_1x at 1000 ps``
or ``clk_1x at 900 ps``). A run with delays must also have every cell of its
SDF file annotated and no timing check violation after the rst_n release.
The results of each run are kept in its record in ``runs/``.

Scan and four-state checks
--------------------------

``make scan-shift`` shifts a pseudo-random sequence through every scan chain
of the placed netlist (``build/flow/3_3_place.v``), or of the netlist that
``SCAN_NETLIST`` names. ``make signoff`` runs it on the routed netlist
(``SCAN_NETLIST=build/flow/6_final.v``). ``scripts/scan_shift.py``
traces each chain in the netlist from ``scan_in[i]`` through the SI pins,
lock-up latches, buffers and inverters to ``scan_out[i]``, and finds the clock
branch of each flop and latch as the floorplan check does (``floorplan.rst``,
Scan). It fails on a scan path through any other cell, a flop or latch on no
chain or on two, two neighbouring flops on different branches without exactly
one lock-up latch between them on the launching branch, a lock-up latch
between flops of one branch or at a chain's end, and a length that differs
from the floorplan check's report
(``build/flow/reports/check_floorplan.txt``). Every scan flop has only QN and
the lock-up latches do not invert, so the polarity of a chain is the parity of
its flops and inverters. A lock-up latch is transparent in the low phase and
adds no shift cycle, so a chain's length is its flop count. The script
writes the cell models, the chain table, the chain order and the file list
into ``build/scan``. The cell models are the kit's RVT models, renamed for the
LVT and SLVT cells, with an empty tap cell. The macros use
``tb/models/fakeregfile_*.v``. The netlist is simulated in four states from X,
without its timing blocks.

The testbench (``tests/scan/scan_shift_tb.sv``) takes each chain's length and
polarity as ``+lengthN`` and ``+invertN``.

.. list-table::
   :header-rows: 1

   * - signal
     - drive
   * - scan_mode, scan_en
     - 1
   * - clk_scan
     - 10 ns period
   * - scan_in[i]
     - a 16-bit LFSR of its own per chain, changed on falling edges
   * - rst_n, fmt_ready
     - 1
   * - clk_1x, clk_ring and the other inputs
     - 0

The bench runs ``2L + 64`` shift cycles, with ``L`` the longest chain, so every
chain is checked over more bits than it has flops. ``scan_out[i]`` is sampled
on each falling edge of clk_scan and must equal the bit shifted in exactly
``length`` rising edges before, inverted when the chain inverts. An unknown
bit counts as wrong. On a failing chain the bench reports the lag, if any, at
which the sequence comes back true or inverted. The run passes on SCAN PASS
with exit code 0.

.. list-table:: Chains of the routed netlist of ``signoff-11``'s build, as traced
   :header-rows: 1

   * - chain
     - flops
     - lock-up latches
     - inversions
     - scan_out
     - clock branches, in shift order
   * - 0
     - 1095
     - 0
     - 1153
     - inverted
     - u_clkgen.u_gate_h.u_icg
   * - 1
     - 1095
     - 1
     - 1143
     - inverted
     - u_clkgen.u_gate_h.u_icg, u_clkgen.u_mux_1x.u_ao22
   * - 2
     - 1095
     - 1
     - 1177
     - inverted
     - u_clkgen.u_mux_1x.u_ao22, u_clkgen.u_mux_ring.u_ao22
   * - 3
     - 1095
     - 1
     - 1095
     - inverted
     - u_clkgen.u_mux_ring.u_ao22, u_clkgen.u_gate_q.u_icg
   * - 4
     - 1095
     - 0
     - 1097
     - inverted
     - u_clkgen.u_gate_q.u_icg
   * - 5
     - 1094
     - 0
     - 1110
     - true
     - u_clkgen.u_gate_q.u_icg
   * - 6
     - 1094
     - 0
     - 1102
     - true
     - u_clkgen.u_gate_q.u_icg
   * - 7
     - 1094
     - 0
     - 1098
     - true
     - u_clkgen.u_gate_q.u_icg

The inversions count the flops and the inverters of a chain. All eight
chains shifted correctly, with 1,159 or 1,160 bits checked on a chain, and the
lock-up latches added no shift cycle (``make scan-shift
SCAN_NETLIST=build/flow/6_final.v``). Flops behind a synthesis clock gate are
traced to the branch of the generator's mux or gate above it, and in the
simulation scan_en opens every gate.

In shift mode on the routed database with its extracted parasitics
(``signoff-11``), the lock-up latches' worst hold slack is +68.2 ps at SS and
+24.4 ps at FF, on the paths from the launching flop into the latch. The paths
from a latch to the next branch's flop have at least 4.9 ns of hold slack and
4.4 ns of setup slack at either corner.

In release 1.0 (``signoff-8``) each chain held the flops of one clock domain,
from 243 flops (chain 7, clk_ring) to 1,327 (three clk_q chains), with no
lock-up latch.

On the build of ``signoff-8`` the trace of the placed netlist first stopped
at ``rebuffer1415`` on chain 2, a CKINVDCx16 that it took as neither buffer
nor inverter, and the floorplan report gave no length for chain 2. The trace
and the floorplan check now follow a CKINVDC cell as an inverter. The 8,757
flops then shifted correctly on the placed and on the routed netlist of that
build, with 1,391 to 2,475 bits checked on a chain, in about 7 s on either
netlist.

``make four-state`` runs the top-level testbench's ``+test=reset`` on the RTL
in four states and passes only on BENCH PASS with exit code 0. The testbench
fails when a control output is unknown after reset. ``FOUR_STATE_RTL`` names
another copy of the RTL to run instead. On the RTL of ``signoff-8`` it passes
in 1.6 s, the simulator's compile included, and it passes again on the
unchanged RTL of ``signoff-11``'s build.

Each check was seen to fail on a faulty copy in ``build/scan/faults``. The
copies were made from the placed netlist of the build recorded with commit
``e0fc590``, in which chain 3 held 1,325 flops:

.. list-table::
   :header-rows: 1

   * - faulty input
     - result
   * - SE of ``u_ring.u_snap_q.held[703]`` (chain 3, flop 600) tied to a TIELO net
     - the trace passes, the simulation fails chain 3 with 1389 of 1389 bits wrong
   * - SI pins of flop 100 of chain 0 and flop 100 of chain 7 swapped
     - the trace fails, ``scan_in[0]`` arrives at ``scan_out[7]``
   * - SI of flop 700 of chain 5 joined to its own D net
     - the trace fails, the scan path reaches an OA332x1
   * - floorplan report with 244 flops on chain 7
     - the trace fails on the length of chain 7
   * - RTL copy without the reset of ``out_valid`` in ``output_port.sv``
     - four-state fails with six checks, among them "fmt_valid unknown"

On the routed netlist with balanced chains, the trace fails when the first
lock-up latch is taken out and its scan path joined
(``tests/faults/bypass_lockup.py``). On the build of ``signoff-11`` it
reports::

   scan_shift: FAIL chain 1: \u_detector.u_reverse.entry[13][7]$_DFFE_PP_ on u_clkgen.u_gate_h.u_icg feeds \u_frontend.u_fir.product[11][3]$_DFF_P_ on u_clkgen.u_mux_1x.u_ao22 without a lock-up latch

Both this fault and the same one in the placed DEF, which the floorplan check
fails, are among the sign-off command's planted faults. The swapped scan
inputs of the table above are planted as well, on the routed netlist, where
the two flops now lie in chains 2 and 7 (``scan_in[2]`` arrives at
``scan_out[7]``).

Only the shift is checked. Capture, the shift timing and a netlist run in
Verilator, which rejects the kit's table primitives, are not covered. The
chains after the clock tree and routing are covered by the run on
``6_final.v``, which passed on the builds of ``signoff-6``, ``signoff-8`` and
``signoff-11``. The scan bench builds and runs in
Verilator against the RTL, where scan_out is tied low and every chain fails.

Random start state
------------------

``make random-init`` runs the testbench's ``+test=reset`` with the design in
two states, every register and memory of ``zanzibar_prml`` starting from a
random value, once for each of the simulator's random seeds 1 to 8. A seed
passes only on BENCH PASS with exit code 0, so an assertion of the design
that fires also fails it. On the RTL of ``signoff-8`` all eight pass, in
10 s together, and again on ``signoff-11``'s build.

In such runs the delay line's alignment assertions (``older_aligned`` and
``newer_aligned``) fired during the power-on reset. Start values reach them
through these registers:

* ``u_rstgen.u_sync_h.u_stage2`` starts with QN high, so rst_h_n reads
  released although rst_n is low.
* The divide counter ``cnt`` starts odd and the clk_h gate's latch open, so
  the first clk_1x edge passes a clk_h pulse before the counter is reset.
* ``q_edge`` and ``hold_valid`` of the delay line start high, so that pulse
  compares a random ``read_word`` with the symbol count.

The clk_q synchronizer ``u_sync_q`` can start released in the same way. clk_q
does not run while the divide counter is held, so rst_q_n then stays high
through the whole power-on reset, and the first clk_q edge after rst_n rises
runs that domain from its start values. That edge fires ``queue_bound`` and
``delta_room`` in the level tracker, or the testbench's idle check when the
output FIFO starts with pairs in it.

This is neither a reset hole in the RTL nor an assertion left enabled in
reset. Every synchronizer flop holds QN at its reset value for as long as
its asynchronous set or reset input is low, in the cell and in the library's
model. The testbench's own model of DFFASRHQNx1 (``tb/models/cells``) acted
only on a falling edge of SETN or RESETN. rst_n is low from time 0, so that
edge never came, and a start value that read released stayed until the
flop's next clock edge. An enable in the delay line cannot mask the result,
because every register of the clk_h domain starts just as random at that
edge.

The model now also applies a set or reset that is low at time 0, in the same
priority as its always block. The table gives the runs before and after that
change, recorded with commit ``0b23772``.

.. list-table::
   :header-rows: 1

   * - run
     - seeds
     - model acting on edges only
     - model applying a low SETN or RESETN at time 0
   * - ``make random-init`` (reset test)
     - 1 to 8
     - 3 fail: ``queue_bound`` and ``delta_room`` (1, 2), fmt_valid high
       while the port must be idle (3)
     - 8 pass
   * - ring test, two-state random start
     - 1 to 40
     - 9 fail, seed 31 with ``older_aligned`` at 0.5 ns
     - 40 pass
   * - ring test, Verilator with ``--x-initial unique`` and
       ``+verilator+rand+reset+2``
     - 1 to 40
     - 7 fail: ``older_aligned`` or ``newer_aligned`` (1, 10, 18, 19, 37),
       fmt_valid high at formatter edge 5 (14, 16)
     - 40 pass
   * - all twelve tests, two-state random start
     - 1 to 4
     -
     - 48 pass

The four-state ``+test=reset`` also passes with the changed model.
``make random-init`` runs in CI.

Checks of findings F1 to F4
---------------------------

The testbench checks the fixes of findings F1 to F4 (``design_review.rst``)
in the runs whose subject they are. They were written as release 1.2's
testbench and fail on release 1.1's RTL, synthesized netlist and routed
netlist in exactly the ring, soft_q and div_sync runs, with every other run
passing (``runs/eco_bench.rst``). On the RTL of release 2.0 every run passes
(``function-20``).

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
       must show all 64 levels at the nominal fill of one TARGET. The same
       sequence follows a clk_q soft reset, with TARGET 0x0408 written over
       a fill from 0x0810.
   * - F2
     - soft_q
     - ``fmt_valid`` first rises 814 to 817 clk_1x edges after rst_n. After
       the clk_q soft reset the port stays idle until the 203rd clk_q edge
       after the clk_ring edge that takes byte 3 of the clearing CTRL write,
       and ``fmt_valid`` rises exactly there. Errors count from the first
       symbol delivered after the reset, and no symbol may come before the
       first 32-symbol match.
   * - F3
     - ring
     - After a second 200 ns rst_n, byte 0 of a read of LEVEL[32] (0xC0) is
       taken on the last clk_ring edge with the ring in reset, and A0 00 00
       00 follow. No byte of it may leave on ``ring_out``, and the next frame
       must read CTRL as 0x0090.
   * - F4
     - div_sync
     - Every clk_q snapshot after the first div_sync reads FIFO_HIGH at
       least FIFO_LEVEL. After 300 clk_q cycles of ``fmt_ready`` low the two
       are equal, with FIFO_LEVEL at least 300.

The soft_q window of 814 to 817 edges follows from the clk_q release on
clk_1x edge 10, the tracker's first pair on clk_q edge 198 after it, the three
edges to the port and a stretch of up to three edges by the div_sync load.
The F3 frame is timed from rst_n (16 clk_1x edges to the clk_h release, then
two clk_ring edges).

Level sums
~~~~~~~~~~

The levels run ends with a generated case. Its symbols follow the 64-symbol
de Bruijn order, in which every (previous, current) pair occurs once, at the
nominal levels of TARGET 0x0408, two equal samples a symbol. Samples 2,000
to 5,999 carry uniform noise of up to 2 LSB, drawn from the testbench's
seed, and tracking is on from sample 1,900. The snapshot at sample 11,300
comes about 2,500 clean symbols after the noise has reached the tracker, so
every level has taken at least 32 clean entries, and it must read the
nominal fill exactly. The case catches mutant 21. In the other level cases,
which have no noise, every delta is 0 once a window holds the case's own
values, so the mutant's misplaced delta changes nothing.
