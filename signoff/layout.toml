# Layout results

[files]
synth = "build/synth/demod.v"
def = "build/flow/results/asap7/demod/final/6_final.def"
gds = "build/flow/results/asap7/demod/final/6_final.gds"
