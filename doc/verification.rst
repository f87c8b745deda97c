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
low, or low on every tenth cycle.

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
LMS, ADAPT 0x0E06, then CTRL with bits [2:0] set and cleared. After SNAP shows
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
       errors from symbol 4,000, no gap, repeat or slip, SLIPS 0.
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
       the release, with the samples going on.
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
       release.
     - Soft resets, Configuration transfer, R2, R4, R13
   * - div_sync
     - lock
     - No pair and an empty FIFO over more than 1,000 clk_q cycles without
       div_sync (1,292 with seed 1).
       The first port change after div_sync on edge ``k_s + 28``: the first
       pair is written on the second clk_q edge after ``k_s + 8`` and raises
       fmt_valid three clk_q edges later. FIFO_HIGH after it stays below 512.
       A second div_sync two clk_1x cycles later in phase moves every port
       change to the new grid from its ``k_s + 8``, with one symbol jump
       allowed.
     - Divide counter, Formatter port, R13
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
     - levels_p2, then levels_p4
     - CTRL 0x0000, then 0x0040. All 64 LEVEL registers within 1 of the case's
       level file, read from one snapshot 800 samples before the end of the
       file.
     - Level tracker, R1
   * - lock
     - lock
     - Lock from a 0.3-symbol offset: no error from symbol 3,000, no slip,
       SLIPS 0, PHASE within 300 of 0x099A or 0x299A.
     - Loop filter and NCO, R7
   * - jitter
     - phase_low, then phase_high
     - PHASE_INIT 0x0333 and 0x3CCD, 0.02-symbol jitter: no slip, SLIPS 0,
       no error from symbol 2,000. Only the first 16,000 samples of each file
       are used (more than two jitter periods after symbol 2,000), to keep
       the run short.
     - Loop filter and NCO
   * - ring
     - none
     - Reset values of every configuration register, the tap count from
       COEF_INIT, write and read back of each, reply done for command 0 and
       error for command 3, a read-only register, an unmapped address and a
       COEF_INIT past the last tap. Frames with hop counts 1 to 7 pass with
       the count decremented and nothing else changed, and writes addressed to
       other channels change nothing. With lms_en and track_en low, COEF
       follows COEF_INIT and LEVEL keeps the fill. TARGET, COEF_INIT[3] and
       ADAPT written twice keep their last values through a clk_q soft reset,
       and the fill that follows uses the new TARGET.
     - Register ring, R4

Running
-------

``tb/bench.f`` lists the files for both simulators. The cell models come from
``scripts/sim_cells.sh build/bench/cells``, and the RAM models from
``tb/models``. With Verilator::

    verilator --binary --timing -j 4 --top-module zanzibar_prml_tb -f tb/bench.f -Mdir build/bench/obj
    build/bench/obj/Vzanzibar_prml_tb +test=workload +period_ns=1

The four-state simulator takes the same file list (see ``tools/``).
``+verbose`` prints every frame and every symbol error.

Results
-------

All twelve tests pass in both simulators with seed 1. The Verilator build
takes about 55 s on four threads, and the twelve runs take 17.8 s together
(wall time, with other jobs on the machine).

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
     - 43 us
     - 42,583
     - 1.64 s
     - 0.88 s
     - 1000 symbols per 1,000 clk_h cycles, 2 errors in 15,998 symbols
   * - openloop
     - pass
     - 18 us
     - 18,441
     - 0.69 s
     - 0.60 s
     - 7,424 of 7,424 equal
   * - reset
     - pass
     - 27 us
     - 26,583
     - 1.69 s
     - 1.16 s
     - FIFO_HIGH 4 after div_sync, 125 pairs held
   * - soft_1x
     - pass
     - 27 us
     - 26,583
     - 1.86 s
     - 1.29 s
     - held pairs drained, then 628 symbols lost
   * - soft_h
     - pass
     - 27 us
     - 26,583
     - 1.54 s
     - 1.38 s
     - held pairs drained, then 538 symbols lost
   * - soft_q
     - pass
     - 27 us
     - 26,583
     - 1.63 s
     - 0.94 s
     - 1,479 symbols lost at once, FIFO flushed
   * - div_sync
     - pass
     - 33 us
     - 32,501
     - 2.00 s
     - 1.13 s
     - first port change on ``k_s + 28``
   * - backpressure
     - pass
     - 27 us
     - 26,583
     - 1.68 s
     - 0.98 s
     - N 649, O 4, FIFO_DROPS 141
   * - levels
     - pass
     - 45 us
     - 44,655
     - 1.41 s
     - 0.55 s
     - 128 levels within 1
   * - lock
     - pass
     - 27 us
     - 26,583
     - 1.57 s
     - 1.09 s
     - PHASE 0x0A2C
   * - jitter
     - pass
     - 37 us
     - 37,445
     - 1.37 s
     - 0.58 s
     - no slip, no error in 12,000 symbols
   * - ring
     - pass
     - 23 us
     - 22,874
     - 0.76 s
     - 0.37 s
     -

With seeds 2 to 4, which move the formatter phase, every test passes except
soft_q with seeds 2 and 3. There one symbol, 3,640 symbols after the clk_q
release, is decided wrongly with reliability 0. The model gives no figure for
a clk_q soft reset in traffic, so the limit of no error after 3,000 symbols is
the testbench's own. The cause is open.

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

Not covered
-----------

* The interrupted bit of SNAP. A snapshot comes back within one frame time,
  and a soft reset needs a frame of its own, so no sequence at the ports
  interrupts one. A SNAP write naming a domain in reset is refused, which the
  soft reset tests check. For the same reason a status read while a snapshot
  is out is not reached.
* The final coefficients of the workload, lms_early and lms_late cases. The
  cases' description lists 16 taps, and the design has 12. lms_early and
  lms_late are not run, since the twelve runs are taken.
* The shift mode, clk_scan and the scan chains, and the design started from
  all ones, which sign-off's netlist simulation covers.
* R5, R6, R8 and R9, which are layout and timing findings, and R11, whose
  long model run has no port-level counterpart.

The interface document states that the FIFO absorbs 512 clk_q cycles of
fmt_ready low in all, and the cases' description gives FIFO_DROPS as
``N - 511``. With the occupancy counting the read prefetch registers, as the
Formatter port section states, the design drops from ``N - 508``, and the
testbench computes the figure from the occupancy that it reads.
