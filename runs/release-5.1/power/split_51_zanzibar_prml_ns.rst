.. written by make power-split (scripts/power_split.py) from sign-off run signoff-51, zanzibar_prml_ns

Power split of zanzibar_prml_ns
===============================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,566  10.198
register files, Liberty                           9  10.513
register files, stated in power.macro_mw          9  12.000
----------------------------------------  ---------  ------
total                                        50,575  32.711
========================================  =========  ======

report.json's power_mw is 32.711 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_ns.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     837        0.763         1.188       0.026     1.978     19.4           1.978
registers (flip-flops, latches)                        8,834        3.750         0.304       0.012     4.066     39.9           4.066
combinational                                         40,895        1.578         2.520       0.056     4.154     40.7           4.154
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,566        6.091         4.013       0.094    10.198    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        11,541     0.089         0.946             1.500       0.026     2.535     24.9
u_frontend                                         3,845     0.000         1.029             0.311       0.014     1.340     13.1
u_timing                                           3,486     0.036         0.689             0.497       0.009     1.221     12.0
u_levels                                          13,893     0.049         0.678             0.339       0.009     1.067     10.5
u_ring                                             5,276     0.000         0.430             0.001       0.001     0.431      4.2
u_coef                                             3,860     0.006         0.136             0.110       0.001     0.251      2.5
u_delay                                              300     0.012         0.074             0.033       0.000     0.118      1.2
u_output                                             623     0.002         0.049             0.014       0.000     0.065      0.6
u_clkgen                                              53     0.010         0.018             0.004       0.000     0.032      0.3
u_rstgen                                              32     0.000         0.016             0.000       0.001     0.016      0.2
top                                                  211     0.000         0.000             0.009       0.000     0.009      0.1
clock tree (clkbuf*, clkload*)                       506     1.775         0.000             0.000       0.015     1.775     17.4
design repair (load_slew*, split*, wire*, max_*)     889     0.000         0.000             0.488       0.001     0.488      4.8
timing repair, rebuilt logic (remap*)              2,667     0.000         0.000             0.413       0.013     0.413      4.0
timing-driven placement (rebuffer*)                  900     0.000         0.000             0.322       0.004     0.322      3.2
hold repair (hold*)                                1,563     0.000         0.000             0.105       0.000     0.105      1.0
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.009       0.000     0.009      0.1
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,566     1.978         4.066             4.154       0.094    10.198    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        0.985         0.001       0.129       1.115      1.500     2.615
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        0.985         0.000       0.129       1.114      1.500     2.614
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        0.979         0.006       0.129       1.114      1.500     2.614
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        0.981         0.001       0.129       1.111      1.500     2.611
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        0.979         0.001       0.129       1.109      1.500     2.609
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        0.979         0.001       0.129       1.109      1.500     2.609
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.096         0.003       0.129       1.227      1.000     2.227
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.093         0.003       0.129       1.225      1.000     2.225
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.259         0.000       0.129       1.389      1.000     2.389
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                            9.337         0.017       1.160      10.513     12.000    22.513
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 22.513 mW.
