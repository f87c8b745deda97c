rtl/clock_gate.sv
rtl/ram_128x64.sv
tb/models/fakeregfile_128x64.v
rtl/level_queue.sv
rtl/level_deltas.sv
rtl/level_tracker.sv
rtl/coef_tap.sv
rtl/coef_engine.sv
tests/unit/adapt_tb.sv
