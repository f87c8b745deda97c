Timing models against the flat block
====================================

The release review found the hand-off timing models of release 1.0
optimistic: under the same port budgets they read up to 45.5 ps more setup
slack (fmt_valid, SS) and 22.5 ps more hold slack than the flat block. The
view check (``scripts/check_views.tcl``, ``scripts/port_slacks.tcl``) now
times both at each corner under the views' functional SDC, the flat netlist
with its SPEF and the model in a test top, pairs every port bit's worst setup
and hold slack by the clock at the register end, and fails when the model
reads more slack than the flat block (0.01 ps tolerance).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - views
     - worst model minus flat, SS setup
     - SS hold
     - FF setup
     - FF hold
     - check
   * - views-1
     - release 1.0 (``e6168d1``), as released
     - +182.17 ps (rst_n); fmt_valid +45.56
     - +44.27 ps (adc_data[5]); fmt_valid +22.47
     - +117.29 ps (rst_n)
     - +31.41 ps (adc_data[0])
     - FAIL at 99 port slacks
   * - views-2
     - release 1.0 layout, corrected ``flow/views.tcl``
     - -1.25 ps (ring_in_data[2])
     - -1.67 ps (ring_in_valid)
     - -1.96 ps (ring_in_data[6])
     - -2.25 ps (ring_in_data[2])
     - pass
   * - views-3
     - release 1.1, signoff-12's build (``31be9a9``)
     - -2.07 ps (ring_in_data[5])
     - -7.19 ps (ring_in_data[4])
     - -1.66 ps (ring_in_data[7])
     - -4.73 ps (ring_in_data[3])
     - pass

Cause
-----

Measured on views-1, not assumed:

- The clock-to-output arcs carried no derate (ring_out_data[7] late equals
  the timer's arrival divided by 1.05), and neither did the clock-tree arcs.
- The timer takes the model's clock-tree delay off the port arcs, the
  smallest value for setup and the largest for hold, while the port budgets
  count from a register near the mean arrival. That gave about 27 ps of the
  setup and 42 ps of the hold error at the inputs.
- rst_n is bounded by a maximum delay that ignores clock latency, yet its arc
  had the capture insertion taken off, which gave the 182 ps.
- Ruled out: the clock port's driving cell (not in the arcs), corners mixed
  in one session (the FF model has FF clock-to-output delays), the SPEF files
  (identical flat slacks), clock uncertainty (left to the top, as it should).

Fix
---

``flow/views.tcl`` rewrites the port arcs after writing the model: the
clock-to-output arcs are multiplied by the derates, every port arc gets the
spread from the insertion that the timer takes off to the opposite derated
insertion, and rst_n's setup arc gets the whole late insertion. The derated
insertions use 1.07 and 0.93 in place of 1.05 and 0.95, an allowance found on
this database for the difference between the router's timer and OpenSTA
behind the clock muxes (up to 1.8%), not a derived figure. The SDC, SPEF,
netlist, LEF and crossing tables are unchanged by it.

The check was also seen to fail with the hold arcs of one port lowered by
3 ps (+1.33 ps on ring_in_valid) and with a timer that does not finish. The
models are checked at an ideal clock at the top only, and shift mode has no
model.
