# the block's layout (east-west outline)
[files]
synth = "build/flow/synth/zanzibar_prml.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
