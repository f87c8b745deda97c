# the north-south derivative's layout, from the same synthesized netlist
# layout_def points a run at another DEF (make outline-swap: -D layout_def=FILE)
[vars]
layout_def = "build/flow_ns/6_final.def"

[files]
synth = "build/flow/synth/zanzibar_prml.v"
def = "$layout_def"
gds = "build/flow_ns/6_final.gds"
