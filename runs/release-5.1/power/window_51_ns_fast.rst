.. written by make power-window on layout-51 (run pw-51)

Power of fast grade, clk_1x at 900 ps, TT
=========================================

Netlist build/flow_ns/6_final.v, parasitics build/flow_ns/6_final.spef.
Window: samples 8000 to 40000 of the workload. Whole workload: from time 0 to the bench's end.
Activity on 221598 of 221598 pins in the window and 221598 of 221598 over the whole workload.

=============================  ======  ==============
mW                             window  whole workload
=============================  ======  ==============
standard cells, clock network  2.174   2.128
standard cells, registers      4.846   4.584
standard cells, combinational  5.300   4.612
standard cells, leakage        0.093   0.094
standard cells                 12.412  11.419
register files, Liberty        12.384  11.514
register files, stated         13.380  13.380
total                          38.176  36.313
=============================  ======  ==============

The standard cells' rows split dynamic power by group and give their leakage apart. The total adds the
stated register-file figures to the Liberty power, as sign-off does.

==============================  ==================  =========  ========  =========
register file                   cell                window mW  whole mW  stated mW
==============================  ==================  =========  ========  =========
u_delay.u_dly_ram0.u_macro      fakeregfile_64x64   1.257      1.220     1.670
u_delay.u_dly_ram1.u_macro      fakeregfile_64x64   1.257      1.220     1.670
u_detector.u_surv_ram0.u_macro  fakeregfile_32x46   1.250      1.213     1.670
u_detector.u_surv_ram1.u_macro  fakeregfile_32x46   1.250      1.215     1.670
u_detector.u_surv_ram2.u_macro  fakeregfile_32x46   1.250      1.213     1.670
u_detector.u_surv_ram3.u_macro  fakeregfile_32x46   1.250      1.213     1.670
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64  1.623      1.349     1.120
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64  1.623      1.346     1.120
u_output.u_fifo_ram.u_macro     fakeregfile_128x64  1.623      1.524     1.120
==============================  ==================  =========  ========  =========

Whole workload 36.313 mW against sign-off's 36.205 mW: +0.108 mW (+0.3%).
