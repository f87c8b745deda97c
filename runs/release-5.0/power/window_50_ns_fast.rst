.. written by make power-window on layout-50 (run pw-50)

Power of fast grade, clk_1x at 900 ps, TT
=========================================

Netlist build/flow_ns/6_final.v, parasitics build/flow_ns/6_final.spef.
Window: samples 8000 to 40000 of the workload. Whole workload: from time 0 to the bench's end.
Activity on 219474 of 219474 pins in the window and 219474 of 219474 over the whole workload.

=============================  ======  ==============
mW                             window  whole workload
=============================  ======  ==============
standard cells, clock network  2.309   2.263
standard cells, registers      4.754   4.497
standard cells, combinational  5.135   4.470
standard cells, leakage        0.077   0.077
standard cells                 12.275  11.306
register files, Liberty        12.384  11.514
register files, stated         13.380  13.380
total                          38.039  36.200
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
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64  1.623      1.348     1.120
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64  1.623      1.346     1.120
u_output.u_fifo_ram.u_macro     fakeregfile_128x64  1.623      1.524     1.120
==============================  ==================  =========  ========  =========

Whole workload 36.200 mW against sign-off's 36.056 mW: +0.143 mW (+0.4%).
