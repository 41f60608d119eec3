_0002_
_0735_
clknet_leaf_269__0102_
metal_hold_next
metal_hold_on_loss_qn
metal_hold_set
metal_loss
metal_read7
metal_read7_term
metal_read8
net137
net138
net4322
net9260
spare_c05r03_hi
spare_c05r03_lo
spare_c06r03_hi
spare_c06r03_lo
spare_c07r03_hi
spare_c07r03_lo
u_calibrator._00687_
u_cfg_status._0224_
u_cfg_status._2214_
u_cfg_status._2470_
u_cfg_status._3383_
u_cfg_status._3632_
u_cfg_status._4071_
u_cfg_status._4205_
