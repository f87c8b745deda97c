.. written by make power-window on signoff-42's block layout (release 4.0)

Power of block grade, clk_1x at 1000 ps, TT
===========================================

Netlist /var/cache/zanzibar_prml/fresh42/flow/6_final.v, parasitics /var/cache/zanzibar_prml/fresh42/flow/6_final.spef.
Window: samples 8000 to 40000 of the workload. Whole workload: from time 0 to the bench's end.
Activity on 220049 of 220049 pins in the window and 220049 of 220049 over the whole workload.

=============================  ======  ==============
mW                             window  whole workload
=============================  ======  ==============
standard cells, clock network  2.074   2.040
standard cells, registers      4.316   4.094
standard cells, combinational  4.627   4.061
standard cells, leakage        0.081   0.081
standard cells                 11.097  10.276
register files, Liberty        21.349  20.821
register files, stated         12.000  12.000
total                          44.446  43.097
=============================  ======  ==============

The standard cells' rows split dynamic power by group and give their leakage apart. The total adds the
stated register-file figures to the Liberty power, as sign-off does.

==============================  ==================  =========  ========  =========
register file                   cell                window mW  whole mW  stated mW
==============================  ==================  =========  ========  =========
u_delay.u_dly_ram0.u_macro      fakeregfile_64x64   2.825      2.755     1.500
u_delay.u_dly_ram1.u_macro      fakeregfile_64x64   2.825      2.755     1.500
u_detector.u_surv_ram0.u_macro  fakeregfile_32x46   2.819      2.749     1.500
u_detector.u_surv_ram1.u_macro  fakeregfile_32x46   2.819      2.749     1.500
u_detector.u_surv_ram2.u_macro  fakeregfile_32x46   2.819      2.749     1.500
u_detector.u_surv_ram3.u_macro  fakeregfile_32x46   2.819      2.749     1.500
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64  1.474      1.439     1.000
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64  1.474      1.439     1.000
u_output.u_fifo_ram.u_macro     fakeregfile_128x64  1.474      1.439     1.000
==============================  ==================  =========  ========  =========

Whole workload 43.097 mW against sign-off's 42.992 mW: +0.105 mW (+0.2%).
