.. written by scripts/power_split.py from sign-off run signoff-42, zanzibar_prml_ns (release 4.0)

Power split of zanzibar_prml_ns
===============================

Totals
------

========================================  =========  ======
figure                                    instances      mW
========================================  =========  ======
standard cells                               50,061  10.216
register files, Liberty                           9  20.839
register files, stated in power.macro_mw          9  12.000
----------------------------------------  ---------  ------
total                                        50,070  43.055
========================================  =========  ======

report.json's power_mw is 43.055 mW, and the total here differs from it by +0.0000 mW. The stated figures are those of ``signoff/zanzibar_prml_ns.limits.toml``.

Standard cells by group
-----------------------

====================================================  ======  ===========  ============  ==========  ========  =======  ==============
group                                                  cells  internal mW  switching mW  leakage mW  total mW  share %  report.json mW
====================================================  ======  ===========  ============  ==========  ========  =======  ==============
clock network (clock tree, clock gates, clock muxes)     748        0.972         1.265       0.033     2.270     22.2           2.270
registers (flip-flops, latches)                        8,794        3.664         0.316       0.008     3.987     39.0           3.987
combinational                                         40,519        1.474         2.437       0.047     3.958     38.7           3.958
----------------------------------------------------  ------  -----------  ------------  ----------  --------  -------  --------------
standard cells                                        50,061        6.110         4.018       0.088    10.216    100.0               -
====================================================  ======  ===========  ============  ==========  ========  =======  ==============

The clock network is every cell with an output on a net that clk_1x, clk_ring reach through buffers, inverters, logic and the clock pins of clock gates; registers and register files end it. report.json's figures are clock_power_mw, sequential_power_mw and combinational_power_mw.

Standard cells by unit
----------------------

================================================  ======  ========  ============  ================  ==========  ========  =======
unit or layout cells                               cells  clock mW  registers mW  combinational mW  leakage mW  total mW  share %
================================================  ======  ========  ============  ================  ==========  ========  =======
u_detector                                        10,950     0.088         0.945             1.358       0.015     2.390     23.4
u_timing                                           3,930     0.043         0.647             0.600       0.014     1.289     12.6
u_frontend                                         4,021     0.000         0.992             0.294       0.014     1.287     12.6
u_levels                                          13,776     0.043         0.679             0.329       0.009     1.051     10.3
u_ring                                             5,280     0.000         0.430             0.001       0.002     0.432      4.2
u_coef                                             3,825     0.006         0.136             0.108       0.001     0.251      2.5
u_delay                                              298     0.007         0.074             0.055       0.000     0.135      1.3
u_output                                             623     0.000         0.049             0.014       0.000     0.063      0.6
u_clkgen                                              51     0.010         0.018             0.003       0.000     0.031      0.3
u_rstgen                                              29     0.000         0.016             0.000       0.001     0.016      0.2
top                                                  215     0.000         0.000             0.010       0.000     0.010      0.1
clock tree (clkbuf*, clkload*)                       435     2.075         0.000             0.000       0.023     2.075     20.3
timing repair, rebuilt logic (remap*)              2,616     0.000         0.000             0.410       0.008     0.410      4.0
design repair (load_slew*, split*, wire*, max_*)     770     0.000         0.000             0.398       0.001     0.398      3.9
timing-driven placement (rebuffer*)                  895     0.000         0.000             0.316       0.002     0.316      3.1
hold repair (hold*)                                1,428     0.000         0.000             0.055       0.000     0.055      0.5
port buffers (input*, output*, port_buffer*)          63     0.000         0.000             0.006       0.000     0.006      0.1
scan lock-up latches (scan_lockup_*)                   3     0.000         0.001             0.000       0.000     0.001      0.0
spare cells with their ties (spare_*)                588     0.000         0.000             0.000       0.000     0.000      0.0
ties added in layout                                 265     0.000         0.000             0.000       0.000     0.000      0.0
------------------------------------------------  ------  --------  ------------  ----------------  ----------  --------  -------
standard cells                                    50,061     2.270         3.987             3.958       0.088    10.216    100.0
================================================  ======  ========  ============  ================  ==========  ========  =======

Cells that synthesis made are listed by unit, those that the layout added by what added them. Leakage is part of the three groups.

Register files
--------------

==============================  ==================  ===========  ============  ==========  ==========  =========  ========
instance                                      cell  internal mW  switching mW  leakage mW  Liberty mW  stated mW  total mW
==============================  ==================  ===========  ============  ==========  ==========  =========  ========
u_delay.u_dly_ram0.u_macro       fakeregfile_64x64        2.626         0.001       0.129       2.756      1.500     4.256
u_delay.u_dly_ram1.u_macro       fakeregfile_64x64        2.626         0.000       0.129       2.755      1.500     4.255
u_detector.u_surv_ram0.u_macro   fakeregfile_32x46        2.620         0.006       0.129       2.755      1.500     4.255
u_detector.u_surv_ram1.u_macro   fakeregfile_32x46        2.620         0.002       0.129       2.750      1.500     4.250
u_detector.u_surv_ram2.u_macro   fakeregfile_32x46        2.620         0.001       0.129       2.750      1.500     4.250
u_detector.u_surv_ram3.u_macro   fakeregfile_32x46        2.620         0.002       0.129       2.751      1.500     4.251
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64        1.310         0.003       0.129       1.441      1.000     2.441
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64        1.310         0.003       0.129       1.441      1.000     2.441
u_output.u_fifo_ram.u_macro     fakeregfile_128x64        1.310         0.000       0.129       1.439      1.000     2.439
------------------------------  ------------------  -----------  ------------  ----------  ----------  ---------  --------
register files                                           19.661         0.017       1.160      20.839     12.000    32.839
==============================  ==================  ===========  ============  ==========  ==========  =========  ========

report.json's macro_power_mw is 32.839 mW.
