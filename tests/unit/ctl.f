rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gen.sv
rtl/reset_ctrl.sv
rtl/ring_node.sv
rtl/config_copy.sv
rtl/status_snapshot.sv
rtl/register_ring.sv
rtl/ram_128x64.sv
tb/models/fakeregfile_128x64.v
rtl/output_port.sv
tests/unit/ctl_tb.sv
