.. written by make power-split (scripts/power_split.py) from sign-off run signoff-50, zanzibar_prml

Power split of zanzibar_prml
============================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,529  10.244
register files, Liberty                           9  10.510
register files, stated in power.macro_mw          9  12.000
----------------------------------------  ---------  ------
total                                        50,538  32.754
========================================  =========  ======

report.json's power_mw is 32.754 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     844        0.967         1.220       0.035     2.221     21.7           2.221
registers (flip-flops, latches)                        8,794        3.654         0.298       0.006     3.958     38.6           3.958
combinational                                         40,891        1.524         2.490       0.050     4.064     39.7           4.064
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,529        6.145         4.008       0.091    10.244    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        11,853     0.097         0.938             1.509       0.020     2.543     24.8
u_frontend                                         4,092     0.000         0.979             0.314       0.011     1.293     12.6
u_timing                                           3,976     0.043         0.640             0.603       0.014     1.285     12.5
u_levels                                          13,753     0.048         0.678             0.338       0.009     1.064     10.4
u_ring                                             5,276     0.000         0.429             0.001       0.001     0.430      4.2
u_coef                                             3,817     0.006         0.137             0.116       0.001     0.259      2.5
u_delay                                              303     0.011         0.074             0.042       0.000     0.127      1.2
u_output                                             625     0.002         0.049             0.014       0.000     0.065      0.6
u_clkgen                                              57     0.010         0.018             0.003       0.000     0.031      0.3
u_rstgen                                              31     0.000         0.016             0.000       0.001     0.016      0.2
top                                                  213     0.000         0.000             0.010       0.000     0.010      0.1
clock tree (clkbuf*, clkload*)                       513     2.006         0.000             0.000       0.024     2.006     19.6
design repair (load_slew*, split*, wire*, max_*)     823     0.000         0.000             0.398       0.000     0.398      3.9
timing-driven placement (rebuffer*)                1,084     0.000         0.000             0.380       0.003     0.380      3.7
timing repair, rebuilt logic (remap*)              1,816     0.000         0.000             0.253       0.006     0.253      2.5
hold repair (hold*)                                1,376     0.000         0.000             0.069       0.000     0.069      0.7
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.012       0.000     0.012      0.1
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,529     2.221         3.958             4.064       0.091    10.244    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        0.985         0.001       0.129       1.115      1.500     2.615
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        0.985         0.001       0.129       1.115      1.500     2.615
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        0.979         0.002       0.129       1.109      1.500     2.609
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        0.981         0.001       0.129       1.111      1.500     2.611
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        0.979         0.002       0.129       1.109      1.500     2.609
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        0.979         0.001       0.129       1.109      1.500     2.609
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.096         0.003       0.129       1.228      1.000     2.228
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.093         0.003       0.129       1.225      1.000     2.225
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.259         0.000       0.129       1.389      1.000     2.389
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                            9.337         0.013       1.160      10.510     12.000    22.510
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 22.510 mW.
