.. written by make power-split (scripts/power_split.py) from sign-off run signoff-51, zanzibar_prml_fast

Power split of zanzibar_prml_fast
=================================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,646  11.446
register files, Liberty                           9  11.528
register files, stated in power.macro_mw          9  13.380
----------------------------------------  ---------  ------
total                                        50,655  36.355
========================================  =========  ======

report.json's power_mw is 36.355 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_fast.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     843        1.006         1.356       0.029     2.391     20.9           2.391
registers (flip-flops, latches)                        8,834        4.151         0.324       0.012     4.487     39.2           4.487
combinational                                         40,969        1.718         2.794       0.056     4.568     39.9           4.568
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,646        6.875         4.474       0.097    11.446    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        11,918     0.093         1.057             1.723       0.027     2.873     25.1
u_frontend                                         3,862     0.000         1.124             0.347       0.014     1.470     12.8
u_timing                                           3,532     0.039         0.755             0.572       0.012     1.366     11.9
u_levels                                          13,822     0.054         0.752             0.372       0.009     1.178     10.3
u_ring                                             5,277     0.000         0.473             0.001       0.001     0.474      4.1
u_coef                                             3,798     0.006         0.150             0.126       0.001     0.282      2.5
u_delay                                              299     0.012         0.083             0.036       0.000     0.131      1.1
u_output                                             619     0.002         0.054             0.017       0.000     0.072      0.6
u_clkgen                                              53     0.010         0.021             0.005       0.000     0.035      0.3
u_rstgen                                              32     0.000         0.018             0.000       0.001     0.018      0.2
top                                                  210     0.000         0.000             0.012       0.000     0.012      0.1
clock tree (clkbuf*, clkload*)                       512     2.176         0.000             0.000       0.018     2.176     19.0
timing-driven placement (rebuffer*)                1,426     0.000         0.000             0.486       0.004     0.486      4.2
design repair (load_slew*, split*, wire*, max_*)     775     0.000         0.000             0.423       0.001     0.423      3.7
timing repair, rebuilt logic (remap*)              2,023     0.000         0.000             0.329       0.010     0.329      2.9
hold repair (hold*)                                1,567     0.000         0.000             0.102       0.000     0.102      0.9
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.018       0.000     0.018      0.2
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,646     2.391         4.487             4.568       0.097    11.446    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        1.091         0.001       0.129       1.221      1.670     2.891
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        1.091         0.001       0.129       1.221      1.670     2.891
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        1.084         0.002       0.129       1.215      1.670     2.885
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        1.086         0.002       0.129       1.217      1.670     2.887
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        1.084         0.002       0.129       1.215      1.670     2.885
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        1.084         0.002       0.129       1.215      1.670     2.885
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.220         0.003       0.129       1.351      1.120     2.471
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.217         0.003       0.129       1.349      1.120     2.469
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.395         0.001       0.129       1.525      1.120     2.645
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                           10.354         0.015       1.160      11.528     13.380    24.908
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 24.908 mW.
