.. written by make power-split (scripts/power_split.py) from sign-off run signoff-51, zanzibar_prml_ns_fast

Power split of zanzibar_prml_ns_fast
====================================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,566  11.293
register files, Liberty                           9  11.532
register files, stated in power.macro_mw          9  13.380
----------------------------------------  ---------  ------
total                                        50,575  36.205
========================================  =========  ======

report.json's power_mw is 36.205 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_ns_fast.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     837        0.846         1.318       0.026     2.190     19.4           2.190
registers (flip-flops, latches)                        8,834        4.156         0.338       0.012     4.507     39.9           4.507
combinational                                         40,895        1.751         2.790       0.055     4.596     40.7           4.596
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,566        6.753         4.446       0.094    11.293    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        11,541     0.098         1.047             1.650       0.026     2.795     24.8
u_frontend                                         3,845     0.000         1.146             0.352       0.014     1.498     13.3
u_timing                                           3,486     0.040         0.763             0.552       0.009     1.355     12.0
u_levels                                          13,893     0.054         0.752             0.376       0.009     1.182     10.5
u_ring                                             5,276     0.000         0.474             0.001       0.001     0.475      4.2
u_coef                                             3,860     0.006         0.150             0.120       0.001     0.276      2.4
u_delay                                              300     0.013         0.081             0.036       0.000     0.131      1.2
u_output                                             623     0.002         0.055             0.015       0.000     0.072      0.6
u_clkgen                                              53     0.011         0.021             0.004       0.000     0.036      0.3
u_rstgen                                              32     0.000         0.018             0.000       0.001     0.018      0.2
top                                                  211     0.000         0.000             0.010       0.000     0.010      0.1
clock tree (clkbuf*, clkload*)                       506     1.967         0.000             0.000       0.015     1.967     17.4
design repair (load_slew*, split*, wire*, max_*)     889     0.000         0.000             0.539       0.001     0.539      4.8
timing repair, rebuilt logic (remap*)              2,667     0.000         0.000             0.457       0.013     0.457      4.0
timing-driven placement (rebuffer*)                  900     0.000         0.000             0.355       0.004     0.355      3.1
hold repair (hold*)                                1,563     0.000         0.000             0.117       0.000     0.117      1.0
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.009       0.000     0.009      0.1
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,566     2.190         4.507             4.596       0.094    11.293    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        1.091         0.001       0.129       1.222      1.670     2.892
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        1.091         0.000       0.129       1.221      1.670     2.891
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        1.084         0.007       0.129       1.220      1.670     2.890
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        1.086         0.001       0.129       1.217      1.670     2.887
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        1.084         0.001       0.129       1.214      1.670     2.884
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        1.084         0.001       0.129       1.214      1.670     2.884
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.220         0.003       0.129       1.351      1.120     2.471
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.217         0.003       0.129       1.349      1.120     2.469
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.395         0.000       0.129       1.525      1.120     2.645
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                           10.354         0.018       1.160      11.532     13.380    24.912
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 24.912 mW.
