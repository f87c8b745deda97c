.. written by make power-window on layout-50 (run pw-50)

Power of fast grade, clk_1x at 900 ps, TT
=========================================

Netlist build/flow/6_final.v, parasitics build/flow/6_final.spef.
Window: samples 8000 to 40000 of the workload. Whole workload: from time 0 to the bench's end.
Activity on 220071 of 220071 pins in the window and 220071 of 220071 over the whole workload.

=============================  ======  ==============
mW                             window  whole workload
=============================  ======  ==============
standard cells, clock network  2.419   2.371
standard cells, registers      4.749   4.494
standard cells, combinational  5.192   4.521
standard cells, leakage        0.091   0.091
standard cells                 12.451  11.477
register files, Liberty        12.384  11.514
register files, stated         13.380  13.380
total                          38.215  36.371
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

Whole workload 36.371 mW against sign-off's 36.253 mW: +0.118 mW (+0.3%).
