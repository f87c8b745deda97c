Formatter port at a test top
============================

``make soc-port`` times the formatter port through the block's timing models
with the SoC constraints of the integration notes (Formatter port), kept in
``tests/soc/formatter_port.sdc``. Both test tops in
``tests/soc/soc_port_top.v`` hold the block as ``u_prml`` and make the
formatter clock ``clk_fmt`` from clk_1x with a two-bit counter and an ICG, as
a generated clock with its rising edges on every fourth clk_1x edge:

* ``soc_port_top`` takes ``fmt_data`` and ``fmt_valid`` into clk_fmt
  registers and drives ``fmt_ready`` from one, with 5 fF on each fmt_data and
  fmt_valid net;
* ``soc_port_budget`` brings the port out to its own pins and puts the block's
  formatter budgets on them (input delay 0 to 1.8 ns, output delay 0 to
  1.6 ns, both against clk_fmt).

Clocks are ideal, with the block's uncertainties (clk_q's 120 ps setup and
10 ps hold across the crossing). At an ideal clock the timer treats the
model's clock tree path arcs as the block's clock network, so the block's port
registers and the formatter's are clocked at the same time, as in an SoC
whose tree balances clk_fmt against the block's insertion delay. Each corner
reads only its own model and cell libraries, in a session of its own. The
script applies the multicycle lines in two steps, setup lines first, and
reports every port after each step. The flat block (``6_final.v``,
``6_final.spef`` and the views' SDC of the corner) is timed at its own ports
beside them.

Run ``soc-port-1``: sources of commit ``918945e``, models
``build/flow/views/zanzibar_prml_SS.lib`` and ``_FF.lib``, 1 min 40 s for
both corners. Each session is::

    CORNER=SS TOP=soc_port_budget VIEWS_DIR=build/flow/views LINES=tests/soc/formatter_port.sdc \
      sta -no_splash -exit tests/soc/soc_port.tcl

Slacks
------

With all four lines every port is timed over one clk_fmt period for setup and
over 0 ns for hold, and every slack is positive (ps):

.. list-table::
   :header-rows: 1

   * - test top
     - port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - soc_port_top
     - fmt_data
     - 3676.0
     - 133.7
     - 3792.8
     - 59.7
   * - soc_port_top
     - fmt_valid
     - 3279.5
     - 213.1
     - 3584.9
     - 98.4
   * - soc_port_top
     - fmt_ready
     - 3070.2
     - 198.0
     - 3452.1
     - 88.4
   * - soc_port_budget
     - fmt_data
     - 2108.8
     - 144.2
     - 2205.9
     - 66.4
   * - soc_port_budget
     - fmt_valid
     - 1691.8
     - 223.5
     - 1998.8
     - 104.5
   * - soc_port_budget
     - fmt_ready
     - 1342.6
     - 128.3
     - 1684.8
     - 56.5

fmt_data is its worst bit: bit 7 (SS) and 3 (FF) for setup at
``soc_port_top``, bit 3 for setup at ``soc_port_budget``, bit 5 for hold at
both.

Run ``soc-port-2``: the released build, made by ``make signoff`` in run
``signoff-7`` (commit ``32d8eaf``), with its SS and FF models and the flat
block beside them. With all four lines every slack is positive (ps):

.. list-table::
   :header-rows: 1

   * - test top
     - port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - soc_port_top
     - fmt_data
     - 3687.2
     - 139.3
     - 3799.1
     - 61.3
   * - soc_port_top
     - fmt_valid
     - 3404.6
     - 185.7
     - 3659.7
     - 83.9
   * - soc_port_top
     - fmt_ready
     - 2820.4
     - 174.6
     - 3365.8
     - 81.1
   * - soc_port_budget
     - fmt_data
     - 2120.1
     - 149.8
     - 2212.2
     - 68.1
   * - soc_port_budget
     - fmt_valid
     - 1832.0
     - 196.2
     - 2072.8
     - 90.4
   * - soc_port_budget
     - fmt_ready
     - 1093.8
     - 105.1
     - 1599.0
     - 47.8
   * - flat block, its own budgets
     - fmt_data
     - 2094.6
     - 133.1
     - 2195.3
     - 57.3
   * - flat block, its own budgets
     - fmt_valid
     - 1778.6
     - 177.2
     - 2040.7
     - 78.5
   * - flat block, its own budgets
     - fmt_ready
     - 1073.9
     - 78.3
     - 1586.3
     - 29.3

The model reads up to 53.4 ps more setup slack (fmt_valid, SS) and 26.8 ps
more hold slack (fmt_ready, SS) than the flat block under the same budgets,
and 18.5 ps more hold on fmt_ready at FF.

Run ``soc-port-3``: the build of the layout routed from M2, made by ``make
signoff`` in run ``signoff-9`` (commit ``e6168d1``). With all four lines
every slack is positive (ps):

.. list-table::
   :header-rows: 1

   * - test top
     - port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - soc_port_top
     - fmt_data
     - 3683.3
     - 136.3
     - 3799.1
     - 60.1
   * - soc_port_top
     - fmt_valid
     - 3459.0
     - 179.1
     - 3687.1
     - 80.5
   * - soc_port_top
     - fmt_ready
     - 2849.4
     - 193.6
     - 3378.9
     - 94.4
   * - soc_port_budget
     - fmt_data
     - 2116.0
     - 146.7
     - 2212.3
     - 66.9
   * - soc_port_budget
     - fmt_valid
     - 1891.8
     - 189.6
     - 2100.3
     - 87.3
   * - soc_port_budget
     - fmt_ready
     - 1121.1
     - 124.0
     - 1613.0
     - 61.1
   * - flat block, its own budgets
     - fmt_data
     - 2099.9
     - 126.4
     - 2196.1
     - 56.1
   * - flat block, its own budgets
     - fmt_valid
     - 1846.3
     - 167.1
     - 2071.0
     - 75.5
   * - flat block, its own budgets
     - fmt_ready
     - 1095.1
     - 104.0
     - 1599.4
     - 42.6

Against the flat block under the same budgets the model reads up to 45.5 ps
more setup slack (fmt_valid, SS) and 22.5 ps more hold slack (fmt_valid, SS).

Before and after
----------------

At ``soc_port_budget``, setup window and hold relation in ns, slack in ps:

.. list-table::
   :header-rows: 1

   * - lines applied
     - port
     - window / relation
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - none
     - fmt_data
     - 1 / 0
     - -891.2
     - 144.2
     - -794.1
     - 66.4
   * - none
     - fmt_valid
     - 1 / 0
     - -1308.2
     - 223.5
     - -1001.2
     - 104.5
   * - none
     - fmt_ready
     - 1 / 0
     - -1657.4
     - 128.3
     - -1315.2
     - 56.5
   * - setup lines alone
     - fmt_data
     - 4 / 3
     - 2108.8
     - -2855.8
     - 2205.9
     - -2933.6
   * - setup lines alone
     - fmt_valid
     - 4 / 3
     - 1691.8
     - -2776.5
     - 1998.8
     - -2895.5
   * - setup lines alone
     - fmt_ready
     - 4 / 3
     - 1342.6
     - -2871.7
     - 1684.8
     - -2943.5
   * - all four
     - fmt_data
     - 4 / 0
     - 2108.8
     - 144.2
     - 2205.9
     - 66.4
   * - all four
     - fmt_valid
     - 4 / 0
     - 1691.8
     - 223.5
     - 1998.8
     - 104.5
   * - all four
     - fmt_ready
     - 4 / 0
     - 1342.6
     - 128.3
     - 1684.8
     - 56.5

Without exceptions the timer pairs each transfer with the nearest clk_1x edge
and every port misses setup against its budget by 0.8 to 1.7 ns. The setup
lines alone move the hold relation to 3 ns, and every port misses hold by
2.8 to 2.9 ns. At ``soc_port_top``, with no budget outside the registers,
the 1 ns window still passes setup (70.2 ps for fmt_ready at SS), so only the
budget top shows what the window costs.

The fmt_ready setup path at SS, budget top (lines of the report)::

    Startpoint: fmt_ready (input port clocked by clk_fmt)
    Endpoint: u_prml (rising edge-triggered flip-flop clocked by clk_1x)
               0.00    0.00    0.00   clock clk_fmt (rise edge)
                    1800.00 1800.00 v input external delay
              11.73    0.00 1802.46 v u_prml/fmt_ready (zanzibar_prml)
               0.00 4000.00 4000.00   clock clk_1x (rise edge)
                    -120.00 3880.00   inter-clock uncertainty
                    -175.81 3704.19   macro clock tree delay
                    -559.11 3145.08   library setup time
                            1342.62   slack (MET)

Model against flat timing
-------------------------

The budget top and the flat block time the port against the same budgets, so
their slacks should agree. The model reads more slack than the flat block at
every port (ps):

.. list-table::
   :header-rows: 1

   * - port
     - check
     - SS model
     - SS flat
     - SS difference
     - FF model
     - FF flat
     - FF difference
   * - fmt_data
     - setup
     - 2108.8
     - 2078.5
     - 30.3
     - 2205.9
     - 2186.1
     - 19.8
   * - fmt_data
     - hold
     - 144.2
     - 132.6
     - 11.6
     - 66.4
     - 59.0
     - 7.4
   * - fmt_valid
     - setup
     - 1691.8
     - 1636.3
     - 55.5
     - 1998.8
     - 1963.7
     - 35.1
   * - fmt_valid
     - hold
     - 223.5
     - 208.0
     - 15.5
     - 104.5
     - 95.4
     - 9.1
   * - fmt_ready
     - setup
     - 1342.6
     - 1327.4
     - 15.2
     - 1684.8
     - 1675.6
     - 9.2
   * - fmt_ready
     - hold
     - 128.3
     - 97.7
     - 30.6
     - 56.5
     - 36.7
     - 19.8

The flat timing carries the block's 5% cell and net derate and its clock
reconvergence credit, which the test top does not apply to the model. The
flat fmt_valid setup path starts at the clk_q reset synchronizer
(``u_rstgen.u_sync_q.u_stage2``) and arrives at 863.2 ps at SS.

Bad input
---------

A copy of the lines with ``-end`` in place of ``-start`` on the first setup
line (``build/soc_port/bad/formatter_port.sdc``), run as ``make soc-port
SOC_PORT_DIR=build/soc_port/bad
SOC_PORT_LINES=build/soc_port/bad/formatter_port.sdc``, counts the
multiplier in clk_fmt periods and fails at both tops and both corners::

    soc_port SS soc_port_budget, all four lines: fmt_data setup 11108.8 ps (13 ns window, u_prml to fmt_data[3]) hold -8855.8 ps (9 ns window, u_prml to fmt_data[5])
    soc_port: fmt_data setup slack 11108.8 ps over 13.0 ns
    soc_port: fmt_data hold slack -8855.8 ps over 9.0 ns
    soc_port SS soc_port_budget: FAIL
    soc-port SS soc_port_budget: FAIL (build/soc_port/bad/soc_port_budget_SS.log)

Not checked
-----------

* Propagated clocks at the test top, and the SoC's own clock tree, wires and
  derate on the model.
* The divider of the test top is not tied to div_sync. The phase that makes
  clk_fmt's edges the block's clk_q edges is the div_sync simulation's
  (``runs/div_sync.rst``), not this run's.
* fmt_valid falling asynchronously with rst_n has no arc in the model and no
  line here.
