.. written by make power-split (scripts/power_split.py) from sign-off run signoff-50, zanzibar_prml_ns

Power split of zanzibar_prml_ns
===============================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,326  10.063
register files, Liberty                           9  10.513
register files, stated in power.macro_mw          9  12.000
----------------------------------------  ---------  ------
total                                        50,335  32.576
========================================  =========  ======

report.json's power_mw is 32.576 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_ns.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     924        0.859         1.203       0.028     2.090     20.8           2.090
registers (flip-flops, latches)                        8,794        3.651         0.302       0.006     3.959     39.3           3.959
combinational                                         40,608        1.498         2.473       0.043     4.014     39.9           4.014
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,326        6.008         3.978       0.077    10.063    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        11,528     0.088         0.930             1.416       0.016     2.433     24.2
u_frontend                                         4,048     0.000         0.982             0.308       0.012     1.290     12.8
u_timing                                           3,807     0.035         0.643             0.564       0.011     1.243     12.4
u_levels                                          13,806     0.044         0.679             0.337       0.009     1.061     10.5
u_ring                                             5,276     0.000         0.430             0.001       0.001     0.430      4.3
u_coef                                             3,867     0.005         0.135             0.109       0.001     0.249      2.5
u_delay                                              303     0.011         0.075             0.039       0.000     0.125      1.2
u_output                                             630     0.002         0.049             0.011       0.000     0.062      0.6
u_clkgen                                              57     0.010         0.018             0.003       0.000     0.032      0.3
u_rstgen                                              31     0.000         0.016             0.000       0.001     0.016      0.2
top                                                  211     0.000         0.000             0.009       0.000     0.009      0.1
clock tree (clkbuf*, clkload*)                       593     1.894         0.000             0.000       0.017     1.894     18.8
design repair (load_slew*, split*, wire*, max_*)     884     0.000         0.000             0.472       0.001     0.472      4.7
timing-driven placement (rebuffer*)                  709     0.000         0.000             0.319       0.002     0.319      3.2
timing repair, rebuilt logic (remap*)              2,143     0.000         0.000             0.319       0.007     0.319      3.2
hold repair (hold*)                                1,512     0.000         0.000             0.094       0.000     0.094      0.9
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.011       0.000     0.011      0.1
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,326     2.090         3.959             4.014       0.077    10.063    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        0.985         0.001       0.129       1.115      1.500     2.615
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        0.985         0.000       0.129       1.114      1.500     2.614
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        0.979         0.006       0.129       1.113      1.500     2.613
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        0.981         0.001       0.129       1.111      1.500     2.611
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        0.979         0.001       0.129       1.109      1.500     2.609
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        0.979         0.001       0.129       1.109      1.500     2.609
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.096         0.003       0.129       1.228      1.000     2.228
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.093         0.003       0.129       1.225      1.000     2.225
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.259         0.000       0.129       1.389      1.000     2.389
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                            9.337         0.016       1.160      10.513     12.000    22.513
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 22.513 mW.
