.. written by make power-window on signoff-42's block layout (release 4.0)

Power of fast grade, clk_1x at 900 ps, TT
=========================================

Netlist /var/cache/zanzibar_prml/fresh42/flow/6_final.v, parasitics /var/cache/zanzibar_prml/fresh42/flow/6_final.spef.
Window: samples 8000 to 40000 of the workload. Whole workload: from time 0 to the bench's end.
Activity on 220049 of 220049 pins in the window and 220049 of 220049 over the whole workload.

=============================  ======  ==============
mW                             window  whole workload
=============================  ======  ==============
standard cells, clock network  2.303   2.262
standard cells, registers      4.801   4.539
standard cells, combinational  5.174   4.500
standard cells, leakage        0.080   0.080
standard cells                 12.358  11.382
register files, Liberty        23.593  22.947
register files, stated         13.380  13.380
total                          49.330  47.709
=============================  ======  ==============

The standard cells' rows split dynamic power by group and give their leakage apart. The total adds the
stated register-file figures to the Liberty power, as sign-off does.

==============================  ==================  =========  ========  =========
register file                   cell                window mW  whole mW  stated mW
==============================  ==================  =========  ========  =========
u_delay.u_dly_ram0.u_macro      fakeregfile_64x64   3.125      3.039     1.670
u_delay.u_dly_ram1.u_macro      fakeregfile_64x64   3.125      3.039     1.670
u_detector.u_surv_ram0.u_macro  fakeregfile_32x46   3.118      3.032     1.670
u_detector.u_surv_ram1.u_macro  fakeregfile_32x46   3.118      3.032     1.670
u_detector.u_surv_ram2.u_macro  fakeregfile_32x46   3.118      3.032     1.670
u_detector.u_surv_ram3.u_macro  fakeregfile_32x46   3.118      3.032     1.670
u_levels.u_hist_ram0.u_macro    fakeregfile_128x64  1.623      1.580     1.120
u_levels.u_hist_ram1.u_macro    fakeregfile_128x64  1.623      1.580     1.120
u_output.u_fifo_ram.u_macro     fakeregfile_128x64  1.623      1.580     1.120
==============================  ==================  =========  ========  =========

Whole workload 47.709 mW against sign-off's 47.592 mW: +0.116 mW (+0.2%).
