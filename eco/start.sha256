857c1154170caaa3f0e06d36c72763089344ee819c74032c85ae10e362b5b3bd  build/synth/demod.v
5e81c28368f6d726cd829226eb083dfd8d055c7dc2874b472aaddf662bbd9353  build/flow/results/asap7/demod/final/6_final.def
