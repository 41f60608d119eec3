# Lane trim on routed timing

# Cells each lane's chain may take, by position from the port
# Vt swaps keep a cell's outline and pins, so only the trim cell changes size. The RVT hold
# buffers slow down about 2.0 times from FF to SS against 1.6 for the LVT clock buffers of the
# capture branch, so the choice of Vt also sets how far a lane moves between the corners.
LANE_TRIM_VT = R L SL
export LANE_TRIM_INPUT_CHOICES = $(foreach vt,$(LANE_TRIM_VT),BUFx2_ASAP7_75t_$(vt))
export LANE_TRIM_DELAY_CHOICES = $(foreach vt,$(LANE_TRIM_VT),HB4xp67_ASAP7_75t_$(vt))
export LANE_TRIM_CELL_CHOICES = $(foreach cell,BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67,$(foreach vt,$(LANE_TRIM_VT),$(cell)_ASAP7_75t_$(vt)))

# A chain of another footprint is taken only where it gains more than this, in ps
export LANE_TRIM_TOLERANCE_PS = 1

# Worst predicted mismatch that passes without a warning, in ps (10 ps inside the lane budget)
export LANE_TRIM_LIMIT_PS = 30
