# the north-south derivative's layout, from the same synthesized netlist
[files]
synth = "build/flow/synth/zanzibar_prml.v"
def = "build/flow_ns/6_final.def"
gds = "build/flow_ns/6_final.gds"
