d9fc1e4a3e023cabf46eeea3b85db3c76b11a78c8e1b2b5759a193afc85d2fe4  build/synth/demod.v
b126db76ffc234306c0aef043fcfb791eb4527df3a7deac08fc12b1d4f2793f9  build/flow/results/asap7/demod/final/6_final.def
