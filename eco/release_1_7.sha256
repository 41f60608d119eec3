996608fd0de75aacf2a6631c1cc29a5c0ae323a44d95e31819f406ef8549b68e  build/synth/demod.v
ba4c6665cd6269384c24fd9f622434d4a58e3dab27966429cec568a8d449072b  build/flow/results/asap7/demod/final/6_final.def
