.. written by make power-window on layout-51 (run pw-51)

Power of block grade, clk_1x at 1000 ps, TT
===========================================

Netlist build/flow_ns/6_final.v, parasitics build/flow_ns/6_final.spef.
Window: samples 8000 to 40000 of the workload. Whole workload: from time 0 to the bench's end.
Activity on 221598 of 221598 pins in the window and 221598 of 221598 over the whole workload.

=============================  ======  ==============
mW                             window  whole workload
=============================  ======  ==============
standard cells, clock network  1.957   1.919
standard cells, registers      4.356   4.135
standard cells, combinational  4.739   4.163
standard cells, leakage        0.094   0.094
standard cells                 11.146  10.311
register files, Liberty        11.261  10.497
register files, stated         12.000  12.000
total                          34.408  32.808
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

Whole workload 32.808 mW against sign-off's 32.711 mW: +0.097 mW (+0.3%).
