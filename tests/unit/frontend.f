rtl/trim.sv
rtl/fir_transposed.sv
rtl/front_end.sv
rtl/interpolator.sv
rtl/dfe_slicer.sv
rtl/phase_detector.sv
rtl/loop_filter.sv
rtl/nco.sv
rtl/timing_recovery.sv
tests/unit/frontend_tb.sv
