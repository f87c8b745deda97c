Cell breakdown of release 1.1
=============================

The cells of release 1.1 were counted as those of release 1.0
(``breakdown-1.0.rst``), by ``scripts/breakdown.py`` on the netlists of the
``signoff-11`` build, which now also names the origin of the synthesized
clock gates (``clockgate$_N``), the scan lock-up latches (``scan_lockup_*``)
and the spare cells with their ties (``spare_*``).

.. list-table::
   :header-rows: 1

   * - netlist
     - file
     - sha256
   * - synthesized
     - ``build/flow/synth/zanzibar_prml.v``
     - ``25c26f2257a0``
   * - placed
     - ``build/flow/3_3_place.v``
     - ``e480649f597a``
   * - final
     - ``build/flow/6_final.v``
     - ``d11a8e508f05``

Totals
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - synthesized cells, register files aside
     - 49,750
     - 44,921
   * - synthesized standard-cell area
     - 6,958.1 um²
     - 6,562.4 um²
   * - final cells, fill, taps and register files aside
     - 54,790
     - 49,601
   * - of which spare cells with their ties
     - none
     - 588 (45.9 um²)
   * - final cells without the spare cells
     - 54,790
     - 49,013
   * - final standard-cell area
     - 8,061.1 um²
     - 7,645.4 um² (7,599.5 um² without the spares)
   * - cells added in layout, spares aside
     - 7,379
     - 4,206

By kind, final netlist
----------------------

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
   * - registers (flip-flops; the three lock-up latches in 1.1)
     - 8,757
     - 8,760
   * - clock gates
     - 2
     - 311
   * - register-input multiplexers
     - 5,703
     - 2,777
   * - other AND-OR gates
     - 12,880
     - 13,244
   * - arithmetic
     - 4,996
     - 4,831
   * - inverters on a register output
     - 6,445
     - 4,523
   * - other inverters
     - 6,158
     - 5,234
   * - buffers of timing-driven placement and timing repair (``rebuffer*``)
     - 927
     - 225
   * - buffers of design repair
     - 12
     - 834
   * - hold buffers
     - 1,304
     - 1,587
   * - clock tree buffers
     - 270
     - 448
   * - ties
     - 265
     - 349

The gates took 2,926 multiplexers off the register inputs, and the
inverters on register outputs fell by 1,922. Setup repair rebuilt no cones (``remap*``, 2,707 cells in
release 1.0). Design repair buffered more nets for slew and capacitance (834
against 12), since timing-driven placement no longer leaves its buffers on
the long nets. The gated branches add 178 clock tree buffers and spread the
arrivals a little, which costs 283 more hold buffers.

By unit, final netlist
----------------------

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
   * - ``u_levels``
     - 18,370
     - 14,442
   * - ``u_detector``
     - 15,329
     - 13,736
   * - ``u_ring``
     - 6,466
     - 6,411
   * - ``u_timing``
     - 4,966
     - 4,241
   * - ``u_coef``
     - 4,252
     - 4,135
   * - ``u_frontend``
     - 3,917
     - 4,082
   * - ``u_output``
     - 756
     - 786
   * - ``u_delay``
     - 595
     - 477
   * - other units and the top
     - 148
     - 400
   * - cells whose output reaches no data endpoint
     - none
     - 900: the 588 spare cells, the three lock-up latches and 309 clock gates

The level tracker lost 3,928 cells, mostly the hold multiplexers of its 64
sums, its queues and delta stores, whose storage is unchanged. Inside it the
sums take 6,279 cells, the two queues 4,381 and the two delta stores 1,494.
