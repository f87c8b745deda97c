.. written by make power-split (scripts/power_split.py) from sign-off run signoff-50, zanzibar_prml_ns_fast

Power split of zanzibar_prml_ns_fast
====================================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,326  11.145
register files, Liberty                           9  11.531
register files, stated in power.macro_mw          9  13.380
----------------------------------------  ---------  ------
total                                        50,335  36.056
========================================  =========  ======

report.json's power_mw is 36.056 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_ns_fast.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     924        0.952         1.334       0.028     2.314     20.8           2.314
registers (flip-flops, latches)                        8,794        4.047         0.335       0.006     4.388     39.4           4.388
combinational                                         40,608        1.662         2.737       0.043     4.442     39.9           4.442
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,326        6.661         4.407       0.077    11.145    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        11,528     0.097         1.029             1.559       0.016     2.684     24.1
u_frontend                                         4,048     0.000         1.094             0.350       0.011     1.444     13.0
u_timing                                           3,807     0.039         0.713             0.626       0.011     1.378     12.4
u_levels                                          13,806     0.048         0.753             0.374       0.009     1.176     10.5
u_ring                                             5,276     0.000         0.474             0.001       0.001     0.475      4.3
u_coef                                             3,867     0.006         0.150             0.119       0.001     0.275      2.5
u_delay                                              303     0.012         0.082             0.043       0.000     0.138      1.2
u_output                                             630     0.002         0.055             0.013       0.000     0.069      0.6
u_clkgen                                              57     0.011         0.020             0.004       0.000     0.035      0.3
u_rstgen                                              31     0.000         0.018             0.000       0.001     0.018      0.2
top                                                  211     0.000         0.000             0.010       0.000     0.010      0.1
clock tree (clkbuf*, clkload*)                       593     2.099         0.000             0.000       0.017     2.099     18.8
design repair (load_slew*, split*, wire*, max_*)     884     0.000         0.000             0.522       0.001     0.522      4.7
timing repair, rebuilt logic (remap*)              2,143     0.000         0.000             0.353       0.007     0.353      3.2
timing-driven placement (rebuffer*)                  709     0.000         0.000             0.352       0.002     0.352      3.2
hold repair (hold*)                                1,512     0.000         0.000             0.104       0.000     0.104      0.9
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.012       0.000     0.012      0.1
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,326     2.314         4.388             4.442       0.077    11.145    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        1.091         0.001       0.129       1.221      1.670     2.891
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        1.091         0.000       0.129       1.221      1.670     2.891
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        1.084         0.006       0.129       1.220      1.670     2.890
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        1.086         0.001       0.129       1.217      1.670     2.887
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        1.084         0.001       0.129       1.214      1.670     2.884
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        1.084         0.001       0.129       1.214      1.670     2.884
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.220         0.003       0.129       1.351      1.120     2.471
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.217         0.003       0.129       1.349      1.120     2.469
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.395         0.000       0.129       1.525      1.120     2.645
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                           10.354         0.018       1.160      11.531     13.380    24.911
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 24.911 mW.
