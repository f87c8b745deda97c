.. written by scripts/power_split.py from sign-off run signoff-42, zanzibar_prml_ns_fast (release 4.0)

Power split of zanzibar_prml_ns_fast
====================================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,061  11.315
register files, Liberty                           9  22.966
register files, stated in power.macro_mw          9  13.380
----------------------------------------  ---------  ------
total                                        50,070  47.662
========================================  =========  ======

report.json's power_mw is 47.662 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_ns_fast.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     748        1.078         1.403       0.033     2.514     22.2           2.514
registers (flip-flops, latches)                        8,794        4.061         0.351       0.008     4.420     39.1           4.420
combinational                                         40,519        1.637         2.698       0.047     4.381     38.7           4.381
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,061        6.776         4.452       0.088    11.315    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        10,950     0.097         1.045             1.498       0.015     2.641     23.3
u_frontend                                         4,021     0.000         1.105             0.335       0.013     1.440     12.7
u_timing                                           3,930     0.047         0.716             0.667       0.014     1.430     12.6
u_levels                                          13,776     0.047         0.753             0.365       0.009     1.164     10.3
u_ring                                             5,280     0.000         0.475             0.001       0.002     0.476      4.2
u_coef                                             3,825     0.007         0.151             0.119       0.001     0.276      2.4
u_delay                                              298     0.007         0.081             0.061       0.000     0.149      1.3
u_output                                             623     0.000         0.055             0.016       0.000     0.070      0.6
u_clkgen                                              51     0.011         0.020             0.004       0.000     0.035      0.3
u_rstgen                                              29     0.000         0.018             0.000       0.001     0.018      0.2
top                                                  215     0.000         0.000             0.011       0.000     0.011      0.1
clock tree (clkbuf*, clkload*)                       435     2.298         0.000             0.000       0.023     2.298     20.3
timing repair, rebuilt logic (remap*)              2,616     0.000         0.000             0.448       0.007     0.448      4.0
design repair (load_slew*, split*, wire*, max_*)     770     0.000         0.000             0.440       0.001     0.440      3.9
timing-driven placement (rebuffer*)                  895     0.000         0.000             0.349       0.002     0.349      3.1
hold repair (hold*)                                1,428     0.000         0.000             0.061       0.000     0.061      0.5
port buffers (input*, output*, port_buffer*)          63     0.000         0.000             0.007       0.000     0.007      0.1
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,061     2.514         4.420             4.381       0.088    11.315    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        2.910         0.001       0.129       3.040      1.670     4.710
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        2.910         0.000       0.129       3.039      1.670     4.709
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        2.903         0.007       0.129       3.039      1.670     4.709
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        2.903         0.002       0.129       3.034      1.670     4.704
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        2.903         0.001       0.129       3.033      1.670     4.703
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        2.903         0.002       0.129       3.034      1.670     4.704
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.451         0.003       0.129       1.583      1.120     2.703
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.451         0.003       0.129       1.583      1.120     2.703
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.451         0.000       0.129       1.581      1.120     2.701
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                           21.787         0.019       1.160      22.966     13.380    36.346
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 36.346 mW.
