.. written by make power-split (scripts/power_split.py) from sign-off run signoff-51, zanzibar_prml

Power split of zanzibar_prml
============================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,646  10.336
register files, Liberty                           9  10.510
register files, stated in power.macro_mw          9  12.000
----------------------------------------  ---------  ------
total                                        50,655  32.846
========================================  =========  ======

report.json's power_mw is 32.846 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     843        0.907         1.223       0.029     2.159     20.9           2.159
registers (flip-flops, latches)                        8,834        3.745         0.292       0.012     4.049     39.2           4.049
combinational                                         40,969        1.547         2.524       0.056     4.128     39.9           4.128
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,646        6.200         4.039       0.097    10.336    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        11,918     0.084         0.956             1.565       0.026     2.604     25.2
u_frontend                                         3,862     0.000         1.010             0.305       0.015     1.315     12.7
u_timing                                           3,532     0.035         0.682             0.515       0.012     1.231     11.9
u_levels                                          13,822     0.050         0.678             0.335       0.009     1.063     10.3
u_ring                                             5,277     0.000         0.429             0.001       0.001     0.430      4.2
u_coef                                             3,798     0.006         0.136             0.114       0.001     0.256      2.5
u_delay                                              299     0.011         0.075             0.032       0.000     0.118      1.1
u_output                                             619     0.001         0.049             0.015       0.000     0.066      0.6
u_clkgen                                              53     0.009         0.019             0.004       0.000     0.032      0.3
u_rstgen                                              32     0.000         0.016             0.000       0.001     0.016      0.2
top                                                  210     0.000         0.000             0.011       0.000     0.011      0.1
clock tree (clkbuf*, clkload*)                       512     1.964         0.000             0.000       0.018     1.964     19.0
timing-driven placement (rebuffer*)                1,426     0.000         0.000             0.440       0.004     0.440      4.3
design repair (load_slew*, split*, wire*, max_*)     775     0.000         0.000             0.383       0.001     0.383      3.7
timing repair, rebuilt logic (remap*)              2,023     0.000         0.000             0.298       0.010     0.298      2.9
hold repair (hold*)                                1,567     0.000         0.000             0.092       0.000     0.092      0.9
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.017       0.000     0.017      0.2
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,646     2.159         4.049             4.128       0.097    10.336    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        0.985         0.001       0.129       1.115      1.500     2.615
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        0.985         0.001       0.129       1.115      1.500     2.615
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        0.979         0.001       0.129       1.109      1.500     2.609
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        0.981         0.001       0.129       1.111      1.500     2.611
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        0.979         0.002       0.129       1.109      1.500     2.609
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        0.979         0.001       0.129       1.109      1.500     2.609
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.096         0.003       0.129       1.228      1.000     2.228
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.093         0.003       0.129       1.225      1.000     2.225
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.259         0.001       0.129       1.389      1.000     2.389
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                            9.337         0.013       1.160      10.510     12.000    22.510
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 22.510 mW.
