.. written by make power-window on layout-51 (run pw-51)

Power of block grade, clk_1x at 1000 ps, TT
===========================================

Netlist build/flow/6_final.v, parasitics build/flow/6_final.spef.
Window: samples 8000 to 40000 of the workload. Whole workload: from time 0 to the bench's end.
Activity on 221422 of 221422 pins in the window and 221422 of 221422 over the whole workload.

=============================  ======  ==============
mW                             window  whole workload
=============================  ======  ==============
standard cells, clock network  2.143   2.104
standard cells, registers      4.340   4.125
standard cells, combinational  4.712   4.136
standard cells, leakage        0.097   0.097
standard cells                 11.291  10.462
register files, Liberty        11.261  10.497
register files, stated         12.000  12.000
total                          34.552  32.959
=============================  ======  ==============

The standard cells' rows split dynamic power by group and give their leakage apart. The total adds the
stated register-file figures to the Liberty power, as sign-off does.

==============================  ==================  =========  ========  =========
register file                   cell                window mW  whole mW  stated mW
==============================  ==================  =========  ========  =========
u_delay.u_dly_ram0.u_macro      fakeregfile_64x64   1.144      1.114     1.500
u_delay.u_dly_ram1.u_macro      fakeregfile_64x64   1.144      1.114     1.500
u_detector.u_surv_ram0.u_macro  fakeregfile_32x46   1.138      1.108     1.500
u_detector.u_surv_ram1.u_macro  fakeregfile_32x46   1.138      1.110     1.500
u_detector.u_surv_ram2.u_macro  fakeregfile_32x46   1.138      1.108     1.500
u_detector.u_surv_ram3.u_macro  fakeregfile_32x46   1.138      1.108     1.500
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64  1.474      1.225     1.000
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64  1.474      1.222     1.000
u_output.u_fifo_ram.u_macro     fakeregfile_128x64  1.474      1.388     1.000
==============================  ==================  =========  ========  =========

Whole workload 32.959 mW against sign-off's 32.846 mW: +0.112 mW (+0.3%).
