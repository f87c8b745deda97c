.. written by scripts/power_split.py from sign-off run signoff-42, zanzibar_prml (release 4.0)

Power split of zanzibar_prml
============================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,397  10.158
register files, Liberty                           9  20.835
register files, stated in power.macro_mw          9  12.000
----------------------------------------  ---------  ------
total                                        50,406  42.992
========================================  =========  ======

report.json's power_mw is 42.992 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     795        0.818         1.267       0.025     2.110     20.8           2.110
registers (flip-flops, latches)                        8,794        3.663         0.333       0.008     4.003     39.4           4.003
combinational                                         40,808        1.510         2.486       0.048     4.044     39.8           4.044
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,397        5.992         4.085       0.081    10.158    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        10,460     0.084         0.948             1.267       0.015     2.300     22.6
u_frontend                                         3,974     0.000         1.000             0.299       0.013     1.299     12.8
u_timing                                           3,687     0.041         0.649             0.556       0.012     1.246     12.3
u_levels                                          13,608     0.048         0.679             0.326       0.009     1.053     10.4
u_ring                                             5,285     0.000         0.431             0.001       0.002     0.432      4.3
u_coef                                             3,731     0.005         0.137             0.116       0.001     0.258      2.5
u_delay                                              295     0.007         0.075             0.024       0.000     0.105      1.0
u_output                                             613     0.000         0.049             0.013       0.000     0.062      0.6
u_clkgen                                              50     0.009         0.019             0.003       0.000     0.031      0.3
u_rstgen                                              30     0.000         0.016             0.000       0.001     0.016      0.2
top                                                  215     0.000         0.000             0.012       0.000     0.012      0.1
clock tree (clkbuf*, clkload*)                       482     1.916         0.000             0.000       0.015     1.916     18.9
timing repair, rebuilt logic (remap*)              4,026     0.000         0.000             0.593       0.012     0.593      5.8
design repair (load_slew*, split*, wire*, max_*)     812     0.000         0.000             0.404       0.000     0.404      4.0
timing-driven placement (rebuffer*)                  681     0.000         0.000             0.336       0.002     0.336      3.3
hold repair (hold*)                                1,527     0.000         0.000             0.078       0.000     0.078      0.8
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.016       0.000     0.016      0.2
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,397     2.110         4.003             4.044       0.081    10.158    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        2.626         0.001       0.129       2.756      1.500     4.256
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        2.626         0.001       0.129       2.756      1.500     4.256
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        2.620         0.002       0.129       2.751      1.500     4.251
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        2.620         0.002       0.129       2.750      1.500     4.250
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        2.620         0.002       0.129       2.750      1.500     4.250
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        2.620         0.001       0.129       2.750      1.500     4.250
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.310         0.003       0.129       1.441      1.000     2.441
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.310         0.002       0.129       1.441      1.000     2.441
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.310         0.000       0.129       1.439      1.000     2.439
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                           19.661         0.013       1.160      20.835     12.000    32.835
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 32.835 mW.
