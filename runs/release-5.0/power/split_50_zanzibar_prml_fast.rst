.. written by make power-split (scripts/power_split.py) from sign-off run signoff-50, zanzibar_prml_fast

Power split of zanzibar_prml_fast
=================================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,529  11.345
register files, Liberty                           9  11.528
register files, stated in power.macro_mw          9  13.380
----------------------------------------  ---------  ------
total                                        50,538  36.253
========================================  =========  ======

report.json's power_mw is 36.253 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_fast.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     844        1.072         1.352       0.035     2.460     21.7           2.460
registers (flip-flops, latches)                        8,794        4.049         0.332       0.006     4.388     38.7           4.388
combinational                                         40,891        1.692         2.756       0.050     4.498     39.6           4.498
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,529        6.814         4.440       0.091    11.345    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        11,853     0.107         1.037             1.661       0.020     2.805     24.7
u_frontend                                         4,092     0.000         1.090             0.357       0.011     1.447     12.8
u_timing                                           3,976     0.047         0.708             0.669       0.014     1.425     12.6
u_levels                                          13,753     0.052         0.752             0.375       0.009     1.180     10.4
u_ring                                             5,276     0.000         0.474             0.001       0.001     0.475      4.2
u_coef                                             3,817     0.007         0.151             0.127       0.001     0.285      2.5
u_delay                                              303     0.012         0.082             0.047       0.000     0.140      1.2
u_output                                             625     0.002         0.054             0.016       0.000     0.072      0.6
u_clkgen                                              57     0.011         0.020             0.004       0.000     0.034      0.3
u_rstgen                                              31     0.000         0.018             0.000       0.001     0.018      0.2
top                                                  213     0.000         0.000             0.011       0.000     0.011      0.1
clock tree (clkbuf*, clkload*)                       513     2.222         0.000             0.000       0.024     2.222     19.6
design repair (load_slew*, split*, wire*, max_*)     823     0.000         0.000             0.440       0.000     0.440      3.9
timing-driven placement (rebuffer*)                1,084     0.000         0.000             0.420       0.003     0.420      3.7
timing repair, rebuilt logic (remap*)              1,816     0.000         0.000             0.279       0.006     0.279      2.5
hold repair (hold*)                                1,376     0.000         0.000             0.077       0.000     0.077      0.7
port buffers (input*, output*, port_buffer*)          65     0.000         0.000             0.013       0.000     0.013      0.1
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,529     2.460         4.388             4.498       0.091    11.345    100.0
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
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.395         0.000       0.129       1.525      1.120     2.645
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                           10.354         0.015       1.160      11.528     13.380    24.908
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 24.908 mW.
