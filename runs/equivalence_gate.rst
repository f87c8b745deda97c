Equivalence against the RTL through the test clock muxes
========================================================

Every synthesized clock gate of release 1.1 is fed by a clock that passes a
test clock mux of ``clock_gen`` (an AO22 cell in ``rtl/clock_mux.sv``), and
292 of the 309 also pass the clock gate of clk_h or clk_q. The equivalence
checker reads a library clock gate as an enable only where its clock comes
from a clock input through buffers, inverters and clock gates. It traces the
clocks before it applies the job's constants, so the mux stops it even with
``scan_mode`` held at 0. The gates then stay in the candidate as latches that
no golden register matches, the guided search through the synthesis stages
runs out of budget, and the free search finds no relation between the
registers. That is why the job against the RTL stayed undecided in every
register mode of ``runs/equivalence.rst``.

The lists of clock gates "without a partner" in those runs are not the cause.
The checker prints the same list after any run that fails, also where the
gates were read as enables (runs gate-11 and equiv-16 below).

Fix
---

The job now holds ``scan_mode`` at 0 beside ``scan_en``, which is the
functional mode of ``constraints/func.sdc``. Before the check,
``tools/fold_test_mux.py`` replaces both test muxes by a buffer from their A1
pin in the reference and in the netlist. With ``scan_mode`` at 0 the mux
passes exactly A1, so the replacement changes neither design under the job's
constants. The script refuses a design in which B2 is not ``scan_mode`` or A2
is not its complement, and the job then fails before the checker starts. The
recipe is shared by ``make equiv-rtl`` and the new ``make equiv-eco`` for
release 1.2.

Smallest case
-------------

The case has a 12-bit register loaded by a registered enable, two plain
registers and a toggle, on a clock that passes the project's ``clock_mux``,
``clock_gate`` and ``reset_sync`` modules as in ``clock_gen``. It was
synthesized with the commands of ``tools/synth.tcl`` (same libraries,
``dont_use`` list, register policy, clock gating cell and hints), which gave
one clock gate for the 12 bits behind the RTL gate, and checked with the job
of ``tools/equiv.yaml``. Each run changes one thing against gate-1.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - verdict
     - time
   * - gate-1
     - none (``scan_mode`` free, as the release job)
     - undecided, ``clockgate$_1`` without a partner, guided search out of
       budget
     - 57 s
   * - gate-2
     - clock gating off
     - equivalent
     - 0.5 s
   * - gate-3
     - no hints
     - undecided
     - 57 s
   * - gate-4
     - the synthesis stages as hints in place of the hints folder
     - undecided
     - 58 s
   * - gate-5
     - ``clk_scan`` not named as a clock
     - undecided
     - 60 s
   * - gate-6
     - no test mux (the clock goes straight to the RTL gate)
     - equivalent, guided search served
     - 0.6 s
   * - gate-7
     - no RTL gate (the synthesized gate sits right behind the mux)
     - equivalent, guided search served
     - 0.5 s
   * - gate-8
     - ``scan_mode`` held at 0
     - equivalent by the free search, guided search out of budget
     - 5.2 s
   * - gate-9
     - as gate-8, with the checker's rule that clocks pass only buffers and
       clock gates
     - refused: the clock of ``u_gate_h.u_icg`` does not come from one clock
       input alone
     - 0.5 s
   * - gate-10
     - as gate-8, mux folded into a buffer on both sides
     - equivalent, guided search served
     - 0.5 s
   * - gate-11
     - as gate-8, with one OA21 of the netlist turned into an AO21
     - not equivalent; ``clockgate$_1`` is still listed without a partner
     - 0.5 s

The case needs both the mux and the RTL gate in front of the synthesized
gate. The small design still proves by the free search once ``scan_mode`` is
held (gate-8), but the full design does not (equiv-11). The case was run in
the build folder and is not kept in the repository.

Full design
-----------

All runs are on release 1.1's synthesis (``make synth``, 309 synthesized
gates and the two of ``clock_gen``) at 4 threads, with ``scan_en`` at 0 and
``scan_out`` taken off both sides.

.. list-table::
   :header-rows: 1

   * - run
     - golden, candidate
     - change to the release job
     - verdict
     - time
   * - equiv-rtl (before)
     - RTL, synthesized netlist
     - none (``runs/equivalence.rst``)
     - undecided
     - 17 min
   * - equiv-11
     - RTL, synthesized netlist
     - ``scan_mode`` at 0
     - undecided, 436 registers without a partner
     - 12 min
   * - equiv-12
     - RTL, synthesized netlist
     - ``scan_mode`` at 0, ``rst_n`` held low 8 cycles
     - undecided
     - 17 min
   * - equiv-13
     - last synthesis stage (``mapped.v``), synthesized netlist
     - ``scan_mode`` at 0, no hints
     - undecided, the 309 gates without a partner
     - 11 min
   * - equiv-14
     - as equiv-13
     - muxes made buffers on both sides
     - equivalent
     - 4.5 s
   * - equiv-15
     - RTL, synthesized netlist
     - ``make equiv-rtl`` with the fix
     - equivalent
     - 18 s
   * - equiv-16
     - RTL, synthesized netlist with the AND3 before the enable of
       ``clockgate$_250`` turned into an OR3
     - ``make equiv-rtl NETLIST=...`` with the fix
     - not equivalent
     - 1.6 min
   * - equiv-17
     - RTL, synthesized netlist with B2 of the ring's test mux on ``scan_en``
     - ``make equiv-rtl NETLIST=...`` with the fix
     - refused by the fold, the checker does not run
     - seconds
   * - equiv-18
     - patched RTL, synthesis of the patched RTL (release 1.2)
     - ``make equiv-eco``
     - equivalent
     - 17 s
   * - equiv-19
     - patched RTL, release 1.1's synthesized netlist
     - ``make equiv-eco ECO_NETLIST=...``
     - not equivalent
     - 1.4 min

The verdict of equiv-15, the registers that equiv-16 names and the refusal of
equiv-17 are in ``tools/log_excerpts.rst``. equiv-16 names the registers
behind the changed gate (``u_detector.u_reverse.entry[24]``) and still lists
the clock gates without a partner.

equiv-19 points at the registers of the change (``u_rstgen.in_reset_q``,
``u_output.phase_seen``, the FIFO's write enable).

Release 1.2's netlist was synthesized by hand into ``build/eco/synth/`` with
``tools/synth.tcl`` and the patched files of ``build/eco/src/rtl``, since the
flow has no rule for it yet. Its synthesis has 309 clock gates, as release
1.1's.

Not checked
-----------

Scan mode is outside the job against the RTL. With ``scan_mode`` at 0 the
scan clock inputs of the muxes and the test release of the reset
synchronizers are never compared, and the fold checks only the select pins of
the two muxes. The job of the placed netlist against the synthesized one
(``make equiv-layout``) still compares the muxes as cells with ``scan_mode``
free, and the scan shift and sign-off's checks cover scan mode. Glitches on
clocks and resets stay unchecked, as before. ``make equiv-layout`` was not run
again, because nothing it reads has changed.

The case of gate-1 stands in ``tests/equiv_gate`` (``gate_nest.sv`` with the
project's ``clock_mux``, ``clock_gate`` and ``reset_sync``), and
``make equiv-gate-case`` synthesizes it and runs it twice: with release 1.1's
job it ends undecided (exit 2, 58 s with its synthesis), and with the mux
folded and ``scan_mode`` at 0 it is proved. The target fails if either
outcome changes, so a checker that reads the gate through the mux will show.
On this build ``make equiv-rtl`` proved release 1.1 in 16 s and
``make equiv-eco`` proved release 1.2's synthesized netlist against the
patched RTL in 15 s.
