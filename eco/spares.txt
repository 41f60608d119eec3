# Spare clusters: grid 10 x 7 at 20.126 x 19.170 um, clearance 5.40 um from every macro, reach 3.00 um
# cluster x_um y_um moved_um clock_leaf distance_um cells
spare_c00r00 7.143 10.665 4.0 clknet_leaf_30__0103_ 4.6 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c01r00 31.269 10.665 0.0 clknet_leaf_34__0103_ 0.2 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c02r00 51.395 10.665 0.0 clknet_leaf_52__0103_ 1.1 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c03r00 71.520 10.665 0.0 clknet_leaf_127__0103_ 2.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c04r00 91.646 10.665 0.0 clknet_leaf_141__0103_ 0.7 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c05r00 109.772 10.665 2.0 clknet_leaf_150__0103_ 1.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c09r00 194.275 12.665 2.8 clknet_leaf_311__0103_ 0.0 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c00r01 7.143 29.835 4.0 clknet_leaf_19__0103_ 2.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c01r01 31.269 29.835 0.0 clknet_leaf_37__0103_ 0.7 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c02r01 51.395 29.835 0.0 clknet_leaf_47__0103_ 1.4 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c03r01 71.520 29.835 0.0 clknet_leaf_137__0103_ 0.5 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c04r01 91.646 29.835 0.0 clknet_leaf_132__0103_ 0.8 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c05r01 109.772 25.835 4.5 clknet_leaf_148__0103_ 1.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c09r01 192.275 29.835 0.0 clknet_leaf_318__0103_ 1.5 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c00r02 11.143 49.005 0.0 clknet_leaf_15__0103_ 1.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c01r02 31.269 49.005 0.0 clknet_leaf_24__0103_ 0.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c02r02 50.395 49.005 1.0 clknet_leaf_55__0103_ 1.1 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c03r02 71.520 49.005 0.0 clknet_leaf_152__0103_ 0.7 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c04r02 91.646 49.005 0.0 clknet_leaf_168__0103_ 0.8 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c05r02 106.772 49.005 5.0 clknet_leaf_176__0103_ 0.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c06r02 132.898 52.005 3.2 clknet_leaf_258__0103_ 0.4 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c07r02 152.024 53.005 4.0 clknet_leaf_265__0103_ 0.8 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c08r02 172.149 50.005 1.0 clknet_leaf_330__0103_ 1.8 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c09r02 192.275 49.005 0.0 clknet_leaf_327__0103_ 0.4 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c00r03 11.143 68.175 0.0 clknet_leaf_63__0103_ 2.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c01r03 31.269 68.175 0.0 clknet_leaf_61__0103_ 0.4 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c02r03 51.395 68.175 0.0 clknet_leaf_83__0103_ 2.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c03r03 71.520 68.175 0.0 clknet_leaf_160__0103_ 1.9 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c04r03 91.646 68.175 0.0 clknet_leaf_170__0103_ 1.5 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c05r03 111.772 68.175 0.0 clknet_leaf_248__0103_ 1.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c06r03 131.898 68.175 0.0 clknet_leaf_256__0103_ 1.1 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c07r03 150.024 68.175 2.0 clknet_leaf_267__0103_ 0.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c08r03 172.149 67.175 1.0 clknet_leaf_273__0103_ 1.5 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c09r03 192.275 68.175 0.0 clknet_leaf_283__0103_ 0.1 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c00r04 11.143 87.345 0.0 clknet_leaf_68__0103_ 2.0 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c01r04 31.269 87.345 0.0 clknet_leaf_76__0103_ 0.2 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c02r04 51.395 87.345 0.0 clknet_leaf_111__0103_ 1.8 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c03r04 71.520 87.345 0.0 clknet_leaf_210__0103_ 0.4 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c04r04 92.646 87.345 1.0 clknet_leaf_179__0103_ 0.9 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c05r04 111.772 87.345 0.0 clknet_leaf_189__0103_ 0.2 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c06r04 133.898 87.345 2.0 clknet_leaf_340__0103_ 1.1 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c07r04 152.024 87.345 0.0 clknet_leaf_347__0103_ 1.1 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c08r04 171.149 87.345 1.0 clknet_leaf_291__0103_ 0.4 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c09r04 192.275 87.345 0.0 clknet_leaf_290__0103_ 1.4 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c00r05 7.143 106.515 4.0 clknet_leaf_70__0103_ 1.7 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c01r05 31.269 106.515 0.0 clknet_leaf_79__0103_ 1.8 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c02r05 51.395 106.515 0.0 clknet_leaf_120__0103_ 1.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c03r05 71.520 106.515 0.0 clknet_leaf_216__0103_ 0.6 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c04r05 91.646 106.515 0.0 clknet_leaf_234__0103_ 3.5 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c05r05 109.772 106.515 2.0 clknet_leaf_239__0103_ 1.6 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c09r05 192.275 105.515 1.0 clknet_leaf_296__0103_ 1.9 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c00r06 7.143 125.685 4.0 clknet_leaf_101__0103_ 4.3 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c01r06 31.269 125.685 0.0 clknet_leaf_106__0103_ 0.2 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c02r06 51.395 125.685 0.0 clknet_leaf_225__0103_ 2.5 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c03r06 71.520 125.685 0.0 clknet_leaf_226__0103_ 1.2 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c04r06 91.646 125.685 0.0 clknet_leaf_236__0103_ 0.8 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c05r06 109.772 125.685 2.0 clknet_leaf_242__0103_ 0.4 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
spare_c09r06 192.275 125.685 0.0 clknet_leaf_305__0103_ 0.7 SDFHx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
# cell count area_um2
SDFHx1_ASAP7_75t_R 58 21.141
XOR2x2_ASAP7_75t_R 58 9.302
AOI22x1_ASAP7_75t_R 58 8.456
OAI22x1_ASAP7_75t_R 58 8.456
AO22x1_ASAP7_75t_R 58 7.611
NAND2x1_ASAP7_75t_R 58 5.074
NOR2x1_ASAP7_75t_R 58 5.074
AND2x2_ASAP7_75t_R 58 5.074
BUFx2_ASAP7_75t_R 58 4.228
INVx1_ASAP7_75t_R 58 2.537
TIELOx1_ASAP7_75t_R 58 2.537
TIEHIx1_ASAP7_75t_R 58 2.537
total 696 82.027
# Spares: 58 clusters, 696 cells, 82.027 um2; 12 grid points deep in macro keep-outs; 20 moved; every row site outside the keep-outs within 14.7 um of a cluster
