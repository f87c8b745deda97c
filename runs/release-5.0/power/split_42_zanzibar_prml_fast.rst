.. written by scripts/power_split.py from sign-off run signoff-42, zanzibar_prml_fast (release 4.0)

Power split of zanzibar_prml_fast
=================================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,397  11.251
register files, Liberty                           9  22.962
register files, stated in power.macro_mw          9  13.380
----------------------------------------  ---------  ------
total                                        50,406  47.592
========================================  =========  ======

report.json's power_mw is 47.592 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_fast.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     795        0.907         1.405       0.025     2.338     20.8           2.338
registers (flip-flops, latches)                        8,794        4.060         0.370       0.008     4.437     39.4           4.437
combinational                                         40,808        1.677         2.751       0.048     4.476     39.8           4.476
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,397        6.644         4.526       0.080    11.251    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        10,460     0.093         1.049             1.398       0.015     2.541     22.6
u_frontend                                         3,974     0.000         1.114             0.340       0.013     1.454     12.9
u_timing                                           3,687     0.046         0.718             0.617       0.012     1.381     12.3
u_levels                                          13,608     0.052         0.753             0.361       0.009     1.167     10.4
u_ring                                             5,285     0.000         0.475             0.001       0.002     0.476      4.2
u_coef                                             3,731     0.006         0.151             0.127       0.001     0.283      2.5
u_delay                                              295     0.007         0.083             0.026       0.000     0.116      1.0
u_output                                             613     0.000         0.054             0.015       0.000     0.069      0.6
u_clkgen                                              50     0.010         0.021             0.004       0.000     0.034      0.3
u_rstgen                                              30     0.000         0.018             0.000       0.001     0.018      0.2
top                                                  215     0.000         0.000             0.013       0.000     0.013      0.1
clock tree (clkbuf*, clkload*)                       482     2.123         0.000             0.000       0.015     2.123     18.9
timing repair, rebuilt logic (remap*)              4,026     0.000         0.000             0.652       0.012     0.652      5.8
design repair (load_slew*, split*, wire*, max_*)     812     0.000         0.000             0.447       0.000     0.447      4.0
timing-driven placement (rebuffer*)                  681     0.000         0.000             0.370       0.002     0.370      3.3
hold repair (hold*)                                1,527     0.000         0.000             0.086       0.000     0.086      0.8
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.018       0.000     0.018      0.2
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,397     2.338         4.437             4.476       0.080    11.251    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        2.910         0.001       0.129       3.040      1.670     4.710
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        2.910         0.001       0.129       3.040      1.670     4.710
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        2.903         0.002       0.129       3.034      1.670     4.704
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        2.903         0.002       0.129       3.034      1.670     4.704
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        2.903         0.002       0.129       3.034      1.670     4.704
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        2.903         0.001       0.129       3.033      1.670     4.703
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.451         0.003       0.129       1.583      1.120     2.703
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.451         0.003       0.129       1.583      1.120     2.703
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.451         0.000       0.129       1.581      1.120     2.701
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                           21.787         0.015       1.160      22.962     13.380    36.342
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 36.342 mW.
