rtl/clock_gate.sv
tb/models/fakeregfile_32x46.v
tb/models/fakeregfile_64x64.v
rtl/ram_32x46.sv
rtl/ram_64x64.sv
rtl/branch_metrics.sv
rtl/acs_node.sv
rtl/acs_unit.sv
rtl/traceback.sv
rtl/reversal_buffer.sv
rtl/detector.sv
rtl/delay_line.sv
tests/unit/detector_tb.sv
