.. written by make power-window on layout-51 (run pw-51)

Power of fast grade, clk_1x at 900 ps, TT
=========================================

Netlist build/flow/6_final.v, parasitics build/flow/6_final.spef.
Window: samples 8000 to 40000 of the workload. Whole workload: from time 0 to the bench's end.
Activity on 221422 of 221422 pins in the window and 221422 of 221422 over the whole workload.

=============================  ======  ==============
mW                             window  whole workload
=============================  ======  ==============
standard cells, clock network  2.380   2.333
standard cells, registers      4.827   4.572
standard cells, combinational  5.269   4.583
standard cells, leakage        0.096   0.097
standard cells                 12.571  11.586
register files, Liberty        12.384  11.514
register files, stated         13.380  13.380
total                          38.335  36.480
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

Whole workload 36.480 mW against sign-off's 36.355 mW: +0.125 mW (+0.3%).
