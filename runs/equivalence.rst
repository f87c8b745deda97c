Equivalence with the synthesized clock gates
============================================

Release 1.0 proved the placed netlist against the RTL in one job (mode
replace, guided by the synthesis stages) in about 30 s. With the clock gates
of release 1.1 the same job ends undecided, so the proof is now split in two
(``tools/equiv.yaml``, ``tools/equiv_layout.yaml``):

- ``make equiv-layout``: the placed netlist against the synthesized one. Both
  hold the same clock gates, so it compares gates as cells. It is proved in
  under a minute and runs in CI.
- ``make equiv-rtl``: the synthesized netlist against the RTL, with the clock
  gates read as enables (``clock_gates: as_enables``, which the first line of
  the synthesis hints asks for). It stays undecided, and ``make equiv``, which
  runs both, fails with it.

Runs
----

All jobs ran the equivalence checker at 4 threads with ``scan_en`` held at 0
and ``scan_out`` taken off both sides, on the synthesis of release 1.1 (309
gates) unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - golden, candidate
     - registers
     - time
     - verdict
   * - equiv-1
     - RTL, placed netlist
     - free (mode replace), with the hints
     - 21 min
     - undecided: no relation between the registers found, 248 gates and
       188 other registers without a partner
   * - equiv-2
     - RTL, placed netlist
     - paired
     - 12 min
     - undecided: registers without a partner (the clock gates)
   * - equiv-3
     - RTL, placed netlist
     - paired, copies of a gate allowed (``cloned_gates: allow``)
     - 8 min
     - undecided, as equiv-2
   * - equiv-4
     - RTL, synthesized netlist
     - paired, copies allowed
     - 12 min
     - undecided, as equiv-2
   * - equiv-5
     - RTL, synthesized netlist
     - free (mode settled), copies allowed
     - 19 min
     - undecided: 2,053-gate cones into the history register files not proved
   * - equiv-6
     - RTL, synthesized netlist
     - free (mode replace), ``rst_n`` held low 8 cycles
     - 11 min
     - undecided: the reset leaves registers unset
   * - equiv-7
     - RTL, synthesized netlist
     - paired, plain clock paths (``controls: plain``, ``scan_mode`` at 0)
     - 2 s
     - refused: the clock of ``u_rstgen.u_sync_ring.u_stage2`` passes the
       ring's test mux
   * - equiv-8
     - RTL, synthesized netlist with one gate for each enable (172 gates)
     - free and paired
     - stopped after 4 min
     - not decided by then; the synthesis missed its estimate by 57 ps and
       was not kept
   * - equiv-rtl
     - RTL, synthesized netlist of the release (``make equiv-rtl``)
     - free (mode replace), copies allowed, with the hints
     - 17 min
     - undecided: no relation between the registers found
   * - equiv-9
     - synthesized netlist, placed netlist
     - free (mode replace)
     - 10 s
     - equivalent
   * - equiv-10
     - synthesized netlist, placed netlist with one NAND2 turned into a NOR2
     - free (mode replace)
     - under a minute
     - not equivalent, as it must be

In every undecided run the checker lists most of the synthesized clock gates
as registers without a partner, although the job reads gates as enables; the
cause inside the checker was not found. The function of the gated netlist
rests on the sign-off command's own checks in the meantime: its ``rtl`` check
proves 26,244 of 27,551 compare points of the final netlist against the RTL
and runs the other 1,307 over 20,000 random cycles, its ``equiv`` check
proves the final netlist against the synthesized one, and its ``gatesim``
check runs the whole testbench on both netlists from three random starts and
from all ones (``signoff-11``).

The cause was found later. The test clock muxes of ``clock_gen`` in front of
the gates keep the checker from reading them as enables, and the job now
replaces the muxes by their functional clock on both sides
(``runs/equivalence_gate.rst``).
