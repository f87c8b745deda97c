div_sync phase simulation
=========================

``make div-sync`` checks the clk_q phase that div_sync sets, and the formatter
port that follows it, on the RTL and on the routed netlist. The testbench
(``tests/div_sync/div_sync_tb.sv``) holds rst_n low for 100 ns, lets the
channel run on random ADC samples for 400 ns, and then sends four div_syncs,
timed so that the divide counter reads 0, 1, 2 and 3 right after the capture
edge ``k_s``. It reads clk_q and the counter at the clock generator (the ICG
output and the ``u_clkgen.cnt`` flops in the netlist). After each div_sync it
requires:

* the counter value that the div_sync was timed for;

* the old phase's last clk_q rise on the edge of the interface table
  (``k_s + 4``, ``k_s + 4``, ``k_s + 2``, ``k_s + 1``), no rise on
  ``k_s + 5`` to ``k_s + 7``, and the first rise of the new phase on
  ``k_s + 8``;
* every later clk_q rise four clk_1x edges after the one before, for 400 ns
  (100 rises);
* every change of ``fmt_data`` or ``fmt_valid``, from the first div_sync on,
  less than one clk_1x period after the clk_1x edge of the last clk_q rise,
  at least 20 such changes on each new phase, and no unknown value on
  ``fmt_valid``, or on ``fmt_data`` with ``fmt_valid`` high, at a clk_q rise.

``fmt_ready`` is drawn at random (high three times in four) 2 ns after each
clk_q rise, so the port stalls as well as moves. Each line of the output is
one counter value, and a run ends on ``DIV_SYNC PASS`` or fails with exit
status 1.

Runs
----

Run ``div-sync-1``: sources of commit ``918945e``, routed netlist and
parasitics ``build/flow/6_final.v`` and ``6_final.spef``, 2 min 13 s on 4
threads for all four runs from an empty folder, the two SDF files included.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - delays
     - result
   * - ``rtl``
     - RTL of ``design.json``, register-file models ``tb/models``
     - zero delay
     - pass
   * - ``netlist``
     - ``6_final.v`` with the kit's cell models and ``tb/models``
     - zero delay, specify blocks off
     - pass
   * - ``netlist_SS``
     - the same
     - SDF at SS, maximum delays
     - pass
   * - ``netlist_FF``
     - the same
     - SDF at FF, minimum delays
     - pass

The netlist runs take every cell model from the kit, the clock gates and the
reset flops included, because the project's own models of those two cells
(``tb/models/cells``) carry no specify block for the SDF to land on.

The SDF files are written by OpenSTA's ``write_sdf``
(``tests/div_sync/write_sdf.tcl``) from ``6_final.spef`` with each corner's
libraries, the ports driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF as
in the functional constraints, and no derate. The kit has one extraction deck,
so both corners take the same parasitics. Annotation matched all 54,570 cell
instances of both files with no parse errors. The simulator's timing checks
only report, so a violation does not make a flop unknown. They are counted
from the rst_n release on and fail the run there. The 241 violations at SS
fall in the first 0.8 ns and at 13.7 ns, while rst_n is low and the netlist
leaves its unknown start state.

Output of ``netlist_SS``::

    div_sync run: netlist:build/flow/6_final.v, SDF delays SS-max
    div_sync counter 0: clk_q rises on k_s+4 (old phase) and k_s+8, 100 rises in the next 400 ns, 519 port changes at most 0.452 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 1: clk_q rises on k_s+4 (old phase) and k_s+8, 100 rises in the next 400 ns, 518 port changes at most 0.401 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 2: clk_q rises on k_s+2 (old phase) and k_s+8, 100 rises in the next 400 ns, 526 port changes at most 0.401 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 3: clk_q rises on k_s+1 (old phase) and k_s+8, 100 rises in the next 400 ns, 527 port changes at most 0.401 ns after the clk_1x edge of a clk_q rise: pass
    DIV_SYNC PASS (netlist:build/flow/6_final.v, SDF delays SS-max)
    timing checks: 241 violations before the rst_n release, 0 after
    div-sync netlist_SS: pass

Output of ``netlist_FF``::

    div_sync run: netlist:build/flow/6_final.v, SDF delays FF-min
    div_sync counter 0: clk_q rises on k_s+4 (old phase) and k_s+8, 100 rises in the next 400 ns, 398 port changes at most 0.233 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 1: clk_q rises on k_s+4 (old phase) and k_s+8, 100 rises in the next 400 ns, 421 port changes at most 0.207 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 2: clk_q rises on k_s+2 (old phase) and k_s+8, 100 rises in the next 400 ns, 423 port changes at most 0.207 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 3: clk_q rises on k_s+1 (old phase) and k_s+8, 100 rises in the next 400 ns, 412 port changes at most 0.207 ns after the clk_1x edge of a clk_q rise: pass
    DIV_SYNC PASS (netlist:build/flow/6_final.v, SDF delays FF-min)
    timing checks: 0 violations before the rst_n release, 0 after
    div-sync netlist_FF: pass

The ``rtl`` and ``netlist`` runs print the same four lines with 69, 76, 76 and
76 port changes, every one of them at 0.000 ns, and end on ``DIV_SYNC PASS
(rtl:rtl, zero delay)`` and ``DIV_SYNC PASS (netlist:build/flow/6_final.v,
zero delay)``. With delays the port counts every bit's edge, glitches
included, so the counts are higher.

Bad inputs
----------

Each copy below was made in the build folder and run with the variables
shown. All three fail.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - command
     - result
   * - ``build/div_sync/bad_rtl``
     - ``hold_count <= cnt + 2'd1`` in ``clock_gen.sv``
     - ``make div-sync DIV_SYNC_DIR=build/div_sync/bad_rtl/run
       DIV_SYNC_RTL=build/div_sync/bad_rtl DIV_SYNC_RUNS=rtl``
     - FAIL, 409 misses: new phase on ``k_s+5`` for counters 0, 1 and 3,
       none for counter 2
   * - ``build/div_sync/bad_netlist/6_final.v``
     - ENA of ``u_clkgen.u_gate_q.u_icg`` on the clk_h enable (``net3103``)
     - ``make div-sync DIV_SYNC_DIR=build/div_sync/bad_netlist/run
       DIV_SYNC_NETLIST=build/div_sync/bad_netlist/6_final.v
       DIV_SYNC_RUNS=netlist``
     - FAIL, 816 misses: clk_q rises every second edge
   * - ``build/div_sync/bad_port_rtl``
     - output port clocked by clk_h in ``zanzibar_prml.sv``
     - ``make div-sync DIV_SYNC_DIR=build/div_sync/bad_port_rtl/run
       DIV_SYNC_RTL=build/div_sync/bad_port_rtl DIV_SYNC_RUNS=rtl``
     - FAIL, 307 misses: port changes 2 ns after a clk_q edge

Lines of the first::

    514400 MISS counter 0: last clk_q rise of the old phase not on k_s+4
    514400 MISS counter 0: first clk_q rise of the new phase on k_s+5
    514400 MISS counter 0: 1 clk_q rises on k_s+1 to k_s+8
    514500 MISS clk_q rise on edge 514, off the phase of edge 513
    div_sync counter 0: clk_q rises on k_s+4 (old phase) and k_s+5, 100 rises in the next 400 ns, 68 port changes at most 0.000 ns after the clk_1x edge of a clk_q rise: FAIL, 103 misses
    div_sync counter 2: clk_q rises on k_s+2 (old phase) and none after it, 100 rises in the next 400 ns, 74 port changes at most 0.000 ns after the clk_1x edge of a clk_q rise: FAIL, 102 misses
    DIV_SYNC FAIL (rtl:build/div_sync/bad_rtl, zero delay): 409 misses
    div-sync rtl: FAIL (build/div_sync/bad_rtl/run/rtl.log)

Run ``div-sync-2``: the released build, made by ``make signoff`` in run
``signoff-7`` (commit ``32d8eaf``), on its routed netlist and SPEF. The SDF
files covered all 54,680 cells of the netlist with no parse error. Every run
passed. At SS the timing checks reported 346 violations, all before the rst_n
release, and none after; at FF none. Lines of the SS run::

    write_sdf: SS delays of 54944 instances in build/div_sync/sdf/zanzibar_prml_SS.sdf
    div_sync run: netlist:build/flow/6_final.v, SDF delays SS-max
    div_sync counter 0: clk_q rises on k_s+4 (old phase) and k_s+8, 100 rises in the next 400 ns, 400 port changes at most 0.430 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 1: clk_q rises on k_s+4 (old phase) and k_s+8, 100 rises in the next 400 ns, 431 port changes at most 0.393 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 2: clk_q rises on k_s+2 (old phase) and k_s+8, 100 rises in the next 400 ns, 426 port changes at most 0.393 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 3: clk_q rises on k_s+1 (old phase) and k_s+8, 100 rises in the next 400 ns, 427 port changes at most 0.393 ns after the clk_1x edge of a clk_q rise: pass
    DIV_SYNC PASS (netlist:build/flow/6_final.v, SDF delays SS-max)
    timing checks: 346 violations before the rst_n release, 0 after

At FF the latest port change came 0.219 ns after its clk_1x edge, and at zero
delay 0.000 ns.

Run ``div-sync-3``: the build of the layout routed from M2, made by ``make
signoff`` in run ``signoff-9`` (commit ``e6168d1``). The SDF files covered
all 54,535 cells of the netlist with no parse error, and every run passed.
The timing checks reported 527 violations at SS and 38 at FF, all before the
rst_n release, and none after. Lines of the SS run::

    write_sdf: SS delays of 54799 instances in build/div_sync/sdf/zanzibar_prml_SS.sdf
    div_sync counter 0: clk_q rises on k_s+4 (old phase) and k_s+8, 100 rises in the next 400 ns, 405 port changes at most 0.429 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 1: clk_q rises on k_s+4 (old phase) and k_s+8, 100 rises in the next 400 ns, 414 port changes at most 0.398 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 2: clk_q rises on k_s+2 (old phase) and k_s+8, 100 rises in the next 400 ns, 408 port changes at most 0.398 ns after the clk_1x edge of a clk_q rise: pass
    div_sync counter 3: clk_q rises on k_s+1 (old phase) and k_s+8, 100 rises in the next 400 ns, 409 port changes at most 0.398 ns after the clk_1x edge of a clk_q rise: pass
    DIV_SYNC PASS (netlist:build/flow/6_final.v, SDF delays SS-max)
    timing checks: 527 violations before the rst_n release, 0 after

At FF the latest port change came 0.218 ns after its clk_1x edge.

Not checked
-----------

* Each counter value is taken once, in the order 0, 1, 2, 3, and the first
  div_sync after rst_n is the one with counter 0. A second div_sync during a
  load is left to the control unit testbench (``tests/unit/ctl_tb.sv``).
* The ring is idle and clk_scan is stopped, so no register write or soft reset
  meets a div_sync.
* The timing violations under reset at SS are not looked into further: 239
  in the first 0.8 ns, and two hold violations at 13.7 ns, just after the
  first clk_ring edge, on the first stages of clk_ring to clk_1x
  synchronizers (``u_ring.u_copy_1x.u_sync.u_stage1``,
  ``u_rstgen.u_soft_1x.u_stage1``).
