Sign-off runs
=============

signoff-1
---------

The first whole run of the sign-off command, on the block that ``make finish
gds`` routed at commit ``be9cd90``, in both modes at SS, TT and FF. 25 checks
passed; crossings, ir, electrical and record failed. Lines of its log::

    FAIL  electrical   12 of 13 items passed, 316 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_scan, scan_in[7]
    PASS  slack        45 of 45 items passed, 319 s
    FAIL  crossings    10 of 11 items passed, 558 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_rstgen.u_sync_h.u_stage2 (clk_1x) to u_rstgen.u_sync_ring.u_stage2 (clk_ring).
    FAIL  ir           0 of 2 items passed, 1120 s
            fail drop/VDD: 5.788 % (at most 3), 40.5 mV at u_detector.u_surv_ram1.u_macro (92, 86.784)
            fail drop/VSS: 4.7996 % (at most 3), 33.6 mV at u_detector.u_surv_ram2.u_macro (98.08, 86.016)
    PASS  mutants      2 of 2 items passed, 1315 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL zanzibar_prml (not signed off): 25 passed; failed: crossings, ir, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes (SS)
     - +46.9 ps (func SS); shift +936 ps
   * - hold slack, worst (FF)
     - +9.5 ps
   * - clock latency (sign-off figure, SS)
     - 206 ps
   * - port skew (sign-off figure)
     - 83.7 ps
   * - power at TT on the workload
     - 43.9 mW, of which 32.8 mW the nine register files at their stated power
   * - static drop
     - 5.79% VDD, 4.80% VSS
   * - DRC, LVS
     - 0 violations (18,731 markers in rules that stock blocks break, not judged); LVS passed
   * - line and branch coverage
     - 96.3% and 96.0%
   * - mutants
     - 26 of 30 over all modules, 17 of 20 in control
   * - cells
     - 49,578 logic cells synthesized, 54,796 placed (fill and taps aside)

Diagnosis and fixes:

* ``port_buffers``: the placement stage's ``buffer_ports`` passes over inputs
  under case analysis, and clk_scan and scan_in are held at 0 in the
  functional constraints; repair also took out a buffer it had inserted.
  Every non-clock input that still meets logic now gets a kept BUFx2
  (``flow/repair.tcl``).
* ``crossings``: the reset synchronizers release in a chain, so the clk_h
  synchronizer's output asserts the clk_ring one asynchronously. That is the
  release order of the specification, and it is now listed as a reset
  crossing with its reason.
* ``ir``: the drop sits at the four survivor RAMs on the north edge, whose
  1.5 mW each enters there, and in the standard cells between them (up to
  22 mV, 3.1%), above the last M8 strap at y = 81 um. The M8 straps were
  halved to a 10.8 um pitch so that a pair lies over the north macro row.
* ``record``: the figures file is written by a run with ``--record``.
